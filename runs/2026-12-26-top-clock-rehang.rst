Top clock tree: clock gates and leaves hung on the register tree (trial)
=========================================================================

Trials on run top-r14a's placement (commit 10999a0), the clock tree stage
(``flow/scripts/top_cts.tcl``) run alone at 4 threads in a folder of its own, each with the
flow's settings (0.62 ps/um, hold margin 5 ps). Figures are the stage's own, at SS for setup
and FF for hold, on placement parasitics.

What the stock tree does
------------------------

The tree builder splits clk into a macro tree for the 54 clock gates and a register tree for
the 1,762 registers that no gate drives, and then balances the two::

   [INFO CTS-0098] Clock net "clk"        Sinks 54    Average sink wire length 542.61 um   Path depth 6 - 6
   [INFO CTS-0098] Clock net "clk_regs"   Sinks 1937  Average sink wire length 450.79 um   Path depth 9 - 10
   [INFO RSZ-0048] Inserted 23 buffers in 11 nets.
   [INFO CTS-0036]  inserted 56 delay buffers

The stage then reported a setup skew of 476 ps on clk (a link register slice of link 4 at
923 ps against the clock gate of link 3 at 452 ps). Traces of the repaired tree, from a clock
pin through each driver up to the port with the arrival at each, showed three causes:

* Seven delay buffers in series, 190 ps, ahead of the register tree's root
  (``delaybuf_49_clk`` to ``delaybuf_55_clk``), to match the macro tree.
* The macro tree's branches to the clock gates of the east column run through the long-wire
  buffers of the repair, one of them legalized into the south strip on a branch between two
  points of the north strip (``max_length6022`` at y = 18 um between y = 194 um and 197 um),
  and then through up to seven delay buffers: the gates' clock pins arrived from 530 to
  1,100 ps.
* Every inner net of the register tree lies in the north strip, and the south strip's leaves
  hang on 175 um wires down the channels (``wire6047`` at (520, 193) drives
  ``clkbuf_leaf_158_clk_regs`` at (518, 19), 629 ps in, 819 ps out).

The trial
---------

``flow/scripts/top_icg_clocks.tcl`` (with ``TOP_CLOCK_REHANG=1``) takes each gate's clock pin
off the macro tree, removes the macro tree and bypasses the delay buffers, hangs again each leaf
whose registers lie more than 25 ps from the mean of the registers without a gate, and hangs
each gate's clock pin, by a buffer of its own, where its registers then arrive at that mean; a
gate still more than 20 ps off is hung again with the delay per micron that its first wire
showed. The slices' clock pins are then hung as before. Arrival by region of the registers on
clk (probe of the tree database with the stage's M5 clock wire parasitics):

.. list-table::
   :header-rows: 1

   * - Region
     - Stock tree, gates hung (trial 2)
     - Leaves and gates hung (trial 3)
   * - North strip, east half
     - 642 ps (619 to 687)
     - 515 ps (501 to 569)
   * - South strip, east half
     - 860 ps (700 to 930)
     - 500 ps (406 to 581)
   * - East column
     - 689 ps (602 to 865)
     - 494 ps (426 to 650)
   * - West column
     - 676 ps (596 to 731)
     - 544 ps (443 to 626)

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - top-r14a (stock)
     - trial 4 (leaves and gates, slices across the rows)
     - trial 6 (as 4, long-wire buffers every 80 um)
     - trial 7 (as committed: slices on their own side)
   * - Mean arrival, registers without a gate
     - 736 ps (all registers)
     - 489 ps
     - 489 ps
     - 489 ps
   * - Worst gated branch from that mean
     - (not measured)
     - +154 ps
     - +228 ps
     - +151 ps
   * - Slice clock pins against their target
     - 484 to 511 ps against 501 ps
     - 286 to 415 ps against 299 ps
     - 299 to 431 ps against 310 ps
     - 283 to 526 ps against 299 ps
   * - Before repair: setup WNS / TNS, hold WNS
     - -311.0 / -16,107 / -210.4 ps
     - -301.8 / -7,936 / -134.1 ps
     - -271.6 / -11,102 / -167.2 ps
     - -302.0 / -8,650 / -134.1 ps
   * - After repair: setup WNS / TNS, hold WNS
     - -146.8 / -2,919 / +5.1 ps
     - -196.9 / -2,120 / -8.6 ps
     - -181.0 / -2,952 / +0.3 ps
     - -205.6 / -2,433 / -9.3 ps

The trial lowers the latency by 190 ps and halves the setup TNS before repair, but the repaired
tree reads worse setup WNS and hold, so it stays off. Its estimates miss on long wires: the
east column's gates, hung 400 to 500 um from their taps, landed 85 to 150 ps late, because the
long-wire buffers of ``repair_clock_nets`` stand where the legalizer puts them, up to 176 um off
the wire (``wire6137`` at (501, 20) on a wire from (401, 196) to (719, 105)). Buffering every
80 um (trial 6) made the gated branches worse, not better.

After repair the worst endpoints are the same with either tree: the BIST done flags
(``slice_mbist_done_q[k]`` to ``mbist_done``, an AND of eight flags across the die in one
cycle) and the merge's frame registers (``u_merge/frame_delay_q``, ``frame_min_level``), which
are data paths, not skew. Closing them needs the flags staged near the east column and the
merge's frame logic kept together, which is RTL and placement work for the next run.

Buffering every long clock wire after the tree
----------------------------------------------

Sign-off of run top-r14a found 577 ps of clock slew at TT at one register of link 7 and
0.83 ns at the inputs of two leaf buffers of the south strip. In the tree database the register
hangs directly on a BUFx24 of the tree builder's long-wire repair in the north strip, 180 um
away (482 ps of slew at SS already after the tree). A trial (trial 8, stock tree) ran
``repair_clock_nets -max_wire_length 60`` on every clock net after the slices were hung::

   [INFO RSZ-0048] Inserted 139 buffers in 66 nets.
   worst slack max -500.01        (before repair; -311.0 in run top-r14a)
   worst slack min -404.98
   worst slack max -267.51        (after repair; -146.8 in run top-r14a)
   worst slack min -276.30

The new buffers unbalance the branches they land on, so the slew has to be bounded while the
tree is built and balanced, not after. The change was not kept.
