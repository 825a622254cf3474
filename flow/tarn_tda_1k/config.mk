# tarn_tda_1k synthesis through ORFS: tarn_tda with the derivative's tda_chain as a hardened block

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = tarn_tda
export DESIGN_NICKNAME = tarn_tda_1k
export PLATFORM = ihp-sg13g2

# sources
# The partition is read as a black box. Its placed abstract joins at the floorplan.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/tarn_tda_1k.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/tarn_tda_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_BLACKBOXES = tda_chain

# event-table SRAMs, mapped against the slow corner
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# The delay-line SRAM's view only lets the partition's wrapper elaborate; no copy is mapped here.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS) \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# mapping for speed
# The area script of ABC is the one that maps for delay.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export SYNTH_HIERARCHICAL = 0

# inferred clock gates
export CLOCK_GATE_MIN_FLOPS = 4
