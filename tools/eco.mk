# Tool rules for the two functional ECOs

# Stage folders and the database that each stage starts from
ECO1_DIR ?= build/eco1
FLIGHT_DIR ?= build/flight
ECO1_START ?= $(RESULTS)
FLIGHT_START ?= $(abspath $(ECO1_DIR)/orfs)/results/ihp-sg13g2/$(TOP)/base
ECO1_RESULTS = $(abspath $(ECO1_DIR)/orfs)/results/ihp-sg13g2/$(TOP)/base
FLIGHT_RESULTS = $(abspath $(FLIGHT_DIR)/orfs)/results/ihp-sg13g2/$(TOP)/base
ECO_THREADS ?= 4
ECO_HOLD_MARGIN ?= 0.06

DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_RTL = $(addprefix $(ECO1_DIR)/,$(DESIGN_RTL))
FLIGHT_RTL = $(addprefix $(FLIGHT_DIR)/,$(DESIGN_RTL))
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

$(ECO1_RTL): $(ECO1_DIR)/rtl/.patched
$(FLIGHT_RTL): $(FLIGHT_DIR)/rtl/.patched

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

# The rules below stand only in the main make. A second make with a stage folder as its build
# folder runs the synthesis and equivalence rules of flow.mk there.
ifeq ($(filter $(ECO1_DIR) $(FLIGHT_DIR),$(BUILD_DIR)),)

# Synthesis of the patched RTL with the frozen script
$(ECO1_DIR)/synth/$(TOP).v: $(ECO1_DIR)/rtl/.patched $(SDC_FILES) tools/synth.tcl
	$(MAKE) --no-print-directory $@ BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)"

$(FLIGHT_DIR)/synth/$(TOP).v: $(FLIGHT_DIR)/rtl/.patched $(SDC_FILES) tools/synth.tcl
	$(MAKE) --no-print-directory $@ BUILD_DIR=$(FLIGHT_DIR) RTL_FILES="$(FLIGHT_RTL)"

.PHONY: eco1-rtl flight-rtl eco1-synth flight-synth
eco1-rtl: $(ECO1_DIR)/rtl/.patched $(ECO1_DIR)/tb/.patched
flight-rtl: $(FLIGHT_DIR)/rtl/.patched $(FLIGHT_DIR)/tb/.patched
eco1-synth: $(ECO1_DIR)/synth/$(TOP).v
flight-synth: $(FLIGHT_DIR)/synth/$(TOP).v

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

define eco_finish
	$(ECO_ORFS) WORK_HOME=$(abspath $(1)/orfs) do-6_report do-gds > $(1)/finish.log 2>&1 || (tail -30 $(1)/finish.log; exit 1)
	cp $(2)/6_final.def $(1)/final.def
	cp $(2)/6_final.v $(1)/final.v
	cp $(2)/6_final.gds $(1)/final.gds
endef

ECO_SCRIPTS = eco/stage.tcl eco/edit.tcl eco/finish.tcl eco/hold.tcl

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.sdc: $(ECO1_DIR)/final.def
$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc: $(BUILD_DIR)/final.def

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_START)/6_final.odb $(ECO1_START)/6_final.sdc eco/eco1.tcl $(ECO_SCRIPTS) \
	$(ECO1_DIR)/rtl/.patched
	$(call eco_layout,eco1,$(ECO1_DIR),$(ECO1_START),$(ECO1_RESULTS),$(ECO1_DIR)/rtl)

$(FLIGHT_RESULTS)/6_1_fill.odb: $(FLIGHT_START)/6_final.odb $(FLIGHT_START)/6_final.sdc eco/eco2.tcl $(ECO_SCRIPTS) \
	$(FLIGHT_DIR)/rtl/.patched
	$(call eco_layout,eco2,$(FLIGHT_DIR),$(FLIGHT_START),$(FLIGHT_RESULTS),$(FLIGHT_DIR)/rtl)

$(ECO1_DIR)/final.def: $(ECO1_RESULTS)/6_1_fill.odb
	$(call eco_finish,$(ECO1_DIR),$(ECO1_RESULTS))

$(FLIGHT_DIR)/final.def: $(FLIGHT_RESULTS)/6_1_fill.odb
	$(call eco_finish,$(FLIGHT_DIR),$(FLIGHT_RESULTS))

.PHONY: eco1-layout flight-layout eco1 flight
eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb
flight-layout: $(FLIGHT_RESULTS)/6_1_fill.odb
eco1: $(ECO1_DIR)/final.def $(ECO1_DIR)/synth/$(TOP).v $(ECO1_DIR)/tb/.patched
flight: $(FLIGHT_DIR)/final.def $(FLIGHT_DIR)/synth/$(TOP).v $(FLIGHT_DIR)/tb/.patched

endif

# Equivalence of each stage's netlist with its patched RTL, by the rules of flow.mk
.PHONY: equivalence-eco1 equivalence-flight
equivalence-eco1: $(ECO1_DIR)/final.def $(ECO1_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory equivalence BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)" \
	  EQ_LAYOUT=$(ECO1_RESULTS)/6_final.odb THREADS=$(ECO_THREADS)

equivalence-flight: $(FLIGHT_DIR)/final.def $(FLIGHT_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory equivalence BUILD_DIR=$(FLIGHT_DIR) RTL_FILES="$(FLIGHT_RTL)" \
	  EQ_LAYOUT=$(FLIGHT_RESULTS)/6_final.odb THREADS=$(ECO_THREADS)

# New flip-flops of the second ECO on ungated clock leaves and in the scan chains
ECO_FLOPS = $(foreach trigger,s0 s1 l0 l1,u_trigger_$(trigger).last_exceeded*)
.PHONY: check-eco-flops
check-eco-flops:
	LAYOUT_DB=$(FLIGHT_RESULTS)/6_final.odb ECO_FLOPS="$(ECO_FLOPS)" tools/layout.sh -threads $(ECO_THREADS) \
	  scripts/check_eco_flops.tcl > $(FLIGHT_DIR)/check_eco_flops.log 2>&1 || (grep -v "is on no chain" $(FLIGHT_DIR)/check_eco_flops.log | tail -30; exit 1)
	grep -E "^  u_trigger|^  chain|^ECO" $(FLIGHT_DIR)/check_eco_flops.log
