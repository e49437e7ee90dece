eco_correlation_1: the ECO's hold timer against sign-off
========================================================

On ``port_route_3`` the ECO's find sessions read shift hold at FF at worst
+3.9 ps, where sign-off read -6.1 ps on 16 endpoints. On ``top_route_4`` the
ECO mended every endpoint it listed at FF with a 5 ps margin, and sign-off
still read -0.9 ps on 3. We compared the two timers endpoint by endpoint on
the databases that sign-off read (its ``layout/final.odb`` of each level,
commits ``531bdde`` to ``ce2ad2d``), at FF, on the failing endpoints and the
50 worst of each mode by sign-off's own per-endpoint hold slacks
(``timing/MODE/FF/sta.tsv``).

Each comparison session was an OpenROAD session of one corner that read the
Liberty views, the database, a SPEF, the mode's SDC and
``set_propagated_clock``, and listed every endpoint under 30 ps
(``find_timing_paths -path_delay min -endpoint_path_count 1``). One thing at
a time was changed: the Liberty views, the SPEF (the flow's extraction or
sign-off's ``parasitics/FF.spef``) and the order of reading.

Cause
-----

The kit's clock gates (``ICGx*``) carry the condition ``(ENA) + (!ENA * SE)``
on their clock-to-output arcs. OpenSTA passes no clock edge through such an
arc once ENA or SE is held at 1 by case analysis, and the shift mode holds
both: ``scan_mode`` holds the divider gates' enables and ``scan_en`` the
datapath gates' test enables. In the flow's shift sessions every divided and
gated register therefore had no clock, so its hold was not timed, and the
port budgets took their reference from the noc_clk registers alone. Sign-off
reads its own copies of the sequential views with the condition taken off
the timing arcs, and times them all.

The SPEF was not a cause: the flow's extraction and sign-off's differ only in
the date line, and the order of reading (SPEF, SDC, SPEF again, as sign-off
does, or SPEF then SDC, as the ECO did) changed no slack on these databases.

Before and after
----------------

Difference is the flow's slack less sign-off's on the same endpoint, in ps.

.. list-table::
   :header-rows: 1

   * - level, mode (FF)
     - sign-off worst, failing
     - before: worst, endpoints of the 50 not timed, largest difference
     - after: worst, largest difference on the 50
   * - nap_port, func
     - +1.27, none
     - +1.26, 0, 0.00
     - +1.26, 0.00
   * - nap_port, shift
     - -6.14, 16
     - +2.44, 47, 8.58 (``u_tbl_ctl.tbl_rd_addr[2]/SI``)
     - -6.14, 0.00
   * - nap_top, func
     - -0.91, 3
     - -0.91, 0, 0.00
     - -0.91, 0.00
   * - nap_top, shift
     - -130.03, 117
     - +5.77, 50, none comparable
     - -130.03, 0.00

Before: the kit's sequential views. After: the run-time copies that
``flow/kit_libs.mk`` makes, which are byte-equal to sign-off's. The flow's
stages, the views, the ECO and the own checks all read the copies from
commit ``f652f2f`` on, and the ECO reads its SPEF again after the SDC.

The top's functional residual
-----------------------------

The top's -0.9 ps is not a timer gap: on the final database both timers
agree. The three endpoints were not on the ECO's list, whose margin was
5 ps. On the routed database before the ECO they read +5.4, +5.6 and
+6.5 ps with the same views and the flow's extraction. Over the 1,843
endpoints that the ECO did not list and that lay under 15 ps before it, the
ECO's edits around them moved hold by a median of -1.0 ps, -3.1 ps at the
1st percentile and -6.7 ps at worst (``u_port0/link_rx_flit[8]``). The top's
ECO margin is therefore 10 ps.

Not checked
-----------

SS and TT were not compared endpoint by endpoint; the cause acts on clock
propagation in shift, not on a corner. The partition's ECO has not yet run
to the end on any layout, so its own residual is not measured.
