# Tool rules for the single-port derivative

# Folder, settings and the patched RTL of the derivative
SINGLE_PORT_DIR ?= build/single_port
SINGLE_PORT_CONFIG = flow/single_port.mk
SINGLE_PORT_NAME = $(TOP)_single_port
SINGLE_PORT_DESIGN = eco/$(SINGLE_PORT_NAME).json
SINGLE_PORT_RESULTS = $(abspath $(SINGLE_PORT_DIR)/orfs)/results/ihp-sg13g2/$(SINGLE_PORT_NAME)/base
SINGLE_PORT_PATCHES = eco/eco1_rtl.patch eco/eco2_rtl.patch eco/flight_b_rtl.patch eco/flight_b_id.patch \
	$(sort $(filter-out %_tests.patch,$(wildcard eco/single_port_*.patch)))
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
