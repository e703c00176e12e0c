Top static IR drop: where it arises, and the M7 strap pitch
============================================================

Solver runs (the sign-off's own IR script of run top-r14a, from its ``ir`` folder, one net at
a time) on run top-r14a's final layout, with one layer's sheet or via resistance halved at a
time, and then on that run's floorplan with the M7 straps redrawn. Figures are the solver's
worst static drop at the sign-off's power, against the top's share of 1.6%.

Where the drop arises (VDD, final layout of run top-r14a)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Resistance halved
     - Worst VDD drop
   * - none (as signed off)
     - 1.82%
   * - M1 to M5 and their vias
     - 1.82%
   * - M6 (the slices' supply straps, their pins at the top)
     - 1.45%
   * - V6 (M6 to M7)
     - 1.70%
   * - M7
     - 1.78%
   * - M8 and M9
     - 1.64%
   * - V6, V7 and V8
     - 1.67%

The worst node of each net is at a slice (12.6 to 12.7 mV at all eight), against about 10 mV
at the top's own cells nearest to it. Most of the drop lies in the slices' M6 straps between
two landings of the top's M7 straps, 10.8 um apart for each net, and in the M6 to M7 vias.

The M7 strap pitch (floorplan of run top-r14a, the slices' power only)
----------------------------------------------------------------------

The grid was redrawn on the run's floorplan database before the grid (``2_3``) with
``flow/scripts/top_pdn.tcl`` as it was and with the M7 pair pitch halved (``-spacing 2.156
-pitch 5.4``), and the solver run with the sign-off's power, of which only the slices' stand in
a floorplan:

.. list-table::
   :header-rows: 1

   * - M7 straps
     - VDD
     - VSS
   * - a pair every 10.8 um (run top-r14a)
     - 1.81%
     - 1.98%
   * - a pair every 5.4 um
     - 0.89%
     - 1.42%

The floorplan's figures with 10.8 um match the final layout's (1.82% and 1.99%), since the
slices draw most of the current. The straps now take 20% of M7's width instead of 10%; M7 was
4.1% used after global route on run top-r14a. The slice's landings (``signoff/nrc_slice.landings.toml``,
from ``make slice-landings``) follow, with one landing every 5.4 um for each net.

The slice's whole sign-off on run slice-r5's layout with these landings (commit 8ca4755):
SIGNOFF PASS, 29 checks passed, IR 0.53% (VDD) and 0.57% (VSS) against 0.8%, where the
landings every 10.8 um gave 0.58% and 0.63%.

On run top-r15a's final layout, with the straps every 5.4 um, the sign-off's IR check reads
VDD 1.39% and VSS 1.42% against 1.6% (``runs/top-r15a-signoff-part.txt``), and
``scripts/ir_per_instance.py`` on that run's and the slice's sign-off IR reads at most 2.50%
(VSS at slice 4) against 3%, all 16 instance and net pairs passing.
