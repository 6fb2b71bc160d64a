PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME = sce_top
export DESIGN_NICKNAME = sce_top
export PLATFORM = asap7

# LIBRARIES
# The partitions come as their LEFs and slow-corner Liberty from PARTITION_LEFS and PARTITION_LIBS.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_LEFS)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_LIBS)
export SDC_FILE = $(PROJECT_DIR)/constraints/sce_top.sdc
export ADDITIONAL_GDS = $(PARTITION_GDS)

# Repair at both corners, with the partitions' fast views beside the slow ones.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PARTITION_FAST_LIBS)
# Hold is repaired to 25 ps, in ps as for the partitions.
export HOLD_SLACK_MARGIN = 25

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/sce_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/check_constraints.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/sce_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/sce_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/check_macros.tcl
export MACRO_COUNT = 7
export MACRO_ORIENTATIONS = R0 MY
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/sce_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_supply.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# SCAN CHAINS
# Stitched by location once global placement has put the flops down.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 20 21 22 23

# DESIGN REPAIR
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# The tree balances the partitions' clock pins with the insertion delay that their views give. Timing
# is repaired in the hook, once the port budgets have been read against the tree.
# The tree's options come from the tool layer's TOP_CTS_ARGS (runs/016).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/sce_top.sdc

# ROUTING
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/sce_top/level_sdc.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/sce_top/final_report.tcl
# Drivers of nets that routing leaves within 10% of the slew limit are sized up on the routed design,
# the scan_en leaves among them, which repair before routing does not reach under case analysis.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_slew.tcl
export ROUTE_SLEW_MARGIN = 10
