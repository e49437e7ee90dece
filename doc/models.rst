Hamartia-NAP protocol models
============================

We check two parts of the design exhaustively in Murphi with rumur: the link
protocol with its end-to-end credits (``model/nap_link.m``), and the
read-modify-write pipeline of the table controller (``model/nap_tbl_ctl.m``).
``model/run.sh`` makes every configuration from the two files by changing
their constants, compiles the C of rumur with ``cc -O2 -mcx16`` and runs it
with a time-out (290 s by default, ``MODEL_LIMIT``). It stops with a non-zero
status when a run fails, times out, or when a variant that must give a
counterexample gives none. Output goes to ``build/model/``, with one line
per run in ``summary.txt``. The constants in the two files as committed are
those of ``link_collide`` and of an unbounded table run that is too large to
finish, so the table model is always run through the script.

Every model runs with rumur's ``stuck`` deadlock detection, so a state with
no enabled rule is an error. Fields that a state does not use are undefined,
which keeps the state count small and makes any read of them an error.

Link model
----------

Three ports meet at one router: two senders and one receiver, which also
sends data back to the senders. The router has an input buffer per VC for
each port and returns one link credit to the port for each flit that leaves
it. Each router output VC is held by one input from a header to its tail,
because framing on a link is by position. Each port has:

- a packet store filled by the fabric, with the table lookup that takes an
  end-to-end credit and gives the sequence number,
- the link transmitter, which sends the header (carrying every return pending
  for that peer), then the payload flits, and sends a credit flit on VC 3
  only between packets,
- the link receiver, with a buffer of ``RX_DEPTH`` slots on the data VC and on
  VC 3, header decode at the head of the buffer, and placement of payload
  flits into reassembly,
- delivery of complete packets to the fabric, oldest first for each source,
  with one end-to-end return for each packet delivered.

The model uses one data VC (VC 0) and VC 3. Two senders on one data VC are
where requests collide, at the router output to the receiver.

Every message is checked by the state that takes it. An error is raised for
a flit that finds no slot (sent without link credit), a payload flit on a VC
with no open packet, a header inside an open packet, a data flit on VC 3, a
header for another port, a header out of sequence, a header that finds no
free packet slot, a credit return that would lift an entry above its grant
(a return with no outstanding packet), a payload flit that joins the wrong
packet or carries its tail at the wrong place, and a packet delivered out of
order. The invariants are:

- router input slots plus the port's link credits equal ``ROUTER_DEPTH``, and
  receive slots plus the router's credits equal ``RX_DEPTH``, on each VC,
- for each flow, the sender's credits, the packets granted and not yet
  delivered, the returns pending at the receiver and the returns in flight
  add up to the grant,
- the receiver never holds more packets than the credits it granted,
- each router output is held by the input whose packet is open on it,
- once every flow has finished, nothing is left in flight.

A flow is settled when all of its packets are delivered and all of its
credits are back. The rule ``settled`` is the only rule left in such a
state. Every other rule moves a flit, a packet or a credit forward, so the
state graph has no other cycle and every path ends in a state where no rule
but ``settled`` is enabled. Deadlock detection therefore shows that every
packet sent is delivered and every credit comes back. The configuration with
``EARLY_STOP`` lets any flow stop before its last packet and also checks the
same as a rumur liveness property (from every state, a settled state with
all link credits home can be reached).

A fabric that stops mid-frame is modelled with ``FABRIC_STEPS`` (the fabric
gives payload flits one at a time) and ``FABRIC_STOP`` (one port's fabric may
stop for good while its packet is incomplete). The flows of that port are
then excused, and every other flow must still settle.

Table model
-----------

One rule is one ``clk_div2`` cycle of ``rtl/nap_tbl_ctl.sv``, taken stage by
stage: the request register ``s1`` (also at the macro pins through the
``mid`` registers), ``s2`` while the macro read is in flight, ``s3`` with the
read data and the bypass compares registered one cycle early, the write
stages ``w1`` (the write request register, in the array at the end of its
cycle), ``w2`` and ``w3``, and the registered results. The macro reads at the
end of the cycle in which ``s1`` holds the request and returns the old data
when the same entry is written at that edge. The arbiter is the one of the
RTL: clear, receive, transmit, credit flit, register, with the register
request taking priority after 7 cycles of waiting.

The table has two entries, each with ``valid``, ``credits`` (0 to 1, the
saturation point stands for 16), a 2-bit ``tx_seq`` and a 1-bit ``rx_seq``.
Bit 0 of ``tx_seq`` lies in the low word and bit 1 in the high word, so a
register write of one word changes half of it, as bits 36:29 do in the real
entry. The array starts with garbage, which the clear must overwrite. The
requesters are:

.. list-table::
   :header-rows: 1

   * - requester
     - requests offered per entry
   * - receive
     - data header with seq 0 and no credit, data header with seq 1 and one credit, credit flit with one credit
   * - transmit
     - credit take (granted, invalid entry or no credit)
   * - credit flit
     - entry read
   * - register
     - low word write, low word read, high word read, high word write (one access at a time)

Each requester holds its request while it waits, and every cycle each idle
requester may make a new one. An atomic reference applies each access whole
in arbitration order. When an access reaches ``s3`` its update and its
result must equal those of the reference, and the result that comes back a
cycle later must be the reference result, in the requester's own order. The
invariant "no update lost" requires the array, overlaid with the write in
``w1``, to equal the reference after every cycle. The arbiter checks are
that only one request is taken a cycle, that no cycle is lost while a request
waits and the clear is done, and that a register request never waits 8
cycles. Once the requesters make no new request, the pipeline must be empty
after at most 8 cycles (``DRAIN_BOUND`` is 9): every waiting request taken
and every result back. A bound of 8 fails, so the figure is exact. A rumur liveness property would say less and took too long on
this state space, so we use the bound.

Sizes
-----

.. list-table:: Link model configurations
   :header-rows: 1

   * - run
     - senders
     - return flows
     - grant
     - packets a flow
     - other settings
   * - ``link_collide``
     - 2
     - 1
     - 1
     - 2
     -
   * - ``link_grant2``
     - 1
     - 1
     - 2
     - 3
     -
   * - ``link_both_returns``
     - 2
     - 2
     - 1
     - 1
     -
   * - ``link_fabric_stop``
     - 2
     - 1
     - 1
     - 2
     - fabric steps, one fabric may stop
   * - ``link_quiescence``
     - 1
     - 1
     - 1
     - 3
     - fabric steps, early stop, liveness
   * - ``link_cut_through_lock``
     - 2
     - 1
     - 1
     - 2
     - as ``link_fabric_stop``, packets released before complete
   * - ``link_cut_through_cred``
     - 1
     - 1
     - 1
     - 2
     - as above, one sender
   * - ``link_cut_through_mid``
     - 1
     - 1
     - 1
     - 2
     - as above, credit flits may cut into a packet

In every link run packets have 1 or 2 payload flits, ``RX_DEPTH`` and the
router depth are 2 on both VCs, and the receiver holds as many packets as it
granted credits in all. The table runs use two entries. ``tbl_contention``
lets every requester request in every cycle, with 4 requests in all, which
covers a read with a write of the same entry 1, 2 and 3 accesses ahead.
``tbl_arbiter`` keeps the entries constant, offers one request kind per
entry and requester, and puts no limit on the requests, to check the
arbiter, the drain bound and the order of results over unbounded runs.

Results
-------

Run times are wall-clock for the check alone, on a busy machine running other jobs,
with 8 threads. Generation and compile add about 15 s a run, and the whole
script takes about 10 minutes. For a run that ends in a counterexample the
state count is the number explored when it was found, which varies from run
to run with the threads.

.. list-table::
   :header-rows: 1

   * - run
     - expected
     - states
     - time
     - result
   * - ``link_collide``
     - pass
     - 1,325,551
     - 12 s
     - pass
   * - ``link_grant2``
     - pass
     - 1,209,097
     - 7 s
     - pass
   * - ``link_both_returns``
     - pass
     - 739,779
     - 6 s
     - pass
   * - ``link_fabric_stop``
     - pass
     - 4,345,225
     - 60 s
     - pass
   * - ``link_quiescence``
     - pass
     - 200,953
     - 5 s
     - pass
   * - ``link_cut_through_lock``
     - deadlock
     - 2,551,955
     - 25 s
     - deadlock found
   * - ``link_cut_through_cred``
     - deadlock
     - 5,292
     - under 1 s
     - deadlock found
   * - ``link_cut_through_mid``
     - pass
     - 75,395
     - under 1 s
     - pass
   * - ``tbl_contention``
     - pass
     - 1,424,787
     - 30 s
     - pass
   * - ``tbl_arbiter``
     - pass
     - 1,554,580
     - 26 s
     - pass
   * - ``tbl_write_first``
     - pass
     - 844,421
     - 21 s
     - pass
   * - ``tbl_no_bypass1``
     - error
     - 4,805
     - under 1 s
     - stale read or lost update found
   * - ``tbl_no_bypass2``
     - error
     - 2,675
     - under 1 s
     - stale read or lost update found
   * - ``tbl_no_bypass3``
     - error
     - 13,677
     - under 1 s
     - stale read or lost update found
   * - ``tbl_register_bound7``
     - error
     - 1,214,616
     - 9 s
     - starved register found

The runs with the block's rules pass. The RTL of ``nap_tbl_ctl`` passes
every table run, and we found no fault in it. The failing table runs are
mutations that show that the checks can fail. Without any one of the three
bypasses an access reads a stale entry or loses an update, and with a bound
of 7 instead of 8 the register check fails, so the bound of the RTL is
exact. With a macro that returns the
new data on a same-cycle read and write (``tbl_write_first``) the results do
not change, because the access three ahead, the only one whose write meets
the read at the macro edge, is always bypassed.

Counterexamples
---------------

Both come from releasing a packet before its last flit is in, which the
block never does (``nap_pkt`` releases a packet only when it is closed and
granted). They show why that rule and the rule that credit flits go only
between packets must be kept together.

- ``link_cut_through_lock``. Sender 1 sends the header and first payload flit
  of a 2-flit packet to the receiver, and its fabric stops. The router output
  to the receiver stays held by the open packet, so the next packet of
  sender 0 on the same VC waits at the router input for ever, and the flow of
  sender 0 never settles. One stalled fabric blocks another port.
- ``link_cut_through_cred``. The receiver starts a 2-flit packet to the
  sender and its fabric stops after the first flit. The receiver then
  delivers a packet from the sender, but its return can leave only in a
  data header or in a credit flit between packets, and its transmitter stays
  inside the open packet. The sender, with a grant of 1, waits for that
  credit for ever. ``link_cut_through_mid`` shows that this one goes away if
  credit flits may cut into a packet, while the first does not.

With the block's rule the same fabric stop (``link_fabric_stop``) leaves
every other flow running, returns included, because a packet that waits for
its fabric holds only its own store and credit.

Tests for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample and mutation gives a directed test.

- Fabric stall mid-frame, other port. Port 0 sends the first beat of a
  two-beat packet to port 2 (full ``TKEEP``, ``TLAST`` low) and then holds
  ``s_tvalid`` low for 2,000 ``clk_div4`` cycles. Port 1 meanwhile sends 20
  single-beat packets to port 2 on the same VC. Expected: all 20 are
  delivered at port 2 while port 0 is stalled, and port 0 puts no header on
  its link until its second beat is taken.
- Fabric stall mid-frame, own returns. Port 2's entry for port 0 has 2
  credits. Port 2 sends 2 packets to port 0, whose fabric takes them, and
  port 0's fabric then starts a frame to port 2 and stalls after its first
  beat. Expected: port 0 sends a credit flit within ``CREDIT_WAIT`` cycles
  (``CREDIT_FLITS`` counts it), port 2's entry returns to 2 credits, and a
  third packet from port 2 to port 0 is delivered while the stall lasts.
- Read-modify-write distances. With credit flits to one entry that arrive 1,
  2, 3 and 4 ``clk_div2`` cycles apart, and a transmit lookup right behind
  them, every credit must be counted: the entry's ``credits`` read back by a
  register access equals the grant plus the returns minus the packets sent.
- Word writes against traffic. A register write of the low word of an entry
  taken in the cycle after a transmit lookup of that entry keeps the lookup's
  increment of ``tx_seq`` bits 7:3, and a high word write keeps bits 2:0.
- Register bound. With a receive request in every cycle, a register read of a
  table word must be acknowledged, and its ``rbus_ack`` must come no more
  than 8 cycles plus the pipeline latency after its ``rbus_req``.

Left out
--------

- Cells, banks and the two rows reserved per bank. The receiver counts
  packets only. A port holds 16 packets of 8 cells, so a packet slot always
  comes with its cells.
- Dropped packets (invalid entry, overrun, bad kind). With correct credits
  none occurs, so the model treats each as an error.
- VCs 1 and 2, more than three ports and more than one router. The collision
  that matters, two sources on one output VC, is at the single router.
- The initial credit pulses after reset. Both ends start with full counters.
- The ``CREDIT_BATCH`` and ``CREDIT_WAIT`` rules. A credit flit may leave at
  any time a return is pending, which covers every setting of the two.
- The look-ahead of ``nap_pkt``, which asks for the credits of up to four
  packets before they are released. The model looks up one packet at a time.
- Timing of the link. Rules interleave freely, which covers every delay.
- Table accesses with more than two entries, larger counters, full 8-bit
  sequence numbers, and register writes of other values. The pipeline
  selects data by index and distance only.
- The table model bounds ``tbl_contention`` to 4 requests. Unbounded runs
  with data did not finish in five minutes.
- Transmit and credit-flit lookups have no bound of their own. Receive
  requests come first and can be made in every cycle, so only the
  end-to-end credits, which stop the peers after 16 packets, limit how long
  a transmit lookup waits. The models do not check that limit.

Decisions
---------

These were taken where the specification is silent:

- The router holds each output VC from a header to its tail. Position
  framing allows nothing else, and it is what makes a stalled packet block
  other sources.
- Headers take a receive slot and are decoded at the head of the buffer, and
  credit flits wait in their VC 3 slots until decoded, as in
  ``nap_link_rx``. The link credit of either comes back when it leaves the
  slot.
- A packet may stall on link credit between its flits. Its transmitter then
  sends nothing else, credit flits included, until the packet ends.
- A header carries every return pending for its peer when it is sent.
- The receiver delivers any complete packet that is the oldest of its
  source, which covers any assignment of queues.

Faults in the documents
-----------------------

- ``interface.rst`` says the block's transmitter sends the flits of a packet
  in consecutive cycles. A packet of up to 17 flits can run out of link
  credit part way (the receiver has 8 slots a VC), and ``nap_link_tx`` then
  waits between flits. It should read "in consecutive cycles while link
  credit lasts".
- ``interface.rst`` says the receiver consumes credit flits at once. In
  ``nap_link_rx`` a credit flit waits in its VC 3 slot until the table takes
  its update, and the receive port of the table comes first, so it waits at
  most for a register access that has become urgent. The property that
  matters is that a credit flit never waits for a data VC, and the sentence
  should say that.
- ``plan.rst`` says ``nap_link_rx`` writes payload flits into its buffer. It
  writes headers as well, and each returns its link credit when it leaves.
