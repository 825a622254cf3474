# tda_chain_1k synthesis through ORFS: tda_chain with the single-SRAM delay line

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = tda_chain
export DESIGN_NICKNAME = tda_chain_1k
export PLATFORM = ihp-sg13g2

# sources
# The derivative's file list (designs/tda_chain_1k.json) swaps the delay line and its SRAM wrapper.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/tda_chain_1k.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/tda_chain_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# delay-line SRAM, mapped against the slow corner
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# mapping for speed
# The area script of ABC is the one that maps for delay.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export SYNTH_HIERARCHICAL = 0

# inferred clock gates
export CLOCK_GATE_MIN_FLOPS = 4
