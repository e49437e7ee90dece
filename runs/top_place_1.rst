top_place_1: nap_top placed on the partition abstract
=====================================================

``make abstract-nap_port place-nap_top`` on the RTL of commit 17c8dac, with
the partition views written from ``port_place_1``'s database with a
throw-away clock tree estimate (the partition has no tree yet, and without
one its view put 6.1 ns of latency on the clock pin). The views are one
corner per session.

The die is 583.6 x 189.0 um, 3.1 to 1. The four partitions (136.7 x 120.4
um) sit in a row on the south with 8 um channels, over a strip of 20 rows
for the fabric port buffers. The band is 59.9 um high: above partition p
are slice p's four ``fakeregfile_128x64`` as two MY/R0 pairs with their pins
facing across a 10.8 um channel, and table p. The M7 straps cross the
partitions' M6 pins and ``check_power_grid`` is clean on VDD and VSS.

::

    noc_clk   period   1000 ps  wns     19.6 ps (  2.0%)  tns        0.0 ps  failing 0
    clk_div2  period   2000 ps  wns     60.6 ps (  3.0%)  tns        0.0 ps  failing 0
    clk_div4  period   4000 ps  wns   1625.1 ps ( 40.6%)  tns        0.0 ps  failing 0
    cfg_clk   period  10000 ps  wns   4822.9 ps ( 48.2%)  tns        0.0 ps  failing 0
    utilization 68.2% of the core, 7.7% of the core outside macros

The die is larger than the plan's 450 x 150 um because the partition is.
These slacks rest on the partition's estimated view and on the typical-only
SRAM Liberty with 10% derates, so they are estimates. ``signoff run
signoff/nap_top.toml --early`` passed on the synthesized netlist.
