# Tool rules for the two functional ECOs

# Stage folders and the database that each stage starts from
ECO1_DIR ?= build/eco1
FLIGHT_DIR ?= build/flight
ECO1_START ?= $(RESULTS)
FLIGHT_START ?= $(abspath $(ECO1_DIR)/orfs)/results/ihp-sg13g2/$(TOP)/base
ECO1_RESULTS = $(abspath $(ECO1_DIR)/orfs)/results/ihp-sg13g2/$(TOP)/base
FLIGHT_RESULTS = $(abspath $(FLIGHT_DIR)/orfs)/results/ihp-sg13g2/$(TOP)/base
A1_DIR ?= build/flight_a1
A1_RESULTS = $(abspath $(A1_DIR)/orfs)/results/ihp-sg13g2/$(TOP)/base
ECO_THREADS ?= 4
ECO_HOLD_MARGIN ?= 0.06

DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_RTL = $(addprefix $(ECO1_DIR)/,$(DESIGN_RTL))
FLIGHT_RTL = $(addprefix $(FLIGHT_DIR)/,$(DESIGN_RTL))
A1_RTL = $(addprefix $(A1_DIR)/,$(DESIGN_RTL))
BENCH_SOURCES := $(wildcard tb/* tests/cases/* tests/unit/*)

# Patched copies of the RTL, the second ECO on top of the first
$(ECO1_DIR)/rtl/.patched: eco/eco1_rtl.patch $(DESIGN_RTL)
	rm -rf $(ECO1_DIR)/rtl
	mkdir -p $(ECO1_DIR)
	cp -r rtl $(ECO1_DIR)/rtl
	cd $(ECO1_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/eco1_rtl.patch
	touch $@

$(FLIGHT_DIR)/rtl/.patched: eco/eco1_rtl.patch eco/eco2_rtl.patch $(DESIGN_RTL)
	rm -rf $(FLIGHT_DIR)/rtl
	mkdir -p $(FLIGHT_DIR)
	cp -r rtl $(FLIGHT_DIR)/rtl
	cd $(FLIGHT_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/eco1_rtl.patch && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/eco2_rtl.patch
	touch $@

$(A1_DIR)/rtl/.patched: eco/eco1_rtl.patch eco/eco2_rtl.patch eco/a1_rtl.patch $(DESIGN_RTL)
	rm -rf $(A1_DIR)/rtl
	mkdir -p $(A1_DIR)
	cp -r rtl $(A1_DIR)/rtl
	for patch in eco/eco1_rtl.patch eco/eco2_rtl.patch eco/a1_rtl.patch; do \
	  (cd $(A1_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

$(ECO1_RTL): $(ECO1_DIR)/rtl/.patched
$(FLIGHT_RTL): $(FLIGHT_DIR)/rtl/.patched
$(A1_RTL): $(A1_DIR)/rtl/.patched

# Patched copies of the bench and its cases, where the test patches exist
$(ECO1_DIR)/tb/.patched: $(wildcard eco/eco1_tests.patch) $(BENCH_SOURCES)
	rm -rf $(ECO1_DIR)/tb $(ECO1_DIR)/tests
	mkdir -p $(ECO1_DIR)
	cp -r tb tests $(ECO1_DIR)/
	if [ -f eco/eco1_tests.patch ]; then cd $(ECO1_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/eco1_tests.patch; fi
	touch $@

$(FLIGHT_DIR)/tb/.patched: $(wildcard eco/eco1_tests.patch eco/eco2_tests.patch) $(BENCH_SOURCES)
	rm -rf $(FLIGHT_DIR)/tb $(FLIGHT_DIR)/tests
	mkdir -p $(FLIGHT_DIR)
	cp -r tb tests $(FLIGHT_DIR)/
	for patch in eco/eco1_tests.patch eco/eco2_tests.patch; do \
	  if [ -f $$patch ]; then (cd $(FLIGHT_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; fi; \
	done
	touch $@

$(A1_DIR)/tb/.patched: $(wildcard eco/eco1_tests.patch eco/eco2_tests.patch eco/a1_tests.patch) $(BENCH_SOURCES)
	rm -rf $(A1_DIR)/tb $(A1_DIR)/tests
	mkdir -p $(A1_DIR)
	cp -r tb tests $(A1_DIR)/
	for patch in eco/eco1_tests.patch eco/eco2_tests.patch eco/a1_tests.patch; do \
	  if [ -f $$patch ]; then (cd $(A1_DIR) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; fi; \
	done
	touch $@

# The rules below stand only in the main make. A second make with a stage folder as its build
# folder runs the synthesis and equivalence rules of flow.mk there, which take ECO_STAGE_RULES=1.
ifeq ($(filter $(ECO1_DIR) $(FLIGHT_DIR) $(A1_DIR),$(BUILD_DIR)),)

# Synthesis of the patched RTL with the frozen script
$(ECO1_DIR)/synth/$(TOP).v: $(ECO1_DIR)/rtl/.patched $(SDC_FILES) tools/synth.tcl
	$(MAKE) --no-print-directory $@ BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)" ECO_STAGE_RULES=1

$(FLIGHT_DIR)/synth/$(TOP).v: $(FLIGHT_DIR)/rtl/.patched $(SDC_FILES) tools/synth.tcl
	$(MAKE) --no-print-directory $@ BUILD_DIR=$(FLIGHT_DIR) RTL_FILES="$(FLIGHT_RTL)" ECO_STAGE_RULES=1

$(A1_DIR)/synth/$(TOP).v: $(A1_DIR)/rtl/.patched $(SDC_FILES) tools/synth.tcl
	$(MAKE) --no-print-directory $@ BUILD_DIR=$(A1_DIR) RTL_FILES="$(A1_RTL)" ECO_STAGE_RULES=1

.PHONY: eco1-rtl flight-rtl flight_a1-rtl eco1-synth flight-synth flight_a1-synth
eco1-rtl: $(ECO1_DIR)/rtl/.patched $(ECO1_DIR)/tb/.patched
flight-rtl: $(FLIGHT_DIR)/rtl/.patched $(FLIGHT_DIR)/tb/.patched
flight_a1-rtl: $(A1_DIR)/rtl/.patched $(A1_DIR)/tb/.patched
eco1-synth: $(ECO1_DIR)/synth/$(TOP).v
flight-synth: $(FLIGHT_DIR)/synth/$(TOP).v
flight_a1-synth: $(A1_DIR)/synth/$(TOP).v

# Layout stages on the routed database of the stage before, each ending as the flow's filled
# database, then the flow's final report and GDS merge on it
ECO_ENV = SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
ECO_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS)

# $(call eco_layout,NAME,FOLDER,START,RESULTS,RTL FOLDER)
define eco_layout
	rm -rf $(2)/orfs
	mkdir -p $(4)
	ECO_NAME=$(1) ECO_START=$(abspath $(3)) ECO_OUT=$(4) ECO_RTL_TOP=$(5)/$(TOP).sv ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_ENV) \
	$(LAYPNR) -threads $(ECO_THREADS) -exit eco/$(1).tcl > $(2)/$(1).log 2>&1 || (tail -30 $(2)/$(1).log; exit 1)
	ECO_NAME=$(1)_hold ECO_OUT=$(4) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_ENV) \
	$(LAYPNR) -threads $(ECO_THREADS) -exit eco/hold.tcl > $(2)/$(1)_hold.log 2>&1 || (tail -30 $(2)/$(1)_hold.log; exit 1)
	cp $(3)/6_final.sdc $(4)/6_1_fill.sdc
	cp $(3)/6_final.sdc $(4)/6_final.sdc
	grep -E "^ECO:|VIOLATED" $(2)/$(1).log $(2)/$(1)_hold.log
endef

# $(call eco_finish,FOLDER,RESULTS,LEVEL): the DEF must match the level's layout digest before it is copied out
define eco_finish
	$(ECO_ORFS) WORK_HOME=$(abspath $(1)/orfs) do-6_report do-gds > $(1)/finish.log 2>&1 || (tail -30 $(1)/finish.log; exit 1)
	$(call check_layout_digest,$(2)/6_final.def,$(3))
	cp $(2)/6_final.def $(1)/final.def
	cp $(2)/6_final.v $(1)/final.v
	cp $(2)/6_final.gds $(1)/final.gds
endef

ECO_SCRIPTS = eco/stage.tcl eco/edit.tcl eco/finish.tcl eco/hold.tcl eco/hold_shift.sdc

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.sdc: $(ECO1_DIR)/final.def
$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc: $(BUILD_DIR)/final.def

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_START)/6_final.odb $(ECO1_START)/6_final.sdc eco/eco1.tcl $(ECO_SCRIPTS) \
	$(ECO1_DIR)/rtl/.patched
	$(call eco_layout,eco1,$(ECO1_DIR),$(ECO1_START),$(ECO1_RESULTS),$(ECO1_DIR)/rtl)

$(FLIGHT_RESULTS)/6_1_eco2.odb: $(FLIGHT_START)/6_final.odb $(FLIGHT_START)/6_final.sdc eco/eco2.tcl $(ECO_SCRIPTS) \
	$(FLIGHT_DIR)/rtl/.patched
	$(call eco_layout,eco2,$(FLIGHT_DIR),$(FLIGHT_START),$(FLIGHT_RESULTS),$(FLIGHT_DIR)/rtl)
	mv $(FLIGHT_RESULTS)/6_1_fill.odb $@

# Spare gates on the routed ECO 2 database, every other cell locked
SPARE_CLUSTERS ?= 40
$(FLIGHT_RESULTS)/6_1_fill.odb: $(FLIGHT_RESULTS)/6_1_eco2.odb eco/spares.tcl eco/edit.tcl
	ECO_NAME=spares ECO_OUT=$(FLIGHT_RESULTS) SPARE_CLUSTERS=$(SPARE_CLUSTERS) MACRO_HALO_X=$(MACRO_HALO_X) \
	  MACRO_HALO_Y=$(MACRO_HALO_Y) $(ECO_ENV) \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit eco/spares.tcl > $(FLIGHT_DIR)/spares.log 2>&1 || (tail -30 $(FLIGHT_DIR)/spares.log; exit 1)
	grep -E "^ECO:.*(spare cells|moved|grid)|VIOLATED" $(FLIGHT_DIR)/spares.log

# Metal revision A1 on the taped-out flight database: the digest check, the rewiring of spare gates,
# the touched nets routed on the revision's layers with every other wire held, and their wiring
# spliced into the rewired database
A1_DIGEST = eco/hortensia_ibt_flight.cells
A1_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3
A1_ROUTING_LAYERS ?= Metal2-Metal3
A1_ENV = A1_START=$(FLIGHT_RESULTS) A1_OUT=$(A1_RESULTS) A1_LAYERS="$(A1_LAYERS)" \
	A1_ROUTING_LAYERS=$(A1_ROUTING_LAYERS) A1_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" $(ECO_ENV)

$(A1_RESULTS)/6_1_fill.odb: $(FLIGHT_DIR)/final.def $(A1_DIGEST) scripts/cell_digest.py eco/a1.tcl eco/a1_route.tcl \
	eco/a1_finish.tcl scripts/splice_nets.py
	python3 scripts/cell_digest.py check --def $(FLIGHT_DIR)/final.def --digest $(A1_DIGEST) --name "the flight database"
	rm -rf $(A1_DIR)/orfs
	mkdir -p $(A1_RESULTS)
	$(A1_ENV) $(LAYPNR) -threads $(ECO_THREADS) -exit eco/a1.tcl > $(A1_DIR)/a1.log 2>&1 || (tail -30 $(A1_DIR)/a1.log; exit 1)
	$(A1_ENV) $(LAYPNR) -threads $(ECO_THREADS) -exit eco/a1_route.tcl > $(A1_DIR)/a1_route.log 2>&1 || (tail -30 $(A1_DIR)/a1_route.log; exit 1)
	python3 scripts/splice_nets.py --into $(A1_RESULTS)/a1_edit.def --source $(A1_RESULTS)/a1_routed.def \
	  --nets $(A1_RESULTS)/a1_nets.txt --out $(A1_RESULTS)/a1_spliced.def
	$(A1_ENV) $(LAYPNR) -threads $(ECO_THREADS) -exit eco/a1_finish.tcl > $(A1_DIR)/a1_finish.log 2>&1 || (tail -30 $(A1_DIR)/a1_finish.log; exit 1)
	cp $(FLIGHT_RESULTS)/6_final.sdc $(A1_RESULTS)/6_1_fill.sdc
	cp $(FLIGHT_RESULTS)/6_final.sdc $(A1_RESULTS)/6_final.sdc
	grep -E "^ECO:|Number of violations|antenna violations" $(A1_DIR)/a1.log $(A1_DIR)/a1_route.log $(A1_DIR)/a1_finish.log

$(A1_DIR)/final.def: $(A1_RESULTS)/6_1_fill.odb
	$(call eco_finish,$(A1_DIR),$(A1_RESULTS),flight_a1)

# Digest of the flight database's cells, written once it is signed off and committed
.PHONY: flight-digest
flight-digest: $(FLIGHT_DIR)/final.def
	python3 scripts/cell_digest.py write --def $< --out $(A1_DIGEST)

$(ECO1_DIR)/final.def: $(ECO1_RESULTS)/6_1_fill.odb
	$(call eco_finish,$(ECO1_DIR),$(ECO1_RESULTS),eco1)

$(FLIGHT_DIR)/final.def: $(FLIGHT_RESULTS)/6_1_fill.odb
	$(call eco_finish,$(FLIGHT_DIR),$(FLIGHT_RESULTS),flight)

.PHONY: eco1-layout flight-layout flight-eco2 flight_a1-layout eco1 flight flight_a1
flight_a1-layout: $(A1_RESULTS)/6_1_fill.odb
flight_a1: $(A1_DIR)/final.def $(A1_DIR)/synth/$(TOP).v $(A1_DIR)/tb/.patched
eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb
flight-layout: $(FLIGHT_RESULTS)/6_1_fill.odb
flight-eco2: $(FLIGHT_RESULTS)/6_1_eco2.odb
eco1: $(ECO1_DIR)/final.def $(ECO1_DIR)/synth/$(TOP).v $(ECO1_DIR)/tb/.patched
flight: $(FLIGHT_DIR)/final.def $(FLIGHT_DIR)/synth/$(TOP).v $(FLIGHT_DIR)/tb/.patched

endif

# Equivalence of each stage's netlist with its patched RTL, by the rules of flow.mk
.PHONY: equivalence-eco1 equivalence-flight equivalence-flight_a1
equivalence-eco1: $(ECO1_DIR)/final.def $(ECO1_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory equivalence BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)" ECO_STAGE_RULES=1 \
	  EQ_LAYOUT=$(ECO1_RESULTS)/6_final.odb THREADS=$(ECO_THREADS)

equivalence-flight: $(FLIGHT_DIR)/final.def $(FLIGHT_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory equivalence BUILD_DIR=$(FLIGHT_DIR) RTL_FILES="$(FLIGHT_RTL)" ECO_STAGE_RULES=1 \
	  EQ_LAYOUT=$(FLIGHT_RESULTS)/6_final.odb THREADS=$(ECO_THREADS)

equivalence-flight_a1: $(A1_DIR)/final.def $(A1_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory equivalence BUILD_DIR=$(A1_DIR) RTL_FILES="$(A1_RTL)" ECO_STAGE_RULES=1 \
	  EQ_LAYOUT=$(A1_RESULTS)/6_final.odb THREADS=$(ECO_THREADS)

# New flip-flops of the second ECO on ungated clock leaves and in the scan chains
ECO_FLOPS = $(foreach trigger,s0 s1 l0 l1,u_trigger_$(trigger).last_exceeded*)
.PHONY: check-eco-flops
check-eco-flops:
	LAYOUT_DB=$(FLIGHT_RESULTS)/6_final.odb ECO_FLOPS="$(ECO_FLOPS)" tools/layout.sh -threads $(ECO_THREADS) \
	  scripts/check_eco_flops.tcl > $(FLIGHT_DIR)/check_eco_flops.log 2>&1 || (grep -v "is on no chain" $(FLIGHT_DIR)/check_eco_flops.log | tail -30; exit 1)
	grep -E "^  u_trigger|^  chain|^ECO" $(FLIGHT_DIR)/check_eco_flops.log
