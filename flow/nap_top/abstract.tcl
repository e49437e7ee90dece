foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name nap_port_$::env(VIEW_CORNER) -cell_name nap_port $::env(VIEW_LIB)
report_clock_latency
report_checks -path_delay max -group_path_count 1 -format end
