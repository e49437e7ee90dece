# CLOCKS
# Scan shift runs on noc_clk alone. scan_mode holds the divider gates open
# and moves the register side onto noc_clk, so no divided clock exists here.
create_clock -name noc_clk -period 10000 [get_ports noc_clk]

set_clock_uncertainty -setup 300 [get_clocks noc_clk]
set_clock_uncertainty -hold 10 [get_clocks noc_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# TEST CONTROLS
# Shift mode: every flop takes its scan input, and u_reg_clk_mux passes noc_clk.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# TABLE RESERVED BITS
# Entry bits 63:45 are reserved, and the partitions tie their tbl_wr_data
# bits low, so their views give those pins no arc. The table pins they feed
# are held at the same constant.
for {set bit 45} {$bit < 64} {incr bit} {
  set_case_analysis 0 [get_pins u_port*/tbl_wr_data[$bit]]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set noc_outside [at_mean_arrival noc_clk]

# SCAN PORTS
set_input_delay {*}$noc_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$noc_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$noc_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$noc_outside -min 0 [get_ports scan_out*]

# OTHER PORTS
# Held by the tester during shift, and timed on noc_clk like the scan ports.
set held_in [get_ports -filter "direction == input" {link* fab* reg_*}]
set held_out [get_ports -filter "direction == output" {link* fab* reg_* div4_sync}]
set_input_delay {*}$noc_outside -max 2000 $held_in
set_input_delay {*}$noc_outside -min 0 $held_in
set_output_delay {*}$noc_outside -max 2000 $held_out
set_output_delay {*}$noc_outside -min 0 $held_out

# RESETS
# Both resets stay asynchronous and enter their synchronisers on noc_clk in
# this mode, bounded to one period and without a hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports noc_rst_n]
set_false_path -hold -from [get_ports noc_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
