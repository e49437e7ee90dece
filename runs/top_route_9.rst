top_route_9: the top with designed return bits, turned scan chains and earlier lockup latches
=============================================================================================

The top at the RTL of 8cdcd63 on the views of ``port_route_7``, with the
flow of d0cacb8, built from synthesis by ``make signoff`` on this machine
(4 threads a stage, 12 for detailed routing and the ECO). It took the
changes below for the rows of ``top_route_8`` that were worse than in
``top_route_7``, and its misses decided the fixes of ``top_route_10``. The
``make signoff`` was stopped once they were known, in the top's sign-off,
so this build has no full sign-off.

Changes
-------

- Register bus return bits (``flow/nap_top/place.tcl``). In
  ``top_route_8`` the 34 return bits of each partition were left to repair,
  and those of partition 3 went from the pin west along the band, down the
  channel between partitions 2 and 3 and along the strip below the
  partitions before coming up to the read multiplexer at x = 308 um, on
  four BUFx16f hops of 100 to 127 ps (``wire21223`` to ``wire21226``). The
  136 bits are now designed nets: a BUFx6f beside the pin, one every 80 um
  at most along the foot of the band, the last one driving the
  multiplexer's gates. The nets up to that last repeater are kept from
  repair. A trial of the placement on the views of ``port_route_6`` kept
  the last hop too, and the global route stage's setup repair then
  stopped on it::

      [ERROR ODB-0372] Attempt to disconnect iterm _16684_/B1 of dont_touch net u_port3_rbus_rdata_31_return_2_net18908

- Scan chains (``flow/scan_stitch.tcl``, ``SCAN_TURN_AT_LAST``). A chain
  walks east through the top's few noc_clk flops at the band centre, then
  takes clk_div2. Its clk_div2 pass turned back at the east end of its
  stripe, so the lockup latch at the centre fed a read register over
  partition 3, four repeated hops away, on a path of half a noc_clk
  period (-112.0 ps). The pass now starts beside the last noc_clk flop,
  runs east to the end and comes back west past the centre.
- Lockup latches (``flow/nap_top/cts.tcl``). A latch climbs its branch
  until it opens 20 ps before the partition registers, and again after the
  leaves are padded. In ``top_route_8`` ``scan_lockup_66_1`` had been
  checked before padding, got two BUFx4 pads in front of its leaf
  afterwards, and opened at 604.2 ps, the latest clk_div2 arrival of the
  hierarchy. The top's falling clk_div2 edge lags the rising one by 50 to
  60 ps at SS (``clkbuf_3_1__f_clk_div2_tap_0_out/A``: rise 480.4 ps, fall
  1,030.4 ps against an edge at 500 ps).
- Long tree wires (``flow/nap_top/cts.tcl``). A tree net with one load more
  than 60 um away gets a repeater halfway. The one such net was the
  tree builder's wire repeater ``wire19178`` driving ``clkbuf_0_noc_clk``
  79 um away, 61.5 ps of slew at SS.
- Shift branch (``flow/nap_top/cts.tcl``). The register side's shift clock
  aims 20 ps ahead of the partition registers. In ``top_route_8`` the
  branch came out 30 ps behind its estimate (538.0 ps planned, 567.3 ps in
  flat timing), and flat timing missed shift hold by 1.5 ps from
  ``reg_addr[3]`` into ``u_regport.xfer_offset[3]``.

Results
-------

The flow ran to GDS in 2,988 s; its global route stage took 488 s, against
3,276 s in ``top_route_8``. The tree stage's lockup lines show the clk_div2
latches two stages up and the noc_clk latches at the root of the top's
noc_clk tree, as high as they go::

    lockup scan_lockup_66_1: opening edge clk_div2 497.56 ps after 2 moves
    lockup scan_lockup_64_0: opening edge noc_clk 532.40 ps after 3 moves, over its limit
    clk_div2  top registers  3355  min  497.2  max  549.6 ps   (top_route_8: 504.2 / 603.8)

``signoff run --record signoff/nap_top.toml -j 8``, stopped after these::

    FAIL  crossings    7 of 8 items passed, 80 s
        fail reset/noc_rst_n: noc_rst_n to u_rst_ctl.u_noc_sync.meta: stage 1 of 2 (u_rst_ctl.u_noc_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_64_0, u_rst_ctl.u_noc_sync.q
    FAIL  slack        35 of 37 items passed, 106 s
        fail pending/setup/func/TT: nothing fails under the pending row nap_top:slack:setup/func/TT: remove the row
        fail setup/func/SS: -0.009759 ns (at least 0), u_port0/rbus_ack to u_regport.noc_rdata[9]$_DFFE_PP_/D; 4 of 12912 endpoints miss, by 0.02842 ns in all

The scan paths from the lockup latches were no longer among the worst
paths of any group. The four misses are partition 0's acknowledge, the
longest return bit (about 300 um): the four BUFx6f_R hops took 281 ps, and
the acknowledge then passes six gates of the read multiplexer's enable.
The crossing is new with the turned chains: the reset synchroniser's first
stage was the last noc_clk flop of chain 64, so it fed the lockup latch.

``make check-targets-nap_top`` failed on the clock slew at SS: 65.9 ps at
``u_tbl3_u_macro_clock/A``, the leaf buffer of table 3's register file,
85.6 um from the level that drives it, and 60.2 ps at the register clock
multiplexer's ``cfg_clk`` input, 55 um from the pin. Insertion (561.8 ps
noc_clk, 568.4 ps clk_div2) and skew (45.1 / 32.8 ps in func, 71.4 /
61.3 ps in shift) passed. ``make flat-timing`` failed only on setup at SS
(-10.5 ps, the same acknowledge path). Its spread was 72.2 ps in func and
97.7 ps in shift (113.4 and 113.7 ps in ``top_route_8``), and shift hold
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_7``
     - ``top_route_8``
     - ``top_route_9``
   * - setup, func SS
     - -9.0 ps
     - -112.0 ps
     - -9.8 ps (partition 0's acknowledge; scan paths pass)
   * - setup, func TT
     - pass
     - -12.1 ps
     - pass
   * - spread, func / shift (flat)
     - 92.4 / 127.8 ps
     - 113.4 / 113.7 ps
     - 72.2 / 97.7 ps
   * - shift hold at SS (flat)
     - pass
     - -1.5 ps
     - pass
   * - clock slew at SS (check-targets)
     - 61.0 ps
     - 61.5 ps
     - 65.9 ps

Fixes taken into ``top_route_10`` (f1da898): super low-Vt BUFx6f return
repeaters; a synchroniser's first stage changes place with the flop before
it wherever the chain would next take a lockup latch; every load of a tree
builder's net more than 60 um from its driver gets a repeater halfway,
after the register file clocks are hung; and a clock buffer beside the
``cfg_clk`` pin.
