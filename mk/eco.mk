# LATE CHANGES
# Each change is built on its own copy of the frozen sources in build/ecoN/src,
# with its RTL patch and its testbench patch applied there.
ECO_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(ECO_PROJECT)/build
ECO_SOURCES := rtl model tb design.json
ECO_JOBS ?= 4

.PHONY: FORCE
FORCE:

# SOURCE COPIES
# The stamp holds the content hash of the frozen sources and of the patches,
# and is rewritten only when that hash changes, so the copy is made again after
# a change of content. Runs given as the fourth argument replace the bench's.
define eco_source
$(ECO_BUILD)/$(1)/$(2).hash: FORCE
	@mkdir -p $$(@D)
	@cd $(ECO_PROJECT) && find $(ECO_SOURCES) $(3) eco/relocate_design.py -type f | sort | xargs sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "eco: $(1) $(2) inputs changed"; fi

$(ECO_BUILD)/$(1)/$(2).done: $(ECO_BUILD)/$(1)/$(2).hash
	rm -rf $(ECO_BUILD)/$(1)/$(2) $$@
	mkdir -p $(ECO_BUILD)/$(1)/$(2)
	cd $(ECO_PROJECT) && cp -r $(ECO_SOURCES) $(ECO_BUILD)/$(1)/$(2)/
	for patch in $(3); do \
	  patch -p1 -d $(ECO_BUILD)/$(1)/$(2) --no-backup-if-mismatch < $(ECO_PROJECT)/$$$$patch || exit 1; \
	done
	cd $(ECO_PROJECT) && python3 eco/relocate_design.py $(ECO_BUILD)/$(1)/$(2)/design.json build/$(1)/$(2)/ $(4)
	touch $$@
endef

# CELL ESTIMATE
# The base and the changed copy are mapped to the LVT cells with the hierarchy
# kept, which holds the noise of ABC's mapping to the changed modules.
ECO_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(addprefix $(ECO_NLDM)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
  SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib)
eco_files = $(shell cd $(ECO_PROJECT) && python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

define eco_count
	cd $(ECO_PROJECT) && TMPDIR=$(ECO_BUILD)/$(1)/count/tmp ECO_COUNT_LIB=$(ECO_BUILD)/$(1)/count/lib \
	  ECO_COUNT_FILES="$$(call eco_files,$(2))" ECO_COUNT_OUT=$(ECO_BUILD)/$(1)/count/$(3).stat \
	  yosys -q -l $(ECO_BUILD)/$(1)/count/$(3).log -c eco/cell_count.tcl > /dev/null
endef

define eco_cells
	rm -rf $(ECO_BUILD)/$(1)/count
	mkdir -p $(ECO_BUILD)/$(1)/count/lib $(ECO_BUILD)/$(1)/count/tmp
	for lib in $(ECO_LIBERTY); do \
	  zcat -f $$$$lib > $(ECO_BUILD)/$(1)/count/lib/$$$$(basename $$$$lib .gz) || exit 1; \
	done
	$(call eco_count,$(1),design.json,base)
	$(call eco_count,$(1),build/$(1)/src/design.json,$(1))
	@set -- $$$$(for stat in base $(1); do \
	  awk '/design hierarchy/ {found = 1} found && /ackee_mdp$$$$/ {print $$$$1; exit}' $(ECO_BUILD)/$(1)/count/$$$$stat.stat; \
	done); \
	test $$$$# -eq 2 || { echo "$(1)-cells: no cell count in the yosys reports"; exit 1; }; \
	echo "$(1): $$$$1 cells in the base, $$$$2 with the change, $$$$(($$$$2 - $$$$1)) added"
endef

# TARGETS
# ecoN-case runs the change's own testbench runs on the unchanged RTL, where
# every one of them must fail.
define eco_targets
$(eval $(call eco_source,$(1),src,eco/$(1)/rtl.patch eco/$(1)/bench.patch,))
$(eval $(call eco_source,$(1),case,eco/$(1)/bench.patch,$(2)))

.PHONY: $(1)-src $(1)-test $(1)-cells $(1)-case
$(1)-src: $(ECO_BUILD)/$(1)/src.done

$(1)-test: $(1)-src
	cd $(ECO_PROJECT) && signoff run signoff/ackee_mdp_$(1).toml -j $(ECO_JOBS) \
	  --only lock,design,bench,coverage,mutants --out build/signoff/$(1)-test

$(1)-cells: $(1)-src
	$(call eco_cells,$(1))

$(1)-case: $(ECO_BUILD)/$(1)/case.done
	-cd $(ECO_PROJECT) && signoff run signoff/ackee_mdp_$(1).toml -D source=case -j $(ECO_JOBS) \
	  --only design,bench --out build/signoff/$(1)-case
	cd $(ECO_PROJECT) && python3 eco/failed_runs.py build/signoff/$(1)-case/report.json $(2)
endef

ECO1_RUNS := "+test=writeback_hold"

$(eval $(call eco_targets,eco1,$(ECO1_RUNS)))
