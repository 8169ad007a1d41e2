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

.PHONY: test-sweep fault-sweep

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

fault-sweep:
	python3 tb/link/run_faults.py --sweep --build $(SWEEP_DIR)/faults
