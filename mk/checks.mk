# PROJECT CHECKS
CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_PROJECT)/build/checks
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad

CHECKS_RTL := $(shell cd $(CHECKS_PROJECT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# CELL MODELS
# The kit ships Verilog models for RVT only. The LVT and SLVT cells behave alike,
# so run-time copies are made with the module names renamed.
CHECKS_KIT_MODELS = $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
CHECKS_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v

$(CHECKS_CELLS): $(CHECKS_KIT_MODELS)
	@test -n "$(CHECKS_KIT_MODELS)" || { echo "checks: no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	cat $(CHECKS_KIT_MODELS) > $@.R
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.R > $@.L
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $@.R > $@.SL
	cat $@.R $@.L $@.SL > $@
	rm -f $@.R $@.L $@.SL

# FOUR-STATE RESET CHECK
# XCHECK_NETLIST may also name a database, such as build/flow/final.odb.
XCHECK_NETLIST ?= $(wildcard $(CHECKS_PROJECT)/build/flow/synth.v)
XCHECK_OUT ?= $(CHECKS_BUILD)/xcheck

.PHONY: xcheck
xcheck: $(CHECKS_CELLS)
	$(if $(XCHECK_NETLIST),,@echo "xcheck: build/flow/synth.v is not built yet, so only the RTL is run")
	cd $(CHECKS_PROJECT) && OPENROAD_EXE=$(OPENROAD_EXE) tests/xcheck/xcheck.sh $(XCHECK_OUT) $(CHECKS_CELLS) \
	  rtl "$(CHECKS_RTL)" $(if $(XCHECK_NETLIST),netlist "$(XCHECK_NETLIST)")

# SCAN SHIFT
# The latest stitched database of the flow, unless SCAN_DB or SCAN_NETLIST is given.
SCAN_OUT ?= $(CHECKS_BUILD)/scan
SCAN_DB ?= $(firstword $(wildcard $(addprefix $(CHECKS_PROJECT)/build/flow/,fix.odb final.odb route.odb cts.odb place.odb global_place.odb)))
SCAN_NETLIST ?=

.PHONY: scan-shift
scan-shift: $(CHECKS_CELLS)
	@mkdir -p $(SCAN_OUT)
ifeq ($(SCAN_NETLIST),)
	@test -n "$(SCAN_DB)" || { echo "scan-shift: the flow has no stitched database yet (global_place.odb or later)"; exit 1; }
	cd $(CHECKS_PROJECT) && NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$(SCAN_OUT)/ackee_mdp.v \
	  $(OPENROAD_EXE) -no_init -no_splash -exit tests/scan/write_netlist.tcl > $(SCAN_OUT)/write_netlist.log
	cd $(CHECKS_PROJECT) && tests/scan/scan_shift.sh $(SCAN_OUT)/ackee_mdp.v $(SCAN_OUT) $(CHECKS_CELLS)
else
	cd $(CHECKS_PROJECT) && tests/scan/scan_shift.sh $(SCAN_NETLIST) $(SCAN_OUT) $(CHECKS_CELLS)
endif

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
CHECK_DB ?= $(CHECKS_PROJECT)/build/flow/fix.odb
CHECK_SDC ?= $(CHECKS_PROJECT)/flow/constraints/func.sdc
CHECK_OUT ?= $(CHECKS_BUILD)/targets

.PHONY: check-targets
check-targets:
	@test -f $(CHECK_DB) || { echo "check-targets: no database at $(CHECK_DB)"; exit 1; }
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; cd $(CHECKS_PROJECT) && CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) CHECK_OUT=$(CHECK_OUT) \
	  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit -threads 2 scripts/check_targets.tcl 2>&1 | tee $(CHECK_OUT)/check_targets.log

# BAD INPUTS
# Each check is run on an input that it must reject. A case target passes only
# when its check fails, and fails on the line that the case is about.
CASES_OUT := $(CHECKS_BUILD)/cases
CASES_FLOW_DBS = $(wildcard $(addprefix $(CHECKS_PROJECT)/build/flow/,$(1)))
CASE_PLACED_DB ?= $(firstword $(call CASES_FLOW_DBS,place.odb global_place.odb cts.odb route.odb final.odb floorplan.odb))
CASE_TREE_DB ?= $(firstword $(call CASES_FLOW_DBS,cts.odb route.odb final.odb))
CASE_ROUTED_DB ?= $(firstword $(call CASES_FLOW_DBS,route.odb final.odb))

.PHONY: checks-cases xcheck-case scan-shift-case check-targets-case
checks-cases: xcheck-case scan-shift-case check-targets-case

xcheck-case: $(CHECKS_CELLS)
	rm -rf $(CASES_OUT)/xcheck
	mkdir -p $(CASES_OUT)/xcheck
	cp -r $(CHECKS_PROJECT)/rtl $(CASES_OUT)/xcheck/
	patch -p1 -d $(CASES_OUT)/xcheck < $(CHECKS_PROJECT)/tests/cases/checks/xcheck_enable_no_reset.patch
	set -o pipefail; cd $(CHECKS_PROJECT) && ! tests/xcheck/xcheck.sh $(CASES_OUT)/xcheck/out $(CHECKS_CELLS) \
	  rtl "$(addprefix $(CASES_OUT)/xcheck/,$(CHECKS_RTL))" | tee $(CASES_OUT)/xcheck/xcheck.log
	grep -q '^xcheck rtl: FAIL msg_credit' $(CASES_OUT)/xcheck/xcheck.log

# The SI cut breaks the trace of chain 3. The SE cut leaves chain 5 traced,
# so the simulation alone must find it.
define scan_shift_case
	mkdir -p $(CASES_OUT)/scan_$(1)
	cd $(CHECKS_PROJECT) && python3 tests/cases/checks/scan_cut_pin.py $(CASES_OUT)/ackee_mdp.v $(CASES_OUT)/scan_$(1)/ackee_mdp.v $(1) $(2)
	set -o pipefail; cd $(CHECKS_PROJECT) && ! tests/scan/scan_shift.sh $(CASES_OUT)/scan_$(1)/ackee_mdp.v $(CASES_OUT)/scan_$(1) $(CHECKS_CELLS) \
	  | tee $(CASES_OUT)/scan_$(1)/scan_shift.log
	grep -q '^chain $(2): FAIL' $(CASES_OUT)/scan_$(1)/scan_shift.log
endef

scan-shift-case: $(CHECKS_CELLS)
	@test -n "$(SCAN_DB)" || { echo "scan-shift-case: the flow has no stitched database yet (global_place.odb or later)"; exit 1; }
	@mkdir -p $(CASES_OUT)
	cd $(CHECKS_PROJECT) && NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$(CASES_OUT)/ackee_mdp.v \
	  $(OPENROAD_EXE) -no_init -no_splash -exit tests/scan/write_netlist.tcl > $(CASES_OUT)/write_netlist.log
	$(call scan_shift_case,SI,3)
	$(call scan_shift_case,SE,5)

define check_targets_case
	@test -n "$(2)" || { echo "check-targets-case: $(1) needs a flow database that is not built yet"; exit 1; }
	@mkdir -p $(CASES_OUT)/targets
	cd $(CHECKS_PROJECT) && CASE_IN=$(2) CASE_OUT=$(CASES_OUT)/targets/$(1).odb \
	  $(OPENROAD_EXE) -no_init -no_splash -exit tests/cases/checks/$(1).tcl > $(CASES_OUT)/targets/$(1).log
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets \
	  CHECK_DB=$(CASES_OUT)/targets/$(1).odb CHECK_OUT=$(CASES_OUT)/targets/$(1)
	grep -q '^FAIL  $(3)' $(CASES_OUT)/targets/$(1)/check_targets.log
endef

check-targets-case:
	$(call check_targets_case,slvt_swap,$(CASE_PLACED_DB),SLVT share)
	$(call check_targets_case,core_shrink,$(CASE_PLACED_DB),utilization)
	$(call check_targets_case,clock_bypass,$(CASE_TREE_DB),slow: port register arrival)
	$(call check_targets_case,m8_wire,$(CASE_ROUTED_DB),signal nets or pins above M7: 1)
