flat_3: flat timing of port_route_3 and top_route_4
===================================================

``make flat-timing`` sessions (``scripts/flat_timing.tcl``, sta on both
routed netlists with their SPEFs and the boundary nets joined by
``scripts/stitch_boundary_spef.py``: 8,976 partition pins joined, 16 without
a partition net). The functional sessions at SS and FF ran twice: the first
time the fabric inputs had no multicycle in the flat session and clk_div4
setup read -2,185.6 ps (the flat session times them against the partitions'
own clk_div4, which the top SDC does not declare); the session now gives them
the same 4/3-cycle multicycle as the top's views. Figures of the second
sessions, ps:

.. list-table::
   :header-rows: 1

   * - target
     - SS
     - TT
     - FF
   * - unconstrained endpoints
     - 0
     - 0
     - 0
   * - setup noc_clk / clk_div2
     - +38.3 / -95.7 (3 endpoints)
     - (first session) passes
     - +165.0 / +252.0
   * - setup clk_div4
     - +326.9
     - (first session, before the multicycle) -1,936.2
     - +568.1
   * - setup cfg_clk
     - -330.1 (the scan-only crossing of ``top_route_4``)
     - -199.0
     - -130.0
   * - hold noc_clk / clk_div2 / clk_div4 / cfg_clk
     - +30.9 / +11.5 / +25.0 / +35.3
     - passes
     - +1.4 / -0.9 / +6.8 / +7.7

Hold into the top's clk_div2 registers, -110.6 ps at SS in ``flat_2``, is
now +11.5 ps; at FF flat timing and sign-off's view session both read
-0.9 ps on the same kind of endpoint (``u_port2/buf_wr_data`` into
``u_slice0.wr_data_q``). The clk_div2 setup miss at SS was not traced to
its path in this pass; sign-off's view session passes every functional
clk_div2 setup path.

Clock arrival from the top pin at SS (func)::

    noc_clk   registers  4971  min 516.6  mean 550.8  max 637.1  spread 120.4
      top      registers   31  min 558.4  max 576.5
      u_port0  registers 1235  min 551.5  max 635.3
      u_port1  registers 1235  min 553.1  max 637.1
      u_port2  registers 1235  min 522.0  max 602.0
      u_port3  registers 1235  min 516.6  max 596.0
    clk_div2  registers 56561  min 509.2  max 638.4  spread 129.1
    worst path skew across a level 113.6 ps, u_port3 ... buf_wr_data[41] to u_slice0.wr_data_q[233]

Partitions 0 and 1 come about 30 ps after 2 and 3: the trunk's west arm is
the slower, and the pin of partition 1 took the longest wire (141 ps of
slew there in the global route's estimate). With each partition's own
80 ps of spread, the latest partition registers reach 637.1 ps against the
595 ps limit, and the spread over the hierarchy is 129.1 ps against 100.

Shift: the three shift sessions ended after printing the first select pin
of the register clock multiplexer, with no report; shift is not measured
here. The TT functional session and the shift sessions ran before the
fabric multicycle was added.
