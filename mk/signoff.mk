# Sign-off checks outside CI: line coverage of the top-level cases and a four-state run
SIGNOFF_DIR := $(BUILD)/signoff
COVERAGE_CASES := smoke errors linkloss
COVERAGE_SIM := $(SIGNOFF_DIR)/coverage/obj/Vtb_top
COVERAGE_MINIMUM ?= 90
SIGNOFF_RTL := rtl/daloa_pkg.sv rtl/video_pkg.sv \
  $(filter-out rtl/daloa_pkg.sv rtl/video_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF_TOP_TB := tb/common/hyperram_model.sv tb/common/qspi_host.sv tb/common/link_node_tx.sv \
  tb/top/tb_top.sv

.PHONY: coverage coverage-sim coverage-cases fourstate

# coverage build
$(COVERAGE_SIM): $(SIGNOFF_RTL) $(SIGNOFF_TOP_TB) $(wildcard tb/top/*.svh) $(wildcard sim/ecp5/*.v) tb/top/waivers.vlt
	mkdir -p $(SIGNOFF_DIR)/coverage
	verilator --binary --timing --timescale 1ns/1ps -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --coverage-line --top-module tb_top -Isim/ecp5 -y sim/ecp5 -Itb/common -Itb/top \
	  --Mdir $(SIGNOFF_DIR)/coverage/obj -o Vtb_top tb/top/waivers.vlt $(SIGNOFF_RTL) $(SIGNOFF_TOP_TB) \
	  > $(SIGNOFF_DIR)/coverage/build.log 2>&1 || { tail -30 $(SIGNOFF_DIR)/coverage/build.log; exit 1; }

coverage-sim: $(COVERAGE_SIM)

coverage-cases:
	mkdir -p $(SIGNOFF_DIR)/cases
	for name in $(COVERAGE_CASES); do \
	  PYTHONPATH=model python3 -m daloa_model.gen --case $$name --out $(SIGNOFF_DIR)/cases/$$name || exit 1; \
	done

# Each case writes its own coverage file next to its log, because the default
# coverage.dat in the working folder would be overwritten by the parallel runs.
coverage: $(COVERAGE_SIM) coverage-cases
	rm -f $(SIGNOFF_DIR)/cases/*/coverage.dat $(SIGNOFF_DIR)/coverage/merged.dat
	printf '#!/bin/sh\nexec %s "$$1" "+verilator+coverage+file+$${1#+case=}/coverage.dat"\n' \
	  $(abspath $(COVERAGE_SIM)) > $(SIGNOFF_DIR)/coverage/run_case.sh
	chmod +x $(SIGNOFF_DIR)/coverage/run_case.sh
	python3 flow/run_cases.py --sim $(SIGNOFF_DIR)/coverage/run_case.sh --cases $(SIGNOFF_DIR)/cases \
	  --jobs 3 --timeout 2400 $(COVERAGE_CASES)
	verilator_coverage --write $(SIGNOFF_DIR)/coverage/merged.dat \
	  $(foreach name,$(COVERAGE_CASES),$(SIGNOFF_DIR)/cases/$(name)/coverage.dat)
	rm -rf $(SIGNOFF_DIR)/coverage/annotated
	verilator_coverage --annotate $(SIGNOFF_DIR)/coverage/annotated --annotate-min 1 \
	  $(SIGNOFF_DIR)/coverage/merged.dat > $(SIGNOFF_DIR)/coverage/annotate.log
	python3 flow/coverage_summary.py --minimum $(COVERAGE_MINIMUM) $(SIGNOFF_DIR)/coverage/merged.dat

# Four-state run in Icarus on a top-level case at the CI sweep window, RTL
# list replaceable to try rewritten copies
FOURSTATE_DIR := $(SIGNOFF_DIR)/fourstate
FOURSTATE_RTL ?= $(SIGNOFF_RTL)
FOURSTATE_SOURCES := tb/fourstate/tb_fourstate.sv $(FOURSTATE_RTL) tb/common/hyperram_model.sv tb/common/qspi_host.sv
FOURSTATE_CASE ?= linkloss
FOURSTATE_WINDOW ?= 128
FOURSTATE_TIMEOUT ?= 10800

# Icarus warns about the unique case of fp32_add on every clock in which a
# lane adds unknown data, so those warnings and their scope lines are
# counted instead of kept.
fourstate:
	mkdir -p $(FOURSTATE_DIR)
	rm -rf $(FOURSTATE_DIR)/case $(FOURSTATE_DIR)/status
	PYTHONPATH=model python3 -m daloa_model.gen --case $(FOURSTATE_CASE) --out $(FOURSTATE_DIR)/case \
	  --sweep-window $(FOURSTATE_WINDOW) > $(FOURSTATE_DIR)/case.log 2>&1 || { cat $(FOURSTATE_DIR)/case.log; exit 1; }
	iverilog -g2012 -s tb_fourstate -DTB_SWEEP_WINDOW_WORDS=$(FOURSTATE_WINDOW) -Isim/ecp5 -y sim/ecp5 -Itb/common \
	  -o $(FOURSTATE_DIR)/tb_fourstate.vvp $(FOURSTATE_SOURCES) > $(FOURSTATE_DIR)/compile.log 2>&1 || { \
	  grep -v 'sorry: constant selects' $(FOURSTATE_DIR)/compile.log | head -20; \
	  echo "FAIL: Icarus Verilog cannot compile the design (runs/fourstate.rst), so the four-state run did not happen"; \
	  echo "0 passed, 1 failed"; exit 1; }
	start=$$(date +%s); \
	{ timeout $(FOURSTATE_TIMEOUT) vvp -n $(FOURSTATE_DIR)/tb_fourstate.vvp +case=$(FOURSTATE_DIR)/case 2>&1; \
	  echo $$? > $(FOURSTATE_DIR)/status; } | \
	  awk '/value is unhandled for priority or unique case/ { count++; scope = 1; next } \
	       scope && /^ +Time: [0-9]+ +Scope: / { scope = 0; next } { scope = 0; print; fflush() } \
	       END { print "unique case warnings left out: " count + 0 }' > $(FOURSTATE_DIR)/sim.log; \
	  status=$$(cat $(FOURSTATE_DIR)/status); \
	  echo "four-state run: $$(( $$(date +%s) - start )) s, vvp exit status $$status"; \
	  grep -E '^FAIL|passed, [0-9]+ failed$$' $(FOURSTATE_DIR)/sim.log; \
	  [ "$$status" = 0 ] && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(FOURSTATE_DIR)/sim.log
