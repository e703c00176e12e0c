Port registers at both corners on layout top-r16q3 (run top-r16p)
================================================================

Run top-r16p starts from layout top-r16q3's routed database (run top-r16q's ``5_4_eco3.odb``)
and the flow's extraction of it (``after3``), to take out the port skew miss of its sign-off
(``runs/top-r16q3-signoff.txt``): 55.8 ps against 47.05 ps at FF on 2 of 98 port registers.
It ran the port step (``flow/scripts/top_eco_port.tcl``, commit a35cb2b), a hold, setup and
slew pass (``top_eco.tcl`` with hold repair at a margin of 10 ps, setup repair and slew
sizing), and the final stage, at 10 threads, every routing session under
``top_eco_retry.sh``, each step's extraction in a session of its own. The driver script was
kept in the build folder and not committed; its settings are the flow's defaults except as
named. Figures come from the flow's OpenRCX extraction unless they name sign-off or a probe;
columns as in ``reports/top_eco.rpt``: setup at SS, hold at FF, hold at SS (worst / total
(failing endpoints)), pins over the slew limit at SS in the flow's own view.

What the sign-off of layout top-r16q3 showed
--------------------------------------------

Sign-off's per-register arrivals (its ``sink`` rows) put the two registers over the bound at
FF as ``u_merge/g_link[5].u_link_slice/skid_data_q[8]`` (the scan chain end at
``scan_out[1]``: +26.0 ps at SS, +45.3 ps at TT, +55.8 ps at FF about the mean) and
``mbist_done`` (+26.4 ps, -22.5 ps, -49.9 ps). A probe session (OpenROAD on sign-off's database
and parasitics, one corner a session, the func constraints; not committed) read their clock
paths:

- ``mbist_done``: a short trunk from the clock input, then 21 chain buffers of the balancing
  (``clkbal_1730`` to ``clkbal_1750``, about 270 ps at FF) in front of its leaf buffer. Its
  delay is almost all cell delay, which falls to about half from SS to FF, so the register is
  late at SS and early at FF. No leaf within 170 um stands within 20 ps of the mean at all three
  corners (read from sign-off's arrivals and the layout), so moving the register to another
  leaf was not a way out.
- the scan chain end: long trunk wires (see run top-r16q's record), whose delay hardly falls
  from SS to FF, and three chain buffers in front of its clock gate. The skew step's solver
  could not take those out: it moves chains in front of leaf buffers and slice pins only, and
  the chain stands in front of the gate.

A chain buffer moves a register about twice as far at SS as at FF, so a chain's length alone
cannot bring in a register that is late at one corner and early at the other. An LVT buffer
swapped to SLVT keeps 0.84 of its delay at SS and 0.89 at FF (measured by the step below), so
swaps together with added LVT buffers move a group later at FF with little change at SS.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - What ran
     - Result on the extraction after it
   * - port step
     - In its own view (both corners loaded, arrivals as the skew step reads them: mean 914.7
       ps at SS, 517.6 ps at FF over 7,196 clock pins), 51 of the 98 port registers stood
       outside 35 ps, in five groups with a chain in front of them. It changed four: leaf 202's
       group (4 port registers of u_ingress, -35.1 ps at FF: 16 swaps, 4 added), leaf 51's
       (``mbist_done``, +26.3/-45.7 ps: 17 swaps, 3 added), leaf 66's (``mbist_fail``,
       +22.3/-41.7 ps: 24 swaps, 4 added) and the ``g_link[5]`` link slice's skid gate (the
       scan chain end, +25.0/+53.9 ps: 2 out, 1 swap), and left the output stage's main gate
       (64 port registers, -38.1 ps at SS) as it was, since the best choice gained 0.5 ps.
       In all 2 chain buffers out, 58 swapped to SLVT, 11 added; 15 nets routed to 0
       violations in 1,607 s, no DRT-1231 stop
     - +14.9 ps, -6.7 ps (11), +9.9 ps, 110
   * - pass 4
     - slew sizing (23 drivers sized up; 20 of them scan flops stepped from SDFHx1 up their own
       family, which the dont-use list had kept the sizing from until commit a35cb2b; 8
       drivers left at the top of their family or outside one), hold repair at a margin of
       10 ps (own view +10.0 ps at FF), setup repair (nothing to do); 178 nets routed to 0
       violations in 1,592 s, no DRT-1231 stop
     - +15.2 ps, 0.0 ps (0), +11.3 ps, 32; final stage: layout **top-r16p** (50,104 cells)

Hold at FF on the extraction after pass 4 reads 0.0 ps where the pass's own view read
+10.0 ps, as after pass 1 of run top-r16q (+8.0 ps in its view, -10.1 ps after): the repair's
view and the extraction after its route differ by about 10 ps there, and a margin of 10 ps
only just covered it.

The probe with the func constraints on the port step's extraction read ``mbist_done`` at
-40.4 ps at FF and +21.2 ps at SS about the mean (from -53.7 ps and +26.2 ps on sign-off's
database), ``mbist_fail`` -27.7 and +26.1 ps, the scan chain end +34.4 and -19.4 ps (from
+57.9 and +25.0 ps), and ``u_ingress/in_rx_i_q[1]`` -15.8 and +2.1 ps. The probe's arrivals
carry the constraints' 5% derates, and its distances from the mean read 4 to 7% wider than
sign-off's.

Sign-off
--------

Layout top-r16p, the whole sign-off with ``--record`` at commit a35cb2b, at 12 jobs
(``runs/top-r16p-signoff.txt``): 27 passed, electrical open, and clocks failed on its pending
row alone: every clock item passed, and the row, written for layout top-r16q3, had nothing left
under it. With the row removed, a run of the clocks and electrical checks alone on the same
layout (``--only clocks,electrical``, in the same excerpt) passed clocks, 24 of 24, and left
electrical open: all that fails is on the pending list. The record wrote its figures to
``runs/signoff.csv``.

- Port skew 37.2 ps at its worst corner against 47.05 ps, all 98 port registers within the
  bound at SS, TT and FF (layout top-r16q3: 55.8 ps at FF on 2).
- Clock slew 55.6 ps at TT against 60 ps, passing as before.
- Setup +15.2 ps at SS; hold +0.005 ps at FF, +9.1 ps at SS and +10.3 ps at TT, every mode,
  passing; at FF with no margin.
- Slew over 0.32 ns at 32 pins at SS, 29 at TT and 30 at FF (layout top-r16q3: 110, 29, 30),
  worst ``clkbal_4529/A`` 0.818 ns. 30 of the 32 at SS are clock pins on six inner nets of the
  tree; a probe on layout top-r16q3 read each as a long-wire buffer (BUFx12 or BUFx24,
  ``wire6103``, ``wire6104``, ``wire6105``, ``wire6071``, ``wire6108``, ``wire6090``) in the
  north strip driving chain heads, leaf buffers or slice clock buffers about 180 um south,
  with 47 to 76 fF of wire. The other two are data pins in u_ingress at 0.325 ns. Loads pass.
- DRC 0 violations, LVS, routing, equivalence, gate-level simulation (18 of 18), IR (1.43%),
  power 263.8 mW, coverage and mutants pass.

The project's own scripts on layout top-r16p:

- flat timing across the hierarchy (``scripts/flat_timing.sh`` on sign-off's final netlist and
  parasitics of both levels): passes in every mode and corner, setup +7.6 ps at SS, hold
  +4.2 ps at SS and +0.0 ps at FF with no failing endpoint (layout top-r16q3: +9.3 ps, +2.6 ps
  at FF).
- scan shift through all 5 chains of the final netlists: passes (1,337 s).
- memory BIST on the final netlists: passes, and fails on the injected fault.
- per-instance IR (``scripts/ir_per_instance.py`` on sign-off's IR of this layout and the
  slice's as before): worst 2.574% at slice 4's VSS against 3%, all 16 pass.
- SLVT share 8.2% (4,119 of 50,104 cells; ``scripts/final_figures.tcl``).
- four-state reset simulation: passes both, core, fabric and fabric_x and fails core_x (1,488
  of 2,116 checks with an unknown control output), as on layout top-r16q3.

What is left: the slew at the six trunk nets. A repeater on such a net moves its whole subtree
(run top-r16m, attempt b), so the skew step, the passes and the port step would have to run
again after it; that was not run.
