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

![nap_top routed: four partitions on the south, buffer slices and tables in the band, 616.7 x 196.3 um (run top_route_5)](doc/images/nap_top_route.png)

The design is **not signed off**. The partition's own sign-off run passes:
`signoff run signoff/nap_port.toml` gives SIGNOFF PASS on `port_route_4`
(commit 82584a3 records it). The top does not pass. On `top_route_5` the top's sign-off run
passes slack in every mode and corner, placement, drc, lvs and the rest, and
fails on slew at 10 pins (up to 337 ps against 320) and on clock slew at the
register side; the design's hierarchy insertion and skew (flat timing) miss
as well. Every miss stands in `signoff/pending` and under Open below. Both
layouts come from one pass in which the flow's stages were changed while it
ran, so the databases are not yet what one `make signoff` from a clean
checkout gives; the run records say which commit built which stage.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, clocks and slots, partition-to-top timing, resets, derived sizes and margins, floorplan, clock trees, scan chains |
| `doc/interface.rst` | everything seen at the ports and registers: link protocol, flit formats, credits, AXI4-Stream rules, register map, resets |
| `doc/design_review.rst` | the review table with the test or run that covers each row |
| `doc/integration.rst` | notes for the chip team: outline, pins, power, clocks, resets, register handshake, scan, views, known limits |
| `doc/models.rst` | the Murphi models of the link protocol and the table pipeline |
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
| `make eco-nap_port`, `eco-nap_top` | the ECO stage on the routed database, part of the chain to GDS: hold lists of every corner and mode on the extracted wires, then delay cells in front of the listed endpoints, routed in the same session |
| `make bench-disable-race` | the bench with two checkers bound inside the design: read latency, and the fabric registers' clock phase behind the top's fabric multicycles |

Every stage saves its database under `build/<level>/`, and the next stage
starts from it. `make views` gathers the hand-off views. Stages run on 4
threads and detailed routing on 12 (`ROUTE_THREADS` in the Makefile); a
route repeats exactly only at the same count. The partition's detailed
route is the longest serial step.

## RTL freeze and changes since

The RTL was frozen at f69845a. The changes since, each for a report, a
review finding or a failing test (commits 9eab1e1 and 5418118):

- register arrays packed and two state registers kept in their coding, so
  that sign-off `rtl` matches every register (1,030 were unproved; it now
  passes);
- table requests masked with the datapath enable, and the enable held while
  the table owes a result to a gated requester (review C1; `make
  bench-disable-race` and the bench's `disable_race` run pass);
- a clk_div2 read register (`rd_data_q`) after the read multiplexers, so a
  read reaches the partition 4 clk_div2 cycles after its bank slot (bound 6),
  for the top's setup miss of -281 ps;
- per-port and per-bank one-hot select registers in each slice, kept apart
  in synthesis;
- the dividers hold their gates open in reset (review C6), so a long NoC
  reset clocks and resets every domain;
- a bank index written without a size cast, which Yosys read as no bank;
- the top's divider without its clk_div4 gate, which drove nothing once the
  fabric ports were timed on noc_clk (parameter `DIV4` of `nap_clkdiv`,
  commit c9517f6); the partition's gate is now
  `u_clkdiv.g_div4.u_gate_div4`.

## Targets and results

Figures come from the runs named: `port_route_4` and `top_route_5` on RTL
c9517f6 with the flow their records name (commits f652f2f to 82584a3),
`flat_4` on those two layouts, and earlier runs where stated. Timing is at
SS with 5% derates and the specification's uncertainty; sign-off figures
are from `signoff run`.

| target | specification | result | run |
|---|---|---|---|
| link rate, workload | 995 flits per 1000 cycles, tx and rx | 1000 tx, 1000 rx | `port_route_4` (sign-off bench) |
| short packets | 500 / 750 / 1000 for 1 / 2 / 3 payload flits | 500 / 750 / 1000 | `short_rate_1` |
| read latency | at most 6 clk_div2 cycles after the bank slot | 4 on every read of the bench | bench-disable-race build |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches (partition) | `port_route_4` |
| mutants | 85% of all, 70% of control | partition 90% and 95%; top passes | `port_route_4`, `top_route_5` |
| credit-flit share, two-way traffic | well under 1% (plan) | 1.9% (open) | `port_route_4` (sign-off bench) |
| partition setup and hold | no negative slack | setup +34.9 ps, hold +4.8 ps (worst over func and shift, SS, TT and FF) | `port_route_4` |
| partition slew, capacitance | Liberty and SDC limits | pass | `port_route_4` |
| top setup and hold | no negative slack | pass in func and shift at SS, TT and FF | `top_route_5` |
| top slew | Liberty and SDC limits | 10 pins over 320 ps, worst 337.3 ps (open) | `top_route_5` |
| partition size | 75,000 cells planned | 75,267 synthesized | `port_route_4` |
| partition utilization | 62% as placement starts | 62.32% (core 142.8 x 125.6 um) | `port_route_4` |
| partition die | at most 18,600 um2 | 18,510 um2 (144.936 x 127.710 um) | `port_route_4` |
| top die | at most 121,500 um2 | 121,048 um2 (616.680 x 196.290 um) | `top_route_5` |
| channels | at most 10 um | 8.0 um | `top_route_5` |
| SLVT share | at most 35% | partition 6.40%, top 12.07% | `port_route_4`, `top_route_5` |
| insertion, partition alone | (the plan's budget: 340 ps mean, 380 ps latest) | 387.0 / 377.6 / 339.1 ps latest (noc_clk / clk_div2 / clk_div4), 335.0 ps mean (noc_clk) from its pin (open against the plan) | `port_route_4` |
| insertion from the top pin | 595 ps noc_clk, 714 ps divided | top registers 576.1 / 642.3 ps (noc_clk / clk_div2); over the whole hierarchy 634.8 ps on partition noc_clk registers (open) | `top_route_5`, `flat_4` |
| skew within a partition | 80 ps | 73.5 ps over all register clock pins, 55.9 ps on the worst path | `port_route_4` |
| skew across the hierarchy | 100 ps | top registers 88.5 / 72.8 ps (all / worst path) in func, 94.6 / 80.5 ps in shift; whole hierarchy 105.8 ps in func and 112.4 ps in shift over all registers (open), 91.6 ps on the worst shift path | `top_route_5`, `flat_4` |
| clock slew | 60 ps at TT (kit), built for SS | partition 36.2 ps at SS; top register side 176.4 ps at SS (open) | `port_route_4`, `top_route_5` |
| static IR drop | 1.5% a level | partition 0.48%; top passes | `port_route_4`, `top_route_5` |
| DRC, LVS, antenna | as a stock block | drc and lvs pass at both levels; 0 routing violations | `port_route_4`, `top_route_5` |
| dividers in phase, four-state reset | shown in Icarus | pass | `reset_sim_3`, run again in this pass on the same synthesized netlists |
| scan shift | every chain | partition 16 of 16, top 72 of 72 on the routed netlists | `port_route_4`, `top_route_5` |
| flat timing | no negative slack, every endpoint constrained | every slack passes in func and shift at SS, TT and FF (worst hold +5.0 ps at FF); 2,960 endpoints unconstrained in func at TT and FF (open, not traced) | `flat_4` |
| ECO timer against sign-off | within 1 ps | equal on the failing and 50 worst endpoints of each mode at FF, both levels | `eco_correlation_1` |
| sign-off | SIGNOFF PASS | partition SIGNOFF PASS; top SIGNOFF FAIL in its whole run, which still listed the previous rows; with the rows brought up to date slack and levels pass and only electrical (slew) and clocks (clock slew) stay open | `port_route_4`, `top_route_5` |

## Closed and open

Closed in this pass (each with its run):

- The flow's timers against sign-off's. The kit's clock gates carry a
  condition on their clock arcs under which OpenSTA passes no edge once
  ENA or SE is held at 1, so every divided and gated register went
  untimed in the flow's shift sessions. The flow now reads copies of the
  sequential views without it, byte-equal to sign-off's, and the ECO's
  hold figures equal sign-off's (`eco_correlation_1`).
- Partition shift hold and slew: global route repairs hold in a shift
  session too, with 15 ps more on the scan inputs, and slew with a 15%
  margin (`port_hold_margin_2`); the ECO listed 106 shift endpoints at FF
  and mended them. `port_route_4` is SIGNOFF PASS.
- The partition ECO's route: it now routes only the edited nets, records
  an instance the router stops on (DRT-1231) and runs again with its nets
  routed too; the fourth attempt routed clean (`port_route_4`).
- The top's scan crossing (-330 ps): the chains reach the register side
  from clk_div2 flops and leave it to them, and the stitch fails on any
  noc_clk to register clock step.
- The top's shift branch: with the select gate beside the multiplexer,
  shift hold passes and shift skew is 94.6 / 80.5 ps (was 303.9 / 301.7).
- The 1.65 ns slew at `_16733_/B`: it was the scan_mode net, unbuffered
  under case analysis; the top now buffers its test controls and frees
  them for slew repair.
- The flat clk_div2 setup miss of -95.7 ps: real, and sign-off read it too;
  the ECO's slew repair had used HB1xp67 delay cells as wire repeaters on
  the register bus. The ECO keeps the level's barred cells barred.
- The ECO's capacitance misses: gone with the same change.
- Top functional hold at FF: passes, with a 10 ps ECO margin taken from the
  residual and a second ECO round; the ECO keeps global route's hold cells
  (its slew repair had swapped an HB4xp67 for a BUFx2).
- The trunk arms: the partition clock pins now arrive within 6 ps of each
  other over the hierarchy (about 30 ps in `flat_3`), by a pad at global
  route on the early pins.
- Flat timing in shift: the sessions hold the test controls as the SDC
  does and run to their reports at SS, TT and FF.

Open, each with its figure and cause:

- Top slew: 10 pins up to 337.3 ps at SS, weak top cells driving partition
  input pins that neither slew repair mended (`top_route_5`).
- Top clock slew on the register side: 176.4 ps at SS at the reset
  controller's cfg_clk synchroniser, which stands at the band centre, 90 um
  from the register port's clock tree (`top_route_5`).
- Insertion over the hierarchy: 634.8 ps against 595 ps, the partition's
  own latest register at 387 ps and its pin at 247 ps; the plan's budget of
  220 + 380 ps does not leave the 15 ps it names.
- Skew over the hierarchy: 105.8 ps in func and 112.4 ps in shift over all
  registers, the top's own clk_div2 leaves reaching 642.3 ps against the
  partitions' earliest at 536.5 ps (`flat_4`).
- The pass did not run as one `make`: stages were changed while later ones
  ran, the partition ECO's last two attempts were started by hand, and the
  top was built against the previous partition's views. One `make signoff`
  from a clean checkout has still to be run; from the stage times it takes
  about five hours.
- Credit flits take 1.9% of the links in the workload, over the plan's 1%.
- The register files have a typical view only (derated 10%), so every
  figure that rests on them is an estimate.
- `scripts/clock_report.tcl` repeats the arrival and skew loops of
  `scripts/check_targets.tcl`.
