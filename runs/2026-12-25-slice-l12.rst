Slice at twelve lanes
=====================

Run ``slice-l12``, commit 2f55d64, ``LANES`` = 12, 6 threads, the same flow settings as the
speed-script run of the first synthesis record.

The floorplan script sized the outline from the synthesized cell area, so the slice shrank to
172.8 by 77.76 um. Placement met the target of the trial netlist (worst slack no worse than
-47 ps at SS) with four endpoints slightly short, all in the Doppler unit's rotation sums.

::

   die_um 172.8 x 77.76
   cells 33026 (without taps and endcaps)
   cells_without_buffers_and_ties 28344
   flops 4473 scan_flops 4473 clock_gates 20
   slvt_share_pct 0.0
   utilization_pct 47.3
   setup_slow_wns_ps -30.5 tns_ps -69.2 failing_endpoints 4
   hold_fast_wns_ps -13.2 tns_ps -1909.8 failing_endpoints 193
   sram_setup_slow_wns_ps 617.7

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 16
     - LANES = 12
   * - placed cells
     - 40,512
     - 33,026
   * - flip-flops
     - 5,277
     - 4,473
   * - die (um)
     - 183.6 x 85.32
     - 172.8 x 77.76
   * - worst setup slack at SS
     - +31.4 ps
     - -30.5 ps

The placement gate (``make slice-gate``) then found 1,842 supply pins of repair buffers left
unconnected, because the grid's own connection runs before placement repair. A
``global_connect`` after detailed placement fixed it; the gate passed on the connected
database. Its constraint, endpoint, macro and grid checks passed on the first try.

Not checked in this run: the clock tree, routing and IR drop. The SRAM paths keep 617 ps of
slack against the 100 ps the plan asks for, an estimate on the typical-only SRAM view.
