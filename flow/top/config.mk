TOP_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(TOP_CONFIG_DIR)../..)
include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = afu_top
export DESIGN_NICKNAME = afu_top

TOP_RTL ?= $(PROJECT_ROOT)/rtl/lib/afu_pkg.sv \
           $(filter-out %/afu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/afu_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# top signals reach M7, M8 and M9 carry the mesh
export MAX_ROUTING_LAYER = M7

# the slice is a hardened block, read by its abstract
export ADDITIONAL_LEFS = $(TOP_SLICE_VIEWS)/afu_slice.lef
export ADDITIONAL_LIBS = $(TOP_SLICE_VIEWS)/afu_slice_SS.lib
