source $::env(TOP_FLOW)/load.tcl
source /opt/signoff/sdc.tcl

# Two sessions of one corner each: the tree and setup repair at the slow
# corner, then hold repair at the fast one.
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]
set corner slow
if {$step eq "hold"} {
  set corner fast
}
read_db $::env(TOP_IN)
if {$step eq "hold"} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_FUNC_SDC)
# The scan enable is left free so that shift paths get hold repair. scan_mode
# stays held: free, it would let both cfg_clk and noc_clk through the
# register clock mux.
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Clock nets route on M6 and M7, whose resistance is 40% below M5's, so the
# long trunk wires are estimated there.
set_wire_rc -clock -layer M6
set_dont_use $::env(TOP_DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]
# Low-Vt clock buffers, as in the partition
set clock_buffer BUFx12_ASAP7_75t_SL

if {$step eq "hold"} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 5
  detailed_placement
  global_connect
  check_placement -verbose
  estimate_parasitics -placement
  write_db $::env(TOP_OUT)
  sta::redirect_file_begin $::env(TOP_BUILD)/5_cts.hold.rpt
  report_worst_slack -min
  report_worst_slack -max
  report_tns
  report_checks -path_delay min -group_path_count 3 -digits 1
  sta::redirect_file_end
  puts [exec head -4 $::env(TOP_BUILD)/5_cts.hold.rpt]
  exit
}

# SINKS KEPT OUT OF THE TREE BUILDER
# The partitions get a trunk of their own, below. The register files join the
# clk_div2 register tree after it is built: as macro sinks the tree builder
# would clock them well ahead of the flops they talk to.
set port_net [[$block findBTerm noc_clk] getNet]
set port_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "nap_port"} {
    set pin [$inst findITerm noc_clk]
    $pin disconnect
    lappend port_pins $pin
  }
}
set ram_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    foreach name {rclk wclk} {
      set pin [$inst findITerm $name]
      lappend ram_pins [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
}

# TOP DIVIDER
# Its gate stands at the centre of the band, below the clock pin.
set clock_pin [[$block findBTerm noc_clk] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set core [$block getCoreArea]
set band_y [expr {[$core yMax] - 30000}]
set div2_gate [$block findInst u_clkdiv.u_gate_div2.u_icg]
$div2_gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
$div2_gate setLocation $pin_x $band_y
$div2_gate setPlacementStatus PLACED
detailed_placement
$div2_gate setPlacementStatus FIRM

# CLK_DIV2 SPINE
# The band's clk_div2 registers are grouped by the partition column they
# stand over, and each group gets a tap buffer at its centroid. An H feeds
# the taps: the divider gate drives the spine centre, which drives one
# buffer between taps 0 and 1 and one between taps 2 and 3. Every register
# so sees the same stages, and the tree builder builds one subtree a tap.
set div2_net [[$div2_gate findITerm GCLK] getNet]
set column_x {}
for {set p 0} {$p < 4} {incr p} {
  set box [[$block findInst u_port$p] getBBox]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set groups [dict create]
foreach iterm [$div2_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  for {set p 1} {$p < 4} {incr p} {
    if {abs($x - [lindex $column_x $p]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $p
    }
  }
  dict lappend groups $nearest [list $iterm $x $y]
}
set spine_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_SL]
# The spine, trunk and branch wires run up to 80 um between buffers through
# the band, beside the crossbar. They get double spacing on M6 and M7, since
# coupling to neighbours is most of the extracted capacitance of a long band
# net (two thirds on the register bus in release_1).
create_ndr -name clock_spacing -spacing {M6 0.064 M7 0.064}
proc tree_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  assign_ndr -ndr clock_spacing -net ${name}_out
  return $output
}
set tap_nets {}
set tap_x {}
set tap_y {}
for {set p 0} {$p < 4} {incr p} {
  if {![dict exists $groups $p]} {
    error "no clk_div2 register over partition $p"
  }
  set members [dict get $groups $p]
  lappend tap_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  lappend tap_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  puts [format "clk_div2 group %d: %d registers, tap at %.1f %.1f um" $p [llength $members] \
    [expr {[lindex $tap_x end] / 1000.0}] [expr {[lindex $tap_y end] / 1000.0}]]
}
set spine_y [expr {[tcl::mathop::+ {*}$tap_y] / 4}]
set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
# The arms from the centre run about 150 um, so each has a repeater at its
# middle: unbuffered, such a wire gave 234.7 ps of slew at the far buffer.
set spine_centre_x [expr {($west_x + $east_x) / 2}]
set centre_net [tree_buffer spine_centre $spine_master $spine_centre_x $spine_y $div2_net]
set half_nets {}
foreach side {west east} arm_x [list $west_x $east_x] {
  set middle [tree_buffer spine_${side}_middle $spine_master [expr {($spine_centre_x + $arm_x) / 2}] $spine_y $centre_net]
  lappend half_nets [tree_buffer spine_$side $spine_master $arm_x $spine_y $middle]
}
for {set p 0} {$p < 4} {incr p} {
  set net [tree_buffer clk_div2_tap_$p $tap_master [lindex $tap_x $p] [lindex $tap_y $p] [lindex $half_nets [expr {$p / 2}]]]
  foreach member [dict get $groups $p] {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
}
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK TREES OF THE TOP
# Trees only below the taps, on the pin net (the top's noc_clk registers)
# and behind the register clock multiplexer. No non-default rule on the
# clock nets: with the double spacing the global router kept dropping the
# rule net by net and restarting its iterations.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -clk_nets [concat $tap_nets [$port_net getName] reg_clk]

# DIVIDER ON THE PIN NET
set divider_gates {u_clkdiv.u_gate_div2.u_icg}
source flow/divider_root.tcl
hang_divider_gates $divider_gates $port_net

# REGISTER FILE CLOCKS
# Each register file gets a leaf buffer of its own, driven from the level
# above the nearest leaf of the clk_div2 tree, so that it is clocked with the
# flops around it.
# BUFx16f, since the two clock pins of a register file are a heavy load:
# a BUFx12 there gave 60.8 ps of slew at SS (top_route_6).
set leaf_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*clk_div2* [$net getName]]} {
    lappend leaves [[$net getFirstOutput] getInst]
  }
}
if {![llength $leaves]} {
  error "no leaf of the clk_div2 tree"
}
# A register file's leaf buffer is a heavy load at the far end of its
# branch, 34 to 57 um from the driver. One at 49.6 um had 77.7 ps of slew
# at SS in top_route_10, where the router took its net over 117 um, mostly
# on M4 and M5, so repeaters keep every hop to it within 30 um.
set regfile_repeaters 0
set macros [dict create]
foreach entry $ram_pins {
  dict lappend macros [[lindex $entry 0] getInst] [lindex $entry 0]
}
dict for {macro pins} $macros {
  set box [[lindex $pins 0] getBBox]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name [string map {. _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set x1 [expr {[$box xMin] - 2000}]
  set y1 [$box yMin]
  $buffer setLocation $x1 $y1
  $buffer setPlacementStatus PLACED
  set upper [[$best findITerm A] getNet]
  [$buffer findITerm A] connect $upper
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }

  lassign [[$upper getFirstOutput] getAvgXY] found x0 y0
  set hops [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 30000.0))}]
  set load $buffer
  for {set i [expr {$hops - 1}]} {$i >= 1} {incr i -1} {
    set fraction [expr {double($i) / $hops}]
    insert_buffer -net [$upper getName] -load_pins [get_pins [$load getName]/A] -buffer_cell $clock_buffer \
      -buffer_name regfile_repeater_$regfile_repeaters -net_name regfile_repeater_${regfile_repeaters}_net \
      -location [list [expr {($x0 + $fraction * ($x1 - $x0)) / 1000.0}] [expr {($y0 + $fraction * ($y1 - $y0)) / 1000.0}]]
    set load [[[[$load findITerm A] getNet] getFirstOutput] getInst]
    incr regfile_repeaters
  }
}
puts "register file clocks: $regfile_repeaters repeaters"

# LONG TREE WIRES
# A load of a tree builder's net more than 60 um from its driver gets a
# repeater halfway. The builder's wire repeater drove the root of the top's
# noc_clk tree 79 um away (61.5 ps of slew at SS in top_route_8), and a
# register file's leaf buffer stood 85.6 um from the level that drives it
# (65.9 ps). The trunk, spine and shift branch are designed with their own
# spacing.
set repeated 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || ![regexp {^(clkbuf_|wire|delaybuf_)} [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= 60000} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [[$load getInst] getName]/[[$load getMTerm] getName]]]
    insert_buffer -net [$net getName] -load_pins $pin \
      -buffer_cell $clock_buffer -buffer_name tree_repeater_$repeated -net_name tree_repeater_${repeated}_net \
      -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
    incr repeated
  }
}
puts "long tree wires: $repeated repeaters"

# CFG_CLK INPUT
# The register clock multiplexer stands about 55 um from the cfg_clk pin,
# which the specification's BUFx2 drives, and its input had 60.2 ps of
# slew at SS. A clock buffer beside the pin drives it.
set cfg_box [[$block findBTerm cfg_clk] getBBox]
insert_buffer -net [[[$block findBTerm cfg_clk] getNet] getName] -buffer_cell $clock_buffer \
  -buffer_name cfg_clk_input -net_name cfg_clk_input_net \
  -location [list [expr {[$core xMin] / 1000.0 + 1.0}] [expr {[$cfg_box yMin] / 1000.0}]]

# PARTITION TRUNK
# An H from the clock pin: down to the middle of the partition row, out to the
# middle of each pair of partitions, then to the two clock pins of the pair.
# Every partition sees the same buffers and lengths of wire.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set pin_x_list {}
foreach pin $port_pins {
  set box [$pin getBBox]
  lappend pin_x_list [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}
set pin_x_list [lsort -integer -index 1 $pin_x_list]
# The trunk's row stands 4.5 um above the partitions' north edge, clear of
# the first rows where their bus pins escape: at 1.5 um the pair buffer's
# net overflowed the global route among partition 3's rbus_rdata pins.
set row_y [expr {[lindex $pin_x_list 0 2] + 4500}]
set x0 [lindex $pin_x_list 0 1]
set x1 [lindex $pin_x_list 1 1]
set x2 [lindex $pin_x_list 2 1]
set x3 [lindex $pin_x_list 3 1]
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

# The arms out to the pairs run about 150 um and get a repeater at their
# middle, as on the spine.
set head [tree_buffer trunk_head $trunk_master $pin_x [expr {[$clock_pin yMin] - 3000}] $port_net]
# Every other load of the pin net moves behind the head, so that the pin
# net, driven by the specification's BUFx2, stays a few microns long. With
# the balance chain 29 um down on it, the head saw 65.6 ps of slew and the
# pin net took 28.9 ps (release_1).
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "trunk_head"} {
    $iterm disconnect
    $iterm connect $head
  }
}
if {[llength [$port_net getITerms]] != 1} {
  error "the noc_clk pin net drives more than the trunk head"
}
# Each arm has its own buffer at the centre. The 86 um wire to the arm's
# middle repeater still gives the top's worst clock slew, 57.5 ps at SS in
# top_route_11 (58.5 ps with one buffer for both arms).
foreach side {west east} {
  set arm_x [set ${side}_x]
  set $side [tree_buffer trunk_$side $trunk_master $arm_x $row_y \
    [tree_buffer trunk_${side}_middle $trunk_master [expr {($centre_x + $arm_x) / 2}] $row_y \
      [tree_buffer trunk_centre_$side $trunk_master $centre_x $row_y $head]]]
}
# Each pair buffer drives a repeater halfway to each of its partition
# pins: driving both pins 76 um away itself, it gave 59.4 to 64.5 ps of
# slew at SS at the pins (top_route_6).
set index 0
foreach entry $pin_x_list side {west west east east} {
  lassign $entry pin port_x
  set repeater_x [expr {([set ${side}_x] + $port_x) / 2}]
  $pin connect [tree_buffer trunk_pin_$index $trunk_master $repeater_x $row_y [set $side]]
  incr index
}
detailed_placement
foreach name {trunk_head trunk_centre_west trunk_centre_east trunk_west_middle trunk_west trunk_east_middle trunk_east
              trunk_pin_0 trunk_pin_1 trunk_pin_2 trunk_pin_3} {
  [$block findInst $name] setPlacementStatus FIRM
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# BALANCE
# Registers of a partition are clocked the partition's own mean insertion
# after its pin (PORT_LATENCY_PS, from the partition's final report), and
# the top's trees are brought to meet them in two steps. Buffers on the
# trunk head's net ahead of the divider gate and the noc_clk tree delay both until the
# late clk_div2 leaves (99.5th percentile) meet the partitions; buffers
# behind the divider gate's tap then delay the noc_clk tree alone. The gate
# so stays close in time to the phase counter that enables it. Early leaves
# are padded up to the same time after that.
source flow/clock_balance.tcl
proc pin_arrival {} {
  set worst 0.0
  foreach entry $::pin_x_list {
    set pin [lindex $entry 0]
    set name [[$pin getInst] getName]/noc_clk
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set worst [expr {max($worst, $arrival)}]
  }
  return $worst
}
proc late_leaves {clock} {
  set leaves [leaf_means slow $clock]
  return [leaf_quantile [lsort -real [lmap {key leaf} $leaves {lindex $leaf 0}]] 0.995]
}
proc delay_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $skip} {
      continue
    }
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $loads
}
set port_latency $::env(PORT_LATENCY_PS)
set delay_step 23.5
set delay_count 0
foreach clock {clk_div2 noc_clk} {
  for {set round 0} {$round < 4} {incr round} {
    set target [expr {[pin_arrival] + $port_latency}]
    set late [late_leaves $clock]
    puts [format "balance %s round %d: partition registers %.1f, late top leaves %.1f ps" \
      $clock $round $target $late]
    set add [expr {int(floor(($target - $late) / $delay_step + 0.3))}]
    if {$add <= 0} {
      break
    }
    if {$clock eq "clk_div2"} {
      set net $head
      set skip {trunk_centre_west trunk_centre_east}
    } else {
      set net [[$div2_gate findITerm CLK] getNet]
      set skip $divider_gates
    }
    for {set i 0} {$i < $add} {incr i} {
      insert_buffer -net [$net getName] -load_pins [delay_loads $net $skip] -buffer_cell $clock_buffer \
        -buffer_name ${clock}_delay_$delay_count -net_name ${clock}_delay_${delay_count}_net \
        -location [list [expr {$pin_x / 1000.0}] [expr {$band_y / 1000.0 + 2.0}]]
      incr delay_count
    }
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# LOCKUP LATCHES
# A latch climbs its branch until it opens 20 ps before the partition
# registers, and the stage stops if one opens more than 20 ps after them or
# within 20 ps of its clock's insertion limit. The opening edge is the
# falling one, which on the top's clk_div2 tree lags the rising one by 50
# to 60 ps at SS. In top_route_8 a latch measured here at 553.6 ps got
# two leaf pads in front of its leaf afterwards, opened at 604.2 ps and set
# the spread over the hierarchy. The latch climbs however far the branch's
# driver stands: climbing so in release_1, no latch clock pin of the top
# broke the clock slew limit.
set clock_target [expr {[pin_arrival] + $port_latency}]
set latch_limits [dict create noc_clk [expr {min(595.0 - 20.0, $clock_target - 20.0)}] \
  clk_div2 [expr {min(714.0 - 20.0, $clock_target - 20.0)}]]
set latch_bounds [dict create noc_clk [expr {min(595.0 - 20.0, $clock_target + 20.0)}] \
  clk_div2 [expr {min(714.0 - 20.0, $clock_target + 20.0)}]]
advance_latches $latch_limits 1000000000 $latch_bounds

# LEAF PADDING
# Early leaves of the top's own trees are delayed to the partition
# registers' arrival. cfg_clk is asynchronous to the rest and is left alone.
# The global route stage pads again on its own wire estimates.
set clock_target [expr {[pin_arrival] + $port_latency}]
pad_leaves {noc_clk clk_div2} BUFx4_ASAP7_75t_SL 20.6 $clock_target 6.0 slow leaf_pad
# A latch on a padded leaf climbs again, above the pads.
advance_latches $latch_limits 1000000000 $latch_bounds

# SHIFT BRANCH OF THE REGISTER SIDE
# In shift mode the register side takes noc_clk through its clock
# multiplexer. That input is a branch of the clk_div2 spine, whose gate
# passes every noc_clk edge in scan mode, taken at the latest spine stage
# that still reaches the register side in time. A buffer at that stage
# drives the branch, with a repeater every 60 um to the multiplexer, and
# delay cells there bring the register side to the partition registers.
# Functional mode blocks the input at the select gate.
set mux [[[$block findNet reg_clk] getFirstOutput] getInst]
set clock_input ""
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  foreach input [[$driver getInst] getITerms] {
    if {![$input isOutputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"
        && [[$input getNet] getName] ne "cfg_clk"} {
      set shift_pin $iterm
      set clock_input $input
    }
  }
}
if {$clock_input eq ""} {
  error "no noc_clk input found on the register clock multiplexer [$mux getName]"
}
set cfg_pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] cfg_clk]
set cfg_mean [expr {1e12 * [tcl::mathop::+ {*}[lmap {pin corners} $cfg_pins {lindex [dict values $corners] 0}]] / [dict size $cfg_pins]}]
set mux_output [[[$block findNet reg_clk] getFirstOutput] getMTerm]
set behind_mux [expr {$cfg_mean - [get_property [sta_pin $mux [$mux_output getName]] arrival_max_rise]}]
# The branch is laid from the trunk head first, to measure its delay.
# It is then hung on the latest stage of the balance chain ahead of the
# divider gate, or of the spine, from which it still reaches the register
# side by the target, and delay cells at the multiplexer make up the rest.
# The select gate and the multiplexer take about 35 ps.
proc select_arrival {} {
  return [expr {[get_property [sta_pin [$::clock_input getInst] [[$::clock_input getMTerm] getName]] arrival_max_rise] + 35.0}]
}
lassign [$mux getLocation] mux_x mux_y
# The placer leaves the select gate near the noc_clk logic, far from the
# multiplexer at the register side, and its output wire then carried 300 ps
# of slew in top_route_4. It stands beside the multiplexer instead.
set select_gate [$clock_input getInst]
$select_gate setLocation $mux_x $mux_y
$select_gate setPlacementStatus PLACED
detailed_placement
set branch_master [$db findMaster BUFx12_ASAP7_75t_SL]
set length [expr {abs($pin_x - $mux_x) + abs($band_y - $mux_y)}]
set hops [expr {max(1, int(ceil($length / 60000.0)))}]
set net $head
for {set i 0} {$i < $hops} {incr i} {
  set fraction [expr {double($i) / $hops}]
  set net [tree_buffer shift_branch_$i $branch_master [expr {$pin_x + $fraction * ($mux_x - $pin_x)}] \
    [expr {$band_y + $fraction * ($mux_y - $band_y)}] $net]
}
$clock_input disconnect
$clock_input connect $net
global_connect
detailed_placement
estimate_parasitics -placement
set branch_input [[$block findInst shift_branch_0] findITerm A]
set branch_delay [expr {[select_arrival] - [get_property [sta_pin [$branch_input getInst] A] arrival_max_rise]}]
# The balance chain, followed from the trunk head (insert_buffer appends a
# number to each buffer's name)
set stages [list $head]
set net $head
while {$net ne ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match clk_div2_delay_* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      lappend stages $next
    }
  }
  set net $next
}
foreach name {u_clkdiv.u_gate_div2.u_icg spine_centre spine_west_middle spine_west} {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend stages [$iterm getNet]
    }
  }
}
# The register side is aimed 60 ps ahead of the partition registers. The
# routed branch came out 30 ps behind this estimate in top_route_8 and 46 ps
# in top_route_10, and the flat shift budget of the register port counts
# from the hierarchy's mean noc_clk register, 478.3 ps at SS in
# top_route_10, where shift hold missed by 9.5 ps at a register side at
# 554.1 ps.
set shift_target [expr {$clock_target - 60.0}]
set stage $head
foreach net $stages {
  set driver [$net getFirstOutput]
  set arrival [expr {$driver eq "NULL" ? 0.0 : [get_property [sta_pin [$driver getInst] [[$driver getMTerm] getName]] arrival_max_rise]}]
  if {$arrival + $branch_delay + $behind_mux <= $shift_target} {
    set stage $net
  }
}
$branch_input disconnect
$branch_input connect $stage
estimate_parasitics -placement
set shift_arrival [select_arrival]
set shift_count [expr {int(floor(($shift_target - $shift_arrival - $behind_mux) / 20.6 + 0.5))}]
puts [format "shift branch: %d buffers from %s (branch %.1f ps), select gate input %.1f ps, register side %.1f ps behind the multiplexer, target %.1f ps, %d delay cells" \
  $hops [$stage getName] $branch_delay $shift_arrival $behind_mux $shift_target $shift_count]
if {$shift_count < 0} {
  error "the register side's shift branch arrives after the target"
}
for {set i 0} {$i < $shift_count} {incr i} {
  insert_buffer -net [[$shift_pin getNet] getName] -load_pins [sta_pin $mux [[$shift_pin getMTerm] getName]] \
    -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name shift_delay_$i -net_name shift_delay_${i}_net \
    -location [list [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]]
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
write_db $::env(TOP_OUT)

# REPORTS
set report [open $::env(TOP_BUILD)/5_cts.rpt w]
puts $report [format "partition clock pins at SS: latest %.1f ps, partition registers at %.1f ps" \
  [pin_arrival] [expr {[pin_arrival] + $port_latency}]]
foreach clock {noc_clk clk_div2 cfg_clk} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    lappend times [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  set times [lsort -real $times]
  puts $report [format "%-9s top registers %5d  min %6.1f  max %6.1f ps" $clock [llength $times] \
    [lindex $times 0] [lindex $times end]]
}
foreach clock {noc_clk clk_div2 cfg_clk} {
  set worst [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1]
  set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $report "setup slow $clock WNS $slack ps"
}
close $report
puts [exec cat $::env(TOP_BUILD)/5_cts.rpt]
sta::redirect_file_begin $::env(TOP_BUILD)/5_cts.timing.rpt
report_clock_latency
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end
