port_cts_2: scan chains, fixed root gates and per-clock balance
===============================================================

``make stitch-nap_port cts-nap_port grt-nap_port NUM_CORES=8`` on the
placement of ``port_grt_1`` (RTL of 17c8dac, placement rebuilt unchanged:
the same slack to 0.1 ps at 8 threads). Stitch 10 s, tree and setup repair
about 4 min, hold repair 1 min, global route with repair 169 s, its hold
session 64 s.

What changed against ``port_cts_1``:

- The flops are stitched before the tree: 16 stripes of 1,015 or 1,016
  flops, each chain walking its stripe once per root branch (noc_clk,
  datapath_noc_clk, clk_div2, datapath_clk_div2, datapath_clk_div4) with a
  DLLx1 lockup latch at each change of branch. 58 lockups in all.
- The two divider gates and the three datapath gates are upsized to ICGx5,
  placed in a row beside the clock pin and fixed there (FIRM), so the tree
  builder no longer moves them.
- The root balance now brings every clock's mean to the latest of the
  three: 5 buffers on the pin net for noc_clk, 3 behind the clk_div4
  divider gate. (``-balance_levels`` was also given, but the tree builder
  reports it obsolete and ignores it; it has since been dropped.)
- Hold repair may use the HB delay cells and works to a 5 ps margin (the
  specification's 10 ps uncertainty is in the SDC).

From ``6_cts.rpt`` (SS, placement parasitics)::

    root balance round 0: noc_clk 290.3, clk_div2 408.4, clk_div4 343.9 ps
    root balance round 1: noc_clk 399.0, clk_div2 403.5, clk_div4 402.8 ps
    noc_clk   insertion at SS: registers  1238  min  387.4  mean  399.6  max  454.2  spread  66.8 ps
    clk_div2  insertion at SS: registers 13282  min  387.2  mean  403.1  max  465.7  spread  78.5 ps
    clk_div4  insertion at SS: registers  1785  min  383.8  mean  402.7  max  412.1  spread  28.3 ps
    all clocks spread at SS 81.9 ps (383.8 to 465.7)
    worst clock pin slew at SS 57.4 ps (u_clkdiv.u_gate_div2.u_icg/CLK)

From ``7_grt.rpt`` (SS, global-route parasitics, after repair)::

    all clocks spread at SS 79.8 ps
    setup slow noc_clk   WNS     23.3 ps  TNS        0.0 ps  failing endpoints 0
    setup slow clk_div2  WNS     44.8 ps  TNS        0.0 ps  failing endpoints 0
    setup slow clk_div4  WNS    140.1 ps  TNS        0.0 ps  failing endpoints 0

.. list-table::
   :header-rows: 1

   * - tree run
     - all-clock spread (ps)
     - worst clock pin slew (ps)
     - hold buffers
   * - ``port_cts_1``
     - 37.3 (gates moved by the tree builder)
     - 163.9
     - 6,427 (no chains)
   * - fixed gates, per-clock balance, BUFx2 hold repair at 10 ps
     - 81.9
     - 57.4
     - 11,372
   * - the same with a 15 um sink cluster diameter (rejected)
     - 110.8
     - 72.2
     - 5,112
   * - fixed gates, per-clock balance, HB cells at 5 ps (kept)
     - 81.9 (79.8 after global route)
     - 57.4
     - 4,898 and 179 after global route

Of the 11,372 buffers of the first hold repair, 5,767 chains ended on a scan
input, so most were shift-path repairs. Freeing the HB delay cells more than
halved the count.

The smaller cluster diameter was meant to cut the spread within the
noc_clk_regs and clk_div2_regs leaves, whose flops are scattered (up to 46 ps
within one leaf net). It made both the spread and the slew worse, so the
default diameter stays.

What failed or is open:

- The spread over all clocks is at the specification's 80 ps with no margin.
  The late tail is a few leaves of the ungated noc_clk and clk_div2 trees.
- The insertion of 384 to 466 ps from the partition pin leaves about 130 ps
  for the top's trunk within the 595 ps noc_clk bound. The noc_clk tree is
  delayed by 110 ps to meet the divided clocks, which pass two clock gates.
