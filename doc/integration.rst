Hamartia-NAP integration
========================

The chip takes ``nap_top`` as one hard macro. Inside it are the four port
partitions (``u_port0`` to ``u_port3``, west to east along the south), the
band of buffer and table macros along the north, the top divider, the reset
controller and the register port. The chip sees only the top's pins, power
straps and views. What the pins carry is specified in ``interface.rst``, and
the sizes and budgets are derived in ``plan.rst``.

These notes describe the block of the main branch, laid out in
``port_route_7`` and ``top_route_11``. Release 1.0 is commit 6155d77
(``release_1``), and the release notes list what changed since. Figures
come from the runs named with them. The block is not signed off (README),
so several of them miss their targets.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - partition core
     - 142.9 x 125.8 um (17,978 um2)
     - ``port_route_7``
   * - partition die
     - 145.0 x 128.0 um (18,563 um2)
     - ``port_route_7``
   * - top die
     - 617.1 x 196.6 um (121,300 um2)
     - ``top_route_11``
   * - channels between partitions
     - 8.0 um
     - ``top_route_11``
   * - north band (buffer and table macros)
     - 60 um
     - ``top_route_3``
   * - strip under the partitions (fabric port buffers)
     - 20 rows, 5.4 um
     - ``top_route_3``
   * - layers used
     - M1 to M7 (signals on M2 to M7, power pins on M7)
     - ``top_route_3``

Pin coordinates in the next section were read from the layout of
``top_route_2``, before the partition grew; pin edges, layers and order are
set by the pin scripts and do not depend on the outline, and the
coordinates are to be read again from the hand-off LEF (``make views``).

M8 and above are free over the block. The die edge is 1.08 um outside the
core on every side.

Pins
----

Signal pins sit on the die edge, on M5 tracks (0.048 um pitch) on the north
and south edges and on M4 on the west edge. Each pin is 0.024 um wide and
reaches 0.192 um into the die. The east edge has no pins. Coordinates are
from the layout of ``top_route_3``, with x from the west edge and y from
the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position and order
   * - north
     - M5
     - 1,122: ``link<P>_*`` of all four ports, ``noc_clk``, ``div4_sync``
     - straight above partition P, see below
   * - south
     - M5
     - 4,872: ``fab<P>_*`` of all four ports, ``scan_in[63:0]``, ``scan_out[63:0]``
     - straight below partition P, see below
   * - west, upper group
     - M4
     - 82: ``cfg_clk``, ``cfg_rst_n``, ``reg_*``
     - y 130.0 to 145.5 um beside the band, 0.192 um apart
   * - west, lower group
     - M4
     - 19: ``noc_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[71:64]``, ``scan_out[71:64]``
     - y 8.5 to 12.0 um, 0.192 um apart

Every link and fabric pin lies over the partition pin that it connects to,
on the nearest free track, so the order along the edge follows the partition's own
pin order. Within a group the pins run west to east (south to north on the
west edge) in dictionary order of their names, bits in ascending order.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - x (um)
     - pins
   * - 53.3 to 72.0
     - ``link0_tx_bytes[3:0]``, ``_tx_credit[3:0]``, ``_tx_flit[127:0]``, ``_tx_tail``, ``_tx_valid``, ``_tx_vc[1:0]``
   * - 75.5 to 92.5
     - ``link0_rx_*`` in the same order
   * - 198.0 to 237.2
     - ``link1_tx_*``, then ``link1_rx_*``
   * - 291.8
     - ``noc_clk``, at the centre of the edge
   * - 292.8
     - ``div4_sync``
   * - 342.7 to 381.9
     - ``link2_tx_*``, then ``link2_rx_*``
   * - 487.4 to 526.5
     - ``link3_tx_*``, then ``link3_rx_*``

Under each partition the south edge carries its two fabric streams
interleaved byte by byte, with the partition's scan ports and the stream
controls in the middle. For partition P, west to east:

- bytes 0 to 31, each as the eight ``fab<P>_s_tdata`` bits of the byte and
  its ``fab<P>_s_tkeep`` bit, then the same nine pins of ``fab<P>_m``,
- ``fab<P>_s_tvalid``, ``_s_tready``, ``_s_tlast``, ``_s_tdest[5:0]``,
  ``_s_tid[7:0]``,
- ``scan_in[16P]`` to ``scan_in[16P+15]``, then ``scan_out[16P]`` to
  ``scan_out[16P+15]``,
- ``fab<P>_m_tvalid``, ``_m_tready``, ``_m_tlast``, ``_m_tdest[5:0]``,
  ``_m_tid[7:0]``,
- bytes 32 to 63 as above.

.. list-table:: South edge
   :header-rows: 1

   * - partition
     - fabric pins, x (um)
     - scan pins, x (um)
   * - ``u_port0``
     - 8.3 to 141.5
     - 73.3 to 76.6
   * - ``u_port1``
     - 153.0 to 286.2
     - 217.9 to 221.2
   * - ``u_port2``
     - 297.7 to 430.9
     - 362.6 to 365.9
   * - ``u_port3``
     - 442.3 to 575.5
     - 507.3 to 510.6

The upper west group runs from ``cfg_clk`` at the south end, through
``cfg_rst_n``, ``reg_ack``, ``reg_addr``, ``reg_error``, ``reg_rdata``,
``reg_req`` and ``reg_wdata``, to ``reg_write`` at the north end.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

The functional SDC (``sdc/nap_top.func.sdc``) gives each port group a
budget outside the block. Every budget is counted from the mean arrival of
its clock at the block's own registers, so the chip must clock its side of
each path against that arrival. The Liberty views include the block's
insertion in their arcs.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, max / min
   * - ``link*``, ``div4_sync``, ``scan_*``
     - noc_clk
     - 400 ps / 0
   * - ``fab*``
     - noc_clk, four cycles from the edge that ``div4_sync`` marks
       (multicycles of 4 for setup and 3 for hold)
     - 2.0 ns / 0 (2.09 ns in the SDC, for clk_div4's larger uncertainty)
   * - ``reg_*``
     - cfg_clk
     - 4.5 ns / 0
   * - ``noc_rst_n``, ``cfg_rst_n``
     - asynchronous
     - 1 ns and 10 ns to their synchronisers, no hold check

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 4 fF. In shift
mode every port has 2.0 ns against noc_clk at 10 ns.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at the kit's 0.7 V. Its
power pins are the top grid's M7 straps: 0.544 um wide, running north to
south over the whole core, one VDD and one VSS strap every 10.8 um
(54 VDD and 55 VSS straps in ``top_route_3``). The chip connects them from
M8. Below them the top has M5 and M6 straps at 5.4 um and M1 and M2 rails,
the M7 straps cross the partitions' own M6 power pins, and each register
file has an M5 grid from its M4 pins.

The sign-off runs read 210.4 mW for the top, the four partitions included,
and 21.3 mW for one partition (``release_1``), at TT on the bench's
workload. Both rest on the register files'
assumed power (3 mW per buffer macro, 1.5 mW per table macro).

The static IR-drop limit is 3% a rail. The specification splits all of it
between the block's two levels, because their drops add, and counts from
the M7 pins.

.. list-table::
   :header-rows: 1

   * - share
     - specification
     - measured
     - run
   * - partition, from its M6 pins
     - 1.5% (10.5 mV)
     - 0.48% (3.4 mV)
     - ``release_1``
   * - top, from the M7 pins to the partitions' M6 pins and the macros
     - 1.5% (10.5 mV)
     - 0.87% (6.1 mV)
     - ``release_1``
   * - block, from the M7 pins
     - 3.0% (21 mV)
     - 1.35% (9.4 mV)
     -
   * - chip, up to the M7 pins
     - none
     - 1.65% unused by the block
     -

By the specification no drop is left for the chip. The chip must deliver
both rails at the M7 pins at nominal voltage. The block measures 1.65% under
its limit, but that margin rests on the assumed macro power, so we do not
offer it to the chip until the split is changed in the specification.

Clocks
------

``noc_clk`` (1.0 GHz) comes from the NoC spine to the pin at the centre of
the north edge. An H trunk of BUFx24 cells takes it to the four partition
pins with equal cells and wire, and each partition makes ``clk_div2`` and
``clk_div4`` from it with clock gates; the top makes ``clk_div2`` and drives
the band's registers through a spine with one tap a partition column.
``cfg_clk`` (100 MHz) is asynchronous to it and enters on the west edge. The
chip treats the ``noc_clk`` pin as one sink, with the insertion that the
Liberty views give.

.. list-table::
   :header-rows: 1

   * - clock, path
     - target
     - measured (SS)
     - run
   * - noc_clk, top pin to the top's registers
     - 595 ps
     - 600.6 ps latest
     - ``release_1``
   * - clk_div2, top pin to the top's registers
     - 714 ps
     - 626.1 ps latest
     - ``release_1``
   * - noc_clk, top pin to every register of the hierarchy
     - 595 ps
     - 640.3 ps latest (partition 2)
     - ``release_1`` (flat timing)
   * - clk_div4, top pin to every register
     - 714 ps
     - 574.6 ps latest
     - ``release_1`` (flat timing)
   * - noc_clk / clk_div2 / clk_div4, partition pin to its registers
     -
     - 387.1 / 377.5 / 339.9 ps latest
     - ``release_1``

The partitions' noc_clk registers miss the insertion target over the whole
hierarchy by 45.3 ps: each partition's latest register is 387 ps behind its
pin and the four pins arrive at about 250 ps, within 8 ps of each other.
The top pads its own registers to the partitions' arrival, so they miss by
5.6 ps (README, Open). The chip should expect the measured figures in this
delivery and plan its spine for the targets.

Divider phase and ``div4_sync``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five dividers (one in each partition and one at the top) leave reset on
one ``noc_clk`` edge, so they are always in phase with each other. Where
``clk_div4`` falls among the chip's ``noc_clk`` edges depends on where
``noc_rst_n`` was released, because the block synchronises it, so we give
the phase on ``div4_sync``. It is a top ``noc_clk`` register, high in exactly
the ``noc_clk`` cycle that ends with a rising edge of ``clk_div4``.

The fabric derives its 250 MHz clock from ``noc_clk`` and puts its rising
edge on the ``noc_clk`` edge that ends a cycle with ``div4_sync`` high. The
fabric must align again after every NoC reset. ``div4_sync`` stays low while
``noc_rst_n`` is low and pulses every fourth cycle from about 8 ``noc_clk``
cycles after it rises. The fabric drives no fabric-port input until it has
aligned.

In ``scan_mode`` the divider gates are held open, so every divided clock
carries ``noc_clk`` and ``div4_sync`` has no meaning.

Resets
------

Every cluster of the NoC, the routers and the router ports next to each
cluster are reset together by one ``noc_rst_n``, with every packet in
flight. A reset of one cluster alone is not supported, because its peers
would keep end-to-end credits for buffers that no longer exist and wait for
tails that never come. The four ports of the block share the one reset.

Both resets are asynchronous at the pins, active low and synchronised in two
stages. Flip-flops reset synchronously, so each reset needs its clock
running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - resets
   * - ``noc_rst_n``
     - 8 ``noc_clk`` cycles
     - all four ports, the dividers, the tables, the NoC side of the register port
   * - ``cfg_rst_n``
     - 3 ``cfg_clk`` cycles
     - the global registers and the register side of the register port

Both must be asserted after power-up, and they may be released in either
order. Both must also follow every exit from ``scan_mode``, since shift
leaves every register, the dividers included, with scan data.

After ``noc_rst_n`` rises the block comes up as below. The times are from
the four-state reset simulation (``reset_sim_1``), count from the rise, and
can be one cycle later, depending on the synchroniser.

.. list-table::
   :header-rows: 1

   * - event
     - noc_clk cycle after ``noc_rst_n`` rises
   * - dividers restart together
     - 5
   * - logic reset ends, at a clk_div4 edge
     - 13
   * - ``fab<P>_s_tready`` can rise (tables clear)
     - 153
   * - first initial ``link<P>_rx_credit`` pulse
     - 253

While ``noc_rst_n`` is low the dividers hold their clock gates open, so
every register of the NoC side is clocked and held in reset. From 7
``noc_clk`` cycles after ``noc_rst_n`` falls the fabric outputs hold their
reset values (``fab<P>_s_tready`` and ``fab<P>_m_tvalid`` low) until the
ports accept and deliver traffic again.

Initial credits
~~~~~~~~~~~~~~~

Both ends of a link start with zero link credits. The block gives 8 pulses
on each of the four ``link<P>_rx_credit`` bits, in 8 consecutive cycles
that start 240 ``noc_clk`` cycles after its logic reset ends, which is
between cycle 250 and cycle 270 after ``noc_rst_n`` rises. The adjacent
router port must be reset by the same ``noc_rst_n``, count credit pulses
from cycle 200 at the latest, and give its own initial pulses no earlier
than cycle 32 and no later than cycle 1,000. It may have at most 969 slots
a VC, the most initial pulses that fit in that window at one a cycle. The
block counts pulses from the end of its logic reset, in counters of 10 bits
a VC.

Register port
-------------

The register master runs on ``cfg_clk`` and is synchronous to it, within the
4.5 ns budget above. Each access is a four-phase handshake.

.. list-table::
   :header-rows: 1

   * - step
     - master
     - block
   * - 1
     - raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds them
     -
   * - 2
     -
     - raises ``reg_ack``, with ``reg_rdata`` and ``reg_error`` valid while it is high
   * - 3
     - lowers ``reg_req``
     -
   * - 4
     -
     - lowers ``reg_ack``, and the next access may start

A global register is answered at the next ``cfg_clk`` edge. An access to a
port register or table crosses to the NoC side and back through two-stage
synchronisers, and a table access waits at most 8 ``clk_div2`` cycles for
the table. An access to the NoC side that starts while ``noc_rst_n`` is low
is answered, with ``reg_error``, only after the reset has been released, so
a master's time-out must cover the longest NoC reset. In ``scan_mode`` the
register side runs on ``noc_clk``.

Scan
----

Every flop of the block is a scan flop, and the chains are stitched by
location after placement. A partition's chains reach their top ports
through port buffers only.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
     - flops a chain
     - lockup latches
   * - each partition P
     - 16 (64 in all)
     - ``scan_in[16P+15:16P]``, ``scan_out[16P+15:16P]``, south edge under P
     - 1,015 or 1,016
     - 58 in each partition
   * - top
     - 8
     - ``scan_in[71:64]``, ``scan_out[71:64]``, west edge
     - 290 or 291
     - 6

- Shift runs at 100 MHz on ``noc_clk``, so one load of the longest chain
  takes 1,016 cycles. ``cfg_clk`` is not used in test.
- ``scan_mode`` is static for the whole test. It holds every divider's
  gates open and moves the register side onto ``noc_clk``. ``scan_en``
  selects the scan path of every flop and opens the datapath clock gates.
- The flops are SDFH cells, whose only output is QN, so every stage inverts
  and a chain of odd length returns its pattern inverted. Each chain's
  length is in ``build/<level>/scan_chains.txt``.
- A DLLx1 lockup latch on the launching clock sits at every change of clock
  branch inside a chain. Chains begin and end on flops, with no latch at the
  ports, so a chip that joins these chains to chains on other clocks puts
  its own lockup latch at the join.
- Shift is the only scan operation checked: all 72 chains shift on the
  routed netlists (``release_1``).

Views and corners
-----------------

``make views`` builds the hand-off views of each level into one folder per
level (``build/nap_port/views``, ``build/nap_top/views``), with a manifest
that lists every file. The views of release 1.0 are those that ``make
views`` builds at commit 6155d77; ``runs/release_1.rst`` gives both
manifests of that run, with each file's size.

.. list-table::
   :header-rows: 1

   * - view
     - format
     - corners or modes
   * - layout
     - GDS
     -
   * - abstract
     - LEF
     -
   * - timing model
     - Liberty
     - SS, TT and FF (``slow``, ``typical``, ``fast``)
   * - netlist
     - Verilog, routed
     -
   * - parasitics
     - SPEF
     - one for each corner
   * - constraints
     - SDC
     - ``func`` and ``shift``

The register files have a typical view only, derated by 10% either way in
the SDCs, so every figure that rests on them is an estimate:

- the top's timing at SS and FF on paths into and out of the buffer and
  table macros, and the Liberty arcs that those paths set,
- the partitions' 500 ps budgets on the buffer, table and register bus
  pins, which take the macros' 218 ps clock to output,
- the top's power and IR drop, with the assumed macro power,
- the top's LVS, which treats the register files as LEF black boxes.

The fabric ports end on ``clk_div4`` registers that each partition makes
itself. The partition's timing view times them from its ``noc_clk`` pin
through the divider gate, and the top constrains the fabric ports against
that view with the multicycles of the port timing budgets above. The top's
Liberty view is written through the partition views, so it carries the
fabric port checks. The partition view's clock-to-output arcs and its setup
and hold checks are tabled over the slew at its ``noc_clk`` pin (5 to 120 ps),
so the top times each copy at the slew that its own trunk gives.

Known limits
------------

- Credit flits take 1.9% of the link flits in the two-way workload, against
  the plan's 1% (``bench_1``). With three-packet bursts, a credit batch of 2
  sends a credit flit before the next header to that peer can carry the
  returns.
- Packets of 1, 2 and 3 payload flits run at 500, 750 and 1000 link flits
  per 1000 cycles with both directions busy (``short_rate_1``), set by the
  table and the fabric. Other short lengths are held to the fabric limit
  that the plan derives (750 for 5 payload flits). With one-flit packets the
  transmit side reaches 500 only while received headers come at least 4
  noc_clk cycles apart, as from a router that paces them or from two ports
  of the block in a loop. Against a peer that sends one-flit packets back
  as fast as link and end-to-end credit allow, every port sent about 390
  while receiving 500 (the plan, Link rate for short packets).
- A reset of one cluster alone is not supported.
- The partition synthesizes 75,325 cells (``port_route_7``; sign-off counts
  69,392 without buffers and ties) against the specification's 26,000, and the block holds about 313,000 before scan,
  tree and hold cells against its 122,000. Most of the partition is storage
  that the rates need, with ``RX_DEPTH`` at its floor of 8. No logic is added or
  cut to reach the figure, so the size is open.
- The block is not signed off. The partition passes every sign-off check
  but size, and the top every one but ``levels``, which carries the
  partition's size (``port_route_7``, ``top_route_11``). Flat timing passes
  with every endpoint constrained. The top's skew in shift (98.2 ps against
  100) and the flat shift hold at FF (+4.3 ps) have little margin.
