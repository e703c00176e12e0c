# Noise-radar correlator

This block is the correlator of a short-range imaging noise radar. One complex sample pair
per cycle arrives at the west edge, holding the transmitted noise (4-bit I/Q) and the received
echo (8-bit I/Q). Eight range-gate slices correlate the echo against delayed copies of the
transmitted noise, integrate each range bin over blocks of 1,024 samples and form eight Doppler
filters over 16 blocks. The top merges the finished cells of all slices, takes their magnitude,
detects targets with a cell-averaging threshold across range and sends run-length coded
detections on a 64-bit output link at the east edge. It is built in the ASAP7 kit at 941 ps
(1.0627 GHz) as two levels: `nrc_slice`, hardened once and placed eight times, and `nrc_top`.

![Routed top level of run top-r19 after its last ECO pass (`make top-picture`), M2 to M7 with the slices' layout merged in: eight slices in two rows of four, the top's logic in the strips above and below them and in the end columns, the M7 straps and the column channels between the slices](doc/images/top_route.png)

## Status

Figures here come from the runs named in the table, whose records in `runs/` give the commit
each ran at; the text stands as of the commit that last changed this file.

The slice is signed off: `signoff run signoff/nrc_slice.toml --record` printed SIGNOFF PASS
on the layout of run slice-r6 (`runs/2026-12-29-slice-r6.rst`, excerpt in
`runs/slice-r6-signoff.txt`), the slice rebuilt from an empty build folder by `make slice-views`
with the inputs of run slice-r5, signed off with the shift mode timing `scan_en` and `test_mode`
from their ports and with the bench case `test=delay_step`. Run slice-r5 had printed it before
with `scan_en` and `test_mode` held at 1 in the shift mode (`runs/slice-r5-signoff.txt`).

The top is not signed off: its whole sign-off with `--record` on the final layout of run
top-r19 (`runs/2026-12-30-top-r19.rst`, excerpt in `runs/top-r19-signoff.txt`, signoff at
commit 87692cb) printed SIGNOFF OPEN, 28 checks passed and electrical open on its pending row
(slew over 0.32 ns at 19 data pins at SS, worst 0.402 ns at `cross_far_3872/A`). Setup passes
by +11.1 ps at SS and hold by +0.6 ps at FF and +8.2 ps at SS in every mode, with the shift mode
timing `scan_en` from its port (worst setup from `scan_en` +4.68 ns at SS); crossings, clocks
(clock slew 47.3 ps, port skew 40.2 ps at FF), DRC, LVS, IR (1.50%), power (264.2 mW),
gate-level simulation and the constraints' checks pass. The project's scan enable check fails
on that layout (below), so the shift mode does not yet time `scan_en` to every SE pin for hold.
Run top-r19 rebuilt the top from an empty build folder by `make top-final` with the committed
flow; its detailed route and every step of the timing ECO routed to 0 violations. The second
pass's route stuck at slice 3's north-east corner until it was routed again with every wire
taken off and the global route's guides kept (0 violations in 48 minutes; the ECO's
incremental global routes had overfilled the gcells at that corner). The layout after the pass behind the port step (top-r19e4) went
through the whole sign-off without `--record` (`runs/top-r19e4-signoff.txt`): 26 checks
passed, DRC, LVS, IR (1.50% against 1.6%), power (264.2 mW), gate-level simulation (18 of 18),
routing, clock slew (47.3 ps against 60 ps) and port skew at every corner (40.2 ps at FF
against 47.05 ps) among them; in the shift mode `scan_en` is timed to the SE pins (worst
setup from `scan_en` +4.68 ns at SS). It failed slack: setup -21.4 ps at SS on 8 endpoints,
`out_ready` to the output stage's clock gate behind nine hold buffers, and hold -1.8 ps at FF
on 8 endpoints; crossings, for the shift mode's unlisted reset synchronizers and `test_mode`
(the entries added since pass on that layout); and electrical stayed open (slew over 0.32 ns
at 19 pins at SS, worst 0.402 ns at `cross_far_3872/A`). The setup miss came from the ECO,
which read the port budgets from reference pins chosen on the global route's estimates and put
`out_ready` 66 ps earlier than sign-off; its sessions now read the parasitics before the
constraints. A last hold and setup pass on that view (5_4_eco5, 97 cells swapped to SLVT,
hold repair on 8 endpoints, 214 nets routed again, 0 violations) gave the final layout.

The rows of the table that name top-r19 come from that sign-off; the others still come from
layout top-r16p (`runs/2026-12-28-top-r16p.rst`), signed off at commit a35cb2b with `scan_en`
and `test_mode` held at 1 in the shift mode.

Layout top-r16p is layout top-r16q3 (`runs/2026-12-28-top-r16q.rst`) taken
through the ECO's port step (`flow/scripts/top_eco_port.tcl`, commit a35cb2b) and one more
hold, setup and slew pass, with only the changed nets routed again (both routes reached 0
violations). Its whole sign-off with `--record` at commit a35cb2b
(`runs/top-r16p-signoff.txt`) passed 27 checks and left electrical open; clocks failed only on
its pending row, which had nothing left under it and is removed, and a run of the clocks and
electrical checks alone with the row removed passed clocks (24 of 24). So everything that
failed sign-off on layout top-r16p is the one pending row for electrical:

- electrical: slew over 0.32 ns at 32 pins at SS, 29 at TT, 30 at FF (110, 29 and 30 on
  layout top-r16q3). 30 of the 32 at SS are clock pins on six inner nets of the tree, each a
  long-wire buffer in the north strip driving chain heads, leaf buffers or slice clock
  buffers about 180 um south (worst `clkbal_4529/A`, 0.818 ns); a repeater there moves its
  whole subtree, so the skew step and the passes after it have to run again. The flow now puts
  such repeaters in (runs top-r17 and top-r18, `runs/2026-12-29-top-r17.rst`); neither run
  reached a final layout. The other two are data pins at 0.325 ns. Loads pass.

Port skew now passes at every corner: 37.2 ps against 47.05 ps (layout top-r16q3: 55.8 ps at
FF on 2 of 98 port registers, the scan chain end at `scan_out[1]` and `mbist_done`). The port
step changes the chain in front of a port register's group at both corners at once: chain
buffers out, chain buffers swapped to SLVT and LVT ones added, since a chain buffer moves a
register about twice as far at SS as at FF and `mbist_done`, behind 21 chain buffers, was late
at SS and early at FF. Setup (+15.2 ps at SS) and hold (+0.005 ps at FF, +9.1 ps at SS) pass in
every mode and corner, hold at FF with no margin left. Flat timing of the whole chip across the
hierarchy (`scripts/flat_timing.sh`) passes in every mode and corner (+7.6 ps setup at SS,
+0.0 ps hold at FF with no failing endpoint). DRC (0 violations), LVS (traced), equivalence,
rtl, bench, coverage, mutants, gate-level simulation (18 of 18), grid, routing, power
(263.8 mW), IR (1.43% against 1.6%), clock slew (55.6 ps against 60 ps) and the constraints'
checks pass; the record wrote its figures to `runs/signoff.csv`. On its final netlist the scan
shift through all 5 chains and the memory BIST pass; the four-state reset simulation passes 4 of 5 cases and
fails `core_x`, as before and as listed in `signoff/pending`.

The flow now runs the repeater session, slew sizing and the port step by default
(`TOP_ECO_REPEAT_SESSION ?= 1`, `TOP_ECO_SLEW ?= 1`, `TOP_ECO_PORT ?= 1`); runs top-r16q and
top-r16p ran those steps from a driver script of their own, and `make top-eco` has not run them
end to end. Every routing session of the ECO runs under
`flow/scripts/top_eco_retry.sh`, which routes the step's database again, up to seven times:
with the wires taken off the nets at the pin where the detailed router stopped with DRT-1231 (a
pin without an access point in one of its windows; commit e9b9095); after a route that ended
with 20 violations or fewer, from that route's own database with keep-off strips beside the
slices' edges at the violations (commit 3fdb7be; not yet used on a route); after others, with
the wires taken off the nets named in its violation report (commit b3e06c1), then off every
signal net with the guides kept, then with a new global route as well (commits cf8bdbc and
3fdb7be). The nets of every pin that stopped a route of the stage lose their wires before each
later route of it (commit 63d641a). On run top-r19 each of the first three routes stopped on
the same SE pin.

The skew step (`flow/scripts/top_eco_skew.tcl`, `top_eco_skew.py`) takes the hold misses out
at the clock before any hold buffer goes in: on the extracted routes it writes the paths near
failing setup and hold with the clock group at each end, chooses for each group how many chain
buffers to add or take out of the balancing's chain (the least sum of squared hold shortfalls,
with setup kept above -20 ps at SS; on run top-r16k each port register's group was kept within
45 ps of the port registers' own mean, and port skew failed),
and routes the 872 changed clock nets (0 violations in 25 minutes). It took hold at FF from
-168.1 ps over 1,012 endpoints to -75.1 ps over 635 and at SS from -175.7 ps to -57.0 ps. The
hold repair after it took 479 buffers, whose changed nets routed clean in 41 minutes, where the
same repair without the skew step (run top-r16h) took 4,392 buffers and its route stalled above
2,000 violations in one crowded corner. The passes after it took hold buffers out of a path
into slice 6 that they had stretched over long wires, and swapped its cells to SLVT. The flow
runs the skew step and three passes by default (`TOP_ECO_SKEW ?= 1`, `TOP_ECO_HOLD ?= 1`); the
recipe in its final form has not been run end to end.

The top's worst timing misses come from its clock tree. The tree builder balances clk on its
own wire estimate, before its buffers are legalized into the strips and before any wire is
routed; on run top-r14a's final parasitics the leaves' mean arrivals spread from 581 to
1,150 ps at SS. A step of the flow (`flow/scripts/top_clock_balance.tcl`, in a session of its
own before the global route stage) routes the tree, takes the tree builder's delay buffers
out, and delays every early group of registers by a chain of buffers to within 10 ps of a
common target at SS (`runs/2026-12-27-top-clock-balance.rst`). It brings the groups within
17 ps (10% to 90%) at SS on the global routes, but the groups do not stay together at FF: the
late groups carry long wires, whose delay falls to about 0.6 of its SS value at FF, while a
chain buffer's falls to 0.455 (RVT, run top-r15a) or 0.509 (LVT, run top-r16), so the chained
groups lead at FF by up to 100 ps, and hold repair then costs setup at SS. Fitting the chains to
both corners at once (run top-r16, attempt a) left skew at both and broke hold at SS, since no
buffer reaches the wires' ratio. Between the global routes and the final parasitics the
groups also move apart again (run top-r16: 17 ps at SS on the global routes, port skew 80 ps at
SS in sign-off). What the runs point to: a tree whose branches carry wire and buffers in the
same proportion (the north-south branches detour 410 um round the slices), long wires
buffered on their routed length, and the merge's link gate enables, which its frame parity
reaches through the stale-beat test in one cycle (-128.6 ps at SS on run top-r16 before the
SLVT swap), registered. A trial that re-hung the clock gates at the clock stage
(`TOP_CLOCK_REHANG=1`, `runs/2026-12-26-top-clock-rehang.rst`) is off. The timing ECO stage
(`make top-eco`, on by default) extracts the routed wires in sessions of their own, since the
detailed router of a session that has extracted floods with violations and a database written
after an extraction loses its wires' patches (run top-r16e failed sign-off's routing and LVS
that way). On the extracted detailed routes of run top-r16 the clock groups spread 89 ps at SS
(10% to 90%) against 17 ps on the global routes that they were balanced on, which is where the
hold misses came from; the skew step above moves the groups on those routes. The M7 straps come
every 5.4 um since run top-r15a, which brought the top's IR drop under its limit
(`runs/2026-12-27-top-ir-grid.rst`).

**RTL freeze: commit 5b4f69c.** The RTL changed four times since: at commit b857fc2 for design
review N4, which a failing four-state reset simulation of the top's netlist called for; then
to start the assertions of `nrc_hold_chain` and `nrc_refdelay` at the first reset and keep
them out of synthesis, which the top's gate-level simulation from a random start called for (it
stopped at time 0 on them); and then to give the slices' BIST flags a second register stage
on their way to `mbist_done`, `mbist_fail` and the register file, which the timing of run
top-r15a called for (`slice_mbist_done_q[0]` at -515.6 ps on the global routes, the global
route stage's repair stuck on it at -484 ps, and `slice_mbist_done_q[4]` at -107.3 ps at SS in
sign-off). The flags then take one cycle more; the top bench passes with it. The fourth
change (commit d2621e1) lets the read-collision assertion of `nrc_refdelay` see a new read
trigger meet a waiting read in the first cycle of a new delay, which happens on legal input
and touches only references inside the hold-back; the slice bench's case `test=delay_step`
fired the earlier assertion. The second and fourth changes leave the logic alone: the slice's
netlist is unchanged by them. Both levels meet the coverage bars on the current RTL (slice
100% of lines and branches, top 99.6% of lines and 99.3% of branches) and the mutation bars
(slice 27 of 30 and 17 of 20, top 28 of 30 and 18 of 20), and CI runs coverage and mutants. An
RTL change needs a reason from a report, a review or a failing test.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 941 ps, setup at SS | slack >= 0 in every mode | slice +27.1 ps (every mode); top-r19 +11.1 ps at SS, every mode and corner passing; top-r19e4 -21.4 ps at SS on 8 endpoints in func and bist (`out_ready` to a clock gate enable), failing; top-r16p +15.2 ps, every mode and corner passing, after the ECO; -188.0 ps (320 endpoints) before it; flat across the hierarchy +7.6 ps | slice-r6, top-r19 (`runs/top-r19-signoff.txt`), top-r19e4 (`runs/top-r19e4-signoff.txt`), top-r16p (`runs/top-r16p-signoff.txt`), top-r16 |
| Hold at FF, every mode | slack >= 0 | slice +11.9 ps, the shift mode timing `scan_en` to every SE pin; top-r19 +0.6 ps at FF (+8.2 ps at SS), every mode passing, but 360 SE pins in hclk untimed for hold in the shift mode; top-r19e4 -1.8 ps at FF on 8 endpoints in every mode, failing, with `scan_en` timed in the shift mode; top-r16p +0.005 ps at FF (shift mode with `scan_en` held at 1), every mode and corner passing (+9.1 ps at SS; top-r16q3 +8.2 ps at FF); flat across the hierarchy +0.0 ps at FF, no failing endpoint; run top-r16s read -168.1 ps (1,012 endpoints) | slice-r6, top-r19, top-r19e4, top-r16p, top-r16q3, top-r16s |
| Clock skew at the port registers, clock slew | 47 ps at every corner, 60 ps at TT | top-r19 and top-r19e4: 40.2 ps at FF, 0 of 98 port registers over at every corner; clock slew 47.3 ps, passing; top-r16p: 37.2 ps, all 98 port registers within the bound at every corner; clock slew 55.6 ps, passing; top-r16q3: 55.8 ps at FF on 2 of 98 port registers (worst a scan chain end); top-r16m4: 51.9 ps at FF, clock slew 180.8 ps on 20 of 7,550 pins; top-r16k: 55.2 ps at SS, 52.9 ps at TT, 55.7 ps at FF | top-r19, top-r19e4, top-r16p (`runs/top-r16p-signoff.txt`), top-r16q3, top-r16m4, top-r16k |
| Data slew | 0.32 ns | top-r19 and top-r19e4: 19 pins over at SS (5 at TT, 5 at FF), worst 0.402 ns at `cross_far_3872/A`, data pins at long-wire buffers; top-r16p: 32 pins over at SS (29 at TT, 30 at FF), 30 of them clock pins on six trunk nets from the north strip, worst 0.818 ns; top-r16q3: 110 pins at SS; top-r16m4: 428 pins over at SS, worst 1.24 ns (`wire476`); top-r16k: 420 pins | top-r19, top-r19e4, top-r16p, top-r16q3, top-r16m4, top-r16k |
| Frame interval at full input rate | at most 16,384 cycles | 16,384 | top bench `test=workload` |
| Readout, first beat to last | at most 1.05 cycles a cell | 768 cycles for 768 cells (1.00) | top bench `test=workload` |
| Sample bus latency through a slice | at most 3 cycles, equal in all | 2 cycles, every sample | slice bench `test=workload` |
| SLVT share | at most 25% at each level | slice 0%; top 8.2% (4,119 of 50,104 cells, from the ECO's swaps) | slice-r6, top-r16p (`make slice-figures`, `scripts/final_figures.tcl`) |
| Slice outline | about 2:1, 53% utilization | 162.0 x 79.92 um (2.0:1), 51.9% | slice-r6 |
| Slice static IR drop at the M7 landings | 0.8% at the workload's power | VDD 0.57%, VSS 0.59% at landings every 5.4 um (slice-r5: 0.53% and 0.57%; 0.58% and 0.63% every 10.8 um; 0.97% before the grid fix, run slice-r3) | slice-r6 |
| Top static IR drop | 1.6% for the top's own grid | worst 1.43% with M7 every 5.4 um (top-r16q3: VDD 1.14%, VSS 1.43%); top-r14a read 1.82% and 1.99% | top-r16p (`runs/top-r16p-signoff.txt`), top-r16q3, top-r16k |
| Top static IR drop, per slice instance | 3% at 1.25 times peak, both levels | worst 2.57% (VSS at slice 4), all 16 instance and net pairs pass (`scripts/ir_per_instance.py` on sign-off's IR of layout top-r16p, as of layout top-r16q3 and run top-r16k, and of run slice-r5 with the 5.4 um landings); top-r16s read 2.50%, top-r14a 3.28% | top-r16p, top-r16q3, top-r16k |
| DRC and LVS | clean | slice clean; top: DRC 0 violations in 258 rules on the 341 of 1,702 windows that the deck ran (494,545 markers in 17 rules that the stock cells break too, which sign-off counts apart; top-r16q3: 494,310), LVS traced clean (the kit has no LVS deck) | slice-r6, top-r16p, top-r16q3 |
| Memory BIST on the final netlist | passes on every macro, fails on a fault | passes on the routed netlists of both levels, and flags each faulty macro | top-r16p, top-r16q3 (`scripts/bist_netlist_sim.sh`) |
| Four-state reset simulation of the netlists | no control output unknown after reset | slice passes (22,820 checks, run slice-r6); the top's routed netlist passes 4 of 5 cases, and fails `core_x`, in which `hresetn` never falls (1,488 of 2,116 checks with an unknown control output) | slice-r5, top-r16p, top-r16q3 |
| Slice size | about 26,000 instances | 37,067 placed at LANES = 12 (slice-r5: 37,003) | slice-r6 |
| Top's own logic | about 12,000 instances | 28,254 synthesized; 59,388 in the final report with taps (13,699 timing repair buffers; top-r16: 56,106) | top-r16k |
| Mutants caught | 26 of 30 and 14 of 20 | slice 27 and 17, top 28 and 18 | slice-r6 and top-r16 sign-off |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 99.6% and 99.3% | slice-r6 and top-r16 sign-off |

Closed: the specification, the reference model, the whole RTL at full size (eight slices of
twelve lanes, 24 SRAMs), both self-checking benches, mutation testing and coverage at both
levels, the four-state reset simulation on the RTL and on the routed slice's netlist, the slice
to GDS with its whole sign-off passing (run slice-r6, with the shift mode timing `scan_en` to
every scan flip-flop), the top routed to GDS with no router violation, and on
its last signed layout (top-r16p, whose shift mode held `scan_en` at 1) every sign-off check
but electrical: setup and hold in every mode and corner, clock slew and port skew at every corner, DRC, LVS, equivalence, grid, routing,
power, IR, gate-level simulation (18 of 18) and the constraints' checks. Also closed on the
routed top: flat timing across the hierarchy in every mode and corner, the scan shift through
all five chains (43,024 flip-flops with the slices'), memory BIST on both routed netlists, the
IR drop per slice instance (2.57% against 3%), the SLVT share (8.2%), and design review R9 (the
`out_ready` path meets setup by 134.0 ps at SS on run top-r14a's final database, and the
slices' `res_ready` pins by 155 to 465 ps). The project's scripts for flat timing,
per-instance IR, utilization and SLVT share, density, netlist BIST and the scan enable's timing
(`flow/scripts/scan_enable_check.tcl`) are each seen failing on a bad input.

Open: a signed-off top. The final layout of run top-r19 signs off OPEN with electrical open
(slew over 0.32 ns at 19 data pins at SS; `signoff/pending`), and the project's scan enable
check fails on it: 360 of 7,240 SE pins, the `u_ahb_regs` flip-flops in hclk, have no hold
check in the shift constraints, since `scan_en` has its input delay on clk alone and
`constraints/nrc_top.shift.sdc` cuts hold from clk to hclk (setup is timed). Also open: the
four-state reset case `core_x` on the top's netlist; `make signoff` from a clean checkout; the
top's views and hand-off, which follow a signed-off top. Also open: the slice's utilization (51.9% against
53%) and density map (92% against 85% in one bin on run slice-r6); the top's size (28,254 synthesized cells
against an estimate of 12,000 and the planned 24,000 of its limits) and the slice's (37,067
against 26,000). Ten surviving mutants are argued equivalent in `doc/verification.rst`, not
proved.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command, which judges
every check of both levels), OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout. Build results go
to `build/`.

The test command, which CI runs, is:

    make ci

It runs the lock check, both benches, mutation testing and coverage through `signoff`, the
unit tests, the four-state reset simulation, the slice flow through placement with its gate
(`make slice-gate`: unmatched constraints, unconstrained endpoints, illegal macros and
unconnected supplies) and floorplan and scan check (`make slice-check`, which must also fail on
each planted fault), the scan enable's timing in the shift mode on the placed slice
(`make slice-scan-enable`), and `signoff run --early` on the placed slice and on the top's
synthesized netlist. It took 21 minutes on a clean clone of commit 451533f, 28 minutes on
commit 6f97fb2 beside the top's router, and 24 minutes on
commit b5dc56b beside the top's sign-off and netlist simulations.

Other targets: `make signoff` (the whole rebuild and sign-off of both levels with the
project's own scripts, which runs every step and fails at the end if any failed), `make handoff`
(GDS, LEF, Liberty of each corner, netlist, SPEF and constraints of both levels under
`build/handoff`), `make bench`, `make mutants`, `make unit`, `make reset-x`, `make reset-x-netlist` (the
four-state reset simulation on both levels' final netlists), `make top-picture`, `make slice-final`,
`make top-cts`, `make top-final`, `make top-scan-enable` (the scan enable's timing on the final top), `make cases` (regenerates the bench cases; `git diff` shows any change).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking benches of both levels |
| `model/` | bit-exact reference model and the case generators |
| `tests/` | generated cases, macro models, unit tests, reset and scan simulations, fault inputs |
| `constraints/` | SDC of each level and mode (`func`, `shift`, `bist`) |
| `flow/` | OpenROAD-flow-scripts settings and the project's own hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan, reset, scan shift, bump map, utilization and SLVT, density, flat timing, per-instance IR, netlist BIST) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and records of the runs that decided something |

The SRAMs have a typical timing view only, so every SRAM timing figure is an estimate.
