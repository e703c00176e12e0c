=============
Design review
=============

The architecture plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Every finding below has a
failing case and the fix now in the specification. N4 and N5
were found later, by simulations of the netlists. No requirement was eased.

Slice tests are runs of the slice bench and top tests runs of the top bench, named by their
``test`` plusarg. A run marked "not built yet" does not exist in the repository, so the
finding it covers is still unchecked there.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block 15's updates run ``16L`` cycles past the frame's end. With the bank chosen by a
       frame counter they land in the other bank, and a readout started at the frame's end
       sends cells without block 15.
     - serious
     - Each update takes its bank from its own block's frame parity. A bank is readable only
       after block 15's last write.
     - slice ``test=two_frames``
   * - R2
     - A full-scale coherent return at zero Doppler sums to about 2.3e10, eleven times the
       range of a 32-bit sum.
     - serious
     - Coefficients are 12-bit fractions and each rotated product is rounded back by 11
       bits, so sums stay below 2^26.
     - slice ``test=fullscale``
   * - R3
     - With slice 0 at d = 200 and slice 1 at d = 40, the threshold of bin 213 averages bins
       42 to 49, and detections at 214, 215 and 40 are coded as one run.
     - serious
     - A boundary is continuous only when ``d(s+1) = d(s) + L``. Elsewhere the window ends
       and the coder restarts at the slice's absolute range.
     - top ``test=gates``
   * - R4
     - With ``out_ready`` low for about 15,000 cycles, some slices overrun and others do not,
       and the merge joins filters of different frames until a reset.
     - serious
     - The top alone decides an overrun and drops the frame in all slices at once. Beats
       carry the frame parity, and stale ones are discarded.
     - top ``test=overrun``
   * - R5
     - With d = 600 and ``sof`` on the first sample after reset, block 0 correlates against
       unwritten words, and X reaches ``out_valid`` in four-state simulation.
     - serious
     - The ingress holds back the first ``sof`` by 1088 samples after each reset, BIST run
       and enable.
     - top ``test=resets``, slice ``test=resets``, four-state reset simulation of the RTL
       (``make reset-x``) and of the netlists (``make reset-x-netlist``, see N4)
   * - R6
     - Delays 0 to about 4 read words not yet written and show a ghost 1,024 samples away.
       Delays near 1,024 read words already overwritten.
     - serious
     - The receive path gets the reference path's fixed delay, short delays come from a
       register history, and the register refuses delays above 1023.
     - slice ``test=delays``, top ``test=ahb``
   * - R7
     - A gated readout register that is idle misses the synchronous reset, so ``res_valid``
       can start at 1 or X.
     - serious
     - Every clock gate is forced open while its domain's reset is asserted.
     - top ``test=resets``, four-state reset simulation (``make reset-x``)
   * - R8
     - Fed over all its M6 pins, the slice hides about 1% of drop along M6 between M7
       landings, and both levels still pass.
     - serious
     - The M7 pitch is fixed (a pair every 5.4 um, 10.8 um up to run top-r14a), slices stand
       on multiples of 10.8 um, and the slice's IR run is fed at the landing points.
     - slice IR at the M7 landings (run slice-r5: VDD 0.58%, VSS 0.63%, after a grid fix
       for the 0.97% of run slice-r3; 0.53% and 0.57% at the 5.4 um landings), per-instance
       IR script
       (``scripts/ir_per_instance.py``, tested on fixtures; on sign-off's IR of run top-r12a
       and run slice-r5 it reads at most 3.28% at 1.25 times peak against 3%, on VSS at slice 4)
   * - R9
     - From ``out_ready`` through the stall logic and 400 um of wire to slice 0's SRAM enable
       takes 1.07 to 1.13 ns against 941 ps.
     - serious
     - ``out_ready`` is registered in the output link, and every result link has register
       slices in the strip and at the merge.
     - top timing after the clock tree at SS (run top-r8, -12.4 ps, after a middle register
       slice was added to the links of the western columns; run top-r10d, -95.3 ps with the
       taller strips and the cells moved out of the channels, not yet repaired on global
       routes); routed top of run top-r11a: flat timing across the hierarchy reads -219.1 ps at
       SS, and none of the 15 paths of its setup report starts at ``out_ready``. On run
       top-r14a's final database and SPEF at SS (the flow's timer): from ``out_ready`` +134.0
       ps (to the output stage's clock gate), into the slices' ``res_ready`` pins +155.1 to
       +464.9 ps
   * - m1
     - A delay changed mid-frame leaves lane ``r`` at the old delay for ``r`` samples, and
       earlier blocks were at the old range.
     - minor
     - Settings that change the correlation take effect at a frame boundary.
     - top ``test=delay_change``
   * - m2
     - ``mbist_en`` in mid-traffic lets the readout stream March words as cells.
     - minor
     - ``mbist_en`` holds the functional logic in reset, and its exit is followed by the
       hold-back.
     - top ``test=bist_mid``, slice ``test=resets``
   * - m3
     - The typical-only SRAM view understates SS delay, since the kit's cells are 1.3 to 1.5
       times slower at SS against a 10% derate.
     - minor
     - Macro pins are registered on both sides, and 100 ps of SS setup slack is kept on
       macro paths, reported as an estimate.
     - SRAM paths in the slice's placement and final reports (at least 571 ps at SS in run
       slice-r3, an estimate)
   * - m4
     - The Doppler datapath needs about 225 of 336 um^2 in a 12 um channel, 67% locally.
     - minor
     - The channel is about 16 um, with the output stage above the SRAMs.
     - density map of the routed slice (``make slice-density``, run slice-r3): the channel
       between the banks is 12 um wide between the SRAM halos and reaches 67 to 93% in 10 um
       bins, and it routed without violations
   * - m5
     - A core sized for 53% at first placement ends at 56 to 62% after 8 to 24% growth.
     - minor
     - 53% is judged on the final layout and the core is sized for it, 162.0 by 79.92 um at
       twelve lanes.
     - utilization on the final slice (``make slice-figures``: 50.0% in run slice-r2, 51.9% in
       run slice-r3 with the outline sized for the measured growth)
   * - N1
     - A delay written during frame N takes effect at frame N+1, but frame N is read out
       ``16L`` cycles later and would be coded with the new delays. A write landing between
       the ingress's ``sof`` and a later slice's ``sof`` could leave top and slice with
       different delays.
     - serious
     - All eight delays are latched together at the frame boundary. The slices get that
       copy, and the top keeps it in a frame slot of the frame's parity until the readout
       ends.
     - top ``test=delay_change``
   * - N2
     - After a delay change the tap chain still holds references at the old delay, so lane
       ``r`` adds ``r`` wrong products in block 0.
     - minor
     - A change of any delay closes the frame and holds back the next ``sof`` by 1088
       samples, while delay lines and tap chains refill at the new delay.
     - top ``test=delay_change``, slice ``test=delays``
   * - N3
     - Nothing makes the slices draw current in the top's IR analysis, so the top's drop
       looks tiny.
     - serious
     - Each slice instance draws its signed-off workload power, SRAMs included, over its M7
       landings, and the per-instance IR script fails if the top's total leaves out a slice.
     - top IR run with slice loads: run top-r11a's sign-off counts each slice instance with
       the 30.75 mW of the slice's own run and reads a VDD drop of 1.82% at slice 7. Run
       top-r12a's, with both supplies in one piece, reads 12.3 to 12.7 mV on VDD and 12.5 to
       13.9 mV on VSS at the eight slices, and the per-instance script finds all eight in it
   * - N4
     - Found by the four-state reset simulation of the top's synthesized netlist with the
       routed slice's netlist: with both resets from an unknown start at their minimum
       lengths, the core reset ends after 8 ``clk`` cycles while the ``hclk`` side is still
       unknown, since its reset reaches ``req_q`` only after the synchronizer's three edges and
       4 ``hclk`` cycles take 16 ns. ``req_sync``, ``ack_q`` and ``capture`` in
       ``nrc_ahb_regs`` take no reset by design, so ``capture`` samples the unknown request
       and ``cfg_valid`` and the mirrored image become unknown, then the ingress state and
       ``out_valid``. On the RTL, ``else if (capture)`` with an unknown condition takes the
       ``else`` branch and hides it. On silicon the core could run on a random image with
       ``cfg_enable`` set until the first transfer after the ``hclk`` reset.
     - serious
     - Fixed. ``hresetn`` also passes a three-stage synchronizer into ``clk``
       (``u_fabric_clk_reset_sync``), and ``capture`` is held low while that copy is
       asserted. The copy is asserted three ``clk`` edges after the pin falls, well inside the
       core reset at power-on, and is released three ``clk`` edges after the pin rises, by
       which time the ``hclk`` reset has cleared ``req_q``. The core's image and
       ``cfg_valid`` keep their values through an ``hclk`` reset alone, as before.
     - four-state reset simulation of the netlists (``make reset-x-netlist``). Before the fix,
       the top's synthesized netlist and its routed netlist of run top-r11a failed 4 of the 5
       cases. With the fix, the synthesized netlist of run top-r13a passes ``both``, ``core``,
       ``fabric`` and ``fabric_x``, and so does the routed netlist of run top-r14a. Both still
       fail ``core_x``, in which ``hresetn`` is never asserted, so the register file and the
       request stay unknown for the whole run and the
       core takes that unknown image, as the specification allows for a core reset alone. No
       change in the core can make that case pass, and it stays listed as a miss in
       ``signoff/pending`` (``reset_x_netlist``).
   * - N5
     - Found by the top's gate-level simulation, once the slice's assertions were qualified
       by a first reset: in ``test=resets`` with ``+verilator+seed+3``, after a core reset
       alone in traffic, the ninth output word (the first of the next frame) read
       ``40047010000fe464`` against the model's ``40047010000fdebf`` (filter 0, range delay 71,
       one cell, magnitude 1,041,508 against 1,040,063), on both netlists and the RTL alike.
       The seed also draws the bench's reset instants. With the instant set by hand (a probe
       copy of the bench), 16 of 81 instants from sample 17,472 to 21,472 in steps of 50
       failed, and the random start (``+verilator+rand+reset+0``, ``1`` and ``2``) made no
       difference. The bench kept sending samples until its access in the first cycle after
       the reset had ended, 2 to 6 samples past the reset by the slices' write counters. When
       the register file's values reached the ingress before the stream stopped, the
       hold-back counted from those old samples, and the next frame started that many
       samples early against the model, which starts it at the new stream's first sample.
       Every lane of slice 3 read different block sums in every block. The RTL follows the
       specification here; the fault was the bench's.
     - minor (bench)
     - The bench ends the sample stream inside the reset, one cycle before ``rst_n`` rises
       (``pulse_core_reset``'s ``end_traffic``). The specification now says that after a
       core reset the hold-back counts from the first valid sample after the register
       values arrive. RTL unchanged.
     - top ``test=resets``; at RTL with ``+verilator+rand+reset+2`` and seeds 1 to 60, all
       pass; sign-off's ``gatesim`` on run top-r14a's netlists, 18 of 18 items

The slice runs ``test=workload``, ``test=backpressure``, ``test=drop``, ``test=bist`` and
``test=bist_fault`` and the top runs ``test=workload``, ``test=ahb`` and ``test=bist_fault``
cover ordinary operation, the result and output links, the register map and BIST detection
of an injected fault.
