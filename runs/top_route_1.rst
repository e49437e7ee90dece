top_route_1: nap_top to GDS on the routed partition's views
===========================================================

``make gds-nap_top NUM_CORES=6`` (RTL of 17c8dac) with the views of
``port_route_1``, written one corner a session from an SDC without driving
cells, then ``signoff run signoff/nap_top.toml -j 6``.

Three tree runs preceded the one kept, each stopped at its repair report:

.. list-table::
   :header-rows: 1

   * - tree run
     - what the report showed
     - change
   * - scan_mode free in repair
     - hold -360 ps at FF, setup -4.2 ns: the register clock mux passed
       both cfg_clk and noc_clk to the register side
     - the top holds scan_mode in repair, as its SDC does
   * - divider gates on the pin net
     - setup -457 ps on the divider gate's enable: the phase counter sat
       660 ps behind the gate
     - the noc_clk delays take the divider gates with them
   * - one balance step for both clocks
     - clk_div2 overshot to 981 ps against the partitions' 636 ps
     - clk_div2 first, then noc_clk behind the tap of the divider gates

The kept tree (``5_cts.rpt``, SS, placement parasitics)::

    balance clk_div2 round 2: partition registers 635.5, top registers 637.6 ps
    balance noc_clk round 2: partition registers 635.5, top registers 625.1 ps
    partition clock pins at SS: latest 242.9 ps, partition registers at 635.8 ps

Global route took 21 minutes without overflow, detailed route 20 minutes to
0 violations, and the GDS merge found every cell but the register files,
which have no layout. From ``6_final.timing.rpt`` (SS, extracted)::

    worst slack max -312.18
    worst slack min -5.42
    tns max -145223.39

Every failing setup path starts at the top divider's phase counter: its slot
fans out through a buffer tree of about 600 ps to the write and read
multiplexers of all four slices and on into the partitions, within the 1 ns
from the middle noc_clk edge::

    u_clkdiv.phase[1]  (noc_clk, clock at 834 ps)  ->  u_slice2.u_ram1.u_macro/wdata_in[33]
    setup/func/SS: -0.31218 ns, 1478 of 8234 endpoints miss

The RTL change that followed (commit f69845a) gives each slice a clk_div2
register of the slot, so the selects come from beside the banks with a whole
clk_div2 cycle; the bench passes unchanged. Its run is ``top_route_2``.

The sign-off run of this layout passed lock, design, placement, grid,
corners, macros, routing, coverage, bench and lvs. It also showed:

- ``parasitics``, ``gatesim``, ``power`` and ``ir`` could not read the
  netlist: each register file's own leaf buffer had the name of its net.
  The nets now have names of their own.
- ``electrical``: 157 pins over 320 ps of slew at SS, up to 898 ps.
- ``slack``: besides the setup above, hold in shift -457 ps on 115
  endpoints (``u_regport.noc_ready`` to ``u_reg_sync.meta[2]``), since in
  scan mode the register side's tree through the clock mux is about 500 ps
  shorter than the rest; output hold -87 ps at FF on ``scan_out[66]``,
  whose chain ends on a register-clock flop; setup -53 ps at TT from a
  lockup latch to the next scan input.

``make scan-sim-nap_top`` on this netlist passed all 72 chains (124 s).
