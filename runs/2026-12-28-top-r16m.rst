Top clocks and slew on run top-r16k's routed database (run top-r16m)
=====================================================================

Run top-r16m starts from run top-r16k's final routed top (its ``5_route.odb``, the result of
the fourth ECO pass) and the flow's extraction of it (``5_4_eco_after4.spef``), to take out
what run top-r16k's sign-off left open in the clocks and electrical checks
(``runs/top-r16k-signoff.txt``). Figures come from the flow's OpenRCX extraction in sessions of
their own (``top_eco_extract.tcl``) unless they name sign-off. Each attempt below ran from
the same start, at 12 threads, with the commit named.

What sign-off measured on run top-r16k
--------------------------------------

Read from sign-off's own timing files of run top-r16k (``timing/func/*/sta.tsv`` and
``audit.tsv`` under its output folder):

- Port skew. Sign-off holds each of the 98 port registers of clk within 47.05 ps of the mean
  arrival of all 7,188 registers of clk (870.3 ps at SS, 672.7 ps at TT, 557.1 ps at FF), not of
  the port registers' own mean (825.6 ps at SS), which is what the skew step had held them to.
  u_outlink's 67 out_data registers stood 51.7 to 55.2 ps before the mean at SS (12 ps after it
  at FF); u_ingress's in_rx registers 49 ps before it at SS and 56 ps at FF; mbist_done 33 ps
  after it at SS and 45 ps before it at FF. Sign-off also counts registers that a port reaches
  through logic (u_cfar's product3_q, 49.9 ps before the mean at SS), which the step's list,
  through buffers and inverters only, left out.
- Clock slew at TT over 60 ps: four skid registers of link strip 6 (181 ps), driven by a leaf
  buffer in the north strip at y = 194 um from y = 20 um; eleven near and far control
  registers of slices 4 to 7 in the channels between the slices (91 to 129 ps), whose leaf
  buffers stand in the north strip 117 um away; three slice_mbist_done_r registers (82 ps).
  The slices' clock pins, which the check does not count, read 228 ps (slice 6), 177 ps
  (slice 0), 132 ps (slice 4) and 89 ps (slice 1): the last buffer of a slice's chain stands 73
  to 168 um from the pin.
- Slew over 0.32 ns at SS: 420 pins on 235 nets. The worst are the inputs of long-wire buffers
  on the nets from u_ingress in the west column to the north strip: ``slot_min_level[30]``
  carries 12.0 kOhm and 68 fF of routed wire (sign-off's SPEF), an Elmore delay of about 400 ps
  in the wire alone, which no driver size changes. 30 of the pins are on clock nets (twelve
  chain heads in the south strip on one north-strip BUFx24, 0.77 ns).

Changes
-------

- Commit bad6ef2: the skew step's solver holds the port registers (now every register that a
  timed path from an input reaches or a path to an output starts from) about the mean of all the
  clock's registers, as that mean moves, by a penalty of 100 times the squared ps outside 38 ps,
  and gives hold paths that a slice's clock pin captures a margin of 20 ps (flat timing read
  them 10 to 17 ps tighter than the slice's views on run top-r16k).
- Commits 56bdfb8, c90947c: a repeater session before the skew step, with clock repeaters (a
  buffer at the middle of a clock net's loads over 70 ps at SS for register and slice pins, or
  250 ps for buffer inputs) and data repeaters (a chain of buffers every 60 um along the
  corridors round the slices for signal nets with a load over 0.32 ns at SS).
- Commit 665be0d: clock repeaters for register and slice pins only, inside the skew step after
  its moves; the repeater session off.
- Commit a8df108: repeaters kept beside their loads (out of the slices' keep-out, and passed
  over by the loose-cell move).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What ran
     - Result
   * - a (c90947c)
     - repeater session: 25 clock repeaters and 354 data repeaters on 185 nets (390 pins over
       the limit, 25 nets under 60 um left to sizing); 589 nets changed
     - the detailed router went 8,748 -> 366 violations, then stopped in its third iteration
       with DRT-1231 (``u_merge/g_link[3].u_link_slice/skid_data_q[31]`` SI has no access point;
       no repeater drives it; its pin access read 0 pins without an access point at the start)
   * - b (c90947c, data repeaters off)
     - repeater session: 25 clock repeaters, 15 of them on the tree's inner nets; 50 nets routed
       clean in 2,313 s
     - extraction: setup -500.1 ps at SS (88 endpoints), hold -435.1 ps at FF (789), -401.5 ps at
       SS (322), slew pins 411. A repeater in front of twelve chain heads whose input read
       0.77 ns takes about 150 ps out of the chain heads' delay, so whole subtrees moved. The
       skew step then wanted 2,955 chain buffers; stopped
   * - c (665be0d)
     - skew step: 24 register or slice pins over 70 ps; solver moved 369 groups (1 chain buffer
       in, 896 out), predicted setup -18.6 ps, hold -8.7 ps at FF, port registers -37.6/+35.3 ps
       at SS and -40.2/+26.2 ps at FF about the mean; 10 clock repeaters; 344 nets routed clean
       in 1,985 s
     - extraction: setup -495.2 ps (52), hold -422.1 ps at FF (185), -392.2 ps at SS (147). The
       loose-cell move had sent the repeaters to the far strip: slice 6's, put at its pin at
       (435.7, 22.0) um, stood at (435.7, 194.1) um, and its two wires read 229.8 and 213.6 ps at
       FF. The hold repair pass after it stopped
   * - d (a8df108)
     - as c, the repeaters kept beside their loads
     - the detailed router went 895 -> 139 violations, then stopped in its third iteration with
       DRT-1231 (``g_link[5].u_link_strip/skid_data_q[51]`` SI)
   * - e (a8df108, router seed 7)
     - as d, with ``OR_SEED=7`` on the make line (the log does not show whether the router read
       it)
     - the same counts (895 -> 139) and the same stop on the same pin
   * - f (5bea48a, clock repeaters off)
     - skew step alone: the same solution (369 groups, 1 chain buffer in, 896 out); 327 nets
       routed clean in 2,292 s (780 violations after the first pass)
     - extraction: setup -12.9 ps at SS (3 endpoints), hold -23.8 ps at FF (53) and -30.8 ps at
       SS (43), slew pins 419; port registers about the mean of the 7,188 registers
       -37.2/+35.2 ps at SS and -40.3/+26.4 ps at FF (against 47.05), where the same reading of
       run top-r16k's start gave -59.8/+33.0 and -51.5/+15.4 (sign-off: -55.2 ps at SS); register
       clock pins over 70 ps at SS: 20, as before

With the port penalty the solver's sweeps settle slowly where the start is far off: on attempt
b's start (hold -435.1 ps) hundreds of groups moved in each of 19 sweeps while the port
registers' extremes swung between about 25 and 39 ps; on run top-r16k's start (attempts c to
f) the sweeps moved 406, 244, 106, 38 and then at most 13 groups, and stopped after 17. Where
the out_data registers cannot move later without pushing their output paths' setup below the
floor, the solver moves the mean instead, by taking chain buffers out of many groups (896).

In attempt d, the pin that the router stopped on stands in a row of twelve scan flip-flops of
link strip 5 in the south strip, 24 um from the nearest repeater (clkrep_9, beside slice 6's
clock pin); its net (``g_link[5].u_link_strip/_083_``) joins a hold buffer, that flip-flop's
scan input and the previous flip-flop's output, and no repeater. This was read on the database
after the global route of the same step (a probe with ``NRC_ECO_STOP=repair``), where every
repeater stood beside its loads. Whether that net was among the changed ones was not read. The
cause was not found.

Attempt f, the passes after it
------------------------------

The port figures of attempt f above come from a probe session on the step's database and
extraction (each register's clock pin arrival at SS and FF, ``probe_ports.tcl``, not
committed), in the ECO's own view, whose mean differs from sign-off's (926.7 ps against 870.3 ps
at SS on run top-r16k's start) while the port registers' offsets agree within 5 ps.

The passes after attempt f ran with the scripts of commit 5bea48a (passes 1 and 2) and e9b9095
(passes 3 and 4), each from the one before and its extraction in a session of its own:

.. list-table::
   :header-rows: 1

   * - Pass
     - What ran
     - Result on the extraction after it (setup at SS, hold at FF, hold at SS, slew pins)
   * - 1, with slew sizing
     - slew sizing (401 drivers), 13 SLVT swaps, 108 hold buffers (margin 5 ps); 1,018 nets
       changed
     - the detailed router stopped with DRT-1231 in its third pass
       (``g_link[5].u_link_strip/skid_data_q[51]`` SI, as in attempt d)
   * - 1
     - the same without slew sizing: 23 SLVT swaps, 5 cells sized, 113 hold buffers (margin
       5 ps); 555 nets routed clean in 2,682 s at 12 threads
     - +5.8 ps, +0.3 ps, -3.5 ps (2 endpoints), 418
   * - 2
     - 5 SLVT swaps, no route
     - +9.5 ps, +0.3 ps, -3.5 ps (2), 417; final stage: layout **top-r16m2**
   * - 3
     - hold repair at a margin of 8 ps, 212 hold buffers; 486 nets changed. The router stopped
       with DRT-1231 (``merge_slot_delay_a_q[154]`` SE); ``top_eco_retry.sh`` routed the
       step's database again with that pin's net unrouted: 0 violations in 2,748 s at 8 threads
     - +8.5 ps, +2.9 ps, +1.2 ps, 428
   * - 4
     - SLVT swap (nothing within 10 ps of failing), no route
     - as pass 3; final stage: layout **top-r16m4**

The DRT-1231 stops
------------------

Every stop came in the router's third pass (its "2nd optimization iteration") on a pin of a
scan flip-flop (SDFHx1) whose net the ECO had not changed and whose wires were kept from the
earlier route. Read from the databases before the route:

- the stored access points are not stale: on attempt f's database, a fresh pin access
  (``pin_access``) moved none of the 139,164 routed pins' preferred access points; on the
  slew-sizing pass's database it moved 891, all but 11 on nets without wires (the ones the
  pass changed), and not the pin the router stopped on;
- each of the three pins crosses a gcell line (gcells of 0.57 um) whose index is 7k + 2, with its
  access point on the far side: ``g_link[5].u_link_strip/skid_data_q[51]`` SI spans x = 411.995
  to 412.124 um across the line at 412.110 um, its access point at 412.029 um;
  ``u_merge/g_link[3].u_link_slice/skid_data_q[31]`` SI spans 699.275 to 699.404 um across
  699.390 um, its access point at 699.309 um; ``merge_slot_delay_a_q[154]`` SE spans 235.543 to
  236.582 um across 236.550 um, its access point at 235.557 um. If the router's third pass
  works in windows of 7 gcells offset by -5 gcells (assumed, not read from its source), a
  window begins on each of these lines and holds part of the pin but not its access point.

The stop is the router's, and it writes nothing when it stops. ``top_eco_route.tcl`` (commit
e9b9095) reads the database that each routing step now writes just before its route, takes off
the wires of the net at the pin that the router stopped on, and routes again;
``top_eco_retry.sh`` runs it, up to three times, for each routing session of the stage. On the
slew-sizing pass's database (the first row above) it routed to 0 violations in 4,246 s at 8
threads, through the third pass where the first route had stopped (run in a build folder of its
own, not taken further). Pass 3 above is its first use in the recipe.

Sign-off
--------

Layout top-r16m2 (after pass 2), the whole sign-off at commit a7aa3aa
(``runs/top-r16m2-signoff.txt``): SIGNOFF FAIL, 26 passed; failed: slack; open: clocks,
electrical, record.

- Port skew passes at SS and TT and fails at FF by one register: 51.5 ps against 47.05 ps,
  ``u_merge/g_link[5].u_link_slice/skid_data_q[8]`` at 599.0 ps against the mean of 547.4 ps;
  the other 97 port registers stand within the bound (run top-r16k: 55.2 ps at SS, 52.9 ps at
  TT, 55.7 ps at FF). That register is the end of a scan chain and drives ``scan_out[1]``,
  which the func constraints time on clk; the skew step's list of port registers left the scan
  outputs out, so the solver did not hold it. Commit 192c7db puts the scan outputs' registers
  in; no run has used it yet.
- Clock slew 180.8 ps against 60 ps at TT on 20 pins, as on run top-r16k (no clock repeaters).
- Slew over 0.32 ns: 417 pins at SS (worst ``wire476/A`` 1.238 ns), 151 at TT, 132 at FF; one
  load 94.1 fF against 92.16 fF at ``u_ingress/_1811_/Y``.
- Hold at SS -3.5 ps at 2 of 15,191 endpoints (``g_slice[0].u_slice/res_data[10]`` to
  ``g_link[0].u_link_strip/skid_data_q[10]``), as the flow's extraction read; setup +9.5 ps at
  SS, hold +0.02 ps at FF. Passes 3 and 4 were run for this: +1.2 ps at SS and +2.9 ps at FF on
  the flow's extraction of layout top-r16m4.
- Passed as before: DRC (0), LVS, routing, equivalence, IR 1.43%, power 263.5 mW, gate-level
  simulation, bench, coverage, mutants.

A first sign-off of layout top-r16m4 with ``--record``, started at commit 192c7db, was stopped
unfinished to land within its session; the second, below, ran to the end.

Layout top-r16m4 (after pass 4), the whole sign-off with ``--record`` at commit 9782183
(``runs/top-r16m4-signoff.txt``): SIGNOFF FAIL, 26 passed; failed: slack, record; open: clocks,
electrical. Both failures are the pending rows nrc_top:slack and nrc_top:record, which the check
says to remove since nothing fails under them; they are removed.

- Setup +8.5 ps at SS, hold +1.2 ps at SS, +1.0 ps at TT and +2.9 ps at FF, every mode (the
  worst hold path ends at ``g_link[1].u_link_strip/skid_data_q[27]`` SI). The flow's extraction
  had read +8.5, +1.2 and +2.9 ps.
- Port skew 35.4 ps at SS, 42.1 ps at TT, 51.9 ps at FF on the same scan chain end as on
  top-r16m2; clock slew 180.8 ps at TT on 20 pins.
- Slew over 0.32 ns: 428 pins at SS, 151 at TT, 134 at FF; one load 94.35 fF against 92.16 fF.
- DRC 0 violations (258 rules, 341 of 1,702 windows), LVS and routing pass, power 263.5 mW,
  IR VDD 1.13%, VSS 1.43%.

The project's own scripts on top-r16m4's final netlist (``6_final.v``): scan shift through all
5 chains passes (43,024 flip-flops with the slices' chains, 2,159 s); memory BIST on the
netlists passes and flags the injected fault; the four-state reset simulation passes both,
core, fabric and fabric_x and fails core_x, as on run top-r16k; SLVT share 8.1% (3,951 of
48,890 cells).
