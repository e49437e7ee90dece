top_route_4: the top with its clk_div2 spine on the re-rooted partition
========================================================================

``make gds-nap_top`` (RTL of c9517f6, flow of 591b4cf to f2ce2b8 with the
ECO of this record), on the views of ``port_route_3``, stages on 4 threads
and the detailed routes on 8. Make was given ``-o`` for the partition's
final files, since the partition's final stage ran by hand
(``runs/port_route_3.rst``).

Stage times::

    synth 16 s, floorplan 6 s, pdn 75 s, scan 6 s, place 88 s, stitch 8 s
    cts 121 + 29 s, grt 728 s, hold fast 61 s, hold slow 26 s
    detailed route 1,601 s, 8.5 GB (8 threads)
    ECO extraction 24 s, six hold lists side by side, fix and route (below)

Clock trees
-----------

Scan stitching now walks the register side first, so every chain ends by
its port (chain 1 of ``top_route_3``'s flow ended on ``rd_data_q[905]``
at the far end of the band, and its ``scan_out`` path missed setup by
142 ps in the flow's own session).

The spine's taps stand at the centroid of each column's clk_div2
registers::

    clk_div2 group 0:  689 registers, tap at  84.5 151.8 um
    clk_div2 group 1: 1044 registers, tap at 231.4 152.7 um
    clk_div2 group 2:  924 registers, tap at 378.3 153.9 um
    clk_div2 group 3:  676 registers, tap at 504.5 150.9 um

Tree stage (placement estimate, SS)::

    partition clock pins: latest 208.2 ps, partition registers at 542.2 ps
    noc_clk   top registers   35  max 552.9 ps
    clk_div2  top registers 3353  min 536.6  max 566.9 ps
    lockups (opening edge, noc_clk) 545.9 to 551.6 ps after one move each
    shift branch: 2 buffers from the divider gate's output (branch 145.4 ps),
      register side 79.3 ps behind the multiplexer, 1 delay cell

The clk_div2 registers of the top span 30.3 ps at the tree stage, against
88 ps routed in ``top_route_3``. Global route padded the early leaves again
on its wire estimate (target 573.0 ps, 77 buffers); a few leaves read up to
628.2 ps there and were left as they are. No overflow. Hold was repaired at
FF (+9.2 ps) and SS (+22.1 ps) on the global route's wires; the flow's own
setup figure at that point (-330 ps) is on scan-input paths into the
register side, timed with the scan enable free, which sign-off's
functional mode does not time (the scan flops' SI checks hold only while
SE is 1).

Detailed route: 0 violations, no antenna violation::

    Number of violations = 19356 / 5163 / 4419 / 623 / 142 / 40 / 21 / 21 / 0

ECO
---

Hold lists on the extracted routed top (margin 5 ps): 194 endpoints at FF in
func (worst -12.3 ps, ``u_slice0.bank_q[16]/SI``), 37 at FF in shift (worst
-8.6 ps, ``u_port1/link_rx_flit[34]``), 1 at TT, none at SS. The fix session
repaired 393 slew violations (387 buffers, 83 resized cells), put 194 delay
cells in front of the listed endpoints, and routed 21,702 nets again (every
net within 2 um of the 664 new or resized cells).

The ECO session took 1,316 s and 10.0 GB, and its route ended with no
violation (27,042 after the first pass). The final stage and the GDS ran on
its database.

Final (flow's extraction, SS)::

    noc_clk registers 35 min 199.8 mean 525.7 max 576.5      (the minimum is a partition pin)
    clk_div2 registers 3353 min 566.3 mean 596.4 max 655.1
    worst slack min 11.93

``make check-targets-nap_top``::

    target insertion_noc_clk_func measured 576.5 limit 595.0 PASS   (615.6 in top_route_3)
    target insertion_clk_div2_func measured 638.4 limit 714.0 PASS
    target skew_spread_func measured 80.0 limit 100.0 PASS          (104.6)
    target skew_paths_func measured 79.9 limit 100.0 PASS           (68.5)
    target clock_slew_func_slow measured 146.8 limit 60.0 FAIL      (123.7)
    target skew_spread_shift measured 303.9 limit 100.0 FAIL        (169.5)
    target skew_paths_shift measured 301.7 limit 100.0 FAIL         (133.0)
    clock slew slow buffer    306.7 ps (shift_delay_019068/A)
    clock slew slow other     300.8 ps (_16736_/B)

The functional tree meets its targets. In shift the register side arrives
up to 862 ps: the shift branch was laid to the multiplexer's noc_clk select
gate, which the placer had left near the band centre, and that gate then
drove the 300 um to the multiplexer at the register side unbuffered (1.65
ns of slew at its far end in sign-off). The tree stage now places the
select gate beside the multiplexer before the branch is laid. That version
of the tree stage ran on this placement through global route only (a make
of the layout picture rebuilt those stages, and was stopped before the
detailed route): its branch hangs on the spine's centre (110.2 ps of
branch, select gate input at 434.1 ps, one delay cell), and the routed
database above is unchanged.

Sign-off (``signoff run signoff/nap_top.toml -j 8``)::

    PASS lock, placement, size, structure, design, grid, equiv, parasitics,
         corners, crossings, power, rtl, lvs, routing, coverage, macros,
         bench, ir, gatesim, constrained, mutants
    FAIL sdc, exceptions   only on pending rows that no longer match (removed)
    fail setup/func/SS: -0.33008 ns, scan_lockup_66_0/Q to u_regport.reg_rdata[10]/SI; 6 of 12914 endpoints
    fail hold/func/FF: -0.000906 ns, u_port2/buf_wr_data[43] to u_slice0.wr_data_q[171]/D; 3 of 12908 endpoints
    fail hold/shift/SS: -0.20292 ns, u_regport.noc_ready to u_regport.u_reg_sync.meta[2]/D; 114 of 12911 endpoints
    fail slew/func/SS: 458 pins over; worst _16733_/B 1.652 ns
    fail capacitance/func/SS: 87 pins over; worst wire23250/Y 37.56 fF (at most 23.04)
    fail slew/func/TT (clocks): 142.38 ps, u_rst_ctl.u_cfg_sync.q/CLK; 6 of 3486 pins

The fabric constraints now pass sdc (budgets against the mean arrival) and
exceptions (every multicycle matches paths). Why the old output multicycles
matched nothing: sign-off counts what an exception covers by a path search
with the exception's own ``-from``, ``-through`` and ``-to``; with a
clock-only ``-from`` and a ``-through``, OpenSTA seeds no start and only
re-searches vertices whose arrivals are stale, so in sign-off's order the
two input multicycles found their paths and the two output ones, searched
next, found none. Reproduced from sign-off's own audit session of
``top_route_3``: reversing the order reversed the counts, and the timing
itself applied all four (setup on ``fab0_m_tdata[0]`` moved from -1,423.6 to
+1,576.4 ps). The new forms (``-from`` ports ``-to`` a clock, ``-to`` ports)
count in any order.

New misses and their causes:

- The setup miss is a scan-only crossing: the chains now walk the register
  side first, so a noc_clk lockup latch feeds a register-side scan input,
  and no constraint bounds noc_clk to cfg_clk (only clk_div2 to cfg_clk).
- The capacitance misses are buffers that the ECO's slew repair put on long
  wires in a session whose new nets had no RC.

``make scan-sim-nap_top``: 72 of 72 chains pass (120 s). ``make reset-sim``
passes (``reset_sim_3``).

``make signoff`` as one run was not made. From the stage times above and in
``port_route_3``, run as its recipe orders them (the partition's sign-off
beside the top's flow, the top's sign-off beside the own checks), it would
take about 4.5 hours: partition to GDS about 2.0 h with its ECO, the top to
GDS about 1.2 h, the top's sign-off about 0.7 h, and about 0.5 h of own
checks and views alongside.
