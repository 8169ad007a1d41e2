# Video unit: lint, simulation, planted faults, synthesis and out-of-context timing
VIDEO_OUT   := $(BUILD)/video
VIDEO_RTL   := rtl/video_pkg.sv $(filter-out rtl/video_pkg.sv,$(sort $(wildcard rtl/video_*.sv))) rtl/reset_branch.sv
VIDEO_MODELS := sim/ecp5/ODDRX1F.v
VIDEO_TESTS ?= raster config display wide genlock_plus genlock_minus genlock_fast \
               genlock_loss genlock_glitch genlock_limit_slow \
               genlock_limit_fast crash pixel_reset core_reset line_late memory_reset \
               pattern pattern_wrap handover_reset core_pixel_reset crc_memory_tail crc_crash_tail \
               memory_reset_pixels
VIDEO_SIM_FLAGS := --binary --timing -j 0 --assert --timescale 1ns/1ps \
                   -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY

.PHONY: test-video lint-video sim-video test-video-full test-video-faults synth-video ooc-video

lint-video:
	verilator --lint-only -Wall --top-module video_unit tb/video/lint.vlt $(VIDEO_RTL) $(VIDEO_MODELS)

sim-video:
	mkdir -p $(VIDEO_OUT)
	verilator $(VIDEO_SIM_FLAGS) --top-module video_tb --Mdir $(VIDEO_OUT)/obj -o video_tb \
	  -Itb/video $(VIDEO_RTL) $(VIDEO_MODELS) tb/video/video_tb.sv

test-video: lint-video sim-video
	@passed=0; failed=0; \
	for test in $(VIDEO_TESTS); do \
	  if $(VIDEO_OUT)/obj/video_tb +test=$$test > $(VIDEO_OUT)/$$test.log 2>&1 && \
	     grep -q "^PASS $$test" $(VIDEO_OUT)/$$test.log; then \
	    passed=$$((passed + 1)); echo "PASS $$test"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test"; grep -E "ERROR|FAIL" $(VIDEO_OUT)/$$test.log | head -5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Genlock on the full raster at 140 ppm from several start phases, outside
# CI: some five minutes of simulation a case, three cases at a time.
VIDEO_FULL_TESTS ?= genlock_full genlock_start_fast_run genlock_start_slow_run \
                    genlock_start_fast_near genlock_start_slow_near \
                    genlock_start_fast_pull genlock_start_slow_pull
VIDEO_FULL_JOBS ?= 3

test-video-full: sim-video
	@printf '%s\n' $(VIDEO_FULL_TESTS) | xargs -P $(VIDEO_FULL_JOBS) -I {} \
	  sh -c '$(VIDEO_OUT)/obj/video_tb +test={} > $(VIDEO_OUT)/{}.log 2>&1 || true'
	@passed=0; failed=0; \
	for test in $(VIDEO_FULL_TESTS); do \
	  if grep -q "^PASS $$test" $(VIDEO_OUT)/$$test.log; then \
	    passed=$$((passed + 1)); echo "PASS $$test"; grep "^genlock" $(VIDEO_OUT)/$$test.log; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test"; grep -E "ERROR|FAIL" $(VIDEO_OUT)/$$test.log | head -5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

test-video-faults:
	python3 tb/video/plant_faults.py --faults tb/video/faults.txt --target test-video \
	  --out $(VIDEO_OUT)/faults

synth-video:
	mkdir -p $(VIDEO_OUT)
	yosys -q -l $(VIDEO_OUT)/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(VIDEO_RTL) --top video_unit; synth_ecp5 -top video_unit -nowidelut \
	  -json $(VIDEO_OUT)/video_unit.json; tee -o $(VIDEO_OUT)/video_stat.txt stat"

# Out of context at a third above the nominal clocks, two seeds side by side.
# ODDRX1F has no pin to sit in here, so a fabric register stands in for it.
ooc-video:
	mkdir -p $(VIDEO_OUT)/ooc
	yosys -q -l $(VIDEO_OUT)/ooc/synth.log -p "read_slang tb/video/ooc_oddrx1f.sv $(VIDEO_RTL) \
	  --top video_unit; synth_ecp5 -top video_unit -nowidelut -json $(VIDEO_OUT)/ooc/video_unit.json; \
	  tee -o $(VIDEO_OUT)/ooc/stat.txt stat"
	for seed in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed $$seed \
	    --json $(VIDEO_OUT)/ooc/video_unit.json --freq 144 --pre-pack tb/video/ooc_clocks.py \
	    --report $(VIDEO_OUT)/ooc/report_$$seed.json > $(VIDEO_OUT)/ooc/pnr_$$seed.log 2>&1 & \
	done; wait
	grep -H "Max frequency" $(VIDEO_OUT)/ooc/pnr_*.log | tail -n 6
