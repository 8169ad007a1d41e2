# The top-level CI cases on the synthesized netlist with the ECP5 cell models
# (outside CI). The netlist is made for the CI cases' sweep window.
NETLIST_DIR ?= $(BUILD)/netlist
NETLIST_SYNTH_DIR := $(BUILD)/netlist-synth
NETLIST_POWER_UP_CLOCKS := 300
NETLIST_WINDOW = $(TOP_CI_WINDOW)
NETLIST_CASES ?= $(TOP_CASES)
NETLIST_CASE_JOBS ?= 4
NETLIST_JSON := $(NETLIST_SYNTH_DIR)/$(TOP).json
NETLIST_EDIT ?=
NETLIST_VERILOG := $(NETLIST_DIR)/daloa_top_netlist.v
NETLIST_SIM := $(NETLIST_DIR)/obj/Vtb_top
NETLIST_TIMEOUT ?= 14400
NETLIST_JOBS ?= 3
YOSYS_SHARE := $(shell yosys-config --datdir)
NETLIST_CELLS := $(YOSYS_SHARE)/ecp5/common_sim.vh $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh $(YOSYS_SHARE)/simcells.v
NETLIST_TB := tb/netlist/daloa_top.sv tb/common/hyperram_model.sv tb/common/qspi_host.sv \
  tb/common/link_node_tx.sv tb/top/tb_top.sv

.PHONY: netlist-smoke netlist-sim

# tb_top powers the memories up after 300 clocks instead of the default, the
# CI cases sweep 128 words per tap, and the netlist cannot take a parameter,
# so it has its own synthesis run.
$(NETLIST_JSON): $(RTL_FILES) flow/synth.tcl
	mkdir -p $(NETLIST_SYNTH_DIR)
	RTL_FILES="$(RTL_FILES)" ECP5_CELLS="$(ECP5_CELLS)" OUT=$(NETLIST_SYNTH_DIR) \
	  TOP_PARAMETERS="MEMORY_POWER_UP_CLOCKS=$(NETLIST_POWER_UP_CLOCKS) SWEEP_WINDOW_WORDS=$(NETLIST_WINDOW)" \
	  yosys -q -l $(NETLIST_SYNTH_DIR)/yosys.log -c flow/synth.tcl

# The QSPI pads, which carry their registers into the I/O cells, are
# TRELLIS_IO cells, whose Yosys model Verilator cannot take at the top level,
# so they become tristate buffers first.
# NETLIST_EDIT takes Yosys commands that plant a fault, for a run in its own
# NETLIST_DIR, because the netlist is not rebuilt when only the edit changes.
$(NETLIST_VERILOG): $(NETLIST_JSON) tb/netlist/trellis_io.v
	mkdir -p $(NETLIST_DIR)
	yosys -q -l $(NETLIST_DIR)/write.log -p "read_json $<; rename $(TOP) daloa_top_netlist; \
	  techmap -map tb/netlist/trellis_io.v t:TRELLIS_IO; opt_clean; \
	  $(NETLIST_EDIT); select daloa_top_netlist; write_verilog -noattr -selected $@"

# cells_sim.v itself is not read, because its DP16KD is an empty blackbox.
# Its two included files carry the logic cells, simcells.v the tristate
# buffers, and sim/ecp5 the I/O primitives, block RAM and multiplier.
# NO_INCLUDES leaves out the Yosys I/O wrappers, whose BB clashes with ours.
$(NETLIST_SIM): $(NETLIST_VERILOG) $(NETLIST_TB) $(wildcard sim/ecp5/*.v) tb/netlist/waivers.vlt
	verilator --binary --timing --timescale 1ns/1ps -j $(NETLIST_JOBS) --build-jobs $(NETLIST_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_top -Isim/ecp5 -y sim/ecp5 -Itb/common -Itb/top \
	  +define+NO_INCLUDES +define+NETLIST +define+NETLIST_POWER_UP_CLOCKS=$(NETLIST_POWER_UP_CLOCKS) \
	  +define+TB_SWEEP_WINDOW_WORDS=$(NETLIST_WINDOW) +define+NETLIST_SWEEP_WINDOW=$(NETLIST_WINDOW) \
	  --Mdir $(NETLIST_DIR)/obj -o Vtb_top tb/netlist/waivers.vlt $(NETLIST_CELLS) $(NETLIST_VERILOG) $(NETLIST_TB) \
	  > $(NETLIST_DIR)/build.log 2>&1 || { tail -30 $(NETLIST_DIR)/build.log; exit 1; }

netlist-sim: $(NETLIST_SIM)

netlist-smoke: $(NETLIST_SIM)
	rm -rf $(NETLIST_DIR)/cases
	for name in $(NETLIST_CASES); do \
	  PYTHONPATH=model python3 -m daloa_model.gen --case $$name --out $(NETLIST_DIR)/cases/$$name \
	    --sweep-window $(NETLIST_WINDOW) || exit 1; \
	done
	python3 flow/run_cases.py --sim $(NETLIST_SIM) --cases $(NETLIST_DIR)/cases --jobs $(NETLIST_CASE_JOBS) \
	  --timeout $(NETLIST_TIMEOUT) $(NETLIST_CASES)
