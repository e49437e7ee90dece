flat_4: flat timing of port_route_4 and top_route_5
===================================================

``make flat-timing-MODE-CORNER`` sessions, two at a time on two threads each
(``scripts/flat_timing.tcl``, sta on both routed netlists with their SPEFs
and the boundary nets joined: 8,976 partition pins, 16 without a partition
net). The Liberty views are the flow's run-time copies, so the shift
sessions hold scan_mode and scan_en as the SDC does and run to their
reports. A failing clock now prints its worst path. Figures in ps:

.. list-table::
   :header-rows: 1

   * - target
     - SS
     - TT
     - FF
   * - unconstrained endpoints, func / shift
     - 0 / 0
     - 2,960 (open) / 0
     - 2,960 (open) / 0
   * - setup noc_clk / clk_div2 / clk_div4 / cfg_clk, func
     - +56.6 / +34.8 / +322.9 / +1,542.2
     - +298.2 / +204.5 / +479.5 / +1,669.7
     - +369.5 / +263.2 / +566.6 / +1,743.6
   * - hold noc_clk / clk_div2 / clk_div4 / cfg_clk, func
     - +31.3 / +8.8 / +30.1 / +33.8
     - +16.4 / +8.6 / +15.8 / +18.4
     - +6.6 / +5.0 / +7.0 / +10.2
   * - setup / hold, shift
     - +4,358.3 / +6.4
     - +4,464.5 / +8.6
     - +4,515.7 / +5.0

Against ``flat_3``: the clk_div2 setup miss of -95.7 ps was the ECO's
HB1xp67 wire repeaters on the register bus (now barred), and the scan-only
crossing of -330.1 ps is gone with the new chain order.

Clock arrival from the top pin at SS (func)::

    noc_clk   registers  4968  min 542.7  mean 561.8  max 634.8  spread 92.1
      top      registers   28  min 553.8  max 576.1
      u_port0  registers 1235  min 548.5  max 634.2
      u_port1  registers 1235  min 549.0  max 634.8
      u_port2  registers 1235  min 544.5  max 630.0
      u_port3  registers 1235  min 542.7  max 627.9
    clk_div2  registers 56564  min 536.5  max 642.3  spread 105.8
      top      registers 3336  min 565.6  max 642.3
    worst path skew across a level 91.6 ps (u_port3 buf_wr_data[49] to u_slice0.wr_data_q[241])

In shift all 68,794 registers are on noc_clk: 536.5 to 648.9 ps, spread
112.4 ps, worst path across a level 91.6 ps.

The four partitions now arrive within 6.9 ps of each other (about 30 ps in
``flat_3``), from the trunk pads at global route. Three targets stay open:

- insertion 634.8 ps against 595 ps: the partition's own latest noc_clk
  register at 387.0 ps behind its pin and the pin at about 247 ps;
- spread over all registers 105.8 ps (func) and 112.4 ps (shift) against
  100 ps: the top's own late clk_div2 leaves (642.3 ps, 648.9 ps in shift)
  against the partitions' earliest registers (536.5 ps). The worst path
  across a level is within the limit in both modes;
- the functional sessions at TT and FF list 2,960 endpoints as
  unconstrained (scan inputs of flops and the link input registers'
  D pins among them), where the same session at SS lists none and
  sign-off constrains them at every corner. This is new against
  ``flat_3``, whose sessions at FF listed none; it was not traced.
