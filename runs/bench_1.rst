bench_1: first bench and mutation runs
======================================

``signoff run signoff/nap_top.toml --only lock,design,bench`` on commit
4b7adb3: all twelve runs pass in 35 s, with ``bench_tx_flits_per_kcycle``
1000 and ``bench_rx_flits_per_kcycle`` 1000 against the goal of 995, payload
share 92.3% and credit-flit share 1.9%.

The credit-flit share misses the plan's "well under 1%". With the workload's
three-packet bursts a batch of 2 sends a credit flit before the next header
to that peer can carry the returns.

``--only mutants`` (633 s, 12 cores) caught 19 of 30 in the draw over all
modules (26 needed) and 18 of 20 in control logic. The survivors were a
wrong credit bit on a received header, the batch rule for a peer with a
packet queued, the register starvation bound, credit-flit fields, the
receive-idle status bit, the register clock multiplexer in scan mode, a
reset value in the link receiver, a pending-return slot that only 13 peers at once reach, and
two in descriptor and word control. Each got a bench test, see ``bench_2``
when it lands.
