# release 2.1's partition beside the present one, cycle by cycle

LOCKSTEP_DIR := build/checks/lockstep
LOCKSTEP_RELEASE := def76cb
LOCKSTEP_MODULES := cfm_pkg cfm_quad cfm_dev_channel cfm_alloc cfm_bank cfm_quad_drain cfm_sram_1p cfm_clk_gate
LOCKSTEP_SEEDS := 1 2 3 4 5 6
LOCKSTEP_CYCLES := 100000

# Each module and package of the release takes the prefix release_, so that
# both partitions elaborate in one run.
LOCKSTEP_RENAME := sed -E 's/\<($(subst $(space),|,$(LOCKSTEP_MODULES)))\>/release_\1/g'

# The release's drain takes the present wait rule, under which a plain read of
# another device leaves a wait as it is, so that the registered priority choice
# is compared against the combinational one under the same rule.
LOCKSTEP_WAIT_OLD := end else if (wait_q\[d\] != WAIT_W.(DRAIN_WAIT)) begin
LOCKSTEP_WAIT_NEW := end else if ((starving != 0 || plain_pick == 0) \&\& wait_q[d] != WAIT_W'(DRAIN_WAIT)) begin

.PHONY: drain-lockstep

drain-lockstep:
	@$(call need,drain-lockstep,$(RTL) scripts/drain_lockstep_tb.sv $(SIM_MODELS))
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)/release
	for module in $(LOCKSTEP_MODULES); do
	  git show $(LOCKSTEP_RELEASE):rtl/$$module.sv | $(LOCKSTEP_RENAME) > $(LOCKSTEP_DIR)/release/$$module.sv
	done
	drain=$(LOCKSTEP_DIR)/release/cfm_quad_drain.sv
	if [[ $$(grep -c "$(LOCKSTEP_WAIT_OLD)" $$drain) != 1 ]]; then
	  echo "drain-lockstep: the release's wait rule is not found once in $$drain"
	  exit 1
	fi
	sed -i "s/$(LOCKSTEP_WAIT_OLD)/$(LOCKSTEP_WAIT_NEW)/" $$drain
	grep -n "plain_pick == 0" $$drain
	printf '%s\n' $(RTL) $(addprefix $(LOCKSTEP_DIR)/release/,$(addsuffix .sv,$(LOCKSTEP_MODULES))) \
	  scripts/drain_lockstep_tb.sv $(SIM_MODELS) > $(LOCKSTEP_DIR)/files.f
	failed=0
	for seed in $(LOCKSTEP_SEEDS); do
	  log=$(LOCKSTEP_DIR)/seed_$$seed.log
	  if $(call simulate,$(LOCKSTEP_DIR)/files.f,drain_lockstep_tb,$$seed,+seed=$$seed +cycles=$(LOCKSTEP_CYCLES)) > $$log 2>&1 \
	      && grep -q '^LOCKSTEP PASS' $$log && ! grep -q 'LOCKSTEP FAIL' $$log; then
	    grep '^LOCKSTEP PASS' $$log
	  else
	    grep -m 5 'LOCKSTEP FAIL' $$log || tail -n 20 $$log
	    echo "drain-lockstep: seed $$seed failed, see $$log"
	    failed=1
	  fi
	done
	(( failed == 0 ))
