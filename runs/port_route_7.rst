port_route_7: the partition with setup recovery after hold repair
=================================================================

The partition at the RTL of 8cdcd63, as in ``port_route_6``, with the flow
of 5ff6116, built by ``make gds-nap_port`` on this machine from the
placement of ``port_route_6`` (synthesis, floorplan, grid, scan and
placement repeat exactly at the same thread count, so they were not run
again). Stages ran on 4 threads and the detailed route and ECO on 12. The
top was built on this partition in ``top_route_9`` and ``top_route_10``.

Cause of the setup miss of ``port_route_6``
-------------------------------------------

Sign-off's worst path of ``port_route_6``, -1.6 ps at SS, runs from
``u_tx_serial.g_entry[1].hdr_fields[129]`` (gated clk_div2, three clock
gates deep) to ``u_link_tx.link_credits[39]`` (free noc_clk). Its clock
arrivals there, 343.6 ps late at the launch and 305.9 ps early at the
capture, are the 5% derates on two clock paths that share only the root
buffer: at the nominal arrival the two registers are 327 and 322 ps
behind the pin. The free and gated trees of each clock are in balance,
both on the tree stage's estimate and on the extracted wires, so a
root balance of free against gated branches would move nothing:

.. list-table::
   :header-rows: 1

   * - registers at SS (ps)
     - count
     - mean, tree stage estimate
     - mean, sign-off extraction
   * - noc_clk, free
     - 706
     - 341.4
     - 339.2
   * - noc_clk, behind the datapath gate
     - 552
     - 343.7
     - 338.0
   * - clk_div2, free
     - 4,226
     - 341.5
     - 337.1
   * - clk_div2, behind the datapath gate
     - 9,082
     - 338.8
     - 327.8
   * - clk_div4, behind the datapath gate
     - 1,785
     - 338.9
     - 329.4

The path lost its margin to a hold delay cell. The global route stage's
first hold session, at FF, put ``hold12836`` (HB4xp67, 127 ps at SS) on
the register's scan output, which drives the next flop's scan input and
the send decision. That session loads only the fast corner, so it did not
see setup at SS; after the three hold sessions setup at SS stood at
-39.6 ps against +23.4 ps before them (``7_grt.hold_func_slow.rpt``).
On the sign-off extraction of ``port_route_6`` the paths between the two
kinds of register read:

.. list-table::
   :header-rows: 1

   * - setup at SS, worst path
     - ``port_route_6``
   * - gated to free (serializer and packetizer into the link side)
     - -1.6 ps (54 endpoints under 200 ps)
   * - free to gated (link side into the reassembly)
     - +56.8 ps (1,428 endpoints under 200 ps)
   * - free to free
     - +44.2 ps (2,459 endpoints under 200 ps)

Fix
---

The last hold session, at SS, now takes the hold repair's delay cells off
every path left under 40 ps of setup slack (``GRT_SETUP_RECOVERY_PS`` in
``flow/nap_port/backend.mk``, the setup recovery in ``flow/grt.tcl``), and
the ECO mends the hold that this opens with delay cells in front of the
endpoint pins. A first attempt, which kept hold repair off the nets of
every path under 130 ps of setup slack by dont_touch (4,356 nets), changed
nothing: the register's scan output was not among those nets, and the
global route figures came out equal to those of ``port_route_6``. That
build was stopped in detailed routing, and the change was not kept.

::

    setup recovery round 0: 16 endpoints under 40 ps, 1 delay cells taken out
    setup recovery round 1: 7 endpoints under 40 ps, 0 delay cells taken out
    global route after the hold sessions, SS: worst setup +23.41 ps (was -39.64), worst hold +5.16 ps

Route, ECO and final
--------------------

::

    detailed route: 0 violations after 7 passes (29,796 / 3,858 / 2,827 / 114 / 3 / 1 / 0), 2,758 s, 28.4 GB
    ECO hold lists under the 5 ps margin: func FF 9, shift FF 34, 1 at each other corner and mode
    ECO fix: 35 delay cells (HB2xp67) in front of 34 endpoints, 123 nets routed again in one attempt,
             0 violations, 1,581 s, 30.1 GB
    final (SS, the flow's own extraction): worst slack max +41.55, min +27.32 ps
    noc_clk registers 1258 min 314.8 mean 338.5 max 368.0
    clk_div2 registers 13308 min 314.8 mean 330.1 max 357.4
    clk_div4 registers 1785 min 317.6 mean 328.5 max 344.2

Sign-off
--------

``make signoff`` at d0cacb8 ran ``signoff run --record signoff/nap_port.toml
-j 8`` on this build (2,258 s). Every check passed but two: size (open
under its row) and the slack row of ``port_route_6``, which now has
nothing under it::

    fail pending/setup/func/SS: nothing fails under the pending row nap_port:slack:setup/func/SS: remove the row

With the row removed, ``make signoff-nap_port SIGNOFF="signoff run
--record"`` on the same build::

    PASS  slack        30 of 30 items passed, 147 s
    SIGNOFF OPEN nap_port (not signed off): 26 passed; open: size; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The paths between the free and gated registers, on sign-off's SS
extraction (the same query as above):

.. list-table::
   :header-rows: 1

   * - setup at SS, worst path
     - ``port_route_6``
     - ``port_route_7``
   * - gated to free
     - -1.6 ps
     - +56.7 ps (``u_tx_serial.hdr_rd[0]`` to ``u_link_tx.link_credits[18]``)
   * - free to gated
     - +56.8 ps
     - +61.8 ps
   * - free to free
     - +44.2 ps
     - +41.5 ps (``u_link_rx.in_vc[1]`` into the rings, the worst path)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``port_route_6``
     - ``port_route_7``
   * - setup, worst over modes and corners
     - -1.6 ps (func SS)
     - +41.5 ps (func SS; +32.1 ps in ``port_route_5``)
   * - hold, worst
     - +4.8 ps
     - +4.9 ps (func and shift FF)
   * - clock latency (mean) / skew / slew
     - 338.7 / 53.7 / 31.9 ps
     - 338.5 / 53.3 / 32.2 ps
   * - port skew
     - 23.8 ps
     - 23.6 ps
   * - IR drop / power (TT, workload)
     - 0.58% / 20.7 mW
     - 0.58% / 20.7 mW
   * - mutants, all / control
     - 93.3% / 100%
     - 93.3% / 100% (survivors 21 and 25, as before)
   * - placed cells / die
     - 84,592 / 18,563 um2
     - 84,602 / 18,563 um2

The free and gated means of this build's registers on sign-off's
extraction are 339.0 and 337.8 ps for noc_clk and 336.5 and 327.2 ps for
clk_div2, as in ``port_route_6``.

``make check-targets-nap_port`` passes (skew 53.3 / 33.9 ps over all
registers and on the worst path, clock slew 37.3 ps at SS, utilization
62.22% as placement starts, SLVT 5.97%, latest insertion 368.0 / 357.4 /
344.2 ps for noc_clk / clk_div2 / clk_div4), and ``make scan-sim-nap_port``
passes on all 16 chains.
