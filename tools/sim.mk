# Testbench simulation with Verilator and Poppy

SIM_DIR ?= build/tb
SIM_THREADS ?= 2
SIM_TESTS ?= workload latency resets transfers backpressure ticks ring mask energy rate science vectors

SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH := tb/ibt_tb_ports.sv tb/ibt_tb_pkg.sv tb/ibt_tb_bench.sv tb/ibt_tb_tests.sv tb/ibt_port_checks.sv \
	tb/ibt_tb.sv
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_KIT := $(SIM_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SIM_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v

.PHONY: sim sim-build sim-poppy
.PHONY: $(addprefix sim-,$(SIM_TESTS)) $(addprefix sim-poppy-,$(SIM_TESTS))

# Build the bench once in Verilator, as sign-off does
$(SIM_DIR)/verilator/ibt_tb: $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_THREADS) \
		--Mdir $(SIM_DIR)/verilator --top-module ibt_tb -o ibt_tb $(SIM_KIT) $(SIM_RTL) $(SIM_BENCH)

sim-build: $(SIM_DIR)/verilator/ibt_tb

# Run one test and keep its log
$(addprefix sim-,$(SIM_TESTS)): sim-%: $(SIM_DIR)/verilator/ibt_tb
	mkdir -p $(SIM_DIR)/logs
	/usr/bin/time -f "%e s" -o $(SIM_DIR)/logs/$*.time $(SIM_DIR)/verilator/ibt_tb +test=$* +period_ns=8.333 \
		> $(SIM_DIR)/logs/$*.log 2>&1 || true
	@echo "$* $$(cat $(SIM_DIR)/logs/$*.time): $$(grep -E '^(BENCH|FIGURE)' $(SIM_DIR)/logs/$*.log | tr '\n' ' ')"

# Run every test one after the other
sim: $(addprefix sim-,$(SIM_TESTS))

# Run one test in Poppy, four-state
$(SIM_DIR)/poppy/files.f: $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' +define+FUNCTIONAL $(SIM_KIT) $(addprefix $(CURDIR)/,$(SIM_RTL) $(SIM_BENCH)) > $@

$(addprefix sim-poppy-,$(SIM_TESTS)): sim-poppy-%: $(SIM_DIR)/poppy/files.f
	poppy sim -f $(SIM_DIR)/poppy/files.f --top ibt_tb --threads $(SIM_THREADS) +test=$* +period_ns=8.333 \
		> $(SIM_DIR)/poppy/$*.log 2>&1 || true
	@echo "$* (Poppy): $$(grep -E '^(BENCH|FIGURE)' $(SIM_DIR)/poppy/$*.log | tr '\n' ' ')"

sim-poppy: $(addprefix sim-poppy-,$(SIM_TESTS))
