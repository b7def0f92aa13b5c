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

.PHONY: all synth floorplan scan pdn global_place stitch place flow check-floorplan test-check-floorplan test-mode-check ci-flow clean-flow FORCE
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

$(eval $(call stamp,scan,$(FLOW_DIR)/2_1_floorplan.odb flow/scan.tcl flow/spare_cells.tcl $(COMMON)))
$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/scan.stamp
	INPUT_ODB=$(FLOW_DIR)/2_1_floorplan.odb $(OPENROAD) flow/scan.tcl > $(FLOW_DIR)/logs/2_2_scan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/2_2_scan.log; exit 1; }
scan: $(FLOW_DIR)/2_2_scan.odb

$(eval $(call stamp,pdn,$(FLOW_DIR)/2_2_scan.odb flow/pdn.tcl $(COMMON)))
$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/pdn.stamp
	INPUT_ODB=$(FLOW_DIR)/2_2_scan.odb $(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/logs/2_3_pdn.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/2_3_pdn.log; exit 1; }
pdn: $(FLOW_DIR)/2_3_pdn.odb

# Global placement, scan stitching in placement order, then repair and legalization
$(eval $(call stamp,global_place,$(FLOW_DIR)/2_3_pdn.odb flow/global_place.tcl $(SDC_FILES) $(COMMON)))
$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/global_place.stamp
	INPUT_ODB=$(FLOW_DIR)/2_3_pdn.odb $(OPENROAD) flow/global_place.tcl > $(FLOW_DIR)/logs/3_1_global_place.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/3_1_global_place.log; exit 1; }
global_place: $(FLOW_DIR)/3_1_global_place.odb

$(eval $(call stamp,stitch,$(FLOW_DIR)/3_1_global_place.odb flow/stitch.tcl $(COMMON)))
$(FLOW_DIR)/3_2_stitch.odb: $(FLOW_DIR)/stitch.stamp | $(FLOW_DIR)/reports
	INPUT_ODB=$(FLOW_DIR)/3_1_global_place.odb $(OPENROAD) flow/stitch.tcl > $(FLOW_DIR)/logs/3_2_stitch.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/3_2_stitch.log; exit 1; }
	@grep '^SCAN' $(FLOW_DIR)/logs/3_2_stitch.log
stitch: $(FLOW_DIR)/3_2_stitch.odb

$(eval $(call stamp,place,$(FLOW_DIR)/3_2_stitch.odb flow/place.tcl $(SDC_FILES) $(COMMON)))
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	INPUT_ODB=$(FLOW_DIR)/3_2_stitch.odb $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/logs/3_place.log 2>&1 \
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

# Clock tree and its repair, then the event output window: delay cells at the
# fast corner, and a report at the slow and typical corners
$(eval $(call stamp,cts,$(FLOW_DIR)/3_place.odb flow/cts.tcl $(SDC_FILES) $(COMMON)))
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/cts.stamp
	INPUT_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/logs/4_1_cts.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/4_1_cts.log; exit 1; }
	@grep -E '^(CLOCK|SRAM)' $(FLOW_DIR)/logs/4_1_cts.log

$(eval $(call stamp,window,$(FLOW_DIR)/4_1_cts.odb flow/window.tcl $(SDC_FILES) $(COMMON)))
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/window.stamp
	CORNER=fast INPUT_ODB=$(FLOW_DIR)/4_1_cts.odb OUTPUT_ODB=$@ $(OPENROAD) flow/window.tcl \
	  > $(FLOW_DIR)/logs/4_2_window_fast.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/4_2_window_fast.log; exit 1; }
	for corner in slow typ; do \
	  CORNER=$$corner INPUT_ODB=$@ $(OPENROAD) flow/window.tcl > $(FLOW_DIR)/logs/4_2_window_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/4_2_window_$$corner.log; exit 1; }; \
	done
	@grep -h '^WINDOW' $(FLOW_DIR)/logs/4_2_window_*.log
cts: $(FLOW_DIR)/4_cts.odb

# Global routing with antennas and fill cells, then detailed routing
$(eval $(call stamp,grt,$(FLOW_DIR)/4_cts.odb flow/global_route.tcl flow/diodes.tcl $(SDC_FILES) $(COMMON)))
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/grt.stamp
	INPUT_ODB=$(FLOW_DIR)/4_cts.odb $(OPENROAD) flow/global_route.tcl > $(FLOW_DIR)/logs/5_1_grt.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/5_1_grt.log; exit 1; }
	@grep '^DIODES' $(FLOW_DIR)/logs/5_1_grt.log
grt: $(FLOW_DIR)/5_1_grt.odb

$(eval $(call stamp,route,$(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl $(COMMON)))
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	INPUT_ODB=$(FLOW_DIR)/5_1_grt.odb $(OPENROAD) flow/detail_route.tcl > $(FLOW_DIR)/logs/5_2_route.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/5_2_route.log; exit 1; }
route: $(FLOW_DIR)/5_route.odb

# ECO on the routed database: its parasitics, then one session each for the
# event output window, the port registers' clock, hold in the test modes and
# the functional repairs, which also routes. Its database moves to the ECO
# folder for the hold stage.
FINAL := $(FLOW_DIR)/final/barograph_chip
ECO_DIR := $(FLOW_DIR)/eco
$(eval $(call stamp,eco,$(FLOW_DIR)/5_route.odb $(wildcard flow/eco/*.tcl) flow/handoff.tcl $(SDC_FILES) $(COMMON)))
$(ECO_DIR)/6_6_eco.odb: $(FLOW_DIR)/eco.stamp
	mkdir -p $(ECO_DIR) $(FLOW_DIR)/final
	for corner in slow fast; do \
	  VIEW=spef CORNER=$$corner INPUT_ODB=$(FLOW_DIR)/5_route.odb SPEF=$(ECO_DIR)/5_route_$$corner.spef \
	    $(OPENROAD) flow/handoff.tcl > $(FLOW_DIR)/logs/6_0_spef_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/6_0_spef_$$corner.log; exit 1; }; \
	done
	INPUT_ODB=$(FLOW_DIR)/5_route.odb OUTPUT_ODB=$(ECO_DIR)/6_1_electrical.odb $(OPENROAD) flow/eco/electrical.tcl \
	  > $(FLOW_DIR)/logs/6_1_electrical.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_1_electrical.log; exit 1; }
	INPUT_ODB=$(ECO_DIR)/6_1_electrical.odb OUTPUT_ODB=$(ECO_DIR)/6_2_clock.odb $(OPENROAD) flow/eco/clock.tcl \
	  > $(FLOW_DIR)/logs/6_2_clock.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_2_clock.log; exit 1; }
	INPUT_ODB=$(ECO_DIR)/6_2_clock.odb OUTPUT_ODB=$(ECO_DIR)/6_3_window.odb $(OPENROAD) flow/eco/window.tcl \
	  > $(FLOW_DIR)/logs/6_3_window.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_3_window.log; exit 1; }
	MODE=capture INPUT_ODB=$(ECO_DIR)/6_3_window.odb OUTPUT_ODB=$(ECO_DIR)/6_4_capture.odb $(OPENROAD) flow/eco/test_modes.tcl \
	  > $(FLOW_DIR)/logs/6_4_capture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_4_capture.log; exit 1; }
	MODE=shift INPUT_ODB=$(ECO_DIR)/6_4_capture.odb OUTPUT_ODB=$(ECO_DIR)/6_5_shift.odb $(OPENROAD) flow/eco/test_modes.tcl \
	  > $(FLOW_DIR)/logs/6_5_shift.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_5_shift.log; exit 1; }
	INPUT_ODB=$(ECO_DIR)/6_5_shift.odb $(OPENROAD) flow/eco/eco.tcl > $(FLOW_DIR)/logs/6_6_eco.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/6_6_eco.log; exit 1; }
	mv $(FINAL).odb $@
	rm -f $(FINAL).def $(FINAL).v
	@grep -h -E '^(WINDOW|CLOCK|ECO)' $(FLOW_DIR)/logs/6_[1-6]_*.log

# Closing: the last slew, capacitance and hold misses on the ECO's routed
# database, judged on its own extraction at every corner and mended by
# buffers and delay cells, then the final names. This writes the final
# database, DEF and netlist.
$(eval $(call stamp,closing,$(ECO_DIR)/6_6_eco.odb flow/closing.tcl flow/diodes.tcl flow/final_names.tcl flow/handoff.tcl $(SDC_FILES) $(COMMON)))
$(FINAL).odb: $(FLOW_DIR)/closing.stamp
	for corner in slow typ fast; do \
	  VIEW=spef CORNER=$$corner INPUT_ODB=$(ECO_DIR)/6_6_eco.odb SPEF=$(ECO_DIR)/6_6_eco_$$corner.spef \
	    $(OPENROAD) flow/handoff.tcl > $(FLOW_DIR)/logs/6_7_spef_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/6_7_spef_$$corner.log; exit 1; }; \
	done
	INPUT_ODB=$(ECO_DIR)/6_6_eco.odb $(OPENROAD) flow/closing.tcl > $(FLOW_DIR)/logs/6_7_closing.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/6_7_closing.log; exit 1; }
	$(OPENROAD) flow/final_names.tcl > $(FLOW_DIR)/logs/6_8_names.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_8_names.log; exit 1; }
	@grep -h -E '^(CLOSING|DIODES|NAMES)' $(FLOW_DIR)/logs/6_[7-8]_*.log
$(FINAL).v $(FINAL).def: $(FINAL).odb
eco: $(FINAL).odb
closing: $(FINAL).odb
netlist: $(FINAL).v

# GDS: the kit's cell layouts and seal ring merged with the final DEF, then fill
KLAYOUT ?= klayout
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
# The kit's PCell library writes and removes one fixed file in the temporary
# folder as each KLayout starts, so two at once (two builds, or two steps of
# one) can lose it and stop: each run gets a temporary folder of its own
KLAYOUT_RUN := TMPDIR=$$(mktemp -d) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz
settings = $(shell echo 'source flow/settings.tcl; puts [join [list $(1)]]' | tclsh)
# The seal ring cell's width runs along y, so it gets the die's height
$(FLOW_DIR)/final/sealring.gds: flow/settings.tcl
	$(KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(call settings,$$die_height) \
	  -rd height=$(call settings,$$die_width) -rd output=$@ > $(FLOW_DIR)/logs/6_sealring.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/6_sealring.log; exit 1; }
# The DEF is written with the final database by a rule of its own, so the
# database stands here too: make keeps the DEF's old date when a stage that
# writes both runs again
$(FLOW_DIR)/final/merged.gds: $(FINAL).def $(FINAL).odb $(FLOW_DIR)/final/sealring.gds flow/gds.py
	$(KLAYOUT_RUN) -rd def_file=$(FINAL).def -rd seal=$(FLOW_DIR)/final/sealring.gds -rd output=$@ \
	  -rd layer_map=$(call settings,$$layer_map) -rd lefs="$(call settings,$$tech_lef {*}$$cell_lefs)" \
	  -rd cells="$(call settings,{*}$$cell_gds)" -r flow/gds.py > $(FLOW_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/6_gds.log; exit 1; }
$(FINAL).gds: $(FLOW_DIR)/final/merged.gds flow/fill.py
	$(KLAYOUT_RUN) -rd output=$@ -r flow/fill.py $< > $(FLOW_DIR)/logs/6_fill.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/6_fill.log; exit 1; }
	@grep '^density' $(FLOW_DIR)/logs/6_fill.log
gds: $(FINAL).gds

# Two builds compared by their final DEF and filled GDS. The comparison must
# fail on a copy of the final database with one cell moved by one site,
# judged on the unfilled GDS of each.
OTHER ?=
compare-builds: $(FINAL).gds
	scripts/compare_builds.sh $(FINAL).def $(OTHER)/final/barograph_chip.def $(FINAL).gds $(OTHER)/final/barograph_chip.gds
test-compare-builds-fails: $(FLOW_DIR)/final/merged.gds
	mkdir -p $(FLOW_DIR)/tests/compare
	FINAL_ODB=$(FINAL).odb MOVED_DEF=$(FLOW_DIR)/tests/compare/moved.def $(OPENROAD) tests/cases/compare_moved_cell.tcl \
	  > $(FLOW_DIR)/tests/compare/moved.log 2>&1 || { tail -5 $(FLOW_DIR)/tests/compare/moved.log; exit 1; }
	grep '^moved' $(FLOW_DIR)/tests/compare/moved.log
	$(KLAYOUT_RUN) -rd def_file=$(FLOW_DIR)/tests/compare/moved.def -rd seal=$(FLOW_DIR)/final/sealring.gds \
	  -rd output=$(FLOW_DIR)/tests/compare/moved.gds -rd layer_map=$(call settings,$$layer_map) \
	  -rd lefs="$(call settings,$$tech_lef {*}$$cell_lefs)" -rd cells="$(call settings,{*}$$cell_gds)" -r flow/gds.py \
	  > $(FLOW_DIR)/tests/compare/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/tests/compare/gds.log; exit 1; }
	if scripts/compare_builds.sh $(FINAL).def $(FLOW_DIR)/tests/compare/moved.def $(FLOW_DIR)/final/merged.gds \
	     $(FLOW_DIR)/tests/compare/moved.gds > $(FLOW_DIR)/tests/compare/compare.log 2>&1; then \
	  cat $(FLOW_DIR)/tests/compare/compare.log; echo "compare_builds.sh passed a moved cell"; exit 1; fi
	grep '^COMPARE' $(FLOW_DIR)/tests/compare/compare.log
.PHONY: compare-builds test-compare-builds-fails

# Hand-off views, one session a view and corner
CORNERS := slow typ fast
MODES := func bist shift capture
$(FINAL).lef: $(FINAL).odb flow/handoff.tcl
	VIEW=lef $(OPENROAD) flow/handoff.tcl > $(FLOW_DIR)/logs/7_lef.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/7_lef.log; exit 1; }
$(FINAL)_%.spef: $(FINAL).odb flow/handoff.tcl
	VIEW=spef CORNER=$* $(OPENROAD) flow/handoff.tcl > $(FLOW_DIR)/logs/7_spef_$*.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/7_spef_$*.log; exit 1; }
$(FINAL)_%.lib: $(FINAL)_%.spef $(SDC_FILES)
	VIEW=lib CORNER=$* $(OPENROAD) flow/handoff.tcl > $(FLOW_DIR)/logs/7_lib_$*.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/7_lib_$*.log; exit 1; }
$(FLOW_DIR)/final/sdc.done: $(FINAL).odb $(SDC_FILES) flow/handoff.tcl
	for mode in $(MODES); do \
	  VIEW=sdc MODE=$$mode $(OPENROAD) flow/handoff.tcl > $(FLOW_DIR)/logs/7_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/7_sdc_$$mode.log; exit 1; }; \
	done
	touch $@
$(FINAL)_pg.v: $(FINAL).odb flow/netlist_pg.tcl
	$(OPENROAD) flow/netlist_pg.tcl > $(FLOW_DIR)/logs/7_netlist_pg.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/7_netlist_pg.log; exit 1; }
lef: $(FINAL).lef
spef: $(foreach corner,$(CORNERS),$(FINAL)_$(corner).spef)
lib: $(foreach corner,$(CORNERS),$(FINAL)_$(corner).lib)
sdc: $(FLOW_DIR)/final/sdc.done
netlist-pg: $(FINAL)_pg.v
views: gds lef lib netlist netlist-pg spef sdc

# Picture of the routed chip for the run records
image: $(FINAL).odb
	RESOLUTION=3.0 IMAGE=$(FLOW_DIR)/final/barograph_routed.png $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/logs/7_image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/7_image.log; exit 1; }
.PHONY: image

# Scan shift simulation of the final netlist through every chain, and the same
# simulation on a copy with one chain cut, which must fail
scan-shift: $(FINAL).v
	scripts/scan_shift.sh $(FINAL).v $(FLOW_DIR)/reports/scan_chains.txt $(FLOW_DIR)/scan_shift
test-scan-shift: $(FINAL).v
	mkdir -p $(FLOW_DIR)/tests
	python3 tests/cases/scan_cut_link.py $(FINAL).v $(FLOW_DIR)/reports/scan_chains.txt 1 $(FLOW_DIR)/tests/scan_cut.v
	if scripts/scan_shift.sh $(FLOW_DIR)/tests/scan_cut.v $(FLOW_DIR)/reports/scan_chains.txt $(FLOW_DIR)/tests/scan_shift \
	     > $(FLOW_DIR)/tests/scan_cut.log 2>&1; then \
	  echo "scan_shift passed a netlist with a cut chain"; exit 1; fi
	grep -E '^(chain|SCAN_SHIFT)' $(FLOW_DIR)/tests/scan_cut.log
.PHONY: scan-shift test-scan-shift
.PHONY: cts grt route eco closing netlist netlist-pg gds lef spef lib sdc views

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
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out $(BUILD)/signoff/ci_early

# What CI runs: the README's test command
ci: ci-function ci-flow ci-early
.PHONY: ci ci-function ci-early

# Sign-off from a clean checkout: every stage, the hand-off views, the sign-off
# command on the whole level and the project's own checks. scripts/checks.mk
# adds its checks to PROJECT_CHECKS. Run it with make -k, so that one failing
# check does not hide the others.
PROJECT_CHECKS := check-floorplan scan-shift test-scan-shift
-include scripts/checks.mk scripts/bench.mk scripts/bist.mk scripts/handoff.mk scripts/records.mk scripts/spare.mk \
  scripts/layout_rules.mk
# A release run compares its figures with runs/signoff.csv and may not write
# it, so the checks that give those figures run first with --record, and the
# whole run then follows with the release bars. A miss in the record run
# fails the whole run as well, so make goes on to it.
SIGNOFF_OUT ?= $(FLOW_DIR)/signoff_full
SIGNOFF_JOBS ?= 8
RECORD_CHECKS := bench,size,placement,routing,parasitics,power,slack,sdc,constrained,exceptions
signoff-run: views
	-$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --only $(RECORD_CHECKS) --out $(SIGNOFF_OUT)_record
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)
signoff: signoff-run $(PROJECT_CHECKS)
.PHONY: signoff signoff-run
# Some records read the stage databases as they stand and build none of them.
# Under make signoff every check waits for the views, so that from an empty
# build folder none of them starts before the stages that it reads.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(PROJECT_CHECKS): | views
endif
