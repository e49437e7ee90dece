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
# The top has no clk_div4 register, so its SDC defines no clk_div4. Timed
# flat, each partition's fabric registers take the clock their own SDC
# defines, on the divider gate of each copy.
if {$mode eq "func" && ![llength [get_clocks -quiet clk_div4]]} {
  set div4_pins {}
  foreach copy $partitions {
    lappend div4_pins {*}[get_pins $copy/u_clkdiv.g_div4.u_gate_div4.u_icg/GCLK]
  }
  if {[llength $div4_pins] != [llength $partitions]} {
    puts "FAIL found [llength $div4_pins] partition clk_div4 divider gates, not [llength $partitions]"
    exit 1
  }
  create_top_generated_clock -name clk_div4 -source [get_ports noc_clk] -edges {1 2 9} $div4_pins
  set_clock_uncertainty -setup 120 [get_clocks clk_div4]
  set_clock_uncertainty -hold 10 [get_clocks clk_div4]
  # The fabric launches its inputs on the noc_clk edge that div4_sync marks,
  # four noc_clk cycles before the clk_div4 edge that takes them, as the
  # top's own multicycles state for the partition views (the same proof).
  set fabric_inputs [get_ports -filter "direction == input" fab*]
  set_multicycle_path -setup -start 4 -from $fabric_inputs -to [get_clocks clk_div4]
  set_multicycle_path -hold -start 3 -from $fabric_inputs -to [get_clocks clk_div4]
}
# OpenSTA passes no rising edge through a clock gate whose ENA or SE pin is
# held at 1, so in shift the registers behind a gate would go untimed. The
# test controls are left free instead, so the clock takes the same cells, and
# only the select pins of the register clock multiplexer are held, at the
# values that scan_mode gives them. The hold goes on the gates' own pins
# because the inverter on the select side also feeds a divider enable.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]

  # A buffer or an inverter by its Liberty function: its input and polarity
  proc pass_through {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      return {}
    }
    set port [[lindex $outputs 0] liberty_port]
    if {$port eq "NULL"} {
      return {}
    }
    set function [string map {" " "" ( "" ) ""} [$port function]]
    set name [get_property [lindex $inputs 0] lib_pin_name]
    if {$function eq $name} {
      return [list [lindex $inputs 0] 0]
    }
    if {$function eq "!$name"} {
      return [list [lindex $inputs 0] 1]
    }
    return {}
  }

  # The input port or gate behind a pin, through buffers and inverters
  proc trace_back {pin} {
    set inverted 0
    for {set step 0} {$step < 1000} {incr step} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || $net eq "NULL"} {
        return {none {} 0}
      }
      set port [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $port]} {
        return [list port [get_name $port] $inverted]
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1 || [[lindex $drivers 0] is_hierarchical]} {
        return {none {} 0}
      }
      set cell [get_cells -of_objects $drivers]
      set through [pass_through $cell]
      if {![llength $through]} {
        return [list gate $cell $inverted]
      }
      lassign $through pin flip
      set inverted [expr {$inverted ^ $flip}]
    }
    return {none {} 0}
  }

  # The input ports that reach a gate, through at most three more gates.
  # OpenSTA's warnings read each calling command as a list, so these avoid
  # braced words that a bracket follows.
  proc gate_sources {cell {depth 0}} {
    set ports {}
    set next [expr {$depth + 1}]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      lassign [trace_back $input] kind object
      if {$kind eq "port"} {
        lappend ports $object
      } elseif {$kind eq "gate" && $next <= 3} {
        foreach port [gate_sources $object $next] {
          lappend ports $port
        }
      }
    }
    return [lsort -unique $ports]
  }

  # Whether the output of a gate follows its clock pin while the select pin
  # is held, for some value of its other inputs
  proc passes_clock {cell clock_pin select_pin value} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set function [[$output liberty_port] function]
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* && + ||} $function] {[dict get $values &]}]
    set clock [get_property $clock_pin lib_pin_name]
    set select [get_property $select_pin lib_pin_name]
    set others {}
    foreach name [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
      if {$name ne $clock && $name ne $select} {
        lappend others $name
      }
    }
    for {set bits 0} {$bits < (1 << [llength $others])} {incr bits} {
      set values [dict create $select $value]
      foreach name $others {
        dict set values $name [expr {$bits >> [lsearch $others $name] & 1}]
      }
      dict set values $clock 0
      set low [expr $expression]
      dict set values $clock 1
      if {[expr $expression] != $low} {
        return 1
      }
    }
    return 0
  }

  # The multiplexer is the first gate after cfg_clk that noc_clk reaches too
  set mux {}
  set net [get_nets cfg_clk]
  for {set step 0} {$step < 1000 && ![llength $mux]} {incr step} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1 || [[lindex $loads 0] is_hierarchical]} {
      break
    }
    set cell [get_cells -of_objects $loads]
    if {![llength [pass_through $cell]] && "noc_clk" in [gate_sources $cell]} {
      set mux $cell
    } else {
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  if {![llength $mux]} {
    puts "FAIL the register clock multiplexer was not found after cfg_clk"
    exit 1
  }
  puts "register clock multiplexer [get_full_name $mux] ([get_property $mux ref_name]),\
    output [get_full_name [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]]"

  # Select gates: one input from scan_mode and one from a clock port
  set gates [list $mux]
  set select_pins {}
  set problems {}
  for {set index 0} {$index < [llength $gates]} {incr index} {
    set gate [lindex $gates $index]
    set selects {}
    set clock_inputs {}
    foreach input [get_pins -of_objects $gate -filter "direction == input"] {
      lassign [trace_back $input] kind object inverted
      if {$kind eq "port" && $object eq "scan_mode"} {
        lappend selects [list $input [expr {!$inverted}]]
      } elseif {$kind eq "port" && $object in {noc_clk cfg_clk}} {
        lappend clock_inputs [list $input $object]
      } elseif {$kind eq "gate" && $object ni $gates} {
        set sources [gate_sources $object]
        if {"noc_clk" in $sources || "cfg_clk" in $sources} {
          lappend gates $object
        }
      }
    }
    if {![llength $selects]} {
      foreach entry $clock_inputs {
        lappend problems "[get_full_name $gate] takes [lindex $entry 1] without scan_mode"
      }
      continue
    }
    if {[llength $selects] != 1 || [llength $clock_inputs] != 1} {
      lappend problems "[get_full_name $gate] has [llength $selects] scan_mode and [llength $clock_inputs] clock inputs"
      continue
    }
    lassign [lindex $selects 0] select_pin value
    lassign [lindex $clock_inputs 0] clock_pin clock_port
    set passes [passes_clock $gate $clock_pin $select_pin $value]
    puts "select pin [get_full_name $select_pin] ([get_property $gate ref_name]) held at $value,\
      $clock_port [expr {$passes ? "passes" : "blocked"}]"
    if {$passes != ($clock_port eq "noc_clk")} {
      lappend problems "[get_full_name $gate] [expr {$passes ? "passes" : "blocks"}] $clock_port in shift"
    }
    lappend select_pins [list $select_pin $value $clock_port]
  }
  set sides [lsort [lmap entry $select_pins {lindex $entry 2}]]
  if {[llength $select_pins] != 2 || $sides ne {cfg_clk noc_clk} || [llength $problems]} {
    set found "[llength $select_pins] scan_mode pins"
    foreach problem $problems {
      append found ", $problem"
    }
    puts "FAIL the register clock multiplexer's select gates were not found ($found)"
    exit 1
  }
  foreach entry $select_pins {
    lassign $entry select_pin value
    set_case_analysis $value $select_pin
  }

  # The gate and register inputs that a port drives through buffers and inverters
  proc test_loads {port} {
    set loads {}
    set queue [list [list [get_nets $port] 0]]
    set visited [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net inverted
      if {[dict exists $visited [get_full_name $net]]} {
        continue
      }
      dict set visited [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[$pin is_hierarchical]} {
          set inner [get_nets -quiet [string map {\[ \\[ \] \\]} [get_full_name $pin]]]
          if {[llength $inner] == 1} {
            lappend queue [list $inner $inverted]
          }
          continue
        }
        set cell [get_cells -of_objects $pin]
        set through [pass_through $cell]
        if {![llength $through]} {
          lappend loads [list $pin $cell $inverted]
          continue
        }
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $output]} {
          lappend queue [list $output [expr {$inverted ^ [lindex $through 1]}]]
        }
      }
    }
    return $loads
  }

  # scan_en goes to 1 on the registers' own pins only. The clock gates' SE
  # pins stay free, as do the gates that scan_mode drives, and those inputs
  # are no endpoints of this mode.
  set registers [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set held [dict create 0 {} 1 {}]
  set test_pins [dict create]
  foreach port {scan_en scan_mode} {
    foreach entry [test_loads $port] {
      lassign $entry pin cell inverted
      if {$port eq "scan_en" && [dict exists $registers [get_full_name $cell]]} {
        dict lappend held [expr {!$inverted}] $pin
      } else {
        dict set test_pins [get_full_name $pin] $port
      }
    }
  }
  foreach value {0 1} {
    if {[llength [dict get $held $value]]} {
      set_case_analysis $value [dict get $held $value]
    }
  }
  puts "scan_en held at the registers: [llength [dict get $held 1]] pins at 1, [llength [dict get $held 0]] at 0"
}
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
set free_count 0
foreach line [split $unconstrained \n] {
  if {![string match "  *" $line]} {
    puts $line
    continue
  }
  set name [string trim $line]
  if {[info exists test_pins] && [dict exists $test_pins $name]} {
    incr free_count
    continue
  }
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
if {$free_count} {
  puts "held test control endpoints left free for the clock: $free_count"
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
