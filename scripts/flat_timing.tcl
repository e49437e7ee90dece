set failures 0
proc target {name measured limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts "target $name measured $measured limit $limit [expr {$pass ? "PASS" : "FAIL"}]"
}

# Limits from the specification, each overridden by FLAT_LIMIT_<name>
array set limit {
  slack 0.0
  insertion_noc_clk 595.0
  insertion_clk_div2 714.0
  insertion_clk_div4 714.0
  skew 100.0
}
proc limit_of {name} {
  global limit
  if {[info exists ::env(FLAT_LIMIT_$name)]} {
    return $::env(FLAT_LIMIT_$name)
  }
  return $limit($name)
}

# INPUTS
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_MACRO_LIBS FLAT_PORT_NETLIST FLAT_TOP_NETLIST
              FLAT_PORT_SPEF FLAT_TOP_SPEF FLAT_BOUNDARY_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] && [string trim $::env(FLAT_CLOCKS)] ne "" ? $::env(FLAT_CLOCKS) : "noc_clk clk_div2 clk_div4"}]
set partitions {u_port0 u_port1 u_port2 u_port3}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS) $::env(FLAT_PORT_NETLIST) $::env(FLAT_TOP_NETLIST) \
                $::env(FLAT_PORT_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_BOUNDARY_SPEF) $::env(FLAT_SDC)] {
  if {![file isfile $file]} {
    puts "FAIL input file '$file' does not exist"
    exit 1
  }
}
puts "flat timing of nap_top, mode $mode, corner $corner"

# DESIGN
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
set kit_libraries [get_libs -quiet *]
foreach file $::env(FLAT_MACRO_LIBS) {
  read_liberty $file
}
set macros {}
foreach library [get_libs *] {
  if {$library ni $kit_libraries} {
    foreach cell [get_lib_cells [get_name $library]/*] {
      lappend macros [get_name $cell]
    }
  }
}
puts "memories [lsort -unique $macros]"
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# Only taps, fillers and decaps have no Liberty and may stay black boxes.
sta::redirect_string_begin
link_design nap_top
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
set missing {}
foreach {- module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    lappend missing $module
  }
}
if {[llength $missing]} {
  puts "FAIL no netlist or Liberty for [join [lsort -unique $missing] {, }]"
  exit 1
}
foreach copy $partitions {
  set cell [get_cells -quiet $copy]
  if {![llength $cell] || [get_property $cell ref_name] ne "nap_port" || ![get_property $cell is_hierarchical]} {
    puts "FAIL the top has no nap_port instance $copy with its netlist"
    exit 1
  }
}

# PARTITION DIVIDERS
# The top's SDC puts each divided clock on its own divider gate. Every
# partition holds a divider of the same cells, so the same clock is also
# defined on the matching gate pin of each copy.
rename create_generated_clock create_top_generated_clock
proc create_generated_clock {args} {
  global partitions
  set pins [lindex $args end]
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  foreach name $names {
    if {[string first / [file dirname $name]] >= 0} {
      continue
    }
    foreach copy $partitions {
      set inner [get_pins -quiet $copy/$name]
      if {[llength $inner] && "$copy/$name" ni $names} {
        lappend pins {*}$inner
      }
    }
  }
  set clock_name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  puts "generated clock $clock_name on [join [lmap pin $pins {get_full_name $pin}] {, }]"
  create_top_generated_clock {*}[lrange $args 0 end-1] $pins
  if {$clock_name eq "clk_div2"} {
    create_partition_div4
  }
}

# The top has no clk_div4 register, so its SDC defines no clk_div4. Timed
# flat, each partition's fabric registers take the clock their own SDC
# defines, on the divider gate of each copy. It is defined together with
# clk_div2, ahead of the SDC's port budgets: defined later, it took over
# the fabric register that at_mean_arrival had chosen as noc_clk's
# reference at TT and FF, and left every port budget on it unclocked.
proc create_partition_div4 {} {
  global mode partitions
  if {$mode ne "func" || [llength [get_clocks -quiet clk_div4]]} {
    return
  }
  set div4_pins {}
  foreach copy $partitions {
    lappend div4_pins {*}[get_pins $copy/u_clkdiv.g_div4.u_gate_div4.u_icg/GCLK]
  }
  if {[llength $div4_pins] != [llength $partitions]} {
    puts "FAIL found [llength $div4_pins] partition clk_div4 divider gates, not [llength $partitions]"
    exit 1
  }
  create_top_generated_clock -name clk_div4 -source [get_ports noc_clk] -edges {1 2 9} $div4_pins
}

# CONSTRAINTS AND PARASITICS
# The SDC's budgets count from the mean clock arrival, so the parasitics go
# in first. Its set_load then needs the top's SPEF read once more.
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $partitions {
  read_spef -path $copy $::env(FLAT_PORT_SPEF)
}
# Nets that cross a partition pin are annotated by neither SPEF, so they come
# from a third, joined by scripts/stitch_boundary_spef.py.
read_spef $::env(FLAT_BOUNDARY_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {$mode eq "func"} {
  if {![llength [get_clocks -quiet clk_div4]]} {
    puts "FAIL the SDC defined no clk_div2, so the partitions' clk_div4 was not defined"
    exit 1
  }
  set_clock_uncertainty -setup 120 [get_clocks clk_div4]
  set_clock_uncertainty -hold 10 [get_clocks clk_div4]
  # The fabric launches its inputs on the noc_clk edge that div4_sync marks,
  # four noc_clk cycles before the clk_div4 edge that takes them, as the
  # top's own multicycles state for the partition views (the same proof).
  set fabric_inputs [get_ports -filter "direction == input" fab*]
  set_multicycle_path -setup -start 4 -from $fabric_inputs -to [get_clocks clk_div4]
  set_multicycle_path -hold -start 3 -from $fabric_inputs -to [get_clocks clk_div4]
}
# Shift holds scan_mode and scan_en as the SDC gives them. The Liberty
# views are the flow's copies, whose clock gates pass the clock with either
# test pin held at 1 (flow/kit_libs.mk).
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_BOUNDARY_SPEF)

# CONSTRAINED ENDPOINTS
# check_setup lists every register input whose arrivals are all unclocked,
# even where the SDC bounds it with set_max_delay from its port. That is the
# case of the reset synchronisers' first stages, since the reset ports have no
# input delay. An endpoint with such a path delay check counts as constrained,
# and its slack joins its clock's setup slack below.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set unconstrained_count 0
foreach line [split $unconstrained \n] {
  if {![string match "  *" $line]} {
    puts $line
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
  set bound {}
  if {[llength $pin] == 1} {
    foreach path [find_timing_paths -to $pin -path_delay max] {
      if {[$path is_path_delay]} {
        set bound $path
      }
    }
  }
  if {[llength $bound]} {
    puts [format "max delay endpoint %s from %s, slack %.1f ps" $name \
      [get_full_name [get_property $bound startpoint]] [get_property $bound slack]]
    continue
  }
  incr unconstrained_count
  if {$unconstrained_count <= 10} {
    puts "unconstrained endpoint $name"
  }
}
target unconstrained_endpoints_${mode}_$corner $unconstrained_count 0 [expr {$unconstrained_count == 0}]

# SLACK BY CLOCK
foreach check {max min} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set found 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_delay $check -to $clock -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
      target ${kind}_slack_${name}_${mode}_$corner none [limit_of slack] 0
      continue
    }
    incr found
    set slack [get_property [lindex $worst 0] slack]
    foreach path $worst {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    set failing [llength [find_timing_paths -path_delay $check -to $clock \
                            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "%-5s %-9s worst %9.1f ps, failing endpoints %d" $kind $name $slack $failing]
    if {$failing} {
      report_checks -path_delay $check -to $clock -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1
    }
    target ${kind}_slack_${name}_${mode}_$corner [format %.1f $slack] [limit_of slack] \
      [expr {$slack >= [limit_of slack]}]
  }
  if {!$found} {
    target ${kind}_slack_${mode}_$corner none [limit_of slack] 0
  }
}

# CLOCK ARRIVAL FROM THE TOP PIN
# Midway between early and late latency at every register of the hierarchy,
# with the memories left out. Insertion and skew are targets at SS.
set latencies [::clock_arrival::latencies $macros]
proc level_of {pin} {
  set first [lindex [split $pin /] 0]
  return [expr {[string match u_port* $first] && [llength [split $pin /]] > 2 ? $first : "top"}]
}

set registers 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {![string match ICG* $cell] && $cell ni $macros} {
    incr registers
  }
}
set reached [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set reached $pin 1
  }
}
target registers_clocked_${mode}_$corner [dict size $reached]/$registers $registers \
  [expr {$registers && [dict size $reached] == $registers}]

set arrival [dict create]
set launch_pins [dict create]
set every {}
foreach clock $clocks {
  set times {}
  set by_level [dict create]
  if {[dict exists $latencies $clock]} {
    dict for {pin corners} [dict get $latencies $clock] {
      set name [get_full_name $pin]
      set time [expr {1e12 * [lindex [dict values $corners] 0]}]
      dict set arrival $clock $name $time
      dict lappend launch_pins $clock $pin
      lappend times $time
      dict lappend by_level [level_of $name] $time
    }
  }
  if {![llength $times]} {
    puts "clock arrival: $clock reaches no register"
    target insertion_${clock}_${mode}_$corner none [limit_of insertion_$clock] 0
    continue
  }
  set times [lsort -real $times]
  lappend every {*}$times
  set latest [lindex $times end]
  puts [format "%-9s arrival: registers %6d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
    $clock [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    $latest [expr {$latest - [lindex $times 0]}]]
  foreach level [lsort [dict keys $by_level]] {
    set part [lsort -real [dict get $by_level $level]]
    puts [format "  %-8s registers %6d  min %6.1f  max %6.1f ps" $level [llength $part] [lindex $part 0] [lindex $part end]]
  }
  # In shift every register is on noc_clk, so insertion is judged in func.
  if {$corner eq "slow" && $mode eq "func"} {
    target insertion_${clock}_${mode}_$corner [format %.1f $latest] [limit_of insertion_$clock] \
      [expr {$latest <= [limit_of insertion_$clock]}]
  }
}

if {[llength $every]} {
  set every [lsort -real $every]
  set spread [expr {[lindex $every end] - [lindex $every 0]}]
  puts [format "all clocks: %.1f to %.1f ps, spread %.1f ps" [lindex $every 0] [lindex $every end] $spread]
  if {$corner eq "slow"} {
    target skew_spread_${mode}_$corner [format %.1f $spread] [limit_of skew] [expr {$spread <= [limit_of skew]}]
  }
} elseif {$corner eq "slow"} {
  target skew_spread_${mode}_$corner none [limit_of skew] 0
}

# SKEW ON TIMING PATHS
# The worst setup and the worst hold path into every register, for each pair
# of clocks, and the capture register's arrival less the launch register's.
# Paths between the top and a partition, or between two partitions, are the
# level crossings. The enumeration takes minutes on the flat design, so it
# runs at SS only.
if {$corner eq "slow"} {
  set clock_pin_of [dict create]
  dict for {clock pins} $arrival {
    dict for {pin time} $pins {
      dict set clock_pin_of [file dirname $pin] $pin
    }
  }
  array set worst_skew {}
  set path_count 0
  foreach launch $clocks {
    foreach capture $clocks {
      if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} {
        continue
      }
      foreach check {max min} {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        set low none
        set high none
        set count 0
        set crossing 0
        foreach path [find_timing_paths -from [dict get $launch_pins $launch] -to [get_clocks $capture] -path_delay $check \
                        -group_path_count 10000000 -endpoint_path_count 1] {
          set start [get_full_name [[get_property $path startpoint] instance]]
          set end [get_full_name [[get_property $path endpoint] instance]]
          set end_pin [get_full_name [get_property $path endpoint_clock_pin]]
          if {![dict exists $clock_pin_of $start] || ![dict exists $arrival $capture $end_pin]
              || [file dirname $end_pin] ne $end} {
            continue
          }
          set start_pin [dict get $clock_pin_of $start]
          if {![dict exists $arrival $launch $start_pin]} {
            continue
          }
          set skew [expr {[dict get $arrival $capture $end_pin] - [dict get $arrival $launch $start_pin]}]
          set class [expr {[level_of $start_pin] eq [level_of $end_pin] ? "within" : "across"}]
          if {$class eq "across"} {
            incr crossing
          }
          if {$low eq "none" || $skew < $low} {
            set low $skew
          }
          if {$high eq "none" || $skew > $high} {
            set high $skew
          }
          if {![info exists worst_skew($class)] || abs($skew) > abs([lindex $worst_skew($class) 0])} {
            set worst_skew($class) [list $skew "$kind $launch to $capture, $start_pin to $end_pin"]
          }
          incr count
        }
        incr path_count $count
        if {!$count} {
          puts [format "skew %-8s to %-8s %-5s: no register path" $launch $capture $kind]
          continue
        }
        puts [format "skew %-8s to %-8s %-5s: paths %7d (%6d across levels)  capture minus launch %6.1f to %6.1f ps" \
          $launch $capture $kind $count $crossing $low $high]
      }
    }
  }
  set worst none
  foreach class {within across} {
    if {[info exists worst_skew($class)]} {
      lassign $worst_skew($class) value where
      puts [format "worst path skew %s a level %.1f ps, %s" $class $value $where]
      if {$worst eq "none" || abs($value) > $worst} {
        set worst [expr {abs($value)}]
      }
    }
  }
  if {$path_count} {
    target skew_paths_${mode}_$corner [format %.1f $worst] [limit_of skew] [expr {$worst <= [limit_of skew]}]
  } else {
    target skew_paths_${mode}_$corner none [limit_of skew] 0
  }
}

if {$failures} {
  puts "$failures flat timing targets in $mode at $corner failed"
  exit 1
}
puts "flat timing in $mode at $corner met every target"
