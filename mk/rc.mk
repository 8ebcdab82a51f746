# PARASITICS CORRELATION
# make rc-correlation compares the flow's parasitics of a routed database with
# the sign-off extraction of that same database. RC_SPEF must come from RC_DB.
RC_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RC_DB ?= $(RC_PROJECT)/build/flow/fix.odb
RC_SPEF ?= $(RC_PROJECT)/build/signoff/fix-input/parasitics/SS.spef
RC_OUT ?= $(RC_PROJECT)/build/rc
RC_THREADS ?= 2
RC_PLATFORM = $(FLOW_HOME)/platforms/asap7
RC_PYTHON ?= $(or $(PYTHON_EXE),python3)

RC_ORFS = $(MAKE) -j1 --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(RC_PROJECT)/flow/config.mk \
  PROJECT_DIR=$(RC_PROJECT) WORK_HOME=$(RC_OUT)/orfs FLOW_VARIANT=base
rc_setting = $(shell MAKEFLAGS= $(RC_ORFS) print-$(1) | sed 's/^[A-Z_]*: //')

rc_session = cd $(RC_OUT) && RC_DB=$(abspath $(RC_DB)) RC_OUT=$(RC_OUT) RC_THREADS=$(RC_THREADS) \
  RC_NAME=$(1) RC_SOURCE=$(2) RC_SETTINGS=$(3) RC_SPEF=$(abspath $(RC_SPEF)) RC_RULES=$(RC_PLATFORM)/rcx_patterns.rules \
  RC_LIBERTY="$$libraries" RC_SDC=$(RC_PROJECT)/flow/constraints/func.sdc RC_NETS=$(RC_OUT)/nets.txt \
  $(OPENROAD_EXE) -no_init -no_splash -exit $(RC_PROJECT)/flow/scripts/rc_correlation.tcl > $(1).log 2>&1 \
  || { grep -v STA-1212 $(1).log | tail -20; echo "rc-correlation: the $(1) session failed"; exit 1; }

.PHONY: rc-correlation
rc-correlation:
	@test -f $(RC_DB) || { echo "rc-correlation: no database at $(RC_DB)"; exit 1; }
	@test -f $(RC_SPEF) || { echo "rc-correlation: no sign-off SPEF at $(RC_SPEF)"; exit 1; }
	@mkdir -p $(RC_OUT)
	rm -f $(RC_OUT)/*.sinks $(RC_OUT)/*.spef $(RC_OUT)/rc_correlation.txt

	# ROUTED WIRES AND SAMPLE
	$(call rc_session,layout,layout,none)
	$(RC_PYTHON) $(RC_PROJECT)/flow/scripts/rc_correlation.py --def $(RC_OUT)/layout.def --sample $(RC_OUT)/nets.txt

	# PARASITICS AND SINK TIMING, SLOW CORNER
	libraries="$(call rc_setting,SLOW_LIB_FILES)"; \
	test -n "$$libraries" || { echo "rc-correlation: no slow Liberty files"; exit 1; }; \
	$(call rc_session,signoff,signoff,none); \
	$(call rc_session,extract,extract,$(RC_PLATFORM)/setRC.tcl); \
	$(call rc_session,placement,placement,$(RC_PLATFORM)/setRC.tcl); \
	$(call rc_session,global_routing,global_routing,$(RC_PLATFORM)/setRC.tcl); \
	$(call rc_session,placement_rc,placement,$(RC_PROJECT)/flow/scripts/rc.tcl); \
	$(call rc_session,global_routing_rc,global_routing,$(RC_PROJECT)/flow/scripts/rc.tcl)

	# COMPARISON
	cd $(RC_OUT) && $(RC_PYTHON) $(RC_PROJECT)/flow/scripts/rc_correlation.py --def layout.def --sample nets.txt \
	  --spef signoff=$(abspath $(RC_SPEF)) extract=extract.spef placement=placement.spef \
	  global_routing=global_routing.spef placement_rc=placement_rc.spef global_routing_rc=global_routing_rc.spef \
	  --sinks signoff=signoff.sinks extract=extract.sinks placement=placement.sinks \
	  global_routing=global_routing.sinks placement_rc=placement_rc.sinks global_routing_rc=global_routing_rc.sinks \
	  --settings flow=$(RC_PLATFORM)/setRC.tcl rc=$(RC_PROJECT)/flow/scripts/rc.tcl \
	  --report rc_correlation.txt
