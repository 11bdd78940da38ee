# Tool rules for synthesis, layout and equivalence

# Layout settings: flow/config.mk for the released levels, flow/compact.mk for the derivative. The
# single-port derivative's views read its own macro views, so LEVEL=single_port takes its settings, with
# a folder of its own for the flow's rules, which the views never run.
ifeq ($(LEVEL),single_port)
FLOW_CONFIG ?= flow/single_port.mk
BUILD_DIR ?= build/single_port_views
endif
FLOW_CONFIG ?= flow/config.mk
include $(FLOW_CONFIG)
TECH_LEF = $(PLATFORM_LIBS)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_LIBS)/lef/sg13g2_stdcell.lef

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

TOP = hortensia_ibt
BUILD_DIR ?= build/flow
SYNTH_DIR = $(BUILD_DIR)/synth
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_PARAMETERS ?=
FLOW_SDC = constraints/hortensia_ibt.sdc
SDC_FILES = $(filter-out constraints/views.sdc,$(wildcard constraints/*.sdc))

ORFS_WORK = $(abspath $(BUILD_DIR)/orfs)
RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN_NICKNAME)/base
# The flow's own rules are not safe to run in parallel, so they run one at a time under make -j
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOW_SCRIPTS = $(wildcard flow/*.tcl flow/*.pins) $(sort flow/config.mk $(FLOW_CONFIG)) tools/route_repair.tcl

# Released folders
# A released layout folder takes the flow only with its own settings. $(call released_folder,SETTINGS)
# gives the released folder that those settings build, if any.
layout_pair = $(word $(2),$(subst :, ,$(1)))
released_folder = $(strip $(foreach pair,$(RELEASED_LAYOUTS),$(if $(filter $(call layout_pair,$(pair),2),$(1)),$(call layout_pair,$(pair),1))))
LAYOUT_DIRS = $(foreach pair,$(RELEASED_LAYOUTS),$(call layout_pair,$(pair),1))
STAGE_DIRS = $(filter-out $(LAYOUT_DIRS),$(RELEASED_DIRS))
$(call refuse_released,$(BUILD_DIR),the layout flow with $(FLOW_CONFIG),$(call released_folder,$(FLOW_CONFIG)) $(if $(filter flow/config.mk,$(FLOW_CONFIG)),$(STAGE_DIRS)))

# ECO stage folders
# The layout rules of this file never run in a stage folder, because they would empty the stage's
# results. Synthesis and equivalence run there only in the second make of the ECO rules, which passes
# the patched RTL and ECO_STAGE_RULES=1. Reading rules, such as the own checks, are not affected.
STAGE_FOLDER := $(call folder_within,$(BUILD_DIR),$(STAGE_DIRS))
LAYOUT_REFUSED := $(if $(STAGE_FOLDER),yes)
SYNTH_REFUSED := $(if $(STAGE_FOLDER),$(if $(filter 1,$(ECO_STAGE_RULES)),,yes))

.PHONY: refuse-stage-layout refuse-stage-synthesis
refuse-stage-layout:
	$(error BUILD_DIR=$(BUILD_DIR) is the folder of a released ECO level, and the layout rules would empty it; make eco1, flight or flight_a1 builds that level)

refuse-stage-synthesis:
	$(error BUILD_DIR=$(BUILD_DIR) is the folder of a released ECO level, where synthesis and equivalence run only from the ECO rules (make eco1-synth, equivalence-eco1 and the like))

# Synthesis
ifeq ($(SYNTH_REFUSED),)
$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_PARAMETERS="$(RTL_PARAMETERS)" SYNTH_SDC=$(FLOW_SDC) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-6]|^cells|^area|^worst" $(SYNTH_DIR)/synth.log
else
$(SYNTH_DIR)/$(TOP).v: refuse-stage-synthesis
endif

# Layout through placement, from a clean folder since the flow's own rules
# see neither the netlist (handed over as up to date) nor the hooks
ifeq ($(LAYOUT_REFUSED),)
$(RESULTS)/3_place.odb: $(SYNTH_DIR)/$(TOP).v $(FLOW_SCRIPTS) $(SDC_FILES)
	rm -rf $(RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $@

# Placed design as DEF and netlist
$(BUILD_DIR)/placed.def: $(RESULTS)/3_place.odb tools/write_layout.tcl
	LAYOUT_DB=$< LAYOUT_DEF=$@ LAYOUT_NETLIST=$(BUILD_DIR)/placed.v \
	$(LAYPNR) -exit tools/write_layout.tcl > $(BUILD_DIR)/write_layout.log 2>&1 || (tail $(BUILD_DIR)/write_layout.log; exit 1)
else
$(RESULTS)/3_place.odb $(BUILD_DIR)/placed.def: refuse-stage-layout
endif

.PHONY: synth place place-check place-targets place-timing early ci-place
synth: $(SYNTH_DIR)/$(TOP).v
place: $(BUILD_DIR)/placed.def

# Constraints, macros and supplies of the placed design
place-check: $(BUILD_DIR)/placed.def
	PLACED_DB=$(RESULTS)/3_place.odb FLOW_SDC=$(FLOW_SDC) LIB_FILES="$(SLOW_LIB_FILES)" \
	$(LAYPNR) -exit scripts/check_placed.tcl > $(BUILD_DIR)/check_placed.log 2>&1 || (grep -v "^read\|^wrote" $(BUILD_DIR)/check_placed.log; exit 1)
	grep -E "^Checking|^FAIL|^Placement check" $(BUILD_DIR)/check_placed.log

# Floorplan and scan targets of the placed design
place-targets: $(BUILD_DIR)/placed.def
	python3 scripts/check_targets.py --def $< --netlist $(SYNTH_DIR)/$(TOP).v --settings $(FLOW_CONFIG) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# Timing of the placed design at both corners
place-timing: $(BUILD_DIR)/placed.def
	LAYOUT_DB=$(RESULTS)/3_place.odb FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) PATH_COUNT=20 \
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	$(LAYPNR) -exit scripts/report_timing.tcl > $(BUILD_DIR)/placed_timing.log 2>&1 || (tail $(BUILD_DIR)/placed_timing.log; exit 1)
	grep -E "^Corner [a-z]+:|^Design area" $(BUILD_DIR)/placed_timing.log

# Early sign-off of constraints on the placed design
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
early: $(BUILD_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

ci-place: place-check place-targets place-timing

# Equivalence of the placed netlist (or EQ_LAYOUT) with the RTL, scan held off.
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
EQ_DIR = $(BUILD_DIR)/eqcheck
EQ_LAYOUT ?= $(RESULTS)/3_place.odb
comma = ,
EQ_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIB_FILES)))
ifeq ($(SYNTH_REFUSED),)
$(EQ_DIR)/in/net.v: $(EQ_LAYOUT) tools/write_eq_netlist.tcl
	mkdir -p $(EQ_DIR)/in
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(LAYPNR) -exit tools/write_eq_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1

$(EQ_DIR)/in/ref.v: $(RTL_FILES)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) $(RTL_PARAMETERS) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || (tail $(EQ_DIR)/ref.log; exit 1)

$(EQ_DIR)/job.yaml: tools/eqcheck.yaml $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/net.v $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQ_DIR)/in/stages
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQ_LIBS)|g" -e 's|@THREADS@|$(THREADS)|g' $< > $@
else
$(EQ_DIR)/in/net.v $(EQ_DIR)/in/ref.v $(EQ_DIR)/job.yaml: refuse-stage-synthesis
endif

.PHONY: equivalence
equivalence: $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status

# Later stages: clock tree, routing and the finished layout
.PHONY: cts global-route route final final-timing
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(BUILD_DIR)/final.def

ifeq ($(LAYOUT_REFUSED),)
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS) $@

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) $@

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) $@

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) finish

# The final report writes the DEF before it extracts parasitics, which drop the router's patches.
# In the engineering model's own folder the DEF must match the level's layout digest before it is
# copied out; a build in another folder is not that level and is not held to it.
$(BUILD_DIR)/final.def: $(RESULTS)/6_final.gds
	$(if $(filter $(call folder_forms,build/flow),$(call folder_forms,$(BUILD_DIR))), \
	  $(call check_layout_digest,$(RESULTS)/6_final.def,base), \
	  echo "layout digest: $(BUILD_DIR) is not the engineering model's folder, so its DEF is not checked")
	cp $(RESULTS)/6_final.def $@
	cp $(RESULTS)/6_final.v $(BUILD_DIR)/final.v
	cp $< $(BUILD_DIR)/final.gds
else
$(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.gds $(BUILD_DIR)/final.def: refuse-stage-layout
endif

# Parasitics of each corner, scaled from the flow's last extraction as sign-off scales its own
FINAL_SPEF_DIR = $(BUILD_DIR)/spef
slow_CAPACITANCE = 1.12
typ_CAPACITANCE = 1
fast_CAPACITANCE = 0.88
FINAL_SPEF = $(foreach corner,slow typ fast,$(FINAL_SPEF_DIR)/$(corner).spef)
.PHONY: final-spef
final-spef: $(FINAL_SPEF)
ifeq ($(LAYOUT_REFUSED),)
$(FINAL_SPEF_DIR)/%.spef: $(RESULTS)/6_final.gds
	mkdir -p $(FINAL_SPEF_DIR)
	grep -q '^\*C_UNIT 1 PF' $(RESULTS)/6_final.spef
	sed 's/^\*C_UNIT 1 PF/*C_UNIT $($*_CAPACITANCE) PF/' $(RESULTS)/6_final.spef > $@
else
$(FINAL_SPEF): refuse-stage-layout
endif

# Timing of the finished layout on its extracted wires, one session a corner
final-timing: $(BUILD_DIR)/final.def $(FINAL_SPEF)
	rm -f $(BUILD_DIR)/final_timing.log
	for corner in slow fast; do \
	  LAYOUT_DB=$(RESULTS)/6_final.odb SPEF=$(FINAL_SPEF_DIR)/$$corner.spef FLOW_SDC=$(FLOW_SDC) PATH_COUNT=10 CORNERS=$$corner \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(LAYPNR) -exit scripts/report_timing.tcl >> $(BUILD_DIR)/final_timing.log 2>&1 || (tail $(BUILD_DIR)/final_timing.log; exit 1); \
	done
	grep -E "^Corner [a-z]+:|^Design area" $(BUILD_DIR)/final_timing.log

# Timing into the read-data bits that metal revision A1 changes, on a level's finished layout
# (LEVEL as for the views), one session a corner
.PHONY: ring-timing
ring-timing:
	mkdir -p $(VIEW_BUILD)/ring_timing
	rm -f $(VIEW_BUILD)/ring_timing/ring_timing.log
	grep -q '^\*C_UNIT 1 PF' $(VIEW_RESULTS)/6_final.spef
	for corner in slow fast; do \
	  scale=$$(case $$corner in slow) echo $(slow_CAPACITANCE);; fast) echo $(fast_CAPACITANCE);; esac); \
	  sed "s/^\*C_UNIT 1 PF/*C_UNIT $$scale PF/" $(VIEW_RESULTS)/6_final.spef > $(VIEW_BUILD)/ring_timing/$$corner.spef; \
	  LAYOUT_DB=$(VIEW_RESULTS)/6_final.odb SPEF=$(VIEW_BUILD)/ring_timing/$$corner.spef FLOW_SDC=$(FLOW_SDC) CORNER=$$corner \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(LAYPNR) -exit scripts/ring_path_timing.tcl >> $(VIEW_BUILD)/ring_timing/ring_timing.log 2>&1 \
	  || (tail $(VIEW_BUILD)/ring_timing/ring_timing.log; exit 1); \
	done
	grep -E "^Slack" $(VIEW_BUILD)/ring_timing/ring_timing.log

# Hand-off views of one database level (base is the engineering model), each corner's timing in a
# session of its own, because a session with several corners gives the fast model the slow clock-to-output
LEVEL ?= base
base_VIEW_BUILD = $(BUILD_DIR)
eco1_VIEW_BUILD = build/eco1
flight_VIEW_BUILD = build/flight
flight_a1_VIEW_BUILD = build/flight_a1
VIEW_BUILD = $($(LEVEL)_VIEW_BUILD)
compact_VIEW_BUILD = build/compact
compact_VIEW_NAME = $(TOP)_compact
low_power_VIEW_BUILD = build/low_power
low_power_VIEW_NAME = $(TOP)_low_power
flight_b_VIEW_BUILD = build/flight_b
flight_b_VIEW_NAME = $(TOP)_flight_b
single_port_VIEW_BUILD = build/single_port
single_port_VIEW_NAME = $(TOP)_single_port
VIEW_RESULTS ?= $(abspath $(VIEW_BUILD)/orfs)/results/ihp-sg13g2/$(or $($(LEVEL)_VIEW_NAME),$(TOP))/base
VIEWS_DIR ?= $(VIEW_BUILD)/views
VIEW_SIGNOFF ?= build/signoff/$(TOP)$(patsubst %,_%,$(filter-out base,$(LEVEL)))
VIEW_SDC = constraints/views.sdc
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
slow_VIEW_LIBS = $(SLOW_LIB_FILES)
typical_VIEW_LIBS = $(TYPICAL_LIB_FILES)
fast_VIEW_LIBS = $(FAST_LIB_FILES)
slow_VIEW_C_SCALE = 1.12
typical_VIEW_C_SCALE = 1
fast_VIEW_C_SCALE = 0.88
VIEW_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
OPENROAD ?= openroad
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v) \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef $(VIEWS_DIR)/$(TOP)_$(corner).lib) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(mode).sdc)

.PHONY: views
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEW_RESULTS)/6_final.odb scripts/write_views.tcl
	mkdir -p $(VIEWS_DIR)
	LAYOUT_DB=$< VIEWS_DIR=$(VIEWS_DIR) \
	$(LAYPNR) -threads 2 -exit scripts/write_views.tcl > $(VIEWS_DIR)/layout.log 2>&1 || (tail $(VIEWS_DIR)/layout.log; exit 1)

# Parasitics as sign-off extracts them, in OpenROAD from the DEF, because the router's own extraction
# gives 3% more wire capacitance than sign-off's; each corner scales the capacitance by its C_UNIT
$(VIEWS_DIR)/extracted.spef: $(VIEW_RESULTS)/6_final.def scripts/extract_views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW_DEF=$< VIEW_LEFS="$(VIEW_LEFS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEW_SPEF=$@ \
	$(OPENROAD) -threads 2 -no_splash -exit scripts/extract_views.tcl > $(VIEWS_DIR)/extract.log 2>&1 || (tail $(VIEWS_DIR)/extract.log; exit 1)
	grep -qx '\*C_UNIT 1 PF' $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/extracted.spef
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT $($*_VIEW_C_SCALE) PF/' $< > $@
	grep -x '\*C_UNIT $($*_VIEW_C_SCALE) PF' $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEW_RESULTS)/6_final.odb $(VIEW_SDC) constraints/clocks_func.sdc constraints/crossings.sdc
	LAYOUT_DB=$(VIEW_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) VIEW_LIB_FILES="$($*_VIEW_LIBS)" \
	$(LAYPNR) -threads 2 -exit scripts/write_views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || (tail $(VIEWS_DIR)/$*.log; exit 1)
	grep -E "^wrote|VIOLATED" $(VIEWS_DIR)/$*.log

# Mode constraints at the typical corner, with the reference pins resolved as sign-off resolves them, in
# OpenROAD because standalone OpenSTA picks other reference registers
$(VIEWS_DIR)/%.sdc: constraints/%.sdc $(SDC_FILES) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_typical.spef scripts/time_views.tcl
	VIEW_LIB_FILES="$(TYPICAL_LIB_FILES)" VIEW_LEFS="$(VIEW_LEFS)" VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_typical.spef VIEW_MODE_SDC=$< VIEW_WRITE_SDC=$@ \
	$(OPENROAD) -threads 2 -no_splash -exit scripts/time_views.tcl > $(VIEWS_DIR)/$*_sdc.log 2>&1 || (tail $(VIEWS_DIR)/$*_sdc.log; exit 1)
