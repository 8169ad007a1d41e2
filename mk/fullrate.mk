# Full-rate run outside CI: full raster, four word-level nodes on their own
# bit clocks with leads of 0 to 300 us, house sync 140 ppm slow, a CRC of
# every displayed frame against the model. The simulator is built twice with
# gcc: once instrumented for a 5 ms profiling run with traffic, and once
# optimized with that profile. A displayed frame takes about 3.5 CPU minutes.
#
# FULLRATE_WITHHOLD takes FRAME:LINK:KEPT tokens (the link sends only the
# first KEPT passes of its last tiles of that frame of the run, and no end of
# frame, so the deadline closes them). FULLRATE_LINKS=bit builds the RTL
# receivers with bit-level nodes on the pins, in a simulator of its own, and
# FULLRATE_LOSE=LINK:FRAME:US stops one of those links for US microseconds
# in place of that frame. The bit-level build takes the I/O models of
# tb/fullrate/ecp5, or with FULLRATE_IO=ecp5 those of sim/ecp5, which cost
# fifteen to twenty times the run time.
#
# FULLRATE_ALIGN=worst drives the worst alignment of the pool derivation
# (Specification, section Pool and pass buffer). The nodes run in phase on
# equal bit periods with link 3 one word behind, the GENLOCK offset puts the
# switch point FULLRATE_SWITCH_US after the start of the first pass-3 packet
# of the nodes' second burst, and link 3 sends the lane-slot order in the
# even frames of the run. Traffic starts three edges later than in the other
# runs, once the genlock has pulled the raster in.
FULLRATE_ALIGN ?=
ifeq ($(FULLRATE_ALIGN),worst)
FULLRATE_LEAD_US ?= 0 0 0 0
FULLRATE_BIT_PS ?= 1667 1667 1667 1667
FULLRATE_NAME ?= worst$(FULLRATE_FRAMES)
else ifneq ($(FULLRATE_ALIGN),)
$(error FULLRATE_ALIGN is worst or empty, not $(FULLRATE_ALIGN))
endif

# Bounds of that run, the derivation's figures for ten pool buffers: the
# longest pool wait in core clocks (the table of pool waits in the worst
# burst, switch point column, 355 clocks or 3.9 us), the packets held in a
# pass buffer at a tile header and the longest lane-slot wait in core clocks
# (the same in every alignment of `python3 model/pool_bound.py worst`), and
# the window for the switch point in us.
FULLRATE_POOL_WAIT ?= 355
FULLRATE_FILL ?= 1
FULLRATE_SLOT_WAIT ?= 0
FULLRATE_SWITCH_US ?= 35.9
FULLRATE_SWITCH_WINDOW_US ?= 35 41
FULLRATE_BOUNDS = +pool_wait_bound=$(FULLRATE_POOL_WAIT) +fill_bound=$(FULLRATE_FILL) \
  +slot_wait_bound=$(FULLRATE_SLOT_WAIT) +switch_low_us=$(word 1,$(FULLRATE_SWITCH_WINDOW_US)) \
  +switch_high_us=$(word 2,$(FULLRATE_SWITCH_WINDOW_US))

FULLRATE_FRAMES ?= 60
FULLRATE_PPM ?= -140
FULLRATE_LEAD_US ?= 0 100 200 300
FULLRATE_DEADLINE ?= 1010
FULLRATE_BIT_PS ?= 1667 1666 1668 1667
FULLRATE_THREADS ?= 1
FULLRATE_WITHHOLD ?=
FULLRATE_LINKS ?= word
FULLRATE_LOSE ?=
FULLRATE_IO ?= fast
FULLRATE_TIMEOUT ?= 36000
FULLRATE_NAME ?= frames$(FULLRATE_FRAMES)
FULLRATE_DIR := $(BUILD)/fullrate
FULLRATE_CASE := $(FULLRATE_DIR)/$(FULLRATE_NAME)

ifeq ($(FULLRATE_LINKS),bit)
FULLRATE_LINK_RTL :=
FULLRATE_PROFILE_MS := 6
ifeq ($(FULLRATE_IO),fast)
FULLRATE_BUILD := -bit
FULLRATE_LINK_TB := $(wildcard tb/fullrate/ecp5/*.v) tb/fullrate/fullrate_node.sv
FULLRATE_LINK_OPTIONS := +define+FULLRATE_BIT_LINKS +define+FULLRATE_BOARD_OFFSETS
else ifeq ($(FULLRATE_IO),ecp5)
FULLRATE_BUILD := -bit-ecp5
FULLRATE_LINK_TB := tb/fullrate/fullrate_node.sv
FULLRATE_LINK_OPTIONS := +define+FULLRATE_BIT_LINKS
else
$(error FULLRATE_IO is fast or ecp5, not $(FULLRATE_IO))
endif
else ifeq ($(FULLRATE_LINKS),word)
FULLRATE_BUILD :=
FULLRATE_LINK_TB := tb/fullrate/link_rx_words.sv
FULLRATE_LINK_RTL := rtl/link_rx.sv
FULLRATE_LINK_OPTIONS :=
FULLRATE_PROFILE_MS := 5
ifneq ($(strip $(FULLRATE_LOSE)),)
$(error FULLRATE_LOSE needs FULLRATE_LINKS=bit)
endif
else
$(error FULLRATE_LINKS is word or bit, not $(FULLRATE_LINKS))
endif

FULLRATE_OBJ := $(FULLRATE_DIR)/obj$(FULLRATE_BUILD)
FULLRATE_PROFILE_CASE := $(FULLRATE_DIR)/profile$(FULLRATE_BUILD)
FULLRATE_SIM := $(FULLRATE_OBJ)/Vtb_fullrate
FULLRATE_LOG := $(FULLRATE_DIR)/build$(FULLRATE_BUILD).log
FULLRATE_TB := tb/common/hyperram_model.sv tb/common/qspi_host.sv $(FULLRATE_LINK_TB) \
  tb/fullrate/tb_fullrate.sv
FULLRATE_RTL := rtl/daloa_pkg.sv rtl/video_pkg.sv \
  $(filter-out rtl/daloa_pkg.sv rtl/video_pkg.sv $(FULLRATE_LINK_RTL),$(sort $(wildcard rtl/*.sv)))
FULLRATE_MODEL := PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model python3 -m daloa_model.fullrate \
  --ppm $(FULLRATE_PPM) --lead-us $(FULLRATE_LEAD_US) --deadline $(FULLRATE_DEADLINE) \
  --bit-ps $(FULLRATE_BIT_PS)
FULLRATE_CHANGES := $(if $(strip $(FULLRATE_WITHHOLD)),--withhold $(FULLRATE_WITHHOLD)) \
  $(if $(strip $(FULLRATE_LOSE)),--lose $(FULLRATE_LOSE)) \
  $(if $(FULLRATE_ALIGN),--align $(FULLRATE_ALIGN) --switch-us $(FULLRATE_SWITCH_US))

# With word-level links the receivers are the stand-ins of
# tb/fullrate/link_rx_words.sv, so the IDDR71B, DELAYF, ECLKSYNCB and CLKDIVF
# models are not in that build.
FULLRATE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 3 -O3 \
  --x-assign fast --x-initial fast --threads $(FULLRATE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_fullrate -Isim/ecp5 -y sim/ecp5 -Itb/common $(FULLRATE_LINK_OPTIONS) \
  --Mdir $(FULLRATE_OBJ) -o Vtb_fullrate -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
  tb/top/waivers.vlt $(FULLRATE_RTL) $(FULLRATE_TB)

.PHONY: fullrate fullrate-sim fullrate-case

# Verilator's default -Os and the branch-heavy scheduling code are what the
# profile pays off on. The house-sync period of the profiling run is 2 ms so
# that the nodes send within it. The profile files stay next to the objects,
# so both builds use the same folder.
$(FULLRATE_SIM): $(FULLRATE_RTL) $(FULLRATE_TB) $(wildcard sim/ecp5/*.v) tb/top/waivers.vlt \
  $(wildcard model/daloa_model/*.py) mk/fullrate.mk
	rm -rf $(FULLRATE_OBJ)
	mkdir -p $(FULLRATE_DIR)
	$(FULLRATE_VERILATOR) -CFLAGS -fprofile-generate -LDFLAGS -fprofile-generate \
	  > $(FULLRATE_LOG) 2>&1 || { tail -30 $(FULLRATE_LOG); exit 1; }
	$(FULLRATE_MODEL) --frames 1 --out $(FULLRATE_PROFILE_CASE) > $(FULLRATE_PROFILE_CASE).log
	$(FULLRATE_SIM) +case=$(FULLRATE_PROFILE_CASE) +house_period_ps=2000000000 \
	  +stop_ms=$(FULLRATE_PROFILE_MS) >> $(FULLRATE_PROFILE_CASE).log 2>&1 \
	  || { tail -30 $(FULLRATE_PROFILE_CASE).log; exit 1; }
	rm -f $(FULLRATE_OBJ)/*.o $(FULLRATE_SIM)
	$(FULLRATE_VERILATOR) -CFLAGS "-fprofile-use -fprofile-partial-training -Wno-missing-profile" \
	  >> $(FULLRATE_LOG) 2>&1 || { tail -30 $(FULLRATE_LOG); exit 1; }

fullrate-sim: $(FULLRATE_SIM)

# The case folder is made again whenever a setting of the case differs from
# the one it was made with.
FULLRATE_CASE_ARGS := --frames $(FULLRATE_FRAMES) $(FULLRATE_CHANGES)

$(FULLRATE_CASE)/expected.txt: $(wildcard model/daloa_model/*.py) mk/fullrate.mk \
  $(FULLRATE_CASE)/settings.txt
	$(FULLRATE_MODEL) $(FULLRATE_CASE_ARGS) --out $(FULLRATE_CASE)

$(FULLRATE_CASE)/settings.txt: FORCE
	@mkdir -p $(FULLRATE_CASE)
	@echo "$(FULLRATE_MODEL) $(FULLRATE_CASE_ARGS)" | cmp -s - $@ \
	  || echo "$(FULLRATE_MODEL) $(FULLRATE_CASE_ARGS)" > $@

fullrate-case: $(FULLRATE_CASE)/expected.txt

# The bounds reach the simulator through the case folder's plusargs.txt.
fullrate: $(FULLRATE_SIM) fullrate-case
	$(if $(FULLRATE_ALIGN),echo "$(FULLRATE_BOUNDS)" > $(FULLRATE_CASE)/plusargs.txt,rm -f $(FULLRATE_CASE)/plusargs.txt)
	python3 flow/run_cases.py --sim $(FULLRATE_SIM) --cases $(FULLRATE_DIR) --jobs 1 \
	  --timeout $(FULLRATE_TIMEOUT) $(FULLRATE_NAME)
