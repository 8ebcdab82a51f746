# CELL AREA ADDED AFTER SYNTHESIS
# make area-breakdown classes every cell of AREA_DB that the floorplan's
# netlist does not hold, with its area in points of the core.
AREA_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
AREA_DB ?= $(AREA_PROJECT)/build/flow/fix.odb
AREA_REFERENCE ?= $(AREA_PROJECT)/build/flow/floorplan.odb
AREA_OUT ?= $(AREA_PROJECT)/build/area
AREA_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz)

.PHONY: area-breakdown
area-breakdown:
	@test -f $(AREA_DB) || { echo "area-breakdown: no database at $(AREA_DB)"; exit 1; }
	@test -f $(AREA_REFERENCE) || { echo "area-breakdown: no reference database at $(AREA_REFERENCE)"; exit 1; }
	@test $(words $(AREA_LIBERTY)) -eq 2 || { echo "area-breakdown: no liberty under $(FLOW_HOME)/platforms/asap7/lib/NLDM"; exit 1; }
	@mkdir -p $(AREA_OUT)
	rm -f $(AREA_OUT)/area_breakdown.txt
	ACKEE_AREA_DB=$(abspath $(AREA_DB)) ACKEE_AREA_REFERENCE=$(abspath $(AREA_REFERENCE)) ACKEE_AREA_OUT=$(abspath $(AREA_OUT)) \
	  $(ORFS) WORK_HOME=$(abspath $(AREA_OUT)) NUM_CORES=2 run RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/area_breakdown.tcl \
	  RUN_LOG_NAME_STEM=area_breakdown > $(AREA_OUT)/area_breakdown.log \
	  || { grep '^area: FAIL' $(AREA_OUT)/area_breakdown.log || tail -5 $(AREA_OUT)/area_breakdown.log; exit 1; }
	@grep '^area:' $(AREA_OUT)/area_breakdown.log
	@test -s $(AREA_OUT)/area_breakdown.txt || { echo "area-breakdown: no summary was written"; exit 1; }
