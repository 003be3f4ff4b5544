# =============================================================================
# config.mk  Flow settings of the top
# =============================================================================

TIMC_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TIMC_DIR)/../..)
LANE_LEVEL  ?= lane
LANE_BUILD  := $(PROJECT_DIR)/build/$(LANE_LEVEL)
SRAMS       := fakeram_256x128 fakeregfile_128x64 fakeram_256x64

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME      = timc
export DESIGN_NICKNAME  = timc
export PLATFORM         = asap7
export SDC_FILE         = $(PROJECT_DIR)/constraints/timc_func.sdc

# -----------------------------------------------------------------------------
# Libraries, macros and corners
# -----------------------------------------------------------------------------
# The lanes come from the placed lane's abstract and its views of each
# corner. The SRAMs have one typical view, which stands at both corners.
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export ADDITIONAL_LEFS  = $(LANE_BUILD)/$(LANE_LEVEL).lef $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS  = $(LANE_BUILD)/$(LANE_LEVEL)_slow.lib $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(LANE_BUILD)/$(LANE_LEVEL)_fast.lib \
                          $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export GDS_ALLOW_EMPTY  = fake.*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The floorplan hook sizes the die around the lane column and places the
# macros and pins. The first outline only gives it rows to read the site from.
export CORE_UTILIZATION   = 30
export CORE_MARGIN        = 1
export SCAN_ENABLE_PORT   = scan_en
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_FLOORPLAN_TCL = $(TIMC_DIR)/floorplan.tcl
export PDN_TCL            = $(TIMC_DIR)/pdn.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export SCAN_IN_PORTS         = scan_in[8] scan_in[9] scan_in[10] scan_in[11]
export SCAN_OUT_PORTS        = scan_out[8] scan_out[9] scan_out[10] scan_out[11]

# The chains change clock only between clocks whose hold the functional SDC
# times, so the flow repairs every crossing that shift mode clocks alike.
# clk_obs beside clk_half, or clk_ring beside clk_qtr, would meet a false path.
# No chain starts on clk_ring, whose 300 ps of uncertainty the scan input's
# budget on clk_dac can't carry.
export SCAN_CLOCK_ORDER      = clk_dac clk_ring clk_half clk_qtr clk_obs

export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/common/repair_placed.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The trees start at the root gates on the east edge and reach the lanes'
# clock pins with the lanes' own tree delays counted. Skew is held to 60 ps,
# inside the specification's 80 ps at the top's flops. The test muxes and
# root gates stay single, as the floorplan placed them. The tree is built of
# the fastest buffers, because the lanes' own trees take about 150 ps of the
# 350 ps that the top may spend.
export PRE_CTS_TCL            = $(TIMC_DIR)/cts_pre.tcl
export CTS_ARGS               = -max_skew 60 -repair_clock_nets -no_gate_clones \
                                -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                                -root_buf BUFx24_ASAP7_75t_SL

# The tap banks join the register tree of the engine beside them once it is
# built. The capture SRAMs stay in the tree, because the capture registers
# run behind gates of their own and leave no ungated leaf near them.
export LEVEL_SRAMS            = fakeram_256x64
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TIMC_DIR)/cts_post.tcl
export LEVEL_CLOCK_TCL        = $(TIMC_DIR)/clock_delay.tcl
export LEVEL_SDC              = $(SDC_FILE)
export LEVEL_TEST_SDC         = $(PROJECT_DIR)/constraints/timc_shift.sdc
# Setup is repaired to 20 ps, because the placement estimate read the long
# routes from the lanes to the south-edge scan ports about 15 ps short of
# the extracted route, where no later repair closed them.
export LEVEL_SETUP_MARGIN     = 20
export LEVEL_HOLD_MARGIN      = 10
export SETUP_SLACK_MARGIN     = $(LEVEL_SETUP_MARGIN)
export HOLD_SLACK_MARGIN      = $(LEVEL_HOLD_MARGIN)

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------
# Signals route on M2 to M7 and the grid holds M8 and M9. Setup and hold are
# repaired again on the extracted route. The lanes' layout comes from the
# routed lane.
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/tools/routed_repair.tcl
export PRE_FINAL_REPORT_TCL   = $(TIMC_DIR)/layer_rc.tcl
export ADDITIONAL_GDS         = $(LANE_BUILD)/final.gds

export SKIP_REPORT_METRICS   = 1
