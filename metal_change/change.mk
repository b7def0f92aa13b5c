# Make rules of release 1.3's metal-only change, which ran inside the
# Makefile's change mode at commit 4e506b4 (make signoff with base.txt in
# flow/). Release 1.4 is a new layout, so the build no longer includes them.
#
# CHANGE was set by make signoff, change or base; STAGE_DIR was then
# $(BUILD)/base/build/flow, the base's own stage databases.

# A metal-only change of the base release: the base is built at its own
# commit in a folder of its own, must match the checksums recorded for it,
# and the change stage rewires its spare cells into the final database
BASE_COMMIT := $(shell sed -n 's/^commit //p' flow/base.txt)
BASE_DIR := $(BUILD)/base
BASE_FINAL := $(STAGE_DIR)/final/barograph_chip
$(BASE_DIR)/source.done: flow/base.txt
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	touch $@
# The base's make gets none of this make's settings, so that it builds as a
# clean checkout of its commit would
BASE_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u FLOW_DIR -u SDC_FILE -u TIMING_DRIVEN -u CHANGE \
  make -C $(BASE_DIR) BUILD=build
$(BASE_FINAL).odb: $(BASE_DIR)/source.done
	$(BASE_MAKE) closing
$(BASE_FINAL).gds: $(BASE_FINAL).odb
	$(BASE_MAKE) gds
$(STAGE_DIR)/2_2_scan.odb $(STAGE_DIR)/3_place.odb $(STAGE_DIR)/4_cts.odb $(STAGE_DIR)/reports/3_place.done \
  $(STAGE_DIR)/reports/scan_chains.txt: $(BASE_FINAL).odb
$(FLOW_DIR)/base.checked: $(BASE_FINAL).odb flow/base.txt | $(FLOW_DIR)
	sed -n 's/^sha256 //p' flow/base.txt > $(FLOW_DIR)/base.sha256
	cd $(STAGE_DIR)/final && sha256sum -c $(abspath $(FLOW_DIR))/base.sha256
	touch $@

$(eval $(call stamp,change,$(FLOW_DIR)/base.checked flow/change.tcl $(COMMON)))
$(FINAL).odb: $(FLOW_DIR)/change.stamp | $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/synth/barograph_chip.v
	BASE_ODB=$(BASE_FINAL).odb BASE_CHAINS=$(STAGE_DIR)/reports/scan_chains.txt $(OPENROAD) flow/change.tcl \
	  > $(FLOW_DIR)/logs/7_change.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/7_change.log; exit 1; }
	@grep '^CHANGE' $(FLOW_DIR)/logs/7_change.log
base: $(BASE_FINAL).gds
change: $(FINAL).odb

# GDS layers that the change touches, by shapes; only metal and via may
layer-diff: $(BASE_FINAL).gds $(FINAL).gds | $(FLOW_DIR)/reports
	python3 scripts/gds_layer_diff.py $(BASE_FINAL).gds $(FINAL).gds $(call settings,$$layer_map) \
	  $(FLOW_DIR)/reports/layer_diff.rst | tee $(FLOW_DIR)/reports/layer_diff.log
.PHONY: base change layer-diff
