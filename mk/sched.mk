# Scheduler and frame manager testbench on scripted link traffic
SCHED_OUT := $(BUILD)/sched
SCHED_RTL := rtl/daloa_pkg.sv rtl/fp32_add.sv rtl/scheduler.sv rtl/frame_manager.sv
SCHED_CASES := $(sort $(wildcard tests/cases/murphi_*.txt) $(wildcard tb/sched/cases/*.txt))

.PHONY: test-sched

test-sched:
	@mkdir -p $(SCHED_OUT)
	verilator --binary --timing -j 0 --assert --timescale 1ns/1ps \
	  --Mdir $(SCHED_OUT)/obj --top-module sched_tb -o sched_tb $(SCHED_RTL) tb/sched/sched_tb.sv \
	  > $(SCHED_OUT)/build.log 2>&1 || { cat $(SCHED_OUT)/build.log; exit 1; }
	verilator --binary --timing -j 0 --assert --timescale 1ns/1ps \
	  --Mdir $(SCHED_OUT)/race --top-module commit_race_tb -o commit_race_tb \
	  rtl/daloa_pkg.sv rtl/frame_manager.sv tb/sched/commit_race_tb.sv \
	  > $(SCHED_OUT)/race_build.log 2>&1 || { cat $(SCHED_OUT)/race_build.log; exit 1; }
	@passed=0; failed=0; \
	for case in $(SCHED_CASES); do \
	  name=$$(basename $$case .txt); expect=tb/sched/cases/$$name.exp; \
	  if [ ! -f $$expect ]; then echo "$$name: no expectations"; failed=$$((failed + 1)); continue; fi; \
	  $(SCHED_OUT)/obj/sched_tb +case=$$case +expect=$$expect > $(SCHED_OUT)/$$name.log 2>&1; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SCHED_OUT)/$$name.log | tail -n 1); \
	  if [ -z "$$line" ]; then cat $(SCHED_OUT)/$$name.log; failed=$$((failed + 1)); continue; fi; \
	  set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
	  if [ $$3 -ne 0 ]; then echo "$$name:"; grep FAIL $(SCHED_OUT)/$$name.log; fi; \
	done; \
	$(SCHED_OUT)/race/commit_race_tb > $(SCHED_OUT)/commit_race.log 2>&1; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SCHED_OUT)/commit_race.log | tail -n 1); \
	if [ -z "$$line" ]; then cat $(SCHED_OUT)/commit_race.log; failed=$$((failed + 1)); \
	else set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
	  if [ $$3 -ne 0 ]; then echo "commit_race:"; grep FAIL $(SCHED_OUT)/commit_race.log; fi; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -ne 0 ]

# Icarus compile of the frame manager alone
.PHONY: icarus-frame-manager

icarus-frame-manager:
	@mkdir -p $(SCHED_OUT)
	iverilog -g2012 -o $(SCHED_OUT)/frame_manager.vvp rtl/daloa_pkg.sv rtl/frame_manager.sv

# Frame manager out of context at 120 MHz, seeds 1 and 2 side by side. The
# flip-flops are renamed after their registers before LUT mapping, so the
# critical path in the log names them.
FRAME_OOC := $(SCHED_OUT)/ooc
FRAME_RTL := rtl/daloa_pkg.sv rtl/frame_manager.sv

.PHONY: ooc-frame-manager

ooc-frame-manager:
	mkdir -p $(FRAME_OOC)
	yosys -q -l $(FRAME_OOC)/yosys.log -p "read_slang $(FRAME_RTL) --top frame_manager; \
	  synth_ecp5 -nowidelut -top frame_manager -run begin:map_luts; rename -wire t:TRELLIS_FF; \
	  synth_ecp5 -nowidelut -top frame_manager -run map_luts:; \
	  write_json $(FRAME_OOC)/frame_manager.json; tee -o $(FRAME_OOC)/stat.txt stat"
	for seed in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --json $(FRAME_OOC)/frame_manager.json --freq 120 --seed $$seed \
	    --report $(FRAME_OOC)/report-$$seed.json -l $(FRAME_OOC)/pnr-$$seed.log \
	    > /dev/null 2>&1 & \
	done; wait
	python3 tb/resolve/ooc_summary.py $(FRAME_OOC)/report-1.json $(FRAME_OOC)/report-2.json
