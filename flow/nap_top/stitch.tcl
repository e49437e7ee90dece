source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_IN)
read_sdc $::env(TOP_FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# SCAN CHAINS
# The top's own flops in eight chains on scan ports 64 to 71, on the west
# edge: each chain takes a horizontal stripe of the band and comes back to
# its port. The register clock is its own branch, so its flops get lockups
# like any other.
set ::env(SCAN_CHAINS) 8
set ::env(SCAN_PORT_OFFSET) 64
set ::env(SCAN_ROOT_NETS) {noc_clk clk_div2 reg_clk}
set ::env(SCAN_SYNC_PATTERN) "*.meta*"
# The scan ports are timed on noc_clk, so no chain starts or ends on the
# register side. In functional mode the register side runs on cfg_clk,
# which is bounded only against clk_div2, so each chain reaches the register
# side from its clk_div2 flops and returns to one of them.
set ::env(SCAN_END_BRANCHES_AVOIDED) reg_clk
set ::env(SCAN_BRANCH_ORDER) {noc_clk clk_div2 reg_clk}
set ::env(SCAN_UNRELATED_BRANCHES) {noc_clk reg_clk}
set ::env(SCAN_AXIS) x
set ::env(SCAN_RETURN) 1
set ::env(SCAN_TURN_AT_LAST) 1
set ::env(SCAN_REPORT) $::env(TOP_BUILD)/scan_chains.txt
source flow/scan_stitch.tcl
puts [exec cat $::env(SCAN_REPORT)]

detailed_placement
global_connect
check_placement -verbose
write_db $::env(TOP_OUT)
