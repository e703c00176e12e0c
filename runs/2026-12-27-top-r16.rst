Run top-r16: BIST flags staged, LVT balancing chains
=====================================================

Run top-r16 ran from synthesis with the inputs of commit 08f8ffe: the RTL of commit ee037a2
(the slices' BIST flags take a second register stage at the top, which run top-r15a's timing
called for) and the clock balancing step with LVT chains, a strong last buffer on each
slice's chain and the chains fitted at SS alone (attempt b; attempt a, with chains fitted to
both corners, stopped after its balancing: ``runs/2026-12-27-top-clock-balance.rst``). Build
folder ``build/nrc_top_r16``, 8 threads to the global route stage and 12 from detailed route
on.

Flow
----

.. list-table::
   :header-rows: 1

   * - Point
     - top-r16
     - top-r15a
   * - clock balancing: groups at SS, 10% to 90% (balancing session)
     - 957 to 974 ps (4,910 chain buffers in the final netlist)
     - 925 to 948 ps (3,309)
   * - global route stage, before repair
     - setup -461.3 ps / -48.8 ns, hold -159.3 ps
     - setup -380.7 ps / -23.5 ns, hold -184.4 ps
   * - after setup repair
     - -83.9 ps / -2.5 ns, 17 endpoints
     - -442.3 ps / -3.4 ns, 8 endpoints
   * - after hold repair and legalization
     - setup -233.5 ps / -6.9 ns, hold -113.9 ps
     - setup -323.5 ps / -7.0 ns, hold -175.8 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route
     - 0 violations, 57.3 minutes at 12 threads
     - 0 violations, 53.2 minutes
   * - final report (SPEF): setup at SS; hold at SS and FF
     - -188.0 ps / -19.5 ns (319); -175.7 ps (365); -168.1 ps (956)
     - -181.5 ps / -22.7 ns; hold -182.5 ps
   * - cells in the final report, with taps, without fill and macros
     - 56,106 (10,988 timing repair buffers, 1,333 clock buffers)
     - 54,811

The setup repair on the global routes no longer stalls on the BIST flag (run top-r15a sat at
-484 ps on ``slice_mbist_done_q[0]`` for its 1,000 iterations); it ended at -83.9 ps on the
merge's link gate enables. The hold repair then stalled at -131 ps on ``u_merge/cell_filter``
and -118 ps on ``u_rle/word_data``, and the legalization after it cost setup 150 ps.

A probe on the balanced database found that the clock stage's constraints, which the global
route stage reads, still named as the port budgets' reference a register that stood at the
mean arrival before balancing: the sample inputs' hold read -256.5 ps against -107.5 ps with
the reference picked again. Sign-off reads the constraints afresh, so its figures are not
affected, but the stage's hold repair worked against the stale reference on the input
registers. The balancing session now reads the constraints again (commit a684ff4, after this
run); a balancing session with it on this run's clock tree database repeated attempt b's
groups exactly and wrote the new reference.

Sign-off
--------

``signoff run signoff/nrc_top.toml -D top_build=build/nrc_top_r16 -j 10`` at commit a684ff4
(excerpt in ``runs/top-r16-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - top-r16
     - top-r15a (whole sign-off, ``runs/top-r15a-signoff.txt``)
   * - verdict
     - SIGNOFF OPEN, 26 passed; open slack, clocks, electrical, record
     - SIGNOFF FAIL, 25 passed; rtl failed (the RTL changed under the run), open as top-r16
   * - setup at SS, func and bist
     - -188.0 ps, 320 endpoints, -19.5 ns (worst ``merge_slot_delay_b_q[149]`` to
       ``u_merge/frame_delay_q[69]``)
     - -181.5 ps, 303 endpoints, -22.5 ns
   * - hold at FF / TT / SS
     - -168.1 ps (957) / -171.6 ps (476) / -175.7 ps (365), worst into the scan input of
       ``g_slice[7].near_delay_q[0]`` from a link strip register
     - -181.9 ps (778) / -156.0 ps (471) / -180.9 ps (244)
   * - port skew at SS / FF
     - 80.0 ps (7 of 98 over, ``mbist_done``) / 52.2 ps (1 over)
     - passes / 47.3 ps (1 over)
   * - clock slew at TT
     - 208 ps on 20 of 7,550 pins (a link strip leaf that the balancing left 135 ps late)
     - 149 ps on 25 pins
   * - data slew at SS
     - 500 pins, worst 1.38 ns at the input of the long-wire data buffer ``wire747``
     - 472 pins, worst 0.71 ns
   * - IR drop
     - VDD 1.16%, VSS 1.43% (passes)
     - VDD 1.39%, VSS 1.42%
   * - DRC
     - 0 violations in 258 rules on 341 of 1,702 windows
     - 0 violations, same windows
   * - LVS, equivalence, rtl, gatesim, mutants, coverage, power
     - pass (gatesim 18 of 18; mutants 28 of 30 and 18 of 20; coverage 99.6% and 99.3%;
       264.1 mW)
     - pass, apart from rtl

Against run top-r15a the BIST flags no longer limit setup and the hold misses at FF are fewer
in total (-24.2 ns against -29.6 ns) but spread over more endpoints; setup is 6.5 ps worse at
its worst and 3 ns better in total; the port skew at SS, which passed on run top-r15a, is
80 ps: the balance on the global routes (17 ps from 10% to 90%) did not survive to the final
parasitics. The long-wire data buffers' inputs carry the worst slews: nets that the flow
buffered on their placed length and that routed longer round the slices.

Project scripts on this run
---------------------------

- ``scripts/flat_timing.sh`` (``build/flat_timing/r16``): setup -188.0 ps at SS in func and
  bist (383 endpoints, -21.5 ns), hold -175.7 ps at SS (364 endpoints) and -168.1 ps at FF (971
  endpoints) in every mode, one driver in the top without parasitics: FAIL.
- ``scripts/ir_per_instance.py`` on sign-off's IR of this run and the slice's with the 5.4 um
  landings: worst 2.498% (VSS at slice 4) against 3%: PASS.
- ``make top-scan-shift``: all 5 chains (43,024 flip-flops) shift a pattern through: PASS.
- ``scripts/bist_netlist_sim.sh``: PASS (good run and single faulty macros flagged).
- ``scripts/reset_x_sim.sh`` on the routed netlist: both, core, fabric and fabric_x pass,
  core_x fails (1,488 of 2,116 checks with an unknown control output), as listed.
- ``make top-figures``: 45,977 top cells, SLVT 0%.
- The README picture is this run's routed top (``make top-picture``).
