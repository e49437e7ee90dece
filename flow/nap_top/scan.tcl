# PARTITION SWAP
# The partition's swap serves the top's own flops unchanged. It reads
# PORT_BUILD/3_pdn.odb and writes PORT_BUILD/4_scan.odb and scan.txt, so the
# top's database is staged under those names.
set ::env(FLOW_DIR) [file normalize flow/nap_port]
set ::env(PORT_BUILD) [file normalize $::env(TOP_BUILD)/scan]
file mkdir $::env(PORT_BUILD)
file copy -force $::env(TOP_IN) $::env(PORT_BUILD)/3_pdn.odb
source $::env(FLOW_DIR)/scan_swap.tcl
file rename -force $::env(PORT_BUILD)/4_scan.odb $::env(TOP_OUT)
file delete $::env(PORT_BUILD)/3_pdn.odb
