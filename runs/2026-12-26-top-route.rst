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

A second session with ``global_route -allow_congestion`` and ten iterations, meant to write the
congestion map, had not finished either when the session ended, so no congestion map exists yet.
The cause is therefore not read from the tools. An estimate of the horizontal demand points at
the strips: the slices block M2 to M6 over their whole outline and M7 runs north to south, so
every east-west wire of the top crosses in the north strip, the south strip or the channel
between the rows, each 10.8 um high. Just west of the east column, the north strip carries the
four north links (about 268 wires with their valid and ready) besides the slice controls, against
about 225 M4 and 160 M6 tracks and an M2 layer that the cells' pins and rails largely use.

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
