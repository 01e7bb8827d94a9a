# the slice under sustained fail load, and a register write met by a core reset

LOAD_DIR := build/checks/load
LOAD_CASES := hold3_r0 hold3_r4 core_reset_write load16_r0 load16_r4 drain_order
LOAD_PERIOD := 7.5
LOAD_TIMEOUT_S := 600

.PHONY: load-bench

# A case passes on a clean exit with a line LOAD PASS and none LOAD FAIL.
load-bench:
	@$(call need,load-bench,$(RTL) tb/cfm_load_tb.sv $(SIM_MODELS))
	rm -rf $(LOAD_DIR)
	mkdir -p $(LOAD_DIR)
	printf '%s\n' $(RTL) tb/cfm_load_tb.sv $(SIM_MODELS) > $(LOAD_DIR)/files.f
	failed=0
	for name in $(LOAD_CASES); do
	  log=$(LOAD_DIR)/$$name.log
	  if timeout $(LOAD_TIMEOUT_S) $(call simulate,$(LOAD_DIR)/files.f,cfm_load_tb,$(SIM_SEED),+case=$$name +period_ns=$(LOAD_PERIOD)) \
	      > $$log 2>&1 && grep -q '^LOAD PASS' $$log && ! grep -q 'LOAD FAIL' $$log; then
	    grep '^LOAD \(PASS\|FIGURE\)' $$log
	  else
	    grep -m 5 'LOAD FAIL' $$log || tail -n 20 $$log
	    echo "load-bench: $$name failed, see $$log"
	    failed=1
	  fi
	done
	(( failed == 0 ))

# The drain_order case must fail on a drain whose round robin steps down from
# the device read last (3, 2, 1, 0) where the specification steps up, both in
# its plain reads after reset and in its priority reads. The line
# is substituted in a copy of the drain and must match exactly once.
LOAD_FAULT_DIR := $(LOAD_DIR)_fault
LOAD_FAULT_OLD := index = last + DEV_W'(step);
LOAD_FAULT_NEW := index = last - DEV_W'(step);
LOAD_FAULT_PLAIN := LOAD FAIL drain_order: after reset: partition 0 took local devices 2 1 0 3,
LOAD_FAULT_PRIORITY := LOAD FAIL drain_order: priority 0: partition 0 took local devices 3 2 1 0 0 1 2 3 and

.PHONY: load-fault

load-fault:
	@$(call need,load-fault,$(RTL) tb/cfm_load_tb.sv $(SIM_MODELS))
	rm -rf $(LOAD_FAULT_DIR)
	mkdir -p $(LOAD_FAULT_DIR)
	drain=$(LOAD_FAULT_DIR)/cfm_quad_drain.sv
	if [[ $$(grep -cF "$(LOAD_FAULT_OLD)" rtl/cfm_quad_drain.sv) != 1 ]]; then
	  echo "load-fault: '$(LOAD_FAULT_OLD)' is not found once in rtl/cfm_quad_drain.sv"
	  exit 1
	fi
	sed "s/index = last + DEV_W'(step);/index = last - DEV_W'(step);/" rtl/cfm_quad_drain.sv > $$drain
	if [[ $$(grep -cF "$(LOAD_FAULT_NEW)" $$drain) != 1 ]]; then
	  echo "load-fault: the substitution did not take in $$drain"
	  exit 1
	fi
	printf '%s\n' $(patsubst rtl/cfm_quad_drain.sv,$(LOAD_FAULT_DIR)/cfm_quad_drain.sv,$(RTL)) tb/cfm_load_tb.sv $(SIM_MODELS) \
	  > $(LOAD_FAULT_DIR)/files.f
	log=$(LOAD_FAULT_DIR)/drain_order.log
	timeout $(LOAD_TIMEOUT_S) $(call simulate,$(LOAD_FAULT_DIR)/files.f,cfm_load_tb,$(SIM_SEED),+case=drain_order +period_ns=$(LOAD_PERIOD)) \
	  > $$log 2>&1 || true
	if grep -q '^LOAD PASS' $$log; then
	  echo "load-fault: drain_order passed a drain that steps down, see $$log"
	  exit 1
	fi
	for text in '$(LOAD_FAULT_PLAIN)' '$(LOAD_FAULT_PRIORITY)'; do
	  if ! grep -qF "$$text" $$log; then
	    tail -n 20 $$log
	    echo "load-fault: drain_order failed without '$$text', see $$log"
	    exit 1
	  fi
	  grep -m 1 -F "$$text" $$log
	done
	echo "load-fault: drain_order rejected the drain that steps down"
