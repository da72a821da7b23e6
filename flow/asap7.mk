export PLATFORM = asap7

# SYNTHESIS
# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export SKIP_REPORT_METRICS = 1

# The stock map builds adders from FAx1 and HAxp5, which are off the list.
export ADDER_MAP_FILE :=

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
