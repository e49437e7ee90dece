top_route_5: the top with its shift branch, test controls and trunk arms mended
===============================================================================

``make`` of the top from synthesis to GDS (flow of 4cf5f7d for the stages
to detailed routing, c5222f3 and later for the ECO as stated below), stages
on 4 threads and the detailed route on 8. The layout was built against the
views of ``port_route_3`` (the partition of this pass was still in its ECO),
its ECO ran against views of ``port_route_4``'s routed database before that
partition's ECO, and sign-off read the views of ``port_route_4``'s final
database. Changes against ``top_route_4``:

- the register clock multiplexer's noc_clk select gate stands beside the
  multiplexer;
- scan_en and scan_mode get port buffers and are freed for slew repair,
  which had left scan_mode, held under case analysis, unbuffered across the
  band: that net, not the select gate, gave the 1.65 ns at ``_16733_/B``;
- slew is repaired with a 15% margin at global route and again after each
  later step of a session;
- the chains walk noc_clk, clk_div2, then the register side, and the stitch
  fails if a chain steps between noc_clk and the register clock;
- global route repairs hold in the shift constraints too, and pads the
  partition clock pins that lead the latest;
- the ECO keeps the barred cells barred (no HB1xp67 wire repeaters), lists
  endpoints under 10 ps, keeps the delay cells that hold repair placed, and
  runs two rounds.

Stage times and peak memory::

    synth 15 s, floorplan 7 s, pdn 74 s, place 85 s, stitch 8 s, cts 138 + 33 s
    grt 1,067 s, hold func FF 85 s, hold shift FF 45 s, hold SS 45 s
    detailed route 2,329 s, 9.2 GB (8 threads)

Clock tree (placement estimate, SS)::

    partition clock pins at SS: latest 208.8 ps, partition registers at 542.8 ps
    noc_clk   top registers    32  min  194.2  max  550.8 ps
    clk_div2  top registers  3356  min  522.3  max  599.7 ps
    shift branch: 2 buffers from spine_west_middle_out (branch 111.2 ps),
    select gate input 465.8 ps, register side 77.8 ps behind the multiplexer

Trunk arms at global route, SS (ps)::

    partition clock pins: u_port0 233.8, u_port1 232.5, u_port2 211.0, u_port3 210.8
    trunk pads: 2
    partition clock pins: u_port0 233.8, u_port1 232.5, u_port2 243.0, u_port3 238.0

A BUFx16f pad in front of a pin added 27 to 32 ps on these wires, not the
18 ps first assumed; a first version that padded again each round chased
its own overshoot up to 280 ps and was replaced by a single round with a
threshold of 60% of 30 ps. The arms now differ by 11 ps instead of 23, and
the latest pin arrives 9 ps later.

Global route: slew repair found 470 nets over the 272 ps target (806
buffers); after the session's last repair the worst pin was 323.4 ps
(``_16243_/A2``). Hold after repair: func FF +6.0 ps, shift FF +10.0 ps,
SS +16.4 ps. Detailed route: 0 violations.

ECO
---

Two rounds on the extracted routed database, margin 10 ps, views of
``port_route_4``'s final database. The first version of this pass's ECO
ran twice more before these (logs kept out of the record): its slew repair
swapped hold cells for buffers (HB4xp67 to BUFx2 on
``u_port1/tbl_wr_data[24]``, 50 ps of hold lost) and its second round
moved 339 taps, so the ECO now keeps the hold cells and every cell's own
placement status. Final version:

.. list-table::
   :header-rows: 1

   * - round
     - listed at FF, func / shift
     - listed at TT / SS
     - delay cells, cells changed, nets routed again
     - route passes (violations), time
   * - 1
     - 356 / 149
     - 9 and 9 / 2 and 2
     - 383, 448, 876
     - 4,037 / 252 / 192 / 19 / 0, 586 s, 10.6 GB
   * - 2
     - 31 / 8
     - 0 / 0
     - 29, 33, 66
     - 268 / 6 / 8 / 0, 499 s, 9.7 GB

Final stage (SS, the flow's own extraction)::

    worst slack max 46.42, min 18.20 ps
    noc_clk registers 32 min 221.6 mean 524.8 max 576.2
    clk_div2 registers 3356 min 539.7 mean 598.0 max 642.0

Sign-off
--------

``signoff run signoff/nap_top.toml -j 6 --record`` on the final database
and the views of ``port_route_4``'s final database::

    SIGNOFF FAIL nap_top (not signed off): 25 passed; failed: slack, electrical; open: clocks, levels

That run started with the pending rows of ``top_route_4``: slack and
electrical failed only because rows under which nothing fails any more
were still listed (setup, hold and capacitance), and levels was open
because the partition's passing run had not yet ended. With the rows
brought up to date, ``signoff run --only slack,electrical,clocks,levels``
gave slack PASS and levels PASS, and electrical and clocks OPEN (their
failures are the rows below); an ``--only`` run ends SIGNOFF PARTIAL. A
whole run with the present rows was not repeated for time.

Passed: lock, size, placement, structure, design, grid, crossings,
parasitics, corners, rtl, bench, lvs, coverage, power, routing, macros, ir,
constrained, exceptions, sdc, gatesim, mutants, drc, goals, equiv. Slack
passes in func and shift at SS, TT and FF (setup +46.4 ps, hold +9.3 ps).
Open:

- slew: 10 pins over 320 ps at SS, worst 337.3 ps at ``place16553/Y``
  (BUFx2) and 336.9 ps at ``_15182_/Y`` (INVx1), top cells that drive
  partition input pins; global route left 323.4 ps after its last repair
  and the ECO did not mend them;
- clock slew: 172.3 ps at TT on 5 register-side pins
  (``u_rst_ctl.u_cfg_sync.meta``): the register clock's leaf
  ``clkbuf_4_10_0_reg_clk`` at x = 193 um drives flops from x = 174 to
  289 um, the reset controller's cfg_clk synchroniser at the band centre
  among them. ``top_route_4`` blamed the select gate for the same pins.

Figures: power 125.6 mW at TT on the bench's workload (210.1 mW in
``top_route_4``; the change was not traced), IR drop 0.81%, clock latency
598.3 ps and skew 107.1 ps as sign-off counts them for the top's own
registers, port skew 41.7 ps, coverage 100% of lines and branches, mutants
86.7% and 90% of control.

Own checks: ``check-targets-nap_top`` fails only on clock slew (176.4 ps
at SS, the leaf above) and passes insertion (576.1 / 642.3 ps), skew
(88.5 / 72.8 ps in func, 94.6 / 80.5 ps in shift), channels (8.0 um) and
SLVT (12.07%); ``scan-sim-nap_top`` passes on all 72 chains.

Not run or not checked
----------------------

- The run did not come from one ``make``: the layout was built against
  the previous partition's views, and its ECO against views of this
  partition before the partition's own ECO.
- The two ECO rounds of the first ECO version (which moved the taps and
  swapped hold cells) are not in this record's figures; their databases
  were replaced.
