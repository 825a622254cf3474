# Tarn-TDA, from the project root

SIGNOFF_OUT = build/signoff
export NUM_CORES ?= 4

# Release 2.0 unless DERIVATIVE=1k, which runs the same targets on the single-SRAM derivative's
# levels tda_chain_1k and tarn_tda_1k. Their files keep the module names, as in
# build/tda_chain_1k/final/tda_chain.odb, and each check gets build folders of its own.
ifneq ($(filter-out 1k,$(DERIVATIVE)),)
$(error DERIVATIVE is 1k or unset, not $(DERIVATIVE))
endif
SUFFIX := $(if $(DERIVATIVE),_$(DERIVATIVE))
CHAIN_LEVEL := tda_chain$(SUFFIX)
TOP_LEVEL := tarn_tda$(SUFFIX)
CHECKS_BUILD := build/scripts_checks$(SUFFIX)

# options that only the derivative's runs take
derivative = $(if $(DERIVATIVE), $(1))

# Targets that read release 2.0's own runs or write its documents stop for the derivative.
release_only = $(if $(DERIVATIVE),$(error make $@ is for release 2.0 only))

.PHONY: all designs vectors bench bench-chain early early-tda_chain early-tarn_tda \
	tda_chain tarn_tda flow check ci views signoff signoff-1k derivative-signoff scan-shift reset-x latency rtl-vs-netlist flat-timing idle-power strict-antenna checks pin-table idle-gating

all: bench flow

# generated descriptions and vectors
designs:
	python3 scripts/design_files.py

derivative-signoff:
	python3 scripts/derivative_signoff.py

vectors:
	python3 model/make_vectors.py

# function: lock, design and testbench runs on the RTL, with mutants
bench:
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$(TOP_LEVEL).function

bench-chain:
	signoff run signoff/$(CHAIN_LEVEL).toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$(CHAIN_LEVEL).function

# hand-built mutants of the lock lost flag, each of which must fail the lock_lost run
.PHONY: lock-lost-mutants

lock-lost-mutants:
	scripts/lock_lost_mutants.sh

# frame timing runs beyond the sign-off bench
.PHONY: frame-scenarios

frame-scenarios:
	scripts/frame_scenarios.sh $(TOP_LEVEL)

# random check of the timing error's wrap against the design plan's formula
.PHONY: residue-check

residue-check:
	scripts/residue_check.sh

# physical flow through placement, both levels
tda_chain:
	$(MAKE) -C flow $(CHAIN_LEVEL)

tarn_tda:
	$(MAKE) -C flow $(TOP_LEVEL)

flow: tda_chain tarn_tda

check:
	$(MAKE) -C flow $(if $(DERIVATIVE),check-$(CHAIN_LEVEL) check-$(TOP_LEVEL),check)

# constraints and taps before routing
early: early-tda_chain early-tarn_tda

early-tda_chain: tda_chain
	signoff run signoff/$(CHAIN_LEVEL).toml --early build/$(CHAIN_LEVEL)/10_detail_place.odb -j $(NUM_CORES)

early-tarn_tda: tarn_tda
	signoff run signoff/$(TOP_LEVEL).toml --early build/$(TOP_LEVEL)/10_detail_place.odb -j $(NUM_CORES)

# own checks: scan shift through every chain, four-state reset, the two fixed latencies
CHAIN_DB ?= build/$(CHAIN_LEVEL)/final/tda_chain.odb
TOP_DB ?= build/$(TOP_LEVEL)/final/tarn_tda.odb

scan-shift:
	python3 scripts/scan_shift.py $(CHAIN_DB) --build $(CHECKS_BUILD)/scan_shift/$(CHAIN_LEVEL)
	python3 scripts/scan_shift.py $(TOP_DB) --partition $(CHAIN_DB) --build $(CHECKS_BUILD)/scan_shift/$(TOP_LEVEL)

# on the final netlists
reset-x:
	python3 scripts/reset_x.py --block $(TOP_DB:.odb=.v) --partition $(CHAIN_DB:.odb=.v)$(call derivative,--build $(CHECKS_BUILD)/reset_x)

# RTL of the level's design description, and its synthesized netlists
LATENCY_OPTIONS = --design designs/$(TOP_LEVEL).json --block build/$(TOP_LEVEL)/synth/tarn_tda.v \
	--partition build/$(CHAIN_LEVEL)/synth/tda_chain.v --build $(CHECKS_BUILD)/latency

latency:
	python3 scripts/latency.py$(call derivative,$(LATENCY_OPTIONS))

# every gated clock's edges against the plan's table, in every bench run on the RTL
GATING_BUILD ?= $(CHECKS_BUILD)/idle_gating

idle-gating:
	python3 tb/idle_gating.py --build $(GATING_BUILD)$(call derivative,--design designs/$(TOP_LEVEL).json)

# stands in for the sign-off rtl check of the partition (signoff/pending)
rtl-vs-netlist:
	python3 scripts/rtl_vs_netlist.py$(call derivative,$(CHAIN_DB:.odb=.v) --design designs/$(CHAIN_LEVEL).json --build build/rtl_vs_netlist$(SUFFIX))

# flat timing across both levels, and the idle-power ratio from the workload
flat-timing:
	scripts/flat_timing.sh$(call derivative,$(TOP_LEVEL))

idle-power:
	scripts/idle_power.py $(CHAIN_LEVEL)
	scripts/idle_power.py $(TOP_LEVEL)

# cells per unit and per class, and standard-cell power per unit in both windows
# CHAIN_RUN and TOP_RUN name the runs of the two databases in the tables.
ANALYSIS_OUT ?= build/h_analysis$(SUFFIX)
POWER_OUT ?= build/signoff
CHAIN_RUN ?=
TOP_RUN ?=

.PHONY: unit-sizes idle-breakdown

unit-sizes:
	python3 scripts/unit_sizes.py --chain-odb $(CHAIN_DB) --top-odb $(TOP_DB) --build $(ANALYSIS_OUT) \
		--chain-run "$(CHAIN_RUN)" --top-run "$(TOP_RUN)"

idle-breakdown:
	$(release_only)python3 scripts/idle_breakdown.py --power $(POWER_OUT) --chain-netlist $(CHAIN_DB:.odb=.v) \
		--top-netlist $(TOP_DB:.odb=.v) --label "$(strip $(CHAIN_RUN) $(TOP_RUN))" --out $(ANALYSIS_OUT)/idle_breakdown.txt

# the kit's antenna deck without its credit for a driver joined only from above, on both GDS
# Both levels run side by side and each reports its markers, so a failure at one hides nothing at the other.
ANTENNA_BUILD = $(CHECKS_BUILD)/strict_antenna

strict-antenna:
	mkdir -p $(ANTENNA_BUILD)
	scripts/strict_antenna.sh $(dir $(CHAIN_DB))tda_chain.gds tda_chain$(call derivative,$(ANTENNA_BUILD)/$(CHAIN_LEVEL)) > $(ANTENNA_BUILD)/$(CHAIN_LEVEL).log 2>&1 & chain=$$!; \
	scripts/strict_antenna.sh $(dir $(TOP_DB))tarn_tda.gds tarn_tda$(call derivative,$(ANTENNA_BUILD)/$(TOP_LEVEL)) > $(ANTENNA_BUILD)/$(TOP_LEVEL).log 2>&1 & top=$$!; \
	wait $$chain; chain_status=$$?; wait $$top; top_status=$$?; \
	echo "--- $(CHAIN_LEVEL)"; cat $(ANTENNA_BUILD)/$(CHAIN_LEVEL).log; \
	echo "--- $(TOP_LEVEL)"; cat $(ANTENNA_BUILD)/$(TOP_LEVEL).log; \
	[ $$chain_status -eq 0 ] && [ $$top_status -eq 0 ]

# paths between ungated and gated clock sinks at both levels and flat, with the clock figures
CROSSINGS_OUT ?= build/clock_crossings$(SUFFIX)
CROSSINGS_TOP_STAGES ?= $(dir $(TOP_DB))..

.PHONY: clock-crossings

# Sign-off reports of the routed levels. The top's run reads the partition's verdict (levels), and
# clock-crossings reads both reports, so it comes after both runs at any -j. The reports are made
# only where missing: signoff_all.sh runs both sign-offs first.
SIGNOFF_REPORTS = $(SIGNOFF_OUT)/$(CHAIN_LEVEL).signoff/report.json $(SIGNOFF_OUT)/$(TOP_LEVEL).signoff/report.json

$(SIGNOFF_OUT)/%.signoff/report.json:
	signoff run signoff/$*.toml --record -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$*.signoff

$(SIGNOFF_OUT)/$(TOP_LEVEL).signoff/report.json: | $(SIGNOFF_OUT)/$(CHAIN_LEVEL).signoff/report.json

clock-crossings: | $(SIGNOFF_REPORTS)
	CROSSING_JOBS=2 CROSSING_THREADS=2 scripts/clock_crossings.sh --chain-final $(dir $(CHAIN_DB)) \
	  --top-final $(dir $(TOP_DB)) --top-stages $(CROSSINGS_TOP_STAGES) --signoff $(SIGNOFF_OUT) --out $(CROSSINGS_OUT)$(call derivative,--chain-level $(CHAIN_LEVEL) --top-level $(TOP_LEVEL))

# tie cells outside the spare clusters at both levels, and the longest tie nets as routed
.PHONY: tie-nets

tie-nets:
	DATABASE=$(CHAIN_DB) SPARES=$(CHAIN_SPARES) openroad -no_init -exit scripts/tie_nets.tcl
	DATABASE=$(TOP_DB) SPARES=$(TOP_SPARES) openroad -no_init -exit scripts/tie_nets.tcl

# layout pictures of both routed levels for runs/, and utilization placed and routed at both levels
PICTURE_OUT ?= runs
PICTURE_BUILD ?= build/pictures$(SUFFIX)
CHAIN_PLACED_DB ?= $(dir $(CHAIN_DB))../10_detail_place.odb
TOP_PLACED_DB ?= $(dir $(TOP_DB))../10_detail_place.odb

.PHONY: pictures utilization

pictures:
	INPUT=$(CHAIN_DB) PICTURE=$(PICTURE_OUT)/$(CHAIN_LEVEL)_routed.png WORK=$(PICTURE_BUILD) WIDTH=640 SPARES=1 \
		openroad -no_init -exit flow/common/picture.tcl
	INPUT=$(TOP_DB) PICTURE=$(PICTURE_OUT)/$(TOP_LEVEL)_routed.png WORK=$(PICTURE_BUILD) WIDTH=800 SPARES=1 \
		openroad -no_init -exit flow/common/picture.tcl

utilization:
	DATABASES="$(CHAIN_PLACED_DB) $(CHAIN_DB) $(TOP_PLACED_DB) $(TOP_DB)" openroad -no_init -exit scripts/utilization.tcl

# spare cells of both final databases against the lists written when they were placed
CHAIN_SPARES ?= $(dir $(CHAIN_DB))../spares.csv
TOP_SPARES ?= $(dir $(TOP_DB))../spares.csv
SPARE_BUILD ?= $(CHECKS_BUILD)/spares

.PHONY: spare-check spare-check-faults

spare-check:
	scripts/check_spares.sh $(CHAIN_LEVEL) $(CHAIN_DB) $(CHAIN_SPARES)
	scripts/check_spares.sh $(TOP_LEVEL) $(TOP_DB) $(TOP_SPARES)

# the check must refuse a partition with one cluster removed, one with a spare input left open and
# one with a cluster's tie-high removed
spare-check-faults:
	rm -rf $(SPARE_BUILD)
	mkdir -p $(SPARE_BUILD)
	for fault in cluster open tiehigh; do \
	  DATABASE=$(CHAIN_DB) FAULT=$$fault CLUSTER=9 OUTPUT=$(SPARE_BUILD)/$$fault.odb \
	    openroad -exit -no_init -threads 4 scripts/spare_faults.tcl > $(SPARE_BUILD)/$$fault.make.log 2>&1 || \
	    { cat $(SPARE_BUILD)/$$fault.make.log; exit 1; }; \
	  if scripts/check_spares.sh $(CHAIN_LEVEL) $(SPARE_BUILD)/$$fault.odb $(CHAIN_SPARES) > $(SPARE_BUILD)/$$fault.log 2>&1 || \
	     ! grep -q '^check_spares: FAIL' $(SPARE_BUILD)/$$fault.log; then \
	    cat $(SPARE_BUILD)/$$fault.log; echo "spare-check-faults: FAIL, $$fault was not refused"; exit 1; \
	  fi; \
	  if [ $$fault = tiehigh ] && ! grep -q '^FAIL  every cluster has one tie-high of its own (1 not' $(SPARE_BUILD)/$$fault.log; then \
	    cat $(SPARE_BUILD)/$$fault.log; echo "spare-check-faults: FAIL, the missing tie-high was not named"; exit 1; \
	  fi; \
	  grep '^FAIL\|^check_spares' $(SPARE_BUILD)/$$fault.log; \
	done
	@echo "spare-check-faults: all three faulty databases refused"

# trial of the metal-only ECO on a copy of each level's final database, with its own sign-off
# configuration; not released and not part of make signoff
# ECO_LEVELS names release 2.0's levels, and the derivative has a trial of its partition only. In
# the loops $$level is the module's name, and the level adds the derivative's suffix to it.
ECO_PATCHES ?= tests/cases/eco
ECO_LEVELS ?= $(if $(DERIVATIVE),tda_chain,tda_chain tarn_tda)
eco_level = $(if $(DERIVATIVE),$${level}$(SUFFIX),$$level)

.PHONY: eco-trial-patches eco-trial

eco-trial-patches:
	for level in $(ECO_LEVELS); do \
	  mkdir -p build/$${level}$(SUFFIX)_eco/patch; \
	  LEVEL=$(eco_level) INPUT=build/$(eco_level)/final/$$level.odb SPARES=build/$(eco_level)/final/$${level}_spares.csv \
	    PATCH=$(ECO_PATCHES)/$${level}$(SUFFIX)_inverter_pair.tcl BUILD_DIR=build/$${level}$(SUFFIX)_eco/patch PROJECT_DIR=$(CURDIR) \
	    PARTITION_VIEWS=$(CURDIR)/build/$(CHAIN_LEVEL)/views openroad -exit -no_init -threads $(NUM_CORES) scripts/eco_trial_patch.tcl || exit 1; \
	done

eco-trial:
	for level in $(ECO_LEVELS); do \
	  python3 flow/stages.py $(eco_level) --metal-eco $(ECO_PATCHES)/$${level}$(SUFFIX)_inverter_pair.tcl --build build/$${level}$(SUFFIX)_eco || exit 1; \
	  scripts/check_spares.sh $(eco_level) build/$${level}$(SUFFIX)_eco/final/$$level.odb build/$(eco_level)/spares.csv \
	    "$$(tr '\n' ' ' < build/$${level}$(SUFFIX)_eco/used_spares.txt)" || exit 1; \
	  signoff run signoff/$${level}$(SUFFIX)_eco.toml --record -j $(NUM_CORES) --out build/signoff/$${level}$(SUFFIX)_eco | tee build/$${level}$(SUFFIX)_eco/signoff.log; \
	done

# register trial of the metal-only ECO on the top: a spare flop becomes a copy of one register that
# takes over one of its loads, signed off against its own RTL (eco/register_trial.patch); not released
TRIAL = build/tarn_tda_register_trial

.PHONY: eco-register-trial

eco-register-trial:
	$(release_only)rm -rf $(TRIAL)/tree
	mkdir -p $(TRIAL)/tree $(TRIAL)/patch
	cp -r rtl flow constraints $(TRIAL)/tree/
	patch -d $(TRIAL)/tree -p1 --no-backup-if-mismatch < eco/register_trial.patch
	sed 's|"rtl/|"$(TRIAL)/tree/rtl/|' designs/tarn_tda.json > $(TRIAL)/tarn_tda.json
	python3 $(TRIAL)/tree/flow/stages.py tarn_tda --to synth --build $(CURDIR)/$(TRIAL)/rtl_synth --partition $(CURDIR)/build/tda_chain
	LEVEL=tarn_tda INPUT=build/tarn_tda/final/tarn_tda.odb REGISTER='u_parser.header[0]' LOAD='u_parser.answer_address[0]' \
	  PATCH=$(TRIAL)/patch/register_trial.tcl BUILD_DIR=$(TRIAL)/patch PROJECT_DIR=$(CURDIR) \
	  PARTITION_VIEWS=$(CURDIR)/build/tda_chain/views openroad -exit -no_init -threads $(NUM_CORES) scripts/eco_register_patch.tcl
	python3 flow/stages.py tarn_tda --metal-eco $(TRIAL)/patch/register_trial.tcl --build $(CURDIR)/$(TRIAL)
	scripts/check_spares.sh tarn_tda $(TRIAL)/final/tarn_tda.odb build/tarn_tda/spares.csv $(TRIAL)/tarn_tda_used_spares.csv
	signoff run signoff/tarn_tda_register_trial.toml --record -j $(NUM_CORES) --out build/signoff/tarn_tda_register_trial

checks: scan-shift reset-x latency rtl-vs-netlist flat-timing idle-power idle-gating strict-antenna spare-check clock-crossings

# the floorplan and scan check must refuse a clocked spare flop that is no named ECO register
SCAN_FAULTS ?= $(CHECKS_BUILD)/scan_faults

.PHONY: scan-check-faults

scan-check-faults:
	rm -rf $(SCAN_FAULTS)
	mkdir -p $(SCAN_FAULTS)
	DATABASE=$(TOP_DB) FAULT=clocked CLUSTER=20 OUTPUT=$(SCAN_FAULTS)/clocked.odb \
	  openroad -exit -no_init -threads 4 scripts/spare_faults.tcl > $(SCAN_FAULTS)/clocked.make.log 2>&1 || \
	  { cat $(SCAN_FAULTS)/clocked.make.log; exit 1; }
	if bash scripts/check_floorplan.sh $(TOP_LEVEL) $(SCAN_FAULTS)/clocked.odb > $(SCAN_FAULTS)/clocked.log 2>&1 || \
	   ! grep -q '^FAIL  every clocked spare flop a named ECO register' $(SCAN_FAULTS)/clocked.log; then \
	  cat $(SCAN_FAULTS)/clocked.log; echo "scan-check-faults: FAIL, the clocked spare flop was not refused"; exit 1; \
	fi
	grep '^FAIL' $(SCAN_FAULTS)/clocked.log
	@echo "scan-check-faults: the clocked spare flop was refused"

ci:
	bash .ci/run

# hand-off views of both routed levels, in build/handoff (build/handoff_1k) with MANIFEST.txt
views:
	$(MAKE) -C flow $(TOP_LEVEL)-route
	scripts/handoff_views.sh$(call derivative,$(DERIVATIVE))

# two hand-off sets file by file, by default release 2.0 of the README against build/handoff
# With HANDOFF_OLD_FILES set to the older set's folder, GDS and SPEF files that differ are compared
# again with their time stamps fixed, since release 1.0 was written with the time of day in them.
HANDOFF_OLD ?= README.md
HANDOFF_OLD_SECTION ?= Release 2.0
HANDOFF_OLD_FILES ?=
HANDOFF_NEW ?= build/handoff$(SUFFIX)/MANIFEST.txt

# fixed_dates.py must refuse a truncated GDS and a SPEF without its *DATE line
REPEAT_BUILD ?= $(CHECKS_BUILD)/repeat

.PHONY: handoff-compare repeat-check

handoff-compare:
	python3 scripts/compare_handoff.py $(HANDOFF_OLD) $(HANDOFF_NEW) \
		$(if $(HANDOFF_OLD_SECTION),--old-section "$(HANDOFF_OLD_SECTION)") \
		$(if $(HANDOFF_OLD_FILES),--old-files $(HANDOFF_OLD_FILES) --dates)

repeat-check:
	rm -rf $(REPEAT_BUILD)
	mkdir -p $(REPEAT_BUILD)
	head -c 65536 $(dir $(CHAIN_DB))tda_chain.gds > $(REPEAT_BUILD)/truncated.gds
	sed -n '1,40{/^\*DATE/!p}' $(dir $(CHAIN_DB))tda_chain_slow.spef > $(REPEAT_BUILD)/undated.spef
	for file in truncated.gds undated.spef; do \
	  if python3 scripts/fixed_dates.py $(REPEAT_BUILD)/$$file > $(REPEAT_BUILD)/$$file.log 2>&1 || \
	     ! grep -q '^fixed_dates: FAIL' $(REPEAT_BUILD)/$$file.log; then \
	    cat $(REPEAT_BUILD)/$$file.log; echo "repeat-check: FAIL $$file was not refused"; exit 1; \
	  fi; \
	  cat $(REPEAT_BUILD)/$$file.log; \
	done
	@echo "repeat-check: both bad inputs refused"

# pin, supply and clock tables of the integration notes, from the hand-off views and the top's final database
PIN_TABLE_RUN ?= T7
PIN_TABLE_PARTITION_RUN ?= T4
PIN_TABLE_BUILD ?= build/integration

pin-table:
	$(release_only)python3 scripts/pin_table.py --run $(PIN_TABLE_RUN) --partition-run $(PIN_TABLE_PARTITION_RUN) \
	  --database $(TOP_DB) --build $(PIN_TABLE_BUILD) --out doc/integration_pins.rst

# GDS layers that a metal-only ECO changed against its base, which must all be Metal1 and above;
# by default the top's trial against the release, and the partition's for the derivative
MASK_DESIGN ?= $(if $(DERIVATIVE),tda_chain,tarn_tda)
MASK_OLD ?= build/$(MASK_DESIGN)$(SUFFIX)/final/$(MASK_DESIGN).gds
MASK_NEW ?= build/$(MASK_DESIGN)$(SUFFIX)_eco/final/$(MASK_DESIGN).gds
MASK_OUT ?= build/$(MASK_DESIGN)$(SUFFIX)_eco/final/$(MASK_DESIGN)_masks.txt
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_FAULTS ?= build/masks$(SUFFIX)/faults

.PHONY: mask-list mask-list-faults

mask-list:
	$(MASK_PYTHON) scripts/mask_list.py $(MASK_OLD) $(MASK_NEW) $(MASK_DESIGN) $(MASK_OUT) --threads $(NUM_CORES)

# the list must refuse a copy of the base with one standard cell moved on its base layers
mask-list-faults:
	rm -rf $(MASK_FAULTS)
	mkdir -p $(MASK_FAULTS)
	$(MASK_PYTHON) scripts/mask_list_fault.py $(MASK_OLD) $(MASK_FAULTS)/moved_cell.gds$(call derivative,--top $(MASK_DESIGN))
	if $(MASK_PYTHON) scripts/mask_list.py $(MASK_OLD) $(MASK_FAULTS)/moved_cell.gds $(MASK_DESIGN) \
	     $(MASK_FAULTS)/moved_cell_masks.txt --threads $(NUM_CORES) > $(MASK_FAULTS)/mask_list.log 2>&1 || \
	   ! grep -q '^mask_list: FAIL.*base layer Activ\.' $(MASK_FAULTS)/mask_list.log || \
	   ! grep -q '^mask_list: FAIL.*base layer GatPoly\.' $(MASK_FAULTS)/mask_list.log; then \
	  cat $(MASK_FAULTS)/mask_list.log; echo "mask-list-faults: FAIL, the moved cell was not refused"; exit 1; \
	fi
	grep '^mask_list' $(MASK_FAULTS)/mask_list.log
	@echo "mask-list-faults: the moved cell was refused on its base layers"

# both levels to GDS, the sign-off command at each level, the own checks and the views
signoff:
	scripts/signoff_all.sh

# the same for the derivative, with its step logs in build/signoff_all_1k
signoff-1k:
	DERIVATIVE=1k scripts/signoff_all.sh
