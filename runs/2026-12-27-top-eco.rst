Top timing ECO on run top-r16's routed database
================================================

Run top-r16's routed top (``build/nrc_top_r16``, inputs of commit 08f8ffe) failed setup by
188.0 ps at SS over 320 endpoints and hold by 168.1 ps at FF over 957 in its whole sign-off.
This record covers the probes on that database and the timing ECO stage that came from them
(``flow/scripts/top_eco.tcl``, ``top_eco_lib.tcl``, ``top_eco_extract.tcl``). Every figure
below was read in an OpenROAD session on run top-r16's ``5_3_fillcell.odb`` with the flow's
OpenRCX extraction (the same rules as sign-off's), unless it names sign-off. The flow's
extraction reproduced sign-off's figures on the unchanged database exactly: setup -188.0 ps /
-19.5 ns over 320 endpoints, hold -168.1 ps over 957 at FF and -175.7 ps over 365 at SS, 500
slew and 1 load violations.

The clock groups on the detailed routes
---------------------------------------

The balancing step brought the clock groups' mean arrivals within 957 to 974 ps at SS (10% to
90%) on the global routes. On the extracted detailed routes the same 889 groups read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Lowest
     - 10%
     - Median
     - 90%
     - Highest
   * - SS
     - 837.0
     - 872.6
     - 914.3
     - 961.3
     - 1,044.0
   * - FF
     - 435.9
     - 477.9
     - 515.1
     - 541.5
     - 606.9

The late groups at SS are leaves of the south strip under slices 6 and 7 (``clkbuf_leaf_99`` to
``clkbuf_leaf_105``, ``clkbuf_leaf_162`` to ``clkbuf_leaf_177``) and a leaf of link strip 6;
the early ones at FF are the branches of link strip 1 and of the register file's mirror gate.
The worst setup path of sign-off (``merge_slot_delay_b_q[149]`` to ``u_merge/frame_delay_q[69]``)
launches at 998 ps and captures at 826 ps: 172 ps of its 188 ps miss is skew. Its launch group
hangs on ``net6104``, which a BUFx24 in the north strip (``wire6105``, y = 194 um) drives to
twelve chain heads in the south strip (y = 10 to 18 um): 353 um of wire, 145 um on M4 and
205 um on M5 down a column channel (final DEF), 296 ps at SS and 270 ps at FF from the driver to
the farthest head.

A probe routed run top-r16's balanced database again with the clock nets held to M6 and M7
(``set_routing_layers -clock M6-M7``) against the flow's M4 to M7. On the global routes the
groups read 865 to 940 ps at SS (10% to 90%) against 931 to 975 ps, 465 to 528 ps at FF against
487 to 594 ps, the latest group 1,017 ps against 1,080 ps; worst setup on the global routes
-386.5 ps against -461.3 ps, hold -122.4 ps against -159.3 ps; no overflow in either. The
balancing had been fitted to the M4 routes, so the probe does not say what balancing on M6 and
M7 would reach; no run has used it.

SLVT swap on the failing setup paths
------------------------------------

ASAP7's SLVT cells have the footprint and pins of the LVT and RVT ones, so a swap moves no wire.
The stage swaps every LVT or RVT cell on the worst path to each endpoint within 10 ps of failing
setup at SS, and repeats on the new timing:

.. list-table::
   :header-rows: 1

   * - Pass
     - Endpoints within 10 ps
     - Cells swapped
     - Setup after, WNS / TNS (failing)
   * - 1
     - 348
     - 3,209
     - -65.6 ps / -458.7 ps (18)
   * - 2
     - 28
     - 208
     - +3.0 ps / 0 (0)
   * - 3
     - 2
     - 2
     - +3.0 ps / 0 (0)

3,419 cells, 7.4% of the top's 45,977 (``make top-figures``, limit 25%). Hold at FF moved from
957 to 1,012 failing endpoints (TNS -24.4 ns to -24.9 ns), slew violations from 500 to 420.
Sign-off on that database (run top-r16e below) confirmed setup: no setup item failed in any
mode or corner.

Hold repair
-----------

Hold repair (``repair_timing -hold``) on the extracted wires before the swap, with a margin of
20 ps, found 7,508 endpoints within the margin, inserted about 10,000 buffers in 20 minutes and
left hold at -53.9 ps at FF (34 endpoints) and -11.9 ps at SS (1), setup unchanged. Its worst
endpoint stayed for most of the repair on the scan input of ``g_slice[7].near_delay_q[0]``,
whose clock group hangs on ``net6104`` above. That session ended before its route, because its
script was edited while it ran. After the swap and with a margin of 10 ps, the repair found
2,075 endpoints and met hold in its own view (run top-r16h below).

The detailed router after extraction
------------------------------------

The first form of the stage extracted the routed wires and then, in the same session, repaired
and routed the changed nets among the kept wires. Its detailed route flooded: 255,114
violations at a tenth of its first pass (the full route of run top-r16 read 1,414 there). Four
probe sessions on run top-r16's database, each adding one buffer in front of one register's D
pin in place of a decap cell and routing at one iteration, isolated the cause:

.. list-table::
   :header-rows: 1

   * - Session
     - Violations at a tenth of the first pass
   * - no other change
     - 0
   * - fill cells removed first
     - 0
   * - parasitics extracted first
     - 255,431

Extraction rewrites the routed wires' records (sign-off notes that ``extract_parasitics`` drops
the wires' patches). The database of run top-r16e was written in such a session, and its
sign-off failed routing (corner spacing on M2 to M7: 387, 3,252, 2,064, 186, 4 and 1 items)
and LVS (9 wires of the database missing from the GDS). The stage therefore extracts in
sessions of its own (``top_eco_extract.tcl``), before and after the repair, and the repair
session reads the SPEF and never extracts.

Runs
----

Run top-r16e: run top-r16's routed database with the SLVT swap alone, in the first form of the
stage (extraction in the same session). Final stage with the SLVT libraries
(``build/nrc_top_r16e``). Sign-off at commit 74611c6 with the database of that session, stopped
after 24 of its checks (``build/signoff/nrc_top_r16e.partial.log``): setup passed in every mode
and corner; hold failed as before (-168.1 ps at FF over 1,012 endpoints, -175.7 ps at SS over
418, -171.6 ps at TT over 518); port skew 82.4 ps at SS (11 of 98 over) and 49.4 ps at FF;
clock slew 208 ps on 20 pins; slew 420 pins at SS, worst 1.32 ns at ``wire747/A``; routing and
LVS failed as said above; bench, design, equivalence, coverage, grid, parasitics, macros,
corners, crossings, gatesim, power, constrained, sdc, exceptions, mutants, IR and rtl passed.
The layout is not used further.

Run top-r16s: run top-r16's routed database through the stage of commit a4630b5 with the SLVT
swap alone (``TOP_ECO_HOLD=0``; extraction in sessions of their own), then the final stage with
the SLVT libraries (``build/nrc_top_r16s``, 4 and 8 threads). The stage's report::

   step                             setup SS WNS/TNS (n)      hold FF WNS/TNS (n)      hold SS WNS/TNS (n)   slew  load
   before (extracted)              -188.0/-19537.7 (320)    -168.1/-24356.7 (957)    -175.7/-10547.0 (365)    500     1
   SLVT swap (3419 cells)                    3.0/0.0 (0)   -168.1/-24940.9 (1012)    -175.7/-12511.8 (418)    420     1
   after (extracted)                         3.0/0.0 (0)   -168.1/-24940.9 (1012)    -175.7/-12511.8 (418)    420     1

Whole sign-off at commit a4630b5 (``runs/top-r16s-signoff.txt``): SIGNOFF OPEN, 26 checks
passed, open slack (hold only), clocks, electrical and record, as for run top-r16. Setup
+3.0 ps at SS in func and bist, +100.0 ps at TT, +158.9 ps at FF, +6.97 ns at SS in shift;
hold -175.7 ps at SS, -171.6 ps at TT, -168.1 ps at FF in every mode; routing and LVS pass, so
the separate extraction sessions keep the wires intact.

Run top-r16h: run top-r16's routed database through the stage of commit a4630b5 with the swap and
the hold repair (margin 10 ps, ``build/nrc_top_r16h``, 8 threads). The repair took about 7
minutes, found 2,075 endpoints within the margin and added 4,392 buffers, all of which joined
the fences of the strips and columns (north 1,378, south 1,384, east 1,193, west 437); in its own
view setup stayed at +3.0 ps, hold came to +10.0 ps at FF and +10.1 ps at SS, slew violations to
390. 8,020 nets were routed again among the kept wires. The detailed route read 2,762 violations
at a tenth of its first pass (no flood), and then, by iteration: 23,428, 6,403, 5,211, 3,081,
2,681, 2,455, 2,379, 2,254 (the route stage of run top-r16 read 17,786, 3,390, 2,534, 268, 71,
10, 10, 0). After 88 minutes, in its ninth iteration, the kernel's out-of-memory killer ended
the session (19.3 GB resident), while sign-off of run top-r16s and three netlist simulations ran
beside it on the 47 GB machine. There is no database. The violations after the fourth
iteration were spread over M2 to M5 (shorts 1,066, end-of-line keep-out 997, spacing 249,
end-of-line 216, cut spacing 151).

Run top-r16h2 repeated run top-r16h at 12 threads, with only a CI dry run and a netlist
simulation beside it. The
repair and the route repeated run top-r16h's figures exactly (2,075 endpoints; 23,428, 6,403,
5,211, 3,081, 2,681, 2,455, 2,379, 2,254 violations by iteration), at about 8 minutes an
iteration, and went on to 2,193 and 2,106 in its ninth and tenth iterations; it was still
routing, about 150 violations an iteration lower, when the session ended. The
router's report after its fifth iteration places the violations: 2,018 of the 2,455 lie at x =
650 to 700 um, nearly all at y = 0 to 20 um, in the south strip's east end, most between nets
of link strip 7 (``g_link[7].u_link_strip``) and nets that the repair made; 429 lie in the north
strip (y = 190 to 210 um). The hold buffers crowd the few rows of that corner, whose registers
take the scan and skid paths of the seventh link.

What this leaves
----------------

- Setup at SS closes on run top-r16's layout by the SLVT swap alone, at 7.4% SLVT, and the flow
  now runs it (``TOP_ECO ?= 1``).
- Hold needs buffers, and buffers need routing. The incremental route of 4,392 hold buffers did
  not converge in eight iterations, because most of its violations sit in one corner, the south
  strip's east end under link strip 7; a next try should limit the buffers there (take that
  corner's hold misses out at the clock, or give the corner more rows) before the route. The
  hold misses lie mostly at scan inputs between clock groups that the detailed routes pulled
  apart (89 ps at SS, 10% to 90%), so balancing the groups on the
  detailed routes first, with chains re-cut from an extraction in a session of its own, would
  take many of them out before any buffer.
- The clock nets on M6 and M7 were probed on the global routes only.
