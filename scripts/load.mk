# the slice under sustained fail load, and a register write met by a core reset

LOAD_DIR := build/checks/load
LOAD_CASES := hold3_r0 hold3_r4 core_reset_write load16_r0 load16_r4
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
