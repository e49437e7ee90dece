set report [open $::env(TOP_REPORT) w]

# SETUP SLACK PER CLOCK
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst($name) ""
  set total($name) 0.0
  set failing($name) 0
}
foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set clock [$end target_clk]
  if {$clock eq "NULL"} continue
  set worst([get_name $clock]) [sta::time_sta_ui [$end slack]]
}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set clock [$end target_clk]
  if {$clock eq "NULL"} continue
  set name [get_name $clock]
  set total($name) [expr {$total($name) + [sta::time_sta_ui [$end slack]]}]
  incr failing($name)
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [sta::time_sta_ui [$clock period]]
  if {$worst($name) eq ""} {
    puts $report [format "%-9s period %6.0f ps  no constrained endpoint" $name $period]
  } else {
    puts $report [format "%-9s period %6.0f ps  wns %8.1f ps (%5.1f%%)  tns %10.1f ps  failing %d" \
      $name $period $worst($name) [expr {100.0 * $worst($name) / $period}] $total($name) $failing($name)]
  }
}

# AREA
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $report [format "core %.1f um2, macros and partitions %.1f um2, %d cells of %.1f um2" \
  $core_area $macro_area $cells $cell_area]
puts $report [format "utilization %.1f%% of the core, %.1f%% of the core outside macros" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $report
puts [exec cat $::env(TOP_REPORT)]

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_design_area
