# Hortensia-IBT single-port derivative flow settings

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export DESIGN_NICKNAME = hortensia_ibt_single_port

# Macros and corners. Each lane's bank is two single-port macros, even and odd words.
BANK_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
export BANK_MASTER = $(BANK_MACRO)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_MACRO).lef \
                         $(PLATFORM_LIBS)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
export SLOW_LIB_FILES = $(PLATFORM_LIBS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib \
                        $(PLATFORM_LIBS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIBS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib \
                        $(PLATFORM_LIBS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_MACRO).gds \
                        $(PLATFORM_LIBS)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds

# Synthesis reads the macros' slow views
export SYNTH_MACRO_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib \
                          $(PLATFORM_LIBS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export SYNTH_MACRO_LEFS = $(SRAM_DIR)/lef/$(BANK_MACRO).lef \
                          $(PLATFORM_LIBS)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Constraints
export SCAN_ENABLE_TIMING = pins

# Floorplan
export CORE_UTILIZATION_TARGET = 50.6
export DIE_AREA = 0 0 2013.60 1440.18
export CORE_AREA = 10.08 11.34 2003.52 1428.84
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/single_port_macros.tcl
export CHANNEL_ROWS = 19
export MASK_UNIT_GAP = 130
export MASK_END_CLEAR = 60
export SPINE_WIDTH = 240
export BANK_PAIR_GAP = 33.6
export SOUTH_BAND_ROWS = 56
export LANE_REGION_ROWS = 9
export QUEUE_REGION_WIDTH = 760
export REPORT_REGION_WIDTH = 560
export SOUTH_REGION_ROWS = 3
export SOUTH_FREE_ROWS = 2
export SPINE_REGION_ROWS = 3
export SPINE_FREE_ROWS = 3
export NORTH_REGION_ROWS = 3
export NORTH_FREE_ROWS = 2
export PIN_REFERENCE = $(FLOW_DIR)/hortensia_ibt.pins
export PIN_REFERENCE_FIT = 1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/single_port_global_route.tcl
export GAP_METAL2_SHARE = 0.85
export SPINE_METAL2_SHARE = 0.5

# Clock tree and scan
export ECO_SINK_ROOM = 0
export SCAN_REORDER = 1
export SCAN_ENABLE_PLAN = budget
export SCAN_ENABLE_FANOUT = 8
export SCAN_ENABLE_SHARE = 0.2
export SCAN_ENABLE_LEAF_REACH = 400
export SCAN_ENABLE_KEEP_NETS = 1

# Trunk sizing of the derivatives, since the tree is built anew
export CLOCK_TRUNK_SHARE = 1
export CLOCK_TRUNK_MASTER = sg13g2_buf_16
