# Noise-radar correlator

This block is the correlator of a short-range imaging noise radar. One complex sample pair
per cycle arrives at the west edge, holding the transmitted noise (4-bit I/Q) and the received
echo (8-bit I/Q). Eight range-gate slices correlate the echo against delayed copies of the
transmitted noise, integrate each range bin over blocks of 1,024 samples and form eight Doppler
filters over 16 blocks. The top merges the finished cells of all slices, takes their magnitude,
detects targets with a cell-averaging threshold across range and sends run-length coded
detections on a 64-bit output link at the east edge. It is built in the ASAP7 kit at 941 ps
(1.0627 GHz) as two levels: `nrc_slice`, hardened once and placed eight times, and `nrc_top`.

![Placed top level: eight slices in two rows of four](doc/images/top_place.png)

## Status

Figures are from commit @COMMIT@ unless a row names its own run. Nothing is signed off yet:
no level has been routed through the full sign-off, and every open item is listed in
`signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
@TABLE@

Closed: the specification, the reference model, the whole RTL at full size (eight slices of
twelve lanes, 24 SRAMs), both self-checking benches, mutation testing and coverage at both
levels, the four-state reset simulation on the RTL, and the slice flow through placement with
its gate and floorplan check.

Open: @OPEN@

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
each planted fault), and `signoff run --early` on the placed slice and the placed top.

Other targets: `make bench`, `make mutants`, `make unit`, `make reset-x`, `make slice-place`,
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
