include $(SCE_ROOT)/flow/asap7.mk

export DESIGN_NAME = sce_top
export DESIGN_NICKNAME = sce_top
export VERILOG_FILES = $(shell cat $(SCE_BUILD)/sce_top/rtl_files.txt)
export SDC_FILE = $(SCE_ROOT)/constraints/sce_top_func.sdc

# The slice is hardened and placed eight times, so the top sees it as a box.
export SYNTH_BLACKBOXES = sce_slice
