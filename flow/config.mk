# ORFS settings for synthesis of tge; the stages after synthesis are the project's own (flow/scripts)
TGE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = tge
export DESIGN_NICKNAME = tge
export PLATFORM = asap7

# sources
TGE_RTL_DIR ?= $(TGE_ROOT)/rtl
export VERILOG_FILES = $(TGE_RTL_DIR)/tge_pkg.sv $(filter-out %/tge_pkg.sv,$(sort $(wildcard $(TGE_RTL_DIR)/*.sv)))
export SDC_FILE = $(TGE_ROOT)/flow/constraints/tge_1g1_func.sdc
export SYNTH_HDL_FRONTEND = slang

# library: slow corner, three threshold voltages, LVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# macros, black boxes from their LEF and Liberty (the set is made by flow/scripts/macro_set.sh)
TGE_MACROS = fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
TGE_MACRO_DIR ?= $(TGE_ROOT)/build/flow/macros
export ADDITIONAL_LEFS = $(foreach macro,$(TGE_MACROS),$(TGE_MACRO_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TGE_MACROS),$(TGE_MACRO_DIR)/$(macro).lib)

# synthesis
# No stock adder map and no ABC pass inside synth: ABC maps the arithmetic for delay later.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(TGE_ROOT)/flow/scripts/synth.tcl
export TGE_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export TGE_CLOCK_GATE_MIN_FLOPS = 4
export TGE_RESET_ENABLE_MAP = $(TGE_ROOT)/flow/scripts/reset_enable_map.v
