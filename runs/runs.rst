Runs
====

One row per run that decided something. The RTL was frozen at f69845a and
changed since for the reasons the README gives (9eab1e1, 5418118, c9517f6). WNS and TNS are at the SS corner
with 5% derates and the setup uncertainty of the specification, with ideal
clocks before the clock tree. Hold, overflow and DRC are not measured before
routing. RTL commits are those of this repository.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - level
     - stage reached
     - WNS (ps) noc_clk / clk_div2 / clk_div4
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - ``port_place_1`` (`port_place_1.rst`_)
     - 17c8dac
     - nap_port
     - placement
     - +181.9 / +153.6 / +424.5
     - 0
     - not measured
     - not routed
     - not routed
     - 74,604 cells, 9,873 um2 synthesized; core 134.5 x 118.3 um
   * - ``top_place_1`` (`top_place_1.rst`_)
     - 17c8dac
     - nap_top
     - placement
     - +19.6 / +60.6 / +1,625 (cfg_clk +4,823)
     - 0
     - not measured
     - not routed
     - not routed
     - 12,782 cells synthesized, 33,221 placed; die 583.6 x 189.0 um
   * - ``port_cts_1`` (`port_cts_1.rst`_)
     - 17c8dac
     - nap_port
     - clock tree (partial)
     - +65.9 / +72.6 / +217.8 before hold buffers
     - 0
     - +7.6 / +8.3 / +9.2 ps at FF
     - global route stopped
     - not routed
     - 6,427 hold buffers; spread 37.3 ps, insertion 415 to 453 ps
   * - ``port_grt_1`` (`port_grt_1.rst`_)
     - 17c8dac
     - nap_port
     - global route (place, tree, hold repair, global route)
     - +191.4 / +168.3 / +390.5 placed; -39.8 / +49.8 / +48.8 after global route
     - -74.1 (noc_clk)
     - +25.3 / +7.3 / +41.4 (fast-corner repair)
     - 1,662 gcells before the pin fix, none after
     - not routed
     - tree spread 121.3 ps
   * - ``top_place_2`` (`top_place_2.rst`_)
     - 17c8dac
     - nap_top
     - placement
     - +73.4 / +89.5 / +1,620 (cfg_clk +4,838)
     - 0
     - not measured
     - not routed
     - not routed
     - 32,685 placed cells, 2,804 um2
   * - ``port_cts_2`` (`port_cts_2.rst`_)
     - 17c8dac
     - nap_port
     - scan chains, clock tree, global route
     - +23.3 / +44.8 / +140.1 after global route
     - 0
     - +1.7 / +2.0 / +4.4 ps at FF after the tree
     - none
     - not routed
     - 58 lockups; 4,898 + 179 hold buffers; spread 79.8 ps
   * - ``port_route_1`` (`port_route_1.rst`_)
     - 17c8dac
     - nap_port
     - GDS, sign-off run
     - +35.8 ps worst over all clocks (sign-off, SS)
     - 0
     - -8.0 ps at FF (9 endpoints), shift -4.4 ps at SS
     - none
     - 0 routing violations; drc passes
     - 81,681 cells, 12,082 um2, 75.95% routed; spread 98.3 ps
   * - ``top_grt_1`` (`top_grt_1.rst`_)
     - 17c8dac
     - nap_top
     - trial tree and global route on estimated views
     - not judged
     -
     -
     - 8,460, then 333, then none
     -
     - trunk 248 ps to the partition pins
   * - ``top_route_1`` (`top_route_1.rst`_)
     - 17c8dac
     - nap_top
     - GDS, sign-off run
     - -312.2 ps (divider phase to the slices)
     - -145.2 ns
     - -5.4 ps at SS
     - none
     - 0 routing violations; drc passes
     - 3 stopped tree runs before
   * - ``top_route_2`` (`top_route_2.rst`_)
     - f69845a
     - nap_top
     - GDS, sign-off run
     - -281.0 ps (slot register to the partitions)
     - -105.3 ns
     - -23.9 ps at SS
     - none
     - 0 routing violations
     - insertion 890.8 / 801.3 ps, skew 216.1 ps
   * - ``flat_1`` (`flat_1.rst`_)
     - f69845a
     - both levels, flat
     - flat timing, SS and FF
     - -283.8 / -197.6 / +340.0 at SS
     -
     - -104.3 ps at SS, -85.7 ps at FF
     -
     -
     - insertion 890.8 / 801.3 / 670.5 ps from the top pin
   * - ``bench_3`` (`bench_3.rst`_)
     - 17c8dac
     - nap_top RTL
     - bench, coverage, mutants
     - tx 1000, rx 1000 flits per 1000 cycles
     -
     -
     -
     -
     - coverage 100% / 100%; mutants 26 of 30, 18 of 20
   * - ``reset_sim_1`` (`reset_sim_1.rst`_)
     - 17c8dac
     - both netlists
     - four-state reset simulation
     - dividers in phase
     -
     -
     -
     -
     - control outputs known from cycle 22
   * - ``scan_sim_1`` (`scan_sim_1.rst`_)
     - 17c8dac
     - both netlists
     - scan shift simulation
     - 16 of 16, 72 of 72 chains
     -
     -
     -
     -
     -
   * - ``bench_1`` (`bench_1.rst`_)
     - 4b7adb3
     - nap_top RTL
     - bench, mutants
     - tx 1000, rx 1000 flits per 1000 cycles
     -
     -
     -
     -
     - mutants 19 of 30 (all), 18 of 20 (control)
   * - ``bench_2`` (`bench_2.rst`_)
     - 17c8dac
     - nap_top RTL
     - bench, mutants
     - tx 1000, rx 1000 flits per 1000 cycles
     -
     -
     -
     -
     - mutants 25 of 30 (all), 18 of 20 (control)
   * - ``short_rate_1`` (`short_rate_1.rst`_)
     - 4b7adb3 to 17c8dac
     - nap_top RTL
     - bench
     - short 124 / 187 / 222 to 500 / 750 / 1000
     -
     -
     -
     -
     -
   * - ``models_1`` (`models_1.rst`_)
     - 511e474
     - models
     - 15 Murphi runs
     - all as expected
     -
     -
     -
     -
     -
   * - ``port_cts_3`` (`port_cts_3.rst`_)
     - 9eab1e1
     - nap_port
     - clock tree (experiments)
     - +178.4 / +83.2 / +197.9 (tree stage)
     - 0
     - not measured
     - not routed
     - not routed
     - register spread 98.3 -> 55.4 ps at the tree stage
   * - ``eco_compare_1`` (`eco_compare_1.rst`_)
     - 17c8dac
     - nap_port
     - ECO session against sign-off
     - not measured
     - not measured
     - 13,962 under 15 ps without wires; 9 below 0 with the SPEF
     - not routed
     - not measured
     - cause: the ECO read no parasitics
   * - ``port_route_2`` (`port_route_2.rst`_)
     - 9eab1e1
     - nap_port
     - GDS, sign-off (ECO route failed)
     - +50.0 (all clocks)
     - 0
     - -3.5 SS, -7.1 FF (shift)
     - 0
     - 0
     - 75,267 cells synthesized; die 18,510 um2
   * - ``top_route_3`` (`top_route_3.rst`_)
     - 5418118
     - nap_top
     - GDS, sign-off
     - +63.9 (all clocks, flow)
     - 0
     - -21.1 SS (flow)
     - 0
     - 0
     - die 121,048 um2
   * - ``reset_sim_2`` (`reset_sim_2.rst`_)
     - 5418118
     - both
     - four-state reset simulation
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - PASS
   * - ``flat_2`` (`flat_2.rst`_)
     - 5418118
     - both
     - flat timing, SS func
     - +99.3 / +63.9 / +310.2
     - 0
     - -110.6 (clk_div2)
     - not applicable
     - not applicable
     - skew across 177.7 ps

   * - ``port_hold_margin_1`` (`port_hold_margin_1.rst`_)
     - 9eab1e1
     - nap_port
     - analysis of port_route_2
     - not applicable
     - not applicable
     - extracted less global route: 99th percentile -4.8 ps at FF
     - not applicable
     - not applicable
     - global-route hold margin 10 ps
   * - ``views_flat_1`` (`views_flat_1.rst`_)
     - 5418118
     - both
     - analysis of port_route_2 and top_route_3
     - not applicable
     - not applicable
     - flat -30.1 at SS once boundary nets are read (-110.6 before)
     - not applicable
     - not applicable
     - views within 4 ps of flat on 54 crossing paths
   * - ``port_route_3`` (`port_route_3.rst`_)
     - c9517f6
     - nap_port
     - GDS; ECO route stopped (DRT-1231)
     - setup +26.0 (sign-off, SS)
     - 0
     - func passes; shift -6.1 at FF
     - 0
     - 0
     - 75,267 cells synthesized; die 18,510 um2
   * - ``top_route_4`` (`top_route_4.rst`_)
     - c9517f6
     - nap_top
     - GDS with ECO
     - setup -330.1 on a scan-only crossing; functional paths pass
     - -1,083
     - func -0.9 at FF; shift -202.9
     - 0
     - 0
     - die 121,048 um2
   * - ``flat_3`` (`flat_3.rst`_)
     - c9517f6
     - both
     - flat timing, func at SS, TT, FF
     - +38.3 / -95.7 / clk_div4 see record
     - see record
     - +11.5 at SS, -0.9 at FF
     - not applicable
     - not applicable
     - skew across 129.1 ps
   * - ``reset_sim_3`` (`reset_sim_3.rst`_)
     - c9517f6
     - both
     - four-state reset simulation
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - pass
   * - ``eco_correlation_1`` (`eco_correlation_1.rst`_)
     - c9517f6
     - both
     - the ECO's hold timer against sign-off's, FF
     - not applicable
     - not applicable
     - equal on the 50 worst of each mode after the fix
     - not applicable
     - not applicable
     - cause: clock gate arc condition
   * - ``port_hold_margin_2`` (`port_hold_margin_2.rst`_)
     - c9517f6
     - nap_port
     - global-route estimate against extracted hold, by path kind
     - not applicable
     - not applicable
     - 99th percentile 3.6 / 8.2 ps, scan inputs 22.0 ps
     - not applicable
     - not applicable
     - margins 10 ps, scan inputs 25 ps, slew 15%
   * - ``port_route_4`` (`port_route_4.rst`_)
     - c9517f6
     - nap_port
     - GDS with ECO; SIGNOFF PASS
     - setup +34.9 (sign-off, SS)
     - 0
     - +4.8 (worst over modes and corners)
     - 0
     - 0
     - 75,267 cells synthesized; die 18,510 um2
   * - ``top_route_5`` (`top_route_5.rst`_)
     - c9517f6
     - nap_top
     - GDS with two ECO rounds
     - passes in both modes (+46.4 in the flow's final stage)
     - 0
     - passes in both modes
     - 0
     - 0
     - die 121,048 um2; slew 10 pins, clock slew open
   * - ``flat_4`` (`flat_4.rst`_)
     - c9517f6
     - both
     - flat timing, func and shift at SS, TT, FF
     - +56.6 / +34.8 / +322.9 (SS)
     - 0
     - +8.8 at SS, +5.0 at FF
     - not applicable
     - not applicable
     - insertion 634.8 ps, spread 105.8 ps

   * - ``release_1`` (`release_1.rst`_)
     - c9517f6
     - both
     - make signoff from a clean checkout of 6155d77: GDS of both levels with ECOs, sign-off, own checks, views
     - partition +37.0, top +37.0 (sign-off, worst over modes and corners)
     - 0
     - partition +5.2, top +10.0
     - 0
     - 0
     - partition SIGNOFF PASS; top open on slew (3 pins) and clock slew; flat insertion 640.3 ps
   * - ``port_route_5`` (`port_route_5.rst`_)
     - c9517f6
     - nap_port
     - GDS from release_1's placement: lockup latches moved up, ECO in one route attempt; sign-off
     - +32.1 (sign-off, worst over modes and corners)
     - 0
     - +4.6 (shift at FF)
     - 0
     - 0
     - SIGNOFF PASS; noc_clk latest 367.9 ps from the pin (387.1 in release_1)
   * - ``top_route_6`` (`top_route_6.rst`_)
     - c9517f6
     - nap_top
     - final database on release_1's partition views (development run)
     - +45.7 (one-corner session at SS)
     - 0
     - +26.3 at SS, FF not measured
     - 0 after raising the trunk row (1 gcell before)
     - 0
     - trunk 163.7 to 170.0 ps midway; register clock slew 35.7 ps; 15 slew misses, 10 of them on 139 to 153 um bus hops
   * - ``top_route_7`` (`top_route_7.rst`_)
     - c9517f6
     - nap_top
     - GDS with two ECO rounds on port_route_5's views; sign-off, own checks
     - -9.0 (sign-off, func SS, one scan path)
     - -9.0
     - +10.0 (sign-off)
     - 0
     - 0
     - no slew miss; register clock slew 43.7 ps at TT; flat insertion 573.7 ps; shift spread 127.8 ps open
   * - ``port_route_6`` (`port_route_6.rst`_)
     - 8cdcd63
     - nap_port
     - GDS from synthesis with ECO; sign-off
     - -1.6 (sign-off, func SS, one endpoint)
     - -1.6
     - +4.8 (sign-off)
     - 0
     - 0
     - cell area 12,434 um2; 84,592 placed cells; noc_clk latest 368.5 ps, mean 338.7 ps
   * - ``top_route_8`` (`top_route_8.rst`_)
     - 8cdcd63
     - nap_top
     - GDS from synthesis with two ECO rounds on port_route_6's views; sign-off, own checks
     - -112.0 (sign-off, func SS, two scan paths and four register bus return bits)
     - -204.2
     - +10.0 (sign-off)
     - 0
     - 0
     - cell area 3,778 um2; flat insertion 566.0 ps; spread 113.4 ps open; clock slew 61.5 ps at SS open
   * - ``port_route_7`` (`port_route_7.rst`_)
     - 8cdcd63
     - nap_port
     - GDS from port_route_6's placement with setup recovery after hold repair, ECO; sign-off, own checks
     - +41.5 (sign-off, func SS)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - cell area 12,434 um2; 84,602 placed cells; noc_clk latest 368.0 ps, mean 338.5 ps
   * - ``top_route_9`` (`top_route_9.rst`_)
     - 8cdcd63
     - nap_top
     - GDS from synthesis with two ECO rounds on port_route_7's views; sign-off stopped after slack, own checks in part
     - -9.8 (sign-off, func SS, partition 0's rbus_ack)
     - -28.4
     - not run
     - 0
     - not run
     - crossings failed (reset synchroniser into a lockup latch); flat spread 72.2 / 97.7 ps; clock slew 65.9 ps at SS
   * - ``top_route_10`` (`top_route_10.rst`_)
     - 8cdcd63
     - nap_top
     - GDS from synthesis with two ECO rounds (setup ECO) on port_route_7's views; sign-off, own checks
     - +18.1 (sign-off, func SS)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - cell area 3,732 um2; crossings open (reset synchroniser into a lockup latch); flat spread 77.4 / 82.0 ps; clock slew 77.7 ps at SS open; flat shift hold -9.5 ps open
   * - ``top_route_11`` (`top_route_11.rst`_)
     - 8cdcd63
     - nap_top
     - GDS from the scan stitch with two ECO rounds on port_route_7's views; sign-off, own checks
     - +11.8 (sign-off, func SS)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - cell area 3,753 um2; SIGNOFF OPEN on the partition's size alone; flat spread 87.7 / 98.0 ps; clock slew 57.5 ps at SS; flat shift hold +18.8 ps at SS
   * - ``bench_4`` (`bench_4.rst`_)
     - 927df3d and 96affd0
     - nap_top RTL
     - bench, six new tests
     - tx 1000, rx 1000 flits per 1000 cycles
     -
     -
     -
     -
     - each new test fails on 927df3d and passes on 96affd0, and pause_straddle fails on 96affd0 and passes on its fix; 11 of 500 power-up states fail on 927df3d, 0 on 96affd0
.. _port_place_1.rst: port_place_1.rst
.. _top_place_1.rst: top_place_1.rst
.. _port_cts_1.rst: port_cts_1.rst
.. _port_grt_1.rst: port_grt_1.rst
.. _top_place_2.rst: top_place_2.rst
.. _port_cts_2.rst: port_cts_2.rst
.. _port_route_1.rst: port_route_1.rst
.. _top_grt_1.rst: top_grt_1.rst
.. _bench_3.rst: bench_3.rst
.. _top_route_1.rst: top_route_1.rst
.. _top_route_2.rst: top_route_2.rst
.. _flat_1.rst: flat_1.rst
.. _reset_sim_1.rst: reset_sim_1.rst
.. _scan_sim_1.rst: scan_sim_1.rst
.. _bench_1.rst: bench_1.rst
.. _bench_2.rst: bench_2.rst
.. _short_rate_1.rst: short_rate_1.rst
.. _models_1.rst: models_1.rst
.. _port_cts_3.rst: port_cts_3.rst
.. _eco_compare_1.rst: eco_compare_1.rst
.. _port_route_2.rst: port_route_2.rst
.. _top_route_3.rst: top_route_3.rst
.. _reset_sim_2.rst: reset_sim_2.rst
.. _flat_2.rst: flat_2.rst
.. _port_hold_margin_1.rst: port_hold_margin_1.rst
.. _views_flat_1.rst: views_flat_1.rst
.. _port_route_3.rst: port_route_3.rst
.. _top_route_4.rst: top_route_4.rst
.. _flat_3.rst: flat_3.rst
.. _reset_sim_3.rst: reset_sim_3.rst
.. _eco_correlation_1.rst: eco_correlation_1.rst
.. _port_hold_margin_2.rst: port_hold_margin_2.rst
.. _port_route_4.rst: port_route_4.rst
.. _top_route_5.rst: top_route_5.rst
.. _flat_4.rst: flat_4.rst
.. _release_1.rst: release_1.rst
.. _port_route_5.rst: port_route_5.rst
.. _top_route_6.rst: top_route_6.rst
.. _top_route_7.rst: top_route_7.rst
.. _bench_4.rst: bench_4.rst
.. _port_route_6.rst: port_route_6.rst
.. _top_route_8.rst: top_route_8.rst
.. _port_route_7.rst: port_route_7.rst
.. _top_route_9.rst: top_route_9.rst
.. _top_route_10.rst: top_route_10.rst
.. _top_route_11.rst: top_route_11.rst
