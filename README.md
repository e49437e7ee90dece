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

![nap_top placed: four partitions on the south, buffer slices and tables in the band above (run top_place_2)](doc/images/nap_top_place.png)

The design is **not signed off**: both levels are synthesized at full size
and placed on their floorplans, and the clock tree, routing, GDS and the
full sign-off runs are still to come.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, clocks and slots, partition-to-top timing, resets, derived sizes and margins |
| `doc/interface.rst` | everything seen at the ports and registers: link protocol, flit formats, credits, AXI4-Stream rules, register map, resets |
| `doc/design_review.rst` | the review table with the test or run that covers each row |
| `doc/models.rst` | the Murphi models of the link protocol and the table pipeline |
| `runs/runs.rst` | the table of runs, with a record of each |

## Running

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/nap_top.toml --only lock,design,bench,mutants`,
the partition flow through placement with its checks (unconstrained
endpoints, unmatched constraints, placement, supplies, and
`scripts/check_floorplan.tcl` for utilization, keep-outs, pin sides, macro
orientation, scan flops and routing layers), and `signoff run --early` on
the placed partition and on the synthesized top.

Tools the project needs, all used where they are installed: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout, and `rumur` for `make model`.

| target | what it builds |
|---|---|
| `make rtl` | lint of both levels |
| `make bench` | the twelve bench runs through `signoff` |
| `make model` | the Murphi runs (`model/run.sh`, about 10 minutes, outside CI) |
| `make synth`, `floorplan`, `place` | both levels; per level `synth-nap_port`, `floorplan-nap_port`, `pdn-nap_port`, `scan-nap_port`, `place-nap_port`, `abstract-nap_port`, `synth-nap_top`, `floorplan-nap_top`, `pdn-nap_top`, `scan-nap_top`, `place-nap_top` |
| `make check-nap_port` | the placement checks in both modes and the floorplan check |

Every stage saves its database under `build/<level>/`, and the next stage
starts from it.

## Targets and results

Figures come from the runs named. The RTL has not changed since commit
17c8dac, on which every flow figure was made; the bench figures and mutants
are from the bench of commit 06bc8f4 (`bench_2`, and CI's run of that
commit from a clean checkout). `runs/` has each record. Timing before the clock
tree is at SS with ideal clocks, uncertainty and 5% derates.

| target | specification | result | run |
|---|---|---|---|
| link rate, workload | 995 flits per 1000 cycles, tx and rx | 1000 tx, 1000 rx | `bench_1` |
| short packets | 500 / 750 / 1000 for 1 / 2 / 3 payload flits (`plan.rst`) | 500 / 750 / 1000 | `short_rate_1` |
| three sources into one queue | 940 (review R1) | 963 | `bench_1` |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 (open) | `bench_2` |
| credit-flit share, two-way traffic | well under 1% (plan) | 1.9% | `bench_1` |
| setup uncertainty | 3% of each period | in every SDC; `sdc` passes in early runs | CI |
| hold uncertainty | 10 ps | in every SDC | CI |
| port budgets | 400 ps links, 2.0 ns fabric, 4.5 ns register port | in the SDCs, `at_mean_arrival`; `sdc` passes | CI |
| no false path or clock group among synchronous clocks | none | none; `exceptions` passes | CI |
| partition cells | about 26,000 | 74,604 at `RX_DEPTH` 8, the minimum | `port_place_1` |
| top cells | about 18,000 | 12,782 synthesized, 6,075 port buffers added at placement | `top_place_1` |
| partition utilization | 62% | 62.07% (core 134.5 x 118.3 um) | `port_place_1` |
| channels between partitions | at most 10 um | 8 um | `top_place_1` |
| placed WNS, partition | within 5% of each period | +191.4 / +168.3 / +390.5 ps | `port_grt_1` (placement of `port_place_2`) |
| placed WNS, top | within 5% of each period | +73.4 / +89.5 / +1,620 ps, cfg_clk +4,838 ps (estimate: partition view without its own tree) | `top_place_2` |
| SLVT share | at most 35% of cells | partition 7.9% synthesized, 3.5% placed; top 21.4% synthesized | `port_place_1`, `top_place_1` |
| routing layers | M1-M6 partition, M1-M7 top | partition globally routed on M2-M6 with no overflow; top not routed | `port_grt_1` |
| insertion delay | 595 ps noc_clk, 714 ps divided | partition alone 368 to 489 ps at SS from its pin; from the top pin not measured yet | `port_grt_1` |
| skew | 80 ps in a partition, 100 ps across | partition 121.3 ps over all three clocks (37.3 ps on the earlier placement, `port_cts_1`); across the hierarchy not measured yet | `port_grt_1` |
| static IR drop | 3% a rail, 1.5% a level | not measured yet | |
| dividers in phase, four-state reset | shown in Icarus | not run yet | |
| sign-off, both levels and modes | SIGNOFF PASS | not run: no routed database | |

## Closed and open

Closed: the specification and interface, the design review table, the
Murphi models (all runs as expected), the RTL of every unit at full size,
the top-level bench (twelve runs pass), both levels synthesized and placed
on their floorplans with positive slack, and `signoff --early` on both
levels.

Open, each with its figure:

- Mutants: 25 of 30 caught over all modules in `bench_2` (26 needed), 18
  of 20 in control logic (14 needed). The five survivors change no port
  behaviour that a test can see (`runs/bench_2.rst`); the row stands in
  `tb/pending`.
- The partition is 74,604 cells against the planned 26,000, so the planned
  size is corrected. The receive rings, packet store and widen store are
  most of it.
- Credit flits take 1.9% of the links in the workload, over the plan's 1%.
- The bench's check that a credit flit does not leave before its wait can
  pass without effect: its timestamp queue can hold stale entries. A
  strict check of the wait rule is not in the bench yet.
- Packets of 3 to 8 flits on mixed VCs reach 778 to 959 of their fabric
  limit in the receive unit bench, because reading waits for a packet's
  first bank.
- The partition's clock tree misses skew (121.3 ps over all clocks against
  80 ps), leaves the clk_div2 divider gate away from the root, and leaves
  139 to 164 ps of slew on the divider gates' clock pins (kit limit 60 ps);
  after global route noc_clk misses setup by 39.8 ps on 2 endpoints
  (`port_cts_1`, `port_grt_1`).
- The top's clock tree, scan stitching, routing, GDS, hand-off views, flat timing,
  coverage and the project's own scripts for scan shift, four-state reset,
  insertion, skew and IR drop are not done. Icarus does not yet elaborate
  `nap_link_rx` and the top, which the four-state reset simulation needs.
- The top's placement uses the partition's view written from a throw-away
  tree estimate, so its slack is an estimate, and the SRAM Liberty is
  typical-only (derated 10%).
