Design review
=============

The plan was reviewed against the requirements before design work began,
each fault with a case worked through it. A second review of the plan
followed (rows N1 to N5), and a third reviewed the changes that the first
routed pass called for (rows C1 to C5), with the fault found in the reset
sequence while the interface was written (row C6). A fourth reviewed the
top's new clock distribution and fabric port timing (rows C7 to C11), and
a fifth the clock budget derived again after release 1.0, with the
register bus and the register side (rows C12 to C17). A sixth reviewed the
move of each port's link side to the free clocks, with the port pause
(row C18). The
table keeps each failing case, its severity, the fix and the test or run
that covers it. Bench runs are named by their
plusargs (``test=...``), and open items are in ``signoff/pending`` and the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Packets of several VCs have unrelated first banks, so strict round
       robin reading loses about 1.5 read slots per 8-cell packet and caps
       the receive rate near 0.84 flit per cycle.
     - high
     - ``nap_rx_read`` takes any complete packet that is the oldest of its
       VC within its queue, preferring one whose first cell is in the
       current read bank, with an age limit.
     - ``test=rate`` (three sources on three VCs into one queue: 963 flits
       per 1000 cycles against 940)
   * - R2
     - One credit flit per received packet takes a transmit slot, so two-way
       full-rate traffic needs 18 cycles for 16 payload flits.
     - high
     - Returns ride in data headers to the same peer, and the rest are
       combined per peer into one credit flit on a count or a time-out.
     - ``test=workload`` (credit-flit share 1.9%, over the plan's 1%, open)
   * - R3
     - A data header waited for its table check (about 8 noc_clk cycles)
       before its packet opened, and the time was never recovered.
     - high
     - Packets open at once and the check result is attached when it
       completes. ``nap_pkt`` looks up a packet's entry as soon as its first
       word is stored.
     - ``test=rate`` (back-to-back full packets on one VC, 1000)
   * - R4
     - 48-byte frames both ways need three table accesses per two clk_div2
       cycles, and the table does one access a cycle.
     - medium
     - A received packet's sequence check and returned credits are one
       access. Full rate holds from three payload flits, and the rate below
       that is stated in ``plan.rst``.
     - ``test=short`` (500, 750 and 1000 for 1, 2 and 3 payload flits, as
       stated)
   * - R5
     - ``RX_DEPTH`` set by cell count alone could fall below the credit loop.
     - medium
     - The minimum depth is derived from the loop in ``plan.rst``, and
       ``RX_DEPTH`` is chosen between it and 12.
     - ``plan.rst`` derivation, ``test=rate`` (one VC at ``RX_DEPTH`` 8)
   * - R6
     - With dividers held in reset no divided clock edge occurs in reset, so
       divided domains leave reset unknown.
     - high
     - Divider counters leave reset first. Logic resets follow two clk_div4
       periods later, at a clk_div4 boundary.
     - ``make reset-sim`` (four-state Icarus run of both synthesized
       netlists: control outputs known from cycle 22, five dividers in
       phase); the bench resets at minimum length from random starts
       (``test=reset_*``)
   * - R7
     - ``noc_rst_n`` alone in mid-traffic leaves the router's credit counters
       stale and the tables' sequence numbers old.
     - high
     - Credit counters start at zero, receivers give ``RX_DEPTH`` initial
       pulses per VC, the NoC resets with the block, and tables are cleared
       before traffic.
     - ``test=reset_noc``, ``test=reset_both``
   * - R8
     - Leaving ``scan_mode`` leaves dividers and slot counters out of phase.
     - medium
     - A reset must follow every exit from ``scan_mode``. Per-port clock
       gates never stop a divider, a slot counter or the reset logic.
     - ``test=scan`` (scan mode and shift with random inputs, reset, traffic)
   * - R9
     - The link output budget seemed to cap noc_clk insertion near 385 ps.
     - none
     - Port budgets count from the mean clock arrival at the port
       registers (``at_mean_arrival``).
     - sign-off timing of the routed partition (setup met, +35.8 ps) and
       ``make check-targets-nap_top`` for insertion (``runs/port_route_1``,
       ``runs/top_route_1``)
   * - R10
     - A 50 um band leaves too few horizontal tracks beside a slice's
       macros for the crossbar and register bus.
     - medium
     - The band is sized from the full wire count at 80% of the derated
       tracks (``plan.rst``).
     - top global route (``runs/top_grt_1``): 8,460 overflow at the stock
       adjustments, none with lower adjustments and a tie cell per pin; the
       band has no margin left
   * - R11
     - A divider bypass multiplexer in ``scan_mode`` skips the divider flop,
       so divided flops lead noc_clk flops by about 100 ps in ``shift``.
     - medium
     - Dividers are clock gates on noc_clk with enables held on in
       ``scan_mode``, so both modes see the same cells.
     - ``make check-targets-nap_port`` in both modes (``runs/port_route_1``)
   * - N1
     - The fabric ports run on clk_div4, whose phase depends on when
       ``noc_rst_n`` was released, and no port gave that phase, so fabric
       data could change just as clk_div4 captured them.
     - high
     - Top output ``div4_sync`` (a noc_clk register) marks the clk_div4
       phase, with a port budget, and the integration rule makes the fabric
       align its clock to it.
     - every bench run aligns its fabric clock to ``div4_sync``; SDC budget
   * - N2
     - The header leads the packet but carries the frame-end flag, which
       is only known at the last beat. Sending early can also deadlock
       when the fabric waits for data from a peer that waits for credits
       held behind the open packet.
     - high
     - ``nap_pkt`` stores each packet whole and sends the header only when
       the packet is complete, while the next one fills.
     - link model (``make model``: the early-sending variants deadlock);
       ``test=corners`` (a fabric stopped mid-frame for 2,000 clk_div4
       cycles: 20 packets of another sender on the same VC pass, no header
       leaves early, and the stopped port's returns leave in a credit flit)
   * - N3
     - ``TKEEP``, ``TDEST`` and ``TID`` were kept once per packet, but legal
       streams change them between beats.
     - high
     - A packet ends after any beat whose ``TKEEP`` is not all ones and
       before any change of ``TDEST`` or ``TID``. The header carries the
       last beat's full ``TKEEP``.
     - ``test=corners`` (sparse and zero ``TKEEP``, beat-by-beat
       ``TDEST``/``TID`` interleave)
   * - N4
     - Initial link credits are lost when the two ends of a link leave
       reset at different times.
     - high
     - Initial credits are given at a fixed delay from reset release, and
       the integration rule bounds when the router may give and must count
       credits.
     - every run: the router model gives its initial credits at a random
       cycle from 36 to 1,000 and the bench checks the block's at 250 to 272
   * - N5
     - A reset of one cluster with only its adjacent router ports leaves
       peers without credits and with packets that never end.
     - high
     - The integration rule now resets every cluster and the whole NoC
       together. A lone cluster reset is not supported.
     - specification only (the bench resets its NoC model with the block)
   * - C1
     - Gating only the table requests leaves the result in flight: a lookup
       taken in the cycle before a disable takes effect has its table
       result returned two cycles later, when the requester's clock is
       already stopped, so the entry's credit is spent and the packet
       waits for a result that never comes.
     - high
     - The table controller counts the results owed to each gated
       requester, and each datapath clock gate stays enabled while one is
       owed. The request mask stays.
     - ``test=disable_race`` (a disable in each of the four cycles after a
       table handshake, then credits, sequence and traffic checked)
   * - C2
     - The read crossbar's new register stage moves the band crossing off
       the 1 ns boundary half, but the register bus from the register port
       at the west end to partition 3 still crosses the band in it (-9.9 ps
       in ``top_route_2``). The write path was raised in the same review;
       its worst setup was +215 ps in that run, so it holds.
     - high
     - The register port's NoC-side registers are placed by query at the
       centre of the band, which halves the longest register-bus wire.
     - top sign-off ``slack`` (setup on ``rbus_*``)
   * - C3
     - The 1,024 new read registers need rows beside each partition, and
       their path into the partition's landing register is a zero-cycle
       hold check on a short wire.
     - medium
     - The read registers of port p are held by query to a region under the
       band above partition p, and the hold repair at both corners gives
       them their delay cells.
     - top sign-off ``slack`` (hold at SS and FF into ``buf_rd_data``)
   * - C4
     - Free noc_clk leaves pass no gate, datapath divided leaves pass two,
       so the gate delays become skew on every crossing, or insertion if
       the leaves are padded to the latest.
     - medium
     - Every leaf driver of the partition is padded at its input to a
       common target, and the insertion budget counts both gate delays
       (doc/plan.rst, Clock latency budget).
     - ``make check-targets-nap_port`` (skew over all register clock pins)
   * - C5
     - The top's own noc_clk registers and the register side's shift
       branch were balanced only to the trunk, 300 ps ahead of the
       partitions' registers that they talk to.
     - medium
     - Both are delayed to the partitions' register arrival, and the budget
       gives both figures.
     - ``make check-targets-nap_top`` (skew across the hierarchy, both
       modes)
   * - C6
     - While ``noc_rst_n`` is held low the divider phase is held at 0, so
       clk_div2 and clk_div4 stop and the fabric ports keep their
       pre-reset values through a long reset (``s_tready`` may stay high).
     - high
     - While its reset input is asserted each divider holds both gate
       enables on, as in ``scan_mode``, so every domain is clocked and held
       in reset. The counters still leave reset on one edge.
     - ``test=reset_noc`` (a long reset with the fabric offering beats:
       ``s_tready`` low and no beat taken); ``make reset-sim``
   * - C7
     - The register side's shift branch, taken from the clk_div2 spine at the
       latest stage whose arrival plus an assumed 60 ps of branch reaches
       the target, lands late: about 295 um from the band centre the branch
       needs five BUFx12 hops (about 165 ps), so even the divider gate's
       output puts the register side near 616 ps, and the delay-cell count
       goes negative without an error.
     - high
     - The branch is laid first, its delay measured, and then hung on the
       latest stage of the balance chain ahead of the divider gate (or of
       the spine) that still meets the target. A negative delay-cell count
       stops the stage.
     - tree stage log (``shift branch:`` line); ``make check-targets-nap_top``
       in shift; sign-off ``slack`` hold/shift
   * - C8
     - The spine's centre drives two unbuffered arms of about 153 um, the
       same geometry that gave 234.7 ps of slew at ``trunk_west/A`` in
       ``top_route_3``, against 60 ps.
     - high
     - A repeater at the middle of every arm, of the spine and of the
       partition trunk alike.
     - ``make check-targets-nap_top`` (clock slew at every tree pin)
   * - C9
     - The lockup latches' climb compared the falling-edge arrival, which
       includes half a period (about 1,000 ps on noc_clk, 5,000 ps on
       cfg_clk), with the 575 ps limit, so every latch climbed to the top
       of its tree and came out far early, after the leaves were padded.
     - medium
     - The climb compares each latch's opening-edge latency (arrival less
       the edge's time), runs before leaf padding, and stops the stage if a
       latch still misses.
     - tree stage log (``lockup`` lines); ``make check-targets-nap_top``
       insertion and skew
   * - C10
     - Timed on noc_clk, the fabric ports take its 30 ps setup uncertainty
       where the registers behind them (clk_div4) take 120 ps, so the top
       would accept 90 ps of wiring that the partition's budget never had.
     - medium
     - The top's fabric delays are 2,090 ps, the 2.0 ns budget plus those
       90 ps, with the reason in the SDC.
     - sign-off ``slack`` setup/func/SS on the fabric ports; flat timing
   * - C11
     - The fabric budgets count from the top's noc_clk registers, balanced
       to the partition registers at SS. Their path has more cell delay and
       less wire than the trunk and partition tree, so at FF the reference
       comes about 30 ps early, and a fabric input that the partition closed
       with a few ps of hold reads about -13 ps at the top.
     - low
     - No change to the structure. The top's hold repair and ECO at FF add
       delay on such inputs, and flat timing at FF checks the real paths.
     - sign-off ``slack`` hold/func/FF; ``make flat-timing`` at FF
   * - C12
     - The budget added the trunk's late arrival (245 to 261 ps) to the
       partition's midway arrival (387 ps), and the partition's figure
       assumes its SDC's BUFx2 at the pin. A design meeting every line
       reads 604 to 609 ps late, or 572 ps midway, and flat timing read
       8.5 ps more than the two levels added.
     - high
     - Every line is a midway arrival, as sign-off's clock procedures take
       it, and the pin drive gets a line of its own (10 ps): 195 + 370 +
       10 + 20 ps of margin.
     - ``make flat-timing`` insertion at SS in func; ``make clock-reports``
       and ``check-targets`` per level
   * - C13
     - A lockup latch that cannot move up stays at its leaf and opens 37 ps
       after its neighbours; nothing held it to the 30 ps the plan named,
       and in ``release_1`` latches opened up to 52.1 ps after their mean.
     - high
     - The partition's tree stage stops if a latch opens more than 35 ps
       after its clock's mean, and the top's if one misses its limit.
     - tree stage ``lockup`` lines (30.2 ps after the mean at the latest in
       ``port_route_5``); clock reports insertion
   * - C14
     - The plan still put the balance chain, the shift branch and the
       partition's divider gates on the pin net, which built as worded
       loads the specification's BUFx2 again (28.9 ps in ``release_1``).
     - medium
     - The wording names the trunk head's net and the partition's root
       buffer net. The top's tree stage stops if the pin net drives
       anything but the head.
     - top tree stage; ``partition clock pins`` line of the global route
       stage
   * - C15
     - Nothing kept the trunk's west arm from wandering through the band
       centre again (34 to 43 ps of imbalance at global route in
       ``release_1``), and double spacing makes each trunk wire take more
       tracks there.
     - medium
     - The trunk's row stands 4.5 um above the partitions, clear of their
       pin escapes, and its buffers are fixed once legalised. The global
       route stage prints each arm's arrival before its pads.
     - global route ``partition clock pins`` line (183.2 to 191.6 ps late,
       no pad, in ``top_grt_2``); routed clock reports
   * - C16
     - The top's registers move about 55 ps earlier with the faster trunk,
       which takes that from the worst partition-to-top path
       (``rbus_ack`` of partition 0 into ``u_regport.noc_rdata``, +36.9 ps
       in ``release_1``), whose return bits the register bus design leaves
       to repair.
     - medium
     - The return bits are designed nets as the outbound bits are: a
       repeater beside each partition pin and one every 80 um at most to
       the read multiplexer (the plan, Floorplan). They were left to repair
       until ``top_route_8``, where those of partition 3 took a detour and
       missed setup by up to 26.0 ps at SS.
     - sign-off ``slack`` setup/func/SS at the top (``top_route_11``: worst return path +33.7 ps)
   * - C17
     - The plan held the reset controller to the band centre and its
       ``cfg_rst_n`` synchroniser to the register side at once; by module
       it stayed 290 um from ``cfg_clk`` (111.8 ps of clock slew at SS in
       ``release_1``).
     - low
     - The register side's members are listed, the synchroniser among
       them, and the placement stage stops if any cell on the register
       clock is outside the region.
     - top placement stage; ``check-targets-nap_top`` clock slew

   * - C18
     - With the link side of a port on the free clocks, a 16-flit packet
       whose header is decoded before the edge at which a clear of
       ``CTRL.enable`` takes effect is still being placed there. The
       datapath stops with ``buf_wr_en`` high, the slice registers the same
       word at every clk_div2 edge into the bank of each slot in turn, and
       the packet's earlier cells are overwritten (17 of 40 arrival times
       in a bench sweep).
     - high
     - Header decode stops when the enable is cleared, and an open received
       packet holds the datapath clocks until it has been delivered. The
       rest of the change (ring pops, decode, sends and table requests
       qualified by the gates' enable; events counted after an edge the
       datapath took; reset from a random start) was worked through at
       every phase of a pause with no further fault.
     - bench ``pause_straddle`` (fails on 96affd0, passes after the fix)
