scan_sim_1: scan shift through every chain
==========================================

``make scan-sim-nap_port`` and ``make scan-sim-nap_top``
(``scripts/scan_sim.sh``): ``scan_mode`` and ``scan_en`` high, noc_clk at
10 ns, a 32-bit LFSR pattern of 2,232 bits into each chain. A chain's length
is the first delay at which 64 known bits of ``scan_out`` match its pattern
(inverted for an odd length, since SDFH has only QN), and every later bit
must match; the length must equal the chain report of the stitch stage.

.. list-table::
   :header-rows: 1

   * - netlist
     - simulator
     - chains
     - result
     - time
   * - ``build/nap_port/6_final.v`` (``port_route_1``)
     - Verilator, own two-state flop, latch and gate models
     - 16 (1,015 or 1,016 flops)
     - 16 pass
     - 59 s
   * - the same
     - Icarus, the kit's four-state models
     - 16
     - 16 pass, no X after the fill
     - 271 s
   * - top clock-tree netlist with the routed partition
     - Verilator
     - 72 (partition chains and 8 top chains of 290 or 291)
     - 72 pass
     - 134 s

In Verilator the kit's sequential models race under a zero-delay clock tree
(chains measured about half their length), hence the own models there; the
Icarus runs use the kit's models with 10 ps on flop outputs.

``--break-chain`` ties the D pin of a chain's first lockup latch in a copy
of the netlist, and the run fails::

    scan_sim: scan_in[0]  length none  report 1015  compared 0  FAIL  no pattern bit seen
    scan_sim: 16 chains, 15 pass, 1 fail

Found on the way: the top's clock-tree delay buffers shared their names with
their nets, which both simulators reject; the nets now have their own names.
The routed top's netlist is checked in ``top_route_1``.
