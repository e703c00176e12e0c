Slice outline from the measured growth
======================================

Run ``slice-r3``, commit c07c3f4, ``LANES`` = 12, 8 threads, from synthesis.

Run ``slice-r2`` ended at 50.0% utilization against the specified 53%, because the outline
allowed 15% of cell growth from the scan netlist to the routed layout and the flow grew the cells
by 9%. Run ``slice-r3`` sizes the outline with ``SLICE_GROWTH`` = 1.09. The width rounds up to
the top's landing pitch of 10.8 um, so the die came out at 162.0 by 79.92 um, and the routed
cells grew by only 5.7%, which left utilization at 51.9%.

Timing improved with the smaller outline, and routing stayed clean. The whole sign-off failed on
two items::

   FAIL  ir      fail drop/VSS: 0.97229 % (at most 0.8), 6.81 mV at clkbuf_3_4_0_clk_regs (120.258, 44.01)
   FAIL  record  fail core_area_um2: 12860, recorded as 13344 (within 267)

The record item only follows the intended change of outline. The drop is new. Every one of the
worst VSS nodes lies on the rail at y = 44.01 um, the first row above the first Doppler SRAM.
The core's M5 straps stop at the SRAM grid's 2 um halo and start again at y = 44.527 um, so
they miss that rail, and its cells draw their current over about 10 um of M1 and M2 to the
nearest strap beside the SRAM. The smaller outline moved that row's cells closer to the
clock buffers' load, which made the old weakness show. The SRAM grids' halo is 1 um north and
south in run ``slice-r4``, so the core straps reach down to y = 43.987 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r2
     - slice-r3
   * - die (um)
     - 172.8 x 77.76
     - 162.0 x 79.92
   * - utilization on the final layout
     - 50.0%
     - 51.9%
   * - placed cells
     - 36,911
     - 37,003
   * - setup slack at SS (func)
     - +10.3 ps
     - +21.0 ps
   * - hold slack at FF
     - +10.5 ps
     - +11.3 ps
   * - IR drop VDD, VSS at the landings
     - 0.63%, 0.67%
     - 0.58%, 0.97%
   * - router violations, DRC
     - 0, 0
     - 0, 0

Utilization is measured by ``make slice-figures`` (scripts/final_figures.tcl), which also gave
0.0% SLVT.

Run ``slice-r4`` repeated the flow from the floorplan with the SRAM grids' halo at 1 um north
and south, in a build folder of its own, and ran only the grid, power and IR checks on it::

   PASS  ir      2 of 2 items passed
   drop/VDD: 0.58443 % (at most 0.8), 4.09 mV at u_doppler/u_bank0/wdata_q[57]$_DFF_P_ (132.111, 43.74)
   drop/VSS: 0.63257 % (at most 0.8), 4.43 mV at clkbuf_leaf_258_clk_regs (132.732, 34.83)

Its placement and timing match run ``slice-r3`` (setup +21.2 ps, hold +11.6 ps, the same 37,003
cells). The top of this pass was built on the views of run ``slice-r3``, so the fix reaches the
top with the next whole run.

Run ``slice-r5`` is the same flow from the committed sources (commit 59db776), from the floorplan.
Its whole sign-off passed every check, IR at VDD 0.58% and VSS 0.63%. The verdict line still read
FAIL, only because the pending list named the IR item, which no longer failed; the row is gone
since. Excerpt in runs/slice-r5-signoff.txt.
