Top clock latencies balanced on the global routes (probes)
===========================================================

Probes of the global route stage on run top-r14a's clock tree database (``4_cts.odb``, commit
10999a0): the stage's global route, then ``flow/scripts/top_clock_balance.tcl`` as it stood at
each probe, then the constraints read again. Figures are the timer's at SS for setup and FF for
hold on global route parasitics, before any repair of the stage.

Why
---

A probe of run top-r14a's final database compared the arrival at every clock pin with the
clock stage's wire estimate (M5 parasitics) and with the final SPEF. The mean arrival of the
registers rose from 709 to 799 ps and their spread from 105-938 to 111-1,150 ps. The largest
rises are on nets from the north strip to the south strip: ``wire6046`` at (107, 194) drives
four leaf buffers at y = 18 to 20 um, estimated at 114 to 123 ps and routed at 296 to 304 ps,
on 150 um of M4, 168 um of M5 and 80 um of M6 around the slices (410 um for a 250 um box). The
leaves' mean arrivals on the final SPEF spread from 581 to 1,150 ps (median 765, 90% 1,025);
the latest were the link register slices of the merge behind the tree builder's delay buffers.
The stage's repair cannot close that skew with data buffers.

What the step does
------------------

It takes out the tree builder's 51 delay buffers of clk, gives the registers of the two tree
nets that also drive buffers a leaf buffer of their own, and then, in up to three passes,
puts a chain of ``BUFx2_ASAP7_75t_R`` in front of every group of registers (a leaf buffer, a
clock gate with its branch, or a slice's clock pin counted with the slice's own insertion
delay) whose mean arrival lies more than 10 ps below the 95th percentile of all groups', and
takes chain buffers out of groups that end more than 10 ps above it. The first pass counts
40 ps a buffer; the later ones the delay measured on the first (27.0 ps).

.. list-table::
   :header-rows: 1

   * - Probe
     - Groups' mean arrival: least, 10%, median, 90%, most
     - Buffers
     - Setup WNS / TNS, hold WNS, before repair
   * - before the step (as run top-r14a's stage)
     - (leaves on the final SPEF: 581, 671, 765, 1,025, 1,150)
     - none
     - -249.0 / -25,876 ps, -118.5 ps
   * - cb1: 18 ps a buffer, slices' insertion misread
     - 954, 961, 1,116, 1,226, (slices)
     - 5,260
     - -626.7 / -153,500 ps, -603.4 ps
   * - cb2: 40 ps, then measured; nets with registers and buffers split
     - 988, 998, 1,005, 1,022, 1,181
     - 4,010
     - -448.0 / -51,062 ps, -224.8 ps
   * - cb3: as cb2, with chains taken out of late groups (as committed)
     - 979, 996, 1,003, 1,017, 1,092
     - 3,905
     - -317.7 / -45,020 ps, -89.5 ps

The worst setup path before repair on cb2 and cb3 is a data path: from slice 0's
``mbist_done`` pin through 1.5 ns of long-wire buffers to ``slice_mbist_done_q[0]``. The
hold misses fall with the spread. Run top-r15a takes the step in its global route stage, after
a clock stage that repairs only slew and load.

Run top-r15a
------------

Run top-r15a (commit 812def7, from synthesis, with the 5.4 um M7 pitch) took the step in a
session of its own before the global route stage: 51 delay buffers out, 2 leaf buffers and
3,309 chain buffers in (2,233, 997 and 79 in three passes, 35 taken out again), the groups'
mean arrival from 417-944 ps (10% to 90%: 489 to 935) to 901-1,008 ps (925 to 948) at SS, and
the chain buffer measured at 27.2 ps. The global route stage then routed it afresh:

.. list-table::
   :header-rows: 1

   * - Point in the global route stage
     - Setup WNS / TNS (SS)
     - Hold WNS (FF)
   * - before repair
     - -380.7 ps / -23.5 ns
     - -184.4 ps
   * - after setup repair (8 endpoints left)
     - -442.3 ps / -3.4 ns
     - (2,885 endpoints missing)
   * - after hold repair and legalization
     - -323.5 ps / -7.0 ns
     - -175.8 ps (hold TNS -37.4 ns when its repair stopped)
   * - run top-r14a at the same point, for comparison
     - -232.3 ps / -21.8 ns
     - -94.2 ps

A probe of the balanced database on a fresh global route (2 threads) read the groups' mean
arrival at both corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - least
     - 10%
     - median
     - 90%
     - most
   * - SS (latest arrival)
     - 637 (a slice's clock pin)
     - 906
     - 957
     - 987
     - 1,005
   * - FF (earliest arrival)
     - 327 (a slice's clock pin)
     - 451
     - 498
     - 606
     - 616

The ratio of the FF to the SS arrival runs from 0.49 on groups behind long chains to 0.61 on
the merge's groups in the east column, whose latency is mostly wire: balanced at SS, the groups
spread 155 ps (10% to 90%) at FF, which sets the hold misses. The same database routed again
also spread more at SS (81 ps from 10% to 90%, against 23 ps in the balancing session).
Balancing at one corner with buffer chains does not serve both; the next step is a tree whose
branches match in wire and buffers, with the north-south branches kept off the detours.

Run top-r15a after detailed route
---------------------------------

Global route without overflow (M7 4.2% used with its straps every 5.4 um), detailed route in
53.2 minutes at 12 threads with 0 violations, GDS. The flow's final report (SPEF): 54,811
cells (11,388 timing repair buffers, 1,338 clock buffers), setup -181.5 ps and TNS -22.7 ns at
SS, hold -182.5 ps and TNS -30.7 ns. Sign-off at commit b1bffd5, ``--only
parasitics,slack,clocks,electrical,ir`` on run top-r15a's folder (excerpt in
``runs/top-r15a-signoff-part.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - top-r15a
     - top-r14a (whole sign-off)
   * - setup at SS, func and bist
     - -181.5 ps, 303 endpoints, -22.5 ns
     - -258.8 ps, 360 endpoints, -30.3 ns
   * - hold at FF
     - -181.9 ps, 778 endpoints, -29.6 ns
     - -101.9 ps, 890 endpoints, -15.6 ns
   * - port skew at SS
     - passes
     - 304 ps, 98 of 98 registers over
   * - port skew at FF
     - 47.3 ps against 47.05 (1 of 98 over, ``mbist_fail``)
     - over
   * - clock slew at TT
     - 149 ps on 25 of 7,518 pins (worst ``g_slice[6].near_rst_n_q``)
     - 577 ps on 30 pins
   * - data slew at SS
     - 472 pins over 0.32 ns, worst 0.71 ns at a chain buffer's input (``clkbal_2231/A``)
     - 401 pins, worst 0.83 ns
   * - static IR drop
     - VDD 1.39%, VSS 1.42% (passes; per slice instance at most 2.50% against 3%)
     - VDD 1.82%, VSS 1.99% (per instance 3.28%)

The worst setup path is now a data path of the detection stage (``u_merge/frame_scale[4]`` to
``u_cfar/scaled3_q[0][40]``); the worst hold paths run into the scan inputs of the merge's link
register slices, whose branches the chains balanced at SS and which then lead at FF. The slew
at the chain buffers' inputs is that of the long tree wires that fed the leaves before.

``scripts/flat_timing.sh`` on run top-r15a's netlist and sign-off parasitics with the slice's
(``build/flat_timing/r15``): setup -181.5 ps at SS in func and bist (387 endpoints, -24.7 ns),
hold -180.9 ps at SS (242 endpoints) and -181.9 ps at FF (821 endpoints) in every mode, one
driver in the top without parasitics: FAIL, as the sign-off's own timing.

``scripts/bist_netlist_sim.sh`` on run top-r15a's routed netlist with the slice's: PASS (good
run and single faulty macros flagged).

Run top-r16, attempt a: chains fitted to both corners
-----------------------------------------------------

Run top-r16 (from synthesis with the BIST flags' second register stage) took the step with LVT
chains (``BUFx2_ASAP7_75t_L``: 0.509 of its SS delay at FF in the kit's tables, against 0.455
for RVT and 0.556 for SLVT, which the flow does not load), a strong last buffer
(``BUFx8_ASAP7_75t_L``) on each slice's chain, and each group's chain fitted in the
least-squares sense to a target at SS and one at FF (95th percentile of each corner's means;
the FF shortfall weighted by the ratio of the targets, 1.63). The groups' mean arrival after
the bypass: 401-980 ps at SS (10%, median, 90%: 490, 694, 963) and 216-602 ps at FF (258,
422, 590). Targets 965.7 ps and 591.2 ps. Three passes put in 5,102, 527 and 99 buffers and took
52 out; the chain buffer measured 20.2 ps at SS and 9.8 ps at FF. After the step:

.. list-table::
   :header-rows: 1

   * - Corner
     - least
     - 10%
     - median
     - 90%
     - most
   * - SS
     - 934.5
     - 960.2
     - 1,001.8
     - 1,043.8
     - 1,145.0
   * - FF
     - 506.5
     - 533.2
     - 559.2
     - 594.7
     - 641.0

The early groups are short, cell-heavy paths (FF/SS 0.48 to 0.54); the late ones, the
detection stage's gated branches and the slices, carry long wires (0.61). To meet both
targets an early group would need delay at a ratio of about 0.67, which no buffer reaches, so
the fit left each such group late at SS and early at FF: the merge's link gates at 1,044 ps
at SS and 517 ps at FF. A probe routed the balanced databases of both runs afresh (3 threads)
and timed them before any repair:

.. list-table::
   :header-rows: 1

   * - Balanced database
     - Setup WNS, TNS, endpoints (SS)
     - Worst hold, either corner
     - Hold TNS at FF, first 2,000 paths
   * - top-r15a (SS alone, RVT)
     - -380.7 ps, -23.5 ns, 301 (worst ``slice_mbist_done_q[0]``)
     - -184.4 ps (FF)
     - -113.9 ns
   * - top-r16 attempt a (both corners, LVT)
     - -446.4 ps, -30.7 ns, 418 (worst the merge's link gate enables)
     - -275.8 ps (SS)
     - -68.7 ns

Hold at FF fell by 40%, but the groups left late at SS broke hold at SS too and setup grew
worse. The attempt stopped at the start of the global route stage; the weight of FF is now a
setting (``TOP_CLOCK_BALANCE_FF_WEIGHT``, 0), and attempt b balances at SS alone with the LVT
chains, which leave less skew at FF than RVT ones for the same SS delay.

Run top-r16, attempt b: SS alone, LVT chains
--------------------------------------------

The same clock tree database, balanced at SS alone (``TOP_CLOCK_BALANCE_FF_WEIGHT`` 0) with the
LVT chains and the slices' strong last buffers: 4,534, then more in passes 2 and 3 (the chain
buffer measured 19.8 ps at SS and 9.0 ps at FF). In the balancing session's own timing:

.. list-table::
   :header-rows: 1

   * - Balancing
     - SS: least, 10%, median, 90%, most
     - FF: least, 10%, median, 90%, most
     - Setup WNS / TNS, worst hold, after the step
   * - top-r15a (SS, RVT)
     - 901, 925, 934, 948, 1,008
     - (probe on a fresh route: 327, 451, 498, 606, 616)
     - -500.4 ps / -30.5 ns, -144.6 ps
   * - top-r16 a (both corners, LVT)
     - 935, 960, 1,002, 1,044, 1,145
     - 507, 533, 559, 595, 641
     - -383.7 ps / -35.8 ns, -183.6 ps
   * - top-r16 b (SS, LVT)
     - 936, 957, 962, 974, 1,101
     - 474, 497, 539, 595, 620
     - -362.1 ps / -31.7 ns, -127.9 ps

Attempt b went on through the global route stage (its record is the run's own).
