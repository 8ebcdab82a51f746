# CLOCK TREE AND POWER MEASUREMENT
CLOCK_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CLOCK_DB ?= build/flow/fix.odb
CLOCK_SPEF ?= build/signoff/ackee_mdp/parasitics
CLOCK_OUT ?= build/clock
CLOCK_THREADS ?= 4
POWER_RUN ?= build/signoff/ackee_mdp
OPENROAD_EXE ?= openroad

# One session a corner, because latencies of mixed corners are not comparable.
clock_session = cd $(CLOCK_PROJECT) && CORNER=$(1) CLOCK_DB=$(abspath $(CLOCK_DB)) \
  CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) CLOCK_OUT=$(abspath $(CLOCK_OUT)) \
  CLOCK_THREADS=$(CLOCK_THREADS) $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(CLOCK_THREADS) \
  flow/scripts/clock_report.tcl > $(abspath $(CLOCK_OUT))/clock_$(1).log 2>&1 \
  || { grep '^clock-report: FAIL' $(abspath $(CLOCK_OUT))/clock_$(1).log || tail -5 $(abspath $(CLOCK_OUT))/clock_$(1).log; exit 1; }

.PHONY: clock-report power-groups
clock-report:
	@mkdir -p $(CLOCK_OUT)
	rm -f $(CLOCK_OUT)/clock_SS.txt $(CLOCK_OUT)/clock_FF.txt
	$(call clock_session,SS)
	$(call clock_session,FF)
	@cat $(CLOCK_OUT)/clock_SS.txt $(CLOCK_OUT)/clock_FF.txt

power-groups:
	python3 scripts/power_groups.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/report.json

# OFFSET LIST
# The clock tree step writes the registers that it clocks early, and the three
# sign-off configurations include the committed copy, which must equal the
# list of the database being signed off.
OFFSETS_BUILT ?= build/flow/clock_offsets.toml
OFFSETS_COMMITTED := signoff/ackee_mdp.offsets.toml
OFFSETS_CASE := build/checks/offsets_case.toml

.PHONY: offsets-commit check-offsets check-offsets-case
offsets-commit:
	cp $(OFFSETS_BUILT) $(OFFSETS_COMMITTED)

check-offsets:
	@test -f $(OFFSETS_BUILT) || { echo "check-offsets: FAIL, no list at $(OFFSETS_BUILT)"; exit 1; }
	@test -f $(OFFSETS_COMMITTED) || { echo "check-offsets: FAIL, no list at $(OFFSETS_COMMITTED)"; exit 1; }
	@if ! cmp -s $(OFFSETS_BUILT) $(OFFSETS_COMMITTED); then \
	  echo "check-offsets: FAIL, $(OFFSETS_COMMITTED) differs from $(OFFSETS_BUILT)"; \
	  diff $(OFFSETS_COMMITTED) $(OFFSETS_BUILT) | head -5; exit 1; fi
	@echo "check-offsets: PASS, $$(grep -c '^  "' $(OFFSETS_COMMITTED)) registers listed as the clock tree step wrote them"

# A list with its last register left out must fail.
check-offsets-case:
	@mkdir -p $(dir $(OFFSETS_CASE))
	@awk '/^  "/ { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }' \
	  $(OFFSETS_COMMITTED) > $(OFFSETS_CASE)
	@if $(MAKE) --no-print-directory check-offsets OFFSETS_BUILT=$(OFFSETS_CASE) > $(OFFSETS_CASE).log 2>&1; then \
	  echo "check-offsets-case: the check passed a list with a register left out"; exit 1; fi
	@echo "check-offsets-case: $$(grep FAIL $(OFFSETS_CASE).log)"
