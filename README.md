# Noise-radar correlator

This block is the correlator of a short-range imaging noise radar. One complex sample pair
per cycle arrives at the west edge, holding the transmitted noise (4-bit I/Q) and the received
echo (8-bit I/Q). Eight range-gate slices correlate the echo against delayed copies of the
transmitted noise, integrate each range bin over blocks of 1,024 samples and form eight Doppler
filters over 16 blocks. The top merges the finished cells of all slices, takes their magnitude,
detects targets with a cell-averaging threshold across range and sends run-length coded
detections on a 64-bit output link at the east edge. It is built in the ASAP7 kit at 941 ps
(1.0627 GHz) as two levels: `nrc_slice`, hardened once and placed eight times, and `nrc_top`.

![Routed top level of run top-r12a, M2 to M7 with the slices' layout merged in: eight slices in two rows of four, the top's logic in the strips above and below them and in the end columns, the M7 straps and the column channels between the slices](doc/images/top_route.png)

## Status

Figures here come from the runs named in the table, whose records in `runs/` give the commit
each ran at; the text stands as of the commit that last changed this file.

The slice is signed off: `signoff run signoff/nrc_slice.toml` on the layout of run slice-r5
printed SIGNOFF PASS (29 checks passed, 5 not applicable; excerpt in `runs/slice-r5-signoff.txt`,
run at commit 3d1439c with the slice's inputs as at 59db776).

The top is routed and not signed off. Its whole sign-off last ran on run top-r11a
(`runs/top-r11a-signoff.txt`) and ended SIGNOFF FAIL with 22 checks passing every item of their
own, DRC and LVS included. Run top-r12a (`runs/2026-12-26-top-r12-r13.rst`, commit 7c5aa36,
before the RTL fix below) then took the top with its core one row inside the die to a detailed
route with no violation (54 minutes) and a GDS. Both supplies are in one piece there, and
sign-off's grid check passed on it. Sign-off's physical checks alone ran on it
(`runs/top-r12a-signoff.txt`): placement, routing, parasitics, corners and power (256.3 mW)
passed, and slack, clocks and electrical stayed open. Its IR check read 1.82% on VDD and 5.74%
on VSS against 1.6%. The VSS figure comes from one row under a slice whose rail had lost its
vias in the grid's halo, which the floorplan now avoids (commit dcca8ef, first used by run
top-r14a, which has not reached routing); the VDD figure is alike at every slice and stays open.
Its final report and sign-off read -227.3 ps setup at SS and -62.3 ps hold at FF.

The RTL fix for design review N4 (commit b857fc2) reached run top-r13a, which was stopped in the
hold repair of its global route stage and has no routed database. Its clock tree came out 180 ps
later than run top-r12a's. Its worst hold path shows the cause: the branches of the tree cross
the slice rows through pairs of buffers at the mouths of a channel, each pair adds 140 ps that
the tree builder does not see, and one branch crossed three times. Clock nets are now left whole
(commit 72915f5). On run top-r13a's placement the clock tree stage then read -113.2 ps setup and
+0.3 ps hold after its repair, against -212.0 ps and -169.7 ps, and the global route reached no
overflow (trial top-r13b-cts). Run top-r14a, from synthesis with all of these fixes, read -146.8
ps setup and +5.1 ps hold after its clock tree stage, and its global route reached no overflow
and read -249.0 ps setup before repair, the best of the top so far, and -118.5 ps hold; it was
in that stage's repair when the session ended. The tree's latency and the setup misses across
the die remain the main open items of the top. A timing ECO stage for the routed top (`make
top-eco TOP_ECO=1`) was tried on run top-r12a and is off: it must route every net again, which
undid its repair (-253.2 ps setup afterwards).

**RTL freeze: commit 5b4f69c.** The RTL changed once since, at commit b857fc2, for design review
N4, which a failing four-state reset simulation of the top's netlist called for. Both levels
meet the coverage bars on it (slice 100% of lines and branches, top 99.6% of lines and 99.3% of
branches) and the mutation bars (slice 27 of 30 and 17 of 20, top 28 of 30 and 18 of 20), and
CI runs coverage and mutants. An RTL change needs a reason from a report, a review or a failing
test.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 941 ps, setup at SS | slack >= 0 in every mode | slice +21.2 ps (func, bist); top -227.3 ps (func, bist; 199 endpoints) | slice-r5, top-r12a (`runs/top-r12a-signoff.txt`) |
| Hold at FF, every mode | slack >= 0 | slice +11.6 ps; top -62.3 ps (155 endpoints, scan inputs) | slice-r5, top-r12a |
| Clock skew at the port registers, clock slew | 47 ps at SS, 60 ps at TT | top 138.6 ps (69 of 98 port registers over), 272 ps on 32 of 7,515 clock pins | top-r12a |
| Data slew | 0.32 ns | top: 286 pins over at SS, worst 0.578 ns | top-r12a |
| Frame interval at full input rate | at most 16,384 cycles | 16,384 | top bench `test=workload` |
| Readout, first beat to last | at most 1.05 cycles a cell | 768 cycles for 768 cells (1.00) | top bench `test=workload` |
| Sample bus latency through a slice | at most 3 cycles, equal in all | 2 cycles, every sample | slice bench `test=workload` |
| SLVT share | at most 25% at each level | 0% at both levels (LVT and RVT only) | slice-r3, top-r11a (`make slice-figures`, `make top-figures`) |
| Slice outline | about 2:1, 53% utilization | 162.0 x 79.92 um (2.0:1), 51.9% | slice-r3 |
| Slice static IR drop at the M7 landings | 0.8% at the workload's power | VDD 0.58%, VSS 0.63% (0.97% before the grid fix, run slice-r3) | slice-r5 |
| Top static IR drop | 1.6% for the top's own grid | VDD 1.82% (12.3 to 12.7 mV at every slice), VSS 5.74% in one row under slice 6 and at most 2.0% elsewhere | top-r12a |
| Top static IR drop, per slice instance | 3% at 1.25 times peak, both levels | worst 3.28% (VSS at slice 4); VDD 2.93% to 3.01%, VSS 3.03% to 3.28%, 9 of 16 over (`scripts/ir_per_instance.py` on sign-off's IR of run top-r12a and of run slice-r5) | top-r12a |
| DRC and LVS | clean | slice clean; top: LVS traced clean, 0 router violations, DRC markers only in the 17 rules that stock blocks break too (341 of 1,702 windows) | slice-r5, top-r11a |
| Memory BIST on the final netlist | passes on every macro, fails on a fault | passes on the routed netlists of both levels, and flags each faulty macro | top-r11a (`make top-bist-netlist`) |
| Four-state reset simulation of the netlists | no control output unknown after reset | slice passes; top's synthesized netlist passes 4 of 5 cases, and fails `core_x`, in which `hresetn` never falls | slice-r5, top-r13a |
| Slice size | about 26,000 instances | 37,003 placed at LANES = 12 | slice-r5 |
| Top's own logic | about 12,000 instances | 28,195 synthesized, 41,192 routed (13,648 buffers) | top-r13a, top-r12a |
| Mutants caught | 26 of 30 and 14 of 20 | slice 27 and 17, top 28 and 18 | slice-r5 sign-off, top `--only mutants` at b857fc2 |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 99.6% and 99.3% | same, top `--only coverage` at b857fc2 |

Closed: the specification, the reference model, the whole RTL at full size (eight slices of
twelve lanes, 24 SRAMs), both self-checking benches, mutation testing and coverage at both
levels, the four-state reset simulation on the RTL and on the routed slice's netlist, the slice
to GDS with its whole sign-off passing, the top routed to GDS with no router violation and its
supplies in one piece, the scan shift through all four chains of the routed slice and all five
chains of the routed top (42,990 flip-flops, run top-r11a), memory BIST on both routed netlists,
and the project's scripts for flat timing, per-instance IR, utilization and SLVT share, density
and netlist BIST, each seen failing on a bad input.

Open: the top's sign-off (`signoff/pending`) and its timing, with the clock tree above as the
cause; the flat timing across the hierarchy (run top-r12a: setup -224.1 ps at SS over 281
endpoints, hold -62.3 ps at FF); the top's IR drop (per slice instance up to 3.28% against 3%); the top's gate-level simulation from a random start, which stops at time 0 on an
assertion inside a slice that needs qualifying by a reset (a slice RTL change that alters the
slice's netlist, so it waits for the next slice run); the four-state reset case `core_x`; the
top's views and hand-off, which follow a signed-off top. Also open: the slice's utilization
(51.9% against 53%); the top's size (28,195 synthesized cells against an estimate of 12,000 and
the planned 24,000 of its limits) and the slice's (37,003 against 26,000). Ten surviving mutants
are argued equivalent in `doc/verification.rst`, not proved.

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
each planted fault), and `signoff run --early` on the placed slice and on the top's
synthesized netlist. It took 25 minutes on a clean clone of commit 10999a0, beside other runs.

Other targets: `make signoff` (the whole rebuild and sign-off of both levels with the
project's own scripts, which runs every step and fails at the end if any failed), `make handoff`
(GDS, LEF, Liberty of each corner, netlist, SPEF and constraints of both levels under
`build/handoff`), `make bench`, `make mutants`, `make unit`, `make reset-x`, `make reset-x-netlist` (the
four-state reset simulation on both levels' final netlists), `make top-picture`, `make slice-final`,
`make top-cts`, `make top-final`, `make cases` (regenerates the bench cases and compares them).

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
