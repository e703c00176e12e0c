============================
Correlator integration notes
============================

``nrc_top`` is a hard block of about 220,000 placed instances and 24 SRAMs. It holds eight
``nrc_slice`` instances, each a hardened range-gate correlator with three SRAMs, and the
common register, ingress, detection and output logic. You place it as one macro. The
behaviour at its ports is given in the interface document, and the design in the
specification.


Status
======

The slice is signed off: its full sign-off passes every check, IR drop at the top's M7
landing points included; its utilization (51.9% against 53%) is still open. The top is routed
to GDS (runs top-r11a, top-r12a and top-r14a) and not signed off: its timing, clock slew and
skew and its IR drop are open, while DRC and LVS pass on run top-r14a. Its GDS, netlist and SPEF exist from those runs. LEF and Liberty views of run
top-r12a's routed top were written by ``flow/scripts/block_views.tcl``, one session a corner,
to try the step; the views to hand off follow a signed-off top. The README lists the figures
and the runs they come from.


Hand-off views
==============

The flow writes the views of each level under ``build/nrc_slice`` and ``build/nrc_top``.
The slice's views are used inside the top only. You need those of the top.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - View
     - Contents
     - Status
   * - GDS
     - final layout, slices included
     - runs top-r11a, top-r12a and top-r14a, not signed off
   * - LEF
     - abstract with pins and blockages up to M9
     - tried on run top-r12a (``make top-views``), not signed off
   * - Liberty
     - timing model per corner (SS, FF) and mode
     - tried on run top-r12a (slow, fast and typical, one session each), not signed off
   * - netlist
     - final Verilog netlist with scan
     - runs top-r11a and top-r12a, not signed off
   * - SPEF
     - extracted parasitics per corner
     - runs top-r11a and top-r12a (the flow's extraction), not signed off
   * - SDC
     - one per mode (``func``, ``shift``, ``bist``)
     - written (``constraints/``), timing not met
   * - power grid
     - grid description with the bump map
     - not built yet
   * - activity
     - switching activity of the peak workload that drove the IR analysis
     - not built yet
   * - timing reports
     - per mode and corner, from the sign-off run
     - not built yet

The SRAM macros have a typical view only. Every SRAM timing figure in these views and
reports is an estimate, and the SRAM power in the IR analysis (1.8 mW per 256x64, 0.7 mW per
256x32) is an estimate as well. The flow keeps at least 100 ps of SS setup slack on every path
to or from a macro pin to cover the difference.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Requirement
   * - ``clk``
     - 941 ps in ``func`` and ``bist``, 10 ns in ``shift``
   * - ``hclk``
     - 4.0 ns in ``func`` and ``bist``, 10 ns in ``shift``, asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous, active low, at least 8 ``clk`` cycles
   * - ``hresetn``
     - asynchronous, active low, at least 4 ``hclk`` cycles
   * - ``mbist_en``
     - asynchronous, synchronized inside

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks. ``hresetn`` acts three
``hclk`` edges after its port changes, and ``rst_n`` acts on the ingress, the detection path
and the output link four ``clk`` edges after its port changes. The two resets are
independent, and you may assert either alone.


Pins and budgets
================

Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every output as loading 5 fF, in
every mode. Delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 40

   * - Side
     - Ports
     - Clock
     - Budget
   * - west
     - ``smp_*``
     - ``clk``
     - 470 ps input delay
   * - east
     - ``out_valid``, ``out_data``
     - ``clk``
     - 375 ps output delay
   * - east
     - ``out_ready``
     - ``clk``
     - 375 ps input delay
   * - north
     - ``ahb_*``
     - ``hclk``
     - 2.0 ns input and output delay
   * - north
     - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 300 ps output delay
   * - north
     - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 300 ps input and output delay
   * - north
     - ``scan_in[4]``, ``scan_out[4]``
     - ``hclk``
     - 2.0 ns input and output delay
   * - north
     - ``rst_n``, ``hresetn``, ``mbist_en``
     - none
     - asynchronous, each into its own synchronizer

``ahb_hrdata`` is driven by a read multiplexer from flip-flops. Every other output comes
straight from a flip-flop.


Power
=====

The block has one supply pair, VDD and VSS. It takes power from the package's standard bump
array: VDD and VSS bumps alternate in a checkerboard on a 50 um pitch over the whole die. The
block's M8 and M9 mesh carries power only and lands on every bump above it. M1 to M7 carry
its signals.

The static IR limit is 3% per rail at 1.25 times the power of the peak workload. The block
takes 2.0% from the bumps to each slice's pins and each slice 1.0% from its pins to its cells.
The sign-off runs judge these at the workload's own power, as 1.6% and 0.8%.


Scan
====

``test_mode`` 1 and ``scan_en`` 1 select shift mode. ``test_mode`` also opens every clock
gate. Shift runs at 100 MHz on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Chain
     - Clock
     - Path
   * - 0 to 3
     - ``clk``
     - ``scan_in[c]``, the top's own flip-flops, chain ``c`` of slices 0 to 7, ``scan_out[c]``
   * - 4
     - ``hclk``
     - ``scan_in[4]``, AHB slave and register file, ``scan_out[4]``

The first stages of the synchronizers are not scanned. Chain lengths and order come from the
flow once the chains are stitched, which has not been done yet. A project script will shift
a pattern through every chain in simulation.


Memory BIST
===========

All 24 SRAMs are tested at the core clock in ``bist`` mode.

1. Hold ``test_mode`` and ``scan_en`` at 0, with ``clk`` running and both resets released.
2. Raise ``mbist_en``. The functional logic is held in reset, and every slice starts its
   March C- test.
3. Wait for ``mbist_done`` to rise, within 4,000 ``clk`` cycles.
4. Read ``mbist_fail``. For the failing macro, read ``MBIST_FAIL`` over AHB (bit ``3s + m``
   for slice ``s``, macro ``m``).
5. Lower ``mbist_en``. The core restarts, and the first frame follows the hold-back.

The results hold until the next BIST run or a core reset. They can also be read over AHB
while the test runs.


Rebuilding
==========

The Makefile at the root of the repository rebuilds everything from a clean checkout with
the installed tools. ``make signoff`` builds the slice, then the top, each to GDS, writes
the hand-off views and runs the sign-off command on both levels. It takes hours. The
sign-off reports of each level land in ``build/signoff/nrc_slice`` and
``build/signoff/nrc_top``.
