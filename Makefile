# Ackee-MDP block

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/ackee_mdp.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

include $(wildcard mk/*.mk)

.PHONY: help test ci early signoff

help:
	@echo "make test           sign-off groups lock, design, bench, coverage and mutants"
	@echo "make ci             test, both late changes' lock, design and bench groups, the flow through"
	@echo "                    placement, its checks and early sign-off (what CI runs)"
	@echo "make synth ... final  the implementation flow, stage by stage"
	@echo "make xcheck         four-state reset simulation of the RTL and a netlist"
	@echo "make scan-shift     scan shift simulation through every chain"
	@echo "make check-targets  targets that the sign-off command does not measure"
	@echo "make model          the two protocol models (outside CI)"
	@echo "make signoff        every stage to GDS and both late changes, then the whole sign-off and the"
	@echo "                    project's own checks on each revision (signoff-base, signoff-eco1, signoff-eco2: one)"
	@echo "                    (SIGNOFF_FLAGS=--record renews runs/signoff.csv; make -j2 signoff overlaps the revisions)"
	@echo "make views          hand-off views of a revision (REVISION=base, eco1 or eco2) in build/views/REVISION"
	@echo "make check-views    checks of those views (check-views-cases: the spoiled views it must fail on);"
	@echo "                    views-commit copies the small ones to views/REVISION"

# FUNCTION

test:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test

# CONTINUOUS INTEGRATION

ci: test eco1-ci eco2-ci liberty-order-case check-offsets-case flow-ci early check-floorplan route-drc-cases

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB)

# SIGN-OFF
# The base revision, then each late change laid out on the base database.
# The revision's views are built first, because sign-off compares the
# committed ones with them. Every check runs even when an earlier one fails,
# and the target fails if any did.
signoff_checks = \
	$(MAKE) --no-print-directory views REVISION=$(3) || status=1; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(2) XCHECK_OUT=$(CHECKS_BUILD)/xcheck-$(3) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(2) SCAN_OUT=$(CHECKS_BUILD)/scan-$(3) || status=1; \
	$(MAKE) --no-print-directory check-targets CHECK_DB=$(2) CHECK_OUT=$(CHECKS_BUILD)/targets-$(3) || status=1; \
	$(MAKE) --no-print-directory check-offsets || status=1;

# The three revisions are separate goals of a sub-make with -k, so that each is
# judged even when another fails. With -j2, the base's sign-off and ECO 1's
# layout run side by side once the base is built, then ECO 2's layout; at most
# two detailed routes (about 20 GB each) run at once.
signoff:
	$(MAKE) --no-print-directory -k signoff-base signoff-eco1 signoff-eco2

.PHONY: signoff-base signoff-eco1 signoff-eco2
signoff-base: fix $(CHECKS_CELLS)
	status=0; $(call signoff_checks,ackee_mdp,$(FLOW_BUILD)/fix.odb,base) exit $$status

signoff-eco1 signoff-eco2: signoff-%: % $(CHECKS_CELLS)
	status=0; $(call signoff_checks,ackee_mdp_$*,$(ECO_BUILD)/$*/final.odb,$*) exit $$status
