# Top-level testbench: the whole design against the model's case files
TOP_CASES ?= smoke errors weights inphase linkloss alllinks drift
# Resets of one domain at a time and the host port, the test pattern, then
# lost links, the latency window, genlock, the link bit order, the eye
# sweep and jumps in the nodes' frame numbers. They take well over an hour
# on three jobs, so they run outside CI.
TOP_RESET_CASES ?= resetcore resetvideo resetports hostregs pattern pixelreset_handover pixelreset_corereset \
  memoryreset_blanking memoryreset_line
TOP_LINK_CASES ?= return_sweep linkbits loss_replay loss_blanking latency_late latency_early genlock_fast \
  genlock_slow housesync freerun bitorder bitreverse bitreverse_later return_held
TOP_FRAME_CASES ?= framejump framejump_open framejump_far framejump_reuse framejump_two framejump_far_open \
  framejump_two_burst framejump_two_paced framejump_links_paced framejump_links_burst
# the two longest first, so that three jobs finish close together
TOP_EXTRA_CASES ?= $(TOP_LINK_CASES) $(TOP_RESET_CASES) $(TOP_FRAME_CASES)
TOP_EXTRA_JOBS ?= 3
# return_sweep simulates 12.6 ms (about an hour) and linkbits skews every lane (half an hour)
TOP_EXTRA_TIMEOUT ?= 5400
TOP_DIR := $(BUILD)/top$(POOL_SUFFIX)
TOP_SIM := $(TOP_DIR)/obj/Vtb_top
TOP_TB := tb/common/hyperram_model.sv tb/common/qspi_host.sv tb/common/link_node_tx.sv tb/top/tb_top.sv
TOP_RTL := rtl/daloa_pkg.sv rtl/video_pkg.sv $(filter-out rtl/daloa_pkg.sv rtl/video_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_DEPS := $(TOP_RTL) $(TOP_TB) $(wildcard tb/top/*.svh) $(wildcard sim/ecp5/*.v) tb/top/waivers.vlt

# The CI cases run on a build whose links sweep 128 words per tap instead of
# 1152, so the sweep at start ends before the first house-sync edge. Their
# nodes send only idle words while any link sweeps, which the testbench
# checks. The extra cases run on the production window.
TOP_CI_WINDOW ?= 128
TOP_CI_DIR := $(TOP_DIR)/ci
TOP_CI_SIM := $(TOP_CI_DIR)/obj/Vtb_top

define TOP_VERILATE
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style $(POOL_DEFINE) \
	  --top-module tb_top -Isim/ecp5 -y sim/ecp5 -Itb/common -Itb/top $(2) \
	  --Mdir $(1)/obj -o Vtb_top tb/top/waivers.vlt $(TOP_RTL) $(TOP_TB) \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

.PHONY: test-top top-sim top-cases test-top-extra top-extra

$(TOP_SIM): $(TOP_DEPS)
	$(call TOP_VERILATE,$(TOP_DIR),)

$(TOP_CI_SIM): $(TOP_DEPS)
	$(call TOP_VERILATE,$(TOP_CI_DIR),+define+TB_SWEEP_WINDOW_WORDS=$(TOP_CI_WINDOW))

top-sim: $(TOP_SIM)

# CASE_DIR and SWEEP_WINDOW choose the folder and the build the cases are made for
top-cases:
	mkdir -p $(or $(CASE_DIR),$(TOP_DIR)/cases)
	for name in $(or $(CASE_NAMES),$(TOP_CASES)); do \
	  PYTHONPATH=model python3 -m daloa_model.gen --case $$name --out $(or $(CASE_DIR),$(TOP_DIR)/cases)/$$name \
	    $(if $(SWEEP_WINDOW),--sweep-window $(SWEEP_WINDOW)) || exit 1; \
	done

test-top: $(TOP_CI_SIM)
	$(MAKE) top-cases CASE_DIR=$(TOP_CI_DIR)/cases SWEEP_WINDOW=$(TOP_CI_WINDOW)
	python3 flow/run_cases.py --sim $(TOP_CI_SIM) --cases $(TOP_CI_DIR)/cases --jobs 7 $(TOP_CASES)

test-top-extra: $(TOP_SIM)
	$(MAKE) top-cases CASE_NAMES="$(TOP_EXTRA_CASES)"
	python3 flow/run_cases.py --sim $(TOP_SIM) --cases $(TOP_DIR)/cases --jobs $(TOP_EXTRA_JOBS) \
	  --timeout $(TOP_EXTRA_TIMEOUT) $(TOP_EXTRA_CASES)

top-extra: test-top-extra
