port_cts_1: first clock tree of nap_port (partial)
==================================================

``make cts-nap_port`` on ``port_place_1``'s database (RTL of 17c8dac), 4
threads: tree and setup repair 111 s, hold repair in a session of its own
with only the fast corner loaded 69 s.

The tree is all BUFx12 with ``set_wire_rc -clock -layer M5``. The tree
builder took the divider gates' clock pins for noc_clk sinks and put 12
delay buffers ahead of them, which set the divided clocks about 480 ps
behind noc_clk. The script removes those buffers, hangs the divider gates on
the clock pin's net and balances noc_clk with 7 buffers at its root. Hold
repair with both corners loaded saw 11,686 misses down to -80 ps, most of
them false (the divided clocks took the slow corner's delay up to their
dividers); with the fast corner alone 4,214 real misses were mended with
6,427 buffers.

From ``6_cts.rpt`` (latencies at every register clock pin, SS)::

    noc_clk   insertion at SS: registers  1212  min  428.1  mean  438.3  max  451.6  spread  23.5 ps
    clk_div2  insertion at SS: registers 13250  min  415.2  mean  432.4  max  452.5  spread  37.3 ps
    clk_div4  insertion at SS: registers  1785  min  420.7  mean  432.4  max  447.6  spread  27.0 ps
    all clocks spread at SS 37.3 ps (415.2 to 452.5)
    worst clock pin slew at SS 163.9 ps (u_gate_div4.u_icg/CLK)
    setup slow noc_clk   WNS     65.9 ps  TNS        0.0 ps  failing endpoints 0
    setup slow clk_div2  WNS     72.6 ps  TNS        0.0 ps  failing endpoints 0
    setup slow clk_div4  WNS    217.8 ps  TNS        0.0 ps  failing endpoints 0

Hold at FF after repair: +7.6 / +8.3 / +9.2 ps. The slow-corner hold lines
of the report are from before the fast-corner repair.

What failed or is open:

- The clk_div2 divider gate was moved to (67, 90) um by the tree builder,
  away from the root, against the plan.
- The divider gates' clock pins see 88 to 164 ps of slew, over the kit's
  60 ps, because the port's BUFx2 drive reaches them unbuffered. Fixing the
  gates at the root with a BUFx12 root buffer brought the slew to 27.6 ps
  but the spread to 102 ps (clk_div2 423 to 496 ps against noc_clk 438 to
  459 ps); that run was stopped, and balancing the divided trees against
  each other with the gates fixed is the next step.
- Setup after the hold buffers was not measured, and global route
  (``grt-nap_port``) was stopped after 7 minutes in pin access, so there is
  no overflow figure yet.
