# Noise-radar correlator

This block is the correlator of a short-range imaging noise radar. One complex sample pair
per cycle arrives at the west edge, holding the transmitted noise (4-bit I/Q) and the received
echo (8-bit I/Q). Eight range-gate slices correlate the echo against delayed copies of the
transmitted noise, integrate each range bin over blocks of 1,024 samples and form eight Doppler
filters over 16 blocks. The top merges the finished cells of all slices, takes their magnitude,
detects targets with a cell-averaging threshold across range and sends run-length coded
detections on a 64-bit output link at the east edge. It is built in the ASAP7 kit at 941 ps
(1.0627 GHz) as two levels: `nrc_slice`, hardened once and placed eight times, and `nrc_top`.

![Placed top level of run top-r10d: eight slices in two rows of four, the top's logic in the 21.6 um strips and the end columns, the western links' middle register slices half way along each strip, and the cells that carry wires across the rows in the channels between the slice columns](doc/images/top_place.png)

## Status

The slice is signed off: `signoff run signoff/nrc_slice.toml` on the layout of run slice-r5
printed SIGNOFF PASS (29 checks passed, 5 not applicable; excerpt in `runs/slice-r5-signoff.txt`,
run at commit 3d1439c with the slice's inputs as at 59db776). The top is not signed off: it is
placed, has its clock tree and reaches global route, and it has not been detail-routed; its open
items are listed in `signoff/pending`. Runs top-r8 to top-r10f found why its global route did not
converge (`runs/2026-12-26-top-route.rst`, `runs/2026-12-26-top-r10.rst`): the slices block M2
to M6 over their whole outline, the global router used no M7 over them, and every wire that
crosses a slice row must pass through a channel or an end column, which FastRoute finds only
when a channel lies under the net's box. The strips are now sized for their wires, the cells
outside the fences are placed by rule, and nets that cross the rows are split in a channel. The
global route of run top-r10f ended at 567 overflow (from 41,000 to 120,000 in the runs before),
all of it where the north links enter the east column.

**RTL freeze: commit 5b4f69c.** The RTL has not changed since. Both levels meet the coverage
bars on it (slice 100% of lines and branches, top 99.8% of lines and 99.5% of branches) and the
mutation bars (slice 27 of 30 and 17 of 20, top 28 of 30 and 18 of 20), and CI runs coverage from
the freeze on. An RTL change from here needs a reason from a report, a review or a failing test.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 941 ps, setup at SS | slack >= 0 in every mode | slice +21.2 ps (func, bist); top not routed | slice-r5 |
| Hold at FF, every mode | slack >= 0 | slice +11.6 ps; top not routed | slice-r5 |
| Frame interval at full input rate | at most 16,384 cycles | 16,384 | top bench `test=workload` |
| Readout, first beat to last | at most 1.05 cycles a cell | 768 cycles for 768 cells (1.00) | top bench `test=workload` |
| Sample bus latency through a slice | at most 3 cycles, equal in all | 2 cycles, every sample | slice bench `test=workload` |
| SLVT share | at most 25% at each level | 0% (LVT and RVT only) | slice-r3 (`make slice-figures`) |
| Slice outline | about 2:1, 53% utilization | 162.0 x 79.92 um (2.0:1), 51.9% | slice-r3 |
| Slice static IR drop at the M7 landings | 0.8% at the workload's power | VDD 0.58%, VSS 0.63% (0.97% before the grid fix, run slice-r3) | slice-r5 |
| Top static IR drop, per slice instance | 3% at 1.25 times peak, both levels | not measured, the top is not routed | |
| Slice DRC and LVS | clean | clean, 0 router violations | slice-r5 |
| Memory BIST on the final netlist | passes on every macro, fails on a fault | passes on the top's synthesized netlist with the routed slice's netlist, and flags each faulty macro | `scripts/bist_netlist_sim.sh` |
| Slice size | about 26,000 instances | 37,003 placed at LANES = 12 | slice-r5 |
| Top's own logic | about 12,000 instances | 28,216 synthesized, 34,040 placed | top-r10d |
| Mutants caught | 26 of 30 and 14 of 20 | slice 27 and 17, top 28 and 18 | slice-r5 sign-off, top `--only coverage,mutants` |
| Coverage, lines and branches | 90% at each level | slice 100% and 100%, top 99.8% and 99.5% | same |

Closed: the specification, the reference model, the whole RTL at full size (eight slices of
twelve lanes, 24 SRAMs), both self-checking benches, mutation testing and coverage at both
levels (RTL frozen), the four-state reset simulation on the RTL, the slice to GDS with its whole
sign-off passing, the scan shift through all four chains of the routed slice and through all
five chains of the top's clock-tree netlist (run top-r10b), the top's placement and clock tree,
and the project's scripts for flat timing, per-instance IR, utilization and SLVT share, density
and netlist BIST, each seen failing on a bad input.

Open: the top's detailed routing, GDS, views and whole sign-off, and the scripts that need them
(flat timing, per-instance IR, the top's scan shift and BIST on its routed netlist). The global
route stage of run top-r10f stopped after the route on two flow steps that do not allow the
remaining overflow (GRT-0116, then EST-0005); both are handled in the flow now and the stage
has not yet been run through (`runs/2026-12-26-top-r10.rst`). The top's timing after its clock
tree (run top-r10e: -196.7 ps setup, -27.3 ps hold at the stage's own estimate) is not yet
repaired on global routes. Also open: the slice's utilization (51.9% against 53%); the top's
size (28,216 synthesized cells against an estimate of 12,000 and the planned 24,000 of its
limits) and the slice's (37,003 against 26,000). Ten surviving mutants are argued equivalent in
`doc/verification.rst`, not proved.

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
synthesized netlist. It took 20 minutes on a clean clone of commit 1b95417.

Other targets: `make signoff` (the whole rebuild and sign-off of both levels with the
project's own scripts, which runs every step and fails at the end if any failed), `make handoff`
(GDS, LEF, Liberty of each corner, netlist, SPEF and constraints of both levels under
`build/handoff`), `make bench`, `make mutants`, `make unit`, `make reset-x`, `make slice-final`,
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
