top_place_2: nap_top on the partition with interleaved fabric pins
==================================================================

``make abstract-nap_port place-nap_top`` on ``port_place_2``'s database,
whose fabric pins now alternate byte by byte along the south edge
(``port_grt_1``). The top's fabric pins follow the partition's.

::

    noc_clk   period   1000 ps  wns     73.4 ps (  7.3%)  tns        0.0 ps  failing 0
    clk_div2  period   2000 ps  wns     89.5 ps (  4.5%)  tns        0.0 ps  failing 0
    clk_div4  period   4000 ps  wns   1619.9 ps ( 40.5%)  tns        0.0 ps  failing 0
    cfg_clk   period  10000 ps  wns   4838.3 ps ( 48.4%)  tns        0.0 ps  failing 0
    core 108642.2 um2, macros and partitions 71263.8 um2, 32685 cells of 2803.8 um2

The die (583.6 x 189.0 um), channels and band are as in ``top_place_1``.
The partition view still comes from a throw-away tree estimate, so these
slacks are estimates.
