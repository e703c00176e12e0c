Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup slack at SS
with 5% derates and the uncertainty, hold is the worst hold slack at FF, both in ps. Cells are
placed standard cells without taps, endcaps, fill or decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um^2)
     - Record
   * - slice-l16-area
     - slice
     - 712f24c
     - placement
     - +119.8
     - 0
     - n/a
     - not run
     - not run
     - 56,108
     - 7,013
     - first synthesis
   * - slice-l16
     - slice
     - 712f24c
     - placement
     - +31.4
     - 0
     - -13.0
     - not run
     - not run
     - 40,512
     - 5,535
     - first synthesis
   * - slice-l12
     - slice
     - 2f55d64
     - placement
     - -30.5
     - -69.2
     - -13.2
     - not run
     - not run
     - 33,026
     - 4,550
     - slice at twelve lanes
   * - top-first
     - top
     - 02e301e
     - placement
     - -1256.1
     - -204,044
     - +18.6 (ideal clocks)
     - not run
     - not run
     - 29,068
     - 5,034
     - top placement
   * - top-r4
     - top
     - 8b5efc5
     - placement
     - -216.4
     - -3,525
     - n/a
     - not run
     - not run
     - 31,426
     - 5,328
     - top placement
   * - top-r5
     - top
     - 6ddc227
     - placement
     - -5.2
     - -5.8
     - +17.9 (ideal clocks)
     - not run
     - not run
     - 31,518
     - 5,346
     - top placement
   * - slice-r1
     - slice
     - dcb9a71
     - GDS
     - +10.3
     - 0
     - +10.5
     - 0
     - 0
     - 36,911
     - 4,916
     - slice routing
   * - slice-r2
     - slice
     - 6ddc227
     - GDS, full sign-off
     - +10.3
     - 0
     - +10.5
     - 0
     - 0
     - 36,911
     - 4,916
     - slice routing
   * - slice-r3
     - slice
     - c07c3f4
     - GDS, full sign-off
     - +21.0
     - 0
     - +11.3
     - 0
     - 0
     - 37,003
     - 4,918
     - slice outline from the measured growth
   * - slice-r4
     - slice
     - trial
     - GDS, IR only
     - +21.2
     - 0
     - +11.6
     - 0
     - 0
     - 37,003
     - 4,918
     - slice outline from the measured growth
   * - top-r6
     - top
     - c07c3f4
     - clock tree; global route stopped (DRT-0073)
     - -128.7
     - -841
     - +4.9
     - not run
     - not run
     - 30,944 placed, then 3,273 hold buffers
     - n/a
     - top clock tree
   * - top-r7
     - top
     - 5b4f69c
     - clock tree, stopped during setup repair
     - -386.3 (before repair)
     - -26,080
     - -213.3 (before repair)
     - not run
     - not run
     - 33,261 placed
     - 5,604
     - top clock tree
   * - top-r8
     - top
     - d16434c
     - clock tree; global route still removing overflow after an hour, stopped
     - -12.4
     - -23
     - +1.8
     - not known
     - not run
     - 32,318 placed, then 2,088 hold buffers
     - 5,424 placed
     - top clock tree, top global route
   * - slice-r5
     - slice
     - 59db776
     - GDS, full sign-off
     - +21.2
     - 0
     - +11.6
     - 0
     - 0
     - 37,003
     - 4,918
     - slice outline from the measured growth
   * - top-r9
     - top
     - fbfcb8a
     - clock tree
     - -1.1
     - -2.2
     - -5.3
     - not run
     - not run
     - 32,319 placed, then 2,283 hold buffers
     - 5,425 placed
     - top global route
   * - top-r10a
     - top
     - 1aeb1d3 (trial)
     - clock tree; global route stopped in its extra iterations
     - -65.0
     - -140
     - -5.9
     - 41,062 after 3 extra iterations
     - not run
     - 32,894 placed, then 4,009 hold buffers
     - 5,506 placed
     - top strips and cells outside the fences
   * - top-r10b
     - top
     - 1aeb1d3 (trial)
     - clock tree; global route stopped
     - -61.5
     - -1,459
     - +4.3
     - 41,352 after 3 extra iterations (placed database)
     - not run
     - 33,071 placed, then 2,737 hold buffers
     - 5,659 placed
     - top strips and cells outside the fences
   * - top-r10d
     - top
     - 1aeb1d3 (trial)
     - clock tree; global route
     - -95.3
     - -230
     - +4.8
     - 2,932 after 5 extra iterations
     - not run
     - 34,040 placed, then 3,120 hold buffers
     - 5,833 placed
     - top strips and cells outside the fences
   * - top-r10e
     - top
     - 451d9e9 (trial)
     - clock tree
     - -196.7
     - -4,769
     - -27.3
     - 849 after 5 extra iterations (trial route)
     - not run
     - placed figures overwritten, then 3,244 hold buffers
     - n/a
     - top strips and cells outside the fences
   * - top-r10f
     - top
     - working tree after 451d9e9
     - global route of run top-r10e's clock tree
     - see record
     - see record
     - see record
     - 567 after 30 extra iterations
     - not run
     - as top-r10e
     - n/a
     - top strips and cells outside the fences
   * - top-r11a
     - top
     - cce252d with split_crossing_nets of e95229f
     - detailed route, GDS, whole sign-off
     - -212.7
     - -7,691
     - -86.7
     - 0 after 13 extra iterations
     - 0 router violations; deck: stock rules only
     - 43,414 routed (15,894 buffers)
     - 6,763 routed
     - top global route without overflow
   * - top-r11b
     - top
     - cce252d
     - global route (detailed route stopped)
     - -239.7
     - -3,792
     - -23.1
     - 0 after 13 extra iterations
     - not run
     - see record
     - n/a
     - top global route without overflow
   * - top-r12a
     - top
     - 7c5aa36 (core inset, BIST flags staged)
     - detailed route, GDS, grid and IR sign-off
     - -227.3
     - -11,177
     - -62.3
     - 0 after 6 extra iterations
     - 0 router violations; deck not run
     - 41,192 routed (13,648 buffers)
     - n/a
     - top with the core inset and the fix for N4
   * - top-r12a-eco
     - top
     - 3350c2d (ECO stage on top-r12a's routed database)
     - repair, full new route, fill
     - -253.2
     - -9,891
     - -54.9
     - n/a
     - 0 router violations; deck not run
     - 41,741
     - n/a
     - top with the core inset and the fix for N4
   * - top-r13a
     - top
     - b857fc2 (N4 fix), global route repair bound of d02beb4
     - global route, stopped in its hold repair
     - -393.0 (global routes)
     - -14,935
     - -261.8 (global routes)
     - 106 after 30 extra iterations
     - not run
     - 28,195 synthesized
     - n/a
     - top with the core inset and the fix for N4
   * - top-r13b-cts
     - top
     - clock nets left whole by split_crossing_nets, on top-r13a's placement
     - global route, timed before repair
     - -355.3 (global routes)
     - -41,560
     - -162.2 (global routes)
     - 0 after 13 extra iterations
     - not run
     - see record
     - n/a
     - top with the core inset and the fix for N4
   * - top-r14a
     - top
     - 10999a0 (N4 fix, row halo, clock nets whole)
     - detailed route, GDS, whole sign-off
     - -258.8
     - -30,412
     - -101.9
     - 0 after 15 extra iterations
     - 0 router violations; sign-off DRC 0
     - 49,082 routed (21,549 buffers)
     - n/a
     - top with the current RTL, routed and signed off
   * - top-r14a-cts-rehang
     - top
     - 105532f (TOP_CLOCK_REHANG=1), on top-r14a's placement
     - clock tree stage
     - -205.6 (after the stage's repair)
     - -2,433
     - -9.3
     - not run
     - not run
     - see record
     - n/a
     - top clock tree: gates and leaves hung on the register tree
   * - top-r14a-clock-balance
     - top
     - 8ca4755 (probes cb1 to cb3), on top-r14a's clock tree database
     - clock balancing on the global routes, before repair
     - -317.7 (cb3)
     - -45,020
     - -89.5
     - not run
     - not run
     - +3,905 chain buffers
     - n/a
     - top clock latencies balanced on the global routes
   * - top-r15a
     - top
     - 812def7 (clock balancing, M7 every 5.4 um, resets timed from the edge)
     - detailed route, GDS, whole sign-off (``runs/top-r15a-signoff.txt``)
     - -181.5
     - -22,540
     - -181.9
     - 0
     - 0 router violations; sign-off DRC passes
     - 54,811 in the final report (with taps)
     - n/a
     - top clock latencies balanced on the global routes
   * - top-r16a
     - top
     - 08f8ffe with TOP_CLOCK_BALANCE_FF_WEIGHT=1 (BIST flags' second stage, LVT chains)
     - clock balancing, then stopped
     - -446.4 (fresh route, before repair)
     - -30,746
     - -275.8 (at SS)
     - not run
     - not run
     - +5,728 chain buffers
     - n/a
     - top clock latencies balanced on the global routes
   * - top-r16
     - top
     - 08f8ffe (BIST flags' second stage, LVT chains at SS)
     - detailed route, GDS, whole sign-off (``runs/top-r16-signoff.txt``)
     - -188.0
     - -19,540
     - -168.1
     - 0
     - 0 router violations; sign-off DRC passes
     - 56,106 in the final report (with taps)
     - n/a
     - ``runs/2026-12-27-top-r16.rst``
   * - top-r16e
     - top
     - top-r16's routed database, ECO in its first form (SLVT swap, extraction in the same session)
     - ECO, GDS, part of sign-off
     - +3.0
     - 0
     - -168.1
     - n/a
     - sign-off routing and LVS fail (wires' patches lost to the extraction)
     - 45,977 (3,419 SLVT)
     - n/a
     - ``runs/2026-12-27-top-eco.rst``
   * - top-r16s
     - top
     - top-r16's routed database through the ECO of a4630b5 (SLVT swap alone)
     - ECO, GDS, whole sign-off (``runs/top-r16s-signoff.txt``)
     - +3.0
     - 0
     - -168.1
     - n/a
     - routing and LVS pass
     - 45,977 (3,419 SLVT)
     - n/a
     - ``runs/2026-12-27-top-eco.rst``
   * - top-r16h
     - top
     - top-r16's routed database through the ECO of a4630b5 with hold repair (margin 10 ps)
     - ECO's detailed route, killed at its ninth iteration (out of memory)
     - +3.0 (repair's view)
     - 0
     - +10.0 (repair's view)
     - n/a
     - 2,254 router violations after eight iterations
     - +4,392 hold buffers
     - n/a
     - ``runs/2026-12-27-top-eco.rst``
   * - top-r16h2
     - top
     - as top-r16h, at 12 threads with nothing beside it
     - ECO's detailed route, ended with the session
     - +3.0 (repair's view)
     - 0
     - +10.0 (repair's view)
     - n/a
     - the same counts as top-r16h by iteration, then 2,193 and 2,106; 2,018 of 2,455 in the south strip's east end
     - +4,392 hold buffers
     - n/a
     - ``runs/2026-12-27-top-eco.rst``
   * - top-r16k
     - top
     - top-r16's routed database through the skew step (60ea3ee) and four ECO passes (the
       stage's forms of 30ed7e1 and b5dc56b; the record says which pass ran which)
     - ECO, GDS, whole sign-off (``runs/top-r16k-signoff.txt``)
     - +13.3 (stage's extraction); sign-off passes
     - 0
     - +5.1 (stage's extraction); sign-off passes
     - n/a
     - routing and LVS pass
     - 49,259 (3,923 SLVT)
     - n/a
     - ``runs/2026-12-27-top-skew.rst``
   * - top-r16m
     - top
     - run top-r16k's final database through the ECO's skew step with the port registers about
       the mean of all registers (bad6ef2 to 5bea48a; attempts a to f in the record), then
       four passes (5bea48a, e9b9095): layouts top-r16m2 (after pass 2) and top-r16m4
     - top-r16m2: GDS, whole sign-off (``runs/top-r16m2-signoff.txt``), FAIL (slack; open
       clocks, electrical, record); top-r16m4: GDS, whole sign-off with --record at 9782183
       (``runs/top-r16m4-signoff.txt``), FAIL (slack and record on their stale pending rows
       only; open clocks, electrical)
     - +9.5 (top-r16m2, sign-off); +8.5 (top-r16m4, sign-off)
     - 0
     - -3.5 at SS, 2 endpoints (top-r16m2, sign-off); +2.9 at FF, +1.0 at TT (top-r16m4,
       sign-off)
     - n/a
     - routing, DRC and LVS pass (both); port skew 51.9 ps at FF on one scan chain end, passes
       at SS and TT (top-r16m4); five router stops with DRT-1231, the last routed again by
       ``top_eco_retry.sh``
     - 48,643 (top-r16m2); 48,890 (top-r16m4)
     - n/a
     - ``runs/2026-12-28-top-r16m.rst``
   * - top-r16q
     - top
     - layout top-r16m4 through the repeater session (10 clock, 353 data repeaters), the skew
       step with the scan chain ends as port registers (192c7db), and three passes (slew
       sizing, SLVT swaps, hold repair), scripts of 9782183: layout top-r16q3
     - GDS, whole sign-off with --record at aceee95 (``runs/top-r16q3-signoff.txt``), OPEN
       (27 passed; open clocks, electrical)
     - +14.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - n/a
     - DRC, routing and LVS pass; clock slew passes; port skew 55.8 ps at FF on 2 of 98; slew
       pins 110 at SS; flat timing passes
     - 50,048
     - n/a
     - ``runs/2026-12-28-top-r16q.rst``
   * - top-r16p
     - top
     - layout top-r16q3 through the port step (a35cb2b: 2 chain buffers out, 58 swapped to
       SLVT, 11 added in four groups) and a hold, setup and slew pass: layout top-r16p
     - GDS, whole sign-off with --record at a35cb2b (``runs/top-r16p-signoff.txt``): 27
       passed, electrical open, clocks failing on its stale pending row alone; clocks 24 of 24
       with the row removed
     - +15.2 (sign-off)
     - 0
     - +0.005 (sign-off)
     - n/a
     - DRC, routing and LVS pass; port skew 37.2 ps, passing at every corner; slew pins 32 at
       SS (30 on six clock trunk nets); flat timing passes
     - 50,104
     - n/a
     - ``runs/2026-12-28-top-r16p.rst``
   * - top-r17
     - top
     - layout top-r16p's routed database; trunk repeaters on the straight line (uncommitted),
       then one in 080760b's form
     - repeater sessions, skew step, pass 5 stopped in its detailed route
     - -19.5 (flow's extraction after the skew step)
     - n/a
     - -91.8
     - n/a
     - repeater and skew routes 0 violations; pass 5's route stopped at 8,323
     - n/a
     - n/a
     - ``runs/2026-12-29-top-r17.rst``
   * - top-r18
     - top
     - 080760b on layout top-r16p's routed database
     - repeater session, skew step, pass 5 in its detailed route when the session ended; the
       build was lost with the machine
     - -30.5 (flow's extraction after the skew step)
     - n/a
     - -36.7
     - n/a
     - repeater and skew routes 0 violations; pass 5's route unfinished (1,416)
     - n/a
     - n/a
     - ``runs/2026-12-29-top-r17.rst``
   * - slice-r6
     - slice
     - 080760b (the inputs of slice-r5), from an empty build folder; sign-off at b097c54
     - GDS, whole sign-off with --record: SIGNOFF PASS (``runs/slice-r6-signoff.txt``)
     - +27.1
     - 0
     - +11.9
     - 0
     - 0
     - 37,067
     - 4,924
     - ``runs/2026-12-29-slice-r6.rst``
   * - top-r19
     - top
     - b097c54 (a comment in ``flow/nrc_top/flow.sdc`` aside), ``make top-final`` from an
       empty build folder, 10 threads, resumed for the first pass; ECO steps from the second
       pass at 63d641a to 7d6994f, 14 threads
     - GDS after the timing ECO; whole sign-off with --record at 87692cb: SIGNOFF OPEN, 28
       passed, electrical open (``runs/top-r19-signoff.txt``); layout top-r19e4 before the last
       pass failed slack (``runs/top-r19e4-signoff.txt``)
     - +11.1
     - 0
     - +0.6
     - 0
     - 0 router violations; sign-off DRC passed
     - 49,427 placed (sign-off count)
     - n/a
     - ``runs/2026-12-30-top-r19.rst``
   * - top-r19s
     - top
     - top-r19's last pass, then the slew step and a pass after it under ``make top-final
       TOP_THREADS=12 TOP_ECO_RESUME=1`` at a7233e0 (shift constraints of 1c4ff2e)
     - GDS after the timing ECO; whole sign-off with --record at 8b0a863: SIGNOFF PASS, 29
       passed (``runs/top-r19s-signoff.txt``); flat timing fails (record)
     - +13.6
     - 0
     - +1.6
     - 0
     - 0 router violations; sign-off DRC passed
     - 49,454 (``make top-figures``)
     - n/a
     - ``runs/2026-12-30-top-r19.rst``

Hold before the clock tree is shown for information only: the tree and its repair set it.
