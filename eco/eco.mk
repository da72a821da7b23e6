# This file is outside the build and CI: the Makefile no longer includes it.
# It runs at commit 68c3608, where rtl/ held release 1.0 and the change
# below was applied to a copy. The sources now hold the change itself.
#
# CHANGE 1.1: CHAIN COMPARE DISABLE
# The change is made on the 1.0 databases, which the rest of the flow still
# builds from the unpatched sources. The RTL, model and testbench change is
# a patch applied to a copy, and the layout change is a stage on the 1.0
# final slice.
ECO := $(SCE_BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH := $(SCE_ROOT)/eco/chain_disable.patch
ECO_SLICE := $(ECO)/sce_slice
ECO_TOP := $(ECO)/sce_top
ECO_SOURCE_FILES := $(sort $(wildcard $(SCE_ROOT)/rtl/*.sv $(SCE_ROOT)/model/*.py \
	$(SCE_ROOT)/tb/*.sv $(SCE_ROOT)/tb/models/*.v))

.PHONY: eco-source eco-synth eco-slice eco-slice-views eco-top-final

# PATCHED SOURCES
# The bench's cases are generated from the patched model.
$(ECO_SOURCE)/source.sha: $(ECO_PATCH) $(ECO_SOURCE_FILES) FORCE
	$(call content_stamp)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/source.sha
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests
	@cp -r $(SCE_ROOT)/rtl $(SCE_ROOT)/model $(SCE_ROOT)/tb $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 $(ECO_SOURCE)/model/make_cases.py $(ECO_SOURCE)/tests/cases > /dev/null
	@touch $@

eco-source: $(ECO_SOURCE)/patched

# REFERENCE NETLIST
# The patched slice is synthesized with the 1.0 settings. Equivalence
# compares the changed layout's netlist with this one.
ECO_SYNTH := $(ECO_SLICE)/orfs/results/asap7/sce_slice/base/1_2_yosys.v

$(ECO_SLICE)/rtl_files.txt: $(ECO_SOURCE)/patched
	@mkdir -p $(@D)
	@TOP=sce_slice RTL_DIR=$(ECO_SOURCE)/rtl OUTPUT=$@ \
	BLACKBOX_LIBS="$(LIBRARY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIBRARY_DIR)/fakeregfile_128x64.lib" \
	yosys -q -c $(SCE_ROOT)/flow/rtl_files.tcl > $(@D)/rtl_files.log 2>&1 || (tail $(@D)/rtl_files.log; exit 1)

$(ECO_SLICE)/synth.sha: $(ECO_SLICE)/rtl_files.txt $(SCE_ROOT)/flow/sce_slice/config.mk \
		$(SCE_ROOT)/flow/asap7.mk $(SLICE_SDC) $(DONT_USE) FORCE
	$(call content_stamp,$$(cat $(ECO_SLICE)/rtl_files.txt))

$(ECO_SYNTH): $(ECO_SLICE)/synth.sha
	@echo "synthesis of the patched sce_slice"
	@$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SCE_ROOT)/flow/sce_slice/config.mk \
		WORK_HOME=$(ECO_SLICE)/orfs SCE_ROOT=$(SCE_ROOT) SCE_BUILD=$(ECO) NUM_CORES=$(FLOW_THREADS) \
		DONT_USE_CELLS="$(shell cat $(DONT_USE))" clean_synth > /dev/null
	@$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SCE_ROOT)/flow/sce_slice/config.mk \
		WORK_HOME=$(ECO_SLICE)/orfs SCE_ROOT=$(SCE_ROOT) SCE_BUILD=$(ECO) NUM_CORES=$(FLOW_THREADS) \
		DONT_USE_CELLS="$(shell cat $(DONT_USE))" $@ > $(ECO_SLICE)/synth.log 2>&1 \
		|| (grep -E "ERROR|Error" $(ECO_SLICE)/synth.log | tail -5; exit 1)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +sce_slice$$" $(ECO_SLICE)/orfs/reports/asap7/sce_slice/base/synth_stat.txt

eco-synth: $(ECO_SYNTH)

# SLICE CHANGE
# The change stage runs on the 1.0 final slice and routes on a pinned
# thread count of its own, so that it repeats exactly beside other runs.
ECO_ROUTE_THREADS := 6
ECO_SLICE_CHANGE := $(ECO_SLICE)/10_change
ECO_SLICE_FINAL := $(ECO_SLICE)/11_timing

$(ECO_SLICE)/change.sha: $(SLICE_FINAL).odb $(SCE_ROOT)/eco/slice_change.tcl $(SLICE_STAGE_TCL) FORCE
	$(call content_stamp)

$(ECO_SLICE_CHANGE).odb: $(ECO_SLICE)/change.sha
	$(call run_stage,$(SCE_ROOT)/eco/slice_change.tcl,$(SLICE_FINAL).odb,$@,SCE_SCAN_FREE=1 ROUTE_THREADS=$(ECO_ROUTE_THREADS))

# Setup misses on the routed change are mended by flavour swaps, which
# change no wire, in a stage of their own.
$(ECO_SLICE)/timing.sha: $(ECO_SLICE_CHANGE).odb $(SCE_ROOT)/eco/slice_timing.tcl $(SLICE_STAGE_TCL) FORCE
	$(call content_stamp)

$(ECO_SLICE_FINAL).odb: $(ECO_SLICE)/timing.sha
	$(call run_stage,$(SCE_ROOT)/eco/slice_timing.tcl,$(ECO_SLICE_CHANGE).odb,$@,SCE_SCAN_FREE=1)
	@grep -E "^TIMING " $(ECO_SLICE_FINAL).log | grep -v "^TIMING swap" || true

$(ECO_SLICE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) --reference-dir $(ECO_SLICE) > /dev/null

$(ECO_SLICE_FINAL).gds: $(ECO_SLICE_FINAL).odb $(ECO_SLICE)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=sce_slice \
		-rd in_def=$(ECO_SLICE_FINAL).def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(ECO_SLICE)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_SLICE)/10_gds.log 2>&1 \
		|| (tail -20 $(ECO_SLICE)/10_gds.log; rm -f $@; exit 1)
	@grep -E "ERROR|WARNING" $(ECO_SLICE)/10_gds.log || true
	$(PYTHON_EXE) $(SCE_ROOT)/eco/picture.py $(ECO_SLICE_FINAL).def $(PLATFORM_DIR)/lef \
		$(ECO_SLICE_CHANGE)_new_cells.txt $(ECO_SLICE_FINAL).png 300

eco-slice: $(ECO_SLICE_FINAL).gds

# SLICE VIEWS OF 1.1
ECO_SLICE_VIEWS := $(ECO_SLICE)/views

$(ECO_SLICE_VIEWS)/sce_slice_%.lib: $(ECO_SLICE_FINAL).gds $(SCE_ROOT)/flow/sce_slice/views.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SLICE_SDC) SCE_SCAN_FREE=1 SCE_TIMING_MODEL=1 \
	VIEW_CORNER=$* VIEWS_DIR=$(@D) STAGE_INPUT=$(ECO_SLICE_FINAL).odb \
	$(OPENROAD) $(SCE_ROOT)/flow/sce_slice/views.tcl > $(@D)/views_$*.log 2>&1 \
	|| (tail -20 $(@D)/views_$*.log; rm -f $@; exit 1)
	@grep -E "^VIEWS " $(@D)/views_$*.log

$(ECO_SLICE_VIEWS)/sce_slice_TT.lib: $(ECO_SLICE_VIEWS)/sce_slice_SS.lib
$(ECO_SLICE_VIEWS)/sce_slice_FF.lib: $(ECO_SLICE_VIEWS)/sce_slice_TT.lib

eco-slice-views: $(foreach corner,$(SLICE_VIEW_CORNERS),$(ECO_SLICE_VIEWS)/sce_slice_$(corner).lib)
	cp $(ECO_SLICE_FINAL).gds $(ECO_SLICE_VIEWS)/sce_slice.gds
	cp $(SLICE_SDC) $(SCE_ROOT)/constraints/sce_slice_shift.sdc $(ECO_SLICE_VIEWS)/

# TOP OF 1.1
# The top's 1.0 layout stays as it is. Only its GDS is streamed again, with
# the changed slice.
$(ECO_TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP_LYT) $(ECO_SLICE_FINAL).gds
	@mkdir -p $(@D)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=sce_top \
		-rd in_def=$(TOP)/6_final.def -rd in_files="$(KIT_GDS) $(ECO_SLICE_FINAL).gds" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(TOP_LYT) -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/6_gds.log 2>&1 \
		|| (tail -20 $(ECO_TOP)/6_gds.log; rm -f $@; exit 1)
	@grep -E "ERROR|WARNING" $(ECO_TOP)/6_gds.log || true

eco-top-final: $(ECO_TOP)/6_final.gds

# TOP VIEWS OF 1.1
# The top's database, netlist and parasitics are those of 1.0, copied with
# their dates beside the new GDS. Its timing model is written again on the
# changed slice's views, one corner a session.
ECO_TOP_VIEWS := $(ECO_TOP)/views

$(ECO_TOP)/6_final.odb: $(TOP)/6_final.odb
	@mkdir -p $(@D)
	cp -p $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(@D)/
	cp -p $< $@

$(ECO_TOP_VIEWS)/sce_top_%.lib: $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.odb $(ECO_SLICE_VIEWS)/sce_slice_%.lib \
		$(SCE_ROOT)/flow/sce_top/views.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(TOP_SDC) VIEW_CORNER=$* VIEWS_DIR=$(@D) \
	VIEW_SLICE_LIBERTY=$(ECO_SLICE_VIEWS)/sce_slice_$*.lib STAGE_INPUT=$(ECO_TOP)/6_final.odb \
	$(OPENROAD) $(SCE_ROOT)/flow/sce_top/views.tcl > $(@D)/views_$*.log 2>&1 \
	|| (tail -20 $(@D)/views_$*.log; rm -f $@; exit 1)
	@grep -E "^VIEWS " $(@D)/views_$*.log

$(ECO_TOP_VIEWS)/sce_top_FF.lib: $(ECO_TOP_VIEWS)/sce_top_SS.lib

.PHONY: eco-top-views handoff-1.1
eco-top-views: $(ECO_TOP_VIEWS)/sce_top_SS.lib $(ECO_TOP_VIEWS)/sce_top_FF.lib
	cp $(ECO_TOP)/6_final.gds $(ECO_TOP_VIEWS)/sce_top.gds
	cp $(TOP_SDC) $(SCE_ROOT)/constraints/sce_top_shift.sdc $(ECO_TOP_VIEWS)/

# HAND-OFF OF 1.1
handoff-1.1: eco-slice-views eco-top-views celllist
	SLICE_VIEWS_DIR=$(ECO_SLICE_VIEWS) SLICE_FINAL=$(ECO_SLICE_FINAL) \
	TOP_VIEWS_DIR=$(ECO_TOP_VIEWS) TOP_FINAL=$(ECO_TOP)/6_final \
	HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_THREADS=$(FLOW_THREADS) $(SCE_ROOT)/scripts/handoff.sh $(HANDOFF_DIR)

# SIGN-OFF OF 1.1
# The same parts as the 1.0 sign-off, on the changed slice and on the top
# with the changed slice's views, with the chain growth and the model check
# added. The own checks write under build/eco/checks.
ECO_STATUS := $(SCE_BUILD)/signoff/status-1.1
ECO_CHECKS := $(ECO)/checks
ECO_PARTS := slice-signoff slice-offlist slice-vt floorplan slice-scan chain-growth four-state \
	top-signoff top-offlist top-vt flat-timing top-scan model-check

.PHONY: signoff-1.1
signoff-1.1:
	@rm -rf $(ECO_STATUS)
	@mkdir -p $(ECO_STATUS)
	-$(MAKE) --no-print-directory -k -j 4 $(addprefix $(ECO_STATUS)/,$(ECO_PARTS))
	@status=0; \
	for part in $(ECO_PARTS); do \
		result=$$(cat $(ECO_STATUS)/$$part 2> /dev/null || echo "FAIL: did not run"); \
		printf "signoff-1.1 %-14s %s\n" $$part "$$result"; \
		case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

$(ECO_STATUS)/slice-signoff: eco-slice-views eco-synth eco-source celllist
	$(call signoff_part,signoff run -j 6 $(SIGNOFF_RECORD) signoff/sce_slice_eco.toml)

$(ECO_STATUS)/slice-offlist: $(ECO_STATUS)/slice-signoff
	$(call signoff_part,tclsh scripts/offlist_report.tcl build/celllist/approved.txt \
		build/signoff/sce_slice_eco/layout/final.v -block fakeregfile_128x64)

$(ECO_STATUS)/slice-vt: $(ECO_STATUS)/slice-signoff
	$(call signoff_part,tclsh scripts/vt_mix.tcl build/signoff/sce_slice_eco/layout/final.v)

$(ECO_STATUS)/floorplan: $(ECO_SLICE_FINAL).odb
	$(call signoff_part,env PLACED_ODB=$(ECO_SLICE_FINAL).odb LAYERS_TCL=flow/sce_slice/layers.tcl \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)

$(ECO_STATUS)/slice-scan: $(ECO_SLICE_FINAL).odb
	$(call signoff_part,env SCAN_SHIFT_DIR=$(ECO_CHECKS)/scan_shift scripts/scan_shift.sh sce_slice $(ECO_SLICE_FINAL).odb)

$(ECO_STATUS)/chain-growth: $(ECO_STATUS)/slice-scan slice-final
	$(call signoff_part,eco/chain_growth.sh $(SLICE_FINAL).odb $(ECO_CHECKS)/scan_shift/sce_slice/chains.txt)

$(ECO_STATUS)/four-state: eco-source
	$(call signoff_part,env FOUR_STATE_DIR=$(ECO_CHECKS)/four_state scripts/four_state.sh $(ECO_SOURCE)/rtl)

$(ECO_STATUS)/top-signoff: $(ECO_STATUS)/slice-signoff eco-top-final top-final
	$(call signoff_part,signoff run -j 8 $(SIGNOFF_RECORD) signoff/sce_top_eco.toml)

$(ECO_STATUS)/top-offlist: $(ECO_STATUS)/top-signoff
	$(call signoff_part,tclsh scripts/offlist_report.tcl build/celllist/approved.txt \
		build/signoff/sce_top_eco/layout/final.v -block sce_slice)

$(ECO_STATUS)/top-vt: $(ECO_STATUS)/top-signoff
	$(call signoff_part,tclsh scripts/vt_mix.tcl build/signoff/sce_top_eco/layout/final.v)

$(ECO_STATUS)/flat-timing: top-final $(ECO_SLICE_FINAL).odb
	$(call signoff_part,env SLICE_NETLIST=$(ECO_SLICE_FINAL).v SLICE_SPEF=$(ECO_SLICE_FINAL).spef \
		FLAT_TIMING_DIR=$(ECO_CHECKS)/flat_timing scripts/flat_timing.sh)

$(ECO_STATUS)/top-scan: $(ECO_STATUS)/slice-scan top-final
	$(call signoff_part,env SCAN_SHIFT_DIR=$(ECO_CHECKS)/scan_shift scripts/scan_shift.sh sce_top $(TOP)/6_final.odb)

$(ECO_STATUS)/model-check: eco-slice-views top-final
	$(call signoff_part,env SLICE_NETLIST=$(ECO_SLICE_FINAL).v SLICE_SPEF=$(ECO_SLICE_FINAL).spef \
		SLICE_VIEWS=$(ECO_SLICE_VIEWS) MODEL_CHECK_DIR=$(ECO_CHECKS)/model_check scripts/model_check.sh)
