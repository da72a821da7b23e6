# HAND-OFF
# Every view of both levels, the cell list and the cell reports in one
# folder with a manifest. The run is named on the command line
# (make handoff HANDOFF_RUN=run032), and a tree with uncommitted changes
# stops it unless HANDOFF_ALLOW_MODIFIED=1.
# make handoff hands off release 1.1 (eco/eco.mk), and make handoff-1.0
# release 1.0 as it was released.
HANDOFF_DIR := $(SCE_BUILD)/handoff

.PHONY: handoff-1.0
handoff: handoff-1.1

handoff-1.0: slice-views top-views celllist
	HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_THREADS=$(FLOW_THREADS) $(SCE_ROOT)/scripts/handoff.sh $(SCE_BUILD)/handoff-1.0
