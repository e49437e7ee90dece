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

![nap_top routed: four partitions on the south, buffer slices and tables in the band, 616.7 x 196.3 um (run top_route_3)](doc/images/nap_top_route.png)

The design is **not signed off**. Both levels were routed again to GDS
after the closure changes (runs `port_route_2` and `top_route_3`, flow and
RTL of commit 91fb165). The partition's sign-off run fails only on hold
misses of up to 7.1 ps; the top's results are under Targets and results.
Every miss stands in `signoff/pending` and under Open below.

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
threads and detailed routing on 8 (`ROUTE_THREADS` in the Makefile); a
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
- a bank index written without a size cast, which Yosys read as no bank.

## Targets and results

Figures come from the runs named, on the RTL and flow of commit 91fb165
unless the run record says otherwise. Timing is at SS with 5% derates and
the specification's uncertainty; sign-off figures are from `signoff run`.

| target | specification | result | run |
|---|---|---|---|
| link rate, workload | 995 flits per 1000 cycles, tx and rx | 1000 tx, 1000 rx | `port_route_2` (sign-off bench) |
| short packets | 500 / 750 / 1000 for 1 / 2 / 3 payload flits | 500 / 750 / 1000 | `short_rate_1` |
| read latency | at most 6 clk_div2 cycles after the bank slot | 4 on every read of the bench | bench-disable-race build |
| coverage | 90% of lines and branches | 100% (1,324 lines, 565 branches) | `port_route_2` |
| mutants | 85% of all, 70% of control | partition draw 27 of 30, 19 of 20; top draw passes | `port_route_2`, CI |
| credit-flit share, two-way traffic | well under 1% (plan) | 1.9% (open) | `bench_1` |
| partition setup | no negative slack | +50.0 ps at SS | `port_route_2` |
| partition hold | no negative slack | func -3.5 / -0.4 / -5.1 ps, shift -3.5 / -6.0 / -7.1 ps at SS / TT / FF on 1 to 53 endpoints (open) | `port_route_2` |
| partition size | 75,000 cells planned | 75,267 synthesized | `port_route_2` |
| partition utilization | 62% as placement starts | 62.32% (core 142.8 x 125.6 um), 69% routed | `port_route_2` |
| partition die | at most 18,600 um2 | 18,510 um2 (144.936 x 127.710 um) | `port_route_2` |
| top die | at most 121,500 um2 | 121,048 um2 (616.680 x 196.290 um) | `top_route_3` |
| channels | at most 10 um | 8.0 um | `top_route_3` |
| SLVT share | at most 35% | partition 6.18%, top 9.85% | `port_route_2`, `top_route_3` |
| insertion, partition alone | (within the top's budget of 380 ps) | 363.2 / 365.0 / 333.5 ps (noc_clk / clk_div2 / clk_div4) from its pin | `port_route_2` |
| insertion from the top pin | 595 ps noc_clk, 714 ps divided | noc_clk 615.6 ps on the top's lockup latches, 560.7 ps mean of the top's noc_clk registers (open); clk_div2 650.7 ps | `top_route_3` |
| skew within a partition | 80 ps | 59.2 ps over all register clock pins, 53.1 ps on the worst path | `port_route_2` |
| skew across the hierarchy | 100 ps | top registers 104.6 ps over all clock pins, 68.5 ps on the worst path in func; 169.5 and 133.0 ps in shift (open) | `top_route_3` |
| clock slew | 60 ps at TT (kit), built for SS | partition registers 29.6 ps at TT, 34.1 ps at SS; the partition's divider gate 65.9 ps at SS (open); top register side 123.7 ps at SS (open) | `port_route_2`, `top_route_3` |
| static IR drop | 1.5% a level | partition 0.40% (2.8 mV) | `port_route_2` |
| DRC, LVS, antenna | as a stock block | partition: drc and lvs pass (no LVS deck: metal traced to pins), 0 routing violations, no antenna violation; top: 0 routing violations, no antenna pin violation; sign-off drc and lvs in the top run below | `port_route_2`, `top_route_3` |
| dividers in phase, four-state reset | shown in Icarus | pass, on the netlists of `port_route_2` and `top_route_3` | `reset_sim_2` |
| scan shift | every chain | partition 16 of 16 (16,273 flops, 57 lockups); top 72 of 72 chains on the routed netlists (8 top chains, 3,475 flops, 13 lockups) | `port_route_2`, `top_route_3` |
| flat timing | no negative slack | setup +63.9 ps, hold -110.6 ps on 448 top clk_div2 endpoints at SS in func; shift not measured (open) | `flat_2` |
| sign-off | SIGNOFF PASS | partition SIGNOFF FAIL on slack only (hold, above); top SIGNOFF FAIL (below the table) | `port_route_2`, `top_route_3` |

The top's sign-off run (`top_route_3`, SIGNOFF FAIL) passed lock, size,
placement, structure, design, equiv, grid, parasitics, corners, lvs, rtl,
bench, power (207.6 mW), coverage, routing, macros, gatesim, ir, mutants,
drc and goals. Setup passes (+63.9 ps at SS). Open: hold (-21.1 ps at SS in
func, -92.6 ps in shift on the register side), clock slew (119.4 ps at TT
on 6 register-side pins), slew (448 pins, worst 1.755 ns on the register
clock multiplexer's select gates) and levels (the partition fails on hold).
Crossings and constrained failed only on pending rows that no longer match
a miss (the fabric ports now have arcs, and no chain ends on the register
side); those rows are removed. Sdc and exceptions failed on the fabric
constraints (Open).

## Closed and open

Closed in this pass: the partition outline at the specification's
utilization and die goal, the partition's rtl proof, slew, skew and
insertion, the fabric ports' constraints at the top through the partition
view, the top's read crossbar timing, the disable race and the long-reset
fault, the ECO sessions' timing (they now read their extracted wires), the
hand-off views with their LEF check, the clock reports and the integration
notes.

Open, each with its figure and cause:

- Partition hold: up to -7.1 ps at FF in shift on 53 endpoints (the scan
  input of `u_tbl_ctl.rd_data_mid`) and -5.1 ps at FF in func on 7. Global
  route repaired hold at both corners; the extracted layout reads a few ps
  worse. The ECO stage mends them on the extracted database, but its
  detailed route failed twice (a lost port pin, then 911,022 violations), so
  it is not in the chain to GDS (`runs/port_route_2.rst`).
- The partition's divider gate sees 65.9 ps of clock slew at SS from the
  port's BUFx2 driving cell of the partition SDC.
- Top insertion: the top's lockup latches on noc_clk read 615.6 ps,
  since a latch opens on the falling edge, which arrives about 55 ps after
  the rising edge at the end of the top's long delayed branch.
- Top fabric constraints: the partition view times its fabric ports from
  its noc_clk pin, and the top gives clk_div4 the partitions' pin arrival
  plus their fabric registers' insertion as a source latency. Sign-off
  refuses a source latency on a generated clock, measures the fabric
  budgets 50.6 ps off against its own mean arrival, and finds no path for
  the two output multicycles; the two input multicycles have no proof or
  assertion yet. Flat timing times these ports on the registers themselves.
- Top hold and slew: hold -21.1 ps at SS in func on 49 endpoints and
  -92.6 ps in shift on the register side; the register clock multiplexer's
  select gates see 1.755 ns of slew, because the shift tap added after the
  tree drives their 300 um net with one BUFx4, and 6 register-side clock
  pins read 119.4 ps at TT.
- Top skew and clock slew: 104.6 ps over all top registers in func and
  169.5 ps in shift (the register side's shift branch came out late), and
  123.7 ps of slew on the register side's clock pins at SS
  (`runs/top_route_3.rst`).
- Flat timing: hold -110.6 ps at SS on 448 endpoints from the partitions
  into the top's clk_div2 registers, which are clocked up to 133 ps after
  the launching partition registers; the shift figures are not measured
  (`runs/flat_2.rst`).
- Credit flits take 1.9% of the links in the workload, over the plan's 1%.
- Release 1.0 has not been made: it needs one full `make signoff` from a
  clean checkout, which takes longer than this pass allowed.
- The register files have a typical view only (derated 10%), so every
  figure that rests on them is an estimate.
- `scripts/clock_report.tcl` repeats the arrival and skew loops of
  `scripts/check_targets.tcl`, a candidate for one shared file.
