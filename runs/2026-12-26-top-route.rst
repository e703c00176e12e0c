Top global route and scan shift
===============================

Run ``top-r8`` (commit d16434c), 10 threads, from its clock tree.

Global route
------------

Pin access passed on all eight slices once the mirrored row was lifted onto the M4 tracks. The
router then found overflow after its first pass and was still in its extra iterations an hour
later, disabling the clock nets' non-default rules to make room::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_3_clk_regs

A second session on the same database with ``global_route -allow_congestion`` and one extra
iteration gave the congestion map (build/top_r8_congestion1.rpt, not committed)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              995190        395176           39.71%             8 /  1 / 5144
   M3             1284188        289125           22.51%             1 / 16 / 18990
   M4              989271        339250           34.29%             6 /  1 / 3723
   M5              942617        145792           15.47%             0 / 11 / 5397
   M6              643867        196830           30.57%             4 /  0 / 1087
   M7              604508         35266            5.83%             0 /  3 / 128
   Total          5459641       1401439           25.67%            19 / 32 / 34469

Grouped by place, the overflow sits in and just below the north strip: 3,054 in the strip itself
and most of the rest in the tiles over the top of slices 1 and 2 (y = 150 to 181 um), where the
slices block M2 to M6 and the router has nowhere to go. The nets there are mostly those of the
middle register slice of link 0 (977 of the violations over slice 2) and of the slice control
stages. The slices block M2 to M6 over their whole outline and M7 runs north to south, so every
east-west wire of the top crosses in the north strip, the south strip or the channel between the
rows, each 10.8 um high. Just west of the east column the north strip carries the four north links
(about 268 wires with their valid and ready) besides the slice controls, against about 225 M4 and
160 M6 tracks and an M2 layer that the cells' pins and rails largely use. The strips need to be
sized for their wires, not only for their cells, before the next route.

Scan shift
----------

The top's scan shift simulation on the netlist of the clock tree stage (all chains through the
slices' routed netlist, 10,640 to 10,664 flops on chains 0 to 3) failed::

   FAIL chain 0: 37 of 64 bits matched after 10663 shifts
   FAIL chain 3: 32 of 64 bits matched after 10640 shifts

Chain 4, which runs through the top's fabric flops alone, passed. The stitching had taken slice 7
as the end of the slice chains, but the RTL chains the north row west to east and the south row
back, so slice 4 ends them. Each core chain forked at slice 7 into the top's flops and skipped
slices 6, 5 and 4. The stitching now takes the slice whose scan outputs feed no other slice
(commit 6ccbb48), which run ``top-r9`` carries.

What was not run
----------------

Detailed routing, GDS, the top's views and its whole sign-off, flat timing, the per-instance IR
script on a real top and the netlist BIST on the routed top were not reached in this pass.
