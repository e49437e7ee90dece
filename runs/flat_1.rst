flat_1: flat timing across the hierarchy
========================================

``make flat-timing`` (``scripts/flat_timing.tcl``): the routed netlists of
``port_route_1`` and ``top_route_2`` with their OpenRCX SPEF, the partitions
by ``read_spef -path``, one OpenSTA session per corner and mode, the top's
SDC with the partitions' divided clocks defined on their own divider gates.
About 16 minutes for the four sessions.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - func, SS
     - func, FF
   * - setup noc_clk / clk_div2 / clk_div4
     - -283.8 / -197.6 / +340.0
     - positive / -14.4 / positive
   * - hold noc_clk / clk_div2 / clk_div4
     - -76.5 / -104.3 / -15.0
     - -58.1 / -85.7 / -28.0
   * - insertion from the top pin, noc_clk / clk_div2 / clk_div4
     - 890.8 / 801.3 / 670.5
     -
   * - skew, spread / worst path
     - 299.9 / 180.9
     -

The fabric paths, which the top's view-based timing cannot see, close at
SS with 340 ps to spare. Flat hold is worse than either level alone: the
top's clk_div2 registers sit up to 165 ps behind the partitions' noc_clk
registers after routing (``top_route_2``), so the partition-to-slice paths
miss hold that the top's view-based repair at FF did not see.

What failed or is unclear:

- Func: two endpoints unconstrained, the first stages of the reset
  synchronisers, which the top's SDC bounds only by ``set_max_delay`` from
  the ports.
- Shift: 67,436 endpoints unconstrained and hold -460 ps at SS. The script
  frees both test controls in shift so that OpenSTA passes edges through the
  clock gates, which also lets the register clock mux select cfg_clk, and
  the partitions' divided clocks are then undefined. The shift figures of
  this script are not a measurement yet; sign-off's own shift timing
  stands (``top_route_2``).
