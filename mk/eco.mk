# LATE CHANGES
# Each change is built on its own copy of the frozen sources in build/ecoN/src,
# with its RTL patch and its testbench patch applied there.
ECO_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(ECO_PROJECT)/build
ECO_SOURCES := rtl model tb design.json
ECO_JOBS ?= 4
# Setup slack (ps) at SS that a pin must keep with its hold cells in. The pin
# is timed again after each cell (eco_hold_buffers in eco/eco_lib.tcl), so the
# cell's own SS delay is measured, not allowed for. The guard is the goal of
# 20 ps and 5 ps for the cell's two short nets, which are timed without wire.
# Measured on the 1.1 base, a BUFx2 cost 22 to 34 ps of setup at SS and a
# BUFx2 turned into an HB2 about 51 ps. The old guard of 60 ps before the
# buffer went in covered a BUFx2 only.
ECO_HOLD_SETUP_GUARD := 25
# Hold (ps) at FF to which every short pin of a change is raised first, worst
# first whatever its kind, before any pin is raised to the 22 ps margin. It is
# the base's own margin on the routed database. On release 1.2's base, ECO 1's
# cap ran out on its new pins at the margin and left four rewired D pins
# (u_slice_*.u_read_*.full_p2, on loaded leaves) between -0.4 and +7.7 ps.
ECO_HOLD_FLOOR := 12
OPENROAD_EXE ?= openroad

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

# SYNTHESIS
# A quick yosys mapping to the LVT cells, apart from the flow. The base and the
# changed copy are mapped with the hierarchy kept to estimate the cells that a
# change adds. A flat netlist, linked in OpenROAD, lets the crossings check run
# before the layout of a change exists.
ECO_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(addprefix $(ECO_NLDM)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
  SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib)
eco_files = $(shell cd $(ECO_PROJECT) && python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

define eco_yosys
	mkdir -p $(ECO_BUILD)/$(1)/synthesis
	cd $(ECO_PROJECT) && ECO_LIB=$(ECO_BUILD)/$(1)/lib \
	  ECO_FILES="$$(call eco_files,$(2))" $(3) \
	  scripts/yosys_short_tmp.sh -q -l $(ECO_BUILD)/$(1)/synthesis/$(4).log -c eco/synthesis.tcl > /dev/null
endef

define eco_cells
	rm -rf $(ECO_BUILD)/$(1)/synthesis
	$(call eco_yosys,$(1),design.json,ECO_STAT=$(ECO_BUILD)/$(1)/synthesis/base.stat,base)
	$(call eco_yosys,$(1),build/$(1)/src/design.json,ECO_STAT=$(ECO_BUILD)/$(1)/synthesis/$(1).stat,$(1))
	@set -- $$$$(for stat in base $(1); do \
	  awk '/design hierarchy/ {found = 1} found && /ackee_mdp$$$$/ {print $$$$1; exit}' $(ECO_BUILD)/$(1)/synthesis/$$$$stat.stat; \
	done); \
	test $$$$# -eq 2 || { echo "$(1)-cells: no cell count in the yosys reports"; exit 1; }; \
	echo "$(1): $$$$1 cells in the base, $$$$2 with the change, $$$$(($$$$2 - $$$$1)) added"
endef

define eco_netlist
	rm -rf $(ECO_BUILD)/$(1)/synthesis $(ECO_BUILD)/$(1)/$(2).odb
	$(call eco_yosys,$(1),build/$(1)/$(2)/design.json,ECO_NETLIST=$(ECO_BUILD)/$(1)/synthesis/$(2).v,$(2))
	cd $(ECO_PROJECT) && ECO_LIB=$(ECO_BUILD)/$(1)/lib ECO_NETLIST=$(ECO_BUILD)/$(1)/synthesis/$(2).v \
	  ECO_DB=$(ECO_BUILD)/$(1)/$(2).odb $(OPENROAD_EXE) -no_init -no_splash -exit eco/netlist_db.tcl \
	  > $(ECO_BUILD)/$(1)/synthesis/$(2)_db.log
endef

# TARGETS
# ecoN-ci runs the change's lock, design and bench groups (what CI runs of it),
# ecoN-test adds coverage and mutants. ecoN-case runs the change's own testbench runs where every one of them must
# fail: on the unchanged RTL, and on the change with each patch of
# eco/ecoN/cases/ applied (the third argument names them).
define eco_targets
$(eval $(call eco_source,$(1),src,eco/$(1)/rtl.patch eco/$(1)/bench.patch,))
$(eval $(call eco_source,$(1),case,eco/$(1)/bench.patch,$(2)))
$(foreach case,$(3),$(eval $(call eco_source,$(1),$(case),eco/$(1)/rtl.patch eco/$(1)/bench.patch eco/$(1)/cases/$(case).patch,$(2))))

.PHONY: $(1)-src $(1)-ci $(1)-test $(1)-cells $(1)-crossings $(1)-case
$(1)-src: $(ECO_BUILD)/$(1)/src.done

$(ECO_BUILD)/$(1)/lib.done: $(ECO_LIBERTY)
	rm -rf $(ECO_BUILD)/$(1)/lib
	mkdir -p $(ECO_BUILD)/$(1)/lib
	for lib in $(ECO_LIBERTY); do zcat -f $$$$lib > $(ECO_BUILD)/$(1)/lib/$$$$(basename $$$$lib .gz) || exit 1; done
	touch $$@

$(1)-ci: $(1)-src
	cd $(ECO_PROJECT) && signoff run signoff/ackee_mdp_$(1).toml -j $(ECO_JOBS) \
	  --only lock,design,bench --out build/signoff/$(1)-ci

$(1)-test: $(1)-src
	cd $(ECO_PROJECT) && signoff run signoff/ackee_mdp_$(1).toml -j $(ECO_JOBS) \
	  --only lock,design,bench,coverage,mutants --out build/signoff/$(1)-test

$(1)-cells: $(1)-src $(ECO_BUILD)/$(1)/lib.done
	$(call eco_cells,$(1))

$(1)-crossings: $(1)-src $(ECO_BUILD)/$(1)/lib.done
	$(call eco_netlist,$(1),src)
	cd $(ECO_PROJECT) && signoff run signoff/ackee_mdp_$(1).toml -D database=src -j $(ECO_JOBS) \
	  --only crossings --out build/signoff/$(1)-crossings

$(1)-case: $(ECO_BUILD)/$(1)/case.done $(foreach case,$(3),$(ECO_BUILD)/$(1)/$(case).done)
	cd $(ECO_PROJECT) && for source in case $(3); do \
	  signoff run signoff/ackee_mdp_$(1).toml -D source=$$$$source -j $(ECO_JOBS) \
	    --only design,bench --out build/signoff/$(1)-$$$$source; \
	  python3 eco/failed_items.py build/signoff/$(1)-$$$$source/report.json bench $(2) || exit 1; \
	done
endef

ECO1_RUNS := "+test=writeback_hold"
ECO2_RUNS := "+test=stall_status"

$(eval $(call eco_targets,eco1,$(ECO1_RUNS),held_wait_read held_x0_read))
$(eval $(call eco_targets,eco2,$(ECO2_RUNS),toggle_clear))

# CROSSINGS ON A BAD INPUT
# With the clear acknowledge of the stall status taken into the fabric domain
# without its synchronizer, the crossings check must fail on the entry that
# lists it.
define eco_crossings_case
$(eval $(call eco_source,$(1),$(2),eco/$(1)/rtl.patch eco/$(1)/bench.patch eco/$(1)/cases/$(2).patch,))

.PHONY: $(1)-crossings-case
$(1)-crossings-case: $(ECO_BUILD)/$(1)/$(2).done $(ECO_BUILD)/$(1)/lib.done
	$(call eco_netlist,$(1),$(2))
	-cd $(ECO_PROJECT) && signoff run signoff/ackee_mdp_$(1).toml -D source=$(2) -D database=$(2) -j $(ECO_JOBS) \
	  --only crossings --out build/signoff/$(1)-$(2)
	cd $(ECO_PROJECT) && python3 eco/failed_items.py build/signoff/$(1)-$(2)/report.json crossings $(3)
endef

$(eval $(call eco_crossings_case,eco2,ack_unsynchronized,synchroniser/u_stall.clear_ack))

# The settings of this file that a layout reads go into its stamp, in place
# of the file, so that a change to a recipe alone builds nothing again.
ECO_LAYOUT_SETTINGS = guard $(ECO_HOLD_SETUP_GUARD) floor $(ECO_HOLD_FLOOR)

# BASE EXTRACTION
# The changes judge the hold of their new paths on sign-off's extraction of the
# base, which reads the base from build/flow/fix.odb.
define eco_base_extraction
	test "$(abspath $(1))" = "$(abspath $(ECO_PROJECT)/build/flow/fix.odb)" || \
	  { echo "$(2): the base extraction reads build/flow/fix.odb, not $(1)"; exit 1; }
	cd $(ECO_PROJECT) && signoff run signoff/ackee_mdp.toml -D stage=fix -j $(3) --only parasitics \
	  --out build/signoff/$(2)-base > /dev/null || { echo "$(2): the extraction of the base failed"; exit 1; }
endef

# LAYOUT OF ECO 2
# eco/eco2/layout.tcl edits the routed base database and routes the changed
# nets. Its result is the fill database of the eco2 variant, from which ORFS
# makes the final report, netlist and GDS. The stamp holds the content hash of
# the base database, the scripts and the patches, and waits for the base
# database, so that make -j builds the base first.
ECO2_BUILD := $(ECO_BUILD)/eco2
ECO2_BASE ?= $(ECO_PROJECT)/build/flow/fix.odb
ECO2_CORES ?= 6
ECO2_ORFS = $(ORFS) WORK_HOME=$(ECO2_BUILD)/orfs FLOW_VARIANT=eco2 NUM_CORES=$(ECO2_CORES)
ECO2_RESULTS := $(ECO2_BUILD)/orfs/results/asap7/ackee_mdp/eco2

$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/src.done $(ECO2_BUILD)/lib.done eco/synthesis.tcl
	mkdir -p $(ECO2_BUILD)/synth
	cd $(ECO_PROJECT) && ECO_LIB=$(ECO2_BUILD)/lib \
	  ECO_FILES="$(call eco_files,build/eco2/src/design.json)" ECO_NETLIST=$@.new \
	  scripts/yosys_short_tmp.sh -q -l $(ECO2_BUILD)/synth/synth.log -c eco/synthesis.tcl > /dev/null
	mv $@.new $@

$(ECO2_BUILD)/layout.hash: FORCE $(ECO2_BASE)
	@mkdir -p $(@D)
	@cd $(ECO_PROJECT) && { sha256sum $(ECO2_BASE) eco/eco2/layout.tcl eco/eco2/rtl.patch eco/eco2/bench.patch flow/config.mk \
	  eco/eco_lib.tcl eco/synthesis.tcl flow/scripts/setup.tcl flow/scripts/route.tcl flow/scripts/rc.tcl \
	  flow/scripts/eco_route.tcl flow/constraints/func.sdc; echo "$(ECO_LAYOUT_SETTINGS) threads $(ECO2_CORES)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: eco2 layout inputs changed"; fi

$(ECO2_BUILD)/routed.odb: $(ECO2_BUILD)/layout.hash $(ECO2_BUILD)/synth.v
	rm -rf $(ECO2_BUILD)/orfs $@ $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/final.v
	$(call eco_base_extraction,$(ECO2_BASE),eco2,$(ECO2_CORES))
	cd $(ECO_PROJECT) && ACKEE_ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) ACKEE_ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_BASE_SPEF=$(ECO_BUILD)/signoff/eco2-base/parasitics ECO2_BASE=$(ECO2_BASE) ECO2_SYNTH=$(ECO2_BUILD)/synth.v ECO2_PLACED=$(ECO2_BUILD)/placed.odb \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(ECO_PROJECT)/eco/eco2/layout.tcl RUN_LOG_NAME_STEM=eco2_layout
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ECO2_ORFS) do-6_report do-gds
	cp $(ECO2_RESULTS)/6_final.odb $@

# As for ECO 1 below: on flow-17 the change's new flop u_stall_clear_ack_sync.meta_q
# ended 18 ps of leaf wire from its clock buffer, which its hold step, timed
# without that wire, did not see (+6.4 ps at FF from fabric_rst_n).
ECO2_SWAP_RESULTS := $(ECO2_BUILD)/orfs/results/asap7/ackee_mdp/eco2s

$(ECO2_BUILD)/swap.hash: FORCE $(ECO2_BUILD)/layout.hash
	@cd $(ECO_PROJECT) && sha256sum $(ECO2_BUILD)/layout.hash flow/scripts/hold_swap.tcl > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: eco2 hold swap inputs changed"; fi

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/swap.hash $(ECO2_BUILD)/routed.odb
	rm -rf $(ECO2_SWAP_RESULTS) $@ $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/final.v
	cd $(ECO_PROJECT) && signoff run signoff/ackee_mdp_eco2.toml -D database=routed -j $(ECO2_CORES) --only parasitics \
	  --out build/signoff/eco2-routed > /dev/null || { echo "eco2: the extraction of the routed change failed"; exit 1; }
	cd $(ECO_PROJECT) && ACKEE_SWAP_SPEF=$(ECO_BUILD)/signoff/eco2-routed/parasitics ACKEE_SWAP_RESULTS=$(ECO2_SWAP_RESULTS) \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(ECO_PROJECT)/flow/scripts/hold_swap.tcl RUN_LOG_NAME_STEM=eco2_hold_swap
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_SWAP_RESULTS)/6_1_fill.sdc
	$(ECO2_ORFS) FLOW_VARIANT=eco2s do-6_report do-gds
	cp $(ECO2_SWAP_RESULTS)/6_final.gds $(ECO2_BUILD)/final.gds
	cp $(ECO2_SWAP_RESULTS)/6_final.v $(ECO2_BUILD)/final.v
	cp $(ECO2_SWAP_RESULTS)/6_final.odb $@

.PHONY: eco2
eco2: $(ECO2_BUILD)/final.odb

# LAYOUT OF ECO 1
# eco/eco1/layout.tcl adds the writeback hold to the routed base database in
# the same way, from its own copy of the sources and synthesis.
ECO1_BUILD := $(ECO_BUILD)/eco1
ECO1_BASE ?= $(ECO_PROJECT)/build/flow/fix.odb
ECO1_CORES ?= 6
ECO1_ORFS = $(ORFS) WORK_HOME=$(ECO1_BUILD)/orfs FLOW_VARIANT=eco1 NUM_CORES=$(ECO1_CORES)
ECO1_RESULTS := $(ECO1_BUILD)/orfs/results/asap7/ackee_mdp/eco1

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/src.done $(ECO1_BUILD)/lib.done eco/synthesis.tcl
	mkdir -p $(ECO1_BUILD)/synth
	cd $(ECO_PROJECT) && ECO_LIB=$(ECO1_BUILD)/lib \
	  ECO_FILES="$(call eco_files,build/eco1/src/design.json)" ECO_NETLIST=$@.new \
	  scripts/yosys_short_tmp.sh -q -l $(ECO1_BUILD)/synth/synth.log -c eco/synthesis.tcl > /dev/null
	mv $@.new $@

$(ECO1_BUILD)/layout.hash: FORCE $(ECO1_BASE)
	@mkdir -p $(@D)
	@cd $(ECO_PROJECT) && { sha256sum $(ECO1_BASE) eco/eco1/layout.tcl eco/eco1/rtl.patch eco/eco1/bench.patch flow/config.mk \
	  eco/eco_lib.tcl eco/synthesis.tcl flow/scripts/setup.tcl flow/scripts/rc.tcl flow/scripts/route.tcl flow/scripts/eco_route.tcl \
	  flow/constraints/func.sdc; echo "$(ECO_LAYOUT_SETTINGS) threads $(ECO1_CORES)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: eco1 layout inputs changed"; fi

$(ECO1_BUILD)/routed.odb: $(ECO1_BUILD)/layout.hash $(ECO1_BUILD)/synth.v
	rm -rf $(ECO1_BUILD)/orfs $@ $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.v
	$(call eco_base_extraction,$(ECO1_BASE),eco1,$(ECO1_CORES))
	cd $(ECO_PROJECT) && ACKEE_ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) ACKEE_ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_BASE_SPEF=$(ECO_BUILD)/signoff/eco1-base/parasitics ECO1_BASE=$(ECO1_BASE) ECO1_SYNTH=$(ECO1_BUILD)/synth.v ECO1_PLACED=$(ECO1_BUILD)/placed.odb \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(ECO_PROJECT)/eco/eco1/layout.tcl RUN_LOG_NAME_STEM=eco1_layout
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_ORFS) do-6_report do-gds
	cp $(ECO1_RESULTS)/6_final.odb $@

# HOLD BY FLAVOUR SWAP
# ECO 1's cap of 300 added cells is spent before its route, so the short hold
# paths that the route leaves are mended by swapping cells on them to a
# slower flavour (flow/scripts/hold_swap.tcl), timed on sign-off's extraction
# of the routed change. A swap keeps the layout, so only the GDS is written
# again.
ECO1_SWAP_RESULTS := $(ECO1_BUILD)/orfs/results/asap7/ackee_mdp/eco1s

$(ECO1_BUILD)/swap.hash: FORCE $(ECO1_BUILD)/layout.hash
	@cd $(ECO_PROJECT) && sha256sum $(ECO1_BUILD)/layout.hash flow/scripts/hold_swap.tcl > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: eco1 hold swap inputs changed"; fi

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/swap.hash $(ECO1_BUILD)/routed.odb
	rm -rf $(ECO1_SWAP_RESULTS) $@ $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.v
	cd $(ECO_PROJECT) && signoff run signoff/ackee_mdp_eco1.toml -D database=routed -j $(ECO1_CORES) --only parasitics \
	  --out build/signoff/eco1-routed > /dev/null || { echo "eco1: the extraction of the routed change failed"; exit 1; }
	cd $(ECO_PROJECT) && ACKEE_SWAP_SPEF=$(ECO_BUILD)/signoff/eco1-routed/parasitics ACKEE_SWAP_RESULTS=$(ECO1_SWAP_RESULTS) \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(ECO_PROJECT)/flow/scripts/hold_swap.tcl RUN_LOG_NAME_STEM=eco1_hold_swap
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_SWAP_RESULTS)/6_1_fill.sdc
	$(ECO1_ORFS) FLOW_VARIANT=eco1s do-6_report do-gds
	cp $(ECO1_SWAP_RESULTS)/6_final.gds $(ECO1_BUILD)/final.gds
	cp $(ECO1_SWAP_RESULTS)/6_final.v $(ECO1_BUILD)/final.v
	cp $(ECO1_SWAP_RESULTS)/6_final.odb $@

.PHONY: eco1
eco1: $(ECO1_BUILD)/final.odb

# The legalized database alone, before the router's pass over the whole die.
# Hold is judged on the placement estimate unless ECO_BASE_SPEF names an
# extraction of the base (build/signoff/ecoN-base/parasitics).
ECO_BASE_SPEF ?=
eco_base_spef = $(if $(ECO_BASE_SPEF),ECO_BASE_SPEF=$(abspath $(ECO_BASE_SPEF)))

.PHONY: eco1-placed
eco1-placed: $(ECO1_BUILD)/layout.hash $(ECO1_BUILD)/synth.v
	rm -rf $(ECO1_BUILD)/orfs $(ECO1_BUILD)/placed.odb
	cd $(ECO_PROJECT) && ECO1_PLACED_ONLY=1 ACKEE_ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) ACKEE_ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) $(eco_base_spef) \
	  ECO1_BASE=$(ECO1_BASE) ECO1_SYNTH=$(ECO1_BUILD)/synth.v ECO1_PLACED=$(ECO1_BUILD)/placed.odb \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(ECO_PROJECT)/eco/eco1/layout.tcl RUN_LOG_NAME_STEM=eco1_placed

.PHONY: eco2-placed
eco2-placed: $(ECO2_BUILD)/layout.hash $(ECO2_BUILD)/synth.v
	rm -rf $(ECO2_BUILD)/orfs $(ECO2_BUILD)/placed.odb
	cd $(ECO_PROJECT) && ECO2_PLACED_ONLY=1 ACKEE_ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) ACKEE_ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) $(eco_base_spef) \
	  ECO2_BASE=$(ECO2_BASE) ECO2_SYNTH=$(ECO2_BUILD)/synth.v ECO2_PLACED=$(ECO2_BUILD)/placed.odb \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(ECO_PROJECT)/eco/eco2/layout.tcl RUN_LOG_NAME_STEM=eco2_placed

# CHANGED WIRES
# eco/trace_nets.tcl compares the wires of two databases and sets the nets
# that changed against the list that eco_route routed again. TRACE_REVISION
# picks the pair: eco1 or eco2 on the base database, fix1 (the fix stage's
# first round) on the final one, or fix (its second round) on fix1.
# The target builds nothing, so the databases must exist.
TRACE_REVISION ?= eco1
TRACE_BEFORE_eco1 = $(ECO1_BASE)
TRACE_AFTER_eco1 = $(ECO1_BUILD)/final.odb
TRACE_NETS_eco1 = $(ECO1_BUILD)/orfs/reports/asap7/ackee_mdp/eco1/eco1_drc_nets.txt
TRACE_BEFORE_eco2 = $(ECO2_BASE)
TRACE_AFTER_eco2 = $(ECO2_BUILD)/final.odb
TRACE_NETS_eco2 = $(ECO2_BUILD)/orfs/reports/asap7/ackee_mdp/eco2/eco2_drc_nets.txt
TRACE_BEFORE_fix1 = $(FLOW_BUILD)/final.odb
TRACE_AFTER_fix1 = $(FLOW_BUILD)/fix1.odb
TRACE_NETS_fix1 = $(FLOW_REPORTS)/7_fix_drc_nets.txt
TRACE_BEFORE_fix = $(FLOW_BUILD)/fix1.odb
TRACE_AFTER_fix = $(FLOW_BUILD)/fix.odb
TRACE_NETS_fix = $(FLOW_BUILD)/reports/asap7/ackee_mdp/fix/7_fix_drc_nets.txt
TRACE_BEFORE ?= $(TRACE_BEFORE_$(TRACE_REVISION))
TRACE_AFTER ?= $(TRACE_AFTER_$(TRACE_REVISION))
TRACE_NETS ?= $(TRACE_NETS_$(TRACE_REVISION))
TRACE_REPORT ?= $(ECO_BUILD)/trace/$(TRACE_REVISION).txt

.PHONY: trace-nets
trace-nets:
	mkdir -p $(dir $(TRACE_REPORT))
	cd $(ECO_PROJECT) && TRACE_BEFORE=$(TRACE_BEFORE) TRACE_AFTER=$(TRACE_AFTER) TRACE_NETS=$(TRACE_NETS) \
	  TRACE_REPORT=$(TRACE_REPORT) $(OPENROAD_EXE) -no_init -no_splash -exit -threads 2 eco/trace_nets.tcl
