# Figures for the run records

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
OPENROAD ?= openroad -no_init -exit

.PHONY: area-breakdown test-area-breakdown-fails
PROJECT_CHECKS += area-breakdown test-area-breakdown-fails

# Standard-cell area by class at placement, after the clock tree and in the
# final database. The target reads the databases as they stand and builds none
# of them, so that a record never starts a stage. A missing one fails.
AREA_DATABASES := place $(FLOW_DIR)/3_place.odb cts $(FLOW_DIR)/4_cts.odb final $(FLOW_DIR)/final/barograph_chip.odb
area-breakdown:
	mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	AREA_DATABASES="$(AREA_DATABASES)" AREA_TABLE=$(FLOW_DIR)/reports/area_breakdown.rst \
	  $(OPENROAD) scripts/area_breakdown.tcl > $(FLOW_DIR)/logs/area_breakdown.log 2>&1 \
	  || { grep '^AREA' $(FLOW_DIR)/logs/area_breakdown.log || tail -20 $(FLOW_DIR)/logs/area_breakdown.log; exit 1; }
	grep '^AREA' $(FLOW_DIR)/logs/area_breakdown.log

# A copy of the placed database with two cells of no class, and a database
# that does not exist, must both fail
AREA_TEST_DIR := $(FLOW_DIR)/tests/area
test-area-breakdown-fails:
	mkdir -p $(AREA_TEST_DIR)
	AREA_SOURCE=$(FLOW_DIR)/3_place.odb AREA_DAMAGED=$(AREA_TEST_DIR)/unknown_cells.odb \
	  $(OPENROAD) tests/cases/area_unknown_cells.tcl > $(AREA_TEST_DIR)/damage.log 2>&1 \
	  || { tail -5 $(AREA_TEST_DIR)/damage.log; exit 1; }
	if AREA_DATABASES="damaged $(AREA_TEST_DIR)/unknown_cells.odb" AREA_TABLE=$(AREA_TEST_DIR)/unknown_cells.rst \
	     $(OPENROAD) scripts/area_breakdown.tcl > $(AREA_TEST_DIR)/unknown_cells.log 2>&1; then \
	  echo "area_breakdown.tcl passed tests/cases/area_unknown_cells.tcl"; exit 1; fi
	grep -E '^AREA(_OTHER damaged| damaged other|_BREAKDOWN FAIL)' $(AREA_TEST_DIR)/unknown_cells.log
	grep -q '^AREA damaged other 2 ' $(AREA_TEST_DIR)/unknown_cells.log
	grep -q '^AREA_OTHER damaged sg13g2_buf_2 1 stray_buffer$$' $(AREA_TEST_DIR)/unknown_cells.log
	grep -q '^AREA_OTHER damaged sg13g2_sighold 1 stray_keeper$$' $(AREA_TEST_DIR)/unknown_cells.log
	if AREA_DATABASES="place $(FLOW_DIR)/3_place.odb missing $(AREA_TEST_DIR)/missing.odb" \
	     AREA_TABLE=$(AREA_TEST_DIR)/missing.rst \
	     $(OPENROAD) scripts/area_breakdown.tcl > $(AREA_TEST_DIR)/missing.log 2>&1; then \
	  echo "area_breakdown.tcl passed a missing database"; exit 1; fi
	grep '^AREA_BREAKDOWN FAIL' $(AREA_TEST_DIR)/missing.log
	grep -q '^AREA_BREAKDOWN FAIL missing: no file ' $(AREA_TEST_DIR)/missing.log

