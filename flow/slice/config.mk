export DESIGN_NAME     = wb_slice
export DESIGN_NICKNAME = wb_slice
export PLATFORM        = asap7

KW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(KW_ROOT)/rtl/slice/*.v)) \
                        $(KW_ROOT)/rtl/lib/kw_clock_gate.v \
                        $(KW_ROOT)/rtl/lib/wb_sram_64x64.v
export SDC_FILE        = $(KW_ROOT)/flow/slice/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(KW_ROOT)/flow/slice/synth_canonicalize.tcl

# REGISTER FILE MACRO
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
