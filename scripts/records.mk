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

# Clock arrivals by group, the CLK registers' skew and insertion and the
# tree's cells by size, on the final database at slow and fast. Like the area
# breakdown, it reads the database and parasitics as they stand.
.PHONY: clock-groups test-clock-groups-fails
PROJECT_CHECKS += clock-groups test-clock-groups-fails
clock-groups:
	mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	for corner in slow fast; do \
	  GROUPS_ODB=$(FLOW_DIR)/final/barograph_chip.odb GROUPS_SPEF=$(FLOW_DIR)/final/barograph_chip_$$corner.spef \
	    GROUPS_CORNER=$$corner $(OPENROAD) scripts/clock_groups.tcl > $(FLOW_DIR)/logs/clock_groups_$$corner.log 2>&1 \
	    || { grep '^CLOCK_GROUPS' $(FLOW_DIR)/logs/clock_groups_$$corner.log || tail -20 $(FLOW_DIR)/logs/clock_groups_$$corner.log; exit 1; }; \
	  grep -E '^CLOCK' $(FLOW_DIR)/logs/clock_groups_$$corner.log | tee $(FLOW_DIR)/reports/clock_groups_$$corner.txt; \
	done

# Parasitics that do not exist must fail
test-clock-groups-fails:
	mkdir -p $(FLOW_DIR)/tests
	if GROUPS_ODB=$(FLOW_DIR)/final/barograph_chip.odb GROUPS_SPEF=$(FLOW_DIR)/tests/missing.spef GROUPS_CORNER=slow \
	     $(OPENROAD) scripts/clock_groups.tcl > $(FLOW_DIR)/tests/clock_groups_missing.log 2>&1; then \
	  echo "clock_groups.tcl passed missing parasitics"; exit 1; fi
	grep '^CLOCK_GROUPS FAIL GROUPS_SPEF' $(FLOW_DIR)/tests/clock_groups_missing.log
