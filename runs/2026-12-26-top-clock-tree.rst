Top clock tree
==============

Runs ``top-r6`` and the trials before it, at the top with the slice views of runs
``slice-r2`` and ``slice-r3``, 4 to 8 threads. The clock tree stage is the project's own script
(flow/scripts/top_cts.tcl), because the stock stage legalizes the new buffers without the top's
placement arguments and fences.

Stock tree
----------

With the slices on the clock net, the tree builder put them and every clock gate on a macro
tree of its own and balanced it against the register tree with chains of delay buffers. The
top's registers then spread from 700 to 990 ps of latency at SS (mean 777 ps), and the
options ``-balance_levels`` and ``-obstruction_aware`` changed nothing::

   LAT 000 N gated n=355 min=782 avg=907 max=947
   LAT 400 N gated n=146 min=757 avg=774 max=794
   LAT 700 N free  n=2010 min=813 avg=867 max=917

Setup missed by 275 ps, and hold repair stopped after 8,282 buffers with 4,959 endpoints
still failing::

   [ERROR RSZ-0060] Max buffer count reached.

Changes
-------

* The slices' clock pins come off the net before the tree is built and are then hung on the
  register tree where the arrival lies the slice's insertion delay (235 ps at SS, from its
  view) ahead of the mean arrival at the top's registers (flow/scripts/top_slice_clocks.tcl).
  A buffered clock wire is costed at 0.62 ps/um, as measured on the first such tree. The eight
  slice pins then arrived within 17 ps of the target.
* The clock pin moved to the middle of the north edge, which cut the mean latency at the
  registers from 777 to 642 ps.
* The scan chains are stitched clock group by clock group, because neighbours behind
  different clock gates sit on different branches, and the skew between branches made nearly
  every scan input a hold repair.
* The hold margin at the top is 5 ps.

.. list-table::
   :header-rows: 1

   * - Figure at the end of the clock tree stage
     - stock tree
     - top-r6
   * - mean latency at the top's registers, SS
     - 777 ps
     - 642 ps
   * - slice clock pins against their target
     - on a macro tree
     - within 17 ps
   * - endpoints failing hold before repair
     - 4,959
     - 1,207
   * - hold buffers
     - 8,282 (stopped)
     - 3,273
   * - setup WNS at SS after repair
     - not reached
     - -128.7 ps, 12 endpoints

What still fails
----------------

Every remaining setup miss ends at a clock gate's enable in a link register slice of the
links of slices 0, 1, 4 and 5, and starts at the far end of the same link::

   g_link[0].u_link_strip/u_skid_gate/u_icg/ENA   -203.18 (VIOLATED)
   g_link[1].u_link_strip/u_skid_gate/u_icg/ENA   -194.91 (VIOLATED)
   u_merge/g_link[4].u_link_slice/u_skid_gate/u_icg/ENA   -134.23 (VIOLATED)

These links cross 350 to 600 um in one cycle, about 640 ps of buffered wire, into a clock
gate whose clock pin is early by the gated branch's delay. The links of the two western columns
now take a third register slice half way (``g_mid.u_link_mid`` in the top's RTL), which the top
bench passes unchanged in its figures.

Global route of run ``top-r6`` stopped at pin access::

   [ERROR DRT-0073] No access point for g_slice\[4\].u_slice/res_data[0] (nrc_slice).

A mirrored slice's M4 pins land at y0 + height - y, half a track pitch off the top's M4
tracks when y0 + height is a multiple of the 48 nm pitch. The floorplan now lifts each slice
until its pins lie on the tracks.

Middle register slices
----------------------

Run ``top-r7`` added the middle register slices and left them to global placement and the
register-stage script, which moved their flops but not their gates. The middle slices stayed
near their strip slices and the merge's clock gates missed by 386 ps at 320 endpoints::

   g_link[0].g_mid.u_link_mid/out_valid ... u_merge/g_link[0].u_link_slice/u_main_gate/u_icg/ENA   -386.3 (VIOLATED)

A fence of its own for each middle slice, cut out of the strip's fence, made global placement
diverge (GPL-0305). Run ``top-r8`` instead spreads each middle slice over a 40 um box half way
between its slice's east edge and the east column after global placement, and leaves the
legalization to the detailed placer.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r6
     - top-r8
   * - setup WNS at SS after placement
     - -8.8 ps
     - -6.8 ps
   * - endpoints failing hold before repair
     - 1,207
     - 849
   * - hold buffers
     - 3,273
     - 2,088
   * - setup WNS, TNS at SS after the clock tree
     - -128.7 ps, -841 ps
     - -12.4 ps, -23 ps
