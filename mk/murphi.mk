# Murphi models of the link protocol and the lane slots, run by rumur outside CI
MURPHI_OUT := $(BUILD)/murphi
MURPHI_THREADS ?= 2
MURPHI_TIMEOUT ?= 300

# link_protocol runs: name, house frames, core resets, link losses, pixel
# resets, render stalls
MURPHI_LINK_RUNS := frames:3:0:0:0:0 reset:2:1:0:0:0 loss:2:0:1:0:0 pixel:2:0:0:2:0 \
                    resets:2:1:0:1:0 stall:2:0:0:0:1

# Earlier releases must fail, so these runs pass only on their error. Each
# names the constant it sets false: release 1.0 (COUNT_BITS) loses a handover
# in the crossing, release 1.1 (COPY_SURVIVES) loses a waiting frame to a
# pixel reset after a core reset, the release 1.2 candidate (JUMP_RESTART)
# answers stale_frame to every claim after the nodes' numbers jumped,
# release 1.2 (JUMP_RETRY) drops the first pass after a jump with a frame open,
# and release 1.3 (JUMP_FREES) makes that pass wait for the discarded frames'
# tiles. A writer without its check (WRITER_CHECK) lets a discarded frame's
# tile into the buffer of the next frame.
MURPHI_FAULT_RUNS := release10:2:0:0:1:0:COUNT_BITS release11:2:1:0:1:0:COPY_SURVIVES \
                     release12:2:0:0:0:1:JUMP_RESTART release12jump:2:0:0:0:1:JUMP_RETRY \
                     release13:3:0:0:0:0:JUMP_FREES uncheckedwriter:3:0:0:0:0:WRITER_CHECK
MURPHI_ERROR_COUNT_BITS := frame freed without being shown or counted as skipped
MURPHI_ERROR_COPY_SURVIVES := $(MURPHI_ERROR_COUNT_BITS)
MURPHI_ERROR_JUMP_RESTART := claim stale with no frame open after the frame numbers jumped
MURPHI_ERROR_JUMP_RETRY := first pass of the newest frame refused after a jump with a frame open
MURPHI_ERROR_JUMP_FREES := first pass of the newest frame held back by frames a jump discarded
MURPHI_ERROR_WRITER_CHECK := tile of a discarded frame written into a buffer another frame holds
MURPHI_FAULT_CONSTANTS := $(sort $(foreach run,$(MURPHI_FAULT_RUNS),$(lastword $(subst :, ,$(run)))))
murphi_expect = $(1)) expect="$(MURPHI_ERROR_$(1))";;

.PHONY: model

model:
	@mkdir -p $(MURPHI_OUT)
	@failed=0; passed=0; \
	for run in $(MURPHI_LINK_RUNS) $(addprefix fault:,$(MURPHI_FAULT_RUNS)) lane; do \
	  expect="No error found"; off=NONE; \
	  if [ $$run = lane ]; then \
	    name=lane_slots; cp model/murphi/lane_slots.m $(MURPHI_OUT)/$$name.m; deadlock=stuttering; \
	  else \
	    fault=no; case $$run in fault:*) run=$${run#fault:}; fault=yes;; esac; \
	    set -- $$(echo $$run | tr : " "); tag=$$1; frames=$$2; resets=$$3; losses=$$4; pixel=$$5; \
	    stalls=$$6; off=$${7:-NONE}; name=link_protocol_$$tag; deadlock=off; \
	    if [ $$fault = yes ]; then \
	      case $$off in $(foreach constant,$(MURPHI_FAULT_CONSTANTS),$(call murphi_expect,$(constant))) \
	        *) expect="no error named for $$off";; esac; \
	    fi; \
	    sed -e "s/^  RUN: .*/  RUN:         $$frames;/" -e "s/^  RESETS: .*/  RESETS:      $$resets;/" \
	        -e "s/^  LOSSES: .*/  LOSSES:      $$losses;/" -e "s/^  PIXEL_RESETS: .*/  PIXEL_RESETS: $$pixel;/" \
	        -e "s/^  STALLS: .*/  STALLS:      $$stalls;/" -e "s/^  $$off: .*/  $$off: false;/" \
	        model/murphi/link_protocol.m > $(MURPHI_OUT)/$$name.m; \
	  fi; \
	  if { [ $$off = NONE ] || grep -q "^  $$off: false;" $(MURPHI_OUT)/$$name.m; } \
	     && rumur --quiet --deadlock-detection $$deadlock --threads $(MURPHI_THREADS) --pack-state off \
	       --output $(MURPHI_OUT)/$$name.c $(MURPHI_OUT)/$$name.m \
	     && cc -O2 -mcx16 -o $(MURPHI_OUT)/$$name $(MURPHI_OUT)/$$name.c -lpthread \
	     && { timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$$name > $(MURPHI_OUT)/$$name.log 2>&1; \
	          [ $$? -lt 124 ]; } \
	     && grep -q "$$expect" $(MURPHI_OUT)/$$name.log; then \
	    passed=$$((passed + 1)); \
	    echo "$$name: $$(grep -a 'states, ' $(MURPHI_OUT)/$$name.log | head -n 1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "$$name: FAILED, see $(MURPHI_OUT)/$$name.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
