source $::env(FLOW_DIR)/load.tcl
source $::env(FLOORPLAN_TARGETS)
read_db $::env(PORT_BUILD)/4_scan.odb
read_sdc $::env(PORT_SDC)
source $::env(ASAP7_DIR)/setRC.tcl
set_dont_use $::env(ASAP7_DONT_USE)
set quick [expr {[info exists ::env(PLACE_QUICK)] && $::env(PLACE_QUICK)}]
set stage [expr {$quick ? "5_ci_place" : "5_place"}]

# The test controls are left free for repair, so that it buffers the scan
# enable tree and times it like any input. The quick run repairs nothing.
if {!$quick} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
}
set block [ord::get_db_block]

set_routing_layers -signal M2-$target(max_routing_layer) -clock M4-$target(max_routing_layer)
set_global_routing_layer_adjustment M2-$target(max_routing_layer) 0.25

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so the test controls
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_input
}

# GLOBAL PLACEMENT
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [expr {min(0.92, $cell_area / $core_area + 0.10)}]
puts [format "utilization before placement %.1f %%, target density %.2f" [expr {100 * $cell_area / $core_area}] $density]
if {$quick} {
  global_placement -density $density -routability_driven
} else {
  global_placement -density $density -timing_driven -routability_driven
}
estimate_parasitics -placement

# REPAIR
if {!$quick} {
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100
}

# DETAILED PLACEMENT
detailed_placement
# Port and repair buffers join the supplies here.
global_connect
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_file $::env(PORT_BUILD)/$stage.rpt
set report [open $report_file w]
foreach clock {noc_clk clk_div2 clk_div4} {
  set worst [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  puts $report [format "%-9s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $wns $tns $failing]
}
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
dict for {vt count} $vt_count {
  puts $report [format "%-3s VT cells %6d (%.1f %%)" $vt $count [expr {100.0 * $count / $cells}]]
}
close $report
puts [exec cat $report_file]

sta::redirect_file_begin $::env(PORT_BUILD)/$stage.timing.rpt
report_tns
report_wns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end
report_design_area

write_db $::env(PORT_BUILD)/$stage.odb
write_def $::env(PORT_BUILD)/$stage.def
