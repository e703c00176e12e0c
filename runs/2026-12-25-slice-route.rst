Slice routing and sign-off
==========================

Runs ``slice-r1`` and ``slice-r2``, ``LANES`` = 12, 6 to 8 threads, from the placement of run
``slice-l12``.

The first routing (``slice-r1``) closed setup and hold, but its sign-off failed on two ports
without a buffer (``mbist_en`` and ``scan_out[2]``) and on hold in shift mode::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: mbist_en, scan_out[2]
   fail hold/shift/SS: -0.034574 ns (at least 0), mbist_en to mbist_en_q$_DFF_P_/D

The flow held ``mbist_en`` at 0 by case analysis, so its port got no buffer and its path no
hold repair. The flow now leaves it free after the clock tree, like the scan pins. The
equivalence checks also failed until the scan enable and test mode were held in capture in
the configuration's ``[[inserted]]`` entry.

Fed at the top's M7 landing points instead of over all its pins, the slice dropped 0.94% on
VDD against the limit of 0.8%. The reference SRAM's current ran up to 7 um along the thin M6
straps to the nearest VDD landing (about 70% of the drop). Run ``slice-r2`` moves the SRAM's
own macro-grid straps so that a VDD strap lies under that landing, with no added metal.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r1
     - slice-r2
   * - IR drop VDD at the landings
     - 0.94%
     - 0.63%
   * - IR drop VSS at the landings
     - 0.67%
     - 0.67%
   * - setup slack at SS (func, bist)
     - +10.3 ps
     - +10.3 ps
   * - hold slack at FF
     - +10.5 ps
     - +10.5 ps
   * - placed cells
     - 36,911
     - 36,911
   * - utilization
     - 50.3%
     - 50.3%
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
     - 0, 0

The whole sign-off run of ``slice-r2`` passed every check but the two open rows of the
pending list, which no longer failed and were removed. Figures from its report: power
30.8 mW on the workload, clock skew 43 ps, clock slew 49 ps at the typical corner, SRAM
paths with at least 582 ps of setup slack at SS (an estimate on the typical-only view).

Still open: utilization is 50.3% against 53%, and the worst IR points are now standard cells
east of the first Doppler SRAM (x about 142 um), where an M5 strap is cut by the SRAM's halo.
