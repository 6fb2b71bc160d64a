PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = sce_slice
export DESIGN_NICKNAME = sce_slice
export PLATFORM = asap7

# LIBRARIES
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Repair at both corners: hold into the SRAM inputs binds at FF, which the slow corner alone leaves open.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Hold is repaired to 25 ps (the value is in the Liberty's unit, ps) after the clock tree and at global
# route, because routing, sign-off's extraction and flat timing all read hold lower than those estimates.
# About half of the margin is left at sign-off.
export HOLD_SLACK_MARGIN = 25
export SDC_FILE = $(PROJECT_DIR)/constraints/sce_slice.sdc

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/sce_slice/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/check_constraints.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/sce_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/sce_slice/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/check_macros.tcl
export MACRO_COUNT = 8
export MACRO_ORIENTATIONS = R0 MY
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_supply.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
# Drivers of nets that routing leaves within 10% of the slew limit are sized up on the routed design,
# the scan_en leaves among them, which repair before routing does not reach under case analysis.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_slew.tcl
export ROUTE_SLEW_MARGIN = 10

# DESIGN REPAIR
# Routed nets ended up to 15% over the slew limit that repair had met on estimates, so it keeps 20% clear.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# SCAN CHAINS
# Stitched by location once global placement has put the flops down.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 0 1 2 3

# CLOCK TREE
# Timing is repaired in the hook, once the port budgets have been read against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/sce_slice.sdc
