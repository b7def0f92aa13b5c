# SRAM pin monitors on the chip testbench
#
# tb/sram_monitor.sv is bound to the SRAM macro, and a bind reaches inside the
# design, which the sign-off command's bench may not do. The monitors are
# therefore left out of design.json and added to the bench here, in a build
# made as the sign-off command makes its own (Verilator --binary --timing).

BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator
MONITOR_DIR ?= $(BUILD)/sram_monitor
MONITOR_JOBS ?= 4

MONITOR_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MONITOR_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  tb/sram_monitor.sv
MONITOR_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
MONITOR_PATCH := tests/cases/sram_monitor_trailing_enable.patch
MONITOR_RESET_PATCH := tests/cases/sram_monitor_reset_address.patch
MONITOR_SWITCH_PATCH := tests/cases/sram_monitor_bist_switch.patch
MONITOR_CLOCK_PATCH := tests/cases/pin_clock_always_on.patch
MONITOR_RUN := +verilator+seed+1

# MONITOR_TESTS="sram_write_reset bist" runs those +test= names alone, instead
# of every run in design.json
MONITOR_TESTS ?=
MONITOR_PLUSARGS = $(if $(MONITOR_TESTS),printf '+test=%s\n' $(MONITOR_TESTS),$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# MONITOR_NETLIST=build/flow/synth/barograph_chip.v, or a final netlist, runs
# the bench on that netlist instead of the RTL
MONITOR_NETLIST ?=
MONITOR_SIM := $(MONITOR_DIR)/$(if $(MONITOR_NETLIST),netlist,rtl)
# The pin clock monitor reads the RTL's pin clocks by name, so it runs on the RTL alone
MONITOR_BENCH += $(if $(MONITOR_NETLIST),,tb/pin_clock_monitor.sv)

.PHONY: check-sram-enable sram-monitor-figures test-sram-monitor-fails
PROJECT_CHECKS += check-sram-enable test-sram-monitor-fails

# monitor_bench FOLDER, DESIGN SOURCES
# Kit cells come from the kit's models in $PDK_ROOT, except for the
# registers, latches, clock gates and pads, which scripts/power_cells.sv
# models for Verilator. The SRAM is the kit's functional model.
define monitor_bench
	rm -rf $(1)/obj $(1)/models
	mkdir -p $(1)/models
	$(PYTHON) -c 'import sys; from pathlib import Path; sys.path.insert(0, "scripts"); from power_activity import kit_models; print("\n".join(str(path) for path in kit_models(Path(sys.argv[1]))))' \
	  $(1)/models > $(1)/models.list
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --top-module $(MONITOR_TOP) -j $(MONITOR_JOBS) --output-split-cfuncs 1000 --Mdir $(1)/obj -o bench \
	  -Itb $(addprefix -I,$(sort $(dir $(2)))) $$(cat $(1)/models.list) $(2) $(MONITOR_BENCH) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# A netlist's bench is built again on every call, since another netlist may
# stand at the same path
$(MONITOR_SIM)/obj/bench: $(or $(MONITOR_NETLIST),$(MONITOR_RTL)) $(MONITOR_BENCH) design.json scripts/bench.mk \
    scripts/power_cells.sv $(if $(MONITOR_NETLIST),FORCE)
	$(call monitor_bench,$(MONITOR_SIM),$(or $(MONITOR_NETLIST),$(MONITOR_RTL)))

# Every run of the bench, with the monitors at every macro: no macro enabled
# without a read or write, no input changed between rising edges of its clock,
# and every macro enable low around a change of A_BIST_EN
check-sram-enable: $(MONITOR_SIM)/obj/bench
	@echo "check-sram-enable on $(or $(MONITOR_NETLIST),the RTL), bench $(MONITOR_SIM)/obj/bench"
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	  log=$(MONITOR_SIM)/run.$$name.log; \
	  $(MONITOR_SIM)/obj/bench $(MONITOR_RUN) $$plusargs +period_ns=10 > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $$log && grep -q '^SRAM monitor: 8 macros, .* 0 idle$$' $$log \
	     && grep -q '^SRAM pin monitor: 8 macros, .* 0 between edges, .* 0 with an enable high$$' $$log \
	     && { [ -n "$(MONITOR_NETLIST)" ] || [ $$name != test=idle ] \
	          || grep -q '^PIN CLOCK monitor: 0 0 0 0 pin clock edges' $$log; } \
	     && ! grep -q -e '^BENCH FAIL' -e '%Error' $$log; then \
	    echo "SRAM_ENABLE pass $$name"; \
	  else \
	    echo "SRAM_ENABLE FAIL $$name"; grep -m 3 -e '^BENCH FAIL' -e '%Error' -e '^SRAM monitor' -e '^SRAM pin monitor' $$log \
	      || tail -3 $$log; \
	    failed=1; \
	  fi; \
	done < <($(MONITOR_PLUSARGS)); \
	exit $$failed

# Workload run, with the monitor's counts
sram-monitor-figures: $(MONITOR_SIM)/obj/bench
	$(MONITOR_SIM)/obj/bench $(MONITOR_RUN) +test=workload +period_ns=10 > $(MONITOR_SIM)/workload.log 2>&1 \
	  || { tail -20 $(MONITOR_SIM)/workload.log; exit 1; }
	grep -E '^(SRAM|FIGURE sram_)' $(MONITOR_SIM)/workload.log
	grep -q '^BENCH PASS' $(MONITOR_SIM)/workload.log
	! grep -e '^BENCH FAIL' -e '%Error' $(MONITOR_SIM)/workload.log
	grep -q '^FIGURE sram_idle_enabled_cycles 0$$' $(MONITOR_SIM)/workload.log

# monitor_bad_rtl FOLDER, PATCH
# The RTL with PATCH applied, and check-sram-enable on it, which must fail
define monitor_bad_rtl
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	patch -s -p1 -d $(1) < $(2)
	$(call monitor_bench,$(1),$(patsubst rtl/%,$(1)/rtl/%,$(MONITOR_RTL)))
	if $(MAKE) --no-print-directory -o $(1)/obj/bench MONITOR_SIM=$(1) MONITOR_TESTS= check-sram-enable \
	     > $(1)/check.log 2>&1; then \
	  echo "check-sram-enable passed the RTL with $(2)"; exit 1; fi
	grep -c '^SRAM_ENABLE FAIL' $(1)/check.log
endef

# RTL that holds the macro's A_MEN pin high in the cycle after every read must
# fail check-sram-enable, and its workload run on the monitor's error. The
# patch ORs the enable in after the request register, which the RTL assertion
# watches, so only the monitor at the pins can see it, and the data path is
# unchanged.
MONITOR_BAD := $(MONITOR_DIR)/trailing_enable
test-sram-monitor-fails: test-sram-pin-monitor-fails
	$(call monitor_bad_rtl,$(MONITOR_BAD),$(MONITOR_PATCH))
	grep -q '^SRAM_ENABLE FAIL test=workload$$' $(MONITOR_BAD)/check.log
	grep -m 1 'enabled without a read or write' $(MONITOR_BAD)/run.test=workload.log
	grep -q -E '%Error: .*: SRAM u_core\.g_pin\[[0-3]\]\.u_pin\.g_sram\[[01]\]\.u_sram\.u_macro enabled without a read or write' \
	  $(MONITOR_BAD)/run.test=workload.log

# Two bad inputs for the pin monitor, each of which must fail one run on its
# own rule. The first clears A_ADDR at the macro's pins with the core reset,
# between clock edges, as an asynchronous clear of the request register did.
# The second clears A_BIST_EN on the same edge as A_BIST_MEN in reset, so the
# pins change only at edges but the macro sees the switch with an enable high
# in the cycle before.
MONITOR_RESET_BAD := $(MONITOR_DIR)/reset_address
MONITOR_SWITCH_BAD := $(MONITOR_DIR)/bist_switch
.PHONY: test-sram-pin-monitor-fails
test-sram-pin-monitor-fails:
	$(call monitor_bad_rtl,$(MONITOR_RESET_BAD),$(MONITOR_RESET_PATCH))
	grep -q '^SRAM_ENABLE FAIL test=resets$$' $(MONITOR_RESET_BAD)/check.log
	grep -m 1 'between rising edges' $(MONITOR_RESET_BAD)/run.test=resets.log
	grep -q -E '%Error: .*: SRAM u_core\.g_pin\[[0-3]\]\.u_pin\.g_sram\[[01]\]\.u_sram\.u_macro input (A_[A-Z_]+ )*A_ADDR( A_[A-Z_]+)* changed at [0-9.]+ ns, between rising edges of A_CLK' \
	  $(MONITOR_RESET_BAD)/run.test=resets.log
	$(call monitor_bad_rtl,$(MONITOR_SWITCH_BAD),$(MONITOR_SWITCH_PATCH))
	grep -q '^SRAM_ENABLE FAIL test=bist$$' $(MONITOR_SWITCH_BAD)/check.log
	grep -m 1 'A_BIST_EN fell' $(MONITOR_SWITCH_BAD)/run.test=bist.log
	grep -q -E '%Error: .*: SRAM u_core\.g_pin\[[0-3]\]\.u_pin\.g_sram\[[01]\]\.u_sram\.u_macro A_BIST_EN fell between [0-9.]+ and [0-9.]+ ns with A_MEN or A_BIST_MEN high' \
	  $(MONITOR_SWITCH_BAD)/run.test=bist.log
	! grep -q 'between rising edges' $(MONITOR_SWITCH_BAD)/run.test=bist.log

# RTL whose pin gates stay open must fail the idle run on the pin clock monitor
MONITOR_CLOCK_BAD := $(MONITOR_DIR)/clock_always_on
.PHONY: test-pin-clock-monitor-fails
test-sram-monitor-fails: test-pin-clock-monitor-fails
test-pin-clock-monitor-fails:
	$(call monitor_bad_rtl,$(MONITOR_CLOCK_BAD),$(MONITOR_CLOCK_PATCH))
	grep -q '^SRAM_ENABLE FAIL test=idle$$' $(MONITOR_CLOCK_BAD)/check.log
	grep -m 1 'clock ticked' $(MONITOR_CLOCK_BAD)/run.test=idle.log

# The same check on the synthesized and the final netlist, for make signoff
.PHONY: check-sram-enable-netlists
PROJECT_CHECKS += check-sram-enable-netlists
check-sram-enable-netlists: $(FINAL).v
	$(MAKE) --no-print-directory check-sram-enable MONITOR_NETLIST=$(FLOW_DIR)/synth/barograph_chip.v \
	  MONITOR_DIR=$(MONITOR_DIR)/synth
	$(MAKE) --no-print-directory check-sram-enable MONITOR_NETLIST=$(FINAL).v MONITOR_DIR=$(MONITOR_DIR)/final
	$(MAKE) --no-print-directory sram-monitor-figures MONITOR_NETLIST=$(FINAL).v MONITOR_DIR=$(MONITOR_DIR)/final
