# Memory BIST with an injected SRAM read fault, on the RTL and the final netlist

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
FINAL ?= $(FLOW_DIR)/final/barograph_chip
PYTHON ?= python3
BIST_FAULT_DIR ?= $(BUILD)/bist_fault
BIST_JOBS ?= 4
BIST_LABEL ?= the final netlist of this checkout's flow

# Read bit 13 of pin 2's SRAM 1, a macro of the mirrored north row
BIST_FAULT := --fault 2.1 --bit 13
BIST_RUN := $(PYTHON) scripts/bist_fault.py $(BIST_FAULT) --jobs $(BIST_JOBS)

.PHONY: bist-fault bist-fault-rtl bist-fault-netlist test-bist-fault-fails bist-record
PROJECT_CHECKS += bist-fault test-bist-fault-fails

$(BIST_FAULT_DIR):
	mkdir -p $@

# The bench's bist run without a fault, then with it, where exactly that macro
# must fail
bist-fault: bist-fault-rtl bist-fault-netlist

bist-fault-rtl: | $(BIST_FAULT_DIR)
	$(BIST_RUN) --rtl --work $(BIST_FAULT_DIR)/rtl | tee $(BIST_FAULT_DIR)/rtl.out

bist-fault-netlist: $(FINAL).v | $(BIST_FAULT_DIR)
	$(BIST_RUN) --netlist $(FINAL).v --work $(BIST_FAULT_DIR)/netlist | tee $(BIST_FAULT_DIR)/netlist.out

# The same fault with pin 2's SRAM 0 named as the one to fail must fail, and
# so must a collar that never reads its macro. The bench passes such a BIST,
# since a fault-free macro reads back right whether it is read or not, and
# only the count of BIST reads in each macro's window shows it.
test-bist-fault-fails: | $(BIST_FAULT_DIR)
	if $(BIST_RUN) --rtl --patch tests/cases/bist_collar_no_read.patch --work $(BIST_FAULT_DIR)/no_read \
	     > $(BIST_FAULT_DIR)/no_read.out 2>&1; then \
	  echo "bist_fault.py passed the RTL with tests/cases/bist_collar_no_read.patch"; exit 1; fi
	grep '^BIST_FAULT FAIL' $(BIST_FAULT_DIR)/no_read.out
	grep -q '^BIST_FAULT FAIL pin 0 SRAM 0 had 5120 writes and 0 reads' $(BIST_FAULT_DIR)/no_read.out
	if $(BIST_RUN) --rtl --expect 2.0 --no-clean --work $(BIST_FAULT_DIR)/wrong_macro \
	     > $(BIST_FAULT_DIR)/wrong_macro.out 2>&1; then \
	  echo "bist_fault.py passed with pin 2 SRAM 0 named for a fault in pin 2 SRAM 1"; exit 1; fi
	grep '^BIST_FAULT' $(BIST_FAULT_DIR)/wrong_macro.out
	grep -q '^BIST_FAULT FAIL STATUS 0x00008200 flagged pin 2 SRAM 1, expected pin 2 SRAM 0$$' \
	  $(BIST_FAULT_DIR)/wrong_macro.out

# The run record, written from the three runs above
bist-record: bist-fault test-bist-fault-fails
	$(PYTHON) scripts/bist_fault.py record --rtl-run $(BIST_FAULT_DIR)/rtl --netlist-run $(BIST_FAULT_DIR)/netlist \
	  --netlist-log $(BIST_FAULT_DIR)/netlist.out --wrong-run $(BIST_FAULT_DIR)/wrong_macro \
	  --wrong-log $(BIST_FAULT_DIR)/wrong_macro.out --label "$(BIST_LABEL)" --output runs/bist.rst
