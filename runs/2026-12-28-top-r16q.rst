Repeaters and the scan chain ends' skew on layout top-r16m4 (run top-r16q)
==========================================================================

Run top-r16q starts from layout top-r16m4's routed database (run top-r16m's ``5_4_eco4.odb``)
and the flow's extraction of it, to take out what its sign-off left open
(``runs/top-r16m4-signoff.txt``): clock slew at 20 register clock pins, port skew at FF on the
scan chain end that drives ``scan_out[1]``, and data slew at 428 pins. It ran with the scripts
of commit 9782183, at 10 threads, every routing session under ``top_eco_retry.sh``, each step
from the one before and its extraction in a session of its own. The driver script was kept
in the build folder and not committed; its settings are the flow's defaults except as named.
Figures come from the flow's OpenRCX extraction (``top_eco_extract.tcl``) unless they name
sign-off; columns as in ``reports/top_eco.rpt``: setup at SS, hold at FF, hold at SS (worst /
total (failing endpoints)), pins over the slew limit at SS.

.. list-table::
   :header-rows: 1

   * - Step
     - What ran
     - Result on the extraction after it
   * - repeater session
     - ``top_eco_repeat.tcl`` with ``TOP_ECO_CLOCK_SLEW_PS=70`` for register and slice clock
       pins and ``TOP_ECO_CLOCK_BUFFER_SLEW_PS=1e9`` (no repeater on the tree's inner nets,
       which moved whole subtrees on run top-r16m, attempt b), ``TOP_ECO_DATA_REPEAT=1``:
       10 clock repeaters (five leaf nets, one link strip's skid clock, four slice clock pins'
       chains), 353 data repeaters on 184 nets (428 pins over 0.32 ns; 27 nets under 60 um
       left to sizing); 557 nets routed to 0 violations in 2,781 s, no DRT-1231 stop
     - -46.5 ps (5 endpoints), -15.2 ps (35), +0.7 ps, 140 slew pins (from 428)
   * - skew step
     - 38 SLVT swaps (setup +10.6 ps), then the solver with 329 port registers (the scan chain
       ends now among them): 220 groups moved, 287 chain buffers added, 19 taken out; it
       predicted hold -0.1 ps at FF and -5.7 ps at SS, setup -5.7 ps, port registers
       -38.0/+31.3 ps about the mean at SS and -45.3/+48.5 ps at FF; 472 nets routed to 0
       violations in 2,277 s, no DRT-1231 stop
     - -7.9 ps (3), -26.4 ps (4), -53.2 ps (4), 139
   * - pass 1
     - slew sizing (33 cells, 139 -> 98 slew pins in its own view), 35 SLVT swaps, hold repair
       at a margin of 8 ps (own view: setup +6.4 ps, hold +8.0 ps at FF, +8.8 ps at SS)
     - (running)
