Run top-r14a: the top with the current RTL, routed and signed off
=================================================================

Run top-r14a ran from synthesis at commit 10999a0 (the flow files are the same at 71a9149,
where its global route was started again), 8 threads, with the slice views, netlist and layout
of run slice-r5. Its placement and clock tree stage are in ``runs/2026-12-26-top-r12-r13.rst``.
It is the first routed top with the RTL fix for design review N4, the rows 1.35 um from each
slice and clock nets left whole.

Global route and repair
-----------------------

The global route reached no overflow after 15 extra iterations and read -249.0 ps setup and
-118.5 ps hold before repair. The stage took 62.5 minutes, 46 of them in the timing repair::

   Took 226 seconds: repair_design -verbose
       final |      42 |     615 |       90 |      6 |    36 |    +0.0% | -228.286 |    -6827.6 |   -17090.1 |    229 | u_merge/g_link\[0\].u_link_slice/u_skid_gate/u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1654 endpoints with hold violations.
       final |       0 |     961 |            0 |    +0.2% | -107.660 | -5830.414 | g_slice[4].far_delay_q[9]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -232.29
   worst slack min -94.16

The hold repair never moved its worst endpoint. That register takes slice 4's delay setting
from the register file's mirror, whose clock gate hangs on the tree builder's macro tree,
and its capture clock comes down a channel to the south strip.

Detailed route and final report
-------------------------------

The detailed route took 84.6 minutes (54 in run top-r12a) over 13 passes and ended with no
violation::

   17409. 3950. 3193. 735. 343. 261. 181. 122. 77. 57. 10. 10. 0.

The top's final report (``reports/top_final.rpt``), with the extracted parasitics read into
each corner::

   cells 49082 buffers 21549 slices 8 (without taps, fill and decap)
   setup_slow_wns_ps -258.8 tns_ps -30411.5 failing_endpoints 361
   hold_slow_wns_ps -36.4 tns_ps -347.9 failing_endpoints 25
   setup_fast_wns_ps 134.5 tns_ps 0.0 failing_endpoints 0
   hold_fast_wns_ps -101.9 tns_ps -15636.7 failing_endpoints 890

That is worse than run top-r12a (-227.3 ps setup, -62.3 ps hold, 41,192 cells). The worst
paths in both directions end at the enables of the merge's link clock gates, whose clock pins
the macro tree reaches at very different times: at FF the gate of link 4 opens at 737 ps and
the register that drives its enable at 512 ps (-101.9 ps hold), while at SS the gate of link 0
misses setup by 258.8 ps from link 6's register. The trial in
``runs/2026-12-26-top-clock-rehang.rst`` traces this to the macro tree.

Design review R9, read on this run's final database and SPEF at SS (flow's timer, not sign-off)::

   u_outlink/u_output_stage/u_main_gate/u_icg/ENA   1658.18 1524.22  133.96 (MET)   from out_ready
   g_slice[5].u_slice/res_ready (nrc_slice)         1286.37 1131.31  155.07 (MET)   worst of the eight
   g_slice[2].u_slice/res_ready (nrc_slice)         1249.54  784.61  464.93 (MET)   best of the eight

Sign-off
--------

``signoff run signoff/nrc_top.toml -D top_build=build/nrc_top_r14 -j 8`` (the whole sign-off,
every check and mode) ran on the run's results at commit 105532f; the checks' lines are in
``runs/top-r14a-signoff.txt``. It took about 65 minutes at 8 cores, DRC the longest (3,645 s)::

   SIGNOFF OPEN nrc_top (not signed off): 24 passed; open: gatesim, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

DRC passed with 0 violations in 258 rules (the 295,179 markers of rules that stock cells break
too are counted apart), and LVS traced the layout clean; both passed on the top for the first time
in one run together with equivalence, bench, coverage, mutants (28 of 30, 18 of 20), crossings,
grid, routing, power (256.7 mW), corners, parasitics and the constraints' checks. The open
checks::

   fail setup/func/SS: -0.25881 ns (at least 0), u_merge/g_link[6].u_link_slice/out_data[64]$_DFF_P_/QN to u_merge/g_link[0].u_link_slice/u_skid_gate/u_icg/ENA; 360 of 15132 endpoints miss
   fail hold/func/FF: -0.10188 ns (at least 0), u_merge/g_link[4].u_link_slice/in_ready$_SDFF_PP0_/QN to u_merge/g_link[4].u_link_slice/u_skid_gate/u_icg/ENA; 890 of 15127 endpoints miss
   fail pulse_width/func/SS: -0.17648 ns (at least 0), g_link[7].link_rst_q$_DFF_P_/CLK; 1 of 7518 endpoints miss
   fail port_skew/func/SS/clk: 0.30405 ns (at most 0.04705), u_merge/g_link[4].u_link_slice/skid_data_q[36]$_DFF_P_/CLK at 1.084, mean 0.7797; 98 of 98 port registers over
   fail slew/func/TT: 577.15 ps (at most 60), g_link[7].link_rst_q$_DFF_P_/CLK; 30 of 7518 pins over
   fail slew/func/SS: 401 pins over; worst clkbuf_leaf_193_clk_regs/A 0.8265 ns (at most 0.32)
   fail drop/VDD: 1.8219 % (at most 1.6), 12.8 mV at g_slice[7].u_slice (611.647, 44.7)
   fail drop/VSS: 1.9876 % (at most 1.6), 13.9 mV at g_slice[4].u_slice (93.219, 44.668)

The gate-level simulation from a random start stopped at time 0 on the slice assertion, as in
run top-r11a, and the record waits for a passing run. The register of link 7 with 577 ps of
clock slew hangs directly on a BUFx24 of the tree builder's long-wire repair in the north strip,
180 um away; buffering every clock wire after the tree made the skew worse (trial 8 in
``runs/2026-12-26-top-clock-rehang.rst``).

The IR check now reads 1.99% on VSS (5.74% in run top-r12a), so the row halo removed the row
without vias; VDD stays at 1.82%, alike at every slice.

The project's own scripts on this run:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift through every chain of the routed top with the routed slice's netlist
       (``scripts/scan_shift_sim.sh``)
     - SCAN-SHIFT PASS: 5 chains, 42,992 flip-flops, each output equal to its input after
       10,664, 10,664, 10,664, 10,640 and 360 shifts (2,082 s)
   * - Memory BIST on the routed netlists of both levels (``scripts/bist_netlist_sim.sh``)
     - BIST-NETLIST PASS: no fail flag without a fault, each faulty macro flagged (775 s)
   * - Four-state reset simulation of the routed netlists (``scripts/reset_x_sim.sh``)
     - RESET-X FAIL, as listed: ``both``, ``core``, ``fabric`` and ``fabric_x`` pass,
       ``core_x`` fails (1,487 of 2,116 checks with an unknown control output), in which
       ``hresetn`` never falls (4,003 s)
   * - Flat timing across the hierarchy (``scripts/flat_timing.sh``, sign-off's netlists and
       parasitics of both levels)
     - FLAT-TIMING FAIL: setup -258.8 ps at SS in func and bist (363 endpoints, -30.4 ns),
       hold -36.4 ps at SS (25) and -101.9 ps at FF (921, -16.3 ns) in every mode, and one
       driver in the top without parasitics, as before
   * - Per-instance IR (``scripts/ir_per_instance.py``, sign-off's IR of this run and of run
       slice-r5, 1.25 times peak)
     - IR-PER-INSTANCE FAIL: worst 3.275% (VSS at slice 4) against 3%, 9 of 16 instance and
       net pairs over (every VSS pair 3.03% to 3.28%, VDD at slice 7 3.01%)
   * - Utilization and SLVT share of the final layout (``scripts/final_figures.tcl``)
     - 49,082 cells (LVT 17,095, RVT 31,987, SLVT 0), SLVT share 0% against 25%; the top's
       utilization 67.1%, with no target at this level

Assertions qualified by a first reset
-------------------------------------

The gate-level simulation from a random start stopped at the first clock edge, before any
reset, on the assertions of ``nrc_hold_chain`` and then of ``nrc_refdelay``. Both now start at
the first reset and are kept out of synthesis (``ifndef SYNTHESIS``); the flow already read the
RTL with ``-D SYNTHESIS --ignore-assertions``, so the logic is the same. On the same layouts:

* The slice's whole sign-off on run slice-r5's layout: SIGNOFF PASS, 29 checks passed,
  gate-level simulation 20 of 20 (three random starts and all ones), mutants 27 of 30 and 17 of
  20 with the same survivors, coverage 100% of 496 lines and 205 branches.
* The top's ``--only lock,design,bench,coverage,mutants`` with run top-r14a's folder: all five
  pass, mutants 28 of 30 and 18 of 20 with the same survivors, coverage 99.6% of lines and
  99.3% of branches.
* The top's ``--only gatesim`` on run top-r14a's netlists: 16 of 18 items pass. ``test=resets``
  from random start 3 fails on the synthesized and the routed netlist alike::

     [18931000] rst_n alone at sample 18914
     [24417000] hresetn alone at sample 4724
     [36681000] FAIL resets: output word 9 is 40047010000fe464, expected 40047010000fdebf

  Seeds 1 and 2 and the all-ones start pass. The top's RTL bench, built by sign-off's bench
  check and run with the same random start (``+verilator+rand+reset+2 +verilator+seed+3
  +test=resets``), fails with the same word at the same time and passes from random starts 4
  to 13, so the cause lies in the RTL or in the bench's own state, which the random start also
  sets, and not in the netlists. The word is a run word (F[3:0] = 0), filter 0, range delay 71, one cell long,
  whose magnitude reads 1,041,508 against the model's 1,040,063 (0.14% high): the run is
  found where it should be, and one cell's sum is slightly off. The frame slots of the ingress
  are reset, so they are not it. The cause is not yet found, and the item stays open.
* The four-state reset simulation of both levels' RTL and the slice's unit tests pass.

Bench fix for design review N5
------------------------------

The seed of the failing run also draws the bench's reset instants, and the random start did
not matter (``+verilator+rand+reset+0``, ``1`` and ``2`` fail alike at seed 3). A probe copy of
the bench, with the instant of the core reset alone set on the command line, failed at 16 of 81
instants from sample 17,472 to 21,472 in steps of 50. The slices' write counters stood at 2 to
6 when the next stream began: the bench kept sending samples until its access in the first
cycle after the reset had ended, and whenever the register values reached the ingress before
the stream stopped, the hold-back counted from those samples. The next frame then started that
many samples early against the model; every lane of slice 3 read different block sums in every
block. The bench now ends the stream inside the reset (design review N5; RTL unchanged):

* ``test=resets`` at RTL with ``+verilator+rand+reset+2`` and seeds 1 to 60: 60 of 60 pass.
* The top's ``--only lock,design,bench``: all pass.
* The top's ``--only gatesim`` on run top-r14a's netlists: 18 of 18 items pass, and the pending
  row ``nrc_top:gatesim`` is gone.

