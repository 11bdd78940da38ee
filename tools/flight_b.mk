# Tool rules for flight revision B

# Folder, settings and the patched RTL of revision B
FLIGHT_B_DIR ?= build/flight_b
FLIGHT_B_CONFIG = flow/flight_b.mk
FLIGHT_B_NAME = $(TOP)_flight_b
FLIGHT_B_DESIGN = eco/$(FLIGHT_B_NAME).json
FLIGHT_B_RESULTS = $(abspath $(FLIGHT_B_DIR)/orfs)/results/ihp-sg13g2/$(FLIGHT_B_NAME)/base
FLIGHT_B_PATCHES = eco/eco1_rtl.patch eco/eco2_rtl.patch eco/flight_b_rtl.patch eco/flight_b_id.patch eco/flight_b_latency.patch
FLIGHT_B_TEST_PATCHES = eco/eco1_tests.patch eco/eco2_tests.patch eco/flight_b_tests.patch
FLIGHT_B_THREADS ?= 8
FLIGHT_B_UTILIZATION := $(shell sed -n 's/^export CORE_UTILIZATION_TARGET = //p' $(FLIGHT_B_CONFIG))
FLIGHT_B_RELEASED = $(filter build/flight_b,$(call released_folder,$(FLIGHT_B_CONFIG)))
$(call refuse_released,$(FLIGHT_B_DIR),flight revision B,$(FLIGHT_B_RELEASED))

# The RTL patch adds a source file, so the list comes from the design's description, relative to its copy
FLIGHT_B_SOURCES := $(patsubst build/flight_b/%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLIGHT_B_DESIGN)"))["files"]))'))
FLIGHT_B_RTL = $(addprefix $(FLIGHT_B_DIR)/,$(FLIGHT_B_SOURCES))

FLIGHT_B_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(FLIGHT_B_DIR) FLOW_CONFIG=$(FLIGHT_B_CONFIG) \
	RTL_FILES="$(FLIGHT_B_RTL)" SIGNOFF_CONFIG=signoff/$(FLIGHT_B_NAME).toml THREADS=$(FLIGHT_B_THREADS)

# Patched copies of the RTL and of the bench
$(FLIGHT_B_DIR)/rtl/.patched: $(FLIGHT_B_PATCHES) $(DESIGN_RTL)
	$(call patch_copy,$(FLIGHT_B_DIR),$(FLIGHT_B_PATCHES),rtl)
	ls $(FLIGHT_B_RTL) > /dev/null

$(FLIGHT_B_RTL): $(FLIGHT_B_DIR)/rtl/.patched

$(FLIGHT_B_DIR)/tb/.patched: $(FLIGHT_B_TEST_PATCHES) $(BENCH_SOURCES)
	$(call patch_copy,$(FLIGHT_B_DIR),$(FLIGHT_B_TEST_PATCHES),tb tests)

ifneq ($(BUILD_DIR),$(FLIGHT_B_DIR))

# Synthesis and layout by the rules of flow.mk, in revision B's folder. The settings choose the
# constraints that synthesis reads, and the second make does not see them, so its netlist goes first.
$(FLIGHT_B_DIR)/synth/$(TOP).v: $(FLIGHT_B_DIR)/rtl/.patched $(SDC_FILES) tools/synth.tcl $(FLIGHT_B_CONFIG)
	rm -f $@
	$(FLIGHT_B_MAKE) $@

$(FLIGHT_B_RESULTS)/5_route.odb: $(FLIGHT_B_DIR)/synth/$(TOP).v $(FLOW_SCRIPTS) $(FLIGHT_B_CONFIG) $(SDC_FILES)
	$(FLIGHT_B_MAKE) route

# Spare clusters of 13 cells with three tie cells on the routed database, every other cell locked, as
# in the derivatives. The routed stages keep the global route's constraints.
FLIGHT_B_SPARE_CLUSTERS ?= 40
$(FLIGHT_B_RESULTS)/6_1_fill.odb: $(FLIGHT_B_RESULTS)/5_route.odb eco/spares.tcl eco/edit.tcl
	ECO_NAME=spares SPARE_START=$< ECO_OUT=$(FLIGHT_B_RESULTS) SPARE_CLUSTERS=$(FLIGHT_B_SPARE_CLUSTERS) SPARE_TIES=3 \
	  SPARE_POINTS=wires MACRO_HALO_X=$(MACRO_HALO_X) MACRO_HALO_Y=$(MACRO_HALO_Y) $(ECO_ENV) \
	  $(LAYPNR) -threads $(FLIGHT_B_THREADS) -exit eco/spares.tcl > $(FLIGHT_B_DIR)/spares.log 2>&1 || (tail -30 $(FLIGHT_B_DIR)/spares.log; exit 1)
	cp $(FLIGHT_B_RESULTS)/5_1_grt.sdc $(FLIGHT_B_RESULTS)/6_1_fill.sdc
	cp $(FLIGHT_B_RESULTS)/5_1_grt.sdc $(FLIGHT_B_RESULTS)/6_final.sdc
	grep -E "^ECO:.*(spare cells|moved|grid)|VIOLATED" $(FLIGHT_B_DIR)/spares.log

# Final report and GDS merge on the database with the spares. In revision B's released folder the DEF
# must match its layout digest before it is copied out.
$(FLIGHT_B_DIR)/final.def: $(FLIGHT_B_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLIGHT_B_CONFIG)) \
	  WORK_HOME=$(abspath $(FLIGHT_B_DIR)/orfs) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLIGHT_B_THREADS) \
	  do-6_report do-gds > $(FLIGHT_B_DIR)/finish.log 2>&1 || (tail -30 $(FLIGHT_B_DIR)/finish.log; exit 1)
	$(if $(filter $(call folder_forms,$(FLIGHT_B_RELEASED)),$(call folder_forms,$(FLIGHT_B_DIR))), \
	  $(call check_layout_digest,$(FLIGHT_B_RESULTS)/6_final.def,flight_b), \
	  echo "layout digest: $(FLIGHT_B_DIR) is not revision B's released folder, so its DEF is not checked")
	cp $(FLIGHT_B_RESULTS)/6_final.def $@
	cp $(FLIGHT_B_RESULTS)/6_final.v $(FLIGHT_B_DIR)/final.v
	cp $(FLIGHT_B_RESULTS)/6_final.gds $(FLIGHT_B_DIR)/final.gds

.PHONY: flight-b flight-b-rtl flight-b-synth flight-b-place flight-b-global-route flight-b-ci equivalence-flight_b
flight-b-rtl: $(FLIGHT_B_DIR)/rtl/.patched $(FLIGHT_B_DIR)/tb/.patched
flight-b-synth: $(FLIGHT_B_DIR)/synth/$(TOP).v
flight-b: $(FLIGHT_B_DIR)/final.def $(FLIGHT_B_DIR)/synth/$(TOP).v $(FLIGHT_B_DIR)/tb/.patched

# Placement, its checks and early sign-off, as CI runs them
flight-b-place: $(FLIGHT_B_DIR)/synth/$(TOP).v
	$(FLIGHT_B_MAKE) place

flight-b-ci: flight-b-place
	$(FLIGHT_B_MAKE) ci-place early
	python3 scripts/floorplan_utilization.py --results $(FLIGHT_B_RESULTS) --target $(FLIGHT_B_UTILIZATION)

flight-b-global-route: $(FLIGHT_B_DIR)/synth/$(TOP).v
	$(FLIGHT_B_MAKE) global-route

equivalence-flight_b: $(FLIGHT_B_DIR)/final.def $(FLIGHT_B_DIR)/synth/$(TOP).v
	$(FLIGHT_B_MAKE) equivalence EQ_LAYOUT=$(FLIGHT_B_RESULTS)/6_final.odb

endif
