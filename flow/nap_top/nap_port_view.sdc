# CLOCKS
# The partition view is written from its own clocks. Driving cells and port
# delays are left out, because write_timing_model would count them into every
# arc. The divided clocks are defined as in the partition, so that the fabric
# registers, which the partition closes on its own, give the view no arcs.
create_clock -name noc_clk -period 1000 [get_ports noc_clk]
create_generated_clock -name clk_div2 -source [get_ports noc_clk] -edges {1 2 5} \
  [get_pins u_clkdiv.u_gate_div2.u_icg/GCLK]
create_generated_clock -name clk_div4 -source [get_ports noc_clk] -edges {1 2 9} \
  [get_pins u_clkdiv.u_gate_div4.u_icg/GCLK]
