TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = kunzite_wb
export DESIGN_NICKNAME = kunzite_wb
export PLATFORM = asap7

# SOURCES
# The slice is hardened on its own, so its RTL is read only for the port list.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.v)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.v)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/macros/*.v))
export SYNTH_BLACKBOXES = wb_slice
export SDC_FILE = $(TOP_FLOW_DIR)/func.sdc

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
