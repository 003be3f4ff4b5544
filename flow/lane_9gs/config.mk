# =============================================================================
# config.mk  Flow settings of the lane at the 9 GS/s grade
# =============================================================================

GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(GRADE_DIR)/../lane/config.mk

export DESIGN_NICKNAME = lane_9gs

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The grade is a drop-in for release 1.1, so the core keeps the released
# lane's 1574 sites by 158 rows and the pins their places.
export LANE_CORE_SITES = 1574 158

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Synthesis is release 1.1's, so the shorter period is closed in the layout,
# by threshold voltage first and then by sizing and buffers where that is
# not enough.
export LEVEL_VT_FIRST = 1
