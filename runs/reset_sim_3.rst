reset_sim_3: four-state reset without the top's clk_div4 gate
=============================================================

``make reset-sim`` on the synthesized netlists of ``port_route_3`` and
``top_route_4`` (RTL of c9517f6). The top's divider no longer has a clk_div4
gate, so the simulation compares the clk_div4 gates and enables of the four
partitions with the top's phase counter, and the phase counters of all five
dividers with each other, as before. The top's line counts no clk_div4 edge,
since it has no such clock.

::

    reset_sim: divider u_port0: rst_in fell in cycle 5, rst fell in cycle 13, 229 clk_div2 and 119 clk_div4 edges
    reset_sim: divider top: rst_in fell in cycle 5, rst fell in cycle 13, 229 clk_div2 and 0 clk_div4 edges
    reset_sim: phases at the end: port0 6, port1 6, port2 6, port3 6, top 6
    reset_sim: all control outputs known from cycle 22
    reset_sim: PASS

Only the normal reset run of the script was run; it took 64 s.
