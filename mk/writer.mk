# Tile writer: pool, allocator, write FIFOs and the frame-store word stream
WRITER_RTL_DIR ?= rtl
WRITER_OUT     ?= $(BUILD)/writer$(POOL_SUFFIX)
WRITER_JOBS    ?= 0
WRITER_RTL := $(WRITER_RTL_DIR)/daloa_pkg.sv $(WRITER_RTL_DIR)/block_ram.sv \
              $(WRITER_RTL_DIR)/writer_fifo.sv $(WRITER_RTL_DIR)/writer_pool.sv \
              $(WRITER_RTL_DIR)/tile_writer.sv \
              $(WRITER_RTL_DIR)/reset_branch.sv $(WRITER_RTL_DIR)/pipeline_register.sv

.PHONY: test-writer lint-writer sim-writer test-writer-faults ooc-writer test-writer-sizes

lint-writer:
	verilator --lint-only -Wall $(POOL_DEFINE) --top-module tile_writer -y sim/ecp5 tb/writer/waivers.vlt $(WRITER_RTL)

test-writer: lint-writer sim-writer

sim-writer:
	mkdir -p $(WRITER_OUT)
	verilator --binary --timing -j $(WRITER_JOBS) --assert --timescale 1ns/1ps $(POOL_DEFINE) --Mdir $(WRITER_OUT)/obj \
	  -Wno-ZERODLY --unroll-count 4 --top-module writer_tb -o writer_tb -y sim/ecp5 \
	  $(WRITER_RTL) tb/writer/writer_tb.sv
	$(WRITER_OUT)/obj/writer_tb +verilator+seed+1 $(WRITER_SIM_ARGS) | tee $(WRITER_OUT)/test.log
	$(WRITER_OUT)/obj/writer_tb +verilator+seed+2 +ratio=slow $(WRITER_SIM_ARGS) | tee $(WRITER_OUT)/test-slow.log
	$(WRITER_OUT)/obj/writer_tb +verilator+seed+3 +mode=allocator $(WRITER_SIM_ARGS) | tee $(WRITER_OUT)/test-allocator.log
	$(WRITER_OUT)/obj/writer_tb +verilator+seed+4 +mode=spare $(WRITER_SIM_ARGS) | tee $(WRITER_OUT)/test-spare.log
	grep -q '^[0-9][0-9]* passed, 0 failed$$' $(WRITER_OUT)/test.log
	grep -q '^[0-9][0-9]* passed, 0 failed$$' $(WRITER_OUT)/test-slow.log
	grep -q '^[0-9][0-9]* passed, 0 failed$$' $(WRITER_OUT)/test-allocator.log
	grep -q '^[0-9][0-9]* passed, 0 failed$$' $(WRITER_OUT)/test-spare.log
	$(if $(POOL_BUFFERS),grep -q '^allocator: pool of $(POOL_BUFFERS) buffers' $(WRITER_OUT)/test-allocator.log)

# every pool size still in question, each in its own folder
WRITER_SIZES ?= 8 10 11

test-writer-sizes:
	failed=; for size in $(WRITER_SIZES); do \
	  $(MAKE) test-writer POOL_BUFFERS=$$size || failed="$$failed $$size"; \
	done; \
	test -z "$$failed" || { echo "test-writer failed with pool sizes$$failed"; exit 1; }

test-writer-faults:
	python3 tb/resolve/planted.py --faults tb/writer/faults.json --target sim-writer \
	  --unit writer --out $(WRITER_OUT)/faults

# Out-of-context place and route at 120 MHz core and 200 MHz memory, two seeds
WRITER_OOC := $(BUILD)/writer/ooc$(POOL_SUFFIX)

ooc-writer:
	mkdir -p $(WRITER_OOC)
	yosys -q -l $(WRITER_OOC)/yosys.log -p "read_slang $(POOL_DEFINE) -v sim/ecp5/DP16KD.v $(WRITER_RTL) --top tile_writer; \
	  synth_ecp5 -nowidelut -top tile_writer -json $(WRITER_OOC)/tile_writer.json; \
	  tee -o $(WRITER_OOC)/stat.txt stat"
	printf 'ctx.addClock("clk_core", 120)\nctx.addClock("clk_mem", 200)\n' > $(WRITER_OOC)/clocks.py
	for seed in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --json $(WRITER_OOC)/tile_writer.json --freq 120 --pre-pack $(WRITER_OOC)/clocks.py \
	    --seed $$seed --report $(WRITER_OOC)/report-$$seed.json -l $(WRITER_OOC)/pnr-$$seed.log \
	    > /dev/null 2>&1 & \
	done; wait
	python3 tb/resolve/ooc_summary.py $(WRITER_OOC)/report-1.json $(WRITER_OOC)/report-2.json
