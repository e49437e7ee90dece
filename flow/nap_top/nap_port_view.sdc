# CLOCKS
# The partition view is written from its own clock only. Driving cells and
# port delays are left out, because write_timing_model would count them into
# every arc.
create_clock -name noc_clk -period 1000 [get_ports noc_clk]
