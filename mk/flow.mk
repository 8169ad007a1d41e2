# Synthesis, packing and place and route of the whole design
RTL_FILES := rtl/daloa_pkg.sv rtl/video_pkg.sv $(filter-out rtl/daloa_pkg.sv rtl/video_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
TOP := daloa_top
# The committed seed. Seed 1 was committed until run 8, seed 2 until run
# 19, seed 3 until run 22 and seed 14 until run 26. On the release 1.4 RTL
# seed 11 has the widest margin, at least 8 % on every clock, and seeds 3
# and 14 clear the 5 % bar too (runs/fullsize-r26.rst).
SEED ?= 11
# Eight seeds side by side since run 17, in which seeds 1, 3 and 4 of the
# release 1.1 RTL did not converge in routing while 2 and 7 met every clock
# (runs/fullsize-r17.rst). A seed still routing after PNR_TIMEOUT is stopped
# and fails; the seeds that routed in run 17 took at most 27 minutes.
PNR_SEEDS ?= 9 10 11 12 13 14 15 16
PNR_TIMEOUT ?= 75m
export PNR_TIMEOUT
# The committed seed must reach every clock this many percent above its
# rate. Run 17's seed 2 met every rate with the memory clock only 2.3 %
# above it, which another nextpnr build or device database could well lose.
# MARGIN= turns the bar off.
MARGIN ?= 5
FLOORPLAN ?= 1
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr

.PHONY: lint lint-icarus synth pack floorplan place fullsize release

lint: lint-icarus
	verilator --lint-only -Wall --timescale 1ns/1ps $(POOL_DEFINE) --top-module $(TOP) -Isim/ecp5 -y sim/ecp5 \
	  flow/lint.vlt $(RTL_FILES)

# the memory controllers and the tile writer also elaborate in Icarus
ICARUS_RTL := rtl/daloa_pkg.sv rtl/block_ram.sv rtl/hyperram_capture.sv rtl/hyperram_phy.sv \
              rtl/hyperram_ctrl.sv rtl/writer_fifo.sv rtl/writer_pool.sv rtl/tile_writer.sv \
              rtl/reset_branch.sv rtl/pipeline_register.sv

# The whole design elaborates in Icarus as well, because the four-state run
# (make fourstate, outside CI) needs it; an enum picked by a conditional
# without a cast once compiled in Verilator and Yosys but not there.
lint-icarus:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 $(POOL_DEFINE) -y sim/ecp5 -o $(BUILD)/icarus/memory.vvp $(ICARUS_RTL)
	iverilog -g2012 $(POOL_DEFINE) -s $(TOP) -Isim/ecp5 -y sim/ecp5 -o $(BUILD)/icarus/$(TOP).vvp $(RTL_FILES)


# Synthesis reruns when the content of its inputs changes, not their dates,
# so a fresh checkout reuses a netlist that is still current.
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

$(SYNTH_STAMP): FORCE
	@mkdir -p $(SYNTH_DIR)
	@cat $(RTL_FILES) sim/ecp5/DP16KD.v flow/synth.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(SYNTH_DIR)/$(TOP).json: $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(RTL_FILES)" ECP5_CELLS="$(ECP5_CELLS)" OUT=$(SYNTH_DIR) \
	  yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

synth: $(SYNTH_DIR)/$(TOP).json
	python3 flow/check_synth.py $(SYNTH_DIR)

pack: $(SYNTH_DIR)/$(TOP).json constraints/daloa.lpf
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< \
	  --lpf constraints/daloa.lpf --pack-only -l $(SYNTH_DIR)/pack.log

floorplan: $(SYNTH_DIR)/$(TOP).json
	python3 flow/check_floorplan.py $(SYNTH_DIR)

# Place and route on every seed, outside CI. FLOORPLAN=0 runs without the regions.
# It fails unless the committed seed passes with its bar and at least one
# of three or more other seeds passes at the rates (flow/check_seeds.py).
fullsize: synth $(if $(filter 0,$(FLOORPLAN)),,floorplan) constraints/daloa.lpf
	FLOORPLAN=$(FLOORPLAN) MARGIN=$(MARGIN) flow/pnr.sh $(SYNTH_DIR)/$(TOP).json $(PNR_DIR) "$(PNR_SEEDS)" $(SEED)

# Placement only, with the estimated worst paths of every seed
place: synth $(if $(filter 0,$(FLOORPLAN)),,floorplan) constraints/daloa.lpf
	PLACE_ONLY=1 FLOORPLAN=$(FLOORPLAN) flow/pnr.sh $(SYNTH_DIR)/$(TOP).json \
	  $(BUILD)/place$(if $(filter 0,$(FLOORPLAN)),-free) "$(PNR_SEEDS)" $(SEED)

release: fullsize
	flow/bitstream.sh $(PNR_DIR)/seed$(SEED) $(BUILD)/$(TOP).bit
