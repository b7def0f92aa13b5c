# Kit rules that the sign-off command's DRC does not show, on the final
# layout: antenna ratios with the wire and gates inside the hard blocks, the
# diode beside every pin at a hard block that protects them, and the kit's
# TopMetal1 and TopMetal2 rules with its recommended ones. Each check fails
# once on a bad input.

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
OPENROAD ?= openroad -no_init -exit
PYTHON_EXE ?= python3

.PHONY: check-antenna test-check-antenna-fails check-diodes test-check-diodes-fails \
  check-topmetal test-check-topmetal-fails
PROJECT_CHECKS += check-antenna test-check-antenna-fails check-diodes test-check-diodes-fails \
  check-topmetal test-check-topmetal-fails

# The targets read the final database and GDS as they stand and build
# neither, so that a check never starts a stage. A missing one fails.
RULES_ODB ?= $(FLOW_DIR)/final/barograph_chip.odb
RULES_GDS ?= $(FLOW_DIR)/final/barograph_chip.gds
RULES_DIR := $(FLOW_DIR)/rules
RULES_TEST_DIR := $(FLOW_DIR)/tests/rules
ANTENNA_THREADS ?= 4
KIT_STDCELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_RUN_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

# Antenna ratios on the filled GDS by the kit's deck made strict
# (scripts/check_antenna.sh); it takes about half an hour
check-antenna:
	scripts/check_antenna.sh $(RULES_GDS) barograph_chip $(RULES_DIR)/antenna $(ANTENNA_THREADS) \
	  > $(RULES_DIR)/antenna.txt 2>&1 || { grep -v '^ANTENNA marker' $(RULES_DIR)/antenna.txt | tail -20; \
	  grep -c '^ANTENNA marker' $(RULES_DIR)/antenna.txt; exit 1; }
	grep -v '^ANTENNA marker' $(RULES_DIR)/antenna.txt
$(RULES_DIR) $(RULES_TEST_DIR):
	mkdir -p $@
check-antenna: | $(RULES_DIR)

# An inverter whose input sees a 100 um2 Metal1 plate must fail, and the
# same with a diode on the plate must pass (tests/cases/antenna_gds.py)
test-check-antenna-fails: | $(RULES_TEST_DIR)
	$(PYTHON_EXE) tests/cases/antenna_gds.py $(KIT_STDCELL_GDS) $(RULES_TEST_DIR)/antenna.gds
	if scripts/check_antenna.sh $(RULES_TEST_DIR)/antenna.gds antenna_fail $(RULES_TEST_DIR)/antenna_fail 2 \
	     > $(RULES_TEST_DIR)/antenna_fail.txt 2>&1; then \
	  cat $(RULES_TEST_DIR)/antenna_fail.txt; echo "check_antenna.sh passed a gate without a diode"; exit 1; fi
	grep -q '^ANTENNA marker Ant.b_Metal1 in antenna_fail at .* ratio 441.7$$' $(RULES_TEST_DIR)/antenna_fail.txt
	grep -v '^ANTENNA marker' $(RULES_TEST_DIR)/antenna_fail.txt
	scripts/check_antenna.sh $(RULES_TEST_DIR)/antenna.gds antenna_pass $(RULES_TEST_DIR)/antenna_pass 2

# A diode within flow/diodes.tcl's distance of every input of an SRAM or pad
# cell and of every gate that their outputs drive, one for each pin
check-diodes: | $(RULES_DIR)
	if ! INPUT_ODB=$(RULES_ODB) $(OPENROAD) scripts/check_diodes.tcl > $(RULES_DIR)/diodes.log 2>&1; then \
	  grep '^DIODES' $(RULES_DIR)/diodes.log || tail -5 $(RULES_DIR)/diodes.log; exit 1; fi
	grep -E '^DIODES (final|PASS)' $(RULES_DIR)/diodes.log

# A copy of the final database without the diode of one SRAM address pin must
# fail, and name that pin
test-check-diodes-fails: | $(RULES_TEST_DIR)
	INPUT_ODB=$(RULES_ODB) OUTPUT_ODB=$(RULES_TEST_DIR)/no_diode.odb $(OPENROAD) tests/cases/diode_removed.tcl \
	  > $(RULES_TEST_DIR)/no_diode.log 2>&1 || { tail -5 $(RULES_TEST_DIR)/no_diode.log; exit 1; }
	grep '^removed' $(RULES_TEST_DIR)/no_diode.log
	if INPUT_ODB=$(RULES_TEST_DIR)/no_diode.odb $(OPENROAD) scripts/check_diodes.tcl \
	     > $(RULES_TEST_DIR)/diodes.log 2>&1; then \
	  echo "check_diodes.tcl passed a database without a diode"; exit 1; fi
	grep '^DIODES' $(RULES_TEST_DIR)/diodes.log
	grep -qxF "DIODES missing $$(sed -n 's/^removed diode of //p' $(RULES_TEST_DIR)/no_diode.log)" $(RULES_TEST_DIR)/diodes.log

# The kit's TopMetal1 and TopMetal2 tables, recommended rules among them, on
# the filled GDS, and the recommended TopMetal2 space beside wide lines by
# its text (scripts/tm2_wide_space.drc: TM2.bR, 5.0 um beside a line wider
# than 5 um over a run of more than 50 um), which the kit's deck misses
# between two wide lines; any marker fails. The kit's script ends with status
# 1 when it finds markers, so its log must show the run completed.
TOPMETAL_RUN = python3 $(KIT_RUN_DRC) --table=topmetal1 --table=topmetal2 --no_density
TM2_SPACE_RUN = TMPDIR=$$(mktemp -d) klayout -b -r scripts/tm2_wide_space.drc
check-topmetal: | $(RULES_DIR)
	rm -rf $(RULES_DIR)/topmetal
	$(TOPMETAL_RUN) --path=$(RULES_GDS) --topcell=barograph_chip --run_dir=$(RULES_DIR)/topmetal \
	  > $(RULES_DIR)/topmetal.log 2>&1 || true
	grep -q 'Executing rule TM2.bR' $(RULES_DIR)/topmetal.log || { tail -5 $(RULES_DIR)/topmetal.log; exit 1; }
	grep -q "KLayout DRC run for tables .* completed" $(RULES_DIR)/topmetal.log || { tail -5 $(RULES_DIR)/topmetal.log; exit 1; }
	python3 scripts/drc_markers.py TOPMETAL_KIT $(RULES_DIR)/topmetal/*.lyrdb
	rm -f $(RULES_DIR)/tm2_space.lyrdb
	$(TM2_SPACE_RUN) -rd input=$(abspath $(RULES_GDS)) -rd topcell=barograph_chip \
	  -rd report=$(abspath $(RULES_DIR))/tm2_space.lyrdb > $(RULES_DIR)/tm2_space.log 2>&1 \
	  || { tail -5 $(RULES_DIR)/tm2_space.log; exit 1; }
	grep '^TM2_WIDE_SPACE' $(RULES_DIR)/tm2_space.log
	python3 scripts/drc_markers.py TM2_SPACE $(RULES_DIR)/tm2_space.lyrdb

# A 10 um line 4 um from a 3 um line over 100 um must fail the kit's tables,
# two 10 um lines 4 um apart and the final GDS with its core rings moved back
# to 4 um apart must fail the own check, the latter at both rings
# (tests/cases/topmetal_gds.py, tests/cases/ring_gap.py)
test-check-topmetal-fails: | $(RULES_TEST_DIR)
	rm -rf $(RULES_TEST_DIR)/topmetal
	$(PYTHON_EXE) tests/cases/topmetal_gds.py $(RULES_TEST_DIR)/topmetal.gds
	$(TOPMETAL_RUN) --path=$(RULES_TEST_DIR)/topmetal.gds --topcell=topmetal_wide_narrow --run_dir=$(RULES_TEST_DIR)/topmetal \
	  > $(RULES_TEST_DIR)/topmetal.log 2>&1 || true
	grep -q "KLayout DRC run for tables .* completed" $(RULES_TEST_DIR)/topmetal.log || { tail -5 $(RULES_TEST_DIR)/topmetal.log; exit 1; }
	if python3 scripts/drc_markers.py TOPMETAL_KIT $(RULES_TEST_DIR)/topmetal/*.lyrdb > $(RULES_TEST_DIR)/topmetal.txt; then \
	  cat $(RULES_TEST_DIR)/topmetal.txt; echo "the kit's tables passed a wide line 4 um from a narrow one"; exit 1; fi
	cat $(RULES_TEST_DIR)/topmetal.txt
	grep -q '^TOPMETAL_KIT TM2.bR: 1$$' $(RULES_TEST_DIR)/topmetal.txt
	$(TM2_SPACE_RUN) -rd input=$(abspath $(RULES_TEST_DIR))/topmetal.gds -rd topcell=topmetal_wide_wide \
	  -rd report=$(abspath $(RULES_TEST_DIR))/tm2_wide.lyrdb > $(RULES_TEST_DIR)/tm2_wide.log 2>&1 \
	  || { tail -5 $(RULES_TEST_DIR)/tm2_wide.log; exit 1; }
	if python3 scripts/drc_markers.py TM2_SPACE $(RULES_TEST_DIR)/tm2_wide.lyrdb > $(RULES_TEST_DIR)/tm2_wide.txt; then \
	  cat $(RULES_TEST_DIR)/tm2_wide.txt; echo "tm2_wide_space.drc passed two wide lines 4 um apart"; exit 1; fi
	grep -q '^TM2_SPACE TM2.bR: 1$$' $(RULES_TEST_DIR)/tm2_wide.txt
	cat $(RULES_TEST_DIR)/tm2_wide.txt
	$(PYTHON_EXE) tests/cases/ring_gap.py $(RULES_GDS) $(RULES_TEST_DIR)/ring_gap.gds
	$(TM2_SPACE_RUN) -rd input=$(abspath $(RULES_TEST_DIR))/ring_gap.gds -rd topcell=barograph_chip \
	  -rd report=$(abspath $(RULES_TEST_DIR))/ring_gap.lyrdb > $(RULES_TEST_DIR)/ring_gap.log 2>&1 \
	  || { tail -5 $(RULES_TEST_DIR)/ring_gap.log; exit 1; }
	if python3 scripts/drc_markers.py TM2_SPACE $(RULES_TEST_DIR)/ring_gap.lyrdb > $(RULES_TEST_DIR)/ring_gap.txt; then \
	  cat $(RULES_TEST_DIR)/ring_gap.txt; echo "tm2_wide_space.drc passed core rings 4 um apart"; exit 1; fi
	grep -q '^TM2_SPACE TM2.bR: 2$$' $(RULES_TEST_DIR)/ring_gap.txt
	cat $(RULES_TEST_DIR)/ring_gap.txt
