# Hortensia-IBT compact derivative flow settings

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export DESIGN_NICKNAME = hortensia_ibt_compact

# Constraints
export SCAN_ENABLE_TIMING = pins

# Floorplan
export CORE_UTILIZATION_TARGET = 54.3
export DIE_AREA = 0 0 2183.04 1568.70
export CORE_AREA = 10.08 11.34 2172.96 1557.36
export BANK_GROUP_SHIFT = 40
export PIN_REFERENCE = $(FLOW_DIR)/hortensia_ibt.pins

# Clock tree and scan
export ECO_SINK_ROOM = 0
export SCAN_REORDER = 1
export SCAN_ENABLE_PLAN = budget
