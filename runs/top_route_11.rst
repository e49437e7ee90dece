top_route_11: register file clock repeaters, the chain start and the shift branch
================================================================================

The top at the RTL of 8cdcd63 on the views of ``port_route_7``, built on
this machine from the stitch stage on with the flow of d51d1ee (4 threads a
stage, 12 for detailed routing and the ECO), then the top's sign-off and the
project's own checks, each step of ``make signoff`` run on its own. The
partition, its views and the top's placement are those of ``top_route_10``.
It takes the three mends that ``top_route_10`` left open.

Causes and fixes
----------------

Clock slew at a register file's leaf buffer (77.7 ps at SS in
``top_route_10``). The leaf buffer hangs on the level above the nearest
clk_div2 leaf, and that level's driver stood 34 to 57 um away. The buffer,
a BUFx16f, is the heaviest load of the net and sits at its far end. The
placement estimate gave 46.7 ps there, but the router took
``clknet_3_6_0_clk_div2_tap_2_out`` over 117 um, 56 um of it on M5 and 40
um on M4 (3,355 ohm and 21.0 fF extracted), and the pads on the same net
read up to 73.1 ps as well. The tree stage now puts BUFx12 repeaters on the
way to every register file's leaf buffer, so that no hop exceeds 30 um (21
repeaters; 1703877). On the placement estimate the level-3 nets that feed
these buffers went from 43 to 51 ps down to 35 to 41 ps. The same commit
gives each trunk arm its own centre buffer, since one buffer for both 86 um
arms read 58.5 ps at the arm repeaters.

Crossings (the NoC reset's first stage feeding a lockup latch). The stitch
swapped a synchroniser's first stage off the start of a chain, although
only the end needs it. In chain 64 that left the stage right before the
lockup latch. Only a chain's end is now kept off such a stage (53c155b).
Chain 64 starts on ``u_rst_ctl.u_noc_sync.meta``, whose output feeds the
next flop's scan input and its second stage, and no first stage precedes a
latch::

    chain  0  scan_in[64]  flops   434  lockup latches 1  first u_rst_ctl.u_noc_sync.meta$_DFF_P_  last rd_data_q\[39\]$_DFF_P_

Flat shift hold from the register port inputs (-9.5 ps at SS). The register
side's shift branch is now aimed 60 ps ahead of the partition registers
(20 ps before), because the routed branch had lagged its estimate by 46 ps::

    shift branch: 5 buffers from clk_div2_delay_2_net19352 (branch 197.8 ps), select gate input 408.3 ps, register side 56.5 ps behind the multiplexer, target 473.5 ps, 0 delay cells

The routed register side came out at 479.1 ps in shift, 14 ps behind this
estimate, and is now the earliest register of the top in shift.

Global route and the ECO
------------------------

Global route took 1,933 s. The trunk reached the partition pins at 216.0,
215.6, 199.6 and 202.1 ps, under the 18 ps that earns a trunk pad, and one
endpoint missed setup::

    setup slow noc_clk   WNS    435.6 ps  TNS     -138.2 ps  failing endpoints 1      (7_grt.rpt)

It is the functional-mode scan input path from ``scan_in[71]`` at the west
edge to ``div4_sync``, the first flop of chain 71 at the band centre,
through the port buffer and five wire buffers of 68 to 138 ps each. The
ECO's chain rebuild skipped it, since the chain reached back to the port
buffer, whose input net has no driver to start a line from. The first ECO
(flow of 1703877) ended at -103.0 ps on the final stage. From d51d1ee the
port buffer ends the chain and stays, and both ECO rounds were run again
from the routed database::

    ECO fix: chain of 5 buffers into div4_sync$_DFF_P_ rebuilt with 5 repeaters
    final (SS, the flow's own extraction): worst slack max +11.79, min +21.21 ps

Detailed routing took 917 s with no violation. The two ECO rounds placed
264 and 3 delay cells and took 399 and 383 s.

Sign-off
--------

``make signoff-nap_top SIGNOFF="signoff run --record"`` (about 2,500 s)::

    PASS  crossings    8 of 8 items passed, 86 s
    PASS  slack        36 of 36 items passed, 453 s
    PASS  clocks       16 of 16 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 2498 s
    OPEN  levels       0 of 1 items passed, 0 s
        fail nap_port: build/signoff/nap_port/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN nap_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Only the partition's size keeps the top open. A first sign-off run, with
the crossing's row still in ``signoff/pending``, failed crossings on that
row alone ("nothing fails under the pending row"), and was stopped. The
row came out and the run above followed.

Setup is +11.8 ps at SS (``u_port0/buf_wr_data[205]`` into
``u_slice3.wr_data_q[13]``) and +116.6 ps at TT. Hold is +10.0 ps at FF
(``fab1_s_tdata[25]`` into partition 1). The worst register bus return path
at SS is +33.7 ps (``u_port3/rbus_rdata[27]`` into
``u_regport.noc_rdata[27]``; +58.6 ps in ``top_route_10``), and partition
0's acknowledge +99.6 ps. The worst path from a lockup latch is +281.6 ps.
Static IR drop is 0.76%, power 208.6 mW (TT, workload), with 0 routing
violations, drc and lvs passing.

Own checks
----------

``make check-targets-nap_top`` passes in both modes. The worst clock pin at
SS is now ``trunk_west_middle/A`` at 57.5 ps (55.4 ps at TT), the end of
the trunk arm's first 86 um, which one buffer now drives alone: with the
shared buffer it read 58.5 ps, so the wire sets this figure. The register
files' clock pins read 36.4 ps at most. Skew at the top passes at 46.7 /
40.3 ps in func (spread / worst path) and 98.2 / 95.1 ps in shift, against
100. The shift figures rose from 59.9 / 53.8 ps, because the register
side now leads the top's clk_div2 registers (577.3 ps) by 98 ps in shift.
The worst path is ``u_regport.xfer_wdata[18]`` into
``u_regport.rbus_wdata[18]``. Insertion is 564.4 ps noc_clk and 577.3 ps
clk_div2, SLVT 13.44%, channels 8.03 um.

``make flat-timing`` passes. Setup +9.6 ps at SS (clk_div2), hold +4.3 ps
at FF in shift and +4.8 ps at FF in func, shift hold +18.8 ps at SS and
+13.5 ps at TT. Insertion is 576.1 ps noc_clk, 577.3 ps clk_div2 and 533.5
ps clk_div4. The spread over the hierarchy is 87.7 ps in func and 98.0 ps
in shift. Partitions 2 and 3 are clocked about 14 ps ahead of 0 and 1,
from the trunk. Every endpoint is constrained at SS, TT and FF.

``make scan-sim-nap_top`` passes (72 of 72 chains), ``make clock-reports``
gives 48 verdicts, all PASS, and ``make views`` built the top's views. The partition's checks, ``reset-sim`` and
``bench-reset-start`` were not run again, since the partition and the
synthesized top are those of ``top_route_10``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_7``
     - ``top_route_10``
     - ``top_route_11``
   * - setup, func SS (sign-off)
     - -9.0 ps
     - +18.1 ps
     - +11.8 ps
   * - setup, func TT (sign-off)
     - pass
     - +125.5 ps
     - +116.6 ps
   * - hold (sign-off, worst)
     - +10.0 ps
     - +9.7 ps
     - +10.0 ps (func FF)
   * - spread, func / shift (flat)
     - 92.4 / 127.8 ps
     - 77.4 / 82.0 ps
     - 87.7 / 98.0 ps
   * - skew at the top, shift (check-targets, spread / worst path)
     - not recorded
     - 59.9 / 53.8 ps
     - 98.2 / 95.1 ps
   * - shift hold at SS (flat)
     - pass
     - -9.5 ps
     - +18.8 ps
   * - clock slew at SS (check-targets)
     - 61.0 ps
     - 77.7 ps
     - 57.5 ps
   * - crossings (sign-off)
     - pass
     - fail
     - pass

Weak points left: the top's shift skew has 1.8 ps of margin and flat
shift hold 4.3 ps at FF, so the register side's shift clock cannot move
far either way. The trunk arm's first repeater has 2.5 ps of clock slew
margin.
