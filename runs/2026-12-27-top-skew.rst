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
   * - ECO pass 2: swap (172 cells), sizing, hold repair at 5 ps
     - (see below)
     -
     -
     - 2 cells sized up, 22 hold buffers, 47 nets changed

The hold repair replaces hold buffers of the route stage on the paths it repairs: in a probe
session on the skew database it inserted 479 buffers and changed 5,081 nets, the same with
``-skip_buffer_removal``; at a margin of 3 ps it inserted 326 and changed 2,450. Chains of
buffers in front of each failing endpoint alone (a probe of that form) took 3,785 buffers and
5,923 nets at 10 ps, 1,962 buffers and 2,996 nets at 3 ps, so the stage keeps the resizer.

Pass 1 left one path 393.5 ps short of setup at SS: ``g_slice[6].near_drop_q`` to slice 6's
``res_drop`` pin, through six hold buffers, four of them new, each driving 7 to 15 fF (long
wires once legalized; the repair's own view read +5.8 ps). The skew step had delayed slice 6's
clock pin by 8 chain buffers, which took hold out of the paths that it launches and put it
into the paths that it captures. Pass 2 (``TOP_ECO_SETUP_REPAIR=1``) swapped that path to SLVT
(-102.1 ps left) and sized two of its buffers up (+10.3 ps in its own view).
