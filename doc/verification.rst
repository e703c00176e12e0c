============
Verification
============

Each level has a self-checking testbench, written from the specification and the reference
model (``model/``), which generates the expected cells and output words into ``tests/cases``.
The benches run through ``signoff`` (``make bench``), and mutation testing and coverage run
the same benches (``make mutants``).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Level
     - Run
     - What it checks
   * - slice
     - ``test=workload``
     - three frames of full-scale noise with targets, every cell bit-exact, the pass-through
       latency (``FIGURE pass_latency_cycles``); the slice's power workload
   * - slice
     - ``test=two_frames``, ``test=fullscale``, ``test=delays``
     - bank use by parity, full-scale coherent returns at zero Doppler and at the band edges,
       start delays 0, 1 and 1023 and a delay change with its hold-back
   * - slice
     - ``test=backpressure``, ``test=drop``, ``test=resets``
     - random ``res_ready``, a readout of one bank during writes to the other, ``res_drop`` in
       mid-readout, resets in mid-traffic and mid-readout, BIST in mid-frame
   * - slice
     - ``test=delay_step``
     - a start delay changed from 451 to 356 at the end of a frame that starts on valid sample
       1,091, so that a new reference read meets one that waits for a word write, and every cell
       of both frames
   * - slice
     - ``test=bist``, ``test=bist_fault``
     - March C- passing on all three macros, and failing on each faulty macro model
   * - top
     - ``test=workload``
     - three frames of sustained correlation in all slices with readout overlapping, every
       output word bit-exact, ``FIGURE frame_cycles``, ``readout_cycles`` and ``frame_cells``;
       the top's power workload
   * - top
     - ``test=gates``, ``test=overrun``, ``test=delay_change``
     - adjacent, out-of-order and overlapping gates, the overrun prefix rule, delays written
       during a frame
   * - top
     - ``test=resets``, ``test=ahb``, ``test=crossing``
     - each reset alone and both together at their minimum lengths, the register map and its
       error responses, and the configuration transfer with a 1.6 ns ``hclk``
   * - top
     - ``test=bist_mid``, ``test=bist_fault``
     - BIST entered in mid-traffic and repeated, and failing on the faulty bank model

The ``crossing`` run drives ``hclk`` at 1.6 ns, faster than the specified 4.0 ns. The clocks
are asynchronous, and only at a faster ``hclk`` can a bit of the configuration image change
while the core side may still capture it.

Results
=======

The figures below are from ``signoff run`` on the current RTL. It left the freeze (commit
5b4f69c) twice: at commit b857fc2 for design review N4, and at the commit that qualified the
assertions of ``nrc_hold_chain`` and ``nrc_refdelay`` by a first reset, which the top's
gate-level simulation from a random start called for. The slice's figures come from its whole
sign-off on the layout of run slice-r5 with that RTL, the top's from ``signoff run
signoff/nrc_top.toml --only lock,design,bench,coverage,mutants`` with it. Both levels keep the
survivors of the freeze. CI runs coverage at both levels from the freeze on (``make
coverage``).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all
     - Mutants, control
     - Coverage
   * - slice
     - pass
     - 27 of 30
     - 17 of 20
     - lines 100% (496 of 496), branches 100% (205 of 205)
   * - top
     - pass
     - 28 of 30
     - 18 of 20
     - lines 99.6% (1,063 of 1,067), branches 99.3% (414 of 417)

The top's four uncovered lines are two arms of the ingress (``rtl/nrc_ingress.sv`` lines 123,
124, 147 and 148); its uncovered branches are the ``elsif`` at line 123 and the case at line
147 of the ingress, and an else in the register file (``rtl/nrc_ahb_regs.sv`` line 269). No
exclusion is used at either level.

Surviving mutants
=================

A survivor gets a better test. Ten survivors remain for which no port-visible difference was
found under the inputs that the specification allows. The reasons below come from reading the
RTL. No proof was run on them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no output shows it
   * - slice: bank 0 ``ce_q`` stuck at 1 (``nrc_sram``)
     - adds reads only, and every use of read data follows a real read by exactly three cycles
   * - slice: hold chain ignores reset (``nrc_hold_chain``)
     - the chain drains during the 4-cycle reset, so no bank finishes, and stray writes land in
       cells that block 0 rewrites
   * - slice: ``check_delay`` ignores reset (``nrc_mbist``)
     - the compare pipeline is flushed by any reset of the specified length
   * - slice: ``bist_ce`` ignores ``mbist_en`` (``nrc_mbist``)
     - matters only while the BIST does not own the port, apart from one unused read
   * - slice: lane valid set in reset (``nrc_rx_fanout``)
     - only the taps shift during reset, and the hold-back refills them before any frame
   * - slice: frame index bit 13 inverted (``nrc_slice``)
     - the bit is wrong only on even sample indices, and the index is used only on odd ones
   * - top: ``pack_q[1]`` inverted on hold (``nrc_refdelay``)
     - the bit toggles exactly twice between load and write
   * - top: ``run_active`` ignores reset (``nrc_doppler``)
     - stray updates land in a bank that block 0 of that parity rewrites before any readout
   * - top: ``~flush`` stuck at 1 (``nrc_readout``)
     - the top never lets a bank finish during a readout, and a drop forces ``res_valid`` low
   * - top: ``~res_valid`` stuck at 0 (``nrc_readout``)
     - delays one beat after a stall by one cycle, which the result link allows

Own scripts
===========

.. list-table::
   :header-rows: 1

   * - Script
     - What it does
     - Shown failing on
   * - ``scripts/reset_x_sim.sh``
     - four-state reset simulation of both levels in Icarus, every control output known after
       each reset, on the RTL (``make reset-x``) or on netlists (``make reset-x-netlist``)
     - a slice copy without the ``res_frame`` reset; on the netlist path, a copy of the routed
       slice's netlist in which the inverter feeding the core reset into the ``mbist_done``
       flip-flop has its input tied low (``unknown mbist_done``, 19,444 of 22,820 checks
       failed)
   * - ``scripts/scan_shift_sim.sh``
     - shifts a pattern through every scan chain of a netlist
     - a netlist with one cut chain
   * - ``scripts/check_floorplan.py``
     - utilization, macro places and orientations, pin sides, scan chains, routing layers
     - five planted faults (``make slice-check-faults``)
   * - ``flow/scripts/place_gate.tcl``
     - unmatched constraints, unconstrained endpoints, macros, supply pins and grid
     - the slice before the supply fix (1,842 unconnected supply pins)
   * - ``scripts/final_figures.tcl``
     - utilization (within 1.5 points of a target) and SLVT share (at most 25%) of a final layout
     - the routed slice of run slice-r2 (50.0% against 53%)
   * - ``scripts/density_map.tcl``
     - cell density in 10 um bins of a placed or routed layout, at most 85% of the free area
     - the routed slice of run slice-r3 (93% beside the second Doppler bank), and a limit of 50%
       on its placement
   * - ``scripts/flat_timing.sh``
     - flat timing of the top with every slice's netlist and parasitics in OpenSTA, one session
       a mode and corner, with no negative slack, unconstrained endpoint or unannotated net
     - a cut SPEF (syntax error, and 16,357 unannotated drivers), a 500 ps clock, a missing
       netlist and an SDC whose mean-arrival call fails
   * - ``scripts/ir_per_instance.py``
     - the top's drop at each slice instance plus the slice's own worst drop, times 1.25, at
       most 3% of the supply, with each instance's nearest bumps
     - fixtures with one instance over 3% and with one slice missing from the top's run
       (``tests/ir_per_instance/run.sh``)
   * - ``scripts/bist_netlist_sim.sh``
     - memory BIST on the routed netlists of both levels in Icarus, good and with faults in
       single macros of every kind, each flagged in ``MBIST_FAIL``
     - the fault cases with the fault left out (``--without-faults``), a missing netlist and a
       netlist with an unknown cell

In sign-off's own copy of the kit's sequential Liberty, one ``when`` condition is taken out of
each clock gate's timing, which OpenSTA would otherwise read as stopping the clock at every gate
whose test enable is held at 1. The flat timing script makes the same edit in a copy under its output folder and
fails when the line is no longer found. The kit's files are not changed.

The scan-shift script has run on a stand-in stitch of the slice netlist only. The reset
simulation has run on the RTL of both levels and on the slice's synthesized netlist.
