# HAND-OFF VIEWS
# make -j4 views VIEWS_DB=... VIEWS_GDS=... writes the views of any routed database.
VIEWS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DB ?= build/flow/fix.odb
VIEWS_GDS ?= build/flow/fix.gds
VIEWS_OUT := $(VIEWS_PROJECT)/build/views
VIEWS_WORK := $(VIEWS_PROJECT)/build/views_work
VIEWS_STAMPS := $(VIEWS_WORK)/stamps
VIEWS_CORNERS ?= slow fast typical
VIEWS_THREADS ?= 1
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad
VIEWS_STA ?= sta
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

views_path = $(abspath $(if $(filter /%,$(1)),$(1),$(VIEWS_PROJECT)/$(1)))
VIEWS_DB_FILE = $(call views_path,$(VIEWS_DB))
VIEWS_GDS_FILE = $(call views_path,$(VIEWS_GDS))

# Liberty and extraction rules are taken from the flow's own settings.
VIEWS_ORFS = $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(VIEWS_PROJECT)/flow/config.mk \
  PROJECT_DIR=$(VIEWS_PROJECT) WORK_HOME=$(VIEWS_WORK) FLOW_VARIANT=base
views_setting = $(shell MAKEFLAGS= $(VIEWS_ORFS) $(addprefix print-,$(1)) | sed 's/^[A-Z_]*: //')
VIEWS_LIBERTY_slow = SLOW_LIB_FILES
VIEWS_LIBERTY_fast = FAST_LIB_FILES
# The flow times no typical corner, so the kit's TT list and the macro's view are named here.
VIEWS_LIBERTY_typical = TC_NLDM_LIB_FILES MACRO_LIB

VIEWS_FILES = $(addprefix $(VIEWS_OUT)/ackee_mdp,.gds .lef .v _pg.v _func.sdc _shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views check-views check-views-cases FORCE
FORCE:

views: $(VIEWS_FILES)

# INPUT STAMPS
# Views are redone when the content of their inputs changes, so pointing
# VIEWS_DB at another database rebuilds them whatever its date.
define views_stamp
$(VIEWS_STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "views: no input at $(2)"; exit 1; }
	@{ cd $(VIEWS_PROJECT) && sha256sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "views: $(1) inputs changed"; fi
endef

$(eval $(call views_stamp,gds,$$(VIEWS_GDS_FILE)))
$(eval $(call views_stamp,physical,$$(VIEWS_DB_FILE),flow/scripts/views_physical.tcl))
$(eval $(call views_stamp,corner,$$(VIEWS_DB_FILE),flow/scripts/views_corner.tcl flow/constraints/func.sdc))

# GDS AND CONSTRAINTS
$(VIEWS_OUT)/ackee_mdp.gds: $(VIEWS_STAMPS)/gds.hash
	@mkdir -p $(@D)
	cp $(VIEWS_GDS_FILE) $@

$(VIEWS_OUT)/ackee_mdp_%.sdc: $(VIEWS_PROJECT)/flow/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_OUT)/ackee_mdp.lef $(VIEWS_OUT)/ackee_mdp.v $(VIEWS_OUT)/ackee_mdp_pg.v &: $(VIEWS_STAMPS)/physical.hash
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)/physical
	cd $(VIEWS_PROJECT) && VIEWS_DB=$(VIEWS_DB_FILE) VIEWS_LEF=$(VIEWS_WORK)/physical/ackee_mdp.lef \
	  VIEWS_NETLIST=$(VIEWS_WORK)/physical/ackee_mdp.v VIEWS_POWER_NETLIST=$(VIEWS_WORK)/physical/ackee_mdp_pg.v \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/scripts/views_physical.tcl \
	  > $(VIEWS_WORK)/physical.log 2>&1 || { tail -20 $(VIEWS_WORK)/physical.log; exit 1; }
	mv $(VIEWS_WORK)/physical/ackee_mdp.lef $(VIEWS_WORK)/physical/ackee_mdp.v $(VIEWS_WORK)/physical/ackee_mdp_pg.v $(VIEWS_OUT)/

# TIMING MODELS AND PARASITICS
# One OpenROAD session a corner. The model's SDC is the functional one without
# port drivers and loads. write_timing_model counts a clock port's driving cell
# into every arc, and a port load that was timed in the session before the model
# stayed in every input capacitance (+5 fF) and clock-to-output arc (+15 ps).
$(VIEWS_WORK)/func_model.sdc: $(VIEWS_PROJECT)/flow/constraints/func.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

$(VIEWS_OUT)/ackee_mdp_%.lib $(VIEWS_OUT)/ackee_mdp_%.spef: $(VIEWS_STAMPS)/corner.hash $(VIEWS_WORK)/func_model.sdc
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)/$*
	libraries="$(if $(VIEWS_LIBERTY_$*),$(call views_setting,$(VIEWS_LIBERTY_$*)))"; \
	test -n "$$libraries" || { echo "views: no Liberty files for the corner $*"; exit 1; }; \
	cd $(VIEWS_PROJECT) && VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB_FILE) VIEWS_LIBERTY="$$libraries" \
	  VIEWS_RCX_RULES="$(call views_setting,RCX_RULES)" VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc \
	  VIEWS_SPEF=$(VIEWS_WORK)/$*/ackee_mdp_$*.spef VIEWS_MODEL=$(VIEWS_WORK)/$*/ackee_mdp_$*.lib \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/scripts/views_corner.tcl \
	  > $(VIEWS_WORK)/$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	mv $(VIEWS_WORK)/$*/ackee_mdp_$*.lib $(VIEWS_WORK)/$*/ackee_mdp_$*.spef $(VIEWS_OUT)/

# QA OF THE VIEWS
VIEWS_CHECK = cd $(VIEWS_PROJECT) && $(VIEWS_PYTHON) scripts/check_views.py --database $(VIEWS_DB_FILE) \
  --config signoff/ackee_mdp.toml --corners "$(VIEWS_CORNERS)" --liberty "$(call views_setting,$(VIEWS_LIBERTY_slow))" \
  --openroad $(OPENROAD_EXE) --sta $(VIEWS_STA)

check-views: views
	set -o pipefail; $(VIEWS_CHECK) --views $(VIEWS_OUT) --work $(VIEWS_WORK)/check 2>&1 | tee $(VIEWS_WORK)/check_views.log

# BAD INPUTS
# Each case spoils one view in a copy of build/views (links but for that file),
# and passes only when the check fails on the line that the case is about.
VIEWS_CASES := $(VIEWS_WORK)/cases

define views_case
	@echo "views case $(1)"
	@rm -rf $(VIEWS_CASES)/$(1) && mkdir -p $(VIEWS_CASES)/$(1)/views
	@ln -s $(VIEWS_OUT)/* $(VIEWS_CASES)/$(1)/views/
	@cd $(VIEWS_PROJECT) && CASE_DB=$(VIEWS_DB_FILE) CASE_SDC=$(VIEWS_WORK)/func_model.sdc \
	  CASE_SLOW_LIBERTY="$(call views_setting,$(VIEWS_LIBERTY_slow))" CASE_FAST_LIBERTY="$(call views_setting,$(VIEWS_LIBERTY_fast))" \
	  OPENROAD_EXE=$(OPENROAD_EXE) tests/cases/views/$(1).sh $(VIEWS_OUT) $(VIEWS_CASES)/$(1)/views > $(VIEWS_CASES)/$(1)/spoil.log 2>&1 \
	  || { echo "$(1): could not spoil the views (see $(VIEWS_CASES)/$(1)/spoil.log)"; exit 1; }
	@if $(VIEWS_CHECK) --views $(VIEWS_CASES)/$(1)/views --work $(VIEWS_CASES)/$(1)/check > $(VIEWS_CASES)/$(1)/check_views.log 2>&1; then \
	  echo "$(1): the check passed spoiled views"; exit 1; fi
	@grep -h -e '^FAIL' -e 'passed, ' $(VIEWS_CASES)/$(1)/check_views.log | sed 's/^/$(1): /'
	@grep -q '^FAIL  $(2)' $(VIEWS_CASES)/$(1)/check_views.log || { echo "$(1): no FAIL on '$(2)'"; exit 1; }
endef

check-views-cases: views $(VIEWS_WORK)/func_model.sdc
	$(call views_case,lef_missing_pin,LEF pins against netlist ports)
	$(call views_case,lef_size,LEF size)
	$(call views_case,supply_on_m8,supply pins)
	$(call views_case,obstruction_m9,LEF obstructions on every metal)
	$(call views_case,fast_from_slow,fast worst clock-to-output)
	$(call views_case,several_corners,fast worst clock-to-output)
	$(call views_case,liberty_no_clock,Liberty typical: clock pins)
	$(call views_case,sdc_unknown_port,SDC func)
	$(call views_case,spef_missing,views present)
