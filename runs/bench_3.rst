bench_3: coverage and the top's mutant draw
===========================================

``signoff run signoff/nap_top.toml --only lock,design,bench,coverage,mutants
-j 3`` on the bench of commit bf3d201 (RTL of 17c8dac), 16.6 minutes.

Before the new tests the bench reached 99.92% of lines (1,304 of 1,305) and
99.12% of branches (561 of 566). Three points were reachable: a VC 3 header
decoded from the second ring slot in ``nap_link_rx`` (lines 251 to 253),
now covered by ``test=noc``, which drops data and reserved headers on VC 3
and a credit flit with its tail low, each followed at once by a credit
flit. Two were not, and have exclusions with their reasons in
``signoff/nap_top.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lines
     - 99.92%
     - 100% (1,302)
   * - branches
     - 99.12%
     - 100% (563)
   * - mutants, all modules
     - 25 of 30
     - 26 of 30
   * - mutants, control
     - 18 of 20
     - 18 of 20
   * - bench, twelve runs
     - 7.6 s
     - 9.0 s

Mutant 27 (the reset value of ``hold_valid`` in ``nap_link_rx`` inverted) is
now caught by ``test=scan``, which resets the NoC side with ``scan_mode``
high and counts exactly 8 link credits per VC: with the mutant every link
gives 9 on one VC. Survivors 9, 21, 23 and 29 remain, as in ``bench_2``.

Not checked: a register access from the NoC side in scan mode, whose
completion depends on the phase, since the specification does not define
it.
