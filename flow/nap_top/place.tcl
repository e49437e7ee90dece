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
# trunk passes.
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
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^rd_data_q\\?\[(\d+)\\?\]} $name -> bit]} {
    set key read[expr {$bit / 256}]
  } elseif {[regexp {^u_regport\.(rbus_|noc_|req_last|u_noc_sync)} $name] || [regexp {^u_(rst_ctl|clkdiv)\.} $name]} {
    set key centre
  } else {
    continue
  }
  [dict get $groups $key] addInst $inst
  dict incr members $key
}
puts "region members: $members"
foreach key {read0 read1 read2 read3 centre} {
  if {![dict exists $members $key]} {
    error "region $key holds no instance"
  }
}

# GLOBAL PLACEMENT
global_placement -density 0.55 -timing_driven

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
