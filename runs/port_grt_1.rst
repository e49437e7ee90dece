port_grt_1: global route congested in the south-west corner
===========================================================

The first ``make grt-nap_port`` (on ``port_cts_1``) stopped after 7
minutes in ``pin_access``. Without it (the detailed router does pin access
itself) global routing ended with::

    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report held 1,662 overflowed gcells with 6,835 tracks of
overflow in all, every one of them within 40 um of the south-west corner
and 20 um of the south edge. Their nets were ``fab_s_tdata`` and
``fab_s_tkeep`` bits, the skid and hold clocks of ``nap_tx_ingress`` and
``nap_tx_narrow``, and the packet store's write data. The pin script had
put the 593 pins of the input stream on the west half of the south edge, so
the ingress skid buffer (two 593-bit entries) packed into that corner.

The fix (``flow/nap_port/pins.tcl``): the two streams alternate byte by
byte along the whole south edge, each data byte with its keep bit, with
the control pins and scan ports in the middle. The rerun
(``port_place_2``) routed globally with no congestion error.

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - global route
     - GRT-0116, 1,662 overflowed gcells (6,835 tracks)
     - finished, no overflow
   * - placed WNS (ps) noc_clk / clk_div2 / clk_div4
     - +181.9 / +153.6 / +424.5
     - +191.4 / +168.3 / +390.5
   * - after tree and hold repair, global-route parasitics
     - not reached
     - -39.8 (2 endpoints, TNS -74.1) / +49.8 / +48.8

The tree on the new placement is worse than ``port_cts_1``: from
``7_grt.rpt``::

    noc_clk   insertion at SS: min  418.9  max  451.5  spread  32.6 ps
    clk_div2  insertion at SS: min  424.2  max  488.7  spread  64.5 ps
    clk_div4  insertion at SS: min  367.5  max  411.1  spread  43.6 ps
    all clocks spread at SS 121.3 ps

That is over the 80 ps skew limit, with clk_div4 about 40 ps early, and
the divider gates' clock pins still see 139 ps of slew. The per-layer usage
was not written to the log, and the tie net of the unstitched scan inputs
(16,248 pins) is routed with the rest until the chains are stitched.
