reset_sim_1: four-state reset simulation
========================================

``make reset-sim`` (``scripts/reset_sim.sh``) on the synthesized netlists of
both levels (RTL of 17c8dac), about 60 s. Icarus 13 does not elaborate the
RTL itself (50 errors where a loop variable indexes a packed array in
``nap_link_rx``, ``nap_rst_ctl`` and ``nap_top``, then an internal assertion
on ``nap_top.sv:471``), so the check runs on the gate-level netlists with
the kit's cell models, every flop starting at X. ``noc_rst_n`` is low for 4
noc_clk edges and ``cfg_rst_n`` for 3 cfg_clk edges, the specified minimum,
with idle inputs.

.. list-table::
   :header-rows: 1

   * - event
     - noc_clk cycle after ``noc_rst_n`` rises
   * - ``rst_in`` falls at all five dividers
     - 5
   * - logic reset ``rst`` released at all five, at the phase wrap
     - 13
   * - register-side reset released
     - 42
   * - every control output known
     - 22 (``reg_ack`` last)
   * - ``fab*_s_tready`` rises
     - 153
   * - first ``rx_credit`` pulse, 8 per VC
     - 253

Over 443 cycles the phase, clock-gate enables, ``clk_div2``, ``clk_div4``
and logic reset agree at all five dividers on every edge. The last lines::

    reset_sim: PASS

The check fails on bad input: ``--skew-reset`` ties ``u_port2.rst_in`` one
register early in a copy of the netlist (``FAIL cycle 5: dividers out of
phase: port2 phase 1, top phase 0``, 1,535 errors), and ``--short-reset``
gives a reset that no clock edge sees (``divider u_port0 or its logic reset
never left reset``).

Caveats:

- ``reg_rdata`` and ``reg_error`` are judged only while ``reg_ack`` is high,
  where the specification defines them. ``reg_error`` is X before the first
  access.
- The table read enables are X from cycle 144 in this four-state run,
  because the synthesized next state of some ``slot_count`` flops reduces to
  their own output ANDed with its inverse, which Icarus keeps at X. It is
  reported as a note and no output is affected in the 443 cycles.
- The register-file models treat an X enable as off, so the macro enables
  and addresses are watched directly.
