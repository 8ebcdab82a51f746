# Ackee-MDP block

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/ackee_mdp.toml
SIGNOFF_JOBS ?= 8

include $(wildcard mk/*.mk)

.PHONY: help test ci early signoff

help:
	@echo "make test      sign-off groups lock, design and bench (what CI runs first)"
	@echo "make ci        test, the flow through global placement, early sign-off and the floorplan check"
	@echo "make model     the two protocol models (outside CI)"
	@echo "make signoff   every stage from a clean checkout to GDS, then the whole sign-off"

# FUNCTION

test:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test

# CONTINUOUS INTEGRATION

ci: test flow-ci early check-floorplan

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB)
