include $(SCE_ROOT)/flow/asap7.mk

export DESIGN_NAME = sce_slice
export DESIGN_NICKNAME = sce_slice
export VERILOG_FILES = $(shell cat $(SCE_BUILD)/sce_slice/rtl_files.txt)
export SDC_FILE = $(SCE_ROOT)/constraints/sce_slice_func.sdc
