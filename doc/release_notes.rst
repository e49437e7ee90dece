Hamartia-NAP release 1.0
========================

Release 1.0 of Hamartia-NAP is commit 6155d77. Every figure in these notes
comes from run ``release_1``, one ``make signoff`` from a clean checkout of
that commit with an empty ``build/``, unless another run is named. Commits
after 6155d77 change only documents, run records, ``runs/signoff.csv``,
``signoff/pending``, the top's clock report recipe
(``flow/clock_reports.mk``) and the flat timing session
(``scripts/flat_timing.tcl``), none of which the layouts depend on. The
last two were fixed after the run stopped on them, and were run again on
the run's own layouts.

The release is **not signed off**. The partition ``nap_port`` gives SIGNOFF PASS, also
with the release bars. The top ``nap_top`` passes slack in every mode and
corner, drc, lvs, mutants, IR drop and the rest, and is open on slew and
on its register side's clock slew. The noc_clk insertion over the whole
hierarchy misses its target too. The chip team should plan with the
figures below, not the targets, wherever they differ.

What the chip team receives is listed in ``doc/integration.rst`` (Views and corners),
and ``make views`` builds it from the release commit.

Changes since the RTL freeze
----------------------------

The RTL was frozen at f69845a. Each change below was made for a sign-off
report, a design review finding or a failing test.

RTL (commits 9eab1e1, 5418118, c9517f6):

- Register arrays that synthesis mapped as memories are packed, and two
  state registers keep their coding, so that the sign-off ``rtl`` check
  matches every register.
- Table requests are masked with the datapath enable, and the enable stays
  on while the table owes a result to a gated requester (review C1). The
  bench's ``disable_race`` run covers it.
- A clk_div2 register (``rd_data_q``) follows the slices' read
  multiplexers, so the band crossing no longer sits on a 1 ns boundary
  path. A read now reaches the partition 4 clk_div2 cycles after its bank
  slot, against the bound of 6.
- Each slice has one-hot read and write select registers for every port
  and bank.
- Each divider holds its gates open in reset (review C6), so a long NoC
  reset clocks and resets every domain.
- A slice's bank read index is written without a size cast, which
  synthesis had read as no bank.
- The top's divider has no clk_div4 gate (parameter ``DIV4`` of
  ``nap_clkdiv``). The partition's gate is now
  ``u_clkdiv.g_div4.u_gate_div4``.

Constraints:

- The top's fabric ports are timed on noc_clk from the mean arrival of the
  top's noc_clk registers, with a four-cycle multicycle whose proof is the
  assertion in ``tb/nap_fabric_phase.sv``. The 2.0 ns budgets take the
  90 ps by which clk_div4's setup uncertainty exceeds noc_clk's.
- The top defines no clk_div4, since no top register uses it.

Flow:

- Clock trees. The partition has its root buffer at the clock pin. The top
  has an H trunk to the partition pins, balanced at global route on wire
  estimates, a clk_div2 spine with one tap a partition column, lockups on
  the chains, and a shift branch to the register side whose select gate
  stands beside the multiplexer.
- Timers. The flow's own stages read run-time copies of the kit's
  sequential views without the clock gate arc condition, so that divided
  and gated registers are timed in shift as sign-off times them
  (``eco_correlation_1``).
- Hold and slew. Global route repairs hold in a functional and a shift
  session, with 15 ps more on the partition's scan inputs
  (``port_hold_margin_2``), and repairs slew with a 15% margin. The top
  buffers its test controls and frees them for slew repair.
- ECO. A stage on the extracted routed database lists hold at every corner
  and mode, puts delay cells in front of the listed endpoints and routes
  only the edited nets. It keeps barred cells barred, keeps delay cells and
  every cell's placement status, and runs again with the nets of any
  instance that the router stops on (DRT-1231). The top runs it in two
  rounds.
- Views. Each of the partition's timing views is written in a session of
  its own corner, from an SDC without a driving cell, with an early arc on
  each output for hold.
- Detailed routing runs on 12 threads (8 before 6155d77).

Open items
----------

Each open item stands in ``signoff/pending`` with its figure and cause.
Three routed attempts were made at each.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - release 1.0
     - cause
   * - top slew (``nap_top:electrical:slew``)
     - 320 ps at SS
     - 3 pins over, worst 331.4 ps at ``place16454/Y``
     - BUFx2 placement buffers on register bus bits, each driving two
       partitions' input pins; why slew repair left them is not traced
   * - top clock slew (``nap_top:clocks:slew``)
     - 60 ps at TT
     - 108.5 ps at TT on 5 register-side clock pins
     - one register clock leaf drives synchronisers about 95 um away, near
       the band centre
   * - noc_clk insertion (``flat_timing``, ``check_targets_nap_top``,
       ``clock_reports_nap_top``)
     - 595 ps from the top pin
     - 640.3 ps on partition registers (flat), 600.6 ps on the top's own
     - the partition's latest register is 387 ps behind its pin, and the
       trunk reaches the pins at about 250 ps

Setup and hold pass at both levels, in both modes and at every corner, in
sign-off and in flat timing. Clock skew passes within each partition
(74.5 ps against 80) and across the hierarchy (99.8 ps against 100, 74.8
ps on the worst path).

Known limits
------------

- The register files have a typical view only, derated by 10% at the other
  corners, so every timing figure that rests on them is an estimate.
- Credit flits take 1.9% of each link in the two-way workload, over
  the plan's 1%.
- The static IR-drop limit is shared between the block's two levels, so
  none of it is left for the chip (``doc/integration.rst``, Power).
- The partition synthesizes 75,267 cells against the specification's
  26,000, and the block holds about 313,000 before scan, tree and hold
  cells against its 122,000. Most of the partition is storage that the
  rates need, with ``RX_DEPTH`` at its floor of 8 (the plan, Partition
  size). No logic is added or cut to reach the figure, so the size is open.

Since release 1.0
-----------------

These changes are on the main branch and not yet released. The flow
changed for the top's three misses (``port_route_5``, ``top_route_7``, on
the RTL of release 1.0), and the RTL then changed as listed below. Both
levels were laid out again with all of it, the partition in
``port_route_7`` and the top in ``top_route_11``; the README gives their
figures. For the chip team:

- The pins, the supplies and the views' kinds are unchanged. The outline
  grew with the partition's synthesis: the top is 617.1 x 196.6 um
  (121,300 um2) and the partition 145.0 x 128.0 um.
- The noc_clk insertion falls: the trunk reaches the partition pins at
  200 to 216 ps on global route's wires, the partition's latest register
  is 368.0 ps behind its pin instead of 387.1 ps, and the latest register
  of the hierarchy is at 576.1 ps instead of 640.3 ps. The Liberty views
  carry the new figures, and the partition's views are tabled over the
  slew at its ``noc_clk`` pin.
- The register bus inside the top is a chain of repeaters both ways, and
  the register side sits at the west end beside its pins, which shortens
  the paths from the ``reg_`` pins.
- In ``top_route_11`` the top's sign-off is open only on the partition's
  size, and flat timing, the clock slew at SS (57.5 ps) and the skew pass.
  The top's skew in shift is 98.2 ps against 100 (README, Open).

RTL:

- The transmitter's link credit counters are 10 bits a VC, so the adjacent
  router port may have up to 969 slots a VC, the most initial pulses that
  fit between cycles 32 and 1,000.
- Clearing ``CTRL.enable`` pauses the datapath at a clk_div4 edge, and
  setting it again resumes it where it stopped. The link side runs on
  through the pause: arriving flits wait in the receive buffer, ``tx_credit``
  pulses are counted, ``link<P>_tx_valid`` is low and the ``CREDIT_WAIT``
  timer stops. A credit flit caught by the pause is sent and counted once,
  and every event counter counts an event once. Header decode stops when
  the enable is cleared, and a received packet that is already open is
  delivered before the pause takes effect.
- ``STATUS`` receive idle covers the link receive buffer, so it reads 0
  while flits that arrived during a pause wait.
- The datapath clock gates are held open in reset, as the divider gates
  are, so the outputs are low from 7 cycles after ``noc_rst_n`` falls from
  every start state.

Specification and interface:

- The minimum ``noc_rst_n`` pulse is 8 ``noc_clk`` cycles, and
  ``link<P>_rx_credit`` is among the outputs that are low from 7 cycles
  after the fall. A pulse of 4 cycles can rise while ``rx_credit`` still
  pulses, and a router that counts from the rise then gains up to 3
  credits a VC.
- With one-flit packets both ways, the transmit side reaches 500 link flits
  per 1000 cycles only while received headers come at least 4 ``noc_clk``
  cycles apart. Against a peer that returns one-flit packets back to back,
  every port sent about 390 while receiving 500.
- The partition's planned size in sign-off is the specification's 26,000
  again. The size check counts 69,392 cells (buffers and ties aside, at
  8cdcd63) against at most 39,000 and stands in
  ``signoff/pending`` (``nap_port:size:cells``), so the partition's
  sign-off gives SIGNOFF OPEN on it.
- The interface note gives: unmapped addresses, unlisted register bits
  (read as zero, writes ignored), unkept transmit bytes (zero), no returns
  for packets dropped as bad, ``BAD_HEADERS`` as packets dropped for
  breaking the link protocol (a credit flit whose tail is low is not
  counted), credit flits on a data VC, returns taken by a header that waits
  for link credit, a packet's slot freed when it is read out, the rounding
  of ``CREDIT_WAIT`` (0 allowed), updates of entries that are not valid, and
  what ``STATUS`` transmit and receive idle cover.
- The integration notes (Views and corners) give the fabric port checks
  that the views carry. The partition's timing view times the fabric
  registers from its ``noc_clk`` pin through the divider gate, and the
  top's Liberty view, written through it, carries checks on the fabric
  ports.
