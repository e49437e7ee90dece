source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_IN)
read_sdc $::env(TOP_FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so the test controls
# get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] \
    -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_input
}

# TIE CELLS
# Synthesis leaves one tie cell for every constant pin of the die, such as
# the 1,280 write-mask pins of the register files. Each pin gets a tie of its
# own beside it instead of one net across the die.
foreach cell {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set lib_cell [get_lib_cells [file dirname $cell]]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 1.0 $library/$cell
}

# REGIONS
# The read registers of port p sit at the foot of the band above partition
# p, so that the slices' read multiplexers reach them in a clk_div2 cycle and
# they reach the partition's pins on a short wire. The register port's NoC
# side and the reset and divider registers sit at the centre of the band,
# where the register bus is shortest to the four partitions and the clock
# trunk passes. The register side, every register on reg_clk with the clock
# multiplexer, sits at the west end beside the register pins and cfg_clk,
# so that its clock tree stays short.
set block [ord::get_db_block]
proc region {name box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {int(round($value * 1000))}}]
  return [odb::dbGroup_create $region $name]
}
set port_box [[$block findInst u_port0] getBBox]
set foot [expr {[$port_box yMax] / 1000.0 + 1.08}]
set groups {}
for {set p 0} {$p < 4} {incr p} {
  set box [[$block findInst u_port$p] getBBox]
  dict set groups read$p [region read_registers_$p \
    [list [expr {[$box xMin] / 1000.0 + 4.0}] $foot [expr {[$box xMax] / 1000.0 - 4.0}] [expr {$foot + 8.0}]]]
}
set centre [expr {([[[$block findInst u_port1] getBBox] xMax] + [[[$block findInst u_port2] getBBox] xMin]) / 2000.0}]
dict set groups centre [region band_centre [list [expr {$centre - 20.0}] $foot [expr {$centre + 20.0}] [expr {$foot + 16.0}]]]
set west_edge [expr {[[$block getCoreArea] xMin] / 1000.0}]
dict set groups register [region register_side [list [expr {$west_edge + 1.0}] $foot [expr {$west_edge + 41.0}] [expr {$foot + 20.0}]]]
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^rd_data_q\\?\[(\d+)\\?\]} $name -> bit]} {
    set key read[expr {$bit / 256}]
  } elseif {[regexp {^u_regport\.(rbus_|noc_|req_last|u_noc_sync)} $name]} {
    set key centre
  } elseif {[regexp {^u_regport\.} $name] || [regexp {^u_(rst_ctl\.u_cfg_sync|reg_clk_mux)\.} $name]} {
    set key register
  } elseif {[regexp {^u_(rst_ctl|clkdiv)\.} $name]} {
    set key centre
  } else {
    continue
  }
  [dict get $groups $key] addInst $inst
  dict incr members $key
}
puts "region members: $members"
set register_group [dict get $groups register]
foreach iterm [[$block findNet reg_clk] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [$inst getGroup] ne $register_group} {
    error "[$inst getName] is on reg_clk but outside the register side"
  }
}
foreach key {read0 read1 read2 read3 centre register} {
  if {![dict exists $members $key]} {
    error "region $key holds no instance"
  }
}

# GLOBAL PLACEMENT
global_placement -density 0.55 -timing_driven

# REGISTER BUS
# The register port's NoC side drives the register bus (the shared write,
# address and write data bits, and each partition's request) from the band
# centre to the partitions' pins, 15 to 460 um away. Each net gets a
# repeater at its driver and one beside every partition it reaches and every
# other load, each fed from the one before it on its side, and more between
# them where a hop would exceed 80 um. Their nets
# are kept from later repair, so the bus stays as designed. The repeaters
# themselves stay free, since global_connect skips the supply pins of a
# dont_touch instance.
set bus_buffer [get_lib_cells BUFx6f_ASAP7_75t_R]

# The timing-driven placer has already buffered some bits; those buffers go.
set placer_buffers {}
set port_master [[ord::get_db] findMaster nap_port]
for {set p 0} {$p < 4} {incr p} {
  set inst [$block findInst u_port$p]
  foreach mterm [$port_master getMTerms] {
    if {![regexp {^rbus_(req|write|addr|wdata)} [$mterm getName]]} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      lappend placer_buffers [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
# A buffer goes, and its loads move back onto its input net.
proc remove_buffer {inst} {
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
set placer_buffers [lsort -unique $placer_buffers]
foreach name $placer_buffers {
  remove_buffer [$block findInst $name]
}
puts "register bus: [llength $placer_buffers] placement buffers removed"

set port_pins [dict create]
for {set p 0} {$p < 4} {incr p} {
  foreach pin [get_pins -of_objects [get_cells u_port$p]] {
    dict set port_pins $p [get_property $pin lib_pin_name] $pin
  }
}
set bus_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "nap_port"
        && [string match rbus_* [[$iterm getMTerm] getName]]} {
      lappend bus_nets $net
      break
    }
  }
}
if {[llength $bus_nets] != 46} {
  error "[llength $bus_nets] register bus nets into the partitions, not 42 shared bits and 4 requests"
}
set bus_y [expr {[[[$block findInst u_port0] getBBox] yMax] / 1000.0 + 1.5}]
set repeaters {}
# insert_buffer may append a number to the name given
proc bus_repeater {name net_name loads x y {buffer ""}} {
  if {$buffer eq ""} {
    set buffer $::bus_buffer
  }
  set inst [insert_buffer -net $net_name -load_pins $loads -buffer_cell $buffer -buffer_name $name \
    -net_name ${name}_net -location [list $x $y]]
  lappend ::repeaters [get_full_name $inst]
  return [get_pins [get_full_name $inst]/A]
}

# One side of a bit, from the driver outward: each stop is an x and the
# partition pins there. Stops more than 80 um apart get repeaters evenly
# between them. In top_route_6 the 139 to 153 um hops of a first chain
# reached 371 ps at the next repeater on the extracted wires.
set bus_hop 80.0
proc bus_side {net_name name start_x stops} {
  set points {}
  set previous $start_x
  foreach stop $stops {
    set x [lindex $stop 0]
    set count [expr {int(ceil(abs($x - $previous) / $::bus_hop)) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
      lappend points [list [expr {$previous + ($x - $previous) * $i / ($count + 1.0)}] {}]
    }
    lappend points $stop
    set previous $x
  }
  set inner {}
  set index [llength $points]
  foreach point [lreverse $points] {
    lassign $point x loads
    incr index -1
    set inner [bus_repeater ${name}_$index $net_name [concat $loads $inner] $x $::bus_y]
  }
  return $inner
}

foreach net $bus_nets {
  set net_name [$net getName]
  set bit [string map {[ _ ] ""} [string map {\\ ""} $net_name]]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set driver_x [expr {$x / 1000.0}]
  set driver_y [expr {$y / 1000.0}]
  # Stops {distance x pins} on each side: a partition's pins, or another
  # load of the top on its own
  set sides [dict create west {} east {}]
  set ports [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / 1000.0}]
    if {[[$inst getMaster] getName] eq "nap_port"} {
      regexp {u_port(\d)} [$inst getName] -> p
      dict set ports $p [list $x [dict get $port_pins $p [[$iterm getMTerm] getName]]]
    } else {
      set side [expr {$x < $driver_x ? "west" : "east"}]
      dict lappend sides $side [list [expr {abs($x - $driver_x)}] $x [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  dict for {p entry} $ports {
    lassign $entry x pin
    set side [expr {$p < 2 ? "west" : "east"}]
    dict lappend sides $side [list [expr {abs($x - $driver_x)}] $x $pin]
  }
  set firsts {}
  dict for {side stops} $sides {
    if {[llength $stops]} {
      set ordered [lmap stop [lsort -real -index 0 $stops] {lrange $stop 1 2}]
      lappend firsts [bus_side $net_name ${bit}_$side $driver_x $ordered]
    }
  }
  bus_repeater ${bit}_root $net_name $firsts $driver_x $driver_y
}

# RETURN BITS
# Each partition's acknowledge, error and read data bits run from its pins
# at the west end of its north edge to the register port's read
# multiplexer at the band centre, up to 300 um. Left to repair, those of
# partition 3 went round through the channel and the strip below the
# partitions on four BUFx16f hops (top_route_8, 26 ps short at SS). Each
# bit gets a repeater beside its pin and one every 80 um along the foot of
# the band, the last driving the multiplexer's inputs, and its nets up to
# that last repeater are kept as designed like the outbound bits.
set return_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "nap_port"
      && [string match rbus_* [[$driver getMTerm] getName]]} {
    lappend return_nets $net
  }
}
if {[llength $return_nets] != 136} {
  error "[llength $return_nets] register bus return nets, not 34 from each of 4 partitions"
}
set placer_buffers 0
foreach net $return_nets {
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      remove_buffer $inst
      incr placer_buffers
      set found 1
      break
    }
  }
}
puts "register bus return: $placer_buffers placement buffers removed"

# Super low-Vt repeaters: with BUFx6f_R the four hops from partition 0
# took 281 ps, and its acknowledge missed setup into u_regport.noc_rdata by
# 9.8 ps at SS.
set return_buffer [get_lib_cells BUFx6f_ASAP7_75t_SL]
set return_pins {}
set last_repeaters {}
foreach net $return_nets {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / 1000.0}]
  set loads {}
  set load_x 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set load_x [expr {$load_x + $x / 1000.0}]
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set name [string map {[ _ ] "" / _} [string map {\\ ""} [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  set hops [expr {max(1, int(ceil(abs($load_x - $pin_x) / $bus_hop)))}]
  set inner $loads
  for {set k [expr {$hops - 1}]} {$k >= 0} {incr k -1} {
    set inner [list [bus_repeater ${name}_return_$k [$net getName] $inner \
      [expr {$pin_x + ($load_x - $pin_x) * $k / double($hops)}] $bus_y $return_buffer]]
    if {$k == $hops - 1} {
      lappend last_repeaters [lindex $repeaters end]
    }
  }
  lappend return_pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# The last hop of a return bit, into the multiplexer's gates, stays free:
# setup repair swaps those gates' pins, which a kept net refuses (ODB-0372).
detailed_placement
set_dont_touch [get_nets -of_objects [get_pins [lmap name $repeaters {expr {$name in $last_repeaters ? [continue] : "$name/Y"}}]]]
set_dont_touch [get_nets -of_objects $return_pins]
puts "register bus: [llength $bus_nets] outbound and [llength $return_nets] return nets, [llength $repeaters] repeaters"

# REPAIR AT THE PLACEMENT ESTIMATE
estimate_parasitics -placement
# The test controls are free for the slew repair, which leaves a net held
# constant unbuffered: scan_mode ran 300 um to the top divider's enable gate
# with 1.65 ns of slew.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source $::env(TOP_FLOW)/report.tcl
write_db $::env(TOP_OUT)
