# Hortensia-IBT build

.DEFAULT_GOAL := place

# Folders of the released levels
# No other build may write under them: a level's rules call $(call refuse_released,FOLDER,WHAT,OWN)
# on each folder that they write, so that make stops while it reads the makefiles, before any rule runs.
# OWN names the released folder of that level itself, if any, which its own rules may write.
RELEASED_DIRS = build/flow build/eco1 build/flight build/flight_a1 build/compact build/low_power build/low_power_nogate \
	build/flight_b
folder_forms = $(abspath $(1)) $(realpath $(1))
folder_within = $(strip $(foreach dir,$(2),$(filter $(call folder_forms,$(dir)) $(addsuffix /%,$(call folder_forms,$(dir))),$(call folder_forms,$(1)))))
refuse_released = $(if $(call folder_within,$(1),$(filter-out $(3),$(RELEASED_DIRS))),$(error $(2) would write $(1), which lies in a released level's folder ($(RELEASED_DIRS)); give it a folder of its own))

# Released folders that the layout flow builds, each with the only settings that may build it
RELEASED_LAYOUTS = build/flow:flow/config.mk build/compact:flow/compact.mk build/low_power:flow/low_power.mk \
	build/low_power_nogate:flow/low_power.mk build/flight_b:flow/flight_b.mk

include tools/flow.mk
include tools/sim.mk
include tools/unit.mk
include tools/eco.mk
include tools/compact.mk
include tools/low_power.mk
include tools/flight_b.mk
include tools/single_port.mk

# Reference model checks
.PHONY: model-check ci
model-check:
	python3 model/test_model.py

# Landing checks, as CI runs them
ci:
	scripts/ci_steps.sh

# Own sign-off scripts on the finished layout, as it stands
PYTHON_EXE ?= python3
CHECK_DIR ?= $(BUILD_DIR)/checks
SIGNOFF_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
OWN_CHECKS = scan-shift reset-x clock-tree utilization top-metal eco-room
# The bank macro is the released two-port one unless the layout settings name another
TYPICAL_BANK_MACRO = $(or $(BANK_MACRO),RM_IHPSG13_2P_512x32_c2_bm_bist)
TYPICAL_LIB_FILES = $(PLATFORM_LIBS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(SRAM_DIR)/lib/$(TYPICAL_BANK_MACRO)_typ_1p20V_25C.lib \
                    $(PLATFORM_LIBS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
.PHONY: own-checks signoff check-spares $(addprefix check-,$(OWN_CHECKS))

own-checks:
	CHECK_DIR=$(CHECK_DIR) scripts/own_checks.sh $(OWN_CHECKS)

check-scan-shift:
	python3 scripts/scan_shift.py --netlist $(BUILD_DIR)/final.v --work $(CHECK_DIR)/scan_shift

check-reset-x:
	python3 scripts/reset_x.py --netlist $(BUILD_DIR)/final.v --work $(CHECK_DIR)/reset_x

check-clock-tree:
	python3 scripts/clock_tree.py --db $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	  --spef-dir $(SIGNOFF_SPEF_DIR) --rcx-rules $(PLATFORM_DIR)/rcx_patterns.rules --work $(CHECK_DIR)/clock_tree \
	  --libs "slow=$(SLOW_LIB_FILES)" --libs "typical=$(TYPICAL_LIB_FILES)" --libs "fast=$(FAST_LIB_FILES)"

check-utilization:
	python3 scripts/floorplan_utilization.py --results $(RESULTS) --target $(CORE_UTILIZATION_TARGET)

check-top-metal:
	$(PYTHON_EXE) scripts/check_gds.py --gds $(BUILD_DIR)/final.gds --def $(BUILD_DIR)/final.def

check-eco-room:
	LAYOUT_DB=$(RESULTS)/6_final.odb tools/layout.sh scripts/check_eco_room.tcl

# Hand-off views against the layout they were written from and against sign-off's port timing
.PHONY: check-views
check-views:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(VIEW_RESULTS)/6_final.def --top $(TOP) \
	  --signoff $(VIEW_SIGNOFF) --lefs "$(VIEW_LEFS)" --work $(VIEWS_DIR)/check --openroad $(OPENROAD) \
	  $(foreach corner,$(VIEW_CORNERS),--scale $(corner)=$($(corner)_VIEW_C_SCALE)) \
	  --libs "slow=$(SLOW_LIB_FILES)" --libs "fast=$(FAST_LIB_FILES)"

# Flow and sign-off hold slack on the worst sign-off endpoints of every mode and corner
SIGNOFF_TIMING ?= build/signoff/$(TOP)/timing
.PHONY: hold-compare
hold-compare: $(FINAL_SPEF)
	LAYOUT_DB=$(RESULTS)/6_final.odb SPEF=$(FINAL_SPEF_DIR)/typ.spef SLOW_SPEF=$(FINAL_SPEF_DIR)/slow.spef \
	FAST_SPEF=$(FINAL_SPEF_DIR)/fast.spef FLOW_SDC=$(FLOW_SDC) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	python3 scripts/hold_compare.py --timing $(SIGNOFF_TIMING) --work $(CHECK_DIR)/hold_compare

# The kit's extra DRC rules, which sign-off leaves out at this size, in groups side by side on pinned
# cores; the run fails on a marker or on a group that does not finish
DRC_EXTRA_DIR ?= build/drc_extra
DRC_EXTRA_CORES ?= 6
.PHONY: drc-extra
drc-extra: $(BUILD_DIR)/final.gds
	rm -rf $(DRC_EXTRA_DIR)
	mkdir -p $(DRC_EXTRA_DIR)
	cp $< $(DRC_EXTRA_DIR)/$(TOP).gds
	python3 scripts/drc_extra.py --gds $(DRC_EXTRA_DIR)/$(TOP).gds --top $(TOP) --out $(abspath $(DRC_EXTRA_DIR))/run \
	  --cores $(DRC_EXTRA_CORES) --limit-minutes 150 > $(DRC_EXTRA_DIR)/run.log 2>&1 \
	  || (tail -40 $(DRC_EXTRA_DIR)/run.log; exit 1)
	tail -5 $(DRC_EXTRA_DIR)/run.log

# Spare gate clusters of a database against the plan's minimums
# The released clusters of the flight database and A1 have two tie cells with 11 and 10 loads, above the
# Liberty fanout limit of 8, and keep them; the derivative's three tie cells stay within 8
SPARE_CHECK_ARGS ?= --fanout-limit 11
check-spares:
	python3 scripts/count_spares.py --def $(BUILD_DIR)/final.def --table $(CHECK_DIR)/spares.rst $(SPARE_CHECK_ARGS)

# Layout digests of the released levels
# Each level's rule compares the DEF that it is about to copy out with the level's committed digest of
# cells, wires and vias, and stops on a mismatch. LAYOUT_DIGEST_CHECK=0 turns that off for development.
# check-digests compares the seven DEFs as they stand, whatever the setting, and make signoff runs it.
LAYOUT_DIGEST_CHECK ?= 1
DIGEST_LEVELS = base eco1 flight flight_a1 compact low_power flight_b
base_DIGEST = eco/$(TOP).digest
eco1_DIGEST = eco/$(TOP)_eco1.digest
flight_DIGEST = eco/$(TOP)_flight.digest
flight_a1_DIGEST = eco/$(TOP)_flight_a1.digest
compact_DIGEST = eco/$(TOP)_compact.digest
low_power_DIGEST = eco/$(TOP)_low_power.digest
flight_b_DIGEST = eco/$(TOP)_flight_b.digest
base_DIGEST_DEF = $(BUILD_DIR)/final.def
eco1_DIGEST_DEF = $(ECO1_DIR)/final.def
flight_DIGEST_DEF = $(FLIGHT_DIR)/final.def
flight_a1_DIGEST_DEF = $(A1_DIR)/final.def
compact_DIGEST_DEF = $(COMPACT_DIR)/final.def
low_power_DIGEST_DEF = $(LOW_POWER_DIR)/final.def
flight_b_DIGEST_DEF = $(FLIGHT_B_DIR)/final.def
base_LEVEL = the engineering model
eco1_LEVEL = ECO 1
flight_LEVEL = the flight database
flight_a1_LEVEL = metal revision A1
compact_LEVEL = the compact derivative
low_power_LEVEL = the low-power derivative
flight_b_LEVEL = flight revision B

# $(call check_layout_digest,DEF,LEVEL)
check_layout_digest = $(if $(filter 0,$(LAYOUT_DIGEST_CHECK)), \
	echo "layout digest: $($(2)_LEVEL) is not checked (LAYOUT_DIGEST_CHECK=0)", \
	python3 scripts/layout_digest.py check --def $(1) --digest $($(2)_DIGEST) --name "$($(2)_LEVEL)")

.PHONY: layout-digests check-digests
layout-digests:
	$(foreach level,$(DIGEST_LEVELS),python3 scripts/layout_digest.py write --def $($(level)_DIGEST_DEF) \
	  --out $($(level)_DIGEST) --name "$($(level)_LEVEL)" || exit 1;)

check-digests:
	status=0; \
	$(foreach level,$(DIGEST_LEVELS),python3 scripts/layout_digest.py check --quiet --def $($(level)_DIGEST_DEF) \
	  --digest $($(level)_DIGEST) --name "$($(level)_LEVEL)" || status=1;) \
	exit $$status

# Whole sign-off of the eight levels (engineering model, ECO 1, flight, its metal revision A1, the compact
# derivative, the low-power derivative, flight revision B and the single-port derivative): each database to GDS, the sign-off command
# on it, then the project's own checks on it. Each level writes its own verdict, and make goes on past a level that fails
# to build, so that a miss in one leaves the others' verdicts as they are. The levels run side by side,
# SIGNOFF_PARALLEL at a time, with SIGNOFF_JOBS cores each. Three runs of five cores fit the machine's 15
# cores and 47 GB with nothing else running; five side by side filled the memory and lost a run to the
# out-of-memory killer (runs/release_1.2.rst gives the peaks). SIGNOFF_ARGS=--release applies the release
# bars. The layout's thread counts (THREADS for the flow, ECO_THREADS for the ECO stages) are those that
# built the released databases, whose digests each level checks. Once every level has run, the seven
# released layouts are compared with their committed digests.
SIGNOFF_ARGS ?=
SIGNOFF_PARALLEL ?= 3
SIGNOFF_JOBS ?= 5
LEVEL_CHECKS = scan-shift reset-x clock-tree top-metal
SIGNOFF_STATUS = build/signoff_status
SIGNOFF_LEVELS = signoff-base signoff-eco1 signoff-flight signoff-flight_a1 signoff-compact signoff-low-power \
	signoff-flight-b signoff-single-port
.PHONY: signoff $(SIGNOFF_LEVELS)
signoff:
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/*.txt
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(SIGNOFF_LEVELS); \
	status=$$?; \
	for level in $(SIGNOFF_LEVELS:signoff-%=%); do \
	  [ -f $(SIGNOFF_STATUS)/$$level.txt ] || echo "$$level: FAIL (not built)" > $(SIGNOFF_STATUS)/$$level.txt; \
	done; \
	cat $(SIGNOFF_STATUS)/*.txt; \
	$(MAKE) --no-print-directory check-digests || status=1; \
	! grep -q FAIL $(SIGNOFF_STATUS)/*.txt && [ $$status -eq 0 ]

signoff-base: final
	mkdir -p $(SIGNOFF_STATUS)
	status=PASS; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=FAIL; \
	CHECK_DIR=$(CHECK_DIR) scripts/own_checks.sh $(OWN_CHECKS) || status=FAIL; \
	echo "engineering model: $$status" > $(SIGNOFF_STATUS)/base.txt

signoff-eco1: eco1
	mkdir -p $(SIGNOFF_STATUS)
	status=PASS; \
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=FAIL; \
	BUILD_DIR=$(ECO1_DIR) SIGNOFF_SPEF_DIR=build/signoff/$(TOP)_eco1/parasitics CHECK_DIR=$(ECO1_DIR)/checks \
	  scripts/own_checks.sh $(LEVEL_CHECKS) || status=FAIL; \
	echo "ECO 1: $$status" > $(SIGNOFF_STATUS)/eco1.txt

signoff-flight: flight
	mkdir -p $(SIGNOFF_STATUS)
	status=PASS; \
	signoff run signoff/$(TOP)_flight.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=FAIL; \
	BUILD_DIR=$(FLIGHT_DIR) SIGNOFF_SPEF_DIR=build/signoff/$(TOP)_flight/parasitics CHECK_DIR=$(FLIGHT_DIR)/checks \
	  scripts/own_checks.sh $(LEVEL_CHECKS) eco-flops spares || status=FAIL; \
	echo "flight: $$status" > $(SIGNOFF_STATUS)/flight.txt

signoff-flight_a1: flight_a1
	mkdir -p $(SIGNOFF_STATUS)
	status=PASS; \
	signoff run signoff/$(TOP)_flight_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=FAIL; \
	BUILD_DIR=$(A1_DIR) SIGNOFF_SPEF_DIR=build/signoff/$(TOP)_flight_a1/parasitics CHECK_DIR=$(A1_DIR)/checks \
	  scripts/own_checks.sh $(LEVEL_CHECKS) spares || status=FAIL; \
	echo "flight A1: $$status" > $(SIGNOFF_STATUS)/flight_a1.txt

# The compact derivative, in its own folder with its own settings and verdict, so that a miss there
# leaves the other levels' verdicts as they are. Its sign-off compares its pins with the engineering
# model's.
signoff-compact: compact build/flow/final.def
	mkdir -p $(SIGNOFF_STATUS)
	status=PASS; \
	signoff run signoff/$(TOP)_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=FAIL; \
	BUILD_DIR=$(COMPACT_DIR) FLOW_CONFIG=$(COMPACT_CONFIG) SIGNOFF_SPEF_DIR=build/signoff/$(TOP)_compact/parasitics SPARE_CHECK_ARGS="--ties 3" \
	  CHECK_DIR=$(COMPACT_DIR)/checks scripts/own_checks.sh $(LEVEL_CHECKS) utilization spares || status=FAIL; \
	echo "compact derivative: $$status" > $(SIGNOFF_STATUS)/compact.txt

# The low-power derivative, in its own folder with its own settings and verdict. Its sign-off compares
# its pins with the engineering model's.
signoff-low-power: low-power build/flow/final.def
	mkdir -p $(SIGNOFF_STATUS)
	status=PASS; \
	signoff run signoff/$(LOW_POWER_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=FAIL; \
	BUILD_DIR=$(LOW_POWER_DIR) FLOW_CONFIG=$(LOW_POWER_CONFIG) SIGNOFF_SPEF_DIR=build/signoff/$(LOW_POWER_NAME)/parasitics SPARE_CHECK_ARGS="--ties 3" \
	  CHECK_DIR=$(LOW_POWER_DIR)/checks scripts/own_checks.sh $(LEVEL_CHECKS) utilization spares || status=FAIL; \
	$(call bank_power,build/signoff/$(LOW_POWER_NAME),$(LOW_POWER_DIR),--limits signoff/$(LOW_POWER_NAME).limits.toml) \
	  > $(LOW_POWER_DIR)/checks/bank_power.log 2>&1 || status=FAIL; \
	tail -2 $(LOW_POWER_DIR)/checks/bank_power.log; \
	echo "low-power derivative: $$status" > $(SIGNOFF_STATUS)/low-power.txt

# Flight revision B, in its own folder with its own settings and verdict. Its sign-off compares its pins
# with the engineering model's.
signoff-flight-b: flight-b build/flow/final.def
	mkdir -p $(SIGNOFF_STATUS)
	status=PASS; \
	signoff run signoff/$(FLIGHT_B_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=FAIL; \
	BUILD_DIR=$(FLIGHT_B_DIR) FLOW_CONFIG=$(FLIGHT_B_CONFIG) SIGNOFF_SPEF_DIR=build/signoff/$(FLIGHT_B_NAME)/parasitics SPARE_CHECK_ARGS="--ties 3" \
	  CHECK_DIR=$(FLIGHT_B_DIR)/checks scripts/own_checks.sh $(LEVEL_CHECKS) utilization spares || status=FAIL; \
	echo "flight revision B: $$status" > $(SIGNOFF_STATUS)/flight-b.txt

# The single-port derivative, in its own folder with its own settings and verdict. Its sign-off compares
# its pins with the engineering model's, and its bank macros' clock edges are priced again against its
# power goal, since sign-off's power multiplies the probabilities of each macro's enables.
SINGLE_PORT_BANK_LIB = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
SINGLE_PORT_SIGNOFF ?= build/signoff/$(SINGLE_PORT_NAME)
single_port_power = python3 scripts/bank_power.py --run $(1) --netlist $(2)/final.v --liberty $(SINGLE_PORT_BANK_LIB) \
	--cell RM_IHPSG13_1P_256x32_c2_bm_bist --banks 16 --ports A --exclusive-selects $(3)
signoff-single-port: single-port build/flow/final.def
	mkdir -p $(SIGNOFF_STATUS) $(SINGLE_PORT_DIR)/checks
	status=PASS; \
	signoff run signoff/$(SINGLE_PORT_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=FAIL; \
	BUILD_DIR=$(SINGLE_PORT_DIR) FLOW_CONFIG=$(SINGLE_PORT_CONFIG) SIGNOFF_SPEF_DIR=$(SINGLE_PORT_SIGNOFF)/parasitics \
	  SPARE_CHECK_ARGS="--ties 3 --bank-master RM_IHPSG13_1P_256x32_c2_bm_bist --regions south,ring,mask-unit,rate-trigger,spine" \
	  CHECK_DIR=$(SINGLE_PORT_DIR)/checks scripts/own_checks.sh $(LEVEL_CHECKS) utilization spares || status=FAIL; \
	$(call single_port_power,$(SINGLE_PORT_SIGNOFF),$(SINGLE_PORT_DIR),--limits signoff/$(SINGLE_PORT_NAME).limits.toml) \
	  > $(SINGLE_PORT_DIR)/checks/bank_power.log 2>&1 || status=FAIL; \
	tail -2 $(SINGLE_PORT_DIR)/checks/bank_power.log; \
	echo "single-port derivative: $$status" > $(SIGNOFF_STATUS)/single-port.txt

# Sign-off's power multiplies the probabilities of a bank port's enables, which the derivative's wrapper
# drives from one select, so its banks read low. The own check prices their clock edges again with the
# enables taken together and judges the total against the derivative's power goal.
# $(call bank_power,SIGNOFF_RUN,BUILD,ARGS)
BANK_TYPICAL_LIB = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
bank_power = python3 scripts/bank_power.py --run $(1) --netlist $(2)/final.v --liberty $(BANK_TYPICAL_LIB) $(3)

# Power by group of A1, the derivative with the long images alone and with both measures, for its run
# record, from the sign-off runs of each (A1's and the derivative's whole runs, the build without gating
# by make low-power-nogate-power)
LOW_POWER_FIGURES = runs/low_power_power.rst
.PHONY: low-power-figures
low-power-figures:
	{ echo ".. Generated by make low-power-figures (scripts/power_table.py, scripts/bank_power.py) from the"; \
	  echo "   sign-off runs named in the run record of the low-power derivative. Do not edit."; echo; \
	  python3 scripts/power_table.py --level "Flight A1" build/signoff/$(TOP)_flight_a1/report.json \
	    build/signoff/$(TOP)_flight_a1/power/instances.tsv \
	    --level "Long images alone" $(LOW_POWER_NOGATE_SIGNOFF)/report.json $(LOW_POWER_NOGATE_SIGNOFF)/power/instances.tsv \
	    --level "Both measures" build/signoff/$(LOW_POWER_NAME)/report.json build/signoff/$(LOW_POWER_NAME)/power/instances.tsv \
	  || exit 1; echo; \
	  echo "Bank clock edges priced with each port's enables taken together, Flight A1::"; echo; \
	  $(call bank_power,build/signoff/$(TOP)_flight_a1,$(A1_DIR),--no-limit) | sed 's/^/    /'; echo; \
	  echo "Long images alone::"; echo; \
	  $(call bank_power,$(LOW_POWER_NOGATE_SIGNOFF),$(LOW_POWER_NOGATE_DIR),--no-limit) | sed 's/^/    /'; echo; \
	  echo "Both measures::"; echo; \
	  $(call bank_power,build/signoff/$(LOW_POWER_NAME),$(LOW_POWER_DIR),--no-limit) | sed 's/^/    /'; \
	} > $(LOW_POWER_FIGURES).new
	grep -c "not judged" $(LOW_POWER_FIGURES).new | grep -qx 3
	mv $(LOW_POWER_FIGURES).new $(LOW_POWER_FIGURES)

# Power of revision B while its memory test runs: sign-off's power on the window of the vectors run in
# which the test runs on fault-free models, with the table by group
FLIGHT_B_TEST_POWER = build/signoff/$(FLIGHT_B_NAME)_memtest
.PHONY: flight-b-test-power
flight-b-test-power: $(FLIGHT_B_DIR)/final.def $(FLIGHT_B_DIR)/tb/.patched
	signoff run signoff/$(FLIGHT_B_NAME)_memtest.toml --only power -j $(FLIGHT_B_THREADS) --out $(FLIGHT_B_TEST_POWER)
	python3 scripts/power_table.py --level "Memory test" $(FLIGHT_B_TEST_POWER)/report.json \
	  $(FLIGHT_B_TEST_POWER)/power/instances.tsv

# Worst paths into the memory test's endpoints of revision B, setup at the slow corner and hold at the
# fast one, on sign-off's parasitics
FLIGHT_B_PATHS = $(FLIGHT_B_DIR)/checks/memory_test_paths
.PHONY: flight-b-paths
flight-b-paths:
	mkdir -p $(FLIGHT_B_PATHS)
	for corner in slow fast; do \
	  spef=$$(ls $(FLIGHT_B_SIGNOFF)/parasitics/$${corner}_*.spef); \
	  LAYOUT_DB=$(FLIGHT_B_RESULTS)/6_final.odb SPEF=$$spef FLOW_SDC=$(FLOW_SDC) CORNER=$$corner \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  tools/layout.sh scripts/memory_test_paths.tcl > $(FLIGHT_B_PATHS)/$$corner.log 2>&1 || exit 1; \
	  grep -E "^Group|slack \(" $(FLIGHT_B_PATHS)/$$corner.log; \
	done

# Power by group of A1 and revision B on the same workload, for B's run record, from the whole sign-off
# runs of each, with the banks' clock edges priced again beside them
A1_SIGNOFF ?= build/signoff/$(TOP)_flight_a1
FLIGHT_B_SIGNOFF ?= build/signoff/$(FLIGHT_B_NAME)
FLIGHT_B_FIGURES = runs/flight_b_power.rst
.PHONY: flight-b-figures
flight-b-figures:
	{ echo ".. Generated by make flight-b-figures (scripts/power_table.py, scripts/bank_power.py) from the"; \
	  echo "   sign-off runs named in the run record of flight revision B. Do not edit."; echo; \
	  python3 scripts/power_table.py --level "Flight A1" $(A1_SIGNOFF)/report.json $(A1_SIGNOFF)/power/instances.tsv \
	    --level "Revision B" $(FLIGHT_B_SIGNOFF)/report.json $(FLIGHT_B_SIGNOFF)/power/instances.tsv \
	  || exit 1; echo; \
	  echo "Bank clock edges priced with each port's enables taken together, Flight A1::"; echo; \
	  $(call bank_power,$(A1_SIGNOFF),$(A1_DIR),--no-limit) | sed 's/^/    /'; echo; \
	  echo "Revision B::"; echo; \
	  $(call bank_power,$(FLIGHT_B_SIGNOFF),$(FLIGHT_B_DIR),--no-limit) | sed 's/^/    /'; \
	} > $(FLIGHT_B_FIGURES).new
	grep -c "not judged" $(FLIGHT_B_FIGURES).new | grep -qx 2
	mv $(FLIGHT_B_FIGURES).new $(FLIGHT_B_FIGURES)

# Power of the single-port derivative while its memory test runs, as for revision B
SINGLE_PORT_TEST_POWER = build/signoff/$(SINGLE_PORT_NAME)_memtest
.PHONY: single-port-test-power
single-port-test-power: $(SINGLE_PORT_DIR)/final.def $(SINGLE_PORT_DIR)/tb/.patched
	signoff run signoff/$(SINGLE_PORT_NAME)_memtest.toml --only power -j $(SINGLE_PORT_THREADS) --out $(SINGLE_PORT_TEST_POWER)
	python3 scripts/power_table.py --level "Memory test" $(SINGLE_PORT_TEST_POWER)/report.json \
	  $(SINGLE_PORT_TEST_POWER)/power/instances.tsv
	$(call single_port_power,$(SINGLE_PORT_TEST_POWER),$(SINGLE_PORT_DIR),--no-limit)

# Worst paths of the single-port derivative into its read multiplexer, its read select, the bank macros'
# data, address and enable pins, the lanes' compares and the test sequencer, setup at the slow corner and
# hold at the fast one, on sign-off's parasitics
SINGLE_PORT_PATHS = $(SINGLE_PORT_DIR)/checks/bank_paths
SINGLE_PORT_SLOW_LIBS = $(subst RM_IHPSG13_2P_512x32,RM_IHPSG13_1P_256x32,$(SLOW_LIB_FILES))
SINGLE_PORT_FAST_LIBS = $(subst RM_IHPSG13_2P_512x32,RM_IHPSG13_1P_256x32,$(FAST_LIB_FILES))
.PHONY: single-port-paths
single-port-paths:
	mkdir -p $(SINGLE_PORT_PATHS)
	for corner in slow fast; do \
	  spef=$$(ls $(SINGLE_PORT_SIGNOFF)/parasitics/$${corner}_*.spef); \
	  LAYOUT_DB=$(SINGLE_PORT_RESULTS)/6_final.odb SPEF=$$spef FLOW_SDC=$(FLOW_SDC) CORNER=$$corner \
	  SLOW_LIB_FILES="$(SINGLE_PORT_SLOW_LIBS)" FAST_LIB_FILES="$(SINGLE_PORT_FAST_LIBS)" \
	  tools/layout.sh scripts/single_port_paths.tcl > $(SINGLE_PORT_PATHS)/$$corner.log 2>&1 || exit 1; \
	  grep -E "^Group|slack \(" $(SINGLE_PORT_PATHS)/$$corner.log; \
	done

# Power by group of revision B and the single-port derivative on the same workload, for the derivative's
# run record, from the whole sign-off runs of each, with the bank macros' clock edges priced again
SINGLE_PORT_FIGURES = runs/single_port_power.rst
.PHONY: single-port-figures
single-port-figures:
	{ echo ".. Generated by make single-port-figures (scripts/power_table.py, scripts/bank_power.py) from the"; \
	  echo "   sign-off runs named in the run record of the single-port derivative. Do not edit."; echo; \
	  python3 scripts/power_table.py --level "Revision B" $(FLIGHT_B_SIGNOFF)/report.json $(FLIGHT_B_SIGNOFF)/power/instances.tsv \
	    --level "Single-port" $(SINGLE_PORT_SIGNOFF)/report.json $(SINGLE_PORT_SIGNOFF)/power/instances.tsv \
	  || exit 1; echo; \
	  echo "Bank clock edges priced with each port's enables taken together, revision B::"; echo; \
	  $(call bank_power,$(FLIGHT_B_SIGNOFF),$(FLIGHT_B_DIR),--no-limit) | sed 's/^/    /'; echo; \
	  echo "Single-port derivative::"; echo; \
	  $(call single_port_power,$(SINGLE_PORT_SIGNOFF),$(SINGLE_PORT_DIR),--no-limit) | sed 's/^/    /'; \
	} > $(SINGLE_PORT_FIGURES).new
	grep -c "not judged" $(SINGLE_PORT_FIGURES).new | grep -qx 2
	mv $(SINGLE_PORT_FIGURES).new $(SINGLE_PORT_FIGURES)

# Table of the flight database's spare clusters for the documents
doc/spare_clusters.rst: build/flight/final.def scripts/count_spares.py
	python3 scripts/count_spares.py --def $< --table $@.table --fanout-limit 11 > /dev/null
	{ echo ".. Generated by scripts/count_spares.py from build/flight/final.def (make doc/spare_clusters.rst). Do not edit."; \
	  echo; cat $@.table; } > $@
	rm -f $@.table

# Reference of the released pins, which the derivative keeps in place and order
.PHONY: pin-reference
pin-reference: build/flow/final.def
	python3 scripts/pin_reference.py --def $< --out flow/hortensia_ibt.pins

# A1 and the derivative side by side for the run record, from their sign-off reports and own checks
.PHONY: compact-figures
compact-figures:
	python3 scripts/compare_levels.py --level "Flight A1" $(A1_DIR)/final.def build/signoff/$(TOP)_flight_a1/report.json \
	  $(A1_DIR)/checks --level "Compact" $(COMPACT_DIR)/final.def build/signoff/$(TOP)_compact/report.json \
	  $(COMPACT_DIR)/checks --out runs/compact_figures.rst

# Picture of the finished layout for the README
doc/layout.png: build/flight_a1/final.gds scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $(PLATFORM_DIR)/sg13g2.lyp $@

# Picture of the compact derivative beside A1's, for the README
doc/layout_compact.png: build/compact/final.gds scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $(PLATFORM_DIR)/sg13g2.lyp $@

doc/layout_low_power.png: build/low_power/final.gds scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $(PLATFORM_DIR)/sg13g2.lyp $@
doc/layout_flight_b.png: build/flight_b/final.gds scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $(PLATFORM_DIR)/sg13g2.lyp $@

doc/layout_single_port.png: build/single_port/final.gds scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $(PLATFORM_DIR)/sg13g2.lyp $@
