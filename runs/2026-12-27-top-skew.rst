Top clock skew step and hold repair on run top-r16's routed database
=====================================================================

Run top-r16k starts from run top-r16's routed and filled top (``5_3_fillcell.odb``, inputs of
commit 08f8ffe), the database of runs top-r16s and top-r16h. Its figures come from the flow's
own OpenRCX extraction in sessions of their own (``top_eco_extract.tcl``), read into both
corners, unless they name sign-off.

Why the skew step
-----------------

On run top-r16's extracted detailed routes the clock groups of clk spread 873 to 961 ps at SS
and 478 to 542 ps at FF (10% to 90%, ``runs/2026-12-27-top-eco.rst``). After the SLVT swap
hold failed by up to 168.1 ps at FF over 1,012 endpoints. The hold repair of run top-r16h met
hold in its own view with 4,392 buffers, but its route stalled above 2,000 violations, most in
the south strip's east end, where 633 hold buffers of the route stage already stood in 50 by
20 um. So the misses were taken out at the clock first.

The step (``flow/scripts/top_eco_skew.tcl``, ``top_eco_skew.py``, commit 60ea3ee) writes every
path within 150 ps of failing setup at SS and within 120 ps of failing hold at FF or at SS (4
paths an endpoint: 2,858, 56,616 and 48,422 paths), with the clock group of the instance at
each end. A group is what the balancing step used: a leaf buffer's registers, a clock gate's
branch, or a slice's clock pin. Leaf and slice groups can move by chain buffers, added in front
of the head or taken out of the balancing's chain. One chain buffer measured 19.9 ps at SS and
9.7 ps at FF (median of 4,645 on the routed tree). Each group in turn takes the move that gives
the least sum of squared hold shortfalls (below 10 ps) over its own paths, with no setup path
of its own below the lower of its slack and -20 ps, and no port register's group further than
45 ps from the port registers' mean, or no further than before.

.. list-table:: Solver on run top-r16's paths (group pairs whose slack a move can change)
   :header-rows: 1

   * - Objective, setup floor
     - Hold at FF, worst / total (failing pairs)
     - Hold at SS
     - Chain buffers added / taken out
   * - before
     - -168.1 / -14,467.4 (582)
     - -175.7 / -8,004.1 (269)
     - 
   * - worst first, 0 ps
     - -97.7 / -4,839.6 (515)
     - -58.9 / -1,812.9 (186)
     - 875 / 158
   * - worst first, -20 ps
     - -68.6 / -4,516.9 (519)
     - -48.9 / -1,862.3 (192)
     - 881 / 168
   * - squares, -20 ps (used)
     - -78.3 / -4,008.1 (331)
     - -40.9 / -1,533.7 (134)
     - 696 / 125

A floor of -40 or -60 ps gained little over -20. What is left cannot move by the clock alone:
a group that both launches and captures failing hold paths, and groups whose latency is mostly
wire, which falls to about 0.9 of its SS value at FF against 0.5 for a chain buffer.

Run top-r16k
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS, WNS / TNS (failing)
     - Hold at FF
     - Hold at SS
     - Notes
   * - SLVT swap (3,419 cells)
     - +3.0 / 0 (0)
     - -168.1 / -24,940.9 (1,012)
     - -175.7 / -12,511.8 (418)
     - as run top-r16s
   * - skew step, extracted
     - -23.3 / -211.0 (22)
     - -75.1 / -7,732.0 (635)
     - -57.0 / -3,578.5 (276)
     - 310 groups moved (303 leaves, 7 slices), 696 chain buffers added, 125 taken out;
       872 nets routed again, 1,118 violations after the first iteration, 0 in 25 minutes
       at 12 threads
   * - ECO pass 1: swap (331 cells), hold repair at 10 ps, extracted
     - -393.5 / -461.9 (7)
     - -6.4 / -20.7 (6)
     - -0.3 / -0.3 (1)
     - 479 hold buffers, 5,081 nets changed; route 15,612, 3,110, 2,419 ... 50, 28, 28 ... 0
       violations in 41 minutes at 12 threads; 49,230 cells
   * - ECO pass 2: swap (172 cells), sizing (2 cells up), hold repair at 5 ps (22 buffers),
       extracted
     - -121.6 / -121.6 (1)
     - +3.6 / 0 (0)
     - +6.2 / 0 (0)
     - 47 nets changed, 0 violations after 30 minutes at 10 threads
   * - ECO pass 3: swap (2 cells), six hold buffers out of the failing path, hold repair at
       5 ps, extracted
     - -52.5 / -52.5 (1)
     - +5.1 / 0 (0)
     - +6.2 / 0 (0)
     - 21 nets changed, 0 violations after 28 minutes at 12 threads
   * - ECO pass 4: swap alone (7 cells), extracted
     - +13.3 / 0 (0)
     - +5.1 / 0 (0)
     - +6.2 / 0 (0)
     - no wire moved; 420 slew and 1 load violations at SS, as before the step (500 and 1 on
       run top-r16)

The hold repair replaces hold buffers of the route stage on the paths it repairs: in a probe
session on the skew database it inserted 479 buffers and changed 5,081 nets, the same with
``-skip_buffer_removal``; at a margin of 3 ps it inserted 326 and changed 2,450. Chains of
buffers in front of each failing endpoint alone (``TOP_ECO_HOLD_MODE=chains``, a probe) took
3,785 buffers and 5,923 nets at 10 ps, 1,962 buffers and 2,996 nets at 3 ps, so the stage keeps
the resizer.

Pass 1 left one path 393.5 ps short of setup at SS: ``g_slice[6].near_drop_q`` to slice 6's
``res_drop`` pin, through six hold buffers, four of them new, each driving 7 to 15 fF: the path
zigzagged about 60 um between the south strip (y = 17 um) and the channel between the slice
rows (y = 75 to 79 um) once legalized, while the repair's own view, on wires estimated from
the placement, read +5.8 ps. The skew step had delayed slice 6's clock pin by 8 chain buffers,
which took hold out of the paths that it launches and put it into the paths that it captures.
Pass 2 swapped that path to SLVT and sized two of its buffers up (+10.3 ps in its own view,
-121.6 ps on its routed wires, with 165.6 ps of hold slack at FF). Pass 3 took hold buffers out
of it where hold allowed; reading each buffer's delay after the one before had gone (whose nets
had then lost their parasitics), it took all six out, and the hold repair put buffers back
(-52.5 ps on the routed wires). The stage now reads the delays before it takes any buffer out
(commit b5dc56b). Pass 4 swapped seven cells of that path to SLVT and met setup.

The stage's code changed between the passes, each running the working tree of its time:
passes 1 and 2 ran the stage as commit 30ed7e1 has it (pass 1 before the second pass and its
sizing existed, with the same hold repair); pass 3 ran it with the first of the two fixes of
commit b5dc56b (the failing paths read before any other timing query; without it the session
crashed in the timer) but not the second (the delays read before any buffer goes); pass 4 ran
the swap alone, whose code did not change.

The flow's recipe (``make top-eco``) runs the skew step and three passes in the stage's final
form: hold repair at 10 ps; buffers out, sizing and hold repair at 5 ps; a swap alone. Run
top-r16k ran the stage's earlier forms as the passes above say; the recipe as it stands has not
been run end to end.

Sign-off of run top-r16k
------------------------

The final stage with the SLVT libraries, then ``signoff run signoff/nrc_top.toml`` at commit
b5dc56b (excerpt ``runs/top-r16k-signoff.txt``): SIGNOFF FAIL, 26 checks passed. Setup and hold
passed in every mode and corner (worst setup +13.3 ps, worst hold +5.1 ps); the slack check's
one failed item was its pending row for run top-r16s's misses, which nothing matched any more,
and the row is gone. DRC (0 violations in 258 rules on 341 of 1,702 windows), LVS (traced),
equivalence, rtl, bench, coverage, mutants, gate-level simulation (18 of 18), grid, routing,
power (264.5 mW), IR (VDD 1.16%, VSS 1.43%) and the constraints' checks passed. Open:

- clocks: port skew 55.2 ps at SS (``u_outlink/u_output_stage/out_data[31]`` 55 ps before the
  mean of 870.3 ps), 52.9 ps at TT and 55.7 ps at FF (``u_ingress/in_rx_q_q[4]``), against
  47.05 ps (run top-r16s: 82.4 ps at SS, 49.4 ps at FF). The skew step held each port
  register's group to the mean before it moved any group, and the mean moved; clock slew
  180.7 ps at TT on 20 of 7,550 register clock pins (run top-r16s: 208 ps);
- electrical: 420 pins over 0.32 ns of slew at SS, 150 at TT and 133 at FF, worst 1.331 ns at
  ``wire747/A``; one load 94.8 fF against 92.16 fF at ``u_ingress/_1811_/Y``;
- record, which follows a passing run.

The project's own scripts on the same layout: scan shift through all five chains PASS (43,024
flip-flops, 1,511 s); netlist BIST PASS; SLVT share 8.0% (3,923 of 49,259 cells) PASS;
per-instance IR PASS (worst 2.57%, VSS at slice 4); four-state reset on the netlist: both,
core, fabric and fabric_x pass, core_x fails (1,488 of 2,116 checks, listed); flat timing
FAIL: setup -52.5 ps at SS in func and bist over 66 endpoints (paths into the slices, about
0.5 ns of slew at the slice pins, as on run top-r16s), hold -11.6 ps at FF over 27 endpoints and
-2.8 ps at SS over 4, on paths into the slices' registers (slice 5 to slice 6's west inputs,
the near_delay registers into slices 0 and 6), which sign-off's timing through the slice's
views passes; the skew step had moved slice 6's clock pin by 8 chain buffers on the margins
of those views.
