.PHONY: top-abstract top-floorplan top-pdn top-scan top-place top-tree top-cts top-route top-eco top-final top-views

# SLICE VIEWS
# The top is built on the routed slice's views: LEF, Liberty at SS and FF
# with the real insertion delay, and GDS. For work ahead of the routed
# slice, SLICE_VIEW_SOURCE=placed takes a LEF and an SS Liberty from the
# placed slice instead, which also stands in at FF, and the top's GDS then
# lacks the slice.
SLICE_VIEW_SOURCE ?= routed
SLICE_VIEWS := $(SCE_BUILD)/slice_views

$(SLICE_VIEWS)/abstract.sha: $(SLICE)/5_place.odb $(SCE_ROOT)/flow/load.tcl \
		$(SCE_ROOT)/flow/sce_top/abstract.tcl $(SLICE_SDC) FORCE
	$(call content_stamp)

# Each corner needs a session of its own, and the constraints leave out the
# input driver (SCE_TIMING_MODEL) and keep the scan enable free.
$(SLICE_VIEWS)/sce_slice.lef: $(SLICE_VIEWS)/abstract.sha
	@echo "views of sce_slice from $(notdir $(SLICE)/5_place.odb)"
	@PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SLICE_SDC) DONT_USE_FILE=$(DONT_USE) \
	SCE_TIMING_MODEL=1 SCE_SCAN_FREE=1 STAGE_INPUT=$(SLICE)/5_place.odb VIEWS_DIR=$(SLICE_VIEWS) \
	$(OPENROAD) $(SCE_ROOT)/flow/sce_top/abstract.tcl > $(SLICE_VIEWS)/abstract.log 2>&1 \
	|| (tail -30 $(SLICE_VIEWS)/abstract.log; rm -f $@ $(SLICE_VIEWS)/sce_slice_SS.lib; exit 1)
	@grep -E "^ABSTRACT " $(SLICE_VIEWS)/abstract.log

$(SLICE_VIEWS)/sce_slice_SS.lib: $(SLICE_VIEWS)/sce_slice.lef

# SLICE_VIEW_SOURCE=cts takes LEF and Liberty at SS, TT and FF (a session
# each) from the slice after its clock tree, on placement parasitics, so
# that the top can be built while the slice routes. Its clock latency is
# that of the unrouted tree, so the top's tree is balanced to a stand-in.
SLICE_CTS_VIEWS := $(SCE_BUILD)/slice_views_cts

$(SLICE_CTS_VIEWS)/sce_slice_%.lib: $(SLICE)/6_cts.odb $(SCE_ROOT)/flow/sce_slice/views.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SLICE_SDC) SCE_SCAN_FREE=1 SCE_TIMING_MODEL=1 \
	VIEW_CORNER=$* VIEWS_DIR=$(@D) STAGE_INPUT=$(SLICE)/6_cts.odb VIEW_PARASITICS=placement \
	$(OPENROAD) $(SCE_ROOT)/flow/sce_slice/views.tcl > $(@D)/views_$*.log 2>&1 \
	|| (tail -20 $(@D)/views_$*.log; rm -f $@; exit 1)
	@grep -E "^VIEWS " $(@D)/views_$*.log

$(SLICE_CTS_VIEWS)/sce_slice_TT.lib: $(SLICE_CTS_VIEWS)/sce_slice_SS.lib
$(SLICE_CTS_VIEWS)/sce_slice_FF.lib: $(SLICE_CTS_VIEWS)/sce_slice_TT.lib

ifeq ($(SLICE_VIEW_SOURCE),cts)
SLICE_LEF := $(SLICE_CTS_VIEWS)/sce_slice.lef
SLICE_LIBERTY := $(SLICE_CTS_VIEWS)/sce_slice_SS.lib
SLICE_LIBERTY_FAST := $(SLICE_CTS_VIEWS)/sce_slice_FF.lib
SLICE_GDS :=
$(SLICE_LEF): $(SLICE_LIBERTY)
else ifeq ($(SLICE_VIEW_SOURCE),placed)
SLICE_LEF := $(SLICE_VIEWS)/sce_slice.lef
SLICE_LIBERTY := $(SLICE_VIEWS)/sce_slice_SS.lib
SLICE_LIBERTY_FAST := $(SLICE_LIBERTY)
SLICE_GDS :=
else
SLICE_LEF := $(SLICE_VIEWS_DIR)/sce_slice.lef
SLICE_LIBERTY := $(SLICE_VIEWS_DIR)/sce_slice_SS.lib
SLICE_LIBERTY_FAST := $(SLICE_VIEWS_DIR)/sce_slice_FF.lib
SLICE_GDS := $(SLICE_FINAL).gds

# The SS session of the slice's views also writes its LEF.
$(SLICE_LEF): $(SLICE_LIBERTY)
endif

top-abstract: $(SLICE_LEF) $(SLICE_LIBERTY) $(SLICE_LIBERTY_FAST)

# TOP NETLIST
# Synthesis writes the slice's parameters on each instance, although the
# slice is a black box and OpenSTA cannot read them, so they are removed
# here. The count of bare instances checks the edit.
$(TOP)/1_synth_flat.v: $(TOP)/1_synth.v
	@sed -e '/^  sce_slice #($$/,/^  ) u_slice_[0-9]* ($$/{/^  sce_slice #($$/d;/^    \./d;s/^  ) \(u_slice_[0-9]*\) ($$/  sce_slice \1 (/;}' \
		$< > $@.new
	@count=$$(grep -c '^  sce_slice u_slice_[0-9]* ($$' $@.new); \
	if [ "$$count" != 8 ] || grep -q 'sce_slice #(' $@.new; then \
		echo "$@: expected 8 slice instances without parameters, found $$count"; rm -f $@.new; exit 1; \
	fi
	@mv $@.new $@

# TOP STAGES
TOP_LOAD := $(SCE_ROOT)/flow/load.tcl $(SCE_ROOT)/flow/sce_top/load.tcl $(SLICE_LIBERTY) $(TOP_SDC) $(DONT_USE)

# The fourth argument adds settings to the stage's environment. A stage
# that fails keeps its database as *.failed.odb, since a routed one can take
# an hour to make again.
define run_top_stage
	@echo "$(2) -> $(notdir $(3))"
	@PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(TOP_SDC) DONT_USE_FILE=$(DONT_USE) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIBERTY=$(SLICE_LIBERTY) QT_QPA_PLATFORM=offscreen $(4) \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) $(OPENROAD) $(1) > $(3:.odb=.log) 2>&1 \
	|| (tail -30 $(3:.odb=.log); if [ -f $(3) ]; then mv -f $(3) $(3:.odb=.failed.odb); fi; exit 1)
	@grep -E "^(FLOORPLAN|PDN|SCAN|PLACE|CTS|ROUTE|ECO|FINAL) " $(3:.odb=.log) || true
endef

$(TOP)/netlist.sha: $(TOP)/1_synth_flat.v $(SLICE_LEF) $(SCE_ROOT)/flow/sce_top/netlist.tcl FORCE
	$(call content_stamp)

$(TOP)/1_synth.odb: $(TOP)/netlist.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/netlist.tcl,$(TOP)/1_synth_flat.v,$@)

$(TOP)/floorplan.sha: $(TOP)/1_synth.odb $(TOP_LOAD) $(SCE_ROOT)/flow/sce_top/floorplan.tcl \
	$(SCE_ROOT)/flow/sce_top/trunk.tcl FORCE
	$(call content_stamp)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/floorplan.tcl,$(TOP)/1_synth.odb,$@)

$(TOP)/pdn.sha: $(TOP)/2_floorplan.odb $(TOP_LOAD) $(SCE_ROOT)/flow/sce_top/pdn.tcl FORCE
	$(call content_stamp)

$(TOP)/3_pdn.odb: $(TOP)/pdn.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/pdn.tcl,$(TOP)/2_floorplan.odb,$@)

$(TOP)/scan.sha: $(TOP)/3_pdn.odb $(TOP_LOAD) $(SCE_ROOT)/flow/sce_top/scan.tcl FORCE
	$(call content_stamp)

$(TOP)/4_scan.odb: $(TOP)/scan.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/scan.tcl,$(TOP)/3_pdn.odb,$@)

$(TOP)/place.sha: $(TOP)/4_scan.odb $(TOP_LOAD) $(SCE_ROOT)/flow/sce_top/place.tcl FORCE
	$(call content_stamp)

$(TOP)/5_place.odb: $(TOP)/place.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/place.tcl,$(TOP)/4_scan.odb,$@)

top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb

# TOP CLOCK TREE, ROUTING AND ECO
# These stages load SS and FF and read the constraints with the scan enable
# free, so that repair also sees the shift paths.
TOP_STAGE_TCL := $(SCE_ROOT)/flow/sce_top/corners.tcl $(SCE_ROOT)/flow/scan_chains.tcl \
	$(SLICE_LIBERTY) $(SLICE_LIBERTY_FAST) $(TOP_SDC) $(DONT_USE)
TOP_CORNERS := SLICE_LIBERTY_FAST=$(SLICE_LIBERTY_FAST) SCE_SCAN_FREE=1

$(TOP)/tree.sha: $(TOP)/5_place.odb $(SCE_ROOT)/flow/sce_top/tree.tcl $(SCE_ROOT)/flow/sce_top/trunk.tcl \
	$(TOP_STAGE_TCL) FORCE
	$(call content_stamp)

$(TOP)/5_0_tree.odb: $(TOP)/tree.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/tree.tcl,$(TOP)/5_place.odb,$@,$(TOP_CORNERS))

$(TOP)/cts.sha: $(TOP)/5_0_tree.odb $(SCE_ROOT)/flow/sce_top/cts.tcl $(TOP_STAGE_TCL) FORCE
	$(call content_stamp)

$(TOP)/5_1_cts.odb: $(TOP)/cts.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/cts.tcl,$(TOP)/5_0_tree.odb,$@,$(TOP_CORNERS) ROUTE_THREADS=$(TOP_ROUTE_THREADS))

$(TOP)/route.sha: $(TOP)/5_1_cts.odb $(SCE_ROOT)/flow/sce_top/route.tcl $(TOP_STAGE_TCL) FORCE
	$(call content_stamp)

$(TOP)/5_2_route.odb: $(TOP)/route.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/route.tcl,$(TOP)/5_1_cts.odb,$@,$(TOP_CORNERS) ROUTE_THREADS=$(TOP_ROUTE_THREADS))

$(TOP)/eco.sha: $(TOP)/5_2_route.odb $(SCE_ROOT)/flow/sce_top/eco.tcl $(TOP_STAGE_TCL) FORCE
	$(call content_stamp)

$(TOP)/5_3_eco.odb: $(TOP)/eco.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/eco.tcl,$(TOP)/5_2_route.odb,$@,$(TOP_CORNERS) ROUTE_THREADS=$(TOP_ROUTE_THREADS))

$(TOP)/final.sha: $(TOP)/5_3_eco.odb $(SCE_ROOT)/flow/sce_top/final.tcl $(TOP_STAGE_TCL) FORCE
	$(call content_stamp)

$(TOP)/6_final.odb: $(TOP)/final.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/final.tcl,$(TOP)/5_3_eco.odb,$@,$(TOP_CORNERS))

top-tree: $(TOP)/5_0_tree.odb
top-cts: $(TOP)/5_1_cts.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb

# TOP GDS
# KLayout streams the DEF with the kit's cells and the slice's GDS. The
# technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
TOP_LYT := $(TOP)/klayout.lyt

$(TOP_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $(SLICE_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) $(SLICE_LEF) --reference-dir $(TOP) > /dev/null

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP_LYT) $(SLICE_GDS)
	GDS_ALLOW_EMPTY='$(if $(SLICE_GDS),fakeregfile_.*,fakeregfile_.*|sce_slice)' klayout -zz -rd design_name=sce_top \
		-rd in_def=$(TOP)/6_final.def -rd in_files="$(KIT_GDS) $(SLICE_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(TOP_LYT) -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP)/6_gds.log 2>&1 \
		|| (tail -20 $(TOP)/6_gds.log; rm -f $@; exit 1)
	@grep -E "ERROR|WARNING" $(TOP)/6_gds.log || true
	$(PYTHON_EXE) $(SCE_ROOT)/flow/picture.py $(TOP)/6_final.def $(PLATFORM_DIR)/lef $(TOP)/6_final.png 800

top-final: $(TOP)/6_final.gds

# TOP HAND-OFF VIEWS
# Each Liberty corner comes from a session of its own, with the slice's view
# of the same corner.
TOP_VIEWS := $(TOP)/views
TOP_SLICE_LIBERTY_SS := $(SLICE_LIBERTY)
TOP_SLICE_LIBERTY_FF := $(SLICE_LIBERTY_FAST)

$(TOP_VIEWS)/sce_top_%.lib: $(TOP)/6_final.gds $(SCE_ROOT)/flow/sce_top/views.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(TOP_SDC) VIEW_CORNER=$* VIEWS_DIR=$(@D) \
	VIEW_SLICE_LIBERTY=$(TOP_SLICE_LIBERTY_$*) STAGE_INPUT=$(TOP)/6_final.odb \
	$(OPENROAD) $(SCE_ROOT)/flow/sce_top/views.tcl > $(@D)/views_$*.log 2>&1 \
	|| (tail -20 $(@D)/views_$*.log; rm -f $@; exit 1)
	@grep -E "^VIEWS " $(@D)/views_$*.log

$(TOP_VIEWS)/sce_top_FF.lib: $(TOP_VIEWS)/sce_top_SS.lib

top-views: $(TOP_VIEWS)/sce_top_SS.lib $(TOP_VIEWS)/sce_top_FF.lib
	cp $(TOP)/6_final.gds $(TOP_VIEWS)/sce_top.gds
	cp $(TOP_SDC) $(SCE_ROOT)/constraints/sce_top_shift.sdc $(TOP_VIEWS)/
