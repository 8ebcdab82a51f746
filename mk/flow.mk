# IMPLEMENTATION FLOW (ORFS, asap7)
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(FLOW_PROJECT)/build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/ackee_mdp/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/ackee_mdp/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/ackee_mdp/base
FLOW_CONFIG := $(FLOW_PROJECT)/flow/config.mk
FLOW_CORES ?= 8
OPENROAD_EXE ?= openroad

# RTL file list: design.json's "files" once it exists, else rtl/*.sv less the
# macro's simulation model. FLOW_RTL on the command line overrides both.
FLOW_RTL ?= $(shell cd $(FLOW_PROJECT) && if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else ls rtl/*.sv 2>/dev/null | grep -v -e fakeregfile -e _model; fi)
FLOW_RTL_FILES = $(foreach file,$(FLOW_RTL),$(abspath $(if $(filter /%,$(file)),$(file),$(FLOW_PROJECT)/$(file))))

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Synthesis maps to LVT alone. RVT and SLVT are left to timing repair, so that
# every SLVT cell is one that a path asked for.
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# -j1: the stages named on one command line run in order, even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) PROJECT_DIR=$(FLOW_PROJECT) WORK_HOME=$(FLOW_BUILD) \
  FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) \
  VERILOG_FILES="$(FLOW_RTL_FILES)" DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_SCRIPT_DIR := $(FLOW_PROJECT)/flow/scripts
FLOW_SDC := $(FLOW_PROJECT)/flow/constraints/func.sdc

# STAGE INPUT STAMPS
# A stamp holds the content hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage is redone on a change of content, never of date.
.PHONY: FORCE
FORCE:

# The third argument is the stamp of the stage before, which must exist first.
define flow_stamp
$(FLOW_STAMPS)/$(1).hash: FORCE $(3)
	@mkdir -p $$(@D)
	@{ cd $(FLOW_PROJECT) && sha256sum $$(sort $(2)) && echo '$(FLOW_SYNTH_DONT_USE)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

$(eval $(call flow_stamp,synth,$(FLOW_RTL_FILES) $(FLOW_CONFIG) $(FLOW_SDC) \
  $(addprefix $(FLOW_SCRIPT_DIR)/,synth.tcl scan.tcl)))
$(eval $(call flow_stamp,floorplan,$(FLOW_STAMPS)/synth.hash $(FLOW_PROJECT)/flow/pin_order.txt \
  $(addprefix $(FLOW_SCRIPT_DIR)/,setup.tcl outline.tcl pins.tcl floorplan.tcl pdn.tcl),$(FLOW_STAMPS)/synth.hash))
$(eval $(call flow_stamp,global_place,$(FLOW_STAMPS)/floorplan.hash \
  $(addprefix $(FLOW_SCRIPT_DIR)/,placement.tcl stitch.tcl reset_tree.tcl setup.tcl),$(FLOW_STAMPS)/floorplan.hash))
$(eval $(call flow_stamp,place,$(FLOW_STAMPS)/global_place.hash $(FLOW_SCRIPT_DIR)/detail_place.tcl,$(FLOW_STAMPS)/global_place.hash))
$(eval $(call flow_stamp,cts,$(FLOW_STAMPS)/place.hash \
  $(addprefix $(FLOW_SCRIPT_DIR)/,setup.tcl cts.tcl post_cts.tcl clock_balance.tcl scan_order.tcl),$(FLOW_STAMPS)/place.hash))
$(eval $(call flow_stamp,route,$(FLOW_STAMPS)/cts.hash $(FLOW_SCRIPT_DIR)/route.tcl,$(FLOW_STAMPS)/cts.hash))
$(eval $(call flow_stamp,final,$(FLOW_STAMPS)/route.hash $(FLOW_SCRIPT_DIR)/final.tcl,$(FLOW_STAMPS)/route.hash))
$(eval $(call flow_stamp,fix1,$(FLOW_STAMPS)/final.hash $(addprefix $(FLOW_SCRIPT_DIR)/,fix.tcl eco_route.tcl clock_slew.tcl),$(FLOW_STAMPS)/final.hash))
$(eval $(call flow_stamp,fix,$(FLOW_STAMPS)/fix1.hash $(addprefix $(FLOW_SCRIPT_DIR)/,fix.tcl eco_route.tcl clock_slew.tcl),$(FLOW_STAMPS)/fix1.hash))

# STAGES
$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth.hash
	@test -n "$(FLOW_RTL_FILES)" || { echo "flow: no RTL files (rtl/ackee_mdp.sv or design.json)"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) synth DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)"
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

$(FLOW_BUILD)/floorplan.odb: $(FLOW_STAMPS)/floorplan.hash $(FLOW_BUILD)/synth.v
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

$(FLOW_BUILD)/global_place.odb: $(FLOW_STAMPS)/global_place.hash $(FLOW_BUILD)/floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $@

$(FLOW_BUILD)/place.odb: $(FLOW_STAMPS)/place.hash $(FLOW_BUILD)/global_place.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

$(FLOW_BUILD)/cts.odb: $(FLOW_STAMPS)/cts.hash $(FLOW_BUILD)/place.odb
	$(ORFS) do-cts
	cp $(FLOW_RESULTS)/4_cts_offsets.toml $(FLOW_BUILD)/clock_offsets.toml
	cp $(FLOW_RESULTS)/4_cts.odb $@

# The detailed router fails only on unrouted nets, so its final report is
# checked here and any violation left in it stops the stage.
route_drc = tclsh $(FLOW_SCRIPT_DIR)/route_drc.tcl $(1)

$(FLOW_BUILD)/route.odb: $(FLOW_STAMPS)/route.hash $(FLOW_BUILD)/cts.odb
	$(ORFS) do-route
	$(call route_drc,$(FLOW_REPORTS)/5_route_drc.rpt)
	cp $(FLOW_RESULTS)/5_route.odb $@

$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/final.hash $(FLOW_BUILD)/route.odb
	$(ORFS) do-finish do-gds
	cp $(FLOW_RESULTS)/6_final.odb $@
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds

# LAST VIOLATIONS
# fix.tcl repairs the routed database with the sign-off extraction's
# parasitics of it, and writes the fill database of the fix variant, from
# which the flow makes the final report and the GDS.
#
# It runs twice. The first round (fix1.odb) repairs the routed database; its
# router pass moves some endpoints that it did not touch by a few ps (flow-15's
# first round: u_slice_7.u_arbiter.writeback_addr[4] SI from above 12 ps to
# +9.0 ps at FF, where sign-off's goal is 10 ps). The second round reads
# sign-off's extraction of the first round's result and repairs, with the same
# trigger and margin, only what that route took, which is a few endpoints and
# a short router pass. A round with nothing to repair takes its input over
# unchanged.
FLOW_FIX_RESULTS := $(FLOW_BUILD)/results/asap7/ackee_mdp/fix
FLOW_FIX_SIGNOFF := $(FLOW_PROJECT)/build/signoff/fix-input
FLOW_FIX2_RESULTS := $(FLOW_BUILD)/results/asap7/ackee_mdp/fix2
FLOW_FIX2_SIGNOFF := $(FLOW_PROJECT)/build/signoff/fix2-input

$(FLOW_BUILD)/fix1.odb: $(FLOW_STAMPS)/fix1.hash $(FLOW_BUILD)/final.odb
	rm -rf $(FLOW_FIX_RESULTS)
	cd $(FLOW_PROJECT) && signoff run signoff/ackee_mdp.toml -D stage=final -j $(FLOW_CORES) --only parasitics --out $(FLOW_FIX_SIGNOFF)
	ACKEE_CLOCK_SLEW_DB=$(FLOW_BUILD)/final.odb ACKEE_CLOCK_SLEW_SPEF=$(FLOW_FIX_SIGNOFF)/parasitics/TT.spef \
	ACKEE_CLOCK_SLEW_LIST=$(FLOW_BUILD)/fix1_clock_swaps.txt \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/clock_slew.tcl RUN_LOG_NAME_STEM=7_clock_slew
	ACKEE_FIX_RESULTS=$(FLOW_FIX_RESULTS) ACKEE_FIX_SPEF=$(FLOW_FIX_SIGNOFF)/parasitics \
	ACKEE_FIX_CLOCK_LIST=$(FLOW_BUILD)/fix1_clock_swaps.txt \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/fix.tcl RUN_LOG_NAME_STEM=7_fix
	if [ -f $(FLOW_FIX_RESULTS)/unchanged ]; then \
	  cp $(FLOW_BUILD)/final.odb $@ && cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/fix1.gds; \
	else \
	  cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_FIX_RESULTS)/6_1_fill.sdc && \
	  $(ORFS) FLOW_VARIANT=fix do-6_report do-gds && \
	  cp $(FLOW_FIX_RESULTS)/6_final.odb $@ && cp $(FLOW_FIX_RESULTS)/6_final.gds $(FLOW_BUILD)/fix1.gds; \
	fi

# The second round loads the fix variant's 6_final.odb, so a first round that
# changed nothing leaves nothing for it either: its extraction would be the
# first round's.
$(FLOW_BUILD)/fix.odb: $(FLOW_STAMPS)/fix.hash $(FLOW_BUILD)/fix1.odb
	rm -rf $(FLOW_FIX2_RESULTS)
	if [ -f $(FLOW_FIX_RESULTS)/unchanged ]; then \
	  cp $(FLOW_BUILD)/fix1.odb $@ && cp $(FLOW_BUILD)/fix1.gds $(FLOW_BUILD)/fix.gds; \
	else \
	  cd $(FLOW_PROJECT) && signoff run signoff/ackee_mdp.toml -D stage=fix1 -j $(FLOW_CORES) --only parasitics --out $(FLOW_FIX2_SIGNOFF) && \
	  cp $(FLOW_FIX_RESULTS)/6_1_fill.sdc $(FLOW_FIX_RESULTS)/6_final.sdc && \
	  ACKEE_CLOCK_SLEW_DB=$(FLOW_BUILD)/fix1.odb ACKEE_CLOCK_SLEW_SPEF=$(FLOW_FIX2_SIGNOFF)/parasitics/TT.spef \
	  ACKEE_CLOCK_SLEW_LIST=$(FLOW_BUILD)/fix_clock_swaps.txt \
	    $(ORFS) FLOW_VARIANT=fix run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/clock_slew.tcl RUN_LOG_NAME_STEM=7_clock_slew2 && \
	  ACKEE_FIX_RESULTS=$(FLOW_FIX2_RESULTS) ACKEE_FIX_SPEF=$(FLOW_FIX2_SIGNOFF)/parasitics \
	  ACKEE_FIX_CLOCK_LIST=$(FLOW_BUILD)/fix_clock_swaps.txt \
	    $(ORFS) FLOW_VARIANT=fix run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/fix.tcl RUN_LOG_NAME_STEM=7_fix2 && \
	  if [ -f $(FLOW_FIX2_RESULTS)/unchanged ]; then \
	    cp $(FLOW_BUILD)/fix1.odb $@ && cp $(FLOW_BUILD)/fix1.gds $(FLOW_BUILD)/fix.gds; \
	  else \
	    cp $(FLOW_FIX_RESULTS)/6_1_fill.sdc $(FLOW_FIX2_RESULTS)/6_1_fill.sdc && \
	    $(ORFS) FLOW_VARIANT=fix2 do-6_report do-gds && \
	    cp $(FLOW_FIX2_RESULTS)/6_final.odb $@ && cp $(FLOW_FIX2_RESULTS)/6_final.gds $(FLOW_BUILD)/fix.gds; \
	  fi; \
	fi

.PHONY: synth floorplan global_place place cts route final fix1 fix
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
final: $(FLOW_BUILD)/final.odb
fix1: $(FLOW_BUILD)/fix1.odb
fix: $(FLOW_BUILD)/fix.odb

# CI: THROUGH GLOBAL PLACEMENT
# flow-check fails on a constraint that matches nothing (an STA-0xxx "not found"
# warning in any log), an unconstrained endpoint in either mode, an illegal
# macro or an unconnected supply.
FLOW_CHECK_DB ?= $(FLOW_BUILD)/global_place.odb
PLACED_ODB ?= $(FLOW_BUILD)/place.odb

.PHONY: flow-ci flow-check check-floorplan check-floorplan-cases
flow-ci: global_place
	FLOW_CHECK_GLOBAL=1 $(MAKE) --no-print-directory -f $(FLOW_PROJECT)/mk/flow.mk flow-check \
	  FLOW_CHECK_DB=$(FLOW_BUILD)/global_place.odb

flow-check:
	FLOW_CHECK_DB=$(FLOW_CHECK_DB) FLOW_CHECK_MODE=func $(ORFS) run \
	  RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/check_design.tcl RUN_LOG_NAME_STEM=check_func
	FLOW_CHECK_DB=$(FLOW_CHECK_DB) FLOW_CHECK_MODE=shift $(ORFS) run \
	  RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/check_design.tcl RUN_LOG_NAME_STEM=check_shift
	@if grep -H -E 'STA-0[0-9]+.*not found' $(FLOW_LOGS)/*.log; then \
	  echo "flow-check: a constraint matches nothing"; exit 1; fi

# FLOORPLAN AND SCAN TARGETS
# The check runs on the placed database, and must fail on every database that
# a case in tests/cases/floorplan spoils.
floorplan_check = cd $(FLOW_PROJECT) && FLOW_CHECK_DB=$(1) PROJECT_DIR=$(FLOW_PROJECT) \
  $(OPENROAD_EXE) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

check-floorplan: $(PLACED_ODB)
	$(call floorplan_check,$(PLACED_ODB))
	$(MAKE) --no-print-directory -f $(FLOW_PROJECT)/mk/flow.mk check-floorplan-cases

check-floorplan-cases: $(PLACED_ODB)
	@for case in $(FLOW_PROJECT)/tests/cases/floorplan/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  log=$(FLOW_BUILD)/case_$$name.log; \
	  ( cd $(FLOW_PROJECT) && FLOW_CHECK_DB=$(PLACED_ODB) FLOW_CASE_DB=$(FLOW_BUILD)/case_$$name.odb \
	    $(OPENROAD_EXE) -no_init -no_splash -exit $$case ) > $$log 2>&1 \
	    || { echo "$$name: could not spoil the database (see $$log)"; exit 1; }; \
	  if ( $(call floorplan_check,$(FLOW_BUILD)/case_$$name.odb) ) >> $$log 2>&1; then \
	    echo "$$name: the check passed a spoiled database"; exit 1; fi; \
	  grep -E '^FAIL|passed, ' $$log | sed "s/^/$$name: /"; \
	done

# ROUTER REPORT CASES
# The check must fail on a report with violations and on a missing report, and
# pass an empty one.
ROUTE_CASES := $(FLOW_PROJECT)/tests/cases/route
route_drc_case = out=$$($(call route_drc,$(1))); status=$$?; echo "$$out"; \
  if [ $$status -ne $(2) ] || ! echo "$$out" | grep -q '$(3)'; then \
    echo "route-drc-cases: $(notdir $(1)) gave status $$status, where status $(2) and '$(3)' are expected"; exit 1; fi

.PHONY: route-drc-cases
route-drc-cases:
	@$(call route_drc_case,$(ROUTE_CASES)/violations.rpt,1,: 3 violations left)
	@$(call route_drc_case,$(ROUTE_CASES)/missing.rpt,1,no readable report)
	@$(call route_drc_case,$(ROUTE_CASES)/empty.rpt,0,no violations)

# ECO ROUTE: THE WHOLE-DIE BRANCH
# make -j2 eco-route-whole-case runs eco_route on a routed database with the
# router's first two reports made up (tests/cases/route/eco_route_whole.tcl):
# 3 and 3 violations must send the whole die to the router again and route it
# clean, and 3 then 2 must not, so that case must fail the same checks. Outside
# CI: the first case is a whole-die detailed route (about 40 minutes, 20 GB).
ECO_ROUTE_CASE_DB ?= $(FLOW_BUILD)/fix.odb
ECO_ROUTE_CASE_OUT ?= $(FLOW_PROJECT)/build/eco-route-case
ECO_ROUTE_CASE_THREADS ?= 6
ECO_ROUTE_CASE_REPORTS_same := $(ROUTE_CASES)/violations.rpt $(ROUTE_CASES)/violations.rpt
ECO_ROUTE_CASE_REPORTS_fewer := $(ROUTE_CASES)/violations.rpt $(ROUTE_CASES)/fewer.rpt
ECO_ROUTE_CASE_EXPECT_same := 0
ECO_ROUTE_CASE_EXPECT_fewer := 1

.PHONY: eco-route-whole-case eco-route-case-same eco-route-case-fewer
eco-route-whole-case: eco-route-case-same eco-route-case-fewer

eco-route-case-same eco-route-case-fewer: eco-route-case-%:
	@test -f $(ECO_ROUTE_CASE_DB) || { echo "eco-route-case: no database at $(ECO_ROUTE_CASE_DB)"; exit 1; }
	@rm -rf $(ECO_ROUTE_CASE_OUT)/$* && mkdir -p $(ECO_ROUTE_CASE_OUT)/$*
	@ACKEE_CASE_DB=$(abspath $(ECO_ROUTE_CASE_DB)) ACKEE_CASE_REPORTS="$(ECO_ROUTE_CASE_REPORTS_$*)" \
	ACKEE_CASE_OUT=$(ECO_ROUTE_CASE_OUT)/$* \
	  $(ORFS) WORK_HOME=$(ECO_ROUTE_CASE_OUT)/$*/orfs NUM_CORES=$(ECO_ROUTE_CASE_THREADS) run \
	  RUN_SCRIPT=$(ROUTE_CASES)/eco_route_whole.tcl RUN_LOG_NAME_STEM=eco_route_case \
	  > $(ECO_ROUTE_CASE_OUT)/$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^case: [0-9]+ failed|^eco_route: ' $(ECO_ROUTE_CASE_OUT)/$*.log | sed 's/^/$*: /'; \
	if ! grep -q '^case: [0-9]* failed' $(ECO_ROUTE_CASE_OUT)/$*.log; then \
	  echo "eco-route-case $*: the case did not finish (status $$status, see $(ECO_ROUTE_CASE_OUT)/$*.log)"; exit 1; fi; \
	if [ $$status -eq 0 ]; then result=0; else result=1; fi; \
	if [ $$result -ne $(ECO_ROUTE_CASE_EXPECT_$*) ]; then \
	  echo "eco-route-case $*: status $$status, where $(if $(filter 0,$(ECO_ROUTE_CASE_EXPECT_$*)),a pass,a failure) is expected"; exit 1; fi; \
	echo "eco-route-case $*: $(if $(filter 0,$(ECO_ROUTE_CASE_EXPECT_$*)),passed,failed) as expected"

# STAGE REPORT
# make flow-report-global_place (or place, cts): timing at both corners, cells
# and Vt mix in build/flow/logs/.../report_STAGE.log, then global-route
# congestion in build/flow/congestion_STAGE.log.
flow-report-%: FORCE
	FLOW_CHECK_DB=$(FLOW_BUILD)/$*.odb $(if $(filter cts route final,$*),FLOW_REPORT_TREE=1) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/report_stage.tcl RUN_LOG_NAME_STEM=report_$*
	cd $(FLOW_PROJECT) && FLOW_CHECK_DB=$(FLOW_BUILD)/$*.odb FLOW_CONGESTION_REPORT=$(FLOW_BUILD)/congestion_$*.rpt \
	  $(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit flow/scripts/congestion.tcl > $(FLOW_BUILD)/congestion_$*.log
	@sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_BUILD)/congestion_$*.log

# LAYOUT PICTURE
# make flow-picture-global_place writes build/flow/global_place.png: macros,
# flops, other cells, clock cells, blockages and pins.
flow-picture-%: FORCE
	cd $(FLOW_PROJECT) && FLOW_CHECK_DB=$(FLOW_BUILD)/$*.odb FLOW_PICTURE_BOXES=$(FLOW_BUILD)/$*.boxes \
	  $(OPENROAD_EXE) -no_init -no_splash -exit flow/scripts/picture.tcl > /dev/null
	klayout -zz -r $(FLOW_SCRIPT_DIR)/picture.py -rd boxes=$(FLOW_BUILD)/$*.boxes -rd image=$(FLOW_BUILD)/$*.png

# CONGESTION MAP
# make flow-congestion-cts writes build/flow/cts_congestion.png: the routing
# usage of each GCell after a fresh global route, with the macros outlined.
# The route takes four threads, so that it can run beside a flow run.
flow-congestion-%: FORCE
	rm -f $(FLOW_BUILD)/$*_congestion.txt $(FLOW_BUILD)/$*_congestion.png
	FLOW_CHECK_DB=$(FLOW_BUILD)/$*.odb FLOW_CONGESTION_MAP=$(FLOW_BUILD)/$*_congestion.txt \
	  $(ORFS) run NUM_CORES=4 RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/congestion_map.tcl RUN_LOG_NAME_STEM=$*_congestion > /dev/null \
	  || { tail -3 $(FLOW_LOGS)/$*_congestion.log; exit 1; }
	klayout -zz -r $(FLOW_SCRIPT_DIR)/congestion_map.py -rd dump=$(FLOW_BUILD)/$*_congestion.txt \
	  -rd image=$(FLOW_BUILD)/$*_congestion.png

# HOLD ENDPOINTS
# make flow-hold-route (or final, fix) lists the endpoints under 30 ps of hold
# at FF in build/flow/hold_STAGE.txt; HOLD_SPEF names a folder with SS.spef and
# FF.spef to use in place of the global-route estimate.
flow-hold-%: FORCE
	FLOW_CHECK_DB=$(FLOW_BUILD)/$*.odb HOLD_REPORT=$(FLOW_BUILD)/hold_$*$(if $(HOLD_SPEF),_spef).txt HOLD_LIMIT=30 \
	  $(if $(HOLD_SPEF),HOLD_SPEF=$(HOLD_SPEF)) \
	  $(ORFS) run NUM_CORES=4 RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/hold_endpoints.tcl RUN_LOG_NAME_STEM=hold_$*
	@awk '{n[$$3]++} END {for (c in n) print c, n[c]}' $(FLOW_BUILD)/hold_$*$(if $(HOLD_SPEF),_spef).txt
