# HyperRAM controller, PHY and device model: tests and out-of-context timing
HYPERRAM_OUT  := $(BUILD)/hyperram
HYPERRAM_SEED ?= 1

.PHONY: test-hyperram test-hyperram-window ooc-hyperram

test-hyperram:
	tb/hyperram/run_tests.sh $(HYPERRAM_OUT)/test $(HYPERRAM_SEED)

# Calibration over tCKD of 1.0 to 5.5 ns in 0.01 ns steps, device A going
# up while device B comes down, for each pair of DQ:RWDS modes in the invalid
# window (hold, random, low or high). Outside CI, about 4 minutes on four jobs
# when every point passes.
HYPERRAM_WINDOWS ?= random:random random:low random:high low:low

test-hyperram-window:
	mkdir -p $(HYPERRAM_OUT)/window
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-ZERODLY -y sim/ecp5 --top-module hyperram_tb \
	  -Mdir $(HYPERRAM_OUT)/window/obj -o hyperram_tb tb/common/hyperram_model.sv rtl/block_ram.sv \
	  rtl/reset_branch.sv rtl/hyperram_capture.sv rtl/hyperram_phy.sv rtl/hyperram_ctrl.sv \
	  tb/hyperram/hyperram_tb.sv > $(HYPERRAM_OUT)/window/build.log 2>&1 || { tail $(HYPERRAM_OUT)/window/build.log; exit 1; }
	echo $(HYPERRAM_WINDOWS) | tr ' ' '\n' | xargs -P 4 -I MODES sh -c ' \
	  log=$(HYPERRAM_OUT)/window/$$(echo MODES | tr : _).log; \
	  $(HYPERRAM_OUT)/window/obj/hyperram_tb +verilator+seed+$(HYPERRAM_SEED) +test=calibrate_once +skew=0.15 \
	    +ckd_a=1.0 +ckd_b=5.5 +ckd_step=0.01 +points=451 \
	    +dq_window=$$(echo MODES | cut -d: -f1) +rwds_window=$$(echo MODES | cut -d: -f2) > $$log 2>&1'
	cd $(HYPERRAM_OUT)/window && for modes in $(HYPERRAM_WINDOWS); do \
	  log=$$(echo $$modes | tr : _).log; \
	  echo "DQ:RWDS $$modes: $$(grep -h 'power-ups calibrated' $$log)"; \
	  grep -q '^PASS' $$log || failed=1; \
	done; [ -z "$$failed" ]

# The PHY needs pin-constrained I/O, so the controller is timed with the
# fabric stand-in of tb/hyperram/ooc_phy.sv in its place.
ooc-hyperram:
	mkdir -p $(HYPERRAM_OUT)/ooc
	yosys -q -l $(HYPERRAM_OUT)/ooc/yosys.log -p "read_slang -v sim/ecp5/DP16KD.v rtl/block_ram.sv \
	  rtl/reset_branch.sv rtl/hyperram_capture.sv tb/hyperram/ooc_phy.sv rtl/hyperram_ctrl.sv --top hyperram_ctrl; \
	  synth_ecp5 -top hyperram_ctrl -nowidelut -json $(HYPERRAM_OUT)/ooc/hyperram_ctrl.json"
	for seed in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --json $(HYPERRAM_OUT)/ooc/hyperram_ctrl.json --freq 200 --seed $$seed \
	    --report $(HYPERRAM_OUT)/ooc/report_$$seed.json -l $(HYPERRAM_OUT)/ooc/pnr_$$seed.log \
	    > /dev/null 2>&1 & \
	done; wait
	grep -h "Max frequency" $(HYPERRAM_OUT)/ooc/pnr_*.log
