# The tree builder takes the divider gates' clock pins for sinks of noc_clk
# and delays them to the noc_clk registers. Those delay buffers are removed,
# the gates hang on the given net, and clock buffers left without a load go.
proc hang_divider_gates {gates root_net} {
  set block [ord::get_db_block]
  set removed {}
  foreach name $gates {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      lappend removed [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  puts "removed [llength $removed] delay buffers ahead of the divider gates"
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  foreach name $gates {
    set pin [[$block findInst $name] findITerm CLK]
    $pin disconnect
    $pin connect $root_net
  }

  set idle 1
  while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        puts "removing idle clock buffer [$inst getName]"
        foreach iterm [$inst getITerms] {
          $iterm disconnect
        }
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        set idle 1
      }
    }
  }
}
