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
       times. Its route did not stop with DRT-1231, but from the router's tenth pass to its
       43rd it held 2 to 4 violations, all at slice 3's north-east corner (x 686.9 to 691.3 um,
       y 189.9 to 192.6 um): metal spacing between a top net's wire and the slice's obstruction
       on M3 just above its north edge and on M6 just east of its east edge, and shorts between
       top nets beside them. It was stopped there (not converging).
     - 65 minutes with the pass's repair, to the stop
   * - ECO, second pass, route again (by hand, as top_eco_retry.sh does from commit b3e06c1)
     - from the pass's database before its route, with the wires also taken off the 29 nets
       named in its violation reports (17 of them had wires) and 14 threads: the same corner
       held 2 violations (on ``net6132`` on M3 at the north edge and ``_0784_`` on M6 at the
       east edge) from the tenth pass to the 43rd; stopped there
     - 50 minutes to the stop
   * - ECO, second pass, route again with a keep-out frame (trial)
     - as above, 10 threads, with routing obstructions on M2 to M7 in a strip 0.37 um high
       above slice 3's north edge (x 684.0 to 691.7 um) and 0.5 um wide east of its east edge
       (y 186.0 to 192.9 um), written into the pass's database before the route by a session of
       its own; no cell stands in either strip. Worse: 5,347 violations after the first pass
       (4,809 without the frame) and 315 after the seventh and eighth (65 after the fourth
       without it); 309 of the 343 in the report after the sixth lie between x 690 and 695 um; the wires kept from before, which cross the strips, now
       broke the obstructions and crowded the corner. Stopped there, and the pass's database
       before its route put back as it was
     - 47 minutes to the stop
   * - ECO, second pass, route again with the frame and the nets round it taken off (trial)
     - the same frame, and the wires taken off every net whose pins' bounding box comes within
       1 um of it (637 nets, clock and scan enable nets among them), 10 threads: 10,587
       violations after the router's first pass, then 1,100, 826 and 415 after the next three
       (the flow's route of this pass: 4,500, 254, 183 and 54); running when the session ended,
       so its end is not known
     - 35 minutes at the end of the session

The cause of the stuck violations is not established. The placement at that corner is the
same as before the pass (one flip-flop above it swapped to SLVT); the nets whose wires the
pass changed reach the corner, and the router's passes move the violations between them
rather than clear them. The repeater session, the skew step and the first pass routed the same
corner clean. The frame as tried is not a fix, since it was laid over wires that cross it.
The frame with the nets round it routed afresh had not shown within four passes that it
converges. Still untried: a keep-out round the slices' corners from the top's floorplan on, which needs the top laid out
again; and a look at which of the pass's 65 resized drivers and hold buffers feed the nets
that reach the corner.

The build folder keeps every finished step (up to the first pass's extraction) and the
second pass's database before its route, as the pass wrote it (the trials' databases were
written beside it and it was put back). ``make top-final TOP_ECO_RESUME=1`` would run the
second pass again from its start, with its repair, and its route would most likely stop in the
same way; the next run of this stage needs a change at that corner first.

Figures are the flow's OpenRCX extraction with the func constraints (``reports/top_eco.rpt``).
The skew step's setup of -120.2 ps on 13 endpoints is for the passes after it to take back, as
on run top-r16k. The run has not reached its final stage, so nothing of it has been through
sign-off.
