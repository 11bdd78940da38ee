# Hortensia-IBT flow settings

export DESIGN_NAME = hortensia_ibt
export DESIGN_NICKNAME = hortensia_ibt
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/hortensia_ibt.sdc
export FLOW_SDC = $(SDC_FILE)

# Macros and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                         $(PLATFORM_LIBS)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIBS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(PLATFORM_LIBS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIBS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(PLATFORM_LIBS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                        $(PLATFORM_LIBS)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds

# Floorplan
export CORE_UTILIZATION_TARGET = 46
export CORE_ASPECT = 1.4
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO_X = 10
export MACRO_HALO_Y = 5
export CHANNEL_ROWS = 18
export SPINE_WIDTH = 250
export MASK_UNIT_GAP = 100
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scan_enable.tcl
export SCAN_CHAINS = 8

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_LAST_GASP = 1

# Clock tree
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 600 -max_skew 0.2 -max_slew 0.2 \
                  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Repair and routing
export HOLD_SLACK_MARGIN = 0.08
export TNS_END_PERCENT = 100
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
export ROUTED_HOLD_MARGIN = 0.06
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
