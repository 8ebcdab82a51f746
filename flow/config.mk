# DESIGN
export DESIGN_NAME = ackee_mdp
export DESIGN_NICKNAME = ackee_mdp
export PLATFORM = asap7
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# The RTL file list comes from mk/flow.mk.
export VERILOG_FILES ?= $(filter-out %_model.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export ACKEE_FUNC_SDC = $(PROJECT_DIR)/flow/constraints/func.sdc
export SDC_FILE = $(ACKEE_FUNC_SDC)
export ACKEE_FLOW_SCAN_EN_FREE = 1
export NUM_CORES = 8

# REGISTER-FILE MACRO
export MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# PARASITICS
# Layer and via values fitted to the sign-off extraction (see the parasitics
# correlation record). The platform's M2 resistance is half again sign-off's.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc.tcl

# LIBRARIES AND CORNERS
# LVT is named first, so it gives the flops and clock buffers. RVT is loaded
# because the port driver model is BUFx2_ASAP7_75t_R.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# SYNTHESIS
# The stock adder map and ABC's own pass gave slow logic at this size on ASAP7.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1066.7
export SYNTH_MEMORY_MAX_BITS = 8192
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/synth.tcl

# FLOORPLAN
export CORE_WIDTH = 345
export CORE_HEIGHT = 69
export TARGET_UTILIZATION = 46
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
# The target density follows the uniform lower bound, so that each core's
# logic spreads over its own slot instead of crowding towards the link input.
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placement.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
# Nets over 50 um come out about 15% slower at sign-off than in the flow's
# estimates (249 against 292 ps on the worst), so slew is repaired with that
# margin.
export SLEW_MARGIN = 15
# Setup margin (ps) of every timing repair. Sign-off's goal is 20 ps at SS. The
# repair at global route is the last one, and its estimate is optimistic on
# long nets: on nets over 50 um the parasitics correlation record finds the
# wire delay up to 17.0 ps short of sign-off's (about 15% of it), and the
# worst path +17.4 ps better than sign-off (+56.3 against +38.9 ps). 20 ps of
# goal and 17 ps of estimate error, rounded up, make 40 ps.
export SETUP_SLACK_MARGIN = 40
# Hold margin (ps) of the repairs before routing. Sign-off's goal is 10 ps at
# FF. Release 1.0 repaired with 10 ps and sign-off found +5.0 ps, so routing
# takes about 5 ps. A margin of 20 ps at global route added about 4,300 hold
# buffers (+2.7% of cell area) to the 3,438 after the tree, over the
# utilization band, so the margin stays at 10 ps and the endpoints that
# routing takes below the goal are repaired on the routed database with
# sign-off's parasitics (fix.tcl).
export HOLD_SLACK_MARGIN = 10
# Hold margin (ps) of the late changes' own repair of their new registers and
# scan links. They are routed once and not repaired after routing, and their
# check runs on the placement estimate. In release 1.0 a new scan link that
# had at least 15 ps there came out at +3.5 ps at sign-off, so the margin is
# the goal of 10 ps and that 11.5 ps of error, rounded up.
export ACKEE_ECO_HOLD_MARGIN = 22
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl
export SKIP_REPORT_METRICS = 1
