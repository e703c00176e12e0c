Top with the core inset, and the fix for design review N4
==========================================================

Run top-r12a: the core one row inside the die
---------------------------------------------

Run top-r12a ran at commit 7c5aa36 from the top's synthesis (4 threads to global route, 8 for
the detailed route), with the slice views of run slice-r5. The core stands one row inside the
die, the row-crossing nets get a buffer at each mouth of a channel, and the BIST flag registers
are staged. Its global route ended without overflow after 6 extra iterations and its repair
at -272.7 ps setup and -19.1 ps hold on the global routes. The detailed route took 54 minutes
and ended with no violation::

   [INFO DRT-0199]   Number of violations = 12328.     (first pass)
   [INFO DRT-0199]   Number of violations = 1095.      (third pass)
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report found both supplies in one piece (``PSM-0040 All shapes on net VDD
are connected``, and the same for VSS), so the grid fault of run top-r11a is gone. The top's
final report, with the extracted parasitics read into each corner::

   cells 41192 buffers 13648 slices 8 (without taps, fill and decap)
   setup_slow_wns_ps -227.3 tns_ps -11177.2 failing_endpoints 199
   hold_slow_wns_ps -8.3 tns_ps -27.9 failing_endpoints 7
   setup_fast_wns_ps 100.2 tns_ps 0.0 failing_endpoints 0
   hold_fast_wns_ps -62.3 tns_ps -1111.2 failing_endpoints 149

Sign-off's ``grid`` and ``ir`` checks were run alone on it (``--only grid,ir -D
top_build=build/nrc_top_r12``). Every grid item passed. The IR check read::

   fail drop/VDD: 1.8197 % (at most 1.6), 12.7 mV at g_slice[7].u_slice (611.647, 44.7)
   fail drop/VSS: 5.7384 % (at most 1.6), 40.2 mV at merge_slot_delay_b_q[13]$_DFF_P_ (466.479, 20.79)

The VSS drop lies in one row. Its cells stand at y = 20.52 um under slice 6 (frame slot
registers), every other row of the top reads at most 14 mV, and each slice reads 12.5 to
13.9 mV. The row's upper rail at y = 20.79 um lies 0.04 um outside the grid's halo round the
slice, which starts 1.08 um below it, but its via stack to the M5 straps does not fit before
the straps end. The database has one via on that rail under slice 6 and 88 on the rail below,
so the rail is fed only from the channels. The rows now stop 1.35 um from a slice
(``MACRO_ROWS_HALO_Y``); a floorplan of trial top-r14t ends them at y = 20.52 um. That change
reruns the top from synthesis and has not yet been taken through a run.

The VDD drop of 1.8% is alike at all eight slices (12.3 to 12.7 mV) and is set by the M7 to M9
mesh between the bumps, not by any one fault. It stays open.

Run top-r13a: the register handshake held through the fabric reset
-------------------------------------------------------------------

Design review N4 is fixed in the RTL at commit b857fc2: ``hresetn`` also passes a three-stage
synchronizer into ``clk``, and the core takes no request of the register handshake while that
copy is low. The four-state reset simulation of run top-r13a's synthesized netlist (with the
routed slice's netlist) passed the cases ``both``, ``core``, ``fabric`` and ``fabric_x``, and
failed ``core_x``, in which ``hresetn`` never falls and the register file stays unknown. The
top bench passed its 13 runs, and the mutation bars held at 28 of 30 and 18 of 20, with the
same four survivors as before.

Run top-r13a ran from synthesis at commit b857fc2 (6 threads to global route). The stage's
clock tree also buffers ``mbist_en`` at its pin. Its tree came out much worse than run
top-r12a's from the same flow::

   top_slice_clocks: mean arrival at 7153 registers 569.3 ps ...     (top-r12a)
   top_slice_clocks: mean arrival at 7156 registers 747.0 ps ...     (top-r13a)
   worst slack max -432.67                                           (top-r13a, after the tree)
   worst slack min -358.71

The worst hold path shows why. Its capturing register, in the stage of result link 5 in the
central channel, hangs on the tree of the clock gates, whose branch crosses the slice rows three
times through the pairs of buffers that ``split_crossing_nets`` puts at the mouths of a channel
(``cross_buf_36261``, ``cross_buf_36199``, ``cross_buf_36200``). Each pair adds 140 ps, the
tree builder does not see them, and the clock gate opens at 1,004 ps against 645 ps at the
launching register::

   39.5  418.3 ^ cross_buf_36261/Y (BUFx8_ASAP7_75t_L)
   98.3  516.6 ^ cross_far_36261/Y (BUFx8_ASAP7_75t_L)
   ...
  102.4  909.6 ^ cross_far_36200/Y (BUFx8_ASAP7_75t_L)
   54.4  964.0 ^ clkbuf_leaf_11_clk/Y (BUFx8_ASAP7_75t_L)
   40.4 1004.4 ^ g_link[5].g_mid.u_link_mid/u_skid_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)

Run top-r12a's worst setup paths carry the same pairs (``cross_buf_36060`` on the clock of
slice 7, ``cross_buf_35994`` on a frame slot register's clock). Splitting clock nets keeps the
global route free of overflow but leaves the skew to chance; the tree needs its crossings
placed and balanced, which is the next change to the top's clock stage.

The global route of run top-r13a kept 106 overflow after its 30 extra iterations (run
top-r12a's had none after 6). Its first repair was stopped after 2,000 setup iterations had
moved the worst slack by 2 ps, and the stage was started again with the setup repair bounded
to 1,000 iterations (commit d02beb4). On the global routes, before repair, it read -453.7 ps
setup and -242.4 ps hold. The slew and load repair then took 1,671 s (94 s in run top-r12a),
and the bounded setup repair ended at -393.0 ps::

   final |  107 |  615 |  118 |  4 |  38 | +0.0% | -392.971 | -14934.6 | -53051.6 | 303 | u_merge/g_link\[0\].u_link_slice/u_skid_gate/u_icg/ENA
   [INFO RSZ-0046] Found 1435 endpoints with hold violations.

The hold repair started from -261.8 ps and -82.8 ns of hold TNS and reached -215.9 ps after
30 iterations in 12 minutes, which would not have ended within the session, so the run was
stopped there. It has no routed database. The clock tree stage of run top-r12a holds 5 pairs of
crossing buffers on clock nets, that of run top-r13a 8.

Trial top-r13b-cts: clock nets left whole
-----------------------------------------

The clock tree stage was run again on run top-r13a's placement with ``split_crossing_nets``
leaving clock nets alone (trial top-r13b-cts, 4 threads), and a global route with the stage's
arguments was run on its result and timed before any repair. The other legalization steps
were unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r13a
     - top-r13b-cts
   * - Mean clock arrival at the registers
     - 747.0 ps
     - 733.8 ps
   * - After the tree, setup / hold
     - -432.7 / -358.7 ps
     - -317.8 / -215.6 ps
   * - After the tree stage's repair, setup / hold
     - -212.0 / -169.7 ps
     - -113.2 / +0.3 ps
   * - Hold buffers of that repair
     - 430 (stalled at -344.8 ps)
     - 10,066
   * - Global route overflow
     - 106 after 30 extra iterations
     - 0 after 13 extra iterations
   * - On the global routes before repair, setup / hold
     - -453.7 / -242.4 ps
     - -355.3 / -162.2 ps

The two nets left in the overflow after 5 and 10 extra iterations were clock nets running
straight down over slices 1 and 5, which FastRoute then moved. The split now leaves clock nets
whole (``flow/scripts/top_strips.tcl``). The tree's latency stays high, and the 10,066 hold
buffers add to the top's size; both are for the next run, which starts again from placement.

Run top-r14a: the fixes together, to the clock tree
---------------------------------------------------

Run top-r14a started from synthesis at commit 10999a0, with the N4 RTL, the rows 1.35 um from
each slice and clock nets left whole, at 8 threads. Global placement converged, and the stages
read::

   Top repair: after, setup WNS -204.2 ps, TNS -620.2 ps                     (placement)
   top_slice_clocks: mean arrival at 7156 registers 736.1 ps ...
   worst slack max -310.97                                                  (after the tree)
   worst slack min -210.35
   [INFO RSZ-0032] Inserted 5565 hold buffers.
   worst slack max -146.84                                                  (after its repair)
   worst slack min 5.05

That is the best clock tree stage of the top so far (top-r12a: -267.9 ps and +4.5 ps;
top-r13a: -212.0 ps and -169.7 ps). Its global route ended without overflow after 15 extra
iterations, in 220 s, and read before repair::

   Total          9098517       1688312           18.56%             0 /  0 /  0
   worst slack max -248.97
   worst slack min -118.54

against -307.7 ps and -56.1 ps for run top-r12a and -453.7 ps and -242.4 ps for run top-r13a.
The slew and load repair there took 278 s, and the setup repair was at -227.8 ps when the
session ended. The run has no routed database.

The ECO stage on run top-r12a
-----------------------------

A timing ECO stage for the routed top was written (``flow/scripts/top_eco.tcl``, ``make top-eco
TOP_ECO=1``) and run on run top-r12a's routed database at 4 and 6 threads. It extracts the
routed wires, repairs slew, setup and hold on the extracted parasitics, and legalizes the new
cells under the top's placement rules. An incremental detailed route over the kept wires
flooded with violations (about 200,000 at a tenth of its first pass, with or without the
guides of the unchanged nets; the untouched database with the same router read 0), and the
cause was not isolated. The stage therefore takes every signal wire off and routes the whole
top again. Figures from its report, confirmed by a timing run of its database in a fresh
session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Repair's own view
     - After the new route
   * - Setup at SS, WNS / TNS (failing endpoints)
     - -227.3 / -11,177.2 ps (199)
     - -164.9 / -672.8 ps (15)
     - -253.2 / -9,890.7 ps (248)
   * - Hold at FF, WNS / TNS (failing endpoints)
     - -68.7 / -1,282.7 ps (150)
     - +5.0 / 0 ps
     - -54.9 / -12,787.3 ps (678)
   * - Slew violations
     - 286
     - 48
     - 193

The hold figures of the stage are read with the scan and test pins free, as the flow's own
constraints leave them. The new route took 74 minutes, ended with no violation, and moved the
clock tree's timing at FF (setup skew from 291 ps to 319 ps), which undid the repair. The stage
is off (``TOP_ECO ?= 0``) until an incremental route works.

Sign-off's physical checks and flat timing on run top-r12a
----------------------------------------------------------

Sign-off's physical checks alone (``--only slack,electrical,clocks,parasitics,corners,routing,
placement,power``, excerpt in ``runs/top-r12a-signoff.txt``) passed placement, routing,
parasitics, corners and power (256.3 mW), and left slack, clocks and electrical open::

   fail setup/func/SS: -0.22725 ns (at least 0), g_slice[7].u_slice/mbist_fail[2] to slice_mbist_fail_q[23]$_SDFF_PN0_/D; 199 of 15127 endpoints miss
   fail hold/func/FF: -0.062343 ns (at least 0), g_link[4].u_link_strip/out_data[52]$_DFF_P_/QN to g_link[4].u_link_strip/in_ready$_SDFF_PP0_/SI; 155 of 15123 endpoints miss
   fail port_skew/func/SS/clk: 0.1386 ns (at most 0.04705), mbist_done$_SDFF_PN0_/CLK at 0.4688, mean 0.6074; 69 of 98 port registers over
   fail slew/func/SS: 286 pins over; worst clkbuf_leaf_183_clk_regs/A 0.5784 ns (at most 0.32)

Flat timing across the hierarchy (``scripts/flat_timing.sh`` with that run's netlist and
parasitics and the routed slice's) read -224.1 ps setup at SS over 281 endpoints and -62.3 ps
hold at FF over 162, and found one driver in the top without parasitics, as on run top-r11a.

Not run in this record: the whole sign-off of runs top-r12a and top-r13a (equivalence, bench,
gate-level simulation and DRC among its checks), the scan shift and the netlist BIST on them. Views of run top-r12a's routed top were written with
``block_views.tcl``, one session a corner, and differ by corner as they should
(``out_valid`` rises 736 ps after the clock in the slow view, 450 ps in the fast one).
