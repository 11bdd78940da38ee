# Hortensia-IBT flight revision B flow settings

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export DESIGN_NICKNAME = hortensia_ibt_flight_b

# Constraints
export SCAN_ENABLE_TIMING = pins

# Floorplan. The outline, the pins and the bank arrangement are the flight part's.
export CORE_UTILIZATION_TARGET = 46.5
export DIE_AREA = 0 0 2369.28 1701.00
export CORE_AREA = 10.08 11.34 2359.20 1689.66
export PIN_REFERENCE = $(FLOW_DIR)/hortensia_ibt.pins

# Clock tree and scan
export ECO_SINK_ROOM = 0
export SCAN_REORDER = 1
export SCAN_ENABLE_PLAN = budget
export SCAN_ENABLE_FANOUT = 8
export SCAN_ENABLE_SHARE = 0.2
export SCAN_ENABLE_LEAF_REACH = 400
export SCAN_ENABLE_KEEP_NETS = 1

# Trunk sizing of the low-power derivative, since the tree is built anew
export CLOCK_TRUNK_SHARE = 1
export CLOCK_TRUNK_MASTER = sg13g2_buf_16
