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
XCHECK_NETLIST ?= $(wildcard $(CHECKS_PROJECT)/build/flow/synth.v)

.PHONY: xcheck
xcheck: $(CHECKS_CELLS)
	$(if $(XCHECK_NETLIST),,@echo "xcheck: build/flow/synth.v is not built yet, so only the RTL is run")
	cd $(CHECKS_PROJECT) && tests/xcheck/xcheck.sh $(CHECKS_BUILD)/xcheck $(CHECKS_CELLS) \
	  rtl "$(CHECKS_RTL)" $(if $(XCHECK_NETLIST),netlist "$(XCHECK_NETLIST)")

# BAD INPUTS
# Each check is run on an input that it must reject, and the target fails if it passes.
XCHECK_CASE := $(CHECKS_BUILD)/cases/xcheck

.PHONY: checks-cases xcheck-case
checks-cases: xcheck-case

xcheck-case: $(CHECKS_CELLS)
	rm -rf $(XCHECK_CASE)
	mkdir -p $(XCHECK_CASE)
	cp -r $(CHECKS_PROJECT)/rtl $(XCHECK_CASE)/
	patch -p1 -d $(XCHECK_CASE) < $(CHECKS_PROJECT)/tests/cases/checks/xcheck_enable_no_reset.patch
	cd $(CHECKS_PROJECT) && ! tests/xcheck/xcheck.sh $(XCHECK_CASE)/out $(CHECKS_CELLS) \
	  rtl "$(addprefix $(XCHECK_CASE)/,$(CHECKS_RTL))"
	@echo "xcheck-case: rejected, as it must be"
