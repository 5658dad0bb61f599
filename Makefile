# Karnali-SPT tile build

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build/flow
STAMPS := $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

RESULTS := $(BUILD)/results/asap7/spt_tile/base
REPORTS := $(BUILD)/reports/asap7/spt_tile/base

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, and SLVT is left to timing repair.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
# From the tree on, hold repair may use the delay cells HB1xp67 to HB4xp67,
# which the platform's *xp* pattern bars: r04 needed about 20,000 buffers for
# hold, 82% of them on scan inputs.
HOLD_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
	X*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's own goals run one after the other even under make -j, since
# its makefile does not order do-yosys, do-1_synth and the like itself.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)

# One free site on each side of every cell at detailed placement, kept by
# every later legalization. r05's detailed route left 10,606 violations after
# two passes, 62% of them on M2 (end-of-line keep-out, spacing, shorts), and
# half of them among the delivery buffer's and reorder buffer's AO22 and AO221
# read multiplexers between the two bank rows, where the cells stand at about
# 1.4 times the tile's median pin density while global route saw no overflow.
PAD_SETTINGS = CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1

# Stage inputs
VERILOG_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
SYNTH_INPUTS = $(VERILOG_FILES) constraints/spt_tile_func.sdc flow/config.mk
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk flow/outline.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/check_supply.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk flow/stations.tcl scripts/bus_plan.json flow/scan_stitch.tcl flow/check_timing_setup.tcl \
	flow/spare_cells.tcl flow/scan_enable_tree.tcl constraints/spt_tile_shift.sdc

# Run a stage when the hash of its inputs differs from the one stored after its last good run.
# Paths are hashed relative to the checkout, so a checkout elsewhere keeps the build.
# RESTAMP=1 stores the new hash over an existing result instead, for use only
# after a change to the hashing itself, or to a setting that only a check
# reads, when no stage would build anything different.
# $(1) stage, $(2) inputs, $(3) ORFS targets and settings, $(4) result that must exist,
# $(5) cell list that the stage may not use, hashed with the inputs
define run_stage
	@mkdir -p $(STAMPS)
	@set -o pipefail; \
	hash=$$(cd $(ROOT) && (sha256sum $(patsubst $(ROOT)/%,%,$(2)) && echo "$(TILE_OUTLINE)" && echo "$(subst $(ROOT)/,,$(5))") | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(RESULTS)/$(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, keeping $(4)"; \
	elif [ -f $(RESULTS)/$(4) ] && [ "$(RESTAMP)" = 1 ]; then \
		echo "$(1): stamped again, keeping $(4)"; \
		echo $$hash > $(STAMPS)/$(1); \
	else \
		echo "$(1): running"; \
		rm -f $(STAMPS)/$(1); \
		$(ORFS) $(3) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan place check-floorplan clean

all: check-floorplan

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth DONT_USE_CELLS='$(SYNTH_DONT_USE)',1_synth.odb,$(SYNTH_DONT_USE))
	@python3 flow/unit_cells.py $(RESULTS)/1_2_yosys.v | tee $(REPORTS)/unit_cells.txt

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan DONT_USE_CELLS='$(DONT_USE)',2_floorplan.odb,$(DONT_USE))

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),do-place DONT_USE_CELLS='$(DONT_USE)' $(PAD_SETTINGS),3_place.odb,$(DONT_USE) $(PAD_SETTINGS))

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

include flow/backend.mk
include flow/views.mk

# Checks on the sources and the placed design
SIGNOFF_OUT := build/signoff

.PHONY: bench model early ci

bench:
	signoff run signoff/spt_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench

model:
	$(MAKE) -C model BUILD=$(ROOT)/build/model model

early: place
	signoff run signoff/spt_tile.toml --early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

# The bench and the placement run side by side (4 and 8 threads). One after
# the other they took 26 min 49 s of CI on commit fcb7342.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target bench check-floorplan
	$(MAKE) --no-print-directory early

# Project checks that signoff does not make
.PHONY: xcheck scan-sim bus-plan

xcheck:
	scripts/reset_xcheck.sh --build $(ROOT)/build/xcheck

scan-sim: place
	python3 scripts/scan_shift_sim.py --odb $(RESULTS)/3_place.odb --build $(ROOT)/build/scan_shift --threads 4

bus-plan: place
	openroad -python -exit scripts/check_bus_plan.py $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc

.PHONY: vt-share hot-spot

vt-share:
	@mkdir -p $(CHECKS)
	set -o pipefail; openroad -python -exit scripts/check_vt_share.py $(RESULTS)/6_final.odb | tee $(CHECKS)/vt_share.log

hot-spot: activity
	@mkdir -p $(CHECKS)
	set -o pipefail; openroad -python -exit scripts/check_hot_spot.py $(RESULTS)/6_final.odb --sdc constraints/spt_tile_func.sdc \
		--spef $(RESULTS)/6_final.spef --saif $(ACTIVITY) | tee $(CHECKS)/hot_spot.log

# Power by unit at TT with the workload activity
power: activity
	@mkdir -p $(CHECKS)
	set -o pipefail; POWER_SAIF=$(ACTIVITY) POWER_SPEF=$(RESULTS)/6_final.spef openroad -threads 4 \
		-db $(RESULTS)/6_final.odb -exit scripts/power_by_unit.tcl | tee $(CHECKS)/power_by_unit.log

# Switching activity of the bench's workload run, for the hot-spot map
ACTIVITY := $(ROOT)/build/activity/workload.saif

.PHONY: activity

activity: $(ACTIVITY)

$(ACTIVITY): $(VERILOG_FILES) design.json $(wildcard tb/*.sv) $(wildcard tests/cases/workload.*) scripts/workload_activity.py
	python3 scripts/workload_activity.py --build $(dir $(ACTIVITY)) --threads 3

# Checks on the routed database that sign-off reads
CHECKS := $(ROOT)/build/checks
ROUTED_CHECKS := routed-floorplan routed-bus-plan clock-tree scan-sim-final xcheck vt-share hot-spot \
	pin-order timing-model views-cases power

.PHONY: routed-checks $(ROUTED_CHECKS)

routed-checks:
	$(MAKE) --no-print-directory -k $(ROUTED_CHECKS)

routed-floorplan:
	@mkdir -p $(CHECKS)
	set -o pipefail; openroad -python -exit scripts/check_floorplan.py --routed $(RESULTS)/6_final.odb flow/config.mk \
		| tee $(CHECKS)/floorplan.log

routed-bus-plan:
	@mkdir -p $(CHECKS)
	set -o pipefail; openroad -python -exit scripts/check_bus_plan.py $(RESULTS)/6_final.odb \
		constraints/spt_tile_func.sdc $(RESULTS)/6_final.spef | tee $(CHECKS)/bus_plan.log

clock-tree:
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 scripts/clock_report.py $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
		| tee $(CHECKS)/clock_tree.log

scan-sim-final:
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 scripts/scan_shift_sim.py --odb $(RESULTS)/6_final.odb --build $(ROOT)/build/scan_shift_final \
		--threads 4 | tee $(CHECKS)/scan_shift.log
