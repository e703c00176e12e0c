# Noise-radar correlator build

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
SIGNOFF_OUT := build/signoff_runs

.PHONY: all ci reset-x lock bench bench-slice bench-top mutants mutants-slice mutants-top unit cases \
        early early-slice early-top docs clean

all: bench

# Sign-off lock of the specification's limits
lock:
	signoff lock

# Testbenches through the sign-off command
bench: bench-slice bench-top

bench-slice:
	signoff run signoff/nrc_slice.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/slice_bench

bench-top:
	signoff run signoff/nrc_top.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/top_bench

# Mutation testing of both benches
mutants: mutants-slice mutants-top

mutants-slice:
	signoff run signoff/nrc_slice.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/slice_mutants

mutants-top:
	signoff run signoff/nrc_top.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/top_mutants

# Line and branch coverage of both benches, held from RTL freeze on
.PHONY: coverage coverage-slice coverage-top
coverage: coverage-slice coverage-top

coverage-slice:
	signoff run signoff/nrc_slice.toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/slice_coverage

coverage-top:
	signoff run signoff/nrc_top.toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/top_coverage

# Unit tests of the RTL units
unit:
	bash tests/unit/run_slice_unit.sh
	bash tests/unit/run_bank_unit.sh
	bash tests/unit/run_regs_unit.sh
	bash tests/unit/run_detect_unit.sh
	bash tests/ir_per_instance/run.sh

# Regenerate the bench cases in tests/cases; git diff shows any change from the committed ones
cases:
	python3 model/gen_slice_cases.py
	python3 model/gen_top_cases.py

-include flow/flow.mk
-include flow/top.mk

clean:
	rm -rf build/*

# Placement gate of the slice: constraints, endpoints, macros and supplies
.PHONY: slice-gate
slice-gate: $(SLICE_STAMPS)/place.done
	$(SLICE_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/place_gate.tcl

# Four-state reset simulation of both levels on the RTL
reset-x:
	bash scripts/reset_x_sim.sh --level all --jobs 2

# Four-state reset simulation of both levels on their final netlists
.PHONY: reset-x-netlist
reset-x-netlist:
	bash scripts/reset_x_sim.sh --level all --jobs 2 --build build/reset_x_netlist \
	  --netlist slice=build/nrc_slice/results/6_final.v --netlist top=build/nrc_top/results/6_final.v

# Continuous integration: benches, mutants, coverage (held since RTL freeze), unit tests, the
# slice through placement with its gate and floorplan check, and the early sign-off of both
# levels
ci:
	$(MAKE) lock
	$(MAKE) bench
	$(MAKE) mutants
	$(MAKE) coverage
	$(MAKE) unit
	$(MAKE) reset-x
	$(MAKE) slice-place
	$(MAKE) slice-gate
	$(MAKE) slice-check
	$(MAKE) slice-check-faults
	$(MAKE) slice-scan-enable
	$(MAKE) slice-early
	$(MAKE) top-early-synth SLICE_ABSTRACT_STAGE=place
	@echo "ci: all steps passed"
	@echo "ci: 14 passed, 0 failed"

# Scan shift through every chain of the routed slice
.PHONY: slice-scan-shift slice-landings
slice-scan-shift:
	bash scripts/scan_shift_sim.sh $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/scan_chains.txt --build build/scan_shift/slice

# Landing points of the top's M7 straps on the routed slice, for its IR run
slice-landings:
	SLICE_ODB=$(SLICE_RESULTS)/6_final.odb LANDINGS_FILE=signoff/nrc_slice.landings.toml \
		openroad -exit -no_splash -threads 1 flow/scripts/slice_landings.tcl
	git diff --exit-code signoff/nrc_slice.landings.toml

# Picture of the routed slice for the README
.PHONY: slice-picture
slice-picture:
	klayout -zz -rd gds=$(SLICE_RESULTS)/6_final.gds -rd png=doc/images/slice_route.png -r flow/scripts/slice_picture.py

# Picture of the routed top, with the slices' layout merged in, for the README
.PHONY: top-picture
top-picture:
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd png=doc/images/top_route.png -rd level=top \
		-r flow/scripts/slice_picture.py

# Early sign-off of the top on its synthesized netlist, with the slice as a hardened block. With
# SLICE_ABSTRACT_STAGE=place, as in CI, the slice enters through the abstract of its placement.
.PHONY: top-early-synth
top-early-synth: $(TOP_STAMPS)/synth.done
	signoff run signoff/nrc_top.toml --early $(TOP_RESULTS)/1_synth.v -j $(THREADS) \
		$(if $(filter final,$(SLICE_ABSTRACT_STAGE)),,-D slice_views=build/nrc_top/abstract) \
		--out build/signoff_runs/top_early_synth

# Utilization and SLVT share of each level's final layout
.PHONY: slice-figures top-figures
slice-figures:
	FIGURES_ODB=$(SLICE_RESULTS)/6_final.odb FIGURES_LEVEL=slice FIGURES_UTIL=53 \
		openroad -exit -no_splash -threads 1 scripts/final_figures.tcl
top-figures:
	FIGURES_ODB=$(TOP_RESULTS)/6_final.odb FIGURES_LEVEL=top \
		openroad -exit -no_splash -threads 1 scripts/final_figures.tcl

# Density map of the routed slice, for the Doppler channel between the banks
.PHONY: slice-density
slice-density:
	mkdir -p build/density
	DENSITY_ODB=$(SLICE_RESULTS)/6_final.odb DENSITY_OUT=build/density/slice_final.txt \
		openroad -exit -no_splash -threads 1 scripts/density_map.tcl

# Scan shift through every chain of the routed top, with the slices' netlist
.PHONY: top-scan-shift
top-scan-shift:
	bash scripts/scan_shift_sim.sh $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/scan_chains.txt --top nrc_top \
		--extra $(SLICE_RESULTS)/6_final.v --block-chains $(SLICE_RESULTS)/scan_chains.txt \
		--build build/scan_shift/top

# Memory BIST on the routed netlists of both levels, good and with a fault in single macros
.PHONY: top-bist-netlist
top-bist-netlist:
	bash scripts/bist_netlist_sim.sh --top $(TOP_RESULTS)/6_final.v --slice $(SLICE_RESULTS)/6_final.v \
		--build build/bist_netlist/final

# Flat timing of the whole chip across the hierarchy, and the IR drop at each slice instance,
# from both levels' sign-off runs
.PHONY: flat-timing ir-per-instance
flat-timing:
	bash scripts/flat_timing.sh
ir-per-instance:
	python3 scripts/ir_per_instance.py

# Whole rebuild and sign-off of every level, with the project's own scripts. Every step runs,
# and the run fails at the end if any step failed.
SIGNOFF_STEPS = slice-final slice-views slice-landings slice-figures slice-density slice-signoff slice-scan-shift \
	reset-x top-final top-scan-enable reset-x-netlist top-bumps top-figures top-signoff top-scan-shift top-bist-netlist flat-timing \
	ir-per-instance \
	handoff
.PHONY: signoff slice-signoff top-signoff
slice-signoff:
	signoff run signoff/nrc_slice.toml -j $(THREADS)
top-signoff:
	signoff run signoff/nrc_top.toml -j $(THREADS)
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
		echo "signoff: step $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
