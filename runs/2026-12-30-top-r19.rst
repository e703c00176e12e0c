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
   * - ECO, second pass, route with every wire off and the guides kept (by hand, next session,
       as ``top_eco_retry.sh`` does from commit cf8bdbc)
     - from the pass's database before its route, the wires of all 48,641 signal nets taken off
       and the global route's guides kept, 14 threads: 19,978 violations after the router's
       first pass, then 4,985, 3,505, 449, 187, 146, 127, 95, 95, 7 and down to 1 by the 20th
       (``net1934`` on M3 just above slice 3's north edge, x 689.4 um), which stayed for ten
       passes and then cleared: 0 violations (2,852 s). Extracted: setup -11.0 ps (4), hold at
       FF -9.3 ps (14), at SS -24.5 ps (55), 80 slew violations (in the pass's own view before
       its route: +10.5, +6.2, +5.0 and 3)
     - 48 minutes
   * - ECO, third pass (SLVT swap alone), from here under ``make top-final TOP_THREADS=14
       TOP_ECO_RESUME=1`` at commit 3fdb7be
     - 143 cells swapped to SLVT: setup +11.0 ps; no wire changed
     - 5 minutes
   * - ECO, port step
     - 12 port registers outside 35 ps of the mean clock arrival, 6 groups changed (2 chain
       buffers out, 86 swapped to SLVT, 20 added), 26 nets routed again, 0 violations
       (1,054 s). Extracted: setup +11.0 ps, hold at FF -20.6 ps (35), at SS -24.3 ps (54), 80
       slew violations
     - 19 minutes
   * - ECO, pass after the port step (slew sizing, setup and hold repair)
     - 64 drivers sized for slew (80 to 10 slew violations in its own view), hold repair to
       +10.0 ps at FF and +10.1 ps at SS in its own view, 980 nets routed again, 0 violations
       (2,010 s). Extracted: setup +9.7 ps, hold at FF -1.8 ps (8), at SS +2.5 ps, 19 slew
       violations
     - 36 minutes
   * - Sign-off of that layout (layout top-r19e4: final stage of ``make top-final`` at commit
       3fdb7be, then ``signoff run signoff/nrc_top.toml -D top_build=build/nrc_top_r19e4 -j 6``,
       without ``--record``, beside the next pass)
     - slack failed: setup -21.4 ps at SS in func and bist on 8 endpoints, worst ``out_ready``
       to ``u_outlink/u_output_stage/u_skid_gate/u_icg/ENA`` through nine hold buffers; hold
       -1.8 ps at FF on 8 endpoints (as the ECO's extraction read). Electrical open: slew over
       0.32 ns at 19 pins at SS, 5 at TT, 5 at FF, worst ``cross_far_3872/A`` 0.402 ns.
       Crossings failed: the shift mode, which leaves ``test_mode`` free since commit b097c54,
       showed the reset pins' synchronizers and ``test_mode`` to the status register's clock
       gate with no entry (with the entries of commit 2994ba9 the check passes 12 of 12 on this
       layout). Clocks (port skew and clock slew), LVS, IR, gate-level simulation, routing and
       the constraints' checks passed
     - see below
   * - ECO, second pass after the port step, first try (commit 76dcde6)
     - stopped during its route when the sign-off above showed that the ECO read the port
       budgets wrong: its sessions read the SDC that the global route stage wrote, whose
       reference pins for the port budgets (``at_mean_arrival``) came from that stage's
       estimates. Read from the layout above, the ECO put ``out_ready`` 66 ps earlier at SS
       than sign-off did (setup +45.1 ps where sign-off read -21.4 ps), so it had repaired hold
       on that path (nine buffers) that sign-off does not see. From commit 2994ba9 every ECO
       session reads the parasitics first and the constraints after them; on the same layout it
       then reads -18.5 ps on that path, and +63.0 ps of hold at FF
     - 25 minutes, lost
   * - ECO, second pass after the port step, second try (commit 2994ba9, by hand as
       ``flow/top.mk`` runs it; 5_4_eco5)
     - in its own view on the extraction of the pass before: setup -18.5 ps (the ``out_ready``
       path), hold at FF -1.8 ps; slew sizing of 17 drivers took hold at FF to -8.0 ps (136),
       the SLVT swap (97 cells) setup to +13.3 ps, hold repair to +5.0 ps at FF and +5.5 ps at
       SS; 639 nets routed again, 0 violations. Extracted: setup -4.8 ps (3), hold at FF
       -41.4 ps (376), at SS -16.3 ps (66), 9 slew violations. The slew sizing had sized up a
       clock trunk's buffer (``max_length6081``, BUFx12f to BUFx24, which drives ``wire6107``),
       and with that net routed again the ``u_merge`` and ``u_rle`` registers' clock came about
       40 ps later at FF than the pass had estimated (capture at 668.5 ps against launch at
       493.2 ps on the worst path). The final stage on it was stopped. From commit 7d6994f this
       pass sizes nothing for slew
     - 55 minutes

The third try of the second pass after the port step (commit 7d6994f, no slew sizing; by hand
as ``flow/top.mk`` runs it) swapped 97 cells to SLVT (setup +13.3 ps in its own view, which now
counts the port budgets on the extracted parasitics), repaired hold on 8 endpoints to +5.1 ps at
FF and +8.0 ps at SS, and routed its 214 changed nets to 0 violations. The first ``make
top-final`` after it built the final stage from the second try's database: ``5_route.odb`` is
copied by the ECO recipe, which had finished with that try, and the change to the recipe that
dropped the slew sizing (a literal in ``flow/top.mk``) does not enter the stage's checksum. That
final stage was stopped, the ECO's stamp removed by hand, and ``make top-final
TOP_ECO_RESUME=1`` run again, which extracts the third try and copies it. Extracted: setup
+13.4 ps at SS, hold +1.8 ps at FF and +8.2 ps at SS, 19 slew violations (the pass sized nothing
for slew). Its final stage ran at commit ed5baf1. The project's scan enable check on its final database
(``scan_enable_check.tcl`` with ``constraints/nrc_top.shift.sdc``, as ``make top-scan-enable``
runs it) failed: 360 of 7,240 SE pins untimed for hold (setup timed), all in ``u_ahb_regs``
(hclk), since ``scan_en`` has its input delay on clk alone and the shift constraints cut hold
from clk to hclk. The sign-off with ``--record`` at commit 87692cb (``runs/top-r19-signoff.txt``)
printed SIGNOFF OPEN: 28 checks passed, electrical open on its pending row (slew over 0.32 ns at
19 pins at SS, 5 at TT, 5 at FF, worst 0.402 ns at ``cross_far_3872/A``). Setup +11.1 ps at SS,
hold +0.6 ps at FF and +8.2 ps at SS in every mode; in the shift mode setup from ``scan_en``
+4.68 ns at SS; crossings 12 of 12; clock slew 47.3 ps at TT, port skew 40.2 ps at FF; IR 1.50%;
power 264.2 mW; DRC, LVS, gate-level simulation, routing and the constraints' checks passed;
19 figures written to ``runs/signoff.csv``. The project's scan shift through every chain and the netlist BIST passed
on the final netlist; the other own checks (reset-x, flat timing, IR per instance, figures)
were not run on it.

Why the second pass's routes stuck
----------------------------------

Read from the second pass's database before its route (a probe session, not in the flow):
the nets whose wires the pass took off (360 of them) include most of the status registers'
nets, which run from the registers above slice 3's north-east corner (x 687 to 690 um, y 194
to 200 um) to their sources in ``u_merge``, 60 to 90 um south in the east strip, so every one
turns round that corner. The guides that the ECO's incremental global routes (with
``-allow_congestion``) had added there had filled the gcells at the corner beyond their
tracks: in the gcell just outside the corner, 25 guides on M3 (about 16 tracks) and 17 on M2,
against 22 and 15 after the first pass, and 17 to 21 on M3 in each gcell along the slice's
east edge below it. The route stage's global route, over all nets, had ended with no overflow
on any layer. Two probes to give those nets new guides round a routing obstruction at the
corner by an incremental global route left their guides as they were (the 111 nets through
the corner were marked by detaching and attaching a pin, then by moving a cell of each and
back); a global route of every net on that database ended with no overflow (not used).
The route of every net with the guides kept converged; its last violation was again an M3
wire end just above slice 3's north edge, which the router cleared after ten passes.
``top_eco_retry.sh`` now first routes a step that ends with 20 violations or fewer again from
its own database with keep-off strips beside the slice's edge at each violation, and then
routes every net (guides kept, then a new global route as well); the keep-off strips have not
been used on a route yet.

The record of the session that ended before this one said the next run of this stage needed a
change at that corner first; the route of every net cleared it without one.

Figures of the ECO are the flow's OpenRCX extraction with the func constraints
(``reports/top_eco.rpt``).

Shift constraints, slew step and the last pass (layout top-r19s)
----------------------------------------------------------------

The shift constraints (commit 1c4ff2e) give ``scan_en`` and ``test_mode`` an input delay
against hclk as well (``-add_delay``, same 300 ps budget), so that the SE pins of the
``u_ahb_regs`` flip-flops, in hclk, are timed for hold in the shift mode. On the final layout
above, the project's scan enable check (``make top-scan-enable``'s session) then passed: 7,240
SE pins timed, worst hold +85.3 ps without parasitics (it had failed on the same database
with 360 pins untimed). Sign-off's slack and crossings on that layout with the new
constraints (``--only slack,crossings,electrical``, no record) passed: hold +0.6 ps at FF in
the shift mode as in the others, crossings 12 of 12. The hclk-referenced delay puts the paths
from ``scan_en`` to clk's flip-flops under the clk-to-hclk bounds too, which is why sign-off's
count of excepted endpoints rose from 2,074 to 15,974; their clk-referenced checks stay.

The slew step (``flow/scripts/top_eco_slew.tcl``, commit a7233e0) then ran on the last pass's
database and extraction, under ``make top-final TOP_THREADS=12 TOP_ECO_RESUME=1
TOP_SLICE_PREREQ=``, followed by a hold and setup pass on its extraction (5_4_eco6):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - slew step, first try (repeaters at the middle, clock net too)
     - 15 repeaters on the 15 nets of the 19 pins over 0.32 ns; in its own view, where the new
       nets had no wire yet, setup -93.5 ps and hold -62.4 ps at FF on paths of the subtree of
       the clock trunk ``max_length6081`` to ``wire6107``; stopped during its route. A probe of
       that trunk on the last pass's extraction: 112 ps at SS (98 ps at FF) from the driver's
       output to ``wire6107/A``, 2,986 endpoints behind it, routed 268 um (M5 north along a
       column channel, then M4 and M2 east), so a repeater at its middle would have moved those
       endpoints tens of ps earlier
     - lost
   * - slew step, second try (data nets alone)
     - 14 repeaters; stopped during its route, for the third try below
     - lost
   * - slew step, third try (clock repeater at 0.9 of the path)
     - 15 repeaters (BUFx12f, the clock one of its driver's cell, 27 um before ``wire6107``),
       30 nets changed, routed to 0 violations. Extracted: 0 slew violations, setup
       -1.4 ps at SS on one endpoint, hold +1.8 ps at FF (as before the step) and +0.5 ps at SS
     - 1,450 s for the session
   * - pass after it (5_4_eco6: SLVT swap, hold buffers out, hold repair)
     - 37 cells swapped to SLVT, 4 hold buffers taken out of the ``out_ready`` path, hold
       repair to +5.8 ps at FF and +5.2 ps at SS in its own view, 33 nets routed again, 0
       violations (detailed route 1,451 s). Extracted: setup +13.6 ps at SS, hold +1.6 ps at FF and +5.2 ps
       at SS, 0 slew and load violations
     - 1,527 s for the session
   * - final stage
     - database, GDS with the slices merged, report
     - not timed

The whole sign-off with ``--record`` on that final layout at commit 8b0a863
(``runs/top-r19s-signoff.txt``) printed **SIGNOFF PASS**: 29 checks passed, none open. Setup
+13.6 ps at SS (``u_fabric_clk_reset_sync`` to the mirror gate's enable), hold +1.6 ps at FF
and +5.2 ps at SS, in every mode; in the shift mode setup from ``scan_en`` +4.59 ns at SS;
electrical 0 pins over (worst slew 0.3198 ns); clock slew 47.3 ps at TT; port skew 38.1 ps
at SS and 37.9 ps at FF against 47.05 ps; IR 1.40% (VDD) and 1.50% (VSS) against 1.6%; power
264.2 mW; DRC (258 rules), LVS (traced), gate-level simulation 18 of 18, crossings 12 of 12,
mutants 28 of 30 and 18 of 20, coverage 99.6% of lines and 99.3% of branches; 19 figures in
``runs/signoff.csv``. The electrical pending row was removed first, since a run of the
electrical check alone found nothing under it.

The project's own checks on that final layout: the scan enable check passed (7,240 SE pins,
worst hold +85.3 ps without parasitics); the scan shift through all five chains passed (43,024
flip-flops, 1,278 s); the netlist BIST passed (455 s); ``make top-figures``: 49,454 cells, SLVT
7.7% (3,819); IR per slice instance (``scripts/ir_per_instance.py`` on this sign-off's IR and
run slice-r6's): worst 2.53% (VSS at slice 4) against 3%, 16 of 16 pass.

Flat timing across the hierarchy (``scripts/flat_timing.sh``, both netlists with the slice's
sign-off parasitics of run slice-r6) **failed**: setup -15.0 ps at SS on 9 endpoints, hold
-13.5 ps at SS on 57 and -9.0 ps at FF on 8, in the func and bist modes (hold in the shift
mode as well). Read from its reports and three probe sessions on the last pass's database:

- The setup misses are the sample inputs ``smp_*`` into ``u_ingress``. The flat session's
  mean clock arrival for the port budgets (``at_mean_arrival``) takes the slices' registers in
  too, and its reference pin stood at 941.4 ps at SS against sign-off's mean of 842.8 ps, so
  the inputs arrive about 99 ps later there than sign-off's budget puts them.
- The hold misses are paths out of the slices: ``res_data`` registers to the link strips at
  SS, slice 0's sample outputs into slice 1 at FF. Through the slice's view the arc from
  ``clk`` to ``res_data[1]`` of slice 4 reads 346.5 ps at SS; flat, the same path inside the
  slice takes about 328.7 ps, which is 346.0 ps times 0.95, the early on-chip-variation derate
  of the constraints. The views carry undrated arcs, and neither ``set_timing_derate`` on the
  view's Liberty cell nor on the slice instances changed that arc in the timer (probe), so
  through the views the slices' part of each boundary path has no derate: about 17 ps of
  hold at SS on these paths, and the same share of setup.
- A pass with 20 ps more hold uncertainty at the registers that slice outputs reach read
  hold -13.6 ps at SS on 57 endpoints, as flat timing did, but -18.4 ps at FF on 806, where
  flat timing fails 8: one uncertainty for both corners would add hundreds of buffers. It was
  not run.

The four-state reset simulation of both routed netlists (``make reset-x-netlist``, 2,958 s)
passed the slice (22,820 checks) and the top's cases both, core, fabric and fabric_x, and
failed ``core_x`` (1,487 of 2,116 checks with an unknown control output), as on every layout
before and as ``signoff/pending`` lists.
