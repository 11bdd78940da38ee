# Tool rules for the low-power derivative

# Folders, settings and the patched RTL of the derivative, and of its build without the access gating
LOW_POWER_DIR ?= build/low_power
LOW_POWER_NOGATE_DIR ?= build/low_power_nogate
LOW_POWER_CONFIG = flow/low_power.mk
LOW_POWER_NAME = $(TOP)_low_power
LOW_POWER_DESIGN = eco/$(LOW_POWER_NAME).json
LOW_POWER_RESULTS = $(abspath $(LOW_POWER_DIR)/orfs)/results/ihp-sg13g2/$(LOW_POWER_NAME)/base
LOW_POWER_PATCHES = eco/eco1_rtl.patch eco/eco2_rtl.patch eco/low_power_rtl.patch eco/low_power_gating.patch eco/latency_rtl.patch
LOW_POWER_NOGATE_PATCHES = $(filter-out %/low_power_gating.patch,$(LOW_POWER_PATCHES))
LOW_POWER_TEST_PATCHES = eco/eco1_tests.patch eco/eco2_tests.patch eco/low_power_tests.patch eco/low_power_fullscale.patch
LOW_POWER_THREADS ?= 8
LOW_POWER_UTILIZATION := $(shell sed -n 's/^export CORE_UTILIZATION_TARGET = //p' $(LOW_POWER_CONFIG))
LOW_POWER_RELEASED = $(filter build/low_power,$(call released_folder,$(LOW_POWER_CONFIG)))
LOW_POWER_NOGATE_RELEASED = $(filter build/low_power_nogate,$(call released_folder,$(LOW_POWER_CONFIG)))
$(call refuse_released,$(LOW_POWER_DIR),the low-power derivative,$(LOW_POWER_RELEASED))
$(call refuse_released,$(LOW_POWER_NOGATE_DIR),the low-power derivative without gating,$(LOW_POWER_NOGATE_RELEASED))

# The patch adds a source file, so the list comes from the design's description, relative to its copy
LOW_POWER_SOURCES := $(patsubst build/low_power/%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOW_POWER_DESIGN)"))["files"]))'))
LOW_POWER_RTL = $(addprefix $(LOW_POWER_DIR)/,$(LOW_POWER_SOURCES))
LOW_POWER_NOGATE_RTL = $(addprefix $(LOW_POWER_NOGATE_DIR)/,$(LOW_POWER_SOURCES))

LOW_POWER_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LOW_POWER_DIR) FLOW_CONFIG=$(LOW_POWER_CONFIG) \
	RTL_FILES="$(LOW_POWER_RTL)" SIGNOFF_CONFIG=signoff/$(LOW_POWER_NAME).toml THREADS=$(LOW_POWER_THREADS)
LOW_POWER_NOGATE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LOW_POWER_NOGATE_DIR) FLOW_CONFIG=$(LOW_POWER_CONFIG) \
	RTL_FILES="$(LOW_POWER_NOGATE_RTL)" THREADS=$(LOW_POWER_THREADS)

# Patched copies of the RTL and of the bench
# $(call patch_copy,FOLDER,PATCHES,SOURCES)
define patch_copy
	rm -rf $(addprefix $(1)/,$(3))
	mkdir -p $(1)
	cp -r $(3) $(1)/
	for patch in $(2); do \
	  (cd $(1) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@
endef

$(LOW_POWER_DIR)/rtl/.patched: $(LOW_POWER_PATCHES) $(DESIGN_RTL)
	$(call patch_copy,$(LOW_POWER_DIR),$(LOW_POWER_PATCHES),rtl)
	ls $(LOW_POWER_RTL) > /dev/null

$(LOW_POWER_NOGATE_DIR)/rtl/.patched: $(LOW_POWER_NOGATE_PATCHES) $(DESIGN_RTL)
	$(call patch_copy,$(LOW_POWER_NOGATE_DIR),$(LOW_POWER_NOGATE_PATCHES),rtl)
	ls $(LOW_POWER_NOGATE_RTL) > /dev/null

$(LOW_POWER_RTL): $(LOW_POWER_DIR)/rtl/.patched
$(LOW_POWER_NOGATE_RTL): $(LOW_POWER_NOGATE_DIR)/rtl/.patched

# The derivative's full-scale case comes from its generator, into the copy
LOW_POWER_CASE_MODEL = model/gen_low_power_cases.py model/gen_eco_cases.py model/gen_cases.py model/ibt_model.py
$(LOW_POWER_DIR)/tb/.patched: $(LOW_POWER_TEST_PATCHES) $(BENCH_SOURCES) $(LOW_POWER_CASE_MODEL)
	$(call patch_copy,$(LOW_POWER_DIR),$(LOW_POWER_TEST_PATCHES),tb tests)
	python3 model/gen_low_power_cases.py --output $(LOW_POWER_DIR)/tests/cases || (rm -f $@; exit 1)

ifeq ($(filter $(LOW_POWER_DIR) $(LOW_POWER_NOGATE_DIR),$(BUILD_DIR)),)

# Synthesis and layout by the rules of flow.mk, in the derivative's folders. The settings choose the
# constraints that synthesis reads, and the second make does not see them, so its netlist goes first.
$(LOW_POWER_DIR)/synth/$(TOP).v: $(LOW_POWER_DIR)/rtl/.patched $(SDC_FILES) tools/synth.tcl $(LOW_POWER_CONFIG)
	rm -f $@
	$(LOW_POWER_MAKE) $@

$(LOW_POWER_NOGATE_DIR)/synth/$(TOP).v: $(LOW_POWER_NOGATE_DIR)/rtl/.patched $(SDC_FILES) tools/synth.tcl $(LOW_POWER_CONFIG)
	rm -f $@
	$(LOW_POWER_NOGATE_MAKE) $@

$(LOW_POWER_RESULTS)/5_route.odb: $(LOW_POWER_DIR)/synth/$(TOP).v $(FLOW_SCRIPTS) $(LOW_POWER_CONFIG) $(SDC_FILES)
	$(LOW_POWER_MAKE) route

# Spare clusters of 13 cells on the routed database, every other cell locked, as in the compact
# derivative. The routed stages keep the global route's constraints.
LOW_POWER_SPARE_CLUSTERS ?= 40
$(LOW_POWER_RESULTS)/6_1_fill.odb: $(LOW_POWER_RESULTS)/5_route.odb eco/spares.tcl eco/edit.tcl
	ECO_NAME=spares SPARE_START=$< ECO_OUT=$(LOW_POWER_RESULTS) SPARE_CLUSTERS=$(LOW_POWER_SPARE_CLUSTERS) SPARE_TIES=3 \
	  SPARE_POINTS=wires MACRO_HALO_X=$(MACRO_HALO_X) MACRO_HALO_Y=$(MACRO_HALO_Y) $(ECO_ENV) \
	  $(LAYPNR) -threads $(LOW_POWER_THREADS) -exit eco/spares.tcl > $(LOW_POWER_DIR)/spares.log 2>&1 || (tail -30 $(LOW_POWER_DIR)/spares.log; exit 1)
	cp $(LOW_POWER_RESULTS)/5_1_grt.sdc $(LOW_POWER_RESULTS)/6_1_fill.sdc
	cp $(LOW_POWER_RESULTS)/5_1_grt.sdc $(LOW_POWER_RESULTS)/6_final.sdc
	grep -E "^ECO:.*(spare cells|moved|grid)|VIOLATED" $(LOW_POWER_DIR)/spares.log

# Final report and GDS merge on the database with the spares. In the derivative's released folder the
# DEF must match its layout digest before it is copied out.
$(LOW_POWER_DIR)/final.def: $(LOW_POWER_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(LOW_POWER_CONFIG)) \
	  WORK_HOME=$(abspath $(LOW_POWER_DIR)/orfs) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LOW_POWER_THREADS) \
	  do-6_report do-gds > $(LOW_POWER_DIR)/finish.log 2>&1 || (tail -30 $(LOW_POWER_DIR)/finish.log; exit 1)
	$(if $(filter $(call folder_forms,$(LOW_POWER_RELEASED)),$(call folder_forms,$(LOW_POWER_DIR))), \
	  $(call check_layout_digest,$(LOW_POWER_RESULTS)/6_final.def,low_power), \
	  echo "layout digest: $(LOW_POWER_DIR) is not the low-power derivative's released folder, so its DEF is not checked")
	cp $(LOW_POWER_RESULTS)/6_final.def $@
	cp $(LOW_POWER_RESULTS)/6_final.v $(LOW_POWER_DIR)/final.v
	cp $(LOW_POWER_RESULTS)/6_final.gds $(LOW_POWER_DIR)/final.gds

# The build without the access gating, for the power table only: the flow's own stages to the finished
# layout, with no spares
$(LOW_POWER_NOGATE_DIR)/final.def: $(LOW_POWER_NOGATE_DIR)/synth/$(TOP).v $(FLOW_SCRIPTS) $(LOW_POWER_CONFIG) $(SDC_FILES)
	$(LOW_POWER_NOGATE_MAKE) final

.PHONY: low-power low-power-rtl low-power-synth low-power-place low-power-global-route low-power-ci
.PHONY: equivalence-low-power low-power-nogate low-power-nogate-power
low-power-rtl: $(LOW_POWER_DIR)/rtl/.patched $(LOW_POWER_DIR)/tb/.patched
low-power-synth: $(LOW_POWER_DIR)/synth/$(TOP).v
low-power: $(LOW_POWER_DIR)/final.def $(LOW_POWER_DIR)/synth/$(TOP).v $(LOW_POWER_DIR)/tb/.patched
low-power-nogate: $(LOW_POWER_NOGATE_DIR)/final.def

# Placement, its checks and early sign-off, as CI runs them
low-power-place: $(LOW_POWER_DIR)/synth/$(TOP).v
	$(LOW_POWER_MAKE) place

low-power-ci: low-power-place
	$(LOW_POWER_MAKE) ci-place early
	python3 scripts/floorplan_utilization.py --results $(LOW_POWER_RESULTS) --target $(LOW_POWER_UTILIZATION)

low-power-global-route: $(LOW_POWER_DIR)/synth/$(TOP).v
	$(LOW_POWER_MAKE) global-route

equivalence-low-power: $(LOW_POWER_DIR)/final.def $(LOW_POWER_DIR)/synth/$(TOP).v
	$(LOW_POWER_MAKE) equivalence EQ_LAYOUT=$(LOW_POWER_RESULTS)/6_final.odb

# Power of the build without the access gating, judged by the derivative's configuration on the same
# workload, for the table of both measures
LOW_POWER_NOGATE_SIGNOFF = build/signoff/$(LOW_POWER_NAME)_nogate
low-power-nogate-power: $(LOW_POWER_NOGATE_DIR)/final.def $(LOW_POWER_DIR)/tb/.patched
	signoff run signoff/$(LOW_POWER_NAME).toml --only power -D lp=$(LOW_POWER_NOGATE_DIR) \
	  -j $(LOW_POWER_THREADS) --out $(LOW_POWER_NOGATE_SIGNOFF)

endif
