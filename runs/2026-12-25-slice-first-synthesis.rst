First synthesis and placement of the slice
==========================================

Run ``slice-l16``, commit 712f24c on the RTL of that day, ``LANES`` = 16, 6 threads.

The first synthesis mapped the slice with ABC's area script (``ABC_AREA`` = 1). It gave
56,775 cells, over the slice's locked ceiling of 52,000, although setup at placement had
+119.8 ps of slack. Each lane took 2,497 cells, mostly from ABC's area script mapping the
adders into wide trees of small gates. The speed script (``ABC_AREA`` = 0), with the empty
adder map and ``-noabc`` kept, brought the slice to 42,095 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Area script
     - Speed script
   * - synthesized cells
     - 56,775
     - 42,095
   * - cells of one lane, with its holding stage
     - 2,655
     - 1,900
   * - placed cells (no taps or endcaps)
     - 56,108
     - 40,512
   * - worst setup slack at SS after placement
     - +119.8 ps
     - +31.4 ps

Lines from the placement report of the speed-script run::

   die_um 183.6 x 85.32
   cells 40512 (without taps and endcaps)
   flops 5277 scan_flops 5277 clock_gates 24
   utilization_pct 46.8
   setup_slow_wns_ps 31.4 tns_ps 0.0 failing_endpoints 0
   hold_fast_wns_ps -13.0 tns_ps -1760.6 failing_endpoints 188
   sram_setup_slow_wns_ps 617.8

Choice of LANES
---------------

The slice is about 11,700 cells of fixed logic (delay line, Doppler unit, readout, BIST, SRAM
wrappers) plus about 1,900 cells a lane. The projection over the accepted range is:

.. list-table::
   :header-rows: 1

   * - LANES
     - projected cells
   * - 12
     - 34,500
   * - 16
     - 42,100
   * - 24
     - 57,300

``LANES`` = 12 comes nearest the planned 26,000 and is the value used from here on. A trial
clock tree at ``LANES`` = 16 added 4,156 hold buffers, which would have taken the routed slice
to about 45,000 cells, close to the ceiling. The top's own logic is counted in its own record.

Not checked in this run: routing, the clock tree's slack, IR drop.
