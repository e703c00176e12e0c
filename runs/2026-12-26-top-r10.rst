Top strips sized for wires, and the cells outside the fences
============================================================

Runs ``top-r10a`` to ``top-r10d``, 8 threads, from the top's synthesis, with the slice views of
run slice-r5.

Strips sized for their wires
----------------------------

Run top-r8's global route overflowed in and under the 10.8 um north strip
(``2026-12-26-top-route.rst``). In the placement of run top-r9, 315 nets lay wholly in the north
strip where it crosses x = 430 um and 313 in the south strip, with about 100 more entering from
the slices' pins, against 225 M4 and 168 M6 tracks in 10.8 um (295 after the router's 0.25
adjustment). Both strips are now at least 21.6 um high (``TOP_STRIP_MIN``), and the die grows
from 734.4 x 192.24 um to 734.4 x 213.84 um. The bump map was generated again for the new die.

Run top-r10a: port buffers far from their ports
-----------------------------------------------

The first placement with the taller strips read -2,689 ps of setup slack before repair, and
repair stood at -2,007 ps after 2,900 iterations, when the run was stopped::

   Top repair: before, setup WNS -2689.1 ps, TNS -127371.5 ps
   1   160.91  120.83  162.77  940.34 v output129/Y (BUFx8_ASAP7_75t_R)
              5380.94 1784.62 2724.97 v out_data[1] (out)

Global placement had left the output buffer of ``out_data[1]`` at (0.4, 213.4) um, the far corner
of the die from its port at (734.2, 46.4) um, and spread the gates that collect the slices' BIST
flags up and down the die. It places the cells that belong to no fence in the channels alone
(its default region had 9,828 um2 of free area, all of it between the slices), and there the
port buffers and about 1,000 other cells were left wherever its iterations ended. Run top-r8 had
the same buffer beside its port, so the outcome was not stable.

The fix (``flow/scripts/top_loose.tcl``, run after global placement): each port buffer is put on
its port and joins the fence that holds it; every other cell outside the fences moves to the
median of the terminals it connects to, repeated until the moves settle (18 passes). With it,
the slack before repair was -561 ps (the reset distribution, repaired by buffering), -53.4 ps
after the placement repair, and the legalized wire length fell from 911,578 um to 693,298 um.

Run top-r10a: global route
--------------------------

After the clock tree (setup -65.0 ps, hold -5.9 ps, 4,009 hold buffers) the global route was
again in its extra iterations. A separate global route of the same database with three extra
iterations gave 41,062 overflow (M2 12,875, M3 22,347). Grouped by place, none of it was in the
north strip and 27 in the south strip; 5,848 was in the channel between the rows and 22,754 in
the tiles over the slices, most of them at the edges of that channel (y = 80 to 130 um)::

   4363 merge_slot_delay_b_q[]     3308 merge_slot_delay_a_q[]
   2149 g_slice[].near_delay_q[]   1502 slot_delay[]
   1192 merge_slot_min_b_q[]       1099 merge_slot_min_a_q[]

These are the frame slots' and the slices' control stages. top_stages.tcl sets each stage at the
mean of its driver and loads, and for the south row that is half way between the register file
in the north strip and the south slices' control pins: the channel between the rows, 10.8 um
high, with the slices blocking M2 to M6 on both sides. The run was stopped.

The fix: after the stages settle, every cell outside the fences that stands between the strips
over the slice array moves, at its x, into the nearer strip.

Run top-r10b: crossings on blocked layers
-----------------------------------------

With the cells out of the channels, the placement closed at -1.5 ps after repair, and the clock
tree stage ended at -61.5 ps setup and +4.3 ps hold (2,737 hold buffers). A global route of the
placed database with three extra iterations still gave 41,352 overflow, now almost all vertical
(M3 34,156, M5 6,897) and spread over the height of the slices, 600 to 700 for each 10 um of
height. Every such tile had a capacity of 0 with one or two wires in it. Of the long vertical
route guides that crossed the middle of the south row over a slice, 143 were on M3, 27 on M5
and none on M7::

   net2827 ... 417810 15390 418380 108300 M5

The net is a long-wire buffer that the placement repair put in the channel between the rows,
driven by a frame slot register in the south strip. The flow's global route was stopped in its
extra iterations.

Three trials on the same database, none kept:

* CUGR (``global_route -use_cugr``) put such crossings on M7 (158 on M7, 3 on M3), but ended
  with 37,391 wire overflow and 11,223 nets over capacity, and the repair after it stopped on a
  net whose route reached only one of its two pins (RSZ-0074).
* M7 taken away over the slices, by a region adjustment and then by an M7 obstruction: the
  congestion report was the same to the tile as without, so FastRoute already used no M7 over
  the slices. Wires that cross a slice row must use the channels and the columns.
* Cells kept out of the channels by the nearer strip or the bit's parity alone (run top-r10c,
  placed at -10.5 ps): the long-wire buffers that the placement repair adds after that step
  stood in the channel between the rows again, and three more legalizations moved them into
  strips on the wrong side of their drivers. A global route with five extra iterations gave
  about 120,000 overflow.

The fix (``flow/scripts/top_strips.tcl``, before every legalization): each cell between the
strips takes its side from its anchors, the terminals outside the band that it reaches through
its nets and the other cells between the strips. Anchors in the end columns count for neither
side. A cell whose anchors lie on one side moves into that strip; one with anchors on both
sides carries a crossing and moves into the nearest channel between the slice columns, where
every layer is open. On run top-r10c's placement this moved 1,578 cells north, 495 south and
1,544 into the column channels, and a global route with five extra iterations ended at 4,860
overflow, against about 120,000.

Scan shift on the clock-tree netlist
------------------------------------

``scripts/scan_shift_sim.sh`` on the netlist written from run top-r10b's clock-tree database,
with the routed slice's netlist for the eight slices, shifted a 64-bit pattern through all five
chains of the top (42,990 flip-flops in the chain file, the slices' chains included) and
passed, in 1,688 s::

   scan-shift: chain 3 passed, 64 bits after 10640 shifts, output equals the input (one inversion per flop)
   scan-shift: chain 4 passed, 64 bits after 360 shifts, output equals the input (one inversion per flop)
   SCAN-SHIFT PASS

This is the first pass with the stitching that ends the core chains at slice 4 (run top-r8 had
them forked at slice 7). The routed top's netlist has not been simulated.

Runs top-r10e and top-r10f: crossing nets and the route
-------------------------------------------------------

Run top-r10d's trial route left 2,932 overflow after five extra iterations, and the flow's own
global route was still removing overflow after two rounds of 30 iterations (each round ended
by disabling a clock net's non-default rule). The remaining overflow sat on a few nets that
joined the two strips straight over the slices: the slices' clock pins hung on register tree
taps on the far side of the rows, branches of the tree itself, and the scan chain from the
north row to the south row. FastRoute looks for a detour only near a net's box, so a net with no
channel under its box stays on the blocked layers however long it iterates.

Two changes followed. Each slice's clock pin is hung on a tap on its own side of the rows
(``flow/scripts/top_slice_clocks.tcl``), and before each legalization every net that joins the
two sides with no channel or end column under its box is split by a buffer in the nearest
channel (``split_crossing_nets`` in ``flow/scripts/top_strips.tcl``; 8 nets at the clock tree
stage of run top-r10e). Cells that carry a crossing stand within 30 um of the channel between
the rows. Run top-r10e's clock tree ended at -196.7 ps setup and -27.3 ps hold (3,244 hold
buffers), and a trial route with five extra iterations left 849 overflow, at most 4 in a tile.

The flow's global route of that database (run top-r10f) again went past its 30 extra
iterations into a second round, so it was run again with ``-allow_congestion``, to leave the
last overflow to the detailed router.

With the clock nets' non-default rules taken off before the route (127 nets;
``flow/scripts/top_grt_pre.tcl``), the global route of run top-r10f ran its 30 extra iterations
once and ended at 567 overflow, at most 3 in a tile, 517 of it on M6::

   M6              921737        175979           19.09%             3 /  0 / 517
   Total          7816875       1722303           22.03%             8 /  4 / 567

The 37 tiles over capacity lie in the north-east corner (x = 680 to 700 um, y = 180 to 214 um),
where the north row's result links enter the east column beside slice 3, on the links' nets
(``g_link[].strip_data``, ``res_data``). The stage then stopped twice after the route: the
stock incremental route after power recovery sets ``-allow_congestion`` from its own flags and
stopped on the overflow (GRT-0116), and with every incremental route allowed congestion for this
stage, the parasitics estimate after the antenna step found no global routes (EST-0005). The kit
has no antenna rules, so the top skips that step (``SKIP_ANTENNA_REPAIR``).

With both handled, the stage ran through the route and the power recovery, and the timing on
the global routes, before the top's own repair, read::

   worst slack max -2290.20
   worst slack min -414.74
   tns max -91062.97

against -196.7 ps setup and -27.3 ps hold at the end of the clock tree stage, on placement
estimates. The repair's buffering step inserted 681 buffers in 413 nets; its legalization was
still running at the end of the session, before the timing repair, and no database of this
stage was kept. The cause of the gap is not found yet. One
guess was that the moves into the strips and channels take the clock tree's own buffers once
the tree is built; on run top-r10e's clock-tree database only 4 of its 1,144 clock buffers
stand in the column channels, which does not support it. The arrivals at the top's registers
on ``clk`` there spread from 419 to 1,131 ps at SS on placement estimates.

A separate global route of that database with no extra iterations, timed on its routes at SS
in the functional mode, read -335 ps at worst, on the reset distribution and the BIST flags::

   g_link[0].link_rst_q$_DFF_P_/D     1473.52 1808.47 -334.95 (VIOLATED)
   ingress_rst_q$_DFF_P_/D            1571.46 1891.11 -319.65 (VIOLATED)
   slice_mbist_fail_q[15]$_SDFF_PN0_/D 1514.78 1763.25 -248.48 (VIOLATED)

On the worst path the launching register's clock passes one of the buffers that split a
crossing clock net (``cross_buf_36081``, 78 ps with its load), and the reset then crosses the
die through buffers 150 to 190 ps apart. Why the flow's stage read -2,290 ps where this read
-335 ps is not found; the flow's route had 30 extra iterations and the power recovery before
its report. The next step is to read the stage's own worst paths before its repair.
