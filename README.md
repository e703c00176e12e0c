# Noise-radar correlator

This block is the correlator of a short-range imaging noise radar. One complex sample pair
per cycle arrives at the west edge, holding the transmitted noise (4-bit I/Q) and the received
echo (8-bit I/Q). Eight range-gate slices correlate the echo against delayed copies of the
transmitted noise, integrate each range bin over blocks of 1,024 samples and form eight Doppler
filters over 16 blocks. The top merges the finished cells of all slices, takes their magnitude,
detects targets with a cell-averaging threshold across range and sends run-length coded
detections on a 64-bit output link at the east edge. It is built in the ASAP7 kit at 941 ps
(1.0627 GHz) as two levels: `nrc_slice`, hardened once and placed eight times, and `nrc_top`.

![Routed top level of run top-r19 after its slew step (layout top-r19s) (`make top-picture`), M2 to M7 with the slices' layout merged in: eight slices in two rows of four, the top's logic in the strips above and below them and in the end columns, the M7 straps and the column channels between the slices](doc/images/top_route.png)

## Status

Figures here come from the runs named in the table, whose records in `runs/` give the commit
each ran at; the text stands as of the commit that last changed this file.

**Both levels are signed off.** The slice: `signoff run signoff/nrc_slice.toml --record`
printed SIGNOFF PASS on the layout of run slice-r6 (`runs/2026-12-29-slice-r6.rst`, excerpt in
`runs/slice-r6-signoff.txt`), rebuilt from an empty build folder by `make slice-views`, with
the shift mode timing `scan_en` and `test_mode` from their ports. The top:
`signoff run signoff/nrc_top.toml --record` printed SIGNOFF PASS, 29 checks passed and none
open, on the final layout of run top-r19 after its slew step (layout top-r19s,
`runs/2026-12-30-top-r19.rst`, excerpt in `runs/top-r19s-signoff.txt`; flow at commit
a7233e0, sign-off at commit 8b0a863). Run top-r19 rebuilt the top from an empty build folder
by `make top-final` with the committed flow, and every route of it, the timing ECO's included,
ended with 0 violations. On that layout setup passes by +13.6 ps at SS and hold by +1.6 ps at
FF and +5.2 ps at SS in every mode; the shift mode times `scan_en` and `test_mode` from their
ports, for the scan flip-flops of both clocks (worst setup from `scan_en` +4.59 ns at SS), and
the project's scan enable check finds all 7,240 of the top's SE pins timed for setup and hold
(`make top-scan-enable`, without parasitics). No pin is over the slew or load limit, clock slew
is 47.3 ps and port skew 38.1 ps; DRC, LVS, IR (1.50%), power (264.2 mW), crossings,
gate-level simulation (18 of 18) and the constraints' checks pass.

The slew step of the timing ECO (`flow/scripts/top_eco_slew.tcl`) closed the last open item,
19 pins over 0.32 ns at SS on the layout before it: one repeater on each of the 15 nets, at
the middle of the path for data and at 0.9 of it for the one clock trunk, whose 2,986
endpoints then kept their arrival (hold at FF +1.8 ps before and after the step on the
extraction); a hold and setup pass followed it.

**Open on the signed-off top: flat timing.** The project's flat timing of both netlists across
the hierarchy (`make flat-timing`) fails on layout top-r19s: hold -13.5 ps at SS on 57
endpoints (the slices' `res_data` registers to the link strips) and -9.0 ps at FF on 8 (slice
0's sample outputs into slice 1), and setup -15.0 ps at SS on 9 (the sample inputs). The hold
misses are margin that sign-off through the slice's views does not see: the slice's views hold undrated arcs, and
the timer applies the constraints' on-chip-variation derate neither to them nor to the slice
instances (probe sessions, run record), so the slices' part of every path across their edge
has no derate at the top, about 17 ps of hold at SS on these paths. The setup misses come from
the flat session's mean clock arrival for the port budgets, which counts the slices'
registers too and stands 99 ps later than sign-off's. Mending the first needs views or
constraints that carry the derate and a new top run from synthesis, whose checksums cover the
constraints and views; mending the second, a flat session that takes the port budgets'
reference from the top's registers alone.

Also open: the four-state reset case `core_x` on the top's netlist (`signoff/pending`; in it
`hresetn` never falls, so the register file stays unknown); `make signoff` from a clean
checkout; the top's views and hand-off (`make handoff`), not yet run on this layout; the
slice's utilization (51.9% against 53%) and density map (92% against 85% in one bin, run
slice-r6); the top's size (28,254 synthesized cells against an estimate of 12,000 and the
planned 24,000 of its limits) and the slice's (37,067 against 26,000). Ten surviving mutants
are argued equivalent in `doc/verification.rst`, not proved.

How the top got there is in the run records (`runs/README.rst`): the clock balancing and skew
step (runs top-r15a to top-r16k), the repeater session and port step (top-r16q to top-r18),
and run top-r19's ECO passes, retries and slew step. The timing ECO's steps and what each did
on which run are described in `flow/top.mk`.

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
| Core clock 941 ps, setup at SS | slack >= 0 in every mode | slice +27.1 ps; top +13.6 ps, every mode and corner; flat across the hierarchy -15.0 ps at SS on 9 sample inputs (port budget reference, see above) | slice-r6, top-r19s (`runs/top-r19s-signoff.txt`) |
| Hold at FF, every mode | slack >= 0 | slice +11.9 ps; top +1.6 ps at FF (+5.2 ps at SS), every mode, the shift mode timing `scan_en` to every SE pin of both clocks; flat across the hierarchy -9.0 ps at FF on 8 endpoints and -13.5 ps at SS on 57, failing | slice-r6, top-r19s |
| Clock skew at the port registers, clock slew | 47 ps at every corner, 60 ps at TT | top: 38.1 ps at SS, 37.9 ps at FF, 0 of 98 port registers over; clock slew 47.3 ps | top-r19s |
| Data slew | 0.32 ns | top: 0 pins over in every mode and corner (worst 0.3198 ns); 19 pins over before the slew step (top-r19) | top-r19s, top-r19 |
| Frame interval at full input rate | at most 16,384 cycles | 16,384 | top bench `test=workload` |
| Readout, first beat to last | at most 1.05 cycles a cell | 768 cycles for 768 cells (1.00) | top bench `test=workload` |
| Sample bus latency through a slice | at most 3 cycles, equal in all | 2 cycles, every sample | slice bench `test=workload` |
| SLVT share | at most 25% at each level | slice 0%; top 7.7% (3,819 of 49,454 cells) | slice-r6, top-r19s (`make slice-figures`, `make top-figures`) |
| Slice outline | about 2:1, 53% utilization | 162.0 x 79.92 um (2.0:1), 51.9% | slice-r6 |
| Slice static IR drop at the M7 landings | 0.8% at the workload's power | VDD 0.57%, VSS 0.59% | slice-r6 |
| Top static IR drop | 1.6% for the top's own grid | VDD 1.40%, VSS 1.50% | top-r19s |
| Top static IR drop, per slice instance | 3% at 1.25 times peak, both levels | worst 2.53% (VSS at slice 4), all 16 instance and net pairs pass (`scripts/ir_per_instance.py`) | top-r19s with slice-r6 |
| DRC and LVS | clean | slice clean; top: DRC passes on 258 rules, LVS traced clean (the kit has no LVS deck) | slice-r6, top-r19s |
| Scan shift through every chain | every chain shifts | all 5 chains, 43,024 flip-flops with the slices' (`make top-scan-shift`) | top-r19s |
| Memory BIST on the final netlist | passes on every macro, fails on a fault | passes on the routed netlists of both levels, and flags each faulty macro (`make top-bist-netlist`) | top-r19s |
| Four-state reset simulation of the netlists | no control output unknown after reset | slice passes (22,820 checks); the top's routed netlist passes 4 of 5 cases and fails `core_x`, in which `hresetn` never falls | slice-r6, top-r19s (`make reset-x-netlist`) |
| Slice size | about 26,000 instances | 37,067 placed at LANES = 12 | slice-r6 |
| Top's own logic | about 12,000 instances | 28,254 synthesized; 49,454 cells in the final layout without taps and fill | top-r19s |
| Mutants caught | 26 of 30 and 14 of 20 | slice 27 and 17, top 28 and 18 | slice-r6, top-r19s sign-off |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 99.6% and 99.3% | slice-r6, top-r19s sign-off |

Closed: the specification, the reference model, the whole RTL at full size (eight slices of
twelve lanes, 24 SRAMs), both self-checking benches, mutation testing and coverage at both
levels, the four-state reset simulation on the RTL and on the routed slice's netlist, both
levels to GDS with their whole sign-off passing (slice-r6 and top-r19s), the scan enable
timed for setup and hold to every scan flip-flop in the shift mode of both levels, and on the
routed top the scan shift through all five chains, memory BIST on both routed netlists, the IR
drop per slice instance, the SLVT share, and design review R9. The project's scripts for flat
timing, per-instance IR, utilization and SLVT share, density, netlist BIST and the scan
enable's timing (`flow/scripts/scan_enable_check.tcl`) are each seen failing on a bad input.

Open: flat timing across the hierarchy (above); the four-state reset case `core_x` on the top's
netlist; `make signoff` from a clean checkout; the hand-off views of the top; the slice's
utilization and density map; the size of both levels against their estimates.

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
