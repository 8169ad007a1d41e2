# Link receiver: lint, synthesis check, simulations, planted faults, out-of-context timing

LINK_DIR     ?= $(BUILD)/link
LINK_RTL_DIR ?= rtl
LINK_SIM_DIR ?= sim/ecp5
LINK_TB_DIR  ?= tb
LINK_SEEDS   ?= 1 2 3 4 5 6

LINK_FABRIC := $(addprefix $(LINK_RTL_DIR)/,daloa_pkg.sv cdc_sync.sv cdc_toggle.sv cdc_async_fifo.sv \
	link_event.sv link_restart.sv link_align.sv link_sweep_lane.sv link_sweep_eval.sv link_sweep.sv link_packet.sv \
	link_pass_buffer.sv link_pass_control.sv link_logic.sv)
LINK_RTL    := $(LINK_FABRIC) $(LINK_RTL_DIR)/link_rx.sv
LINK_MODELS := $(addprefix $(LINK_SIM_DIR)/,ECLKSYNCB.v CLKDIVF.v DELAYF.v IDDR71B.v)
LINK_TB     := $(LINK_TB_DIR)/link/link_tb_pkg.sv $(LINK_TB_DIR)/link/link_core_bfm.sv

# Testbench delays are computed at run time, which ZERODLY reports.
LINK_VERILATE := verilator --binary --timing -j 0 --timescale 1ps/1ps -Wno-ZERODLY

# The bit-level test runs with each ALIGNWD direction and each first-bit order
# of the IDDR71B model.
LINK_ORDERS := tb_link: tb_link_later:+IDDR71B_ALIGNWD_LATER tb_link_q6:+IDDR71B_FIRST_BIT_Q6 \
	tb_link_q6_later:+IDDR71B_FIRST_BIT_Q6,+IDDR71B_ALIGNWD_LATER

LINK_LOGS := $(LINK_DIR)/synth.log $(LINK_DIR)/models_verilator.log $(LINK_DIR)/models_icarus.log \
	$(foreach run,$(LINK_ORDERS),$(LINK_DIR)/$(firstword $(subst :, ,$(run))).log) \
	$(foreach seed,$(LINK_SEEDS),$(LINK_DIR)/tb_pass_cross_$(seed).log)

.PHONY: test-link lint-link synth-link fault-link ooc-link

test-link: lint-link synth-link $(LINK_DIR)/tb_models/tb_models $(LINK_DIR)/tb_models.vvp \
		$(LINK_DIR)/tb_link/tb_link $(LINK_DIR)/tb_pass_cross/tb_pass_cross
	$(LINK_DIR)/tb_models/tb_models > $(LINK_DIR)/models_verilator.log 2>&1 || true
	vvp -n $(LINK_DIR)/tb_models.vvp > $(LINK_DIR)/models_icarus.log 2>&1 || true
	for run in $(LINK_ORDERS); do \
	  $(LINK_DIR)/tb_link/tb_link $$(echo $${run#*:} | tr , ' ') > $(LINK_DIR)/$${run%%:*}.log 2>&1 || true; \
	done
	for seed in $(LINK_SEEDS); do \
	  $(LINK_DIR)/tb_pass_cross/tb_pass_cross +seed=$$seed > $(LINK_DIR)/tb_pass_cross_$$seed.log 2>&1 || true; \
	done
	@passed=0; failed=0; \
	for log in $(LINK_LOGS); do \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log 2>/dev/null | tail -n 1); \
	  if [ -z "$$line" ]; then echo "$$log: no result"; failed=$$((failed + 1)); continue; fi; \
	  echo "$$log: $$line"; \
	  rest=$${line#*, }; \
	  passed=$$((passed + $${line%% *})); failed=$$((failed + $${rest%% *})); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

lint-link:
	@mkdir -p $(LINK_DIR)
	verilator --lint-only -Wall --timing --timescale 1ps/1ps $(LINK_RTL) $(LINK_MODELS) \
	  --top-module link_rx

# The primitives are black boxes here, and the cell counts are checked.
LINK_CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

synth-link:
	@mkdir -p $(LINK_DIR)
	yosys -q -l $(LINK_DIR)/synth_yosys.log -p "read_slang --empty-blackboxes $(LINK_CELLS_BB) $(LINK_RTL) \
	  --top link_rx; synth_ecp5 -top link_rx; tee -q -o $(LINK_DIR)/synth_stat.txt stat"
	@awk 'BEGIN { want["DP16KD"] = 9; want["IDDR71B"] = 8; want["DELAYF"] = 8; want["ECLKSYNCB"] = 1; \
	  want["CLKDIVF"] = 1 } \
	  $$2 in want && !($$2 in got) { got[$$2] = $$1 } \
	  END { p = 0; f = 0; for (c in want) { if (got[c] == want[c]) p++; \
	  else { f++; printf "FAIL %s: %d cells, expected %d\n", c, got[c], want[c] } } \
	  printf "%d passed, %d failed\n", p, f }' $(LINK_DIR)/synth_stat.txt > $(LINK_DIR)/synth.log
	@cat $(LINK_DIR)/synth.log

$(LINK_DIR)/tb_models/tb_models: $(LINK_TB_DIR)/link/tb_models.v $(LINK_MODELS)
	@mkdir -p $(LINK_DIR)
	$(LINK_VERILATE) --top-module tb_models --Mdir $(LINK_DIR)/tb_models -o tb_models $^

$(LINK_DIR)/tb_models.vvp: $(LINK_TB_DIR)/link/tb_models.v $(LINK_MODELS)
	@mkdir -p $(LINK_DIR)
	iverilog -g2012 -o $@ $^

$(LINK_DIR)/tb_link/tb_link: $(LINK_RTL) $(LINK_MODELS) $(LINK_TB) $(LINK_TB_DIR)/common/link_node_tx.sv \
		$(LINK_TB_DIR)/link/tb_link.sv
	@mkdir -p $(LINK_DIR)
	$(LINK_VERILATE) --top-module tb_link --Mdir $(LINK_DIR)/tb_link -o tb_link $^

# The crossing test swaps cdc_sync for a model in which a bit that changed just
# before the clock edge may resolve a clock late.
$(LINK_DIR)/tb_pass_cross/tb_pass_cross: $(filter-out %/cdc_sync.sv,$(LINK_FABRIC)) \
		$(LINK_TB_DIR)/link/cdc_sync_random.sv $(LINK_TB) $(LINK_TB_DIR)/link/tb_pass_cross.sv
	@mkdir -p $(LINK_DIR)
	$(LINK_VERILATE) --top-module tb_pass_cross --Mdir $(LINK_DIR)/tb_pass_cross -o tb_pass_cross $^

fault-link:
	python3 tb/link/run_faults.py --build $(LINK_DIR)/faults

# Out of context the I/O primitives cannot be placed, so link_logic is timed
# alone. The nine pass buffer RAMs are pinned to row 46, where the floorplan
# puts them, because the static placer does not settle them otherwise.
LINK_OOC := $(LINK_DIR)/ooc
LINK_RAM_PINS := $(foreach pin,0:X4/Y46/EBR0 1:X6/Y46/EBR1 2:X8/Y46/EBR2 3:X10/Y46/EBR3 4:X13/Y46/EBR0 \
	5:X15/Y46/EBR1 6:X17/Y46/EBR2 7:X19/Y46/EBR3 8:X22/Y46/EBR0,\
	setattr -set BEL \"$(word 2,$(subst :, ,$(pin)))\" link_logic/pass_buffer.memory.0.$(word 1,$(subst :, ,$(pin)));)

ooc-link:
	@mkdir -p $(LINK_OOC)
	printf 'create_clock -period 8.696 [get_ports clk_link]\ncreate_clock -period 8.333 [get_ports clk_core]\n' \
	  > $(LINK_OOC)/link_logic.sdc
	yosys -q -l $(LINK_OOC)/synth.log -p "read_slang $(LINK_FABRIC) --top link_logic; \
	  synth_ecp5 -top link_logic -nowidelut; $(LINK_RAM_PINS) \
	  select -assert-count 9 t:DP16KD a:BEL %i; write_json $(LINK_OOC)/link_logic.json"
	pids=; for seed in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --json $(LINK_OOC)/link_logic.json --freq 120 --sdc $(LINK_OOC)/link_logic.sdc --seed $$seed \
	    --report $(LINK_OOC)/report_$$seed.json > $(LINK_OOC)/nextpnr_$$seed.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "Max frequency" $(LINK_OOC)/nextpnr_*.log; exit $$status
