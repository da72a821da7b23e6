include flow/flow.mk
include flow/top.mk
include scripts/checks.mk

LEVELS := sce_slice sce_top
SIGNOFF_THREADS ?= 2
SIGNOFF_RUN := signoff run -j $(SIGNOFF_THREADS)
.DEFAULT_GOAL := test

.PHONY: test cases model-test early floorplan-check signoff

# TESTS
# A test run writes to its own folder, so that it never empties the report
# of a whole run, which the top's levels check reads. The slice is tested
# where it stands in the top's bench, so its mutants are drawn at the top,
# over every module. Every run goes ahead even when an earlier one fails.
# CI starts each run alone (TEST_RUNS=sce_top:mutants), so that they run
# side by side.
TEST_RUNS := sce_slice:lock,design,bench sce_slice:coverage \
	sce_top:lock,design,bench sce_top:coverage sce_top:mutants

test:
	status=0; \
	for run in $(TEST_RUNS); do \
		level=$${run%%:*}; \
		checks=$${run#*:}; \
		$(SIGNOFF_RUN) signoff/$$level.toml --only $$checks --out build/signoff/test/$$level-$${checks##*,} || status=1; \
	done; \
	exit $$status

cases:
	python3 model/make_cases.py tests/cases

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# CONSTRAINTS BEFORE ROUTING
# The top's netlist is read with the slice instances' parameters removed,
# because the timer cannot read a parameter on an instance.
early: slice-place $(TOP)/1_synth_flat.v
	$(SIGNOFF_RUN) signoff/sce_slice.toml --early build/sce_slice/5_place.odb
	$(SIGNOFF_RUN) signoff/sce_top.toml --early build/sce_top/1_synth_flat.v

# FLOORPLAN AND SCAN TARGETS
floorplan-check: slice-place
	PLACED_ODB=build/sce_slice/5_place.odb LAYERS_TCL=flow/sce_slice/layers.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# SIGN-OFF
# Every level and script runs even after a failure, and the target fails at
# the end if any of them did. The cell reports read the final netlists that
# the sign-off runs write.
signoff: slice-views top-final celllist
	status=0; \
	for level in $(LEVELS); do \
		$(SIGNOFF_RUN) signoff/$$level.toml || status=1; \
	done; \
	tclsh scripts/offlist_report.tcl build/celllist/approved.txt build/signoff/sce_slice/layout/final.v \
		-block fakeregfile_128x64 || status=1; \
	tclsh scripts/offlist_report.tcl build/celllist/approved.txt build/signoff/sce_top/layout/final.v \
		-block sce_slice || status=1; \
	for level in $(LEVELS); do \
		tclsh scripts/vt_mix.tcl build/signoff/$$level/layout/final.v || status=1; \
	done; \
	PLACED_ODB=build/sce_slice/5_place.odb LAYERS_TCL=flow/sce_slice/layers.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	scripts/flat_timing.sh || status=1; \
	scripts/scan_shift.sh sce_slice build/sce_slice/9_final.odb || status=1; \
	scripts/scan_shift.sh sce_top build/sce_top/6_final.odb || status=1; \
	scripts/four_state.sh || status=1; \
	exit $$status
