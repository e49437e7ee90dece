# CLOCKS
# In shift the divider gates are held open, so every flop runs on noc_clk
# and no divided clock is defined.
create_clock -name noc_clk -period 10000 [get_ports noc_clk]
set_clock_uncertainty -setup 300 [get_clocks noc_clk]
set_clock_uncertainty -hold 10 [get_clocks noc_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds scan_mode high, so both divider gates pass every noc_clk pulse.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high, so every flop takes SI and the datapath gates are open.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set noc_outside [at_mean_arrival noc_clk]

# Scan chains
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$noc_outside -max 2000 $scan_inputs
set_input_delay {*}$noc_outside -min 0 $scan_inputs
set_output_delay {*}$noc_outside -max 2000 $scan_outputs
set_output_delay {*}$noc_outside -min 0 $scan_outputs

# Every other port keeps its functional budget, now against noc_clk
set link_inputs [get_ports {link_rx_valid link_rx_vc* link_rx_tail link_rx_bytes* link_rx_flit* link_tx_credit*}]
set link_outputs [get_ports {link_tx_valid link_tx_vc* link_tx_tail link_tx_bytes* link_tx_flit* link_rx_credit*}]
set_input_delay {*}$noc_outside -max 450 $link_inputs
set_input_delay {*}$noc_outside -min 0 $link_inputs
set_output_delay {*}$noc_outside -max 450 $link_outputs
set_output_delay {*}$noc_outside -min 0 $link_outputs

set fabric_inputs [get_ports {fab_s_tvalid fab_s_tdata* fab_s_tkeep* fab_s_tlast fab_s_tdest* fab_s_tid* fab_m_tready}]
set fabric_outputs [get_ports {fab_s_tready fab_m_tvalid fab_m_tdata* fab_m_tkeep* fab_m_tlast fab_m_tdest* fab_m_tid*}]
set_input_delay {*}$noc_outside -max 2100 $fabric_inputs
set_input_delay {*}$noc_outside -min 0 $fabric_inputs
set_output_delay {*}$noc_outside -max 2100 $fabric_outputs
set_output_delay {*}$noc_outside -min 0 $fabric_outputs

set top_inputs [get_ports {buf_rd_data* tbl_rd_data* rbus_req rbus_write rbus_addr* rbus_wdata* rst_in port_id*}]
set top_outputs [get_ports {buf_wr_en buf_wr_row* buf_wr_data* buf_rd_en buf_rd_row* tbl_rd_en tbl_rd_addr* tbl_wr_en tbl_wr_addr* tbl_wr_data* rbus_ack rbus_rdata* rbus_error port_ready}]
set_input_delay {*}$noc_outside -max 500 $top_inputs
set_input_delay {*}$noc_outside -min 0 $top_inputs
set_output_delay {*}$noc_outside -max 500 $top_outputs
set_output_delay {*}$noc_outside -min 0 $top_outputs
