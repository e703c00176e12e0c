Top global route without overflow
=================================

Runs ``top-r11a`` and ``top-r11b``, from the top's synthesis, with the slice views of run
slice-r5: top-r11a at 8 threads, top-r11b at 4 threads through placement and 6 after.

Why run top-r10f read -2,290 ps
-------------------------------

The global route of run top-r10f's clock-tree database was repeated alone, with the stage's own
arguments (30 extra iterations, congestion allowed), and timed on its routes at SS. It read
-2,290.20 ps and -414.74 ps, as the stage had. The worst path runs from a frame slot register
(``merge_slot_delay_b_q[23]``) to the merge, with the launching clock at 815 ps against 638 ps
at the capturing register, and two stages on detoured routes::

   1   87.7  943.5 1010.7 2229.1 ^ _1337_/Y (INVx4_ASAP7_75t_R)
   1   20.3  131.1 1214.2 3443.3 ^ u_merge/wire3201/Y (BUFx16f_ASAP7_75t_R)

The route had ended at 567 overflow, in the window where the north strip meets the east column
(x = 691 um, y = 192 to 214 um), and its extra iterations had moved other nets out of their
boxes to clear it. After 5 iterations the same route had 596 overflow, also in the column
channels, where single nets ran down over a slice; after 30, 56 tiles over capacity remained,
all of them in that window. A route with no extra iterations had read -335 ps.

Correction to ``2026-12-26-top-r10.rst``: the stage of run top-r10f was not stopped while
legalizing. It stopped with an error once its repair's first legalization began, because the
flow hands ``DETAIL_PLACEMENT_ARGS`` to the placement stage only::

   Error: global_route.tcl, 121 can't read "::env(DETAIL_PLACEMENT_ARGS)": no such variable

The top's scripts now legalize with ``TOP_DETAIL_PLACEMENT_ARGS``, which reaches every stage.

Run top-r11a: a taller north strip
----------------------------------

Every wire between the north strip and the east column passes that window, since the slices
block M2 to M6 below it: the four northern result links, the north-east slice's results and
the status to the register file. The north strip is now at least 32.4 um high
(``TOP_NORTH_STRIP_MIN``), and the die grows to 734.4 x 224.64 um; the bump map was generated
again. The global route ended without overflow after 13 extra iterations, in 157 s::

   Total          8993038       1658003           18.44%             0 /  0 /  0

Timing on the global routes before repair read -339.3 ps setup and -132.6 ps hold. The setup
repair stood at -309.2 ps on ``slice_mbist_fail_q[14]`` (the BIST flag of slice 4's macros,
498 ps from the slice's clock pin to its output pin, then across the die), and the hold repair
at -123.4 ps on a scan input, ``merge_slot_scale_a_q[13]/SI``; the timing repair took 2,522 s
and inserted one hold buffer (RSZ-0064). After the last legalization, on the global routes::

   worst slack max -305.33
   worst slack min -91.97
   tns max -3709.56

The stage took 54 minutes, most of it in the hold repair.

Run top-r11b: a buffer at each mouth of the channel
---------------------------------------------------

Run top-r11a's route needed those extra iterations: after 5 and 10 of them, its overflow lay
on five nets that ran straight down over slice 3 where the router saw no
capacity, from the slice's scan outputs to the buffer that had split them half way down a
column channel (``scan_chain[16]`` to ``[19]``, 281 tiles at capacity 0). Each net that crosses
the rows with no channel under its box is now carried by two buffers, one at each mouth of the
nearest channel between the slice columns, so that its three nets lie in a strip or in the
channel (``split_crossing_nets``, ``flow/scripts/top_strips.tcl``). The clock tree stage read
-148.95 ps setup and -8.46 ps hold after its repair. The global route again ended without
overflow after 13 extra iterations (188 s): the scan nets were gone from its overflow, and what
was left after 5 and 10 iterations lay on one or two nets that ran straight down over a slice
with a channel under their boxes (281 tiles each at capacity 0, ``net5948`` and ``net5970``),
which the split leaves alone. On the global routes before repair::

   worst slack max -304.70
   worst slack min -131.06
   tns max -14386.96

   slice_mbist_fail_q[14]$_SDFF_PN0_/D      1372.28 1676.98 -304.70 (VIOLATED)
   u_ahb_regs/snapshot_q[95]$_DFFE_PP_/D    1465.45 1725.62 -260.17 (VIOLATED)
   merge_slot_delay_b_q[59]$_DFF_P_/D       1642.14 1856.11 -213.97 (VIOLATED)
   u_merge/g_link[3].u_link_slice/u_skid_gate/u_icg/ENA 1321.72 1517.32 -195.60 (VIOLATED)

Unlike run top-r11a's, its hold repair inserted buffers and went on (from -128.1 ps and
-36.5 ns of hold TNS), and after the last legalization the stage read::

   worst slack max -239.71
   worst slack min -23.06
   tns max -3792.06

The stage took 64 minutes, 43 of them in the timing repair.

Clock tree: what the skew comes from
------------------------------------

Hold after the tree of run top-r11a stood at -254.2 ps before repair, from ``slice_rst_n_q`` to
``g_slice[7].far_rst_n_q``, clocked at 585.6 ps and 1,013.2 ps. The second register's branch
left the tree in the north strip, went down a column channel through a crossing buffer to the
south strip, and came back up another channel to a leaf buffer in the north strip, which clocks
the stage registers of slices 5 to 7 that stand in the middle of the central channel. The tree
builder places its branch points without regard to the slices, and the moves into the strips
and channels before each legalization then pull its buffers apart. The tree repair added
3,170 hold buffers in run top-r11a.

Two trial trees on run top-r11b's placement, stopped after the tree and not adopted:

- A root on each side of the rows (the register tree of ``clk`` split into 1,172 sinks north
  and 641 south, the south root fed down the central channel): the mean arrival at the top's
  registers rose from 652.6 ps to 953.6 ps, the setup skew to 790 ps, and the slack before
  repair to -741.2 ps setup and -574.7 ps hold.
- The clock gates, which the tree builder treats as macro sinks, clustered at most 50 um across
  instead of the 324 um that it chose: -507.8 ps setup and -265.7 ps hold before repair,
  against -377.8 ps and -265.6 ps.

The skew at the top stays open; the stage registers in the channels and the clock gates'
tree are where it comes from.

Run top-r11a: detailed route, GDS and the final report
------------------------------------------------------

Run top-r11a's global-route database was taken on to detailed routing, since its stage ended
first; run top-r11b's detailed route, a third of the way through its first pass at 6 threads
after 65 minutes, was stopped. Run top-r11a stands at commit cce252d except for
``split_crossing_nets``, which was still the one-buffer version of e95229f, and the stage
reports that top_grt.tcl gained there.

The detailed route (8 threads) took 67 minutes and ended with no violation::

   [INFO DRT-0199]   Number of violations = 14554.     (first pass)
   [INFO DRT-0199]   Number of violations = 3145.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report stopped on the grid (PSM-0069): the cells of the bottom row were not
joined to VSS. The core stood on the die's edges, and the grid had dropped every via from the
bottom rail to the M5 straps, since each stack would reach outside the die (PDN-0195 in the
floorplan log, as for the VDD rail at the top edge). The core now stands one row inside the die
at both edges (``flow/scripts/top_outline.tcl``); the floorplan of the next run (top-r12a) drops
7 vias on the top rail and none on the bottom one. The GDS (with the slices' layout merged in)
and the top's own final report were written from run top-r11a's routed database as it stands.

The top's final report, with the extracted parasitics read into each corner::

   cells 43414 buffers 15894 slices 8 (without taps, fill and decap)
   setup_slow_wns_ps -212.7 tns_ps -7691.4 failing_endpoints 182
   hold_slow_wns_ps 2.7 tns_ps 0.0 failing_endpoints 0
   setup_fast_wns_ps 102.8 tns_ps 0.0 failing_endpoints 0
   hold_fast_wns_ps -86.7 tns_ps -2891.0 failing_endpoints 248

The worst setup paths end at the BIST flag registers (``slice_mbist_fail_q[23]``, -212.7 ps;
``slice_mbist_done_q[4]``, -148.2 ps) and the frame slots (``merge_slot_delay_b_q[153]``,
-159.6 ps). The hold misses are the scan inputs of the frame slot registers
(``merge_slot_*_a_q[]/SI``, -86.7 ps at FF); the flow's timing repair at global route took
42 minutes and inserted one hold buffer (RSZ-0064).

Run top-r12a
------------

Run top-r12a starts from synthesis with the core one row inside the die and the BIST flag
registers among the staged registers (commit 7c5aa36), at 4 threads. Its floorplan dropped 7
vias on the top rail and none on the bottom. The clock tree stage read -364.2 ps setup and
-180.3 ps hold before its repair and -267.9 ps and +4.5 ps after it. The global route ended
without overflow after 6 extra iterations (108 s; after 5, two nets over a slice at capacity 0
were left, as in run top-r11b); on its routes the slack was -307.7 ps and -56.1 ps before the
stage's repair, and after it (26 minutes in all, one hold buffer inserted)::

   worst slack max -272.73
   worst slack min -19.12
   tns max -3901.13

Staging the BIST flags did not move the worst setup slack much: it was -304.7 ps on the global
routes of run top-r11b before repair, and -307.7 ps here. Its detailed route, at 4 threads,
was in its fourth pass when this record was written (12,328 violations after the first pass,
1,095 after the third); it has no final database.

Run top-r11a: sign-off and the project's scripts
------------------------------------------------

The top's sign-off (``runs/top-r11a-signoff.txt``, 4 jobs, 92 minutes, most of them in the
DRC deck's 341 windows) ended::

   SIGNOFF FAIL nrc_top (not signed off): 7 passed; failed: equiv, rtl, crossings, placement,
   macros, routing, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, levels;
   open: gatesim, structure, grid, ir, slack, clocks, electrical, record

The 15 failed checks failed only on pending rows under which nothing failed any more; those
rows are removed. DRC's markers (291,145 on 341 of the die's 1,702 windows) all lie in the 17
rules that stock blocks break too. ``structure`` failed on the unread ``ahb_htrans[0]``, now
listed under ``[[allow]]``. ``record`` wants a run with ``--record``. Open, with their figures in
``signoff/pending``: grid, ir, electrical, slack, clocks and gatesim. The sign-off counts each
slice instance with the 30.75 mW of its own run, 256.9 mW for the top in all.

Gate-level simulation: from an all-ones start, the 9 tests pass on the synthesized and the
routed netlist. From a random start (3 seeds each) every run stops at the clock edge at time 0,
before any reset, on the assertion of ``nrc_hold_chain.sv`` line 110 in slice 4, which the
random state of the slice's RTL (simulated as RTL at the top) sets off.

The project's scripts on the same layout:

- scan shift through the five chains of the routed netlist (42,990 flip-flops): pass, 1,599 s;
- memory BIST on the routed netlists of both levels: pass, and the faults in single macros are
  flagged (``MBIST_FAIL 00888f11`` as expected);
- flat timing across the hierarchy, with each level's final netlist and parasitics: fail, setup
  -219.1 ps at SS in func and bist (332 endpoints, -14.79 ns), hold -86.7 ps at FF in every mode
  (251 endpoints), and one driver in the top without parasitics;
- per-instance IR: fail, since the top's VSS run is missing (VSS is not in one piece); the
  slice's worst VDD drop is 4.09 mV;
- four-state reset simulation of the routed top netlist with the routed slice's: 4 of 5 cases
  fail as on the synthesized netlist (design review N4);
- utilization 66.9% (no target at this level) and SLVT share 0%.
