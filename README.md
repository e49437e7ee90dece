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

![nap_top routed: four partitions on the south, buffer slices and tables in the band, 616.7 x 196.3 um (run top_route_4)](doc/images/nap_top_route.png)

The design is **not signed off**. Both levels were routed again to GDS in
this pass (runs `port_route_3` and `top_route_4`, RTL of c9517f6, flow and
constraints up to 9ee6e09 as each record states). The partition's sign-off
run fails on shift hold (up to -6.1 ps at FF on 16 endpoints) and on slew
(22 pins up to 342 ps); the top's passes sdc, exceptions, constrained and
crossings for the first time and fails on the register side's shift clock
branch, a scan-only crossing, capacitance left by its ECO, and the
partition's verdict. Every miss stands in `signoff/pending` and under Open
below.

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
- a bank index written without a size cast, which Yosys read as no bank;
- the top's divider without its clk_div4 gate, which drove nothing once the
  fabric ports were timed on noc_clk (parameter `DIV4` of `nap_clkdiv`,
  commit c9517f6); the partition's gate is now
  `u_clkdiv.g_div4.u_gate_div4`.

## Targets and results

Figures come from the runs named: `port_route_3` and `top_route_4` on RTL
c9517f6 with the flow and constraints their records name, `flat_3` on those
two layouts, and earlier runs where stated. Timing is at SS with 5% derates
and the specification's uncertainty; sign-off figures are from `signoff run`.

| target | specification | result | run |
|---|---|---|---|
| link rate, workload | 995 flits per 1000 cycles, tx and rx | 1000 tx, 1000 rx | `port_route_3` (sign-off bench) |
| short packets | 500 / 750 / 1000 for 1 / 2 / 3 payload flits | 500 / 750 / 1000 | `short_rate_1` |
| read latency | at most 6 clk_div2 cycles after the bank slot | 4 on every read of the bench | bench-disable-race build |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches (partition) | `port_route_3` |
| mutants | 85% of all, 70% of control | partition 27 of 30, 19 of 20; top passes | `port_route_3`, `top_route_4` |
| credit-flit share, two-way traffic | well under 1% (plan) | 1.9% (open) | `bench_1` |
| partition setup | no negative slack | +26.0 ps at SS | `port_route_3` |
| partition hold | no negative slack | func passes at SS, TT and FF (+1.3 ps at FF); shift -1.6 / -3.6 / -6.1 ps at SS / TT / FF on 2 / 3 / 16 endpoints (open) | `port_route_3` |
| partition slew | Liberty and SDC limits | 22 pins over 320 ps, worst 342 ps at SS (open) | `port_route_3` |
| partition size | 75,000 cells planned | 75,267 synthesized | `port_route_3` |
| partition utilization | 62% as placement starts | 62.32% (core 142.8 x 125.6 um) | `port_route_3` |
| partition die | at most 18,600 um2 | 18,510 um2 (144.936 x 127.710 um) | `port_route_3` |
| top die | at most 121,500 um2 | 121,048 um2 (616.680 x 196.290 um) | `top_route_4` |
| channels | at most 10 um | 8.0 um | `top_route_4` |
| SLVT share | at most 35% | partition 6.41%, top 10.75% | `port_route_3`, `top_route_4` |
| insertion, partition alone | (within the top's budget of 380 ps) | 385.2 / 376.0 / 342.4 ps (noc_clk / clk_div2 / clk_div4) from its pin | `port_route_3` |
| insertion from the top pin | 595 ps noc_clk, 714 ps divided | top registers 576.5 / 638.4 ps (noc_clk / clk_div2); over the whole hierarchy 637.1 ps on partition noc_clk registers (open) | `top_route_4`, `flat_3` |
| skew within a partition | 80 ps | 73.1 ps over all register clock pins, 56.3 ps on the worst path | `port_route_3` |
| skew across the hierarchy | 100 ps | top registers 80.0 / 79.9 ps (all / worst path) in func, 303.9 / 301.7 ps in shift (open); whole hierarchy 129.1 / 113.6 ps in func (open) | `top_route_4`, `flat_3` |
| clock slew | 60 ps at TT (kit), built for SS | partition 36.0 ps at SS; top register side 146.8 ps at SS, 142.4 ps at TT on 6 pins (open) | `port_route_3`, `top_route_4` |
| static IR drop | 1.5% a level | partition 0.41% (VDD), 0.48% (VSS); top passes | `port_route_3`, `top_route_4` |
| DRC, LVS, antenna | as a stock block | drc and lvs pass at both levels; 0 routing violations, no antenna violation | `port_route_3`, `top_route_4` |
| dividers in phase, four-state reset | shown in Icarus | pass (netlists of `port_route_3` and `top_route_4`) | `reset_sim_3` |
| scan shift | every chain | partition 16 of 16, top 72 of 72 on the routed netlists | `port_route_3`, `top_route_4` |
| flat timing | no negative slack | hold +11.5 ps at SS, -0.9 ps at FF; setup -95.7 ps on 3 clk_div2 endpoints; shift not reported (open) | `flat_3` |
| views against flat timing | within 10 ps on crossing paths | within 4 ps on the 54 worst crossing paths at SS and FF | `views_flat_1` |
| sign-off | SIGNOFF PASS | partition SIGNOFF FAIL (slack, electrical); top SIGNOFF FAIL (below) | `port_route_3`, `top_route_4` |

The top's sign-off run (`top_route_4`) passed lock, placement, size,
structure, design, grid, equiv, parasitics, corners, crossings, power, rtl,
lvs, routing, coverage, macros, bench, ir, gatesim and constrained; sdc and
exceptions failed only on pending rows that no longer match a miss (the
fabric constraints are now accepted), and those rows are removed. Open:
slack, electrical, clocks and levels, each in `signoff/pending`.

## Closed and open

Closed in this pass (each with its run):

- The partition's divider gate slew (65.9 ps before): a root buffer at the
  clock pin; registers 36.0 ps at SS (`port_route_3`).
- The partition's functional hold at every corner, with the global route's
  hold margin derived from data (`port_hold_margin_1`).
- The views against flat timing: flat timing now reads the nets that cross
  a partition pin, and the views carry early arcs, the trunk's clock slew
  and derated, slew-tabled checks (`views_flat_1`); flat hold at SS went
  from -110.6 ps to +11.5 ps.
- The top's fabric constraints: timed on noc_clk with 4/3-cycle multicycles,
  proved by a bench assertion (`tb/nap_fabric_phase.sv`); sign-off's sdc and
  exceptions checks accept them. The old output multicycles had matched no
  path only in sign-off's count, whose path search with a clock-only
  `-from` and a `-through` found nothing once arrivals were current.
- The top's functional clock tree: a clk_div2 spine, lockups within the
  limit; insertion 576.5 ps (noc_clk) and skew 80.0 ps among the top's
  registers (`top_route_4`).
- The top divider's unused clk_div4 gate is gone (RTL).
- The ECO stage is in the chain to GDS at both levels and routes in the
  session that makes its edits; it routed the top clean.
- Flat timing runs func and shift at SS, TT and FF and finds the register
  clock multiplexer's select pins by cell function.
- The scan chains end by their ports.

Open, each with its figure and cause:

- Partition shift hold (-6.1 ps at FF on 16 endpoints, scan input to
  `u_tbl_ctl.tbl_rd_addr[2]`) and slew (22 pins, up to 342 ps): the ECO
  lists and would mend them, but its detailed route on the partition
  stopped on DRT-1231 at an untouched scan-enable pin, twice, and the final
  stage ran on the routed database by hand (`port_route_3`).
- The register side in shift: its clock multiplexer's noc_clk select gate
  stood near the band centre and drove 300 um to the multiplexer, giving
  1.65 ns of slew there, 146.8 ps at the register side's clock pins, shift
  skew of 303.9 ps and shift hold of -203 ps. The tree stage now places the
  gate beside the multiplexer; that change has run through the tree and
  global route only (`top_route_4`).
- A scan-only crossing from noc_clk lockups into the register side's scan
  inputs misses setup by 330 ps in func, since the chains now walk the
  register side first and nothing bounds noc_clk to cfg_clk.
- The top's ECO left 87 pins over the capacitance limit (its slew repair
  timed new buffers without their wires).
- Insertion over the whole hierarchy: partition noc_clk registers reach
  637.1 ps from the top pin, the trunk's middle repeaters having made the
  pin arrival later than the plan's 220 ps; skew over the hierarchy 129.1 ps
  in flat timing (`flat_3`).
- Flat timing in shift ends without a report after the first select pin;
  flat setup reads -95.7 ps on 3 clk_div2 endpoints that sign-off's view
  session passes.
- `make signoff` was not run in one piece; from the stage times it would
  take about 4.5 hours (`top_route_4`), and release 1.0 waits for it.
- Credit flits take 1.9% of the links in the workload, over the plan's 1%.
- The register files have a typical view only (derated 10%), so every
  figure that rests on them is an estimate.
- `scripts/clock_report.tcl` repeats the arrival and skew loops of
  `scripts/check_targets.tcl`.
