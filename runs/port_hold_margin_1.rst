port_hold_margin_1: hold on global-route wires against the extracted layout
============================================================================

The partition of ``port_route_2`` (commit ``88ca861``) repaired hold at global
route to +1.6 ps at FF, and sign-off read -5.1 ps (functional) and -7.1 ps
(shift) at FF on the extracted layout. To set the global route's hold margin
from data, every endpoint's hold slack was taken twice on that run's
databases, with that run's constraints:

- global-route estimate: ``7_grt.odb`` in an OpenROAD session of one corner,
  ``estimate_parasitics -global_routing``, every endpoint under 100 ps
  (``find_timing_paths -path_delay min -endpoint_path_count 1``);
- extracted: sign-off's own per-endpoint hold slacks of the same run
  (``build/signoff/nap_port/timing/MODE/CORNER/sta.tsv``).

The difference (extracted less estimate) for the endpoints that global route
left under 20 ps, in ps, each endpoint counted once:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - endpoints
     - worst
     - 0.1%
     - 1%
     - 5%
     - median
     - endpoints under 0 after extraction
   * - func, FF
     - 11,731
     - -13.0
     - -8.7
     - -4.8
     - -2.5
     - -0.3
     - 7
   * - shift, FF
     - 203
     - -19.0
     - -19.0
     - -4.1
     - -2.0
     - -0.4
     - 53
   * - func, SS
     - 1
     - -18.7
     -
     -
     -
     -
     - 1
   * - shift, SS
     - 0
     -
     -
     -
     -
     -
     - 1

Over all endpoints the spread is wider (1% at -6.6 ps in func at FF, and up
to -56 ps at SS in shift), but those endpoints lie 40 to 100 ps above zero
and need no margin. The worst cases are single endpoints whose nets the
detailed router took on a longer path than the global guide, for example
``u_tbl_ctl.rd_data_mid[63]/SI`` (scan input, 11.9 ps estimated, -7.1 ps
extracted at FF in shift).

Margin: 5 ps for the hold a block loses in flat timing (4 to 6 ps, a figure
of the closing notes of the sign-off command) plus 4.8 ps for the 99th
percentile, rounded to 10 ps. About 1,900 functional endpoints lay between
5 and 10 ps at FF in this run, so the larger margin costs about as many
small delay cells. The tail beyond the 99th percentile is left to the ECO
stage, which lists every endpoint under 5 ps on the extracted database in
each corner and mode and puts delay cells in front of it.

Not checked: the TT corner (sign-off's TT figures were not compared), and
whether the distribution holds for a re-routed partition; the next routed
run's ECO lists show the tail that remains.
