top_route_2: nap_top with registered slot selects
=================================================

``make gds-nap_top NUM_CORES=6`` on the RTL of f69845a (buffer slices with a
clk_div2 register of the slot) and the views of ``port_route_1``, then
``signoff run signoff/nap_top.toml -j 8 --record``. The flow is that of
``top_route_1`` with the register files' leaf nets renamed and the tree
stage waiting for the fast partition view. Global route 906 s with no
overflow, detailed route 1,545 s to 0 violations, 1,232 and 394 hold
buffers at the tree and after global route.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - ``top_route_1``
     - ``top_route_2``
   * - clk_div2 endpoints failing setup after global route
     - 548
     - 3
   * - worst setup after extraction
     - -312.2 ps (divider phase to the slices)
     - -281.0 ps (a slice's slot register to a partition)
   * - setup TNS after extraction
     - -145.2 ns
     - -105.3 ns
   * - worst hold at SS after extraction
     - -5.4 ps
     - -23.9 ps
   * - top noc_clk registers, mean / max insertion
     - 707.4 / 862.1 ps
     - 721.8 / 890.8 ps
   * - top clk_div2 registers, min / max insertion
     - 611.8 / 724.8 ps
     - 674.7 / 801.3 ps

The slot registers took the clk_div2 paths off the divider, but each one
still drives the read and write multiplexers of its whole slice, 256 bits
for four ports, through a buffer tree, and the read data then crosses the
band to the partitions within 1 ns of the clk_div2 launch::

    u_slice2.slot_q[0] (clk_div2) -> u_port2 buf_rd_data   -281.0 ps
    u_port0/buf_rd_data[231] after global route repair     -261.0 ps, 759 endpoints

From ``make check-targets-nap_top`` (func, SS, extracted)::

    target channel measured 7.998 limit 10.0 PASS
    target slvt_share measured 12.66 limit 35.0 PASS
    target insertion_noc_clk_func measured 890.8 limit 595.0 FAIL
    target insertion_clk_div2_func measured 801.3 limit 714.0 FAIL
    target skew_spread_func measured 216.1 limit 100.0 FAIL
    target skew_paths_func measured 176.5 limit 100.0 FAIL
    target clock_slew_func_slow measured 365.2 limit 60.0 FAIL

The top's trees were balanced at the placement estimate: 625 ps for the top
noc_clk registers against 635 ps for the partitions. After routing the
delay chain at the root reads 722 ps on average, so the top is about 90 ps
behind the partitions, which with the crossbar's length gives most of the
setup miss. Hold at SS was not repaired (the flow repairs hold at FF), and
the crossing paths from the partitions into the slices miss it by up to
24 ps there.

What the next pass needs, each from the figures above: a balance step on
routed parasitics; hold repair at SS as well as FF on the crossings; select
registers per port in each slice, or a register stage on the read
crossbar, for the read paths; and the scan lockups on the register clock in
the tree (their clock pins carry the 365 ps of slew).

Sign-off run
------------

``signoff run signoff/nap_top.toml -j 8 --record`` (46 minutes):
``SIGNOFF FAIL nap_top``, 23 checks passed (among them structure, equiv,
rtl, gatesim, mutants 26 of 30 and 18 of 20, coverage, power 200 mW, ir
0.75%, drc on 225 of 1,121 windows, lvs with the register files as LEF
black boxes, routing, macros, sdc, exceptions); failed crossings, slack,
clocks, electrical and constrained; levels open, since the partition's own
run is OPEN. By mode and corner (ns)::

    setup_slack_func_SS -0.280979  TT -0.080158  FF -0.014366
    hold_slack_func_SS  -0.023872  TT -0.016854  FF -0.026446
    setup_slack_shift_SS 4.062387  TT 4.17984   FF 4.245634
    hold_slack_shift_SS -0.493084  TT -0.364371 FF -0.294494
    clock_latency_ns 0.790  clock_skew_ns 0.467  clock_slew_ps 353.2 (TT)

The misses were then listed in ``signoff/pending``, and a run of those
groups alone (``--only slack,electrical,crossings,clocks,constrained,levels``)
reports them open. ``make scan-sim-nap_top`` on this routed netlist passed
all 72 chains (115 s).
