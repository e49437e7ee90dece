port_route_1: nap_port to GDS and its first sign-off run
=========================================================

``make gds-nap_port NUM_CORES=8`` from ``port_cts_2``'s global route (RTL of
17c8dac), then ``signoff run signoff/nap_port.toml -j 6``.

Detailed route on M2 to M6 took 4,647 s and 25.9 GB and converged from
27,813 violations after the first pass to none::

    Number of violations = 27813 / 3750 / 2743 / 56 / 17 / 17 / 0
    ANT-0002 Found 0 net violations.

The first fill stopped with ``DPL-0050 No fillers found for LVTN``: each
threshold voltage has its own implant, so the fill list now holds the
fillers and decaps of all three. Fill, the final views, extraction
(81,456 nets) and the report took 82 s, and the GDS merge found every cell.

From ``6_final.timing.rpt`` and ``6_final.latency`` (SS, extracted)::

    worst slack max 35.84
    worst slack min 6.42
    noc_clk registers 1238 min 376.5 mean 392.9 max 456.0
    clk_div2 registers 13282 min 365.8 mean 384.8 max 464.1
    clk_div4 registers 1785 min 365.9 mean 388.2 max 401.7
    Design area 12140 um^2 76% utilization.

The sign-off run passed lock, placement, size, design, grid, lvs (metal
and vias traced to the cells' pins: ASAP7 has no LVS deck), crossings,
bench, parasitics, corners, coverage, routing, power (19.1 mW), ir, drc
(37 of 182 windows, markers only in rules that stock blocks break), equiv,
gatesim, exceptions, constrained, clocks and sdc. It failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - structure
     - 19 constant outputs, 4 unread inputs
     - reserved table bits tied low and the link byte count that the
       receive side does not need; now listed under ``[[allow]]``
   * - slack
     - hold -8.0 ps at FF on 9 functional endpoints; in shift -4.4 / -7.0
       / -8.0 ps at SS / TT / FF on 4 to 66 endpoints
     - hold was repaired to 5 ps at the placement estimate; the extracted
       layout reads up to 13 ps worse
   * - electrical
     - one pin at 337.8 ps against 320 ps (SS)
     - the flow's own extraction reads 162 ps on that net
   * - rtl
     - 1,030 of 16,271 registers unproved
     - Yosys names the registers of memory-style arrays ``slot_count[0][k]``,
       which match no RTL register, and every register they feed is then
       left open
   * - mutants
     - 25 of 30 of the partition's own draw (26 needed)
     - survivors 9, 17, 18, 21 and 22 of that draw
   * - record
     - no row in ``runs/signoff.csv``
     - the run is now made with ``--record``

The ECO stage (``make eco-nap_port``) was written for the slack and slew
misses: slew repair at SS, hold repair at FF with a 15 ps margin, both on
OpenRCX parasitics, then detailed route of the touched nets. Its slew
session found nothing to mend (162 ps on the pin above), and its hold
session saw 13,962 endpoints below the margin, worst -49 ps, against the 75
misses that sign-off reports. It was stopped, since repairing all of them
would have cost thousands of buffers against 36 ps of setup margin, and the
difference between the two extractions is not understood yet. The stage is
not in the chain to ``6_final``.

What was not checked: the ECO route session never ran, and drc read only the
37 windows that the command draws.

Second sign-off run
-------------------

The same layout, after the structure entries, the pending rows and the
bench tests for three survivors of the partition's draw
(``signoff run signoff/nap_port.toml -j 6 --record``, 31 minutes):
``SIGNOFF OPEN nap_port``, 23 checks passed, rtl, slack and electrical open
as listed. Mutants 28 of 30 over all modules and 19 of 20 in control;
gatesim 24 of 24. By mode and corner (ns)::

    setup_slack_func_SS 0.035842  TT 0.174947  FF 0.24299
    hold_slack_func_SS  0.002502  TT 0.002062  FF -0.008031
    setup_slack_shift_SS 4.393166 TT 4.495566  FF 4.544186
    hold_slack_shift_SS -0.004352 TT -0.007023 FF -0.008031
    clock_skew_ns 0.0983  clock_slew_ps 29.5 (TT)  port_skew_ns 0.0233
    ir_drop_pct 0.497  power_mw 19.14

The first run failed gatesim on ``test=regs`` with the synthesized netlist
(the watchdog); the bench was being edited while it ran, and the second
run, on the finished bench, passed it from every start.
