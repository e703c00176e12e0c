Repeaters and the scan chain ends' skew on layout top-r16m4 (run top-r16q)
==========================================================================

Run top-r16q starts from layout top-r16m4's routed database (run top-r16m's ``5_4_eco4.odb``)
and the flow's extraction of it, to take out what its sign-off left open
(``runs/top-r16m4-signoff.txt``): clock slew at 20 register clock pins, port skew at FF on the
scan chain end that drives ``scan_out[1]``, and data slew at 428 pins. It ran with the scripts
of commit 9782183, at 10 threads, every routing session under ``top_eco_retry.sh``, each step
from the one before and its extraction in a session of its own. The driver script was kept
in the build folder and not committed; its settings are the flow's defaults except as named.
Figures come from the flow's OpenRCX extraction (``top_eco_extract.tcl``) unless they name
sign-off; columns as in ``reports/top_eco.rpt``: setup at SS, hold at FF, hold at SS (worst /
total (failing endpoints)), pins over the slew limit at SS.

.. list-table::
   :header-rows: 1

   * - Step
     - What ran
     - Result on the extraction after it
   * - repeater session
     - ``top_eco_repeat.tcl`` with ``TOP_ECO_CLOCK_SLEW_PS=70`` for register and slice clock
       pins and ``TOP_ECO_CLOCK_BUFFER_SLEW_PS=1e9`` (no repeater on the tree's inner nets,
       which moved whole subtrees on run top-r16m, attempt b), ``TOP_ECO_DATA_REPEAT=1``:
       10 clock repeaters (five leaf nets, one link strip's skid clock, four slice clock pins'
       chains), 353 data repeaters on 184 nets (428 pins over 0.32 ns; 27 nets under 60 um
       left to sizing); 557 nets routed to 0 violations in 2,781 s, no DRT-1231 stop
     - -46.5 ps (5 endpoints), -15.2 ps (35), +0.7 ps, 140 slew pins (from 428)
   * - skew step
     - 38 SLVT swaps (setup +10.6 ps), then the solver with 329 port registers (the scan chain
       ends now among them): 220 groups moved, 287 chain buffers added, 19 taken out; it
       predicted hold -0.1 ps at FF and -5.7 ps at SS, setup -5.7 ps, port registers
       -38.0/+31.3 ps about the mean at SS and -45.3/+48.5 ps at FF; 472 nets routed to 0
       violations in 2,277 s, no DRT-1231 stop
     - -7.9 ps (3), -26.4 ps (4), -53.2 ps (4), 139
   * - pass 1
     - slew sizing (33 cells, 139 -> 98 slew pins in its own view), 35 SLVT swaps, hold repair
       at a margin of 8 ps (own view: setup +6.4 ps, hold +8.0 ps at FF, +8.8 ps at SS); 633
       nets routed to 0 violations in 2,289 s, no DRT-1231 stop
     - +4.5 ps, -10.1 ps (3), -6.5 ps (1), 106
   * - pass 2
     - 37 SLVT swaps, no route
     - +15.5 ps, -10.1 ps (4), -6.5 ps (1), 106
   * - pass 3
     - hold repair at a margin of 10 ps (225 endpoints, 86 hold buffers; own view: hold
       +10.0 ps at FF, +11.8 ps at SS), setup repair by sizing (nothing to do), no slew
       sizing; 457 nets routed to 0 violations in 2,834 s, no DRT-1231 stop
     - +14.8 ps, +8.2 ps, +11.4 ps, 110; final stage: layout **top-r16q3** (50,048 cells)

No route of this run stopped with DRT-1231, so ``top_eco_retry.sh`` ran none of its second
routes here.

Of the 110 pins over 0.32 ns at SS after pass 3 (the ECO's own count, read from
``reports/top_eco_checks_after2.rpt`` for pass 2), the worst 20 are clock pins: the inputs of
chain buffers of the balancing step, up to 0.82 ns (``clkbal_4529/A``), and a leaf buffer's
input (``clkbuf_leaf_176_clk_regs/A``, 0.78 ns). They sit on the tree's inner nets, where this
run put no repeater (``TOP_ECO_CLOCK_BUFFER_SLEW_PS=1e9``), since a repeater there moves the
whole subtree (run top-r16m, attempt b). The data pins left read 0.32 to 0.40 ns, mostly in
u_ingress.

The final stage was first started on pass 2's database, with hold failing, and stopped at its
fill step, which could not read the slice's Liberty view from the run's copy of the sources
(the copy had no ``build`` link); pass 3 was run instead.

Sign-off
--------

Layout top-r16q3, the whole sign-off with ``--record`` at commit aceee95, at 12 jobs
(``runs/top-r16q3-signoff.txt``): SIGNOFF OPEN, 27 passed; open: clocks, electrical; the record
wrote its figures to ``runs/signoff.csv``.

- Setup +14.8 ps at SS, hold +8.7 ps at SS and +8.2 ps at FF, every mode.
- Clock slew passes: 55.6 ps at TT, worst ``slice_mbist_done_q[6]`` (layout top-r16m4: 180.8 ps
  on 20 pins).
- Port skew 35.0 ps at SS and 45.3 ps at TT, passing, and 55.8 ps at FF on 2 of 98 port
  registers, failing; the worst is ``u_merge/g_link[5].u_link_slice/skid_data_q[8]``, the scan
  chain end at ``scan_out[1]``, at 608.0 ps against the mean of 552.2 ps (layout top-r16m4:
  51.9 ps). The solver had it among its 329 port registers and predicted the port registers'
  spread at FF at -45.3/+48.5 ps about the mean, over the bound already; why it could not pull
  that group earlier was not read.
- Slew over 0.32 ns at 110 pins at SS, 29 at TT and 30 at FF (layout top-r16m4: 428, 151, 134),
  worst ``clkbal_4529/A`` 0.822 ns; loads pass (one 2.2 fF over on top-r16m4).
- DRC 0 violations (258 rules, 341 of 1,702 windows), LVS, routing, equivalence, gate-level
  simulation, IR (VDD 1.14%, VSS 1.43%), power 263.8 mW pass.

The project's own scripts on layout top-r16q3:

- flat timing across the hierarchy (``scripts/flat_timing.sh`` on sign-off's final netlist and
  parasitics of both levels): passes in every mode and corner, setup +9.3 ps at SS, hold
  +2.9 ps at SS and +2.6 ps at FF. On layout top-r16m4 it read setup -3.6 ps (1 endpoint) and
  hold -2.6 ps at FF (8 endpoints, slice 3's ``res_data`` into link strip 3's skid registers).
- scan shift through all 5 chains of the final netlists: passes (1,478 s).
- memory BIST on the final netlists: passes, and fails on the injected fault.
- per-instance IR (``scripts/ir_per_instance.py``, the slice's IR as for run top-r16k): worst
  2.574% at slice 4's VSS against 3%, all 16 pass.
- SLVT share 8.1% (4,061 of 50,048 cells).
- four-state reset simulation: passes both, core, fabric and fabric_x and fails core_x
  (1,488 of 2,116 checks with an unknown control output), as on layout top-r16m4.

The port skew miss, read in a probe session (OpenROAD on sign-off's final database and FF
parasitics with the func constraints, not committed; its arrivals differ from sign-off's by
some tens of ps, since it did not build sign-off's view of the ports): the clock path of
``u_merge/g_link[5].u_link_slice/skid_data_q[8]`` runs through six long-wire buffers on the
trunk (``wire6070`` alone 96.7 ps) and the leaf buffer ``clkbuf_leaf_9_clk`` (154.8 ps at FF),
with three chain buffers of the balancing step left in front of its clock gate
(``clkbal_621``, ``clkbal_622``, ``clkbal_4535``, about 35 ps together at FF). The hold path
into it from ``g_link[5].g_mid.u_link_mid/out_data[8]`` read +28.4 ps in the same probe.
Taking out the three chain buffers would bring the register near the mean at FF and cost about
that much hold, which the solver's hold term weighs against the port term; this is reasoning on
the probe's figures, not a run.
