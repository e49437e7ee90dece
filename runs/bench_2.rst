bench_2: second and third mutation rounds
=========================================

New bench checks after ``bench_1``: exact table credits after a flood of
zero-credit credit flits, each register access under receive load within
8 clk_div2 cycles plus the crossing, zero data-only fields in every credit
flit, global registers read and written over noc_clk in ``scan_mode`` with
``cfg_clk`` stopped, sixteen peers with exact end-to-end accounting, the
batch and wait rules of credit flits, a floor of 980 flits per 1000 cycles
on every link in ``test=workload`` and ``test=rate``, and a packet held for
link credit in each of the four packet-store positions while its peer's
returns reach the batch (``test=noc``). The twelve runs take 10.2 s.

.. list-table::
   :header-rows: 1

   * - run
     - all (26 of 30 needed)
     - control (14 of 20 needed)
   * - ``bench_1`` (4b7adb3)
     - 19
     - 18
   * - second round
     - 24
     - 18
   * - third round (this commit's bench)
     - 25
     - 18

Survivors of the third round, and why no port-level test catches them:

- 29, ``nap_rx_widen.sv:166``: bit 2 of ``info_reserve - info_rd`` inverted
  before a compare with 8. Only bit 3 decides the compare, so no output
  changes; the prover did not finish on the whole design.
- 9, ``nap_pkt.sv:218``: delays one retry of a refused lookup by a clk_div2
  cycle in one case; latencies matched the clean RTL at 60 offsets.
- 21, ``nap_rx_path.sv:306``: ``read_idle`` stuck at 1; a STATUS read swept
  over a one-cell packet at every offset read the same, so another idle
  term covers it.
- 23, ``nap_tbl_ram.sv:12``: the table read on the falling clock edge; the
  only difference is a same-cycle read and write, which the controller
  bypasses in full.
- 27, ``nap_link_rx.sv:108``: a reset value that is overwritten before it
  is used.
- Control 96 and 101 (not needed for the bar): a drop the bench cannot tell
  from an overrun without the widen depth, and retries that come sooner.

The miss stays in ``tb/pending``.
