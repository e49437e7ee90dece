source $::env(FLOW_DIR)/load.tcl
source $::env(FLOORPLAN_TARGETS)
read_lef $::env(ASAP7_TECH_LEF)
foreach lef $::env(ASAP7_CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(PORT_BUILD)/1_synth.v
link_design nap_port
read_sdc $::env(PORT_SDC)
source $::env(ASAP7_DIR)/setRC.tcl
set_dont_use $::env(ASAP7_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEANUP
eliminate_dead_logic
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Unbuffering and sizing before placement, as the stock flow does
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap"

# OUTLINE
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site_width 0.054
set row_height 0.27
set aspect [expr {88.0 / 100.0}]
set core_area [expr {$cell_area / ($target(utilization) / 100.0)}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(ASAP7_DIR)/openRoad/make_tracks.tcl

set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
set report [open $::env(PORT_BUILD)/floorplan.txt w]
puts $report [format "cells %d, cell area %.1f um2" [llength [$block getInsts]] $cell_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "utilization %.2f %%" $utilization]
close $report
puts [exec cat $::env(PORT_BUILD)/floorplan.txt]

# PINS
source $::env(FLOW_DIR)/pins.tcl

# TAPS
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $::env(ASAP7_DIR)/openRoad/tapcell.tcl

write_db $::env(PORT_BUILD)/2_floorplan.odb
