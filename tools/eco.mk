# Tool rules for the two functional ECOs

# Stage folders and the database that each stage starts from
ECO1_DIR ?= build/eco1
FLIGHT_DIR ?= build/flight
ECO1_START ?= build/flow/orfs/results/ihp-sg13g2/$(TOP)/base
FLIGHT_START ?= $(abspath $(ECO1_DIR)/orfs)/results/ihp-sg13g2/$(TOP)/base
ECO1_RESULTS = $(abspath $(ECO1_DIR)/orfs)/results/ihp-sg13g2/$(TOP)/base
FLIGHT_RESULTS = $(abspath $(FLIGHT_DIR)/orfs)/results/ihp-sg13g2/$(TOP)/base
ECO_THREADS ?= 4

DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_RTL = $(addprefix $(ECO1_DIR)/,$(DESIGN_RTL))
FLIGHT_RTL = $(addprefix $(FLIGHT_DIR)/,$(DESIGN_RTL))
BENCH_SOURCES := $(wildcard tb/* tests/cases/* tests/unit/*)

# Patched copies of the RTL, the second ECO on top of the first
$(ECO1_DIR)/rtl/.patched: eco/eco1_rtl.patch $(DESIGN_RTL)
	rm -rf $(ECO1_DIR)/rtl
	mkdir -p $(ECO1_DIR)
	cp -r rtl $(ECO1_DIR)/rtl
	cd $(ECO1_DIR) && patch -p1 -s < $(CURDIR)/eco/eco1_rtl.patch
	touch $@

$(FLIGHT_DIR)/rtl/.patched: eco/eco1_rtl.patch eco/eco2_rtl.patch $(DESIGN_RTL)
	rm -rf $(FLIGHT_DIR)/rtl
	mkdir -p $(FLIGHT_DIR)
	cp -r rtl $(FLIGHT_DIR)/rtl
	cd $(FLIGHT_DIR) && patch -p1 -s < $(CURDIR)/eco/eco1_rtl.patch && patch -p1 -s < $(CURDIR)/eco/eco2_rtl.patch
	touch $@

$(ECO1_RTL): $(ECO1_DIR)/rtl/.patched
$(FLIGHT_RTL): $(FLIGHT_DIR)/rtl/.patched

# Patched copies of the bench and its cases, where the test patches exist
$(ECO1_DIR)/tb/.patched: $(wildcard eco/eco1_tests.patch) $(BENCH_SOURCES)
	rm -rf $(ECO1_DIR)/tb $(ECO1_DIR)/tests
	mkdir -p $(ECO1_DIR)
	cp -r tb tests $(ECO1_DIR)/
	if [ -f eco/eco1_tests.patch ]; then cd $(ECO1_DIR) && patch -p1 -s < $(CURDIR)/eco/eco1_tests.patch; fi
	touch $@

$(FLIGHT_DIR)/tb/.patched: $(wildcard eco/eco1_tests.patch eco/eco2_tests.patch) $(BENCH_SOURCES)
	rm -rf $(FLIGHT_DIR)/tb $(FLIGHT_DIR)/tests
	mkdir -p $(FLIGHT_DIR)
	cp -r tb tests $(FLIGHT_DIR)/
	for patch in eco/eco1_tests.patch eco/eco2_tests.patch; do \
	  if [ -f $$patch ]; then (cd $(FLIGHT_DIR) && patch -p1 -s < $(CURDIR)/$$patch) || exit 1; fi; \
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

# Layout stages on the routed database of the stage before, each ending as the flow's filled database
ECO_ENV = SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_START)/6_final.odb $(ECO1_START)/6_final.sdc eco/eco1.tcl eco/stage.tcl eco/finish.tcl
	rm -rf $(ECO1_DIR)/orfs
	mkdir -p $(ECO1_RESULTS)
	ECO_NAME=eco1 ECO_START=$(abspath $(ECO1_START)) ECO_OUT=$(ECO1_RESULTS) $(ECO_ENV) \
	$(LAYPNR) -threads $(ECO_THREADS) -exit eco/eco1.tcl > $(ECO1_DIR)/eco1.log 2>&1 || (tail -30 $(ECO1_DIR)/eco1.log; exit 1)
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	grep -E "^ECO:|^worst|violations" $(ECO1_DIR)/eco1.log

# The flow's final report and GDS merge on the stage's database
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS)

$(ECO1_DIR)/final.def: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) WORK_HOME=$(abspath $(ECO1_DIR)/orfs) do-6_report do-gds > $(ECO1_DIR)/finish.log 2>&1 || (tail -30 $(ECO1_DIR)/finish.log; exit 1)
	cp $(ECO1_RESULTS)/6_final.def $@
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_DIR)/final.v
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_DIR)/final.gds

.PHONY: eco1-layout eco1
eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb
eco1: $(ECO1_DIR)/final.def $(ECO1_DIR)/synth/$(TOP).v $(ECO1_DIR)/rtl/.patched $(ECO1_DIR)/tb/.patched

endif

# Equivalence of each stage's netlist with its patched RTL, by the rules of flow.mk
.PHONY: equivalence-eco1 equivalence-flight
equivalence-eco1: $(ECO1_DIR)/final.def $(ECO1_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory equivalence BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)" \
	  EQ_LAYOUT=$(ECO1_RESULTS)/6_final.odb THREADS=$(ECO_THREADS)

equivalence-flight: $(FLIGHT_DIR)/final.def $(FLIGHT_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory equivalence BUILD_DIR=$(FLIGHT_DIR) RTL_FILES="$(FLIGHT_RTL)" \
	  EQ_LAYOUT=$(FLIGHT_RESULTS)/6_final.odb THREADS=$(ECO_THREADS)
