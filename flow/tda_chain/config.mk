# tda_chain synthesis through ORFS

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = tda_chain
export PLATFORM = ihp-sg13g2

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv $(PROJECT_DIR)/rtl/chain/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/tda_chain_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# delay-line SRAMs, mapped against the slow corner
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# mapping for speed
# The area script of ABC is the one that maps for delay.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
# Flat: keeping the units apart cost cells at the partition and slack at the top.
export SYNTH_HIERARCHICAL = 0

# inferred clock gates
export CLOCK_GATE_MIN_FLOPS = 4
