# CLOCKS
create_clock -name noc_clk -period 1000 [get_ports noc_clk]

# clk_div2 is the divider gate's pulse while phase[0] is 1. It is defined on
# the gate cell's output, since the layout is read flat.
create_generated_clock -name clk_div2 -source [get_ports noc_clk] -edges {1 2 5} \
  [get_pins u_clkdiv.u_gate_div2.u_icg/GCLK]
# clk_div4 is the second divider gate's pulse while phase[1:0] is 3, defined
# on its cell output for the same reason.
create_generated_clock -name clk_div4 -source [get_ports noc_clk] -edges {1 2 9} \
  [get_pins u_clkdiv.g_div4.u_gate_div4.u_icg/GCLK]

set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds scan_mode low, so the divider gates follow the phase counter.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds scan_en low, so every flop takes D and the datapath gates follow cfg_enable.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set noc_outside [at_mean_arrival noc_clk]
set fabric_outside [at_mean_arrival clk_div4]

# NoC link: the top's 400 ps plus 50 ps of top wiring
set link_inputs [get_ports {link_rx_valid link_rx_vc* link_rx_tail link_rx_bytes* link_rx_flit* link_tx_credit*}]
set link_outputs [get_ports {link_tx_valid link_tx_vc* link_tx_tail link_tx_bytes* link_tx_flit* link_rx_credit*}]
set_input_delay {*}$noc_outside -max 450 $link_inputs
set_input_delay {*}$noc_outside -min 0 $link_inputs
set_output_delay {*}$noc_outside -max 450 $link_outputs
set_output_delay {*}$noc_outside -min 0 $link_outputs

# Fabric streams: the top's 2.0 ns plus 100 ps of top wiring
set fabric_inputs [get_ports {fab_s_tvalid fab_s_tdata* fab_s_tkeep* fab_s_tlast fab_s_tdest* fab_s_tid* fab_m_tready}]
set fabric_outputs [get_ports {fab_s_tready fab_m_tvalid fab_m_tdata* fab_m_tkeep* fab_m_tlast fab_m_tdest* fab_m_tid*}]
set_input_delay {*}$fabric_outside -max 2100 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2100 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Top side: buffer, table, register bus, reset, identity and status, half a noc_clk cycle each way
set top_inputs [get_ports {buf_rd_data* tbl_rd_data* rbus_req rbus_write rbus_addr* rbus_wdata* rst_in port_id*}]
set top_outputs [get_ports {buf_wr_en buf_wr_row* buf_wr_data* buf_rd_en buf_rd_row* tbl_rd_en tbl_rd_addr* tbl_wr_en tbl_wr_addr* tbl_wr_data* rbus_ack rbus_rdata* rbus_error port_ready}]
set_input_delay {*}$noc_outside -max 500 $top_inputs
set_input_delay {*}$noc_outside -min 0 $top_inputs
set_output_delay {*}$noc_outside -max 500 $top_outputs
set_output_delay {*}$noc_outside -min 0 $top_outputs

# Scan chains, timed like the top side in this mode
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$noc_outside -max 500 $scan_inputs
set_input_delay {*}$noc_outside -min 0 $scan_inputs
set_output_delay {*}$noc_outside -max 500 $scan_outputs
set_output_delay {*}$noc_outside -min 0 $scan_outputs

# Test controls are static in operation. The flow leaves them free, and then
# gives the scan enable tree the whole cycle.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$noc_outside -max 0 $test_controls
set_input_delay {*}$noc_outside -min 0 $test_controls
