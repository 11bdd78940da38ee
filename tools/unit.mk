# Unit benches in Poppy, four-state

UNIT_DIR ?= build/unit
UNIT_THREADS ?= 1
UNIT_SEED ?= 1
UNIT_BENCHES ?= threshold scan lane

UNIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_KIT := $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v \
	$(UNIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(UNIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

UNIT_RTL_threshold := rtl/ibt_clock_gate.sv rtl/ibt_threshold.sv
UNIT_RTL_scan := rtl/ibt_clock_gate.sv rtl/ibt_image_scan.sv
UNIT_RTL_lane := rtl/ibt_clock_gate.sv rtl/ibt_bank_ram.sv rtl/ibt_update_lane.sv
UNIT_ARGS_threshold := +cases=$(CURDIR)/tests/cases/threshold.hex

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

# Compile and run one bench, which passes only on exit 0 and its own PASS line
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_DIR)
	@rm -f $(UNIT_DIR)/$*.result
	@printf '%s\n' +define+FUNCTIONAL $(UNIT_KIT) $(addprefix $(CURDIR)/,$(UNIT_RTL_$*) tests/unit/$*_tb.sv) \
		> $(UNIT_DIR)/$*.f
	@start=$$(date +%s); result=pass; \
	poppy sim -f $(UNIT_DIR)/$*.f --top $*_tb --threads $(UNIT_THREADS) --seed $(UNIT_SEED) $(UNIT_ARGS_$*) \
		> $(UNIT_DIR)/$*.log 2>&1 || result=fail; \
	grep -q '^PASS $*_tb' $(UNIT_DIR)/$*.log || result=fail; \
	echo $$result > $(UNIT_DIR)/$*.result; \
	echo "$*_tb: $$result in $$(( $$(date +%s) - start )) s ($$(grep -E '^(PASS|FAIL)' $(UNIT_DIR)/$*.log | head -3 | tr '\n' ' '))"

# Run every bench and sum up
unit: $(addprefix unit-,$(UNIT_BENCHES))
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
		if grep -qx pass $(UNIT_DIR)/$$bench.result 2>/dev/null; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
