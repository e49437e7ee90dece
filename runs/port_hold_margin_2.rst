port_hold_margin_2: hold and slew margins at global route, by mode and path kind
================================================================================

``port_hold_margin_1`` set the global route's hold margin from the functional
session and from shift figures that the flow's timers could not see in full
(``eco_correlation_1``: they left the divided and gated registers without a
clock in shift). We took the figures again on ``port_route_3``
(commit ``531bdde``) with the run-time copies of the sequential views:

- global-route estimate: ``7_grt.odb`` in an OpenROAD session of one corner,
  ``estimate_parasitics -global_routing``, the committed SDC of each mode,
  every endpoint under 100 ps;
- extracted: sign-off's per-endpoint hold slacks of the same layout
  (``timing/MODE/CORNER/sta.tsv``).

Endpoints are split by their path's startpoint: the scan inputs
(``scan_in*``), the other ports, and registers.

Hold
----

Difference (extracted less estimate) for the endpoints that global route left
under 20 ps, ps. SS had no endpoint under 20 ps in either mode.

.. list-table::
   :header-rows: 1

   * - mode, FF
     - startpoint
     - endpoints
     - worst
     - 1%
     - 5%
     - median
     - failing after extraction
   * - func
     - scan inputs
     - 3
     - -17.6
     -
     -
     - -14.9
     - 0
   * - func
     - other ports
     - 500
     - -7.0
     - -6.1
     - -4.9
     - -1.2
     - 0
   * - func
     - registers
     - 9,418
     - -9.4
     - -3.5
     - -1.9
     - -0.3
     - 0
   * - shift
     - scan inputs
     - 6
     - -22.0
     -
     -
     - -10.3
     - 3
   * - shift
     - other ports
     - 768
     - -9.1
     - -8.2
     - -6.8
     - -3.3
     - 13
   * - shift
     - registers
     - 9,375
     - -9.4
     - -3.6
     - -2.0
     - -0.3
     - 0

The scan inputs lose the most: each drives one long net from its input
buffer at the south edge to the first flop of its chain, whose extracted
delay is shorter than the estimate, and the shift mode's budget reference
(the mean arrival over every register, divided ones included) moves with
extraction as well.

Margins, from commit ``f652f2f`` on:

- 10 ps in both modes (the 99th percentile of ports in shift, 8.2 ps, and of
  registers, 3.6 ps, with about 5 ps that a partition loses in flat timing);
  global route now repairs hold in a shift session of its own as well;
- 15 ps more on the scan inputs in the shift session (worst 22.0 ps), set as a
  lower minimum input delay on ``scan_in*`` in that session only.

Slew
----

The 22 slew pins of ``port_route_3`` (320 ps limit at SS) lie on one net and
two others. ``net4579`` is driven by ``place4580`` (BUFx10), a placement
buffer that stands beside its driver at x = 80 um, and has 43 loads, the
write-select gates of receive ring 2's even entries
(``u_rx_path.u_link_rx.g_data_ring[2]``), 33 to 63 um east of it. Global
route estimated 304.2 ps at the far gate ``_125488_/B`` and extraction gave
341.6 ps (+12%); two single-load nets grew from 308 to 326 and 328 ps. Global
route's slew repair therefore works to a 15% margin (272 ps at SS).

Not checked
-----------

TT, and whether the distributions hold on the rebuilt partition: its ECO
lists show the tail that remains.
