# Link eye sweep: bit-level scenarios side by side, planted faults

SWEEP_DIR  ?= $(BUILD)/sweep
SWEEP_JOBS ?= 4

# The receiver, its models and the file order come from the link tests.
SWEEP_TB := $(addprefix $(LINK_TB_DIR)/,link/link_tb_pkg.sv link/link_core_bfm.sv common/link_node_tx.sv \
	link/tb_sweep.sv)

# Testbench delays are computed at run time, which ZERODLY reports.
SWEEP_VERILATE := verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-ZERODLY

# Scenario and the model plusargs of each run: tap size, sampling window.
# The longest run comes first so that it starts first.
SWEEP_RUNS := eval_loss: skew:+IDDR71B_SETUP_PS=150,+IDDR71B_HOLD_PS=150 tap22:+DELAYF_TAP_PS=22 tap30:+DELAYF_TAP_PS=30,+IDDR71B_SETUP_PS=106,+IDDR71B_HOLD_PS=106 \
	narrow:+IDDR71B_SETUP_PS=450,+IDDR71B_HOLD_PS=450 stuck: clock_first: in_band: fixed:

.PHONY: test-sweep test-sweep-eval fault-sweep synth-sweep ooc-sweep

# Each run prints its wall time, and a run without a result line counts as failed.
test-sweep: $(SWEEP_DIR)/tb_sweep/tb_sweep
	@rm -f $(SWEEP_DIR)/*.log $(SWEEP_DIR)/*.ms
	@for run in $(SWEEP_RUNS); do echo $$run; done | xargs -P $(SWEEP_JOBS) -n 1 sh -c \
	  'name=$${0%%:*}; start=$$(date +%s%N); \
	   $(SWEEP_DIR)/tb_sweep/tb_sweep +scenario=$$name $$(echo $${0#*:} | tr , " ") > $(SWEEP_DIR)/$$name.log 2>&1; \
	   echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(SWEEP_DIR)/$$name.ms'
	@passed=0; failed=0; \
	for run in $(SWEEP_RUNS); do \
	  log=$(SWEEP_DIR)/$${run%%:*}.log; \
	  ms=$$(cat $(SWEEP_DIR)/$${run%%:*}.ms 2>/dev/null || echo 0); \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log 2>/dev/null | tail -n 1); \
	  if [ -z "$$line" ]; then echo "$$log: no result"; failed=$$((failed + 1)); continue; fi; \
	  echo "$$log: $$line ($$((ms / 1000)).$$((ms % 1000 / 100)) s)"; \
	  rest=$${line#*, }; \
	  passed=$$((passed + $${line%% *})); failed=$$((failed + $${rest%% *})); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(SWEEP_DIR)/tb_sweep/tb_sweep: $(LINK_RTL) $(LINK_MODELS) $(SWEEP_TB)
	@mkdir -p $(SWEEP_DIR)
	$(SWEEP_VERILATE) --top-module tb_sweep --Mdir $(SWEEP_DIR)/tb_sweep -o tb_sweep $^

# The sweep alone at word level, with a 24-word window: random pass maps,
# the published results and link resets in every phase.
SWEEP_EVAL_RTL := $(addprefix $(LINK_RTL_DIR)/,daloa_pkg.sv link_sweep_lane.sv link_sweep_eval.sv link_sweep.sv)

test-sweep-eval: $(SWEEP_DIR)/tb_sweep_eval/tb_sweep_eval
	@$< > $(SWEEP_DIR)/sweep_eval.log 2>&1; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SWEEP_DIR)/sweep_eval.log | tail -n 1); \
	grep -E 'sweeps published|FAIL' $(SWEEP_DIR)/sweep_eval.log; \
	if [ -z "$$line" ]; then echo "$(SWEEP_DIR)/sweep_eval.log: no result"; exit 1; fi; \
	echo "$$line"; rest=$${line#*, }; [ $${rest%% *} -eq 0 ]

$(SWEEP_DIR)/tb_sweep_eval/tb_sweep_eval: $(SWEEP_EVAL_RTL) $(LINK_TB_DIR)/link/link_tb_pkg.sv \
		$(LINK_TB_DIR)/link/tb_sweep_eval.sv
	@mkdir -p $(SWEEP_DIR)
	$(SWEEP_VERILATE) --top-module tb_sweep_eval --Mdir $(SWEEP_DIR)/tb_sweep_eval -o tb_sweep_eval $^

fault-sweep:
	python3 tb/link/run_faults.py --sweep --build $(SWEEP_DIR)/faults

# One sweep synthesized out of context at the production window, with its
# cell counts. A LUT4 site is a LUT4, half a carry cell or a sixth of a
# distributed RAM, as the floorplan check counts them.
SWEEP_SYNTH_DIR ?= $(BUILD)/sweepsyn

synth-sweep:
	@mkdir -p $(SWEEP_SYNTH_DIR)
	yosys -q -l $(SWEEP_SYNTH_DIR)/synth.log -p "read_slang $(SWEEP_EVAL_RTL) --top link_sweep -G WINDOW_WORDS=1152; \
	  synth_ecp5 -top link_sweep -nowidelut; tee -q -o $(SWEEP_SYNTH_DIR)/stat.txt stat; \
	  write_json $(SWEEP_SYNTH_DIR)/link_sweep.json"
	@awk '$$2 ~ /^(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF)$$/ { n[$$2] = $$1 } \
	  END { printf "LUT4 %d, CCU2C %d, DPR16X4 %d, FF %d, LUT4 sites %d\n", n["LUT4"], n["CCU2C"], \
	  n["TRELLIS_DPR16X4"], n["TRELLIS_FF"], n["LUT4"] + 2 * n["CCU2C"] + 6 * n["TRELLIS_DPR16X4"] }' \
	  $(SWEEP_SYNTH_DIR)/stat.txt

# Place and route of that sweep alone, with the divided link clock a third
# above its 85.7 MHz, on two seeds side by side.
ooc-sweep: synth-sweep
	printf 'create_clock -period 8.75 [get_ports clk_link]\n' > $(SWEEP_SYNTH_DIR)/link_sweep.sdc
	pids=; for seed in 1 2; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --json $(SWEEP_SYNTH_DIR)/link_sweep.json --sdc $(SWEEP_SYNTH_DIR)/link_sweep.sdc --seed $$seed \
	    --report $(SWEEP_SYNTH_DIR)/report_$$seed.json > $(SWEEP_SYNTH_DIR)/nextpnr_$$seed.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "Max frequency" $(SWEEP_SYNTH_DIR)/nextpnr_*.log; exit $$status

