# HAND-OFF
# Every view of both levels, the cell list and the cell reports in one
# folder with a manifest. The run is named on the command line
# (make handoff HANDOFF_RUN=run032), and a tree with uncommitted changes
# stops it unless HANDOFF_ALLOW_MODIFIED=1.
HANDOFF_DIR := $(SCE_BUILD)/handoff

handoff: slice-views top-views celllist
	HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_THREADS=$(FLOW_THREADS) $(SCE_ROOT)/scripts/handoff.sh $(HANDOFF_DIR)
