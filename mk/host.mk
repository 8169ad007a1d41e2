# Host port and registers: lint, simulation and planted faults
HOST_OUT   := $(BUILD)/host
HOST_RTL   := rtl/host_qspi.sv rtl/registers.sv
HOST_TESTS ?= registers counters core_reset control timing link_tap chip_select
HOST_SIM_FLAGS := --binary --timing -j 0 --assert --timescale 1ns/1ps \
                  -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY

.PHONY: test-host lint-host sim-host test-host-faults ooc-host

lint-host:
	verilator --lint-only -Wall --top-module registers rtl/registers.sv
	verilator --lint-only -Wall --top-module host_qspi rtl/host_qspi.sv

sim-host:
	mkdir -p $(HOST_OUT)
	verilator $(HOST_SIM_FLAGS) --top-module host_tb --Mdir $(HOST_OUT)/obj -o host_tb \
	  -Itb/host $(HOST_RTL) tb/common/qspi_host.sv tb/host/host_tb.sv

test-host: lint-host sim-host
	@passed=0; failed=0; \
	for test in $(HOST_TESTS); do \
	  if $(HOST_OUT)/obj/host_tb +test=$$test > $(HOST_OUT)/$$test.log 2>&1 && \
	     grep -q "^PASS $$test" $(HOST_OUT)/$$test.log; then \
	    passed=$$((passed + 1)); echo "PASS $$test"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test"; grep -E "ERROR|FAIL" $(HOST_OUT)/$$test.log | head -5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

test-host-faults:
	python3 tb/video/plant_faults.py --faults tb/host/faults.txt --target test-host \
	  --out $(HOST_OUT)/faults

# Out of context at a third above the nominal clocks, two seeds side by side.
# There are no I/O cells out of context, so the pin registers lose their
# syn_useioff and stay in the fabric.
ooc-host:
	mkdir -p $(HOST_OUT)/ooc
	yosys -q -l $(HOST_OUT)/ooc/synth.log -p "read_slang $(HOST_RTL) tb/host/host_ooc_top.sv \
	  --top host_ooc_top; synth_ecp5 -top host_ooc_top -nowidelut; setattr -unset syn_useioff t:TRELLIS_FF; \
	  write_json $(HOST_OUT)/ooc/host.json; tee -o $(HOST_OUT)/ooc/stat.txt stat"
	for seed in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed $$seed \
	    --json $(HOST_OUT)/ooc/host.json --freq 120 --pre-pack tb/host/ooc_clocks.py \
	    --report $(HOST_OUT)/ooc/report_$$seed.json > $(HOST_OUT)/ooc/pnr_$$seed.log 2>&1 & \
	done; wait
	grep -H "Max frequency" $(HOST_OUT)/ooc/pnr_*.log | tail -n 4
