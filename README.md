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

![nap_top routed: four partitions on the south, buffer slices and tables in the band, 583.6 x 189.0 um (run top_route_2)](doc/images/nap_top_route.png)

The design is **not signed off**. Both levels have been taken through
scan, clock tree and routing to GDS in a first full pass, and `signoff` has
been run on them; the misses stand in `signoff/pending` and under Open
below. The RTL is frozen (see RTL freeze).

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, clocks and slots, partition-to-top timing, resets, derived sizes and margins, floorplan, clock trees, scan chains |
| `doc/interface.rst` | everything seen at the ports and registers: link protocol, flit formats, credits, AXI4-Stream rules, register map, resets |
| `doc/design_review.rst` | the review table with the test or run that covers each row |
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
for `make model`.

| target | what it builds or runs |
|---|---|
| `make rtl`, `bench`, `model` | lint of both levels; the twelve bench runs through `signoff`; the Murphi runs (about 10 minutes, outside CI) |
| `make synth`, `floorplan`, `place` | both levels |
| per level | `synth-`, `floorplan-`, `pdn-`, `scan-`, `place-`, `stitch-`, `cts-`, `grt-`, `route-`, `gds-nap_port` and the same for `nap_top` |
| `make abstract-nap_port` | the partition's hand-off views for the top: LEF and Liberty at SS, TT and FF, one corner a session, from the routed database and its SPEF |
| `make signoff` | every level to GDS, `signoff run` on `nap_port` then `nap_top`, then the own checks below; it fails if any step fails |
| `make reset-sim` | four-state Icarus simulation of both synthesized levels through reset |
| `make scan-sim-nap_port`, `scan-sim-nap_top` | a pattern shifted through every scan chain of the routed netlists |
| `make check-targets-nap_port`, `check-targets-nap_top` | insertion, skew, clock slew, SLVT share, channels and routed utilization in both modes |
| `make flat-timing` | both routed netlists with their SPEF in one OpenSTA session per corner and mode |
| `make eco-nap_port`, `eco-nap_top` | the ECO stage on the routed database (not in the chain to GDS yet, see Open) |

Every stage saves its database under `build/<level>/`, and the next stage
starts from it. The hand-off views are `build/nap_port/6_final.{gds,v,spef,def}`,
`build/nap_top/views/nap_port{.lef,_slow.lib,_typical.lib,_fast.lib}`, the
top's `build/nap_top/6_final.{gds,v,spef}` and the SDCs in `sdc/`.

## RTL freeze

The RTL is frozen at commit f69845a. The partition's RTL has not changed
since 17c8dac; f69845a gave the buffer slices registered slot selects,
because the routed top missed setup by 312 ps on paths from the divider's
slot counter (`runs/top_route_1`). From here on an RTL change needs a reason
from a report, a review or a failing test. Three are called for already:

- packed arrays for the registers that Yosys maps as memories, so that the
  netlist's register names match the RTL (sign-off `rtl` on the partition,
  `runs/port_route_1`);
- table requests gated by the datapath enable, for the disable race that
  `make bench-disable-race` shows;
- a register stage on the read crossbar, or a floorplan that shortens it,
  for the top's read paths into the partitions (`runs/top_route_2`).

## Targets and results

Figures come from the runs named: the partition's on the RTL of 17c8dac
(unchanged since), the top's on the RTL of f69845a, each with the flow of
the commit that adds its record. Timing is at SS with 5% derates and the
specification's uncertainty; sign-off figures are from `signoff run`. The
routed partition picture is `doc/images/nap_port_route.png`.

| target | specification | result | run |
|---|---|---|---|
| link rate, workload | 995 flits per 1000 cycles, tx and rx | 1000 tx, 1000 rx | `bench_1` |
| short packets | 500 / 750 / 1000 for 1 / 2 / 3 payload flits (`plan.rst`) | 500 / 750 / 1000 | `short_rate_1` |
| three sources into one queue | 940 (review R1) | 963 | `bench_1` |
| coverage | 90% of lines and branches | 100% (1,302 lines, 563 branches) | `bench_3` |
| mutants | 26 of 30, 14 of 20 in control | top draw 26 of 30, 18 of 20; partition draw 28 of 30, 19 of 20 | `bench_3`, `port_route_1` |
| credit-flit share, two-way traffic | well under 1% (plan) | 1.9% (open) | `bench_1` |
| setup, partition | no negative slack | +35.8 / +174.9 / +243.0 ps at SS / TT / FF in func, +4.39 ns and more in shift | `port_route_1` |
| hold, partition | no negative slack | func +2.5 / +2.1 / -8.0 ps, shift -4.4 / -7.0 / -8.0 ps at SS / TT / FF (open) | `port_route_1` |
| setup and hold, top | no negative slack | setup -281.0 ps, hold -23.9 ps at SS after extraction (open) | `top_route_2` |
| flat timing, both levels | no negative slack | setup -283.8 ps, hold -104.3 ps at SS; fabric paths +340.0 ps (open) | `flat_1` |
| DRC, LVS, antenna | as a stock block | partition and top: drc and lvs pass (no LVS deck: metal traced to pins; drc on the windows the command draws), no antenna violation, 0 routing violations | `port_route_1`, `top_route_1` |
| partition cells | about 26,000 | 74,604 synthesized at `RX_DEPTH` 8, the minimum; 81,681 routed | `port_place_1`, `port_route_1` |
| partition utilization | 62% | 62.07% at sizing (core 134.5 x 118.3 um, die 136.7 x 120.4 um); 75.95% routed | `port_place_1`, `port_route_1` |
| channels between partitions | at most 10 um | 8.0 um | `top_route_2` |
| SLVT share | at most 35% of cells | partition 3.67%, top 12.66% | `port_route_1`, `top_route_2` |
| routing layers | M1-M6 partition, M1-M7 top | routed on M2-M6 and M2-M7 | `port_route_1`, `top_route_2` |
| insertion delay | 595 ps noc_clk, 714 ps divided, from the top pin | partition alone 456.0 / 464.1 / 401.7 ps from its pin; top registers 890.8 / 801.3 ps (open) | `port_route_1`, `top_route_2` |
| skew | 80 ps in a partition, 100 ps across | partition 98.3 ps over all clocks, 84.5 ps worst path; top 216.1 ps and 176.5 ps (open) | `port_route_1`, `top_route_2` |
| clock slew | kit: 60 ps at register clock pins (TT); built for SS | partition 54.6 ps at SS, 29.5 ps at TT; top 365.2 ps at SS on lockup latches (open) | `port_route_1`, `top_route_2` |
| static IR drop | 3% a rail, 1.5% a level | partition 0.50% (3.5 mV), top 0.75% (5.3 mV), 1.25% together | `port_route_1`, `top_route_2` |
| dividers in phase, four-state reset | shown in Icarus | five dividers in phase, control outputs known from cycle 22 | `reset_sim_1` |
| scan shift | every chain | partition 16 of 16; top 72 of 72 on the routed netlist | `scan_sim_1`, `top_route_2` |
| sign-off | SIGNOFF PASS | partition SIGNOFF OPEN (rtl, slack, electrical pending); top SIGNOFF FAIL in its full run (crossings, slack, clocks, electrical, constrained; levels open), whose misses now stand in `signoff/pending` | `port_route_1`, `top_route_2` |
| DRC, LVS of the top | as a stock block | drc passes (225 of 1,121 windows), lvs passes with the register files as LEF black boxes | `top_route_2` |

## Closed and open

Closed: the specification and interface, the design review table, the
Murphi models, the RTL at full size, the bench (twelve runs, 100% line and
branch coverage, both mutant draws over their bars), scan stitching by
location with lockup latches at both levels, both clock trees (the divider
gates fixed at the partition root, an H trunk at the top), both levels
routed to GDS with no routing violation, the partition's hand-off views,
and the project's own checks (reset simulation, scan shift, target checks,
flat timing), each seen to fail on a bad input. The partition's sign-off run
is OPEN: every failure stands in `signoff/pending`.

Open, each with its figure:

- Top timing: setup -281 ps at SS on 872 endpoints, from each slice's slot
  register through its select tree and across the band into the partitions;
  hold -23.9 ps at SS from the partitions into the slices (hold is repaired
  at FF only); in shift, hold -493 ps on the register side, whose tree
  through the clock mux is about 500 ps shorter than the rest
  (`runs/top_route_2`). Flat timing reads setup -283.8 ps and hold down to
  -104.3 ps at SS.
- Top clocks: insertion 890.8 ps (noc_clk) and 801.3 ps (clk_div2) from the
  top pin, against 595 and 714 ps; skew 216.1 ps over all top registers;
  365 ps of slew on the clock pins of the top's lockup latches.
- The top's fabric ports: the partition view carries no checks for the
  partition's own clk_div4, so at the top 2,436 fabric endpoints are
  unconstrained and the command lists 2,439 crossings from them. They are
  timed at the partition level and in flat timing.
- Partition hold misses of up to 8 ps at FF and 4.4 ps at SS in shift, and
  one slew of 337.8 ps against 320 ps, after extraction. The ECO stage
  (`make eco-nap_port`) is written, but its hold session on OpenRCX
  parasitics saw 13,962 endpoints under its 15 ps margin against the 75
  that sign-off reports, and was stopped; it is not in the flow's chain.
- Partition sign-off `rtl`: 1,030 registers unproved, because Yosys names
  the registers of memory-style arrays `slot_count[0][k]`. `equiv` and
  `gatesim` pass on the final netlist.
- Partition skew: 98.3 ps over all clocks and 84.5 ps on the worst path,
  against 80 ps.
- A beat taken at the clk_div4 edge where a port disable takes effect loses
  its entry's credits, and the packet is never sent: `make
  bench-disable-race` fails (`signoff/pending`).
- The partition is 74,604 cells against the planned 26,000, so the planned
  size is corrected. The locked size limits (52,000 and 36,000 cells) are
  twice the specification's 26,000 and 18,000.
- Credit flits take 1.9% of the links in the workload, over the plan's 1%.
- Packets of 3 to 8 flits on mixed VCs reach 778 to 959 of their fabric
  limit in the receive unit bench, because reading waits for a packet's
  first bank.
- The register files have a typical view only (derated 10%), so every
  figure that rests on them is an estimate.
- Icarus 13 does not elaborate the RTL (`nap_link_rx`, `nap_rst_ctl`,
  `nap_top`), so the reset simulation runs on the synthesized netlists.
