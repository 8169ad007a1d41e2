# Top-level testbench: the whole design against the model's case files
TOP_CASES ?= smoke errors weights inphase linkloss alllinks drift
# Resets of one domain at a time and the host port, then lost links, the
# latency window, genlock and the link bit order. They take well over an
# hour on three jobs, so they run outside CI.
TOP_RESET_CASES ?= resetcore resetvideo resetports hostregs
TOP_LINK_CASES ?= loss_replay loss_blanking latency_late latency_early genlock_fast genlock_slow \
  housesync freerun bitorder bitreverse bitreverse_later
TOP_EXTRA_CASES ?= $(TOP_RESET_CASES) $(TOP_LINK_CASES)
TOP_EXTRA_JOBS ?= 3
TOP_DIR := $(BUILD)/top
TOP_SIM := $(TOP_DIR)/obj/Vtb_top
TOP_TB := tb/common/hyperram_model.sv tb/common/qspi_host.sv tb/common/link_node_tx.sv tb/top/tb_top.sv
TOP_RTL := rtl/daloa_pkg.sv rtl/video_pkg.sv $(filter-out rtl/daloa_pkg.sv rtl/video_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: test-top top-sim top-cases test-top-extra top-extra

$(TOP_SIM): $(TOP_RTL) $(TOP_TB) $(wildcard tb/top/*.svh) $(wildcard sim/ecp5/*.v) tb/top/waivers.vlt
	mkdir -p $(TOP_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_top -Isim/ecp5 -y sim/ecp5 -Itb/common -Itb/top \
	  --Mdir $(TOP_DIR)/obj -o Vtb_top tb/top/waivers.vlt $(TOP_RTL) $(TOP_TB) \
	  > $(TOP_DIR)/build.log 2>&1 || { tail -30 $(TOP_DIR)/build.log; exit 1; }

top-sim: $(TOP_SIM)

top-cases:
	mkdir -p $(TOP_DIR)/cases
	for name in $(or $(CASE_NAMES),$(TOP_CASES)); do \
	  PYTHONPATH=model python3 -m daloa_model.gen --case $$name --out $(TOP_DIR)/cases/$$name || exit 1; \
	done

test-top: $(TOP_SIM) top-cases
	python3 flow/run_cases.py --sim $(TOP_SIM) --cases $(TOP_DIR)/cases --jobs 7 $(TOP_CASES)

test-top-extra: $(TOP_SIM)
	$(MAKE) top-cases CASE_NAMES="$(TOP_EXTRA_CASES)"
	python3 flow/run_cases.py --sim $(TOP_SIM) --cases $(TOP_DIR)/cases --jobs $(TOP_EXTRA_JOBS) $(TOP_EXTRA_CASES)

top-extra: test-top-extra
