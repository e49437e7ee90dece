# CLOCKS
create_clock -name noc_clk -period 1000 [get_ports noc_clk]

# The top divider's gate passes one noc_clk pulse in two.
create_generated_clock -name clk_div2 -source [get_ports noc_clk] -edges {1 2 5} \
    [get_pins u_clkdiv.u_gate_div2.u_icg/GCLK]

# Reaches the register side through u_reg_clk_mux while scan_mode is low.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# TEST CONTROLS
# Functional mode: scan shift off, the register side on cfg_clk.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# LINKS
set noc_outside [at_mean_arrival noc_clk]
set link_in [get_ports -filter "direction == input" link*]
set link_out [get_ports -filter "direction == output" link*]
set_input_delay {*}$noc_outside -max 400 $link_in
set_input_delay {*}$noc_outside -min 0 $link_in
set_output_delay {*}$noc_outside -max 400 $link_out
set_output_delay {*}$noc_outside -min 0 $link_out

# DIVIDER PHASE
set_output_delay {*}$noc_outside -max 400 [get_ports div4_sync]
set_output_delay {*}$noc_outside -min 0 [get_ports div4_sync]

# FABRIC PORTS
# The registers behind these ports are the partitions' clk_div4 registers,
# noc_clk passed by each partition's divider gate once in four cycles. The
# fabric takes that phase from div4_sync. The ports are timed on noc_clk,
# counted from the mean arrival of the top's noc_clk registers, which the
# tree balances to the partition registers.
# The registers take clk_div4's setup uncertainty of 120 ps, 90 ps more than
# noc_clk's, so the 2.0 ns budgets grow by those 90 ps.
set fab_in [get_ports -filter "direction == input" fab*]
set fab_out [get_ports -filter "direction == output" fab*]
set_input_delay {*}$noc_outside -max 2090 $fab_in
set_input_delay {*}$noc_outside -min 0 $fab_in
set_output_delay {*}$noc_outside -max 2090 $fab_out
set_output_delay {*}$noc_outside -min 0 $fab_out

# A fabric register captures and launches only on the noc_clk edge that ends
# a cycle with div4_sync high, as tb/nap_fabric_phase.sv asserts for every
# partition, after the reset that puts all five dividers in phase. A transfer
# so has four noc_clk cycles, and hold is checked on its launch edge. The
# inputs need this only where a partition view captures them on its noc_clk
# pin; timed flat, they end on clk_div4 registers, four cycles away already.
set_multicycle_path -setup -end 4 -from $fab_in -to [get_clocks noc_clk]
set_multicycle_path -hold -end 3 -from $fab_in -to [get_clocks noc_clk]
set_multicycle_path -setup -end 4 -to $fab_out
set_multicycle_path -hold -end 3 -to $fab_out

# REGISTER PORT
set cfg_outside [at_mean_arrival cfg_clk]
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$cfg_outside -max 4500 $reg_in
set_input_delay {*}$cfg_outside -min 0 $reg_in
set_output_delay {*}$cfg_outside -max 4500 $reg_out
set_output_delay {*}$cfg_outside -min 0 $reg_out

# Request fields and results of u_regport are held while the other side
# reads them, and only its flags pass through synchronisers. One clk_div2
# period bounds every path between the two sides, so the held fields settle
# before the synchronised flag that qualifies them. Hold has no meaning
# between the asynchronous clocks.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_div2]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_div2] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_div2]
set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks cfg_clk]

# RESETS
# Both resets are asynchronous and enter two-stage synchronisers in
# u_rst_ctl, noc_rst_n on noc_clk and cfg_rst_n on the register clock. Each
# is bounded to one period of its synchroniser's clock and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports noc_rst_n]
set_false_path -hold -from [get_ports noc_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# SCAN PORTS
set_input_delay {*}$noc_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$noc_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$noc_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$noc_outside -min 0 [get_ports scan_out*]
