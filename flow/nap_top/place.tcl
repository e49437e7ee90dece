source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_IN)
read_sdc $::env(TOP_FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# PORT BUFFERS
buffer_ports -inputs -outputs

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
