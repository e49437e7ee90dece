source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_IN)
read_sdc $::env(TOP_FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# PORT BUFFERS
buffer_ports -inputs -outputs

# TIE CELLS
# Synthesis leaves one tie cell for every constant pin of the die, such as
# the 1,280 write-mask pins of the register files. Each pin gets a tie of its
# own beside it instead of one net across the die.
foreach cell {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set lib_cell [get_lib_cells [file dirname $cell]]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 1.0 $library/$cell
}

# GLOBAL PLACEMENT
global_placement -density 0.55 -timing_driven

# REPAIR AT THE PLACEMENT ESTIMATE
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source $::env(TOP_FLOW)/report.tcl
write_db $::env(TOP_OUT)
