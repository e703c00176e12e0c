# Noise-radar correlator

This block is the correlator of a short-range imaging noise radar. One complex sample pair
per cycle arrives at the west edge, holding the transmitted noise (4-bit I/Q) and the received
echo (8-bit I/Q). Eight range-gate slices correlate the echo against delayed copies of the
transmitted noise, integrate each range bin over blocks of 1,024 samples and form eight Doppler
filters over 16 blocks. The top merges the finished cells of all slices, takes their magnitude,
detects targets with a cell-averaging threshold across range and sends run-length coded
detections on a 64-bit output link at the east edge. It is built in the ASAP7 kit at 941 ps
(1.0627 GHz) as two levels: `nrc_slice`, hardened once and placed eight times, and `nrc_top`.

![Routed top level of run top-r11a, M2 to M7 with the slices' layout merged in: eight slices in two rows of four, the top's logic in the strips above and below them and in the end columns, the M7 straps and the column channels between the slices](doc/images/top_route.png)

## Status

Figures here come from the runs named in the table, whose records in `runs/` give the commit
each ran at; the text stands as of the commit that last changed this file.

The slice is signed off: `signoff run signoff/nrc_slice.toml` on the layout of run slice-r5
printed SIGNOFF PASS (29 checks passed, 5 not applicable; excerpt in `runs/slice-r5-signoff.txt`,
run at commit 3d1439c with the slice's inputs as at 59db776).

The top is routed and not signed off. Run top-r11a (`runs/2026-12-26-top-r11.rst`) took it from
synthesis through a global route without overflow and a detailed route with no violation to a
GDS with the slices' layout merged in. Its whole sign-off ran (`runs/top-r11a-signoff.txt`) and
ended SIGNOFF FAIL: every item of their own passed in 22 checks, DRC included (the deck's
markers on 341 of the die's 1,702 windows all lie in the 17 rules that stock blocks break too),
of which 15 failed only on pending rows that no longer failed, now removed; `structure` failed
on the unread `ahb_htrans[0]`, now allowed with its reason; and the run has no record row yet.
Its open items, each with its figure, stand in `signoff/pending`: setup at SS (-212.7 ps, the
BIST flag and frame slot registers across the die), hold at FF (-86.7 ps on scan inputs), clock
and data slew, port skew, the cells of the bottom row cut off from VSS (the core stood on the
die's edges; fixed in the flow for the next run), static IR drop (VDD 1.82% against the top's
1.6%), and the top's gate-level simulation, which passes from an all-ones start and stops at
time 0 from a random start, on an assertion inside slice 4 that fires before any reset. The
four-state reset simulation of the top's netlists fails on a power-on case in the register
handshake (design review N4), which needs an RTL change. Run top-r12a, with the core inset and
the BIST flag registers staged, ended its global route stage at -272.7 ps setup and -19.1 ps
hold, and was in detailed routing (1,095 violations after its third pass) when these figures
were written.

**RTL freeze: commit 5b4f69c.** The RTL has not changed since. Both levels meet the coverage
bars on it (slice 100% of lines and branches, top 99.8% of lines and 99.5% of branches) and the
mutation bars (slice 27 of 30 and 17 of 20, top 28 of 30 and 18 of 20), and CI runs coverage from
the freeze on. An RTL change from here needs a reason from a report, a review or a failing test.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 941 ps, setup at SS | slack >= 0 in every mode | slice +21.2 ps (func, bist); top -212.7 ps (func, bist; 182 endpoints) | slice-r5, top-r11a |
| Hold at FF, every mode | slack >= 0 | slice +11.6 ps; top -86.7 ps (246 endpoints, scan inputs) | slice-r5, top-r11a |
| Frame interval at full input rate | at most 16,384 cycles | 16,384 | top bench `test=workload` |
| Readout, first beat to last | at most 1.05 cycles a cell | 768 cycles for 768 cells (1.00) | top bench `test=workload` |
| Sample bus latency through a slice | at most 3 cycles, equal in all | 2 cycles, every sample | slice bench `test=workload` |
| SLVT share | at most 25% at each level | 0% at both levels (LVT and RVT only) | slice-r3, top-r11a (`make slice-figures`, `make top-figures`) |
| Slice outline | about 2:1, 53% utilization | 162.0 x 79.92 um (2.0:1), 51.9% | slice-r3 |
| Slice static IR drop at the M7 landings | 0.8% at the workload's power | VDD 0.58%, VSS 0.63% (0.97% before the grid fix, run slice-r3) | slice-r5 |
| Top static IR drop, per slice instance | 3% at 1.25 times peak, both levels | top's own VDD drop 1.82% (12.7 mV at slice 7) plus the slice's 0.58%, not yet scaled; VSS not analysed, the bottom row being cut off |  top-r11a |
| DRC and LVS | clean | slice clean; top: LVS traced clean, 0 router violations, DRC markers only in the 17 rules that stock blocks break too (341 of 1,702 windows) | slice-r5, top-r11a |
| Memory BIST on the final netlist | passes on every macro, fails on a fault | passes on the routed netlists of both levels, and flags each faulty macro | top-r11a (`make top-bist-netlist`) |
| Slice size | about 26,000 instances | 37,003 placed at LANES = 12 | slice-r5 |
| Top's own logic | about 12,000 instances | 28,216 synthesized, 43,414 routed (15,894 buffers) | top-r11a |
| Mutants caught | 26 of 30 and 14 of 20 | slice 27 and 17, top 28 and 18 | slice-r5 sign-off, top `--only coverage,mutants` |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 99.8% and 99.5% | same |

Closed: the specification, the reference model, the whole RTL at full size (eight slices of
twelve lanes, 24 SRAMs), both self-checking benches, mutation testing and coverage at both
levels (RTL frozen), the four-state reset simulation on the RTL and on the routed slice's
netlist, the slice to GDS with its whole sign-off passing, the top routed to GDS with no router
violation, the scan shift through all four chains of the routed slice and all five chains of the
routed top (42,990 flip-flops), memory BIST on both routed netlists, and the project's scripts for
flat timing, per-instance IR, utilization and SLVT share, density and netlist BIST, each seen
failing on a bad input.

Open: the top's sign-off (above and `signoff/pending`), its timing, and with it the flat timing
across the hierarchy (run top-r11a: setup -219.1 ps at SS over 332 endpoints, hold -86.7 ps at FF, with both levels' final netlists and parasitics) and the per-instance IR drop (the script fails on run top-r11a, whose VSS could not be analysed); the
top's views and hand-off, which follow a signed-off top; the RTL change for design review N4; the
top's gate-level simulation. The top's clock tree spreads its arrivals over hundreds of ps,
since the tree builder places branches across the slice rows and the moves into strips and
channels then pull them apart (`runs/2026-12-26-top-r11.rst`); that is where the setup and hold
misses come from. Also open: the slice's utilization (51.9% against 53%); the top's size (28,216
synthesized cells against an estimate of 12,000 and the planned 24,000 of its limits, 43,414
after routing) and the slice's (37,003 against 26,000). Ten surviving mutants are argued
equivalent in `doc/verification.rst`, not proved.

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
synthesized netlist. It took 24 minutes on a clean clone of commit 7c5aa36, beside other runs.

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
