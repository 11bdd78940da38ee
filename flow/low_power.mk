# Hortensia-IBT low-power derivative flow settings

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export DESIGN_NICKNAME = hortensia_ibt_low_power

# Constraints
export SCAN_ENABLE_TIMING = pins

# Floorplan. The outline is the flight part's, so the target is the utilization that the derivative's
# netlist gives in it.
export CORE_UTILIZATION_TARGET = 46.6
export DIE_AREA = 0 0 2369.28 1701.00
export CORE_AREA = 10.08 11.34 2359.20 1689.66
export PIN_REFERENCE = $(FLOW_DIR)/hortensia_ibt.pins
export BANK_PAIRING = 1

# Clock tree and scan
export ECO_SINK_ROOM = 0
export SCAN_REORDER = 1
export SCAN_ENABLE_PLAN = budget
export SCAN_ENABLE_FANOUT = 8
export SCAN_ENABLE_SHARE = 0.2
export SCAN_ENABLE_LEAF_REACH = 400
export SCAN_ENABLE_KEEP_NETS = 1

# The tree builder left four-drive buffers on the two trunk levels that every sink sits behind
export CLOCK_TRUNK_SHARE = 1
export CLOCK_TRUNK_MASTER = sg13g2_buf_16
