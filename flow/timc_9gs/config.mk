# =============================================================================
# config.mk  Flow settings of the top at the 9 GS/s grade
# =============================================================================

GRADE_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LANE_LEVEL := lane_9gs
include $(GRADE_DIR)/../timc/config.mk

export DESIGN_NICKNAME = timc_9gs
