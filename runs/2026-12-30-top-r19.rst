Run top-r19: the top rebuilt by make, first run of the whole ECO recipe
=======================================================================

The build folders of every earlier layout were lost when the build machine was replaced.
Run top-r19 rebuilds the top from an empty folder with ``make top-final TOP_THREADS=10
TOP_SLICE_PREREQ=`` on the views of run slice-r6, with the flow as at commit b097c54 (one
comment in ``flow/nrc_top/flow.sdc`` differed; the stamps were renewed for the committed
file). It is the first run that takes the timing ECO as the flow holds it, repeater session,
skew step, three passes, port step and a last pass, under ``make`` from end to end.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis to placement
     - 28,262 cells with the 8 slices
     - 16 minutes
   * - clock tree, balancing and global route with repair
     - 889 clock groups at SS from 901.8 to 919.4 ps (10% to 90%), at FF from 465.5 to
       554.5 ps; repair ended at setup -117.0 ps, hold -157.5 ps
     - 87 minutes
   * - detailed route
     - 0 violations, 967,330 um of wire
     - 48 minutes
   * - ECO, before (its own extraction)
     - setup -223.7 ps (307), hold at FF -171.9 ps (780), at SS -112.9 ps (209), 443 slew
       violations at SS
     -
   * - ECO, repeater session
     - 17 clock repeaters, five of them on trunks (BUFx24 or BUFx16f half way along the
       corridor path, on ``net6077``, ``net6100``, ``net6102``, ``net6107`` and ``net6109``),
       and data repeaters on long nets; the route stopped once with DRT-1231 at
       ``u_outlink/g_entry[0].entry_q[35]$_DFF_P_/SE`` and routed again to 0 violations
       without that net's wires (2,155 s). Extracted: setup -219.4 ps (280), hold at FF
       -141.7 ps (790), at SS -133.7 ps (181), 155 slew violations
     - 57 minutes
   * - ECO, skew step
     - SLVT swap of 3,061 cells (setup -16.9 ps, 2 endpoints), 908 nets changed; the route
       stopped with DRT-1231 on the same pin as the repeater session's and routed again to 0
       violations (1,992 s). Extracted: setup -120.2 ps (13), hold at FF -58.7 ps (695), at SS
       -93.3 ps (256), 107 slew violations
     - 51 minutes
   * - ECO, first pass (SLVT swap and hold repair)
     - 308 cells swapped to SLVT, 137 hold buffers (its own view: setup +7.7 ps, hold at FF
       +4.9 ps, at SS +10.0 ps, 100 slew violations). The session stopped when the build
       machine's session ended and was taken up with ``TOP_ECO_RESUME=1`` from the skew step's
       database, the first use of the resume; its route stopped with DRT-1231 three times: in
       the router's first pass on the SE pin that had stopped the two routes before it, then in
       the third pass of each retry, on ``u_merge/frame_min_level[28]`` SI and on
       ``u_cfar/window_sum_q[0][72]`` SI; the third retry, with the
       three nets' wires off, routed to 0 violations (2,565 s). Extracted: setup -110.2 ps on
       one endpoint, hold at FF -9.3 ps (1), at SS -13.8 ps (1), 121 slew violations
     - 136 minutes
   * - ECO, second pass (slew sizing, SLVT swap, setup and hold repair)
     - slew sizing of 65 cells took the slew violations in its view from 121 to 3, the SLVT
       swap (91 cells) setup to +10.5 ps; hold repair to +6.2 ps at FF and +5.0 ps at SS. From
       this pass on the stage runs at commit 63d641a: every route first takes the wires off the
       nets at the pins of earlier DRT-1231 stops (here 3 nets), and a step retries up to five
       times
     - running at this commit

Figures are the flow's OpenRCX extraction with the func constraints (``reports/top_eco.rpt``).
The skew step's setup of -120.2 ps on 13 endpoints is for the passes after it to take back, as
on run top-r16k. The run has not reached its final stage, so nothing of it has been through
sign-off. The
stage can be taken up where it stopped with ``make top-final TOP_ECO_RESUME=1``.
