# Full-rate run outside CI: full raster, four word-level nodes in phase,
# house sync 140 ppm fast, a CRC of every displayed frame against the model.
# A frame takes about five minutes of simulation on a loaded machine.
FULLRATE_FRAMES ?= 60
FULLRATE_PPM ?= 140
FULLRATE_LEAD_US ?= 0 0 0 0
FULLRATE_DEADLINE ?= 1010
FULLRATE_BIT_PS ?= 1667 1667 1667 1667
FULLRATE_THREADS ?= 1
FULLRATE_NAME ?= frames$(FULLRATE_FRAMES)
FULLRATE_DIR := $(BUILD)/fullrate
FULLRATE_CASE := $(FULLRATE_DIR)/$(FULLRATE_NAME)
FULLRATE_SIM := $(FULLRATE_DIR)/obj/Vtb_fullrate
FULLRATE_TB := tb/common/hyperram_model.sv tb/common/qspi_host.sv tb/fullrate/link_rx_words.sv \
  tb/fullrate/tb_fullrate.sv
FULLRATE_RTL := rtl/daloa_pkg.sv rtl/video_pkg.sv \
  $(filter-out rtl/daloa_pkg.sv rtl/video_pkg.sv rtl/link_rx.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: fullrate fullrate-sim fullrate-case

# The word-level receivers take the place of rtl/link_rx.sv, so the IDDR71B,
# DELAYF, ECLKSYNCB and CLKDIVF models are not in this build.
$(FULLRATE_SIM): $(FULLRATE_RTL) $(FULLRATE_TB) $(wildcard sim/ecp5/*.v) tb/top/waivers.vlt
	mkdir -p $(FULLRATE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 3 -O3 --x-assign fast --x-initial fast \
	  --threads $(FULLRATE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_fullrate -Isim/ecp5 -y sim/ecp5 -Itb/common \
	  --Mdir $(FULLRATE_DIR)/obj -o Vtb_fullrate tb/top/waivers.vlt $(FULLRATE_RTL) $(FULLRATE_TB) \
	  > $(FULLRATE_DIR)/build.log 2>&1 || { tail -30 $(FULLRATE_DIR)/build.log; exit 1; }

fullrate-sim: $(FULLRATE_SIM)

$(FULLRATE_CASE)/expected.txt: $(wildcard model/daloa_model/*.py) mk/fullrate.mk
	PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model python3 -m daloa_model.fullrate \
	  --frames $(FULLRATE_FRAMES) --ppm $(FULLRATE_PPM) --lead-us $(FULLRATE_LEAD_US) \
	  --deadline $(FULLRATE_DEADLINE) --bit-ps $(FULLRATE_BIT_PS) --out $(FULLRATE_CASE)

fullrate-case: $(FULLRATE_CASE)/expected.txt

fullrate: $(FULLRATE_SIM) fullrate-case
	python3 flow/run_cases.py --sim $(FULLRATE_SIM) --cases $(FULLRATE_DIR) --jobs 1 --timeout 36000 \
	  $(FULLRATE_NAME)
