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

The port figures of attempt f come from a probe session on the step's database and extraction
(each register's clock pin arrival at SS and FF, ``probe_ports.tcl``, not committed), in the
ECO's own view, whose mean differs from sign-off's (926.7 ps against 870.3 ps at SS on run
top-r16k's start) while the port registers' offsets agree within 5 ps. The hold and setup pass
after it (slew sizing of 401 drivers, 13 SLVT swaps, 11 hold buffers in its own view) read
setup +8.4 ps, hold +5.0 ps at FF and +5.3 ps at SS, and 263 slew pins, in its own view before
its route; its route (1,018 changed nets) was still running when the session ended, so run
top-r16m has no final database, no final stage and no sign-off.
