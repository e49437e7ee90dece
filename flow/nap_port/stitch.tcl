source $::env(FLOW_DIR)/load.tcl
read_db $::env(PORT_BUILD)/5_place.odb
read_sdc $::env(PORT_SDC)
source $::env(ASAP7_DIR)/setRC.tcl
set_dont_use $::env(ASAP7_DONT_USE)

# SCAN CHAINS
# Sixteen chains of about 1,000 flops, one per stripe of the core.
set ::env(SCAN_CHAINS) 16
set ::env(SCAN_PORT_OFFSET) 0
set ::env(SCAN_ROOT_NETS) {noc_clk datapath_noc_clk clk_div2 datapath_clk_div2 clk_div4 datapath_clk_div4}
set ::env(SCAN_SYNC_PATTERN) ""
set ::env(SCAN_AXIS) y
set ::env(SCAN_RETURN) 0
set ::env(SCAN_REPORT) $::env(PORT_BUILD)/scan_chains.txt
source $::env(FLOW_DIR)/../scan_stitch.tcl
puts [exec cat $::env(SCAN_REPORT)]

detailed_placement
global_connect
check_placement -verbose
write_db $::env(PORT_BUILD)/5_1_stitch.odb
