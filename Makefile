include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
include scripts/checks.mk

LEVELS := sce_slice sce_top
SIGNOFF_THREADS ?= 2
SIGNOFF_RUN := signoff run -j $(SIGNOFF_THREADS)
.DEFAULT_GOAL := test

.PHONY: test cases model-test early floorplan-check signoff handoff

# TESTS
# A test run writes to its own folder, so that it never empties the report
# of a whole run, which the top's levels check reads. The slice is tested
# where it stands in the top's bench, so its mutants are drawn at the top,
# over every module. Each level gets the bench and coverage, and the top
# the mutants. Every run goes ahead even when an earlier one fails. CI
# starts each run alone (TEST_RUNS=sce_top:mutants), so that they run side
# by side.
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
# The slice's sign-off and its own checks run while the top is built on the
# slice's views. The top's sign-off follows both, because its levels check
# reads the slice's report, and flat timing and the model check follow the
# top's sign-off. Each part writes its result and time to a file
# of its own, every part runs even when another fails (make -k), and the
# target fails at the end if any part failed or never ran. The cell reports
# read the final netlists that the sign-off runs write. Sign-off runs take
# six threads while a flow runs beside them and eight after. A run that is to
# renew runs/signoff.csv is started with SIGNOFF_RECORD=--record.
SIGNOFF_RECORD ?=
SIGNOFF_STATUS := $(SCE_BUILD)/signoff/status
SIGNOFF_PARTS := slice-signoff slice-offlist slice-vt floorplan slice-scan four-state \
	top-signoff top-offlist top-vt flat-timing top-scan model-check

define signoff_part
	@echo "signoff part $(@F) started"
	@start=$$(date +%s); \
	if $(1) > $@.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $$(( $$(date +%s) - start )) s" > $@; \
	echo "signoff part $(@F): $$(cat $@)"
endef

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	-$(MAKE) --no-print-directory -k -j 4 $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_PARTS))
	@status=0; \
	for part in $(SIGNOFF_PARTS); do \
		result=$$(cat $(SIGNOFF_STATUS)/$$part 2> /dev/null || echo "FAIL: did not run"); \
		printf "signoff %-14s %s\n" $$part "$$result"; \
		case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

$(SIGNOFF_STATUS)/slice-signoff: slice-views celllist
	$(call signoff_part,signoff run -j 6 $(SIGNOFF_RECORD) signoff/sce_slice.toml)

$(SIGNOFF_STATUS)/slice-offlist: $(SIGNOFF_STATUS)/slice-signoff
	$(call signoff_part,tclsh scripts/offlist_report.tcl build/celllist/approved.txt \
		build/signoff/sce_slice/layout/final.v -block fakeregfile_128x64)

$(SIGNOFF_STATUS)/slice-vt: $(SIGNOFF_STATUS)/slice-signoff
	$(call signoff_part,tclsh scripts/vt_mix.tcl build/signoff/sce_slice/layout/final.v)

$(SIGNOFF_STATUS)/floorplan: slice-place
	$(call signoff_part,env PLACED_ODB=build/sce_slice/5_place.odb LAYERS_TCL=flow/sce_slice/layers.tcl \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)

$(SIGNOFF_STATUS)/slice-scan: slice-final
	$(call signoff_part,scripts/scan_shift.sh sce_slice build/sce_slice/9_final.odb)

$(SIGNOFF_STATUS)/four-state:
	$(call signoff_part,scripts/four_state.sh)

$(SIGNOFF_STATUS)/top-signoff: $(SIGNOFF_STATUS)/slice-signoff top-final
	$(call signoff_part,signoff run -j 8 $(SIGNOFF_RECORD) signoff/sce_top.toml)

$(SIGNOFF_STATUS)/top-offlist: $(SIGNOFF_STATUS)/top-signoff
	$(call signoff_part,tclsh scripts/offlist_report.tcl build/celllist/approved.txt \
		build/signoff/sce_top/layout/final.v -block sce_slice)

$(SIGNOFF_STATUS)/top-vt: $(SIGNOFF_STATUS)/top-signoff
	$(call signoff_part,tclsh scripts/vt_mix.tcl build/signoff/sce_top/layout/final.v)

# Flat timing and the model check hold four timer sessions of about 6 GB
# each. In run 050 the top's sign-off ran beside them and beside a second
# run of the slice's sign-off, the machine ran out of memory and the top's
# sign-off was killed, so they wait for it.
$(SIGNOFF_STATUS)/flat-timing: top-final slice-final | $(SIGNOFF_STATUS)/top-signoff
	$(call signoff_part,scripts/flat_timing.sh)

$(SIGNOFF_STATUS)/top-scan: $(SIGNOFF_STATUS)/slice-scan top-final
	$(call signoff_part,scripts/scan_shift.sh sce_top build/sce_top/6_final.odb)

$(SIGNOFF_STATUS)/model-check: slice-views top-final | $(SIGNOFF_STATUS)/top-signoff
	$(call signoff_part,scripts/model_check.sh)
