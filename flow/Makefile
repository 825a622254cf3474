# Physical flow of both levels, run from the project root as 'make -C flow TARGET'
# Each stage is rerun only when the content of its inputs changed (stages.py).

PROJECT_DIR := $(abspath ..)
export NUM_CORES ?= 4
STAGES = python3 $(PROJECT_DIR)/flow/stages.py
CHECK = $(PROJECT_DIR)/scripts/check_floorplan.sh

.PHONY: all tda_chain tda_chain-synth tda_chain-abstract tda_chain-route tarn_tda tarn_tda-synth tarn_tda-route check check-tda_chain check-tarn_tda

all: tda_chain tarn_tda

# partition
tda_chain-synth:
	$(STAGES) tda_chain --to synth

tda_chain:
	$(STAGES) tda_chain --to timing

tda_chain-abstract:
	$(STAGES) tda_chain --abstract

# clock tree, routing, GDS and the views from the routed partition
tda_chain-route:
	$(STAGES) tda_chain --route

# block, on the partition's abstract
tarn_tda-synth:
	$(STAGES) tarn_tda --to synth

tarn_tda: tda_chain-route
	$(STAGES) tarn_tda --to timing

# the block routed to GDS, with its ECO and hand-off views
tarn_tda-route: tda_chain-route
	$(STAGES) tarn_tda --route

# floorplan and scan targets on the placed databases
check: check-tda_chain check-tarn_tda

check-tda_chain:
	$(CHECK) tda_chain $(PROJECT_DIR)/build/tda_chain/10_detail_place.odb

check-tarn_tda:
	$(CHECK) tarn_tda $(PROJECT_DIR)/build/tarn_tda/10_detail_place.odb

# single-SRAM derivative: the same stages under its own level names and build folders
.PHONY: tda_chain_1k tda_chain_1k-route tarn_tda_1k tarn_tda_1k-synth tarn_tda_1k-route check-tda_chain_1k check-tarn_tda_1k

tda_chain_1k:
	$(STAGES) tda_chain_1k --to timing

tda_chain_1k-route:
	$(STAGES) tda_chain_1k --route

tarn_tda_1k-synth:
	$(STAGES) tarn_tda_1k --to synth

tarn_tda_1k: tda_chain_1k-route
	$(STAGES) tarn_tda_1k --to timing

tarn_tda_1k-route: tda_chain_1k-route
	$(STAGES) tarn_tda_1k --route

check-tda_chain_1k:
	$(CHECK) tda_chain_1k $(PROJECT_DIR)/build/tda_chain_1k/10_detail_place.odb

check-tarn_tda_1k:
	$(CHECK) tarn_tda_1k $(PROJECT_DIR)/build/tarn_tda_1k/10_detail_place.odb
