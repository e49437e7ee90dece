set_thread_count $::env(NUM_CORES)
source $::env(ASAP7_DIR)/liberty_suppressions.tcl
set build $::env(STAGE_BUILD)
set top_layer $::env(TOP_LAYER)
# Sessions of one corner each, as in the tree stage: global route and setup
# repair at the slow corner, then hold repair at the fast one and again at
# the slow one, where the 5% early derate on longer paths still misses.
set step [expr {[info exists ::env(GRT_STEP)] ? $::env(GRT_STEP) : "route"}]
set corner [expr {$step eq "hold" ? $::env(GRT_HOLD_CORNER) : "slow"}]
define_corners $corner
foreach lib [expr {$corner eq "fast" ? $::env(STAGE_FAST_LIBS) : $::env(STAGE_SLOW_LIBS)}] {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
# Hold is repaired in each mode's own constraints. Shift paths are timed
# against the shift mode's clock arrivals, which the functional session with
# free test controls does not give.
set mode [expr {[info exists ::env(GRT_HOLD_MODE)] ? $::env(GRT_HOLD_MODE) : "func"}]
if {$mode eq "shift"} {
  read_sdc $::env(STAGE_SHIFT_SDC)
} else {
  read_sdc $::env(STAGE_SDC)
  # The test controls that the level leaves free for repair (at the top the
  # register clock mux keeps scan_mode, or cfg_clk and noc_clk would both
  # reach the register side).
  foreach port $::env(STAGE_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
}
source $::env(ASAP7_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(ASAP7_DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M4-$top_layer"}]

# Slew repair. A test control that the session holds is freed for it alone,
# since repair leaves a net held constant unbuffered. It runs again at the
# end of every session: later repairs and incremental routes had left the
# scan_mode branch to the register clock multiplexer at 532 ps.
proc repair_slew {} {
  set held [expr {[info exists ::env(STAGE_REPAIR_FREE_PORTS)] ? $::env(STAGE_REPAIR_FREE_PORTS) : {}}]
  foreach {port value} $held {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin [expr {[info exists ::env(GRT_SLEW_MARGIN)] ? $::env(GRT_SLEW_MARGIN) : 0}]
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

if {$step eq "hold"} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  # Scan inputs whose extracted hold came out further below the estimate
  # than the margin allows get the difference as a lower minimum input
  # delay in this session.
  if {[info exists ::env(GRT_PORT_HOLD_MARGIN)] && $mode eq "shift"} {
    lassign $::env(GRT_PORT_HOLD_MARGIN) pattern extra
    set_input_delay {*}$::noc_outside -min [expr {-$extra}] [get_ports $pattern]
  }
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_slew

  # SETUP RECOVERY
  # Hold repair at the fast corner cannot see setup at the slow one: it put
  # a 127 ps delay cell on a scan output that also starts a send decision
  # path, which then missed setup by 1.6 ps at sign-off (port_route_6). A
  # level can have the slow session take the hold repair's delay cells off
  # every path under a setup margin. The ECO then mends the hold misses
  # that this leaves, with delay cells in front of the endpoint pins.
  if {$corner eq "slow" && [info exists ::env(GRT_SETUP_RECOVERY_PS)]} {
    set margin $::env(GRT_SETUP_RECOVERY_PS)
    for {set round 0} {$round < 3} {incr round} {
      set cells [dict create]
      set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
      foreach path $paths {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port]} {
            continue
          }
          set inst [$pin instance]
          if {[string match hold* [get_full_name $inst]] && [string match HB* [get_property $inst ref_name]]} {
            dict set cells [get_full_name $inst] 1
          }
        }
      }
      puts "setup recovery round $round: [llength $paths] endpoints under $margin ps, [dict size $cells] delay cells taken out"
      if {![dict size $cells]} {
        break
      }
      global_route -start_incremental
      remove_buffers {*}[dict keys $cells]
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
  }
  write_db $::env(STAGE_OUT)
  sta::redirect_file_begin $build/7_grt.hold_${mode}_$corner.rpt
  report_worst_slack -min
  report_worst_slack -max
  report_tns
  report_checks -path_delay min -group_path_count 3 -digits 1
  sta::redirect_file_end
  puts [exec head -4 $build/7_grt.hold_${mode}_$corner.rpt]
  exit
}

# GLOBAL ROUTE
# Pin access is left to the detailed router, since it took over seven
# minutes here. M2 carries the pin access and M3 the short jogs, so both keep
# more room than the upper layers. Each level gives its own adjustments.
foreach {layers adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 50 \
  -congestion_report_file $build/grt.congestion.rpt
estimate_parasitics -global_routing

# CLOCK LEAVES ON ROUTED WIRES
# At the top the early leaves are padded again, now on the global route's
# wires, to the partition registers' arrival: the latest partition clock pin
# plus the partition's own mean insertion.
if {[info exists ::env(GRT_PAD_CLOCKS)]} {
  source flow/clock_balance.tcl

  # TRUNK ARMS
  # The trunk's arms come out of global route unequal, since one crosses
  # busier tracks of the band than the other (23 ps in the first estimate).
  # A pad buffer in front of a partition clock pin adds about 30 ps on these
  # wires, so the pins more than 60% of that ahead of the latest get one, in
  # a single round: a second round only chased the overshoot.
  set trunk_pad BUFx16f_ASAP7_75t_SL
  set trunk_pad_delay 30.0
  proc partition_pin_arrivals {} {
    set arrivals [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "nap_port"} {
        dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/noc_clk] arrival_max_rise]
      }
    }
    puts "partition clock pins: [join [lmap {name time} $arrivals {format "%s %.1f" $name $time}] {, }] ps"
    return $arrivals
  }
  set arrivals [partition_pin_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  detailed_placement
  global_route -start_incremental
  set trunk_pads 0
  dict for {name time} $arrivals {
    if {$latest - $time < 0.6 * $trunk_pad_delay} {
      continue
    }
    set pin [get_pins $name/noc_clk]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell $trunk_pad \
      -buffer_name trunk_pad_$trunk_pads -net_name trunk_pad_${trunk_pads}_net \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    incr trunk_pads
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "trunk pads: $trunk_pads"
  set pin_arrival [tcl::mathfunc::max {*}[dict values [partition_pin_arrivals]]]
  set clock_target [expr {$pin_arrival + $::env(PORT_LATENCY_PS)}]
  puts [format "clock leaf target %.1f ps" $clock_target]
  # The legaliser is set up before the first buffer goes in.
  detailed_placement
  global_route -start_incremental
  pad_leaves $::env(GRT_PAD_CLOCKS) BUFx4_ASAP7_75t_SL 20.6 $clock_target 6.0 slow grt_pad route_estimate
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# REPAIR ON ROUTES
# Detailed routing lengthens some nets beyond their guides, so slew is
# repaired with a margin taken from that growth.
repair_slew
repair_timing -setup -setup_margin 10 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_slew

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $build/7_grt.antenna.rpt
global_connect
estimate_parasitics -global_routing
write_db $::env(STAGE_OUT)

# REPORTS
set report_file $build/7_grt.rpt
set report [open $report_file w]
set latencies [::clock_arrival::latencies]
set every {}
foreach clock $::env(STAGE_CLOCKS) {
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend times [expr {1e12 * [dict get $corners slow]}]
  }
  set times [lsort -real $times]
  lappend every {*}$times
  puts $report [format "%-9s insertion at SS: min %6.1f  max %6.1f  spread %5.1f ps" \
    $clock [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
set every [lsort -real $every]
puts $report [format "all clocks spread at SS %.1f ps" [expr {[lindex $every end] - [lindex $every 0]}]]
foreach check {max min} {
  foreach clock $::env(STAGE_CLOCKS) {
    set worst [find_timing_paths -path_delay $check -to [get_clocks $clock] -scenes $corner -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $check -to [get_clocks $clock] -scenes $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    puts $report [format "%-5s %-4s %-9s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
      [expr {$check eq "max" ? "setup" : "hold"}] $corner $clock $wns $tns $failing]
  }
}
close $report
puts [exec cat $report_file]

sta::redirect_file_begin $build/7_grt.timing.rpt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes slow
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end
