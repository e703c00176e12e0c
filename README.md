# Noise-radar correlator

This block is the correlator of a short-range imaging noise radar. One complex sample pair
per cycle arrives at the west edge, holding the transmitted noise (4-bit I/Q) and the received
echo (8-bit I/Q). Eight range-gate slices correlate the echo against delayed copies of the
transmitted noise, integrate each range bin over blocks of 1,024 samples and form eight Doppler
filters over 16 blocks. The top merges the finished cells of all slices, takes their magnitude,
detects targets with a cell-averaging threshold across range and sends run-length coded
detections on a 64-bit output link at the east edge. It is built in the ASAP7 kit at 941 ps
(1.0627 GHz) as two levels: `nrc_slice`, hardened once and placed eight times, and `nrc_top`.

![Placed top level: eight slices in two rows of four, the top's logic in the strips and columns](doc/images/top_place.png)

## Status

Figures come from the runs that the table names, recorded in `runs/` (the slice's whole
sign-off of run slice-r2 and the top's placement of run top-r5 at commit 6ddc227). The
slice passes its whole `signoff` run (SIGNOFF PASS, excerpt in `runs/slice-r2-signoff.txt`). The top is not signed off: it is placed only, and every
open item is listed in `signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 941 ps, setup at SS | slack >= 0 in every mode | slice +10.3 ps (func, bist), +9,069 ps (shift); top -5.2 ps at placement (target there -47 ps), not routed | slice-r2, top-r5 |
| Hold at FF, every mode | slack >= 0 | slice +10.5 ps; top not built | slice-r2 |
| Frame interval at full input rate | at most 16,384 cycles | 16,384 | top bench `test=workload` |
| Readout, first beat to last | at most 1.05 cycles a cell | 768 cycles for 768 cells (1.00) | top bench `test=workload` |
| Sample bus latency through a slice | at most 3 cycles, equal in all | 2 cycles, every sample | slice bench `test=workload` |
| SLVT share | at most 25% at each level | 0% (LVT and RVT only) at both levels | slice-r2, top-r5 |
| Slice outline | about 2:1, 53% utilization | 172.8 x 77.76 um (2.2:1), 50.3% | slice-r2 |
| Slice static IR drop at the M7 landings | 0.8% at the workload's power | VDD 0.63%, VSS 0.67% | slice-r2 |
| Top static IR drop, per slice instance | 1.6% at the workload's power | not built | |
| Slice DRC and LVS | clean | clean, 0 router violations | slice-r2 |
| Memory BIST on the final netlist | passes on every macro | passes on the routed slice (gate-level simulation) | slice-r2 |
| Slice size | about 26,000 instances | 36,911 placed at LANES = 12 | slice-r2 |
| Top's own logic | about 12,000 instances | 31,518 placed (25,700 without buffers) | top-r5 |
| Mutants caught | 26 of 30 and 14 of 20 | slice 27 and 17, top 28 and 18 | CI |

Closed: the specification, the reference model, the whole RTL at full size (eight slices of
twelve lanes, 24 SRAMs), both self-checking benches, mutation testing and coverage at both
levels, the four-state reset simulation on the RTL, the slice to GDS with its whole sign-off,
the scan shift through all four chains of the routed slice, and the top through placement.

Open: the top's clock tree, routing, GDS, views and sign-off; the per-instance IR script
that adds the top's drop to each slice's own, and the flat timing script across the
hierarchy, which both need the routed top; the slice's utilization (50.3% against 53%); the
top's size (31,518 placed cells against an estimate of 12,000 and the planned 24,000 of its
limits) and the slice's (36,911 against 26,000). Ten surviving mutants are argued equivalent
in `doc/verification.rst`, not proved.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command, which judges
every check of both levels), OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout. Build results go
to `build/`.

The test command, which CI runs, is:

    make ci

It runs the lock check, both benches and mutation testing through `signoff`, the unit tests, the
four-state reset simulation, the slice flow through placement with its gate
(`make slice-gate`: unmatched constraints, unconstrained endpoints, illegal macros and
unconnected supplies) and floorplan and scan check (`make slice-check`, which must also fail on
each planted fault), and `signoff run --early` on the placed slice and on the top's
synthesized netlist. It took 27 minutes on a clean clone of commit 75e7745.

Other targets: `make signoff` (the whole rebuild and sign-off; the top is built through placement only, so its sign-off fails), `make bench`, `make mutants`, `make unit`, `make reset-x`, `make slice-place`,
`make top-place`, `make cases` (regenerates the bench cases and compares them).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking benches of both levels |
| `model/` | bit-exact reference model and the case generators |
| `tests/` | generated cases, macro models, unit tests, reset and scan simulations, fault inputs |
| `constraints/` | SDC of each level and mode (`func`, `shift`, `bist`) |
| `flow/` | OpenROAD-flow-scripts settings and the project's own hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan, reset, scan shift, bump map) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and records of the runs that decided something |

The SRAMs have a typical timing view only, so every SRAM timing figure is an estimate.
