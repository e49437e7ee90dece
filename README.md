# Hamartia-NAP

Hamartia-NAP is a four-port NoC access cluster for a large FPGA, in ASAP7 at
a 1.0 GHz NoC clock. Each port turns a 512-bit AXI4-Stream from the fabric
into 128-bit flits on four virtual channels of a NoC link, and reassembles
received packets from many sources into whole 512-bit packets again. The
block is four hardened port partitions (`nap_port`) under a top (`nap_top`)
that holds the shared reassembly buffer (16 `fakeregfile_128x64` macros
behind bit-sliced, time-slotted crossbars), the four destination tables
(`fakeregfile_64x64`), the top divider, the reset controller and a register
port on its own clock.

![nap_top routed: four partitions on the south, buffer slices and tables in the band, 617.1 x 196.6 um (run top_route_11)](doc/images/nap_top_route.png)

The figures below come from layouts made on this machine: the partition
`port_route_7` (flow of 5ff6116, from the placement of `port_route_6`) and
the top `top_route_11` on its views (flow of d51d1ee from the scan stitch
on, `runs/top_route_11.rst`), then the `signoff` command on each level and
the project's own checks, the steps of `make signoff` run one by one.
Later commits change only `signoff/pending`, `runs/`, the documents and one
comment in `flow/nap_top/cts.tcl`. **The block is not signed off.** The
partition passes every sign-off check but its size (69,392 cells against
at most 39,000), the one row of `signoff/pending`, and the top is open only
on that row, through its `levels` check. The top passes every other
sign-off check. Flat timing, `check-targets`, the scan shift and the clock
reports (48 verdicts, all PASS) pass, and the hand-off views were built.

Release 1.0 is commit 6155d77 (`release_1`, below). It is not signed off
either, and the release notes list everything that changed since.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, clocks and slots, partition-to-top timing, resets, derived sizes and margins, floorplan, clock trees, scan chains |
| `doc/interface.rst` | everything seen at the ports and registers: link protocol, flit formats, credits, AXI4-Stream rules, register map, resets |
| `doc/design_review.rst` | the review table with the test or run that covers each row |
| `doc/integration.rst` | notes for the chip team: outline, pins, power, clocks, resets, register handshake, scan, views, known limits |
| `doc/models.rst` | the Murphi models of the link protocol and the table pipeline |
| `doc/release_notes.rst` | release 1.0: what changed since the RTL freeze and what stays open; the changes since release 1.0 |
| `runs/runs.rst` | the table of runs, with a record of each |

## Running

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/nap_top.toml --only lock,design,bench,coverage,mutants`,
the partition flow through placement with its checks (unconstrained
endpoints, unmatched constraints, placement, supplies, and
`scripts/check_floorplan.tcl` for utilization, keep-outs, pin sides, macro
orientation, scan flops and routing layers), and `signoff run --early` on
the placed partition and on the synthesized top.

Tools the project needs, all used where they are installed: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform (synthesis),
OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, and `rumur`
for `make model`. Where the `signoff` command's own checks are concerned,
the project writes no copy or wrapper of them; its own scripts cover only
scan shift, the four-state reset, flat timing and the targets the command
does not measure.

| target | what it builds or runs |
|---|---|
| `make rtl`, `bench`, `model` | lint of both levels; the twelve bench runs through `signoff`; the Murphi runs (about 10 minutes, outside CI) |
| `make synth`, `floorplan`, `place` | both levels |
| per level | `synth-`, `floorplan-`, `pdn-`, `scan-`, `place-`, `stitch-`, `cts-`, `grt-`, `route-`, `gds-nap_port` and the same for `nap_top` |
| `make abstract-nap_port` | the partition's hand-off views for the top: LEF and Liberty at SS, TT and FF, one corner a session, from the routed database and its SPEF |
| `make signoff` | every level to GDS, ECO stages included, `signoff run` on `nap_port` beside the top's flow, then `signoff run` on `nap_top` beside the own checks below, the views and the clock reports; it fails if any step fails, and writes each step's wall time to `build/signoff_times.txt` |
| `make reset-sim` | four-state Icarus simulation of both synthesized levels through reset |
| `make scan-sim-nap_port`, `scan-sim-nap_top` | a pattern shifted through every scan chain of the routed netlists |
| `make check-targets-nap_port`, `check-targets-nap_top` | insertion, skew, clock slew, SLVT share, channels and routed utilization in both modes |
| `make flat-timing` | both routed netlists with their SPEF in one OpenSTA session per mode and corner (func and shift at SS, TT and FF), three at a time |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode) in `build/<level>/views/` with a manifest; each LEF is compared with its DEF by `scripts/check_lef_pins.tcl` |
| `make clock-reports` | clock latency and skew reports per level, mode and corner in `build/<level>/clock/`, each with a verdict line |
| `make eco-nap_port`, `eco-nap_top` | the ECO stage on the routed database, part of the chain to GDS: hold lists of every corner and mode on the extracted wires, then delay cells in front of the listed endpoints, routed in the same session; at the top the same session first repairs setup at SS and rebuilds a failing endpoint's buffer chain on a straight line |
| `make bench-disable-race` | the bench with two checkers bound inside the design: read latency, and the fabric registers' clock phase behind the top's fabric multicycles |
| `make bench-reset-start` | the bench's `reset_start` test from 500 random power-up states (Verilator `--x-initial unique`, one seed each); it fails if any state leaves a fabric or link output high 7 cycles after `noc_rst_n` falls |

Every stage saves its database under `build/<level>/`, and the next stage
starts from it. `make views` gathers the hand-off views. Stages run on 4
threads and detailed routing on 12 (`ROUTE_THREADS` in the Makefile); a
route repeats exactly only at the same count. The partition's detailed
route is the longest serial step.

## Targets and results

Figures come from `port_route_7` (flow of 5ff6116) and `top_route_11`
(flow of d51d1ee) in `runs/`, unless another run is named. Timing is at SS with 5% derates and
the specification's uncertainty; sign-off figures are from `signoff run`.

| target | specification | result | run |
|---|---|---|---|
| link rate, workload | 995 flits per 1000 cycles, tx and rx | 1000 tx, 1000 rx | sign-off bench, both levels |
| short packets | 500 / 750 / 1000 for 1 / 2 / 3 payload flits, both directions busy; 500 only while received headers come at least 4 noc_clk cycles apart | 500 / 750 / 1000; 1 payload flit: about 390 sent while receiving 500 against a peer that returns one-flit packets as fast as credit allows | `short_rate_1` (RTL of release 1.0); the 390 in the plan, Link rate for short packets |
| read latency | at most 6 clk_div2 cycles after the bank slot | 4 clk_div2 cycles on every read judged | `make bench-disable-race` at 41eb1c1 |
| coverage | 90% of lines and branches | partition 99.9% of lines, 99.6% of branches; top 100% and 100% | sign-off |
| mutants | 85% of all, 70% of control | partition 93.3% and 100%; top 90% and 95% | sign-off |
| credit-flit share, two-way traffic | well under 1% (plan) | 1.9% (open) | sign-off bench |
| partition setup and hold | no negative slack | setup +41.5 ps, hold +4.9 ps (worst over func and shift, SS, TT and FF) | `port_route_7` |
| partition slew, capacitance | Liberty and SDC limits | pass | `port_route_7` |
| top setup and hold | no negative slack | setup +11.8 ps at SS and +116.6 ps at TT, hold +10.0 ps (worst over func and shift, SS, TT and FF) | `top_route_11` |
| register reads at SS | every read returns the register | return bits pass setup: partition 3's worst +33.7 ps, partition 0's acknowledge +99.6 ps | `top_route_11` sign-off |
| top slew | Liberty and SDC limits | pass (electrical, 13 of 13) | `top_route_11` |
| partition size | about 26,000 cells | 69,392 counted by sign-off, buffers and ties aside (75,325 synthesized; open) | `port_route_7` |
| block size | about 122,000 placed cells | 365,726 placed (4 x 84,602 in the partitions, 27,318 at the top; 313,000 before scan, tree and hold cells) (open) | `port_route_7`, `top_route_11` |
| partition utilization | 62% as placement starts | 62.22% (core 142.9 x 125.8 um) | `port_route_7` |
| partition die | at most 18,600 um2 | 18,563 um2 (145.044 x 127.980 um) | `port_route_7` |
| top die | at most 121,500 um2 | 121,299 um2 (617.112 x 196.560 um) | `top_route_11` |
| channels | at most 10 um | 8.03 um | `top_route_11` |
| SLVT share | at most 35% | partition 5.97%, top 13.44% | check-targets |
| insertion, partition alone | (the plan's budget: 340 ps mean, 370 ps latest) | 368.0 / 357.4 / 344.2 ps latest (noc_clk / clk_div2 / clk_div4), 338.5 ps mean (noc_clk) from its pin | `port_route_7` |
| insertion from the top pin | 595 ps noc_clk, 714 ps divided | 576.1 ps noc_clk (partition registers; the top's own 564.4 ps), 577.3 ps clk_div2, 533.5 ps clk_div4, over the whole hierarchy | `make flat-timing` |
| skew within a partition | 80 ps | 53.3 ps over all register clock pins | `port_route_7` |
| skew across the hierarchy | 100 ps | top registers 46.7 / 40.3 ps (all / worst path) in func, 98.2 / 95.1 ps in shift; whole hierarchy 87.7 ps over all registers in func and 98.0 ps in shift | check-targets, flat timing |
| clock slew | 60 ps at TT (kit), built for SS | partition 32.2 ps; top 57.5 ps at SS at a trunk arm's repeater, 55.4 ps at TT; sign-off's clocks check passes at both levels | sign-off, check-targets |
| static IR drop | 1.5% a level | partition 0.58%, top 0.76% | sign-off |
| DRC, LVS, antenna | as a stock block | partition drc and lvs pass, 0 routing violations; top drc and lvs pass, 0 routing violations | sign-off |
| dividers in phase, four-state reset | shown in Icarus | pass (every control output known, all five dividers in phase, 8-cycle reset) | `make reset-sim` |
| reset from a random start state | outputs low 7 cycles after the fall | 0 of 500 random power-up states fail | `make bench-reset-start` |
| scan shift | every chain | partition 16 of 16, top 72 of 72 chains on the routed netlists | own scan simulation |
| flat timing | no negative slack, every endpoint constrained | pass: setup +9.6 ps at SS, hold +4.3 ps at FF (shift) and +4.8 ps (func), shift hold +18.8 ps at SS; every endpoint constrained at SS, TT and FF | `make flat-timing` |
| power | (estimate) | partition 20.7 mW; top 208.6 mW with the four partitions (TT, workload) | sign-off |
| sign-off | SIGNOFF PASS | Partition: SIGNOFF OPEN (26 passed; open: size). Top: SIGNOFF OPEN (28 passed; open: levels, on the partition's size) | both levels |

## Open

The partition's size is the one row of `signoff/pending`; the other
items are not sign-off misses.

- Partition size: 69,392 cells counted by sign-off against at most 39,000
  (the specification's 26,000), and about 313,000 in the block against its
  122,000. Most of the partition is storage that the rates need, with
  `RX_DEPTH` at its floor of 8; no logic is added or cut to reach the
  figure.
- Thin margins at the top, each passing: skew in shift is 98.2 ps against
  100 (the register side's shift clock leads the band's clk_div2 registers),
  flat shift hold is +4.3 ps at FF, and the worst clock pin, a trunk arm's
  first repeater, reads 57.5 ps against 60 at SS (`runs/top_route_11.rst`).
  The register side's shift clock cannot move far in either direction.
- Credit flits take 1.9% of the links in the two-way workload, over the
  plan's 1% (not a sign-off item).
- Surviving mutants: at the top 9 (a room check whose inverted bit cannot
  change a compare below 8), 24 (the table read clock inverted moves the
  read half a clk_div2 pulse later, and the table controller already
  bypasses the one case that changes), 28 and 102 (the retry spacing of a
  refused lookup, which the specification leaves free); in the partition
  21 (address bit 5 forced low in the `OVERRUNS` read decode, which then
  also matches offset 0x27, an offset that is not mapped and answers
  `reg_error`), and 25 (`!run` stuck at 0 in the drop pops of
  `nap_link_rx`, which lets a drop run on through a pause). `pause_drop`
  fails on the change of 25 made in the RTL, at every seed tried, but the
  partition's draw still counts 25 as surviving; why its netlist mutant
  passes is not traced.
- `scan_en` reaches the partitions' pins at more slew than their views'
  tables cover (705 ps and 323.5 ps for `scan_mode` in `release_1`; not
  measured again). Shift runs at 10 ns, so timing holds.

## Release 1.0

Release 1.0 is commit 6155d77, built and judged by `release_1`: one `make
signoff` from a clean checkout with an empty `build/`, 4 hours 21 minutes
on this machine (4 threads a stage, 12 for detailed routing). Release notes
for the chip team are in `doc/release_notes.rst`, and the views it hands
over in `doc/integration.rst` (Views and corners).

| level | `make signoff` | `signoff run --release` | own checks |
|---|---|---|---|
| `nap_port` | SIGNOFF PASS (28 checks) | SIGNOFF PASS, nothing open | scan shift, check-targets and clock reports pass |
| `nap_top` | SIGNOFF FAIL: electrical and clocks open under their rows, record failed on the power figure (see below) | SIGNOFF FAIL: 28 passed; electrical (3 slew pins) and clocks (register clock slew) fail under the release bars, record passes | check-targets, flat timing and clock reports fail on the misses below; scan shift passes |
| both | | | reset-sim passes; views built; flat timing fails on noc_clk insertion only |

The partition passed every check under the limits of that time, whose
size check planned 75,000 cells; against the specification's 26,000 its
size is open. The top and the block as a whole are not signed off.

Known limits of this release:

- The register files have a typical view only (derated 10%), so every
  figure that rests on them, the top's power and IR drop among them, is an
  estimate.
- Credit flits take 1.9% of the links in the two-way workload, over the
  plan's 1%.
- The static IR-drop limit is split between the block's two levels, so
  none is left for the chip.
- The partition synthesizes 75,267 cells against the specification's
  26,000, and the block holds about 313,000 before scan, tree and hold
  cells against its 122,000. Most of the partition is storage that the
  rates need, with `RX_DEPTH` at its floor of 8 (the plan, Partition
  size). No logic is added or cut to reach the figure, so the size stays
  open.

