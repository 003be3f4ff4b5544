# =============================================================================
# config.mk  Flow settings of the lane partition
# =============================================================================

LANE_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(LANE_DIR)/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME      = timc_lane
export DESIGN_NICKNAME  = lane
export PLATFORM         = asap7
export SDC_FILE         = $(PROJECT_DIR)/constraints/lane_func.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export CORE_UTILIZATION   = 58
export CORE_ASPECT_RATIO  = 0.5
export CORE_MARGIN        = 1
export SCAN_ENABLE_PORT   = scan_en
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_FLOORPLAN_TCL = $(LANE_DIR)/floorplan.tcl
export PDN_TCL            = $(LANE_DIR)/pdn.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M5
export MIN_CLK_ROUTING_LAYER  = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The FIR datapath in the west half carries the samples from the west pins
# to the east ones on the two horizontal layers. At a density of 0.66, with
# the placer aiming its routes at the full capacity, it came to 104% of what
# the global router allows when placed and 106% once the tree and repairs
# were in, and overflowed where the supply straps' via stacks take tracks. A
# lower density and an aim of 85% leave that room (run lane-route-1).
export PLACE_DENSITY         = 0.60
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export SCAN_IN_PORTS         = scan_in[0] scan_in[1]
export SCAN_OUT_PORTS        = scan_out[0] scan_out[1]
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/common/repair_placed.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree is estimated on M5, where it is routed, and its skew is bounded
# to half the specification's 100 ps at the lane's flops. It is built of the
# fastest buffers, because the top balances its own flops against the lane's
# and every picosecond here adds to the top's insertion. Timing is repaired
# by the hook, after the SDC is read again with the tree built, so that the
# port budgets count from the tree's mean arrival.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/common/clock_cells.tcl
export CTS_ARGS               = -max_skew 50 -repair_clock_nets \
                                -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                                -root_buf BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/common/repair_clocked.tcl
export LEVEL_CLOCK_TCL        = $(LANE_DIR)/clock_delay.tcl
export LEVEL_SDC              = $(SDC_FILE)
export LEVEL_TEST_SDC         = $(PROJECT_DIR)/constraints/lane_shift.sdc
# Repair stops at the setup slack it aims at. With 0 the clk_half port
# paths into the correlator, whose budget gains derate from the delayed
# clk_half tree, fell from +79.9 to +50.7 ps at sign-off. An aim of 60 ps
# brought them back at no cost in area (run lane-route-1).
export LEVEL_SETUP_MARGIN     = 60
export LEVEL_HOLD_MARGIN      = 10
export SETUP_SLACK_MARGIN     = $(LEVEL_SETUP_MARGIN)
export HOLD_SLACK_MARGIN      = $(LEVEL_HOLD_MARGIN)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Setup and hold are repaired again on the extracted route.
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/tools/routed_repair.tcl

export SKIP_REPORT_METRICS   = 1
