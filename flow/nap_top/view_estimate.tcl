foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(VIEW_DONT_USE)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# PLACEMENT AND TREE ESTIMATE
# Until the partition has its own tree, the view is written from a tree
# built here and not kept. Without it the clock pin carries the unbuffered
# load of every register and the view's latency is several nanoseconds.
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] eq "CORE"} {
    set placed 1
    break
  }
}
if {!$placed} {
  global_placement -skip_io -density 0.7
}
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
write_db $::env(VIEW_OUT)
