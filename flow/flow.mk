SCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCE_BUILD := $(SCE_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBRARY_DIR := $(PLATFORM_DIR)/lib/NLDM
FLOW_THREADS := 4
# Detailed routing takes most of a run and gets more threads of its own.
# The router's result depends on its thread count, so each level's count is
# pinned: fourteen for the slice, whose routing is the longest stage of the
# flow and runs alone, and eight for the top.
SLICE_ROUTE_THREADS := 14
TOP_ROUTE_THREADS := 8
PYTHON_EXE ?= python3
OPENROAD := openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

.PHONY: FORCE celllist slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-check top-synth \
	slice-tree slice-cts slice-route slice-eco slice-eco-trial slice-final slice-views

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# A stage runs in its own OpenROAD session and keeps its log beside its
# database. The fourth argument adds settings to its environment. A stage
# that fails keeps its database as *.failed.odb, since a routed one can take
# an hour to make again.
define run_stage
	@echo "$(2) -> $(notdir $(3))"
	@PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SLICE_SDC) DONT_USE_FILE=$(DONT_USE) $(4) \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) $(OPENROAD) $(1) > $(3:.odb=.log) 2>&1 \
	|| (tail -30 $(3:.odb=.log); if [ -f $(3) ]; then mv -f $(3) $(3:.odb=.failed.odb); fi; exit 1)
	@grep -E "^(FLOORPLAN|SCAN|PLACE|PDN|CTS|ROUTE|ECO|FINAL) " $(3:.odb=.log) || true
endef

# CELL LIST
CELLLIST := $(SCE_BUILD)/celllist
DONT_USE := $(CELLLIST)/dont_use.txt
CELLLIST_INPUTS := $(SCE_ROOT)/flow/celllist.tcl \
	$(sort $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_*_SS_*.lib*)) \
	$(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef))

$(CELLLIST)/inputs.sha: $(CELLLIST_INPUTS) FORCE
	$(call content_stamp)

$(DONT_USE): $(CELLLIST)/inputs.sha
	tclsh $(SCE_ROOT)/flow/celllist.tcl $(PLATFORM_DIR) $(CELLLIST)

celllist: $(DONT_USE)

# SLICE SYNTHESIS
SLICE := $(SCE_BUILD)/sce_slice
SLICE_SDC := $(SCE_ROOT)/constraints/sce_slice_func.sdc
SLICE_ORFS := $(SLICE)/orfs
SLICE_RESULTS := $(SLICE_ORFS)/results/asap7/sce_slice/base
SLICE_SYNTH := $(SLICE_RESULTS)/1_synth.odb
ORFS_SLICE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SCE_ROOT)/flow/sce_slice/config.mk WORK_HOME=$(SLICE_ORFS) \
	SCE_ROOT=$(SCE_ROOT) SCE_BUILD=$(SCE_BUILD) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(shell cat $(DONT_USE))"

# A level's file list comes from elaborating it, so a file that the level
# does not use never starts its synthesis.
define rtl_files
	@mkdir -p $(@D)
	@TOP=$(1) RTL_DIR=$(SCE_ROOT)/rtl OUTPUT=$@.new \
	BLACKBOX_LIBS="$(LIBRARY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIBRARY_DIR)/fakeregfile_128x64.lib" \
	yosys -q -c $(SCE_ROOT)/flow/rtl_files.tcl > $(@D)/rtl_files.log 2>&1 || (tail $(@D)/rtl_files.log; exit 1)
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(SLICE)/rtl_files.txt: FORCE
	$(call rtl_files,sce_slice)

$(SLICE)/synth.sha: $(SLICE)/rtl_files.txt $(SCE_ROOT)/flow/sce_slice/config.mk \
		$(SCE_ROOT)/flow/asap7.mk $(SLICE_SDC) $(DONT_USE) FORCE
	$(call content_stamp,$$(cat $(SLICE)/rtl_files.txt))

$(SLICE_SYNTH): $(SLICE)/synth.sha
	@echo "synthesis of sce_slice"
	@$(ORFS_SLICE) clean_synth > /dev/null
	@$(ORFS_SLICE) synth > $(SLICE)/synth.log 2>&1 || (grep -E "ERROR|Error" $(SLICE)/synth.log | tail -5; exit 1)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +sce_slice$$" $(SLICE_ORFS)/reports/asap7/sce_slice/base/synth_stat.txt

slice-synth: $(SLICE_SYNTH)

# SLICE OWN STAGES
$(SLICE)/floorplan.sha: $(SLICE_SYNTH) $(SCE_ROOT)/flow/load.tcl \
		$(SCE_ROOT)/flow/sce_slice/floorplan.tcl $(SLICE_SDC) $(DONT_USE) FORCE
	$(call content_stamp)

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.sha
	$(call run_stage,$(SCE_ROOT)/flow/sce_slice/floorplan.tcl,$(SLICE_SYNTH),$@)

$(SLICE)/pdn.sha: $(SLICE)/2_floorplan.odb $(SCE_ROOT)/flow/load.tcl \
		$(SCE_ROOT)/flow/sce_slice/pdn.tcl FORCE
	$(call content_stamp)

$(SLICE)/3_pdn.odb: $(SLICE)/pdn.sha
	$(call run_stage,$(SCE_ROOT)/flow/sce_slice/pdn.tcl,$(SLICE)/2_floorplan.odb,$@)

$(SLICE)/scan.sha: $(SLICE)/3_pdn.odb $(SCE_ROOT)/flow/load.tcl \
		$(SCE_ROOT)/flow/sce_slice/scan.tcl FORCE
	$(call content_stamp)

$(SLICE)/4_scan.odb: $(SLICE)/scan.sha
	$(call run_stage,$(SCE_ROOT)/flow/sce_slice/scan.tcl,$(SLICE)/3_pdn.odb,$@)

$(SLICE)/place.sha: $(SLICE)/4_scan.odb $(SCE_ROOT)/flow/load.tcl \
		$(SCE_ROOT)/flow/sce_slice/place.tcl $(SCE_ROOT)/flow/sce_slice/layers.tcl FORCE
	$(call content_stamp)

$(SLICE)/5_place.odb: $(SLICE)/place.sha
	$(call run_stage,$(SCE_ROOT)/flow/sce_slice/place.tcl,$(SLICE)/4_scan.odb,$@)
	@$(PYTHON_EXE) $(SCE_ROOT)/flow/picture.py $(SLICE)/5_place.def $(PLATFORM_DIR)/lef $(SLICE)/5_place.png 300

slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-scan: $(SLICE)/4_scan.odb
slice-place: $(SLICE)/5_place.odb

# SLICE CLOCK TREE, ROUTING AND ECO
# These stages read the constraints with the scan enable free, so that
# repair also sees the shift paths, and load the SS and FF libraries.
SLICE_STAGE_TCL := $(SCE_ROOT)/flow/sce_slice/corners.tcl $(SCE_ROOT)/flow/sce_slice/layers.tcl \
	$(SCE_ROOT)/flow/scan_chains.tcl \
	$(SLICE_SDC) $(DONT_USE)

$(SLICE)/tree.sha: $(SLICE)/5_place.odb $(SCE_ROOT)/flow/sce_slice/tree.tcl $(SLICE_STAGE_TCL) FORCE
	$(call content_stamp)

$(SLICE)/6_tree.odb: $(SLICE)/tree.sha
	$(call run_stage,$(SCE_ROOT)/flow/sce_slice/tree.tcl,$(SLICE)/5_place.odb,$@,SCE_SCAN_FREE=1)

$(SLICE)/cts.sha: $(SLICE)/6_tree.odb $(SCE_ROOT)/flow/sce_slice/cts.tcl $(SLICE_STAGE_TCL) FORCE
	$(call content_stamp)

$(SLICE)/6_cts.odb: $(SLICE)/cts.sha
	$(call run_stage,$(SCE_ROOT)/flow/sce_slice/cts.tcl,$(SLICE)/6_tree.odb,$@,SCE_SCAN_FREE=1)

$(SLICE)/route.sha: $(SLICE)/6_cts.odb $(SCE_ROOT)/flow/sce_slice/route.tcl $(SLICE_STAGE_TCL) FORCE
	$(call content_stamp)

$(SLICE)/7_route.odb: $(SLICE)/route.sha
	$(call run_stage,$(SCE_ROOT)/flow/sce_slice/route.tcl,$(SLICE)/6_cts.odb,$@,SCE_SCAN_FREE=1 ROUTE_THREADS=$(SLICE_ROUTE_THREADS))

$(SLICE)/eco.sha: $(SLICE)/7_route.odb $(SCE_ROOT)/flow/sce_slice/eco.tcl $(SLICE_STAGE_TCL) FORCE
	$(call content_stamp)

$(SLICE)/8_eco.odb: $(SLICE)/eco.sha
	$(call run_stage,$(SCE_ROOT)/flow/sce_slice/eco.tcl,$(SLICE)/7_route.odb,$@,SCE_SCAN_FREE=1 ROUTE_THREADS=$(SLICE_ROUTE_THREADS))

slice-tree: $(SLICE)/6_tree.odb
slice-cts: $(SLICE)/6_cts.odb
slice-route: $(SLICE)/7_route.odb
slice-eco: $(SLICE)/8_eco.odb

# SLICE ECO TRIAL
# The ECO stage on the routed slice with one port buffer upsized, which
# shows that an ECO can reroute the routed database to no violation. Its
# database stays apart from the flow's.
SLICE_ECO_TRIAL := input_cfg_req* BUFx4_ASAP7_75t_R

$(SLICE)/eco_trial/eco.sha: $(SLICE)/7_route.odb $(SCE_ROOT)/flow/sce_slice/eco.tcl $(SLICE_STAGE_TCL) FORCE
	$(call content_stamp,$(SCE_ROOT)/flow/flow.mk)

$(SLICE)/eco_trial/8_eco.odb: $(SLICE)/eco_trial/eco.sha
	$(call run_stage,$(SCE_ROOT)/flow/sce_slice/eco.tcl,$(SLICE)/7_route.odb,$@,SCE_SCAN_FREE=1 ROUTE_THREADS=$(SLICE_ROUTE_THREADS) SCE_ECO_RESIZE="$(SLICE_ECO_TRIAL)")

slice-eco-trial: $(SLICE)/eco_trial/8_eco.odb

# SLICE FINAL DATABASE AND GDS
# KLayout streams the DEF with the kit's cells. The SRAM has no layout, so
# its cell stays empty.
SLICE_FINAL := $(SLICE)/9_final
SLICE_LYT := $(SLICE)/klayout.lyt
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(SLICE)/final.sha: $(SLICE)/8_eco.odb $(SCE_ROOT)/flow/sce_slice/final.tcl $(SLICE_STAGE_TCL) FORCE
	$(call content_stamp)

$(SLICE_FINAL).odb: $(SLICE)/final.sha
	$(call run_stage,$(SCE_ROOT)/flow/sce_slice/final.tcl,$(SLICE)/8_eco.odb,$@,SCE_SCAN_FREE=1)

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
$(SLICE_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) --reference-dir $(SLICE) > /dev/null

$(SLICE_FINAL).gds: $(SLICE_FINAL).odb $(SLICE_LYT)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=sce_slice \
		-rd in_def=$(SLICE_FINAL).def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(SLICE_LYT) -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/9_gds.log 2>&1 \
		|| (tail -20 $(SLICE)/9_gds.log; rm -f $@; exit 1)
	@grep -E "ERROR|WARNING" $(SLICE)/9_gds.log || true
	$(PYTHON_EXE) $(SCE_ROOT)/flow/picture.py $(SLICE_FINAL).def $(PLATFORM_DIR)/lef $(SLICE_FINAL).png 300

slice-final: $(SLICE_FINAL).gds

# SLICE HAND-OFF VIEWS
# Each Liberty corner comes from a session of its own, with the scan enable
# free and without the input driver.
SLICE_VIEWS_DIR := $(SLICE)/views
SLICE_VIEW_CORNERS := SS TT FF

$(SLICE_VIEWS_DIR)/sce_slice_%.lib: $(SLICE_FINAL).gds $(SCE_ROOT)/flow/sce_slice/views.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SLICE_SDC) SCE_SCAN_FREE=1 SCE_TIMING_MODEL=1 \
	VIEW_CORNER=$* VIEWS_DIR=$(@D) STAGE_INPUT=$(SLICE_FINAL).odb \
	$(OPENROAD) $(SCE_ROOT)/flow/sce_slice/views.tcl > $(@D)/views_$*.log 2>&1 \
	|| (tail -20 $(@D)/views_$*.log; rm -f $@; exit 1)
	@grep -E "^VIEWS " $(@D)/views_$*.log

$(SLICE_VIEWS_DIR)/sce_slice_TT.lib: $(SLICE_VIEWS_DIR)/sce_slice_SS.lib
$(SLICE_VIEWS_DIR)/sce_slice_FF.lib: $(SLICE_VIEWS_DIR)/sce_slice_TT.lib

slice-views: $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS_DIR)/sce_slice_$(corner).lib)
	cp $(SLICE_FINAL).gds $(SLICE_VIEWS_DIR)/sce_slice.gds
	cp $(SLICE_SDC) $(SCE_ROOT)/constraints/sce_slice_shift.sdc $(SLICE_VIEWS_DIR)/

# SLICE CHECKS
slice-check: $(SLICE)/5_place.odb $(DONT_USE)
	tclsh $(SCE_ROOT)/scripts/offlist_report.tcl $(CELLLIST)/approved.txt $(SLICE)/5_place.v -block fakeregfile_128x64
	tclsh $(SCE_ROOT)/scripts/vt_mix.tcl $(SLICE)/5_place.v
	@PLACED_ODB=$(SLICE)/5_place.odb LAYERS_TCL=$(SCE_ROOT)/flow/sce_slice/layers.tcl \
	$(OPENROAD) $(SCE_ROOT)/scripts/check_floorplan.tcl > $(SLICE)/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(SLICE)/check_floorplan.log; exit $$status

# TOP SYNTHESIS
# Only the netlist is built here: the top's database waits for the slice's views.
TOP := $(SCE_BUILD)/sce_top
TOP_SDC := $(SCE_ROOT)/constraints/sce_top_func.sdc
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/sce_top/base
ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SCE_ROOT)/flow/sce_top/config.mk WORK_HOME=$(TOP_ORFS) \
	SCE_ROOT=$(SCE_ROOT) SCE_BUILD=$(SCE_BUILD) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(shell cat $(DONT_USE))"

$(TOP)/rtl_files.txt: FORCE
	$(call rtl_files,sce_top)

$(TOP)/synth.sha: $(TOP)/rtl_files.txt $(SCE_ROOT)/flow/sce_top/config.mk \
		$(SCE_ROOT)/flow/asap7.mk $(TOP_SDC) $(DONT_USE) FORCE
	$(call content_stamp,$$(cat $(TOP)/rtl_files.txt))

$(TOP)/1_synth.v: $(TOP)/synth.sha
	@echo "synthesis of sce_top"
	@$(ORFS_TOP) clean_synth > /dev/null
	@$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v > $(TOP)/synth.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/synth.log | tail -5; exit 1)
	@cp $(TOP_RESULTS)/1_2_yosys.v $@
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +sce_top$$" $(TOP_ORFS)/reports/asap7/sce_top/base/synth_stat.txt

top-synth: $(TOP)/1_synth.v
