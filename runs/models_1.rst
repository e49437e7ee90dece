models_1: Murphi runs
=====================

``model/run.sh`` on commit 511e474: 15 runs, about 10 minutes in all. Every
configuration with the block's rules passes (the largest, the link model
with a fabric that stops mid-frame, 4,345,225 states in 45 s). The two
variants that send a packet before it is complete deadlock as expected, and
each mutation of the table pipeline (one bypass removed, a register bound
of 7) gives its counterexample. ``doc/models.rst`` has the table of runs,
what the models leave out and the tests their counterexamples became.
