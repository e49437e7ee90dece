set_thread_count $::env(NUM_CORES)
source $::env(ASAP7_DIR)/liberty_suppressions.tcl
set build $::env(STAGE_BUILD)

# ECO ON THE ROUTED DATABASE
# The routed database is extracted once. Sessions of one corner and one mode
# each then list the endpoints whose hold slack on those parasitics is under
# the margin, and a last session puts delay cells in front of exactly those
# endpoints and routes the change in the same session. With nothing listed
# the database passes through unchanged.
set step $::env(ECO_STEP)
set corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "slow"}]
set libs [dict create slow $::env(STAGE_SLOW_LIBS) fast $::env(STAGE_FAST_LIBS)]
if {[info exists ::env(STAGE_TYPICAL_LIBS)]} {
  dict set libs typical $::env(STAGE_TYPICAL_LIBS)
}
define_corners $corner
foreach lib [dict get $libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_IN)
source $::env(ASAP7_DIR)/setRC.tcl
set block [ord::get_db_block]
set spef $build/9_eco.spef
set margin $::env(ECO_HOLD_MARGIN)

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
  write_spef $spef
  exit
}

# TIMING ON EXTRACTED WIRES
# The constraints are read after the SPEF, so that the port budgets start from
# the extracted clock arrival, and the SPEF is read again after them, as
# sign-off does. The sessions hold the test controls as sign-off does in each
# mode.
proc read_timing {sdc} {
  read_spef $::spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::spef
}

if {$step eq "find"} {
  set sdc $::env(ECO_SDC)
  read_timing $sdc
  set mode [lindex [split [file rootname [file tail $sdc]] .] end]
  set list_file $build/9_eco_find_${mode}_$corner.txt
  set out [open $list_file.part w]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
  close $out
  file rename -force $list_file.part $list_file
  puts "ECO find $mode $corner: $count endpoints under a hold slack of $margin ps"
  report_worst_slack -min
  exit
}

# FIX
# Each listed endpoint takes the largest shortfall over the corners and modes.
# Delay cells go in front of the endpoint pin, counted at their fast-corner
# delay so that the slow corner gets at least as much. With no slew to
# repair and no endpoint listed, the database passes through unchanged.
set needed [dict create]
foreach list_file [lsort [glob -nocomplain $build/9_eco_find_*.txt]] {
  set channel [open $list_file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line pin slack
    set shortfall [expr {$margin - $slack}]
    if {![dict exists $needed $pin] || [dict get $needed $pin] < $shortfall} {
      dict set needed $pin $shortfall
    }
  }
  close $channel
}
puts "ECO fix: [dict size $needed] endpoints to mend"

# The session runs at the slow corner, where slew is worst. Slew is repaired
# first, on the extracted wires and to the limit itself: with 10% in hand
# the partition's repair took ten nets between 288 and 320 ps, and the
# router then lost the access points of flops on those wide nets.
# The level's barred cells stay barred: without that, the repair took the
# weak delay cells (HB1xp67) as wire repeaters, which on the top's register
# bus gave 474 ps of slew and a setup miss of 95.7 ps.
read_timing $::env(ECO_SDC)
set_dont_use $::env(ASAP7_DONT_USE)
# The delay cells that hold repair placed keep their cell: barred from new
# use, they were otherwise swapped for buffers by the slew repair, which on
# the top took 50 ps off a partition-to-table path.
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
# Every placed cell is locked while the legaliser is set up, before the
# first cell goes in, and keeps its own status afterwards: a round that left
# the taps PLACED let the next round's legaliser move 339 of them out of
# the rows above the partitions.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
global_route -start_incremental
repair_design

# DRIVERS OF SLEW MISSES
# repair_design rebuilds a net from its own wire estimate, which here misses
# the coupling that makes up two thirds of a long band wire's extracted
# capacitance, and it resizes no driver on extracted wires. So the buffers
# and inverters that still drive a slew miss on the SPEF go up one size at
# a time (INVx1 to INVx2 on the top's read data in top_route_6).
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
proc next_size {cell} {
  if {![regexp {^(INV|BUF)x(\d+)f?_ASAP7_75t_(\w+)$} $cell -> family size vt]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach lib_cell [get_lib_cells ${family}x*_ASAP7_75t_$vt] {
    if {[get_property $lib_cell dont_use] || ![regexp {^(INV|BUF)x(\d+)f?_} [get_name $lib_cell] -> - candidate]} {
      continue
    }
    if {$candidate > $size && $candidate < $best_size} {
      set best [get_name $lib_cell]
      set best_size $candidate
    }
  }
  return $best
}
for {set round 0} {$round < 6} {incr round} {
  set drivers [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "ECO fix: slew report names $name, which the timer does not find"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne ""} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set bigger [next_size [get_property [get_cells $name] ref_name]]
    if {$bigger ne ""} {
      replace_cell [get_cells $name] [get_lib_cells $bigger]
      incr resized
    }
  }
  puts "ECO fix: slew round $round, [dict size $drivers] drivers of slew misses, $resized resized"
  if {!$resized} {
    break
  }
}

# SETUP ON EXTRACTED WIRES
# A level can have setup repaired here too, at SS, while the hold delay
# cells are held. Global route's wire estimate left the top's longest
# crossbar paths 72 ps short in top_route_10, and its own repair on those
# estimates cannot see the extracted coupling. Pins are not swapped, since
# the register bus nets that the top keeps refuse it.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_gate_cloning
  report_worst_slack -max -digits 1

  # The repair sizes cells but cannot judge new wires here. An endpoint
  # still failing behind a chain of buffers, each driving only the next,
  # has that chain rebuilt on the straight line from the chain's driver,
  # with a super low-Vt BUFx16f every 80 um. In top_route_10 one crossbar
  # bit to slice 3 ran through 12 such buffers in 826 ps, where its
  # neighbours met setup. A buffer behind an input port ends the chain and
  # stays, since the port net has no driver to start the line from.
  set rebuilt 0
  set failing [lmap path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    get_property $path endpoint
  }]
  foreach end_pin $failing {
    set end [sta::sta_to_db_pin $end_pin]
    if {$end eq "NULL" || $end eq ""} {
      continue
    }
    set chain {}
    set driver [[$end getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
           && [llength [[$driver getNet] getITerms]] == 2 && ![[$driver getNet] isDoNotTouch]
           && [[[[$driver getInst] findITerm A] getNet] getFirstOutput] ne "NULL"} {
      lappend chain [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {[llength $chain] < 2 || $driver eq "NULL"} {
      continue
    }
    foreach inst $chain {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$end getAvgXY] found x1 y1
    set hops [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 80000.0)))}]
    set net_name [get_full_name [get_nets -of_objects $end_pin]]
    set inner $end_pin
    for {set k [expr {$hops - 1}]} {$k >= 1} {incr k -1} {
      set inst [insert_buffer -net $net_name -load_pins $inner -buffer_cell BUFx16f_ASAP7_75t_SL \
        -buffer_name eco_chain_${rebuilt}_$k -net_name eco_chain_${rebuilt}_${k}_net \
        -location [list [expr {($x0 + ($x1 - $x0) * $k / double($hops)) / 1000.0}] [expr {($y0 + ($y1 - $y0) * $k / double($hops)) / 1000.0}]]]
      set inner [get_pins [get_full_name $inst]/A]
    }
    puts "ECO fix: chain of [llength $chain] buffers into [[$end getInst] getName] rebuilt with [expr {$hops - 1}] repeaters"
    incr rebuilt
  }
}

set delay_cell $::env(ECO_DELAY_CELL)
unset_dont_use [get_lib_cells $delay_cell]
if {[llength $delay_cells]} {
  unset_dont_touch $delay_cells
}
set cell_delay $::env(ECO_DELAY_PS)
set added 0
dict for {pin shortfall} $needed {
  set count [expr {int(ceil($shortfall / $cell_delay))}]
  for {set i 0} {$i < $count} {incr i} {
    set sta_pin [get_pins $pin]
    set net [get_nets -of_objects $sta_pin]
    # The endpoint pin's own place: for a pin of a macro or a hardened
    # partition, the instance's origin may lie far from it.
    set box [[sta::sta_to_db_pin $sta_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -net [get_full_name $net] -load_pins $sta_pin -buffer_cell $delay_cell \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr added
  }
}
puts "ECO fix: $added delay cells ($delay_cell) in front of [dict size $needed] endpoints"

# Only new and resized cells move: the rest stays locked around
# legalisation and then takes its own status again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus PLACED
  lappend changed $inst
  dict unset before $name
}
detailed_placement
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $entry 1]
  }
}
puts "ECO fix: [llength $changed] new or resized cells"
if {![llength $changed]} {
  global_route -end_incremental
  write_db $::env(STAGE_OUT)
  exit
}

# Every net of a new or resized cell is routed again, as are the nets of
# every instance that an earlier attempt of this ECO stopped on
# (9_eco_blocked.txt). Routing the nets of all cells within 2 um of a new
# one as well did not help: it ripped up wide nets whose far pins then lost
# their access points in turn.
set touched [dict create]
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
}
foreach inst $changed {
  touch_nets $inst
}
set blocked_file $build/9_eco_blocked.txt
if {[file exists $blocked_file]} {
  set channel [open $blocked_file]
  foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: blocked instance $name is not in the database"
    }
    touch_nets $inst
  }
  close $channel
}

# WIRES ENDING ON A PIN AT A TILE EDGE
# With routing in place, the router's first three passes keep the existing
# wires and rebuild each tile of 7 gcells (shifted by 0, 2 and 5 gcells) from
# them. A wire that ends on a pin exactly at a tile edge gives the tile beyond
# the edge that pin, and if none of the pin's access points lies in that tile
# the route stops (DRT-1231). The routed database holds such ends, because the
# first route split its wires at the same edges, and on the 1 um M2 scan
# enable pins of the flops the split can fall beyond the last access point.
# The nets with a wire point on a pin at one of those edges are routed again.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc tile_edges {low high grid} {
  set origin [lindex $grid 0]
  set step [expr {[lindex $grid 1] - $origin}]
  set edges {}
  for {set index [expr {($low - $origin + $step - 1) / $step}]} {$origin + $index * $step <= $high} {incr index} {
    if {$index % 7 in {0 2 5}} {
      lappend edges [expr {$origin + $index * $step}]
    }
  }
  return $edges
}
proc wire_points {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [list [$decoder getLayer] {*}[lrange [$decoder getPoint] 0 1]]
    }
  }
  return $points
}
set pin_layers [dict create]
set edge_nets 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![dict exists $pin_layers $mterm]} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$layer getRoutingLevel] >= 2} {
            lappend layers $layer
          }
        }
      }
      dict set pin_layers $mterm [lsort -unique $layers]
    }
    set layers [dict get $pin_layers $mterm]
    set net [$iterm getNet]
    if {![llength $layers] || $net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]
        || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set edges_x [tile_edges [$box xMin] [$box xMax] $grid_x]
    set edges_y [tile_edges [$box yMin] [$box yMax] $grid_y]
    if {![llength $edges_x] && ![llength $edges_y]} {
      continue
    }
    if {![info exists net_points($net)]} {
      set net_points($net) [wire_points $net]
    }
    foreach point $net_points($net) {
      lassign $point layer x y
      if {$layer in $layers && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]
          && ($x in $edges_x || $y in $edges_y)} {
        dict set touched [$net getName] 1
        incr edge_nets
        puts "ECO fix: [$net getName] ends on [$inst getName]/[$mterm getName] at a tile edge ([expr {$x / 1000.0}] [expr {$y / 1000.0}])"
        break
      }
    }
  }
}
puts "ECO fix: $edge_nets nets end on a pin at a tile edge"
puts "ECO fix: [dict size $touched] nets to route again"
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect

# DETAILED ROUTE
# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231). A second route in the same session started from the
# first one's partial state and did not converge, so the session instead
# records that instance and fails, and the stage runs the ECO again with the
# instance's nets routed again as well.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M4-$::env(TOP_LAYER)"}]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/9_eco.drc.rpt -droute_end_iter 64 -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set names [lmap {match name} [regexp -all -inline -line {Pin (\S+)/\S+ does not have access point} $route_log] {set name}]
  if {![llength $names]} {
    error "ECO detailed route: $message"
  }
  set channel [open $blocked_file a]
  foreach inst_name [lsort -unique $names] {
    # The router prints the database name, whose brackets may be escaped.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO detailed route stopped on $inst_name, which the database does not hold"
    }
    puts $channel [$inst getName]
    puts "ECO route stopped on [$inst getName] (DRT-1231); recorded for the next attempt"
  }
  close $channel
  exit 3
}
check_antennas -report_file $build/9_eco.antenna.rpt
write_db $::env(STAGE_OUT)
