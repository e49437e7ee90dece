port_place_1: first synthesis and placement of nap_port
=========================================================

``make place-nap_port`` on the RTL of commit 17c8dac, 4 threads. Synthesis
75 s, floorplan 12 s, power grid 7 s, scan swap 7 s, placement with repair
377 s.

Size and RX_DEPTH
-----------------

Synthesis gives 74,604 cells (9,873 um2), 16,247 of them flip-flops, with
7.9% SLVT cells. The largest flop groups are the link receive rings (3.6k),
the packet store of ``nap_pkt`` (3.1k) and the widen store (3.4k). The plan
expected about 26,000 cells. ``RX_DEPTH`` can only be chosen between 8 (the
credit loop, ``doc/plan.rst``) and 12, and 8 is the closest to 26,000, so
``RX_DEPTH`` stays 8 and the planned size is corrected to the measured
count. No logic was added or cut for size. The sign-off planned size of
52,000 allows 78,000 synthesized cells.

::

    cells 74604, SLVT 5918 (7.9%, limit 35%)
    core 134.514 x 118.260 um, die 136.674 x 120.420 um
    utilization 62.07 %

Placement
---------

The scan swap replaced all 16,247 ``DFFHQNx1`` by ``SDFHx1``, which took the
utilization from 62% to 69% before placement. Placement repair found no
setup violation. From ``5_place.rpt``::

    noc_clk   WNS    181.9 ps  TNS        0.0 ps  failing endpoints 0
    clk_div2  WNS    153.6 ps  TNS        0.0 ps  failing endpoints 0
    clk_div4  WNS    424.5 ps  TNS        0.0 ps  failing endpoints 0
    SL  VT cells   2561 (3.5 %)

The worst clk_div2 path runs from the link input VC register through the
ring write decode into a ring entry (13 cells, 762 ps). The clocks are
ideal, so these figures leave out skew and the tree. Hold, routing and the
clock tree were not run.

The floorplan check passed (utilization, pin sides, scan flops, M6) and was
seen to fail on a floorplan at 80% and on the database before the scan
swap. ``signoff run signoff/nap_port.toml --early`` passed lock, placement
(taps), sdc, constrained and exceptions on the CI placement.
