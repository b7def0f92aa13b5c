# Barograph-ETG build
#
# A stage runs again when the content of any of its inputs changes. Each stage
# keeps a stamp of its inputs' checksums, and the stamp file is rewritten only
# when the checksums differ, so that make's dates follow content.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo $(sort $(wildcard rtl/*.sv)))
RTL_INCLUDE ?= rtl
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
TIMING_DRIVEN ?= 0
SDC_FILE := flow/sdc/barograph.sdc
SDC_FILES := $(SDC_FILE) $(foreach mode,func bist shift capture,flow/sdc/$(mode).sdc)
COMMON := flow/settings.tcl flow/views.tcl

export FLOW_DIR SDC_FILE TIMING_DRIVEN
export QT_QPA_PLATFORM := offscreen

.PHONY: all synth floorplan scan pdn place flow check-floorplan test-check-floorplan test-mode-check ci-flow clean-flow FORCE
all: flow

$(FLOW_DIR) $(FLOW_DIR)/synth $(FLOW_DIR)/logs $(FLOW_DIR)/reports:
	mkdir -p $@

# stamp NAME, INPUTS
define stamp
$(FLOW_DIR)/$(1).stamp: FORCE $(2) | $(FLOW_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl))
$(FLOW_DIR)/synth/barograph_chip.v: $(FLOW_DIR)/synth.stamp | $(FLOW_DIR)/synth $(FLOW_DIR)/logs
	SYNTH_DIR=$(FLOW_DIR)/synth RTL_FILES="$(RTL_FILES)" RTL_INCLUDE=$(RTL_INCLUDE) \
	  $(YOSYS) -c flow/synth.tcl > $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	@grep '^COUNT' $(FLOW_DIR)/logs/1_synth.log
synth: $(FLOW_DIR)/synth/barograph_chip.v

# Floorplan, scan swap and power grid
$(eval $(call stamp,floorplan,$(FLOW_DIR)/synth/barograph_chip.v flow/floorplan.tcl $(COMMON)))
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp | $(FLOW_DIR)/logs
	NETLIST=$(FLOW_DIR)/synth/barograph_chip.v $(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/logs/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/2_1_floorplan.log; exit 1; }
floorplan: $(FLOW_DIR)/2_1_floorplan.odb

$(eval $(call stamp,scan,$(FLOW_DIR)/2_1_floorplan.odb flow/scan.tcl $(COMMON)))
$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/scan.stamp
	INPUT_ODB=$(FLOW_DIR)/2_1_floorplan.odb $(OPENROAD) flow/scan.tcl > $(FLOW_DIR)/logs/2_2_scan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/2_2_scan.log; exit 1; }
scan: $(FLOW_DIR)/2_2_scan.odb

$(eval $(call stamp,pdn,$(FLOW_DIR)/2_2_scan.odb flow/pdn.tcl $(COMMON)))
$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/pdn.stamp
	INPUT_ODB=$(FLOW_DIR)/2_2_scan.odb $(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/logs/2_3_pdn.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/2_3_pdn.log; exit 1; }
pdn: $(FLOW_DIR)/2_3_pdn.odb

# Placement, then its reports and the constraint checks of every mode
$(eval $(call stamp,place,$(FLOW_DIR)/2_3_pdn.odb flow/place.tcl $(SDC_FILES) $(COMMON)))
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	INPUT_ODB=$(FLOW_DIR)/2_3_pdn.odb $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/3_place.log; exit 1; }

$(eval $(call stamp,place_checks,$(FLOW_DIR)/3_place.odb flow/place_report.tcl flow/mode_check.tcl $(SDC_FILES) $(COMMON)))
$(FLOW_DIR)/reports/3_place.done: $(FLOW_DIR)/place_checks.stamp | $(FLOW_DIR)/reports
	INPUT_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) flow/place_report.tcl > $(FLOW_DIR)/logs/3_place_report.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/3_place_report.log; exit 1; }
	@grep '^PLACE' $(FLOW_DIR)/logs/3_place_report.log
	for mode in func bist shift capture; do \
	  MODE=$$mode INPUT_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) flow/mode_check.tcl > $(FLOW_DIR)/logs/3_place_$$mode.log 2>&1 \
	    || { grep -v '^\[INFO' $(FLOW_DIR)/logs/3_place_$$mode.log | tail -30; exit 1; }; \
	done
	touch $@
place: $(FLOW_DIR)/reports/3_place.done
flow: place

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW_DIR)/reports/3_place.done
	FLOORPLAN_ODB=$(FLOW_DIR)/2_2_scan.odb PLACED_ODB=$(FLOW_DIR)/3_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/reports/check_floorplan.txt | grep -v '^ok'

# The same check on a damaged copy of the database must fail
test-check-floorplan: $(FLOW_DIR)/reports/3_place.done
	mkdir -p $(FLOW_DIR)/tests
	PLACED_ODB=$(FLOW_DIR)/3_place.odb DAMAGED_ODB=$(FLOW_DIR)/tests/damaged.odb \
	  $(OPENROAD) tests/cases/floorplan_damage.tcl > $(FLOW_DIR)/tests/damage.log 2>&1
	if FLOORPLAN_ODB=$(FLOW_DIR)/2_2_scan.odb PLACED_ODB=$(FLOW_DIR)/tests/damaged.odb \
	     $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/tests/check.log 2>&1; then \
	  echo "check_floorplan passed a damaged database"; exit 1; fi
	grep -c '^FAIL' $(FLOW_DIR)/tests/check.log
	grep '^FAIL' $(FLOW_DIR)/tests/check.log
	grep -q 'CHECK_FLOORPLAN FAIL' $(FLOW_DIR)/tests/check.log

# The constraint check on two bad SDC files must fail
test-mode-check: $(FLOW_DIR)/reports/3_place.done
	mkdir -p $(FLOW_DIR)/tests
	for case in unmatched unconstrained; do \
	  if MODE=func MODE_SDC=tests/cases/mode_check_$$case.sdc INPUT_ODB=$(FLOW_DIR)/3_place.odb \
	       $(OPENROAD) flow/mode_check.tcl > $(FLOW_DIR)/tests/mode_check_$$case.log 2>&1; then \
	    echo "mode_check passed tests/cases/mode_check_$$case.sdc"; exit 1; fi; \
	  grep '^MODE' $(FLOW_DIR)/tests/mode_check_$$case.log; \
	done

# What CI runs of the flow
ci-flow: place check-floorplan test-check-floorplan test-mode-check

clean-flow:
	rm -rf $(FLOW_DIR)

# Sign-off runs. Each gets its own folder, since a run empties it.
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/barograph.toml

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_function

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out $(BUILD)/signoff/ci_early

# What CI runs: the README's test command
ci: ci-function ci-flow ci-early
.PHONY: ci ci-function ci-early
