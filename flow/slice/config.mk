SLICE_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(SLICE_CONFIG_DIR)../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = afu_slice
export DESIGN_NICKNAME = afu_slice

SLICE_RTL ?= $(PROJECT_ROOT)/rtl/lib/afu_pkg.sv \
             $(filter-out %/afu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))) \
             $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/afu_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

SLICE_MACROS = fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
