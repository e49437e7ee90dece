top_route_10: the top with the fixes of top_route_9 and a setup ECO
===================================================================

The top at the RTL of 8cdcd63 on the views of ``port_route_7``, built on
this machine with the flow of f1da898 through detailed routing (4 threads a
stage, 12 for detailed routing and the ECO), then the two ECO rounds with
the ECO scripts named below, the final stage, the GDS, the top's sign-off
and the project's own checks, each step of ``make signoff`` run on its own.
It takes the fixes that ``top_route_9`` decided: super low-Vt return
repeaters, the synchroniser swap in the scan stitch, repeaters on long tree
wires after the register file clocks are hung, and a clock buffer beside
the ``cfg_clk`` pin.

Global route and the setup ECO
------------------------------

Global route took 1,790 s here (488 s in ``top_route_9``) and left one
crossbar bit short, partition 0's ``buf_wr_data[227]`` into
``u_slice3.wr_data_q[35]``::

    setup slow clk_div2  WNS ... TNS -72.1 ps  failing endpoints 1      (7_grt.rpt)
    worst slack max -73.32                                              (7_grt.hold_func_slow.rpt)

Its route ran through 12 placement and wire repeaters, two of them on hops
of about 130 um, where the neighbouring bits to slice 3 met setup. The ECO
stage gained a setup step on the extracted wires (``ECO_SETUP_MARGIN``, 5 ps
at the top), taken in three tries, each on this build:

- Round 1, with ``flow/eco.tcl`` of 7fa21e3 (setup repair only): -95.3 ps
  on the ECO's extraction, -58.9 ps after four Vt swaps and one upsize.
  Hold: 157 delay cells in front of 158 endpoints, 470 nets routed again,
  380 s.
- Round 2 with 35f409c, which put a repeater halfway on each single-load
  net over 80 um on the failing path: nine repeaters, and the final stage
  read -118.5 ps, with 21 buffers in series on the path. That round was
  taken again.
- Round 2 with fec56e7, which takes out a chain of single-load buffers
  behind a failing endpoint and lays it again on the straight line from its
  driver, with a super low-Vt BUFx16f every 80 um::

      ECO fix: chain of 13 buffers into u_slice3.wr_data_q\[35\]$_DFF_P_ rebuilt with 3 repeaters
      final (SS, the flow's own extraction): worst slack max +18.08, min +19.43 ps

A build from fec56e7 or later runs the chain rebuild in round 1 as well,
so it does not repeat this layout exactly.

Sign-off
--------

``make signoff-nap_top SIGNOFF="signoff run --record"`` (2,233 s)::

    PASS  slack        36 of 36 items passed, 86 s
    FAIL  crossings    7 of 8 items passed, 72 s
        fail reset/noc_rst_n: noc_rst_n to u_rst_ctl.u_noc_sync.meta: stage 1 of 2 (u_rst_ctl.u_noc_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_64_0, u_rst_ctl.u_noc_sync.q
    PASS  clocks       16 of 16 items passed, 1192 s
    SIGNOFF FAIL nap_top (not signed off): 27 passed; failed: crossings; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The synchroniser swap of f1da898 did not act on chain 64. The swap that
keeps a chain from starting on a synchroniser had moved the first stage
from first to second place, behind ``u_rst_ctl.port_rst[1]``, and the swap
of f1da898 looks only from the third place on. The stage therefore feeds
the lockup latch before the chain's clk_div2 pass. The script lets such a stage change place with the first
flop from 4fa2740, which is not laid out. With the row in
``signoff/pending``, ``signoff run signoff/nap_top.toml --only
crossings,levels --out build/signoff/nap_top_open``::

    OPEN  crossings    7 of 8 items passed, 26 s
    OPEN  levels       0 of 1 items passed, 0 s

The return bits and the scan paths from the lockup latches, on sign-off's
SS extraction (worst path through each partition's ``rbus_*`` pins, and
from every ``scan_lockup_*``):

.. list-table::
   :header-rows: 1

   * - path, setup at SS
     - ``top_route_8``
     - ``top_route_10``
   * - partition 0 return bits
     - pass
     - +85.8 ps (``rbus_ack`` into ``u_regport.noc_rdata[9]``)
   * - partition 3 return bits
     - -26.0 ps
     - +58.6 ps
   * - lockup latches to their next flop
     - -112.0 ps
     - +273.6 ps

Own checks
----------

``make check-targets-nap_top`` fails on the clock slew at SS: 77.7 ps at
``u_slice2_u_ram2_u_macro_clock/A`` (72.7 ps at TT), the leaf buffer of a
register file. It hangs on ``clkbuf_3_6_0_clk_div2_tap_2_out``, the level
above the nearest clk_div2 leaf, 50 um away, and leaf padding had put 13
pads on that net, spread over 40 um. The 60 um rule of f1da898 did not
reach it. Insertion (560.1 ps noc_clk, 569.0 ps clk_div2), skew (39.6 /
35.3 ps in func, 59.9 / 53.8 ps in shift), channels (8.03 um) and SLVT
(13.60%) pass.

``make flat-timing`` fails on shift hold from register port inputs into the
register side: -9.5 ps at SS on 6 endpoints (worst ``reg_wdata[27]`` into
``u_regport.scratch[27]``) and -0.7 ps at TT on 3. The register side takes
noc_clk through its shift branch at 554.1 ps (567.3 ps in ``top_route_8``),
and the flat input budget counts from the hierarchy's mean noc_clk
register, ``u_port0/u_pkt.g_store[9].row[21]`` at 478.3 ps; the data path
from ``reg_wdata[27]`` takes 79 ps. Setup (+15.9 ps at SS), functional
hold, insertion (573.1 ps noc_clk, 569.0 ps clk_div2, 531.0 ps clk_div4)
and the spread (77.4 ps in func, 82.0 ps in shift) pass, and every
endpoint is constrained at SS, TT and FF.

``make reset-sim``, ``make bench-reset-start`` (0 of 500 power-up states
fail), ``make scan-sim-nap_top`` (72 of 72 chains) and ``make views``
pass.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_7``
     - ``top_route_8``
     - ``top_route_10``
   * - setup, func SS
     - -9.0 ps
     - -112.0 ps
     - +18.1 ps
   * - setup, func TT
     - pass
     - -12.1 ps
     - +125.5 ps
   * - hold (sign-off, worst)
     - +10.0 ps
     - +10.0 ps
     - +9.7 ps (func FF)
   * - spread, func / shift (flat)
     - 92.4 / 127.8 ps
     - 113.4 / 113.7 ps
     - 77.4 / 82.0 ps
   * - shift hold at SS (flat)
     - pass
     - -1.5 ps
     - -9.5 ps (open)
   * - clock slew at SS (check-targets)
     - 61.0 ps
     - 61.5 ps
     - 77.7 ps (open)
   * - crossings (sign-off)
     - pass
     - pass
     - one reset synchroniser stage (open)
   * - IR drop / power (TT, workload)
     - 0.79% / 211.2 mW
     - 0.81% / 208.2 mW
     - 0.79% / 208.5 mW
   * - drc, lvs, routing violations
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0

Not done for want of time: a layout with the stitch fix of 4fa2740, a
repeater or its own branch for the register files' leaf buffers, and a
shift-mode hold margin on the register port inputs that covers the flat
budget.
