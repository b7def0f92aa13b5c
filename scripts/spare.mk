# Spare cell groups: the check, its failing case, the listing and the picture

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
OPENROAD ?= openroad -no_init -exit

.PHONY: check-spare-cells test-check-spare-cells-fails spare-list spare-image
PROJECT_CHECKS += check-spare-cells test-check-spare-cells-fails

# The targets read the final database and the chain report as they stand and
# build neither, so that a check never starts a stage. A missing one fails.
SPARE_ODB ?= $(FLOW_DIR)/final/barograph_chip.odb
SPARE_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
SPARE_RUN = SPARE_ODB=$(SPARE_ODB) SPARE_CHAINS=$(SPARE_CHAINS) $(OPENROAD) scripts/spare_cells.tcl

# Every standard cell within 200 um of a group's centre, every group complete,
# inputs on tie cells, outputs open, no spare on a clock net or in a chain, and
# the spare area under 1.5% of the standard-cell area
check-spare-cells:
	mkdir -p $(FLOW_DIR)/logs
	if ! $(SPARE_RUN) > $(FLOW_DIR)/logs/spare_cells.log 2>&1; then \
	  grep -E '^(SPARE_CELLS|FIGURE)' $(FLOW_DIR)/logs/spare_cells.log || tail -5 $(FLOW_DIR)/logs/spare_cells.log; exit 1; fi
	grep -E '^(SPARE_CELLS|FIGURE)' $(FLOW_DIR)/logs/spare_cells.log

# A copy of the database without group 00's XOR, with one spare input on a
# functional net and one spare off its supply must fail
SPARE_TEST_DIR := $(FLOW_DIR)/tests/spare
test-check-spare-cells-fails:
	mkdir -p $(SPARE_TEST_DIR)
	SPARE_SOURCE=$(SPARE_ODB) SPARE_DAMAGED=$(SPARE_TEST_DIR)/damaged.odb \
	  $(OPENROAD) tests/cases/spare_damage.tcl > $(SPARE_TEST_DIR)/damage.log 2>&1 \
	  || { tail -5 $(SPARE_TEST_DIR)/damage.log; exit 1; }
	grep '^damaged' $(SPARE_TEST_DIR)/damage.log
	if SPARE_ODB=$(SPARE_TEST_DIR)/damaged.odb SPARE_CHAINS=$(SPARE_CHAINS) $(OPENROAD) scripts/spare_cells.tcl \
	     > $(SPARE_TEST_DIR)/check.log 2>&1; then \
	  echo "spare_cells.tcl passed tests/cases/spare_damage.tcl"; exit 1; fi
	grep '^SPARE_CELLS FAIL' $(SPARE_TEST_DIR)/check.log
	grep -q '^SPARE_CELLS FAIL group 00 has no xor2 (sg13g2_xor2_1)$$' $(SPARE_TEST_DIR)/check.log
	grep -q '^SPARE_CELLS FAIL spare_01_nand2/A is driven by .* from [^,]*, not a tie cell$$' $(SPARE_TEST_DIR)/check.log
	grep -q '^SPARE_CELLS FAIL spare_02_nor2/VDD is not on VDD$$' $(SPARE_TEST_DIR)/check.log

# The group table for the integration notes, and a picture with the groups
# highlighted
spare-list:
	mkdir -p $(FLOW_DIR)/logs
	SPARE_TABLE=doc/spare_cells.rst $(SPARE_RUN) > $(FLOW_DIR)/logs/spare_list.log 2>&1 \
	  || { grep -E '^(SPARE_CELLS|FIGURE)' $(FLOW_DIR)/logs/spare_list.log || tail -5 $(FLOW_DIR)/logs/spare_list.log; exit 1; }
	grep '^FIGURE' $(FLOW_DIR)/logs/spare_list.log

SPARE_IMAGE ?= $(FLOW_DIR)/final/spare_groups.png
spare-image:
	mkdir -p $(FLOW_DIR)/logs $(dir $(SPARE_IMAGE))
	SPARE_IMAGE=$(SPARE_IMAGE) SPARE_ODB=$(SPARE_ODB) SPARE_CHAINS=$(SPARE_CHAINS) $(OPENROAD) -gui scripts/spare_cells.tcl \
	  > $(FLOW_DIR)/logs/spare_image.log 2>&1 \
	  || { grep -E '^(SPARE_CELLS|FIGURE)' $(FLOW_DIR)/logs/spare_image.log || tail -5 $(FLOW_DIR)/logs/spare_image.log; exit 1; }
	ls -l $(SPARE_IMAGE)
