Hamartia-NAP plan
=================

Hamartia-NAP is one NoC access cluster of a large FPGA, in ASAP7 at a
1.0 GHz NoC clock. It holds four identical port partitions (``nap_port``,
instances ``u_port0`` to ``u_port3``) and a top (``nap_top``) that owns the
shared reassembly buffer, the four destination tables, the top divider, the
reset controller and the register port. Each port turns a 512-bit
AXI4-Stream from the fabric into 128-bit NoC flits and turns received flits
back into whole 512-bit packets. This note is the specification of the
design, with its floorplan and clocking. What is seen at the ports is in
``interface.rst``.

Data flow
---------

Transmit, inside ``nap_port``:

- ``nap_tx_ingress`` (clk_div4) registers the stream behind a skid buffer.
- ``nap_tx_narrow`` turns each beat into two 256-bit words at clk_div2. A
  last beat whose upper half holds no flit to send gives one word.
- ``nap_pkt`` (clk_div2) cuts packets by the rules of ``interface.rst``,
  stores each packet whole in a store of 10 words (the next 8-word packet
  and the 2 words of the draining one that are still held), looks up its ``TDEST`` entry in
  the destination table as soon as the packet's first word arrives, and
  releases the packet with its header only when it is complete and the
  lookup has granted a credit. The next packet fills while this one drains.
- ``nap_tx_serial`` turns the header and words into 128-bit flits at
  noc_clk.
- ``nap_link_tx`` (noc_clk) holds the link credit counters, decides each
  flit in one noc_clk cycle from registered counters and registered
  ``tx_credit``, inserts pending end-to-end credit returns into data
  headers and sends combined credit flits. Pending returns are kept in 16
  slots, one per peer with returns pending, which is exact because a port
  grants at most 16 credits in all. Returns are put into a header when it
  enters the serialiser's header queue.

Receive, inside ``nap_port``:

- ``nap_link_rx`` (noc_clk) registers the link and writes every flit,
  headers included, into one ``RX_DEPTH``-flit ring per VC. Headers are
  decoded at the ring head as soon as they reach it and returns
  one link credit per flit that leaves the buffer. A credit flit becomes a
  table update. A data header opens its packet on its VC at once and starts
  its table access, whose result is attached to the packet when it
  completes.
- ``nap_rx_place`` (clk_div2) moves one 256-bit word (two flits of one
  packet, or its tail flit) per cycle to the buffer, bank-sequentially: cell
  k of a packet lies in bank (b0 + k) mod 4, and the first cell may take any
  bank.
- ``nap_rsm`` (clk_div2) keeps 16 packet descriptors, the open packet of
  each VC and the order of complete packets. Descriptor d owns rows 2d and
  2d + 1 of every bank, and cell k of its packet goes to row 2d + k[2] of
  its bank. That is exactly the reservation of two rows per bank for each
  open packet, so no free-row list is needed, and a packet finds room
  whenever a descriptor is free.
- ``nap_rx_read`` (clk_div2) reads one cell per read slot. Between packets
  it takes the oldest complete packet of a VC whose table access is done,
  preferring one whose first cell lies in the current read bank. A VC head
  that has waited 16 cycles blocks other starts until it goes. Packets of
  one VC arrive whole and in order, so taking the oldest of each VC keeps
  every queue and every source in order and never holds back a packet that
  the queue rule would let pass. The fabric output is one stream, so the
  eight queue numbers order the packets and select nothing else. It asks ``nap_link_tx`` to return one end-to-end credit for
  each packet that leaves, or is dropped.
- ``nap_rx_widen`` (clk_div4) pairs words into 512-bit beats.

Shared units: ``nap_tbl_ctl`` (clk_div2) owns the table's ports and does
every access as one read-modify-write with a bypass of writes in flight.
``nap_port_regs`` holds the port's registers. ``nap_clkdiv`` makes the
divided clocks, the slot and the logic reset.

At the top: ``nap_buf_slice`` (four) holds bits 64s+63 to 64s of all four
banks, one ``fakeregfile_128x64`` per bank, with its write and read
multiplexers. ``nap_tbl_ram`` (four) wraps a ``fakeregfile_64x64``.
``nap_regport`` (cfg_clk) holds the global registers and passes other
accesses to the NoC side. ``nap_rst_ctl`` synchronises both resets.

Wide storage rows of the transmit path (the packet store, skid and hold
registers, serialiser queues) are loaded through their own clock gates
rather than enable multiplexers, because ASAP7 has no enable flip-flop.

Every SRAM, clock gate, clock multiplexer and synchroniser is behind a
wrapper: ``nap_buf_ram``, ``nap_tbl_ram``, ``nap_clk_gate``, ``nap_clk_mux``
and ``nap_sync``.

Clocks, phases and slots
------------------------

``nap_clkdiv`` holds a 3-bit counter ``phase`` on noc_clk. Two clock gates
(``nap_clk_gate``) on noc_clk pass a pulse when ``phase[0]`` is 1
(``clk_div2``) and when ``phase[1:0]`` is 3 (``clk_div4``), so both divided
clocks rise at the noc_clk edge where ``phase`` wraps to an even value, and
``clk_div4`` at the edge where ``phase[1:0]`` wraps to 0. The slot is
``phase[2:1]``: it is constant through a clk_div2 cycle and advances by one
each clk_div2 cycle. In ``scan_mode`` both gate enables are held at 1.

Every unit in every partition and at the top sees the same ``phase`` in the
same cycle, because the five counters leave reset on the same edge. No
register of the top is on clk_div4, so the top's divider has no clk_div4
gate (parameter ``DIV4`` of ``nap_clkdiv``).

``nap_clkdiv`` also gives ``mid``, high while ``phase[0]`` is 0: a noc_clk
register enabled by ``mid`` loads at the edge in the middle of a clk_div2
cycle.

Partition to top
~~~~~~~~~~~~~~~~

Every partition register that talks to the top (buffer, table, register
bus) is a noc_clk register enabled by ``mid``. It takes the value that a
clk_div2 register launched at the start of the cycle, and its partner at the
top is a clk_div2 register (or a macro pin) that captures it 1 ns later at
the next clk_div2 edge. In the other direction the top's clk_div2 register
is captured by the partition's ``mid`` register 1 ns after it launches, and
the partition's clk_div2 logic takes it 1 ns after that. Seen in clk_div2
cycles, each crossing costs the same one cycle as a direct clk_div2 path,
and each half has 1 ns for setup and zero cycles for hold. The timing view
of the partition therefore carries checks against its ``noc_clk`` pin only.

Slots at the buffer
~~~~~~~~~~~~~~~~~~~

The buffer has four banks of 256 bits by 128 rows. Port p owns rows 32p to
32p + 31 of every bank, so it has 128 cells of 32 bytes. The partition
addresses a row within its own 32, and the top adds p. Slots are counted at
the partition's clk_div2 request registers, whose outputs the ``mid``
registers pass to the pins. Combinational logic that fills a request
register during slot t makes the request of slot t + 1.

- A write request held in the request register during slot t goes to bank
  (p + t) mod 4. The top's slice register holds it during slot t + 1 and
  the macro writes it at the end of that slot, so during top slot u the
  macro of bank b is written by port (b - u + 1) mod 4.
- A read request held during slot t reads bank (p + t + 2) mod 4. The
  slice register holds it during t + 1 (the read's bank slot), the macro
  reads at the end of t + 1, the slice output register holds the data
  during t + 3 and the read multiplexer passes them to the top's read
  register ``rd_data_q``, which holds them during t + 4 and drives
  ``buf_rd_data``. So during top slot u the macro of bank b is addressed by
  port (b - u - 1) mod 4, and the read multiplexer gives port p the output
  register of bank (p + u - 1) mod 4. The partition's ``mid`` input
  register holds the data from the middle of slot t + 4, so a clk_div2
  register loads them at its end.

The read path is: partition ``mid`` register, top slice register, macro
(registered read), top slice register, read multiplexer, top read register,
partition ``mid`` register. The read register stands at the foot of the
band above its partition, so the band crossing from the slice has a whole
clk_div2 cycle and the path into the partition is a short wire in the
1 ns half. A read reaches the partition's logic 5 clk_div2 cycles after its
request, 4 after its bank slot, inside the architecture's bound of 6. The
testbench's read checker (``tb/nap_read_latency.sv``, in ``make
bench-disable-race``) measures every read at the partition pins against
that bound and reported at most 4.

Table ports
~~~~~~~~~~~

The table macro of port p is clocked by the top's ``clk_div2``. Its pins
are driven by the partition's ``mid`` registers directly. A read held in
``nap_tbl_ctl``'s request register during cycle n is taken by the macro at
the end of cycle n, and its data are held in a clk_div2 register of
``nap_tbl_ctl`` during cycle n + 2. A write held during cycle n is in the
array at the end of cycle n, so a read held during cycle n + 1 returns the
new data. A read and a write of one entry held in the same cycle return the
old data. ``nap_tbl_ctl`` bypasses every write not yet in the array.

Register bus
~~~~~~~~~~~~

``nap_regport`` reaches each partition on a register bus in the top's
clk_div2 domain. A one-cycle ``rbus_req`` to one port carries
``rbus_write``, ``rbus_addr[8:0]`` (bit 8 selects the table, bits 7:0 the
register or the table word) and ``rbus_wdata``. The port answers with a
one-cycle ``rbus_ack``, ``rbus_rdata`` and ``rbus_error`` some cycles later.
One access is outstanding at a time.

Resets
------

``nap_rst_ctl`` synchronises ``noc_rst_n`` on noc_clk (two stages) and sends
it, active high, through three further noc_clk registers to each partition
and to the top divider, the same number on every path. In each
``nap_clkdiv`` the ``phase`` counter is reset by that signal directly, so
the five counters leave reset on one edge. While that signal is high, and
one cycle after, both clock gates are held open, as in ``scan_mode``, so
every divided domain is clocked at the noc_clk rate and held in reset
however long ``noc_rst_n`` stays low. The logic reset (``rst``) stays
asserted for 8 more noc_clk cycles (two clk_div4 periods) and is released
at the edge where ``phase`` wraps to 0, the start of a clk_div4 cycle.
Every divided domain so sees at least two of its own edges in reset.

``cfg_rst_n`` is synchronised on the register clock (two stages).

Unit interfaces
---------------

Signals are active high. A request with ``valid`` and ``ready`` transfers
in a cycle where both are high. All units of one partition see the same
``phase``, ``slot``, ``mid`` and ``rst`` from its ``nap_clkdiv``.

``nap_port`` pins
~~~~~~~~~~~~~~~~~

The partition's own ports, besides ``noc_clk``, ``scan_mode``,
``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - dir
     - edge
   * - reset
     - ``rst_in`` (the top's delayed, synchronised reset, active high)
     - in
     - north
   * - identity
     - ``port_id[1:0]`` (tied at the top)
     - in
     - north
   * - link
     - ``link_tx_*``, ``link_tx_credit[3:0]``, ``link_rx_*``, ``link_rx_credit[3:0]``, as at the top without the port number
     - both
     - north
   * - fabric
     - ``fab_s_*``, ``fab_m_*``, as at the top without the port number
     - both
     - south
   * - buffer
     - ``buf_wr_en``, ``buf_wr_row[4:0]``, ``buf_wr_data[255:0]``, ``buf_rd_en``, ``buf_rd_row[4:0]`` out; ``buf_rd_data[255:0]`` in
     - both
     - north, by slice
   * - table
     - ``tbl_rd_en``, ``tbl_rd_addr[5:0]``, ``tbl_wr_en``, ``tbl_wr_addr[5:0]``, ``tbl_wr_data[63:0]`` out; ``tbl_rd_data[63:0]`` in
     - both
     - north
   * - register bus
     - ``rbus_req``, ``rbus_write``, ``rbus_addr[8:0]``, ``rbus_wdata[31:0]`` in; ``rbus_ack``, ``rbus_rdata[31:0]``, ``rbus_error`` out
     - both
     - north
   * - status
     - ``port_ready`` (table clear done), noc_clk register
     - out
     - north

Table requests (clk_div2, into ``nap_tbl_ctl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each requester has ``*_valid``, ``*_ready`` and an index, and receives a
one-cycle ``*_done`` with its result. The controller takes at most one
request a cycle, in the priority order of the table, and keeps the order of
each requester's own requests.

.. list-table::
   :header-rows: 1

   * - requester
     - request fields
     - modify
     - result
   * - receive (``rxt_``), from ``nap_link_rx``
     - ``kind`` (0 data header, 1 credit flit), ``index[5:0]``, ``seq[7:0]``, ``credits[4:0]``, ``tag[3:0]``
     - credits += ``credits`` (saturating at 16); for data, compare ``rx_seq`` with ``seq``, then ``rx_seq`` = ``seq`` + 1
     - ``done_tag``, ``seq_ok``
   * - transmit (``txl_``), from ``nap_pkt``
     - ``index[5:0]``
     - if ``valid`` and ``credits`` > 0: credits -= 1, ``tx_seq`` += 1
     - ``status`` (0 granted, 1 invalid entry, 2 no credit), ``route``, ``vc``, ``queue``, ``remote_index``, ``seq`` (the value before the increment)
   * - credit flit (``cfl_``), from ``nap_link_tx``
     - ``index[5:0]``
     - none
     - ``entry_valid``, ``route``, ``remote_index``
   * - register (``rgt_``), from ``nap_port_regs``
     - ``write``, ``index[5:0]``, ``half``, ``wdata[31:0]``
     - for a write, replace word ``half``
     - ``rdata[31:0]``

Priority: clear after reset, then receive, transmit, credit flit and
register, with the register request taken at least once every 8 cycles in
which it waits.

Other internal interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~

- End-to-end returns, ``nap_rx_read`` to ``nap_link_tx``: ``e2e_valid`` and
  ``e2e_index[5:0]``, one clk_div2 cycle each, never refused. ``nap_link_tx``
  takes each once, with a ``mid``-enabled register.
- Counter events to ``nap_port_regs``: one-cycle pulses ``ev_tx_packet``,
  ``ev_tx_drop`` (clk_div2, ``nap_pkt``), ``ev_credit_flit`` (noc_clk,
  ``nap_link_tx``, taken with ``mid``), ``ev_rx_packet`` (clk_div2,
  ``nap_rx_read``), ``ev_overrun``, ``ev_bad_header`` (clk_div2, receive
  side) and ``ev_seq_error`` (clk_div2, ``nap_tbl_ctl``).
- From ``nap_port_regs``: ``cfg_enable``, ``cfg_route[11:0]``,
  ``cfg_credit_batch[4:0]``, ``cfg_credit_wait[15:0]``, all clk_div2
  registers.
- ``scrub_done`` from ``nap_tbl_ctl`` (clk_div2 register): the table is
  clear. ``s_tready`` stays low and ``nap_link_rx`` gives no initial credits
  until it is set.

Datapath clock gates
~~~~~~~~~~~~~~~~~~~~

Each partition gates the datapath copies of its three clocks with
``cfg_enable`` (``nap_clk_gate``, test enable on ``scan_en``). The gates are
held open in reset, as the divider gates are. The dividers, ``nap_tbl_ctl``,
``nap_port_regs``, the reset logic and the ``mid`` boundary registers of the
table and register bus run on the free clocks, and so does the link side of
both directions: ``nap_link_rx`` (input registers, rings, header decode and
credit return) and the link credit counters and output registers of
``nap_link_tx``. Their datapath steps (ring pops, decode, sends) are
qualified by the gates' enable, so they take exactly the edges that the
datapath takes, while flits and ``tx_credit`` pulses that arrive during a
pause are kept. Header decode stops when ``cfg_enable`` falls, and an open
received packet holds the enable until it has been delivered, because a
pause in the middle of a packet would leave the buffer write and read pins
driven while the top's slots move on to other banks.

Sizes and margins
-----------------

Credit loop and ``RX_DEPTH``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A VC runs at full rate only if its ring holds every flit that can be in
flight between the moment a slot is freed and the moment the flit that the
freed credit allows arrives. Counted in noc_clk cycles from the clk_div2
edge at which ``nap_rx_place`` takes a flit from the ring:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pending count to the ``rx_credit`` output register
     - 1
   * - router's credit input register
     - 1
   * - router's send decision to its output register
     - 1
   * - ``nap_link_rx`` input register
     - 1
   * - ring write, seen by the clk_div2 head logic
     - 1 to 2
   * - wait for the next clk_div2 edge and the second flit of the word
     - 1 to 2
   * - loop
     - 6 to 8

We take a router port with one register at each end, as an adjacent router
has. At one flit per cycle a ring of depth D keeps the VC busy only if
D >= loop, so the minimum is 8. On several VCs the link is shared and each
VC needs less. ``RX_DEPTH`` is 8, the smallest depth that covers the loop;
``runs/`` records why no deeper ring was chosen.

Link rate for short packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet of n payload flits takes n + 1 link cycles, which is (n + 1) / 2
clk_div2 cycles. Two limits apply below four payload flits.

- The table. With both directions of a port busy, each packet sent and
  each packet received costs one table access, and the table does one
  access a clk_div2 cycle. Full rate needs 4 / (n + 1) <= 1 access per
  cycle, so it holds from n = 3.
- The fabric. Each packet is at least one 512-bit beat, and each fabric
  stream carries one beat per clk_div4 cycle (4 noc_clk cycles). A packet of
  n flits therefore allows at most (n + 1) / (4 ceil(n / 4)) link flits per
  cycle, in either direction.

.. list-table::
   :header-rows: 1

   * - payload flits n
     - table limit, both ways busy
     - fabric limit
     - stated rate (link flits per cycle)
   * - 1
     - 0.50
     - 0.50
     - 0.50
   * - 2
     - 0.75
     - 0.75
     - 0.75
   * - 3
     - 1.00
     - 1.00
     - 1.00
   * - 5
     - 1.00
     - 0.75
     - 0.75
   * - 4, 8, 12, 16
     - 1.00
     - 1.00
     - 1.00

Credit flits and register accesses also take table accesses, so the short
packet rates are upper bounds. The bench's ``test=short`` run measures 1, 2
and 3 payload flits with both directions busy.

The rate for one payload flit also needs the received headers spread out.
The transmit side reaches 0.50 only while received headers come at least 4
noc_clk cycles apart, as they do from a router that paces them or between
two ports of the block in a loop. Received headers go ahead of transmit
lookups at the table, so when a burst of returned credits lets the peer
send back to back, its headers take every table access of the burst and
the transmit lookups wait. In the following workload every port
transmitted about 0.39 while receiving 0.50:

- Each fabric sends one-beat frames whose ``TKEEP`` gives one payload flit,
  a beat at every clk_div4 edge, to one peer.
- That peer sends one-flit packets back on one VC as fast as link and
  end-to-end credit allow. It holds all 16 of the port's credits, and the
  port's entry holds 16 toward it.
- ``CREDIT_CTRL`` has a batch of 16 and a wait of 65535, and ``m_tready`` is
  always high.
- The router has 16 slots a VC and returns credit at once.

Packets of 2, 3, 4, 5 and 8 payload flits met their stated rates in the
same workload.

Reset lengths
~~~~~~~~~~~~~

``noc_rst_n`` passes a two-stage synchroniser and then three registers on
its way to every divider, so the reset reaches the ports 5 to 7 noc_clk
cycles after ``noc_rst_n`` falls. A shorter low pulse is still seen, but it
can rise before the link outputs are quiet. With traffic flowing, a pulse
of 4 cycles leaves ``link<P>_rx_credit`` pulsing 1 to 3 cycles after the
rise, and ``link<P>_tx_valid`` can be high then too. The adjacent router,
reset by the same pin, may count pulses from the rise, and so gains up to
3 credits a VC. Pulses of 6 cycles and more leave nothing after the rise.
The minimum is 8 cycles, with a cycle spare for a synchroniser that takes
one more.

The block then stretches the reset itself. The logic reset is held 8
cycles more (two clk_div4 periods, so every divided domain sees two of its
edges in reset) and released at the next clk_div4 boundary (up to 3
cycles). Every control flip-flop is reset synchronously
in that window, and data registers are qualified by reset valid bits. The
tables are then cleared in 64 clk_div2 cycles (128 noc_clk cycles). The
register side sees ``noc_ready`` low for at least the clearing time, far
longer than its two-stage synchroniser on the 10 ns clock needs, so a
register access waiting across a NoC reset always ends with ``reg_error``.

``cfg_rst_n`` passes a two-stage synchroniser on the register clock and
must be low for 3 of its cycles. The register side's handshake with the NoC
side is four-phase, so a register-side reset at any point of an access
leaves the NoC side to finish it, and the register side waits for its
acknowledge to fall before it passes a new request.

Band height
~~~~~~~~~~~

Bit slicing leaves about 1,024 data wires crossing the centre of the band
(ports 0 and 1 reaching slices 2 and 3, and the reverse), about 1,100 with
addresses, enables and the register bus. Only M5 to M7 pass over a macro,
so beside the 33.6 um macros (35.6 um with halos) the wires use M2, M4 and
M6 (about 53 usable tracks per um after the grid) and over the macros M6
only (about 13 tracks per um). The router derates tracks to 75% and we
allow 80% of the rest:

0.75 x 0.8 x ((H - 35.6) x 53 + 35.6 x 13) >= 1,100, so H >= 61 um.

The band is 60 um high. The first global route of the top
(``runs/top_grt_1``) confirmed that the horizontal tracks in the middle of
the band are the scarce resource: with the router's stock derating above M3
it overflowed there, and it routes with the derating lowered to 0.1 above
M3, so the band has no margin left.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - partition pins
     - top budget
     - top wiring and logic
     - partition budget
   * - ``link_*``
     - 400 ps outside the top
     - about 50 ps of wire
     - 450 ps, noc_clk
   * - ``fab_*``
     - 2.0 ns outside the top
     - about 100 ps of wire and buffer
     - 2.1 ns, clk_div4
   * - ``buf_*``, ``tbl_*``, ``rbus_*``, ``rst_in``, ``port_ready``
     - 1 ns between a partition ``mid`` register and a top clk_div2 register
     - top register or macro (218 ps clock to output) and wires
     - 500 ps, noc_clk

Fabric ports at the top
~~~~~~~~~~~~~~~~~~~~~~~

A partition's timing view has no generated clocks, so at the top its
fabric pins are timed against its ``noc_clk`` pin. The top therefore times
the fabric ports on noc_clk, with the 2.0 ns budgets counted from the mean
arrival of the top's own noc_clk registers, which the tree balances to the
partition registers. The fabric registers capture and launch only on the
noc_clk edge that ends a cycle with ``div4_sync`` high, so a transfer has
four noc_clk cycles: multicycles of 4 for setup and 3 for hold from the
fabric inputs and to the fabric outputs. The bench build of
``make bench-disable-race`` asserts that edge for every partition
(``tb/nap_fabric_phase.sv``), and ``make reset-sim`` shows all five dividers
in phase after reset. The registers behind the ports take clk_div4's 120 ps
of setup uncertainty, 90 ps more than noc_clk's 30 ps, so the top's port
delays are 2,090 ps. At FF the top's noc_clk registers, whose path has more
cell delay and less wire than the trunk and partition tree, come a few tens
of ps ahead of the fabric registers, which the top's hold repair covers.

Hold margins
~~~~~~~~~~~~

Hold is repaired on the global route's wire estimates, which read
differently from the extracted layout. We compared the two for every
partition endpoint of ``port_route_3`` that global route left under 20 ps
(``runs/port_hold_margin_2.rst``): at FF the extracted slack was lower by
3.6 ps on registers and 8.2 ps on ports at the 99th percentile, and by up to
22 ps on the scan inputs, whose single long net from the input buffer to the
first flop of a chain reads shorter once extracted. A block also loses 4 to
6 ps of hold in flat timing. The global route stage therefore repairs hold
to 10 ps at FF in both modes and at SS, with 15 ps more on the partition's
scan inputs in shift. The ECO stage, working on the extracted database,
puts delay cells in front of the endpoints still under 5 ps in any corner or
mode (10 ps at the top, whose ECO moved unlisted endpoints by up to 6.7 ps,
``runs/eco_correlation_1.rst``).

Each hold session loads one corner, so hold repair at FF cannot see setup
at SS. In ``port_route_6`` it put a 127 ps HB4xp67 on a scan output that
also starts the send decision path into the link credit counters, and
that path missed setup by 1.6 ps at sign-off. In the partition the last
hold session, at SS, therefore takes the hold repair's delay cells off
every path left under 40 ps of setup slack, and the ECO mends the hold
that this opens with delay cells in front of the endpoint pins, where they
delay no other path.

The flow's timers read copies of the kit's sequential Liberty views in
which the clock gates' clock-to-output arcs carry no condition on ENA and
SE. With the condition, OpenSTA passes no clock edge through a gate whose
enable or test enable is held at 1, so in shift every divided and gated
register would go untimed. Sign-off reads its own copies, which are
byte-equal to the flow's, and on the same database the ECO's hold figures
equal sign-off's.

IR drop
~~~~~~~

The static drop limit of 3% a rail is shared between the levels, because
their drops add: 1.5% inside the partition (its grid from its M6 pins down)
and 1.5% at the top (from the top's feed points to the partitions' M6 pins
and the macros), taking 3 mW per buffer macro and 1.5 mW per table macro.

Partition size
~~~~~~~~~~~~~~

The first synthesis of ``nap_port`` at ``RX_DEPTH`` 8 gives 74,604 cells
(9,873 um2), 16,247 of them flip-flops (``runs/port_place_1.rst``). The
plan expected about 26,000. ``RX_DEPTH`` may only lie between the credit
loop's 8 and 12, and 8 is the nearest to 26,000, so it stays 8 and the
planned size is corrected to the measured count. Most of the partition is
storage that the rates need: the link rings (3.6k flops), the packet store
(3.1k) and the widen store (3.4k). ASAP7 has no enable flip-flop, so every
held register also costs a multiplexer, which the transmit path avoids with
row clock gates.

Floorplan
---------

Partition
~~~~~~~~~

The specification's 62% is the utilization of the netlist as placement
starts: scan flops and taps in, before timing repair, the clock tree and
hold buffers. The floorplan stage takes the synthesized netlist after
unbuffering and sizing (75,302 cells, 9,923.0 um2 in ``port_place_2``),
counts each of the 16,273 DFFHQN flops at the area of the SDFH that
replaces it (0.3645 against 0.2916 um2), which gives 11,109.3 um2, and adds
the taps, one every 25 um in alternate rows and one at each row end (2,097
of 0.0146 um2). It sizes the core at 62.3%, inside the 61.5 to 62.5% that
``scripts/check_floorplan.tcl`` and ``scripts/check_targets.tcl`` accept, so
that with the 1.08 um margin the die stays under the 18,600 um2 goal:

- core 142.776 x 125.550 um (17,925 um2, aspect 0.88 as planned),
- die 144.936 x 127.710 um (18,510 um2),
- 62.32% as placement starts.

Pins are on M5 tracks:

- north edge, west to east: register bus, buffer slice 0 and 1 data, link
  transmit, buffer control, ``rst_in``, ``port_id``, ``noc_clk`` at the
  exact centre, ``port_ready``, link receive, buffer slices 2 and 3, table,
  so that each slice's 64 bits lie under that slice,
- south edge: ``fab_s_*`` to the west, the scan ports in the middle,
  ``fab_m_*`` to the east.

The power grid has M1/M2 rails and M5 and M6 straps at 5.4 um. The M6
straps are the partition's power pins. Signals route on M2 to M6.

Top
~~~

The four partitions sit in port order on the south, all R0, with 8 um
channels, over a strip of 20 rows for the fabric port buffers. The die
follows from the partition: 2 x 1.08 um margin, 2 x 5.4 um west and east of
the row, 4 x 144.936 um and 3 x 8.0 um give 616.9 um, and 1.08 + 5.4 um
below, 127.71 um of partition, 1.08 um and the 60 um band give 196.3 um, so
121,090 um2 against the 121,500 um2 goal. The band along the north holds
above partition p its buffer slice, as two facing pairs of
``fakeregfile_128x64`` (MY and R0, pins facing across a 10.8 um channel
that holds the slice's multiplexers), and table p. Below the macros the
band keeps 26 um of rows for the crossbars: the read registers of port p
are held to the foot of the band above partition p, and the register
port's NoC side, the reset controller and the top divider to its centre.
The register side (every register on the register clock, with the clock
multiplexer) is held to a 40 x 20 um region at the west end of the band,
beside the register port's pins and ``cfg_clk``, so that its clock tree
spans a few tens of microns. Its members are the register port's cells
other than its NoC side, the clock multiplexer and the reset controller's
``cfg_rst_n`` synchroniser, which would otherwise go to the centre with the
rest of the reset controller. The placement stage stops if any cell on the
register clock is left outside. The register port's pins are on the west edge by the band, link pins on the
north edge straight above their partition, and fabric pins on the south
edge straight below it. M7 straps at 10.8 um cross the partitions' M6
pins, and the macros have M5 grids. Signals route on M2 to M7.

The 42 shared bits of the register bus (``rbus_write``, ``rbus_addr``,
``rbus_wdata``) leave the register port's NoC side at the band centre for
the register bus pins of all four partitions, which lie at the north-west
corner of each, at x = 16, 169, 322 and 475 um. Each bit is a designed net.
A BUFx6f beside its driver feeds one beside the pins of partitions 1 and 2,
and each of those drives its own partition and one beside the pins of the
outer partition on its side. Where a hop would be longer than 80 um,
repeaters stand evenly between, so the hops are 70 to 77 um (one between
the driver and partition 1, one on each outer hop). The flow
places them by a query on the partitions' pins after global placement,
removes the placer's buffers on those bits first, and keeps the nets from
later repair. The hops are sized for extracted wires: in ``release_1`` a
band bus wire carried about 0.26 fF/um, 45% over the placement estimate,
because two thirds of it was coupling to the next bits, so a single BUFx2
driving two partitions 185 um away reached 331 ps of slew at SS against
the 320 ps limit of its Liberty view, and hops of 139 to 153 um reached
371 ps at the next repeater (``top_route_6``). The bus is launched on clk_div2 and
captured by the partitions' noc_clk registers in the clk_div2 phase, so it
has 1 ns for setup.

The 34 return bits of each partition (``rbus_ack``, ``rbus_error``,
``rbus_rdata``) are designed nets too. Each gets a super low-Vt BUFx6f
beside its pin and one every 80 um or less along the foot of the band
towards the register port's read multiplexer at the centre, the last of
them driving the multiplexer's inputs. The nets up to that last repeater
are kept from repair. The last hop stays free, since setup repair swaps
the multiplexer gates' pins. The bits leave the partition about 525 ps
after its clock and are captured by ``u_regport.noc_rdata`` on clk_div2,
so they also have 1 ns. Partition 0's acknowledge is the longest, about
300 um, and then passes six gates of the multiplexer's enable. Left to
repair, the bits of partition 3 went round through the channel and the
strip below the partitions and missed setup by up to 26.0 ps at SS
(``top_route_8``). With regular-Vt repeaters the acknowledge missed by
9.8 ps (``top_route_9``).

Clock trees
-----------

Latency budget
~~~~~~~~~~~~~~

Every register clock pin must be within 595 ps (noc_clk) and 714 ps
(divided clocks) of the top pin at SS, and the skew limits are 80 ps within
a partition and 100 ps across the hierarchy. An arrival here is the one
that sign-off's own clock procedures take, midway between the early and
the late latency at the register's active edge, with the 5% derates and
extracted wires. The late latency alone is about 6.5% higher at SS. The
noc_clk bound binds, because the partition's noc_clk, clk_div2 and clk_div4
registers are balanced to one another. The first budget (220 ps of trunk,
380 ps latest in the partition, 15 ps of margin) was missed on both sides
in ``release_1``: the trunk reached the partition pins at 231.5 to 244.7 ps
and the partition's latest noc_clk register was 387.1 ps behind its pin,
so flat timing read 640.3 ps, 8.5 ps more than the two levels added,
because the partition's own figures assume the BUFx2 of its SDC at its
pin. The budget below is derived from the stage delays measured there
(routed, extracted, SS, one corner a session, late latency).

.. list-table::
   :header-rows: 1

   * - stage
     - delay at SS in ``release_1``
   * - top pin net (the specification's BUFx2 driving the head and the
       balance chain 29 um away)
     - 28.9 ps
   * - BUFx24 trunk stage with its wire (head, centre, arm repeater, pair
       buffer)
     - 30 to 38 ps, plus 7 to 34 ps of wire to the next stage
   * - partition pin to the root buffer's output
     - 32 ps
   * - ICGx5 divider or datapath gate
     - 24 to 25 ps
   * - BUFx16f tree stage with its wire
     - 16 to 29 ps
   * - BUFx4 leaf pad
     - 21 to 29 ps
   * - falling edge behind the rising edge at a partition leaf
     - 37 ps

Three causes were found. The pin net carried the balance chain as well
as the head, so the specification's BUFx2 drove 29 um of wire. The west
arm of the trunk wandered through the crowded band centre (its M6 route
climbed 25 um into the band and back), 34 ps of wire against 26 ps on the
east arm, and pad buffers then made up the difference. The latest
partition register was a lockup latch, which opens on the falling edge;
every BUFx16f stage passes a fall about 2 ps slower than a rise, so a
latch at a leaf opens 37 ps after its neighbours' rising edge. We split
the bound as follows.

.. list-table::
   :header-rows: 1

   * - segment
     - budget at SS
     - structure
   * - top pin to each partition clock pin
     - 195 ps routed (about 208 ps late), arms within 10 ps of each other
       at global route
     - BUFx24 trunk: the head beside the pin, the only load of the pin
       net, then the centre, a repeater halfway along each arm, one
       buffer per pair of partitions and a repeater halfway from it to
       each partition pin, in a row 4.5 um above the
       partitions, fixed once legalised; the trunk's wires on M6 and M7 at
       double spacing
   * - partition pin to its registers
     - 340 ps mean, 370 ps latest
     - BUFx24 root buffer, two ICG levels, BUFx16f tree, leaf padding; each
       lockup latch moved up its branch until it opens within 20 ps of its
       clock's mean, while the branch's driver stands within 10 um; the
       tree stage stops if a latch opens more than 35 ps after the mean
   * - the real pin drive against the partition's BUFx2 model
     - 10 ps
     - seen only in flat timing
   * - the top's own noc_clk and clk_div2 registers
     - partition pin arrival plus the partition's mean, about 535 ps
     - clk_div2 spine with one tap a partition column, root delay to that
       figure, leaf padding at the tree and after global route
   * - margin
     - 20 ps to the latest register
     -

So 195 + 370 + 10 + 20 ps make the 595 ps bound. ``make flat-timing``
judges the bound on the whole hierarchy, and the clock reports and
``check-targets`` judge each level. The two gate levels of a datapath
clk_div2 leaf (divider gate, then the datapath gate) make clk_div2 the
slowest tree. The other trees are delayed at their roots to its mean, so
the gate delays cost insertion but not skew. A lockup latch that cannot
move up without a long branch wire to it stays at its leaf, 30.2 ps after
its clock's mean at the latest on the placement of ``port_route_5``. At
the top each latch is moved up its branch until it opens 20 ps before the
partition registers, once before the leaves are padded and again after,
since a pad in front of a latch's leaf delays the latch as well. The tree
stage stops if a latch still opens more than 20 ps after the partition
registers or within 20 ps of its clock's limit. The top's falling clk_div2
edge lags the rising one by 50 to 60 ps at SS, so a latch left behind two
pads set the latest clk_div2 arrival of the hierarchy (604.2 ps in
``top_route_8``).

Partition
~~~~~~~~~

Inside a partition the two divider gates and the three datapath gates are
ICGx5 (SLVT) cells in a row beside the ``noc_clk`` pin, fixed there before
the tree is built, so the noc_clk, clk_div2 and clk_div4 trees start from
one point. The tree builder would delay the divider gates to the noc_clk
registers, so its delay buffers ahead of them are removed and the gates hang
on the root buffer's net. Each clock's mean insertion is then brought to the
latest of the three by delay cells at its root: on the root buffer's net for
noc_clk, behind the divider gate for a divided clock. The tree uses SLVT BUFx16f cells at most
60 um apart, with the clock wire estimate of M5.

The tree builder balances gated against free branches coarsely, so after
the root balance every leaf (a buffer that drives only registers, or a
register on a net that also drives the tree) whose registers' mean lies
more than 6 ps under the 99.5th percentile of the leaf means gets BUFx4
delay cells (about 21 ps each at SS) at its input
(``flow/clock_balance.tcl``).

Top
~~~

The top builds an H trunk of BUFx24 cells from its ``noc_clk`` pin down to
the middle of the partition row and out to the middle of each pair of
partitions, which drives the two clock pins of the pair, so every partition
sees the same cells and wire lengths. Each arm of about 150 um starts at a
buffer of its own at the centre and has a repeater at its middle. The
86 um wire to that repeater sets the worst clock slew of the top: 58.5 ps
at SS with one centre buffer for both arms (``top_route_10``) and 57.5 ps
with one an arm (``top_route_11``). Each pair buffer drives a repeater halfway to
each of its two pins, so that the slew at the partition pins stays under 60
ps at SS (a pair buffer driving both pins 76 um away gave 59.4 to 64.5 ps
in ``top_route_6``). The head stands beside the pin and is the only
load of the pin net. The balance chain, the divider gate and the top's own
noc_clk tree hang on the head's output, so they see the head's delay as
the partitions do. The trunk's nets have a non-default rule of double
spacing on M6 and M7, since coupling is most of a long band wire's
capacitance. Inside the partition a BUFx24 root buffer beside
the pin takes every load of the pin net, so the divider gates never see the
driver of the pin. The partition's SDC drives every input, the clock
included, with the specification's BUFx2.

The top divider's clk_div2 gate sits at the centre of the band under the
pin and drives a spine along the band: a centre buffer, a repeater halfway
along each arm, one buffer between the taps of partitions 0 and 1 and one
between those of 2 and 3, and a tap at the centroid of the clk_div2
registers over each partition column. The tree builder builds one subtree
a tap, so every band register sees the same stages. The top's trees are
then delayed at their roots (on the trunk head's net ahead of the divider
gate, then behind it for noc_clk) until their late leaves (99.5th percentile) meet the
partition registers, at the trunk's arrival at the partition pins plus the
routed partition's mean noc_clk insertion, which the partition's final
stage writes. Early leaves are padded up to the same time, once on the
placement estimate and again after global route on its wire estimate. Each
register file clock pin gets a leaf buffer of its own, driven from the
level above the nearest clk_div2 leaf, since as a macro sink the tree
builder would clock it well ahead of its flops. That level's driver stands
34 to 57 um away, and the leaf buffer is a heavy load at the end of the
branch, so BUFx12 repeaters keep every hop to it within 30 um. At 49.6 um
without one, a leaf buffer had 77.7 ps of slew at SS in ``top_route_10``,
where the router took the net over 117 um, mostly on M4 and M5.

In shift mode the register side takes noc_clk through its clock
multiplexer. That input is a branch of BUFx12 cells, one every 60 um from
the band centre to the multiplexer, laid first from the trunk head's net to
measure its delay and then hung on the latest stage of the root delay chain from
which it still reaches the target, with BUFx4 delay cells at the
multiplexer for the rest. The target is 60 ps ahead of the partition
registers. The routed branch came out 30 ps behind its estimate in
``top_route_8`` and 46 ps behind in ``top_route_10``, and the flat shift
budget of the register port counts from the hierarchy's mean noc_clk
register, which was 60 ps ahead of the partition registers' functional
target in ``top_route_10``. Functional mode blocks the branch at the
select gate.

Every load of a tree builder's net more than 60 um from its driver gets a
repeater halfway, once the register files' leaf buffers are hung. Such
wires had 61.5 ps of slew at SS at the root of the top's own noc_clk tree
(79 um, ``top_route_8``) and 65.9 ps at a register file's leaf buffer
(85.6 um, ``top_route_9``). The register clock multiplexer's ``cfg_clk``
input, 55 um from the pin, which the specification's BUFx2 drives, had
60.2 ps, so a clock buffer stands beside the pin.

Scan chains
-----------

Every flop is a scan flop (SDFH, whose only output is QN, so each stage
inverts the shifted data). The chains are stitched after placement by
location. The flops of a level are sorted by x and cut into stripes of
equal count, one chain each, and the chains take the scan ports in the
order of their pins. Within its stripe a chain takes one root clock branch
after another (the tree below one root gate or the clock pin), walking the
stripe north and south in turn, with a DLLx1 lockup latch on the launching
branch's clock at each change of branch. No chain ends on a
synchroniser's first stage, whose scan output port would be a second load
of the stage. At the top a chain walks east through the few
noc_clk flops at the band centre and then takes clk_div2. Its clk_div2 pass
starts beside the last noc_clk flop, runs east to the end of its stripe,
and comes back west past the centre. The path from a lockup latch to the
next flop has half a noc_clk period in functional mode, so it must stay
short. Turning back at the east end instead put four repeated hops on it
and missed setup by 112.0 ps at SS (``top_route_8``). A synchroniser's
first stage never comes last before a lockup latch, since sign-off's
crossing check then counts the latch as a second load of the stage, so
such a stage changes place with the flop before it, even where that puts it
first in its chain.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan ports
     - flops a chain
     - lockup latches
   * - ``nap_port``
     - 16
     - ``scan_in[15:0]``, ``scan_out[15:0]``, south edge
     - 1,017 (16,273 flops in all)
     - 57
   * - ``nap_top``
     - 8
     - ``scan_in[71:64]``, ``scan_out[71:64]``, west edge
     - 434 or 435 (3,475 flops in all)
     - 13

Top ports ``scan_in[16p+k]`` and ``scan_out[16p+k]`` sit on the south edge
under partition p, beside its own scan pins, and reach its chain k through
port buffers only. The top's own chains walk horizontal stripes of the band
and come back to their ports on the west edge.
