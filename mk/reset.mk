# Reset controller and clock generator: lint, synthesis and Verilator testbenches
RESET_BUILD := $(BUILD)/reset
RESET_VERILATOR := verilator --binary --timing -j 0
RESET_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: test-reset

$(RESET_BUILD)/obj_reset/tb_reset_ctrl: tb/reset/tb_reset_ctrl.sv rtl/reset_ctrl.sv rtl/reset_branch.sv
	$(RESET_VERILATOR) --top-module tb_reset_ctrl -Mdir $(RESET_BUILD)/obj_reset -o tb_reset_ctrl $^ > $(RESET_BUILD)/build_reset.log 2>&1

$(RESET_BUILD)/obj_clock/tb_clock_gen: tb/reset/tb_clock_gen.sv rtl/clock_gen.sv sim/ecp5/EHXPLLL.v
	$(RESET_VERILATOR) --top-module tb_clock_gen -Mdir $(RESET_BUILD)/obj_clock -o tb_clock_gen $^ > $(RESET_BUILD)/build_clock.log 2>&1

test-reset:
	@mkdir -p $(RESET_BUILD)
	@passed=0; failed=0; \
	step() { name=$$1; shift; \
		if "$$@" > $(RESET_BUILD)/$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS $$name"; \
		else failed=$$((failed + 1)); tail -n 20 $(RESET_BUILD)/$$name.log; echo "FAIL $$name"; fi; }; \
	step lint_reset_ctrl verilator --lint-only -Wall rtl/reset_ctrl.sv; \
	step lint_reset_branch verilator --lint-only -Wall rtl/reset_branch.sv; \
	step lint_clock_gen verilator --lint-only -Wall --timescale 1ns/1ps --top-module clock_gen \
		rtl/clock_gen.sv sim/ecp5/EHXPLLL.v; \
	step synth_reset_ctrl yosys -q -p "read_slang rtl/reset_ctrl.sv; synth_ecp5 -top reset_ctrl"; \
	step synth_clock_gen yosys -q -p "read_slang -v $(RESET_CELLS) --top clock_gen rtl/clock_gen.sv; \
		synth_ecp5 -top clock_gen"; \
	for bench in obj_reset/tb_reset_ctrl obj_clock/tb_clock_gen; do \
		name=$$(basename $$bench); rm -f $(RESET_BUILD)/$$name.log; \
		if $(MAKE) --no-print-directory $(RESET_BUILD)/$$bench > /dev/null 2>&1 \
			&& $(RESET_BUILD)/$$bench > $(RESET_BUILD)/$$name.log 2>&1; then :; fi; \
		grep -E '^(PASS|FAIL)' $(RESET_BUILD)/$$name.log 2>/dev/null; \
		set -- $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RESET_BUILD)/$$name.log 2>/dev/null | tr -d ','); \
		if [ $$# -eq 4 ]; then passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
		else failed=$$((failed + 1)); echo "FAIL $$name did not build or finish"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
