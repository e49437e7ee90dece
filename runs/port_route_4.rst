port_route_4: the partition with correlated timers, shift hold at global route and the ECO routed
=================================================================================================

``make gds-nap_port`` from synthesis (RTL of c9517f6, flow of f652f2f for
the stages to detailed routing, 0bb4940 for the ECO), stages on 4 threads
and the detailed route on 8. Changes against ``port_route_3``:

- every own stage reads the run-time copies of the sequential views
  (``flow/kit_libs.mk``, ``runs/eco_correlation_1.rst``), so shift paths
  into divided and gated registers are timed;
- global route repairs hold in a shift session of its own as well, to
  10 ps, with 15 ps more on the scan inputs, and slew with a 15% margin
  (``runs/port_hold_margin_2.rst``);
- the SDC keeps the specification's BUFx2 driving cell, which the layout of
  ``port_route_3`` did not;
- the ECO routes only its edited nets and runs again when the router stops
  on a pin without an access point.

Stage times and peak memory::

    synth 95 s, place 480 s, stitch 8 s, cts 263 + 59 s
    global route and its three hold sessions about 7 minutes in all
    detailed route about 52 minutes (07:25 to 08:17 by the files), 8 threads
    ECO extraction 39 s, the six hold lists side by side in about a minute
    ECO fix, last attempt 2,759 s, 27.8 GB (8 threads)

Clock tree (placement estimate, SS)::

    noc_clk   insertion at SS: registers  1235  min  328.9  mean  341.0  max  386.0  spread  57.1 ps
    clk_div2  insertion at SS: registers 13307  min  328.6  mean  340.6  max  370.9  spread  42.3 ps
    clk_div4  insertion at SS: registers  1785  min  331.7  mean  338.4  max  348.7  spread  17.1 ps
    worst clock pin slew at SS 35.3 ps

Global route (SS unless stated)::

    noc_clk   insertion at SS: min  337.8  max  396.5  spread  58.7 ps
    clk_div2  insertion at SS: min  337.5  max  389.1  spread  51.6 ps
    clk_div4  insertion at SS: min  344.3  max  362.3  spread  18.0 ps
    setup WNS +100.8 / +28.0 / +224.1 ps (noc_clk / clk_div2 / clk_div4)
    hold after repair: func FF +3.6 ps, shift FF +8.7 ps, SS +24.4 ps
    slew: 3 nets repaired (7 buffers), worst 267.4 ps against 272 ps

The shift session at FF found 55 endpoints under its margin, which the
earlier flow could not see. Detailed route: 0 violations after 6
iterations (30,192 / 3,685 / 2,546 / 75 / 9 / 9 / 0).

ECO
---

The hold lists on the extracted routed database (margin 5 ps), now with
the divided and gated registers timed in shift:

.. list-table::
   :header-rows: 1

   * - corner
     - func
     - shift
   * - SS
     - 1
     - 2
   * - TT
     - 2
     - 2
   * - FF
     - 6
     - 106 (worst -6.8 ps, ``u_tbl_ctl.rd_data_mid[63]/SI`` from ``scan_in[13]``)

The fix session put 106 HB2xp67 cells in front of the 106 endpoints. Its
detailed route took four attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - eco.tcl
     - nets routed again
     - outcome
   * - same-session retry
     - 4cf5f7d
     - 6,699 (every cell within 2 um of an edit)
     - DRT-1231 at ``u_pkt.g_store[2].row[255]/D``, then at
       ``u_pkt.g_store[0].row[215]/SE``; the retry started from the first
       route's partial state (16,653 violations after its first pass) and
       was stopped
   * - 1
     - 0bb4940
     - 235 (edited nets only)
     - DRT-1231 at ``u_pkt.g_store[2].row[255]/D``, recorded
   * - 2
     - 0bb4940
     - 240
     - DRT-1231 at ``u_pkt.g_store[0].row[215]/SE`` in the third pass
   * - 3
     - 0bb4940
     - 245
     - DRT-1231 at ``u_pkt.g_store[4].row[146]/SE`` and
       ``u_link_tx.link_tx_flit[126]/SE`` (the pin of ``port_route_3``)
   * - 4
     - 0bb4940 with the slew repair taken to the limit, not 10% inside it
       (82584a3 also keeps the hold cells and the placement statuses,
       found at the top afterwards)
     - 236, with the four stopped flops' nets
     - 0 violations after 7 passes (1,061 / 686 / 687 / 14 / 2 / 2 / 0)

No edit stood within 2 um of any stopped flop (the neighbourhood was the
same before and after legalisation). The flops lost their access points
on nets that the ECO routed again: with 10% in hand the ECO's slew repair
had buffered ten nets between 288 and 320 ps, among them scan-enable
branches of wide fanout, and their far pins had to find new access among
wires that stayed. Attempt 4 repaired to the limit itself (2 nets) and
also routed the four stopped flops' nets again, so which of the two
settled it is not separated. The stage's loop of attempts was stopped
after attempt 2 together with another run, and attempts 3 and 4 were
started by hand with the stage's own environment; ``make`` has not yet run
the ECO stage end to end on this partition.

After a flow run rebuilt the global route files (a ``make`` for the top
rebuilt them from commit 4cf5f7d while the ECO ran), ``7_grt.odb`` on
disk is not the input that this route was made from; the route, ECO and
final databases are.

Final stage (SS, the flow's own extraction)::

    worst slack max 34.94, min 20.30 ps
    noc_clk registers 1235 min 319.8 mean 335.0 max 387.0
    clk_div2 registers 13307 min 313.6 mean 330.4 max 377.6
    clk_div4 registers 1785 min 323.8 mean 330.7 max 339.1

Sign-off
--------

``signoff run signoff/nap_port.toml -j 6 --record`` on the final database,
with the shift hold and slew rows taken out of ``signoff/pending``::

    SIGNOFF PASS nap_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures: setup +34.9 ps, hold +4.8 ps (worst over func and shift at SS,
TT and FF), slew and capacitance within the limits, clock latency 335.0 ps,
clock skew 73.5 ps, port skew 22.1 ps, clock slew 31.1 ps, IR drop 0.48%,
drc 0 violations, lvs, equiv and rtl pass, bench 1,000 flits per 1,000
cycles each way, coverage 99.9% of lines and 99.6% of branches, mutants
90% and 95% of control. The first sign-off run of this layout, with the
old rows still listed, failed only on those rows (nothing failed under
them) and was stopped.

Own checks on the same databases: ``check-targets-nap_port`` passes in
both modes at SS and TT (insertion 387.0 / 377.6 / 339.1 ps, skew 73.5 ps
over all clock pins and 55.9 ps on the worst path, clock slew 36.2 ps,
utilization 62.32%, SLVT 6.40%); ``scan-sim-nap_port`` passes on all 16
chains.

Not run or not checked
----------------------

- The partition's noc_clk registers reach 387.0 ps behind the pin, over
  the plan's 380 ps budget for the latest register (the mean, 335.0 ps, is
  within its 340 ps). The hierarchy's insertion target is missed by this
  and the trunk together (``flat_4``).
- ``make`` has not run the ECO stage end to end on this partition; the
  last two of its four attempts ran by hand.
- Whether attempt 4 routed because of the slew repair to the limit or
  because the four stopped flops' nets were routed again is not
  separated.
