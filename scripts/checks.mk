CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_LEVELS ?= sce_slice sce_top

.PHONY: scan-shift four-state

# SCAN SHIFT
# The slice runs first, because a chain of the top passes through the
# slice's netlist and takes its length from the slice's chain table. Every
# level runs even after a failure, and the target fails at the end.
scan-shift: slice-place
	status=0; \
	for level in $(SCAN_LEVELS); do \
		$(CHECKS_ROOT)/scripts/scan_shift.sh $$level || status=1; \
	done; \
	exit $$status

# FOUR-STATE RESET
four-state:
	$(CHECKS_ROOT)/scripts/four_state.sh

# FLAT TIMING
# Both levels' final netlists and parasitics, timed together in each mode
# and corner. The inputs are not rebuilt here, and a missing one fails.
# FLAT_TIMING_ESTIMATE=1 times without parasitics and never passes.
.PHONY: flat-timing
flat-timing:
	$(CHECKS_ROOT)/scripts/flat_timing.sh
