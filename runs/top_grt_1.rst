top_grt_1: first clock tree and global route of nap_top
=======================================================

Trial runs of the top's new stages on the placement of ``top_place_2`` (RTL
of 17c8dac), with the partition views of that run, which were written from a
throw-away tree on the placed partition. The figures below judge the scripts
and the floorplan, not the timing, which waits for the routed partition's
views. 3 threads, outside make (the views of make's rules come from the
routed partition only).

Scan stitch: 2,322 flops in 8 chains of 290 or 291, 6 lockup latches. The
first version rotated a chain whose first flop was a synchroniser's first
stage to its end and back again; the ends are now swapped with the nearest
ordinary flop.

Clock tree. As in the partition, the tree builder put 17 delay buffers ahead
of the top divider gates, which the stage now removes. The register file
clock pins were first joined to the nearest leaf net; one leaf then drove 38
pins and 241 fF with 577 ps of slew at a register file, so each register
file now has a leaf buffer of its own. The H trunk reaches the four
partition pins within 1.3 ps of each other::

    trunk_head/A 30.1   trunk_centre/A 79.6   trunk_west_mid/A 128.0
    trunk_west/A 176.4  u_port0/noc_clk 247.6 u_port1/noc_clk 246.3  (ps at SS)

Global route. The first attempt ran for 30 minutes without an end: the
router kept dropping the clock nets' double-spacing rule net by net and
restarting its iterations. With the rule off (``-apply_ndr none``) it ended,
overflowed, in the middle of the band::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              735799        252826           34.36%             3 /  0 / 761
    M4             1062910        395456           37.21%             6 /  0 / 4788
    M6              742875        359254           48.36%             6 /  0 / 2653
    Total          5493758       1665309           30.31%            19 /  9 / 8460

Almost all overflowing gcells lie between x = 150 and 400 um, y = 120 and
189 um, where the slices' horizontal buses cross. One TIEHI cell also drove
all 1,280 write-mask pins of the register files and 4 ``port_id`` pins
across the die; each pin now has its own tie (``repair_tie_fanout``).

.. list-table::
   :header-rows: 1

   * - adjustments M2 / M3 / M4 to M7
     - ties
     - total overflow
   * - 0.5 / 0.35 / 0.25 (the partition's)
     - one net
     - 8,460
   * - 0.4 / 0.3 / 0.1
     - one net
     - 333
   * - 0.4 / 0.3 / 0.1, 50 congestion iterations
     - one per pin
     - none (global route ends without congestion)

What failed or is open:

- The trunk alone takes 248 to 270 ps at SS, so the partition registers
  are clocked about 670 ps after the top pin, over the 595 ps bound for
  noc_clk, with the partition's 400 ps mean insertion.
- The band's horizontal tracks are the scarce resource, as review R10
  expected; the band height of the plan (about 61 um) has no margin left
  at the stock adjustments.
