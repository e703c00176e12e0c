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
