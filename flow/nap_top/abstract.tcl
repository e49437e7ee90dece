foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

read_sdc $::env(VIEW_SDC)
# Without a SPEF the view is an early one, on the placement estimate, for
# trying the top before the partition is routed.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(ASAP7_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
write_timing_model -library_name nap_port_$::env(VIEW_CORNER) -cell_name nap_port $::env(VIEW_LIB)

# EARLY ARCS
# write_timing_model gives each output one clock-to-output arc, from the
# latest path with the late pin capacitances, and the top then reads hold
# from it. A second arc carries the earliest path. Its condition is on
# noc_clk, which is never constant, so the timer keeps both arcs and takes
# the earlier for hold and the later for setup.
set spread [dict create]
foreach port [get_ports -filter "direction == output"] {
  set pin [sta::get_port_pin_error pin $port]
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e20} {
      dict set spread [get_name $port] $edge [expr {$late - $early}]
    }
  }
}

# DERATED CHECKS
# The top derates the view's delays but not its setup and hold arcs, so the
# margins are taken here with the top's derates on the partition's cells and
# nets. write_timing_model takes them at a slew of 0 on the input, while a
# long top wire brings up to 500 ps, which slows the partition's first cell
# by 150 ps, so each margin is tabled over the input's slew. With every input
# on the clock edge, the slack at an input is that of its worst path.
proc input_margins {inputs period} {
  set margins [dict create]
  foreach port $inputs {
    set pin [sta::get_port_pin_error pin $port]
    foreach edge {rise fall} {
      set setup [get_property $pin slack_max_$edge]
      set hold [get_property $pin slack_min_$edge]
      if {[string is double -strict $setup] && abs($setup) < 1e20} {
        dict set margins [get_name $port] setup $edge [expr {$period - $setup}]
      }
      if {[string is double -strict $hold] && abs($hold) < 1e20} {
        dict set margins [get_name $port] hold $edge [expr {-$hold}]
      }
    }
  }
  return $margins
}
set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports noc_clk]]
set period [get_property [get_clocks noc_clk] period]
set_input_delay 0 -clock noc_clk $inputs
set plain [input_margins $inputs $period]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set check_slews {10 40 100 200 400 800}
set derated [dict create]
foreach slew $check_slews {
  set_input_transition $slew $inputs
  dict set derated $slew [input_margins $inputs $period]
}
set_input_transition 0 $inputs
unset_input_delay -clock noc_clk $inputs
unset_timing_derate

# The written view is edited pin by pin. The margins without derates must
# give back the values that write_timing_model wrote.
set file [open $::env(VIEW_LIB)]
set text [read $file]
close $file
set starts {}
foreach found [regexp -all -inline -indices {\n    pin\("[^"]+"\) \{} $text] {
  lappend starts [lindex $found 0]
}
lappend starts [string length $text]
set edited [string range $text 0 [lindex $starts 0]-1]
set early_arcs 0
set checks 0
set worst_error 0.0
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
  set pin_text [string range $text [lindex $starts $index] [lindex $starts $index+1]-1]
  regexp {pin\("([^"]+)"\)} $pin_text -> name
  if {[dict exists $spread $name]
      && [regexp -indices {\n      timing\(\) \{\n.*?timing_type : rising_edge;\n.*?\n      \}\n} $pin_text group]} {
    set late_arc [string range $pin_text {*}$group]
    set early_arc [string map {"rising_edge;\n" "rising_edge;\n        when : \"noc_clk\";\n"} $late_arc]
    set late_arc [string map {"rising_edge;\n" "rising_edge;\n        when : \"!noc_clk\";\n"} $late_arc]
    foreach {table edge} {cell_rise rise cell_fall fall} {
      if {[dict exists $spread $name $edge]
          && [regexp -indices [format {%s\([^)]*\) \{[^\}]*values\("([^"]*)"\)} $table] $early_arc -> values]} {
        set shifted {}
        foreach value [split [string range $early_arc {*}$values] ,] {
          lappend shifted [format %.5f [expr {$value - [dict get $spread $name $edge]}]]
        }
        set early_arc [string replace $early_arc {*}$values [join $shifted ,]]
      }
    }
    set pin_text [string replace $pin_text {*}$group "$late_arc[string range $early_arc 1 end]"]
    incr early_arcs
  }
  foreach {type kind} {hold_rising hold setup_rising setup} {
    if {![dict exists $plain $name $kind]
        || ![regexp -indices [format {timing_type : %s;\n.*?\n      \}\n} $type] $pin_text group]} {
      continue
    }
    set arc [string range $pin_text {*}$group]
    foreach {table edge} {rise_constraint rise fall_constraint fall} {
      if {![dict exists $plain $name $kind $edge]
          || ![regexp -indices [format {%s\(scalar\) \{\s*values\("([^"]*)"\);\s*\}} $table] $arc whole values]} {
        continue
      }
      set error [expr {abs([dict get $plain $name $kind $edge] - [string range $arc {*}$values])}]
      set worst_error [expr {max($worst_error, $error)}]
      set row {}
      foreach slew $check_slews {
        lappend row [format %.5f [dict get $derated $slew $name $kind $edge]]
      }
      set arc [string replace $arc {*}$whole [format "%s(check_slew) {\n          index_1(\"%s\");\n          values(\"%s\");\n        }" \
        $table [join $check_slews ", "] [join $row ", "]]]
    }
    set pin_text [string replace $pin_text {*}$group $arc]
    incr checks
  }
  append edited $pin_text
}
set arcs_written [regexp -all {timing_type : rising_edge;} $text]
set checks_written [regexp -all {timing_type : (setup|hold)_rising;} $text]
# A failed edit leaves no view behind, so make does not take the unedited
# one for a finished target.
if {$early_arcs != $arcs_written || $checks != $checks_written || !$arcs_written} {
  file delete $::env(VIEW_LIB)
  error "edited $early_arcs of $arcs_written clock-to-output arcs and $checks of $checks_written checks in $::env(VIEW_LIB)"
}
if {$worst_error > 1.0} {
  file delete $::env(VIEW_LIB)
  error [format "margins without derates differ from write_timing_model's by up to %.1f ps" $worst_error]
}
set template [format "  lu_table_template(check_slew) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"%s\");\n  }\n" \
  [join $check_slews ", "]]
set at [string first "  lu_table_template(" $edited]
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file "[string range $edited 0 $at-1]$template[string range $edited $at end]"
close $file
set spreads [lsort -real [concat {*}[lmap {name edges} $spread {dict values $edges}]]]
puts [format "early arcs on %d outputs, late less early %.1f to %.1f ps; %d checks tabled over %s ps of input slew" \
  $early_arcs [lindex $spreads 0] [lindex $spreads end] $checks [join $check_slews ", "]]

# FABRIC REGISTER INSERTION
# The view times the fabric registers from the noc_clk pin, so the top needs
# their mean insertion behind that pin to count the fabric budgets from them.
# The top derates the view's arcs by 5%, so the insertion is taken with the
# same derates.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source /opt/signoff/sdc.tcl
proc behind_gate {iterm gate} {
  while {1} {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $gate} {
      return 1
    }
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
}
set early 0.0
set late 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies] noc_clk] {
  if {![behind_gate [sta::sta_to_db_pin [get_pins $pin]] u_clkdiv.g_div4.u_gate_div4.u_icg]} {
    continue
  }
  set early [expr {$early + [get_property [get_pins $pin] arrival_min_rise]}]
  set late [expr {$late + [get_property [get_pins $pin] arrival_max_rise]}]
  incr count
}
if {!$count} {
  error "no register behind the clk_div4 divider gate"
}
set latency [open [file rootname $::env(VIEW_LIB)].latency w]
puts $latency "# Generated by flow/nap_top/abstract.tcl from $::env(VIEW_DB), corner $::env(VIEW_CORNER):"
puts $latency "# mean insertion of the $count clk_div4 registers behind the noc_clk pin, early and late, in ps."
puts $latency [format "set nap_port_fabric_insertion {early %.1f late %.1f}" [expr {$early / $count}] [expr {$late / $count}]]
close $latency
puts [exec cat [file rootname $::env(VIEW_LIB)].latency]
report_clock_latency
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
