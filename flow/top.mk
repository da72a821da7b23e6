.PHONY: top-abstract top-floorplan top-pdn top-scan top-place top-cts top-route top-eco top-final

# SLICE VIEWS
# The views come from the placed slice until the routed slice exists. Each
# corner needs a session of its own, and the constraints leave out the
# input driver (SCE_TIMING_MODEL) and keep the scan enable free.
SLICE_VIEWS := $(SCE_BUILD)/slice_views
SLICE_LEF := $(SLICE_VIEWS)/sce_slice.lef
SLICE_LIBERTY := $(SLICE_VIEWS)/sce_slice_SS.lib

$(SLICE_VIEWS)/abstract.sha: $(SLICE)/5_place.odb $(SCE_ROOT)/flow/load.tcl \
		$(SCE_ROOT)/flow/sce_top/abstract.tcl $(SLICE_SDC) FORCE
	$(call content_stamp)

$(SLICE_LEF): $(SLICE_VIEWS)/abstract.sha
	@echo "views of sce_slice from $(notdir $(SLICE)/5_place.odb)"
	@PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SLICE_SDC) DONT_USE_FILE=$(DONT_USE) \
	SCE_TIMING_MODEL=1 SCE_SCAN_FREE=1 STAGE_INPUT=$(SLICE)/5_place.odb VIEWS_DIR=$(SLICE_VIEWS) \
	$(OPENROAD) $(SCE_ROOT)/flow/sce_top/abstract.tcl > $(SLICE_VIEWS)/abstract.log 2>&1 \
	|| (tail -30 $(SLICE_VIEWS)/abstract.log; rm -f $@ $(SLICE_LIBERTY); exit 1)
	@grep -E "^ABSTRACT " $(SLICE_VIEWS)/abstract.log

$(SLICE_LIBERTY): $(SLICE_LEF)

top-abstract: $(SLICE_LEF) $(SLICE_LIBERTY)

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

# The fourth argument adds settings to the stage's environment.
define run_top_stage
	@echo "$(2) -> $(notdir $(3))"
	@PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(TOP_SDC) DONT_USE_FILE=$(DONT_USE) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIBERTY=$(SLICE_LIBERTY) QT_QPA_PLATFORM=offscreen $(4) \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) $(OPENROAD) $(1) > $(3:.odb=.log) 2>&1 \
	|| (tail -30 $(3:.odb=.log); rm -f $(3); exit 1)
	@grep -E "^(FLOORPLAN|PDN|SCAN|PLACE|CTS|ROUTE|ECO|FINAL) " $(3:.odb=.log) || true
endef

$(TOP)/netlist.sha: $(TOP)/1_synth_flat.v $(SLICE_LEF) $(SCE_ROOT)/flow/sce_top/netlist.tcl FORCE
	$(call content_stamp)

$(TOP)/1_synth.odb: $(TOP)/netlist.sha
	$(call run_top_stage,$(SCE_ROOT)/flow/sce_top/netlist.tcl,$(TOP)/1_synth_flat.v,$@)

$(TOP)/floorplan.sha: $(TOP)/1_synth.odb $(TOP_LOAD) $(SCE_ROOT)/flow/sce_top/floorplan.tcl FORCE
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
