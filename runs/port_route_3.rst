port_route_3: the partition with a root buffer and data-derived hold margins
============================================================================

``make gds-nap_port`` (RTL of c9517f6, flow of e18c207 and 9ee6e09), stages
on 4 threads and the detailed route on 8. Changes against ``port_route_2``:
a BUFx24 root buffer beside the clock pin, global-route hold repaired to
10 ps (``runs/port_hold_margin_1.rst``), the divider's clk_div4 gate renamed
by its generate block, and the rewritten ECO stage. The layout was built
with a BUFx24 driving cell on the clock port, which sign-off's sdc check
refuses (the specification gives every input a BUFx2); the committed SDC has
BUFx2 again, and the final stage, the views and sign-off read that. The
driving cell only changes the pin net, which now holds one buffer input.

Stage times and peak memory::

    synth 93 s, place 487 s, stitch 9 s, cts 265 + 67 s
    grt 125 s, hold fast 98 s, hold slow 47 s
    detailed route 3,856 s, 27.1 GB (8 threads; 6,379 s on 4 in port_route_2)
    ECO extraction 31 s, the six hold lists 43 s each, side by side

Placement (ideal clocks, SS)::

    noc_clk WNS 157.0 ps, clk_div2 130.7 ps, clk_div4 378.3 ps

Clock tree (placement estimate, SS)::

    noc_clk   registers  1235  min 318.5  mean 330.5  max 377.7  spread 59.2 ps
    clk_div2  registers 13307  min 318.1  mean 330.2  max 362.5  spread 44.4 ps
    clk_div4  registers  1785  min 321.2  mean 327.9  max 338.3  spread 17.1 ps
    worst clock pin slew at SS 35.3 ps (a register; 65.9 ps at the divider gate before)

Global route: no overflow; hold at FF worst +3.6 ps after repair (a few
endpoints short of the 10 ps margin), at SS +24.7 ps; setup +25.7 ps
(clk_div2). Detailed route: 0 violations, no antenna violation::

    Number of violations = 29416 / 3472 / 2441 / 53 / 5 / 5 / 0

ECO
---

The hold lists on the extracted routed database (margin 5 ps) held far
fewer endpoints than in ``port_route_2`` (136 at FF in func on that layout):

.. list-table::
   :header-rows: 1

   * - corner
     - func
     - shift
   * - SS
     - 0
     - 0
   * - TT
     - 2 (worst +2.7 ps)
     - 0
   * - FF
     - 9 (worst +1.5 ps)
     - 2 (worst +3.9 ps)

No endpoint was under zero. The fix session put 9 HB2xp67 cells in front of
the 9 endpoints and routed in the same session. The first route walked the
whole design once (4,790 then 796 violations) and stopped::

    [ERROR DRT-1231] Pin u_link_tx.link_tx_flit\[126\]$_SDFF_PP0_/SE does not have access point

With the nets of every cell within 2 um of a new cell routed again (1,506
nets) it stopped on the same pin, and the retry that routes that flop's
nets again was stopped for time after 30 minutes. The pin is a scan-enable
input that no edit touched. The ECO stage is in the chain to GDS but did
not finish on this layout, so the final stage ran on ``8_route.odb`` by
hand (``make --eval`` with the final recipe and ``STAGE_IN`` set to it), and
the GDS, views and sign-off come from that.

Why ``port_route_2``'s separate route session reached 911,022 violations
(its log, read again): that session read 892,739 guides, every net's, and
its track assignment laid 374,373 vertical and 277,785 horizontal wires,
as many as the first detailed route of the layout. With no incremental
state from the sessions that made the edits, the router took every net's
guide for a net to route, while the wires of the untouched nets were still
in the database, so the new routes ran into the old ones. The 1,521
touched nets had lost their wires and had guides. In one session with the
edits, as now, the router kept the untouched routes (670 violations after
the first pass instead of 911,086 at 30% of it).

Final (flow's extraction, SS, committed SDC)::

    worst slack max 26.04
    worst slack min 2.96
    noc_clk registers 1235 min 319.4 mean 334.0 max 385.2
    clk_div2 registers 13307 min 312.1 mean 328.9 max 376.0
    clk_div4 registers 1785 min 325.3 mean 334.2 max 342.4

Views (one corner a session): early arcs on 1,111 outputs, late less early
15.1 to 23.7 ps at SS, 11.0 to 17.1 ps at TT, 8.6 to 13.6 ps at FF; 2,226
checks tabled over input slew.
