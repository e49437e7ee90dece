views_flat_1: partition views against flat timing
=================================================

Sign-off, timing the top with the partition views, read hold -21.1 ps at SS
on the partition-to-slice paths, where flat timing (``flat_2``) read
-110.6 ps on 448 endpoints. Both were taken again on copies of the routed
levels of ``port_route_2`` and ``top_route_3`` with that build's SDC and
scripts (commit ``88ca861``), path by path with full clock expansion, on the
worst four crossing paths of each kind (partition to top, top to partition,
setup and hold) at SS and FF, 37 paths a corner.

Flat timing's own error
-----------------------

OpenSTA files a net's parasitics under the highest net it connects to. The
flat session read the top's SPEF and then the partition's with ``-path`` for
each copy, and neither annotated a net that crosses a partition pin: those
8,976 nets had pin capacitance only. With both halves of each net joined
into a third SPEF (``scripts/stitch_boundary_spef.py``):

.. list-table::
   :header-rows: 1

   * - flat timing
     - hold, SS
     - hold, FF
     - setup ``u_regport.rbus_wdata[3]`` to ``u_port3``, SS
   * - boundary nets unannotated
     - -110.6 ps, 448 endpoints
     - -64.4 ps
     - +200.0 ps
   * - boundary nets joined
     - -30.1 ps, 72 endpoints
     - -17.3 ps, 50 endpoints
     - +12.9 ps (529 ps of slew from a long top wire at the partition's
       first cell)

The views' error
----------------

On the named path (``u_port3/buf_wr_data[237]`` to ``u_slice3.wr_data_q[237]``,
SS hold) the views read 9.0 ps optimistic against the joined flat figure:
``write_timing_model`` gives one clock-to-output arc, from the latest path
with late pin loads (17.9 ps late for hold), taken at zero clock-pin slew
where the trunk brings about 79 ps (12.3 ps early), and 3.4 ps of load and
wire. On top-to-partition setup the views read up to 177 ps optimistic,
because the view's setup and hold margins are taken at zero input slew and
the top does not derate a check.

Derates on the view's arcs, clock reconvergence credit (0.0 ps on every
reported path, the only common point being the pin), the driving cell (none
in the view's SDC) and corners mixed in one session (one corner a session,
seen in the abstract logs) contributed nothing.

Fix and result
--------------

``flow/nap_top/abstract.tcl`` now adds to each output an earliest-path arc
under ``when : "noc_clk"`` (and ``"!noc_clk"`` on the latest), since OpenSTA
keeps two arcs only when their conditions differ; it was seen to take the
early one for hold and the late one for setup. Setup and hold margins are
taken with the top's 0.95/1.05 derates and tabled over input slew (10 to
800 ps). The view is characterised at the trunk's clock-pin slew (79 ps at
SS, 73 ps at TT and FF on ``top_route_3``, ``flow/nap_top/nap_port_view.sdc``).
The script checks its underated margins against ``write_timing_model``'s
(they agreed exactly over 4,452 values) and counts every edited arc,
deleting the view on a mismatch; both checks were seen to fail once on bad
view SDCs (a multicycle, a second clock).

Largest distance from the joined flat timing over the 54 listed register
crossing paths, ps:

.. list-table::
   :header-rows: 1

   * - corner, check
     - views before
     - views after
   * - SS, partition to top, setup / hold
     - 13.9 / 9.0
     - 0.3 / 3.5
   * - SS, top to partition, setup / hold
     - 176.8 / 20.5
     - 3.8 / 3.6
   * - FF, partition to top, setup / hold
     - 8.5 / 5.0
     - 0.2 / 4.0
   * - FF, top to partition, setup / hold
     - 111.1 / 17.6
     - 3.1 / 1.8

With the new views the old top reads hold -26.7 ps on 63 clk_div2 endpoints
at SS and -14.7 ps on 23 at FF, which the top's repair then has to mend.

Not checked here: TT (the view was written but not timed at the top), shift
mode, and paths beyond the worst four of each kind. Paths from top ports
into a partition still differ between the two by the port-budget reference
alone (26 to 41 ps at SS): a flat session takes the mean arrival of all
68,808 registers, a view session that of the top's own. The clock-pin slew
of the view is that of ``top_route_3`` and moves with the trunk.
