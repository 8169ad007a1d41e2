# Resolve unit: exact codes against rational arithmetic
RESOLVE_RTL_DIR ?= rtl
RESOLVE_OUT     ?= $(BUILD)/resolve$(POOL_SUFFIX)
RESOLVE_TILES   ?= 48
RESOLVE_SEED    ?= 1
RESOLVE_RTL := $(RESOLVE_RTL_DIR)/daloa_pkg.sv $(RESOLVE_RTL_DIR)/resolve_channel.sv \
               $(RESOLVE_RTL_DIR)/resolve_path.sv $(RESOLVE_RTL_DIR)/resolve_unit.sv \
               $(RESOLVE_RTL_DIR)/pipeline_register.sv

.PHONY: test-resolve lint-resolve sim-resolve test-resolve-faults ooc-resolve

lint-resolve:
	verilator --lint-only -Wall $(POOL_DEFINE) --top-module resolve_unit tb/resolve/waivers.vlt $(RESOLVE_RTL)

test-resolve: lint-resolve sim-resolve

sim-resolve:
	mkdir -p $(RESOLVE_OUT)
	python3 tb/resolve/vectors.py --out $(RESOLVE_OUT)/vectors --tiles $(RESOLVE_TILES) --seed $(RESOLVE_SEED)
	verilator --binary --timing -j 0 --assert --timescale 1ns/1ps $(POOL_DEFINE) --Mdir $(RESOLVE_OUT)/obj --top-module resolve_tb \
	  -o resolve_tb $(RESOLVE_RTL) tb/resolve/resolve_tb.sv
	$(RESOLVE_OUT)/obj/resolve_tb +vectors=$(RESOLVE_OUT)/vectors +tiles=$(RESOLVE_TILES) $(RESOLVE_SIM_ARGS) \
	  | tee $(RESOLVE_OUT)/test.log
	grep -q '^[0-9][0-9]* passed, 0 failed$$' $(RESOLVE_OUT)/test.log

test-resolve-faults:
	python3 tb/resolve/planted.py --faults tb/resolve/faults.json --target sim-resolve \
	  --unit resolve --out $(BUILD)/resolve/faults

# Out-of-context place and route at 120 MHz, seeds 1 and 2 side by side
RESOLVE_OOC := $(BUILD)/resolve/ooc

ooc-resolve:
	mkdir -p $(RESOLVE_OOC)
	yosys -q -l $(RESOLVE_OOC)/yosys.log -p "read_slang $(RESOLVE_RTL) --top resolve_unit; \
	  synth_ecp5 -nowidelut -top resolve_unit -json $(RESOLVE_OOC)/resolve_unit.json; \
	  tee -o $(RESOLVE_OOC)/stat.txt stat"
	for seed in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --json $(RESOLVE_OOC)/resolve_unit.json --freq 120 --seed $$seed \
	    --report $(RESOLVE_OOC)/report-$$seed.json -l $(RESOLVE_OOC)/pnr-$$seed.log \
	    > /dev/null 2>&1 & \
	done; wait
	python3 tb/resolve/ooc_summary.py $(RESOLVE_OOC)/report-1.json $(RESOLVE_OOC)/report-2.json
