Repeaters on the clock trunks of layout top-r16p (runs top-r17 and top-r18)
==========================================================================

Layout top-r16p failed sign-off on one check, electrical: 32 pins over 0.32 ns of slew at SS,
30 of them clock pins on six inner nets of the tree (``runs/2026-12-28-top-r16p.rst``). Both
runs here start from its routed database (run top-r16q's ``5_4_eco4.odb``) and the flow's
extraction of it (``after4``), and run the ECO's repeater session with repeaters on those
trunks, then the steps after it. Driver scripts were kept in the build folder and not
committed; their settings are the flow's defaults except as named. Figures come from the
flow's OpenRCX extraction unless they name sign-off or a probe; columns as in
``reports/top_eco.rpt``: setup at SS, hold at FF, hold at SS (worst / total (failing
endpoints)), pins over the slew limit at SS in the flow's own view.

What the trunks were
--------------------

A probe session (OpenROAD on the final database and parasitics of layout top-r16p, the func
constraints, SS; not committed) read eight clock nets with a buffer input over 0.32 ns,
the six of the sign-off row and two more near the limit (``net6096``, ``net6098``):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver (north strip unless named)
     - Loads
     - Wire delay at SS, driver output to loads
     - Worst slew at SS
   * - ``net6102``
     - ``wire6103`` BUFx24 at (91, 197)
     - 3 chain heads in the south strip
     - 264 to 272 ps
     - 818 ps
   * - ``net6104``
     - ``wire6105`` BUFx24 at (488, 194)
     - 11 chain heads and leaf 176 in the south strip
     - 238 to 257 ps
     - 772 ps
   * - ``net6103``
     - ``wire6104`` BUFx12 at (241, 195)
     - 5 chain heads in the south strip
     - 171 to 172 ps
     - 516 ps
   * - ``net6070``
     - ``wire6071`` BUFx24 at (263, 194)
     - slices 4, 5 and 6's clock buffers and leaf 12 in the south strip, ``wire6070``
     - 129 to 131 ps
     - 391 ps
   * - ``net6107``
     - ``wire6108`` BUFx24 at (480, 197)
     - leaf 11 in the south strip
     - 119 ps
     - 357 ps
   * - ``net6089``
     - ``wire6090`` BUFx24 at (561, 194)
     - 6 chain heads in the north strip and east column
     - 21 to 119 ps
     - 356 ps

Routed length by layer (``net6102``: 166 um on M4, 156 um on M5, 27 um on M3) puts the wires
round the slices on M4 and M5 through the columns, about 350 um where the straight distance
is 180 um; the slices block M2 to M6. No driver size helps: the wire's own resistance and
capacitance set the slew. The other two pins over the limit were data pins in u_ingress at
0.325 ns.

Run top-r17 (stopped)
---------------------

The first form of the trunk repeater put it half way along the straight line from the driver
to its loads (uncommitted; the committed form is below). The repeater session put in eight,
most of them in the channel between the slice rows, and one data repeater on u_ingress's
net; 18 nets routed to 0 violations in 1,822 s at 10 threads. On its extraction one trunk
half still read 361 ps (``net6104``'s, from the channel to the south strip round a slice), so
a second session with the committed form put one more repeater on it in the east column (2
nets routed to 0 violations in 1,615 s). The flow's view then read no pin over the limit.

But the straight line led through the channel, off the wires' own path: a wire from the
north strip to the channel and on to the south strip runs round a slice twice. A probe on the
first session's extraction read slice 4, 5 and 6's clock buffers 84 ps later at SS than on
layout top-r16p, chain heads of ``net6104`` 66 ps earlier, and ``net6102``'s 7 ps earlier.

.. list-table::
   :header-rows: 1

   * - Step
     - What ran
     - Result on the extraction after it
   * - repeater sessions
     - 8 trunk repeaters on the straight line, then 1 on the path of corridors; 1 data
       repeater
     - -53.0 ps (15), -93.7 ps (300), -118.0 ps (219), 0
   * - skew step
     - 213 cells swapped to SLVT; 263 groups moved, 108 chain buffers added, 391 taken out;
       340 nets routed to 0 violations in 1,883 s. Its solver read the port registers about
       the mean at -38.5/+29.6 ps at SS and -33.5/+44.8 ps at FF before its moves and
       -38.9/+38.1 and -41.7/+49.0 ps after them
     - -19.5 ps (6), -91.8 ps (92), -120.8 ps (118), 0
   * - pass 5 (stopped)
     - 91 cells swapped to SLVT, hold repair at a margin of 15 ps: 1,484 hold buffers on
       2,302 endpoints, 4,681 nets to route. The detailed router read 10,775 violations after
       its first iteration and 8,323 at 30% of its second; stopped there
     - not extracted

Run top-r16h's hold repair of 4,392 buffers had stalled above 2,000 violations, and run
top-r16k's of 479 routed clean. The run stopped so that the repeaters could stand on the
wires' own path, where the subtrees move least.

Run top-r18
-----------

Run top-r18 ran the committed form (commit d8324d3) from the same database, at 14 threads: the
repeater half way along the path of corridors round the slices from the driver to its loads
(the data repeaters' path), which the routed wire follows. The trunk repeaters went into the
columns and strips: ``net6102``'s at (4.7, 123.4) on a 319 um path, ``net6104``'s at
(523.8, 87.2) on 285 um, ``net6103``'s at (178.2, 107.2) on 302 um, ``net6070``'s at
(351.0, 113.8) on 334 um, ``net6107``'s at (523.8, 101.2), ``net6089``'s at (627.8, 194.5),
``net6096``'s at (713.5, 123.0) and ``net6098``'s at (697.8, 147.4). A probe on the
extraction after the repeater session (the func constraints, SS) read the worst hold paths
from leaf 176's registers, which ``net6104``'s repeater moved earlier, into slice 7 and the
link strips, whose clock comes through ``net6070``'s repeater: -96.7 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - What ran
     - Result on the extraction after it
   * - repeater session
     - 8 trunk repeaters, 1 data repeater (u_ingress's net, 82 um); 18 nets routed to 0
       violations in 1,826 s
     - -71.7 ps (23), -93.4 ps (345), -118.2 ps (210), 1
   * - skew step
     - 263 cells swapped to SLVT; 269 groups moved, 157 chain buffers added, 276 taken out;
       its solver read the port registers about the mean at -41.5/+35.2 ps at SS and
       -29.5/+32.5 ps at FF before and -37.8/+38.9 and -39.8/+34.3 ps after; 377 nets routed
       to 0 violations in 1,582 s
     - -30.5 ps (9), -36.7 ps (65), -51.7 ps (44), 2
   * - pass 5
     - slew sizing (2 drivers), 125 cells swapped to SLVT (setup +13.9 ps in its view), hold
       repair at a margin of 10 ps: 6 hold buffers and 2 cells sized, and the repair stopped
       short of its margin (RSZ-0064) at +1.1 ps at FF with setup +4.5 ps in its own view
     - not extracted: its detailed route read 3,501 violations after the first iteration and
       1,416 at 60% of the second when the session ended

The build folder of run top-r18 was lost with the machine before its route could be read, so
the run left no final layout and no sign-off. The flow keeps this run's repeater form
(``TOP_ECO_CLOCK_BUFFER_SLEW_PS ?= 320``) in the repeater session of ``make top-eco``; no
layout with it has been through sign-off.

