# Tool rules for the single-port derivative

# Folder, settings and the patched RTL of the derivative
SINGLE_PORT_DIR ?= build/single_port
SINGLE_PORT_CONFIG = flow/single_port.mk
SINGLE_PORT_NAME = $(TOP)_single_port
SINGLE_PORT_DESIGN = eco/$(SINGLE_PORT_NAME).json
SINGLE_PORT_RESULTS = $(abspath $(SINGLE_PORT_DIR)/orfs)/results/ihp-sg13g2/$(SINGLE_PORT_NAME)/base
SINGLE_PORT_PATCHES = eco/eco1_rtl.patch eco/eco2_rtl.patch eco/flight_b_rtl.patch eco/flight_b_id.patch \
	$(wildcard eco/single_port_rtl.patch) $(sort $(filter-out %_rtl.patch %_tests.patch,$(wildcard eco/single_port_*.patch)))
SINGLE_PORT_TEST_PATCHES = eco/eco1_tests.patch eco/eco2_tests.patch $(wildcard eco/single_port_tests.patch)
SINGLE_PORT_THREADS ?= 8
$(call refuse_released,$(SINGLE_PORT_DIR),the single-port derivative)

# The patches may add source files, so the list comes from the design's description, relative to its
# copy, and from revision B's while the derivative has none
SINGLE_PORT_LIST = $(or $(wildcard $(SINGLE_PORT_DESIGN)),eco/$(TOP)_flight_b.json)
SINGLE_PORT_SOURCES := $(addprefix rtl/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SINGLE_PORT_LIST)"))["files"]))')))
SINGLE_PORT_RTL = $(addprefix $(SINGLE_PORT_DIR)/,$(SINGLE_PORT_SOURCES))

# Patched copies of the RTL and of the bench. Until the derivative's own patches are in, the copies
# are revision B's RTL and the released bench, and the rules say so.
$(SINGLE_PORT_DIR)/rtl/.patched: $(SINGLE_PORT_PATCHES) $(DESIGN_RTL)
	$(if $(wildcard eco/single_port_rtl.patch),,@echo "single-port RTL: eco/single_port_rtl.patch is missing, so the copy keeps revision B's banks")
	$(call patch_copy,$(SINGLE_PORT_DIR),$(SINGLE_PORT_PATCHES),rtl)
	ls $(SINGLE_PORT_RTL) > /dev/null

$(SINGLE_PORT_RTL): $(SINGLE_PORT_DIR)/rtl/.patched

$(SINGLE_PORT_DIR)/tb/.patched: $(SINGLE_PORT_TEST_PATCHES) $(BENCH_SOURCES)
	$(if $(wildcard eco/single_port_tests.patch),,@echo "single-port bench: eco/single_port_tests.patch is missing, so the copy has no test patch of its own")
	$(call patch_copy,$(SINGLE_PORT_DIR),$(SINGLE_PORT_TEST_PATCHES),tb tests)

.PHONY: single-port-rtl
single-port-rtl: $(SINGLE_PORT_DIR)/rtl/.patched $(SINGLE_PORT_DIR)/tb/.patched

SINGLE_PORT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SINGLE_PORT_DIR) FLOW_CONFIG=$(SINGLE_PORT_CONFIG) \
	RTL_FILES="$(SINGLE_PORT_RTL)" SIGNOFF_CONFIG=signoff/$(SINGLE_PORT_NAME).toml THREADS=$(SINGLE_PORT_THREADS)
SINGLE_PORT_UTILIZATION := $(shell sed -n 's/^export CORE_UTILIZATION_TARGET = //p' $(SINGLE_PORT_CONFIG))
SINGLE_PORT_BANK := $(shell sed -n 's/^BANK_MACRO = //p' $(SINGLE_PORT_CONFIG))
SINGLE_PORT_SLOW_LIBS = $(subst RM_IHPSG13_2P_512x32_c2_bm_bist,$(SINGLE_PORT_BANK),$(SLOW_LIB_FILES))
SINGLE_PORT_FAST_LIBS = $(subst RM_IHPSG13_2P_512x32_c2_bm_bist,$(SINGLE_PORT_BANK),$(FAST_LIB_FILES))

ifneq ($(BUILD_DIR),$(SINGLE_PORT_DIR))

# Synthesis and layout by the rules of flow.mk, in the derivative's folder. The settings choose the
# macros and constraints that synthesis reads, and the second make does not see them, so its netlist goes first.
$(SINGLE_PORT_DIR)/synth/$(TOP).v: $(SINGLE_PORT_DIR)/rtl/.patched $(SDC_FILES) tools/synth.tcl $(SINGLE_PORT_CONFIG)
	rm -f $@
	$(SINGLE_PORT_MAKE) $@

# Spare clusters of 13 cells with three tie cells, about 40 over every region, added after the clock tree
# with every other cell locked and routed with the rest. Added to the routed database, the clusters in the
# south band, the spine and the mask unit's gap stood in rows whose Metal2 the routing already filled,
# and the router, moving those wires aside for the new pins, left over a thousand markers.
SINGLE_PORT_SPARE_CLUSTERS ?= 40
$(SINGLE_PORT_RESULTS)/5_route.odb: $(SINGLE_PORT_DIR)/synth/$(TOP).v $(FLOW_SCRIPTS) $(SINGLE_PORT_CONFIG) $(SDC_FILES) eco/spares.tcl eco/edit.tcl
	$(SINGLE_PORT_MAKE) cts
	ECO_NAME=spares SPARE_START=$(SINGLE_PORT_RESULTS)/4_1_cts.odb SPARE_BEFORE_ROUTE=1 SPARE_DB_OUT=$(SINGLE_PORT_RESULTS)/4_cts.odb \
	  ECO_OUT=$(SINGLE_PORT_RESULTS) SPARE_CLUSTERS=$(SINGLE_PORT_SPARE_CLUSTERS) SPARE_TIES=3 SPARE_MIN_REGION=40 \
	  BANK_MASTER=$(SINGLE_PORT_BANK) MACRO_HALO_X=$(MACRO_HALO_X) MACRO_HALO_Y=$(MACRO_HALO_Y) $(ECO_ENV) \
	  SLOW_LIB_FILES="$(SINGLE_PORT_SLOW_LIBS)" FAST_LIB_FILES="$(SINGLE_PORT_FAST_LIBS)" \
	  $(LAYPNR) -threads $(SINGLE_PORT_THREADS) -exit eco/spares.tcl > $(SINGLE_PORT_DIR)/spares.log 2>&1 \
	  || (tail -30 $(SINGLE_PORT_DIR)/spares.log; exit 1)
	grep -E "^ECO:.*(spare cells|moved|grid)" $(SINGLE_PORT_DIR)/spares.log
	$(SINGLE_PORT_MAKE) route

# The routed stages keep the global route's constraints
$(SINGLE_PORT_RESULTS)/6_1_fill.odb: $(SINGLE_PORT_RESULTS)/5_route.odb
	cp $< $@
	cp $(SINGLE_PORT_RESULTS)/5_1_grt.sdc $(SINGLE_PORT_RESULTS)/6_1_fill.sdc
	cp $(SINGLE_PORT_RESULTS)/5_1_grt.sdc $(SINGLE_PORT_RESULTS)/6_final.sdc

# Final report and GDS merge on the database with the spares
$(SINGLE_PORT_DIR)/final.def: $(SINGLE_PORT_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SINGLE_PORT_CONFIG)) \
	  WORK_HOME=$(abspath $(SINGLE_PORT_DIR)/orfs) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(SINGLE_PORT_THREADS) \
	  do-6_report do-gds > $(SINGLE_PORT_DIR)/finish.log 2>&1 || (tail -30 $(SINGLE_PORT_DIR)/finish.log; exit 1)
	cp $(SINGLE_PORT_RESULTS)/6_final.def $@
	cp $(SINGLE_PORT_RESULTS)/6_final.v $(SINGLE_PORT_DIR)/final.v
	cp $(SINGLE_PORT_RESULTS)/6_final.gds $(SINGLE_PORT_DIR)/final.gds

.PHONY: single-port single-port-synth single-port-place single-port-global-route single-port-ci equivalence-single_port
single-port-synth: $(SINGLE_PORT_DIR)/synth/$(TOP).v
single-port: $(SINGLE_PORT_DIR)/final.def $(SINGLE_PORT_DIR)/synth/$(TOP).v $(SINGLE_PORT_DIR)/tb/.patched

# Placement, its checks and early sign-off, as CI runs them
single-port-place: $(SINGLE_PORT_DIR)/synth/$(TOP).v
	$(SINGLE_PORT_MAKE) place

single-port-ci: single-port-place
	$(SINGLE_PORT_MAKE) ci-place early
	python3 scripts/floorplan_utilization.py --results $(SINGLE_PORT_RESULTS) --target $(SINGLE_PORT_UTILIZATION)

single-port-global-route: $(SINGLE_PORT_DIR)/synth/$(TOP).v
	$(SINGLE_PORT_MAKE) global-route

equivalence-single_port: $(SINGLE_PORT_DIR)/final.def $(SINGLE_PORT_DIR)/synth/$(TOP).v
	$(SINGLE_PORT_MAKE) equivalence EQ_LAYOUT=$(SINGLE_PORT_RESULTS)/6_final.odb

endif
