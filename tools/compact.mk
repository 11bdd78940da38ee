# Tool rules for the compact derivative

# Folders, settings and the patched RTL of the derivative
COMPACT_DIR ?= build/compact
COMPACT_CONFIG = flow/compact.mk
COMPACT_NAME = $(TOP)_compact
COMPACT_RESULTS = $(abspath $(COMPACT_DIR)/orfs)/results/ihp-sg13g2/$(COMPACT_NAME)/base
COMPACT_RTL = $(addprefix $(COMPACT_DIR)/,$(DESIGN_RTL))
COMPACT_PATCHES = eco/eco1_rtl.patch eco/eco2_rtl.patch eco/compact_rtl.patch eco/latency_rtl.patch
COMPACT_TEST_PATCHES = eco/eco1_tests.patch eco/eco2_tests.patch eco/compact_tests.patch
COMPACT_THREADS ?= $(THREADS)
COMPACT_UTILIZATION := $(shell sed -n 's/^export CORE_UTILIZATION_TARGET = //p' $(COMPACT_CONFIG))
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_DIR) FLOW_CONFIG=$(COMPACT_CONFIG) \
	RTL_FILES="$(COMPACT_RTL)" SIGNOFF_CONFIG=signoff/$(COMPACT_NAME).toml THREADS=$(COMPACT_THREADS)
COMPACT_RELEASED = $(call released_folder,$(COMPACT_CONFIG))
$(call refuse_released,$(COMPACT_DIR),the compact derivative,$(COMPACT_RELEASED))

# Patched copies of the RTL and of the bench
$(COMPACT_DIR)/rtl/.patched: $(COMPACT_PATCHES) $(DESIGN_RTL)
	rm -rf $(COMPACT_DIR)/rtl
	mkdir -p $(COMPACT_DIR)
	cp -r rtl $(COMPACT_DIR)/rtl
	for patch in $(COMPACT_PATCHES); do \
	  (cd $(COMPACT_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

$(COMPACT_RTL): $(COMPACT_DIR)/rtl/.patched

$(COMPACT_DIR)/tb/.patched: $(COMPACT_TEST_PATCHES) $(BENCH_SOURCES)
	rm -rf $(COMPACT_DIR)/tb $(COMPACT_DIR)/tests
	mkdir -p $(COMPACT_DIR)
	cp -r tb tests $(COMPACT_DIR)/
	for patch in $(COMPACT_TEST_PATCHES); do \
	  (cd $(COMPACT_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

ifneq ($(BUILD_DIR),$(COMPACT_DIR))

# Synthesis and layout by the rules of flow.mk, in the derivative's folder
$(COMPACT_DIR)/synth/$(TOP).v: $(COMPACT_DIR)/rtl/.patched $(SDC_FILES) tools/synth.tcl
	$(COMPACT_MAKE) $@

$(COMPACT_RESULTS)/5_route.odb: $(COMPACT_DIR)/synth/$(TOP).v $(FLOW_SCRIPTS) $(COMPACT_CONFIG) $(SDC_FILES)
	$(COMPACT_MAKE) route

# Spare clusters of 13 cells on the routed database, every other cell locked. The routed stages keep
# the global route's constraints, and the flow's route target writes no copy of them.
COMPACT_SPARE_CLUSTERS ?= 40
$(COMPACT_RESULTS)/6_1_fill.odb: $(COMPACT_RESULTS)/5_route.odb eco/spares.tcl eco/edit.tcl
	ECO_NAME=spares SPARE_START=$< ECO_OUT=$(COMPACT_RESULTS) SPARE_CLUSTERS=$(COMPACT_SPARE_CLUSTERS) SPARE_TIES=3 \
	  SPARE_POINTS=wires MACRO_HALO_X=$(MACRO_HALO_X) MACRO_HALO_Y=$(MACRO_HALO_Y) $(ECO_ENV) \
	  $(LAYPNR) -threads $(COMPACT_THREADS) -exit eco/spares.tcl > $(COMPACT_DIR)/spares.log 2>&1 || (tail -30 $(COMPACT_DIR)/spares.log; exit 1)
	cp $(COMPACT_RESULTS)/5_1_grt.sdc $(COMPACT_RESULTS)/6_1_fill.sdc
	cp $(COMPACT_RESULTS)/5_1_grt.sdc $(COMPACT_RESULTS)/6_final.sdc
	grep -E "^ECO:.*(spare cells|moved|grid)|VIOLATED" $(COMPACT_DIR)/spares.log

# Final report and GDS merge on the database with the spares. In the derivative's released folder the
# DEF must match its layout digest before it is copied out.
$(COMPACT_DIR)/final.def: $(COMPACT_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(COMPACT_CONFIG)) \
	  WORK_HOME=$(abspath $(COMPACT_DIR)/orfs) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(COMPACT_THREADS) \
	  do-6_report do-gds > $(COMPACT_DIR)/finish.log 2>&1 || (tail -30 $(COMPACT_DIR)/finish.log; exit 1)
	$(if $(filter $(call folder_forms,$(COMPACT_RELEASED)),$(call folder_forms,$(COMPACT_DIR))), \
	  $(call check_layout_digest,$(COMPACT_RESULTS)/6_final.def,compact), \
	  echo "layout digest: $(COMPACT_DIR) is not the compact derivative's released folder, so its DEF is not checked")
	cp $(COMPACT_RESULTS)/6_final.def $@
	cp $(COMPACT_RESULTS)/6_final.v $(COMPACT_DIR)/final.v
	cp $(COMPACT_RESULTS)/6_final.gds $(COMPACT_DIR)/final.gds

.PHONY: compact compact-rtl compact-synth compact-place compact-ci equivalence-compact
compact-rtl: $(COMPACT_DIR)/rtl/.patched $(COMPACT_DIR)/tb/.patched
compact-synth: $(COMPACT_DIR)/synth/$(TOP).v
compact: $(COMPACT_DIR)/final.def $(COMPACT_DIR)/synth/$(TOP).v $(COMPACT_DIR)/tb/.patched

# Placement, its checks and early sign-off, as CI runs them
compact-place: $(COMPACT_DIR)/synth/$(TOP).v
	$(COMPACT_MAKE) place

compact-ci: compact-place
	$(COMPACT_MAKE) ci-place early
	python3 scripts/floorplan_utilization.py --results $(COMPACT_RESULTS) --target $(COMPACT_UTILIZATION)

equivalence-compact: $(COMPACT_DIR)/final.def $(COMPACT_DIR)/synth/$(TOP).v
	$(COMPACT_MAKE) equivalence EQ_LAYOUT=$(COMPACT_RESULTS)/6_final.odb

endif
