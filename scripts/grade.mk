# the final layouts timed at the other grade, 8.333 ns for clk_core and 16.666 ns for clk_cfg

GRADE_DIR := build/grade
GRADE_PERIODS := clk_core=7.5:8.333
GRADE_SLACK_LIMIT := 2.5
GRADE_LEVEL_partition := cfm_quad
GRADE_LEVEL_abstract := cfm_top
GRADE_LEVEL_flat := cfm_top
GRADE_LIBERTY = $(foreach corner,slow fast,$(foreach sram,$(SRAM_1P) $(SRAM_2P), \
  --liberty $(corner) $(KIT)/sg13g2_sram/lib/$(sram)_$(if $(filter fast,$(corner)),fast_1p32V_m55C,slow_1p08V_125C).lib))

# The partition session is given CLOCK_TREE, without which its port budgets
# count from the ideal clock edge on a routed database.
grade_env_partition = $(call partition_session,$(1)) CLOCK_TREE=1
grade_env_abstract = $(call abstract_session,$(1))
grade_env_flat = $(call flat_session,$(1))

# the committed SDC as released, or its copy at the grade
grade_sdc = $(if $(filter release,$(3)),constraints/$(GRADE_LEVEL_$(1))/$(2).sdc,$(GRADE_DIR)/sdc/$(GRADE_LEVEL_$(1))/$(2).sdc)

# $(call grade_run,SESSION,MODE,PERIODS,CORNER)
grade_run = env $(call grade_env_$(1),$(4)) MODE=$(2) SDC=$(call grade_sdc,$(1),$(2),$(3)) \
  OUT=$(GRADE_DIR)/runs/$(1)_$(2)_$(3)_$(4) SLACK_LIMIT=$(GRADE_SLACK_LIMIT) DETAIL=$(if $(filter flat,$(1)),0,1) \
  $(CHECK_ENV) $(PNR) scripts/grade_timing.tcl > $(GRADE_DIR)/runs/$(1)_$(2)_$(3)_$(4).log 2>&1

# Both corners of a session run side by side, and no more than that.
define grade_pair
rm -rf $(foreach corner,slow fast,$(GRADE_DIR)/runs/$(1)_$(2)_$(3)_$(corner))
$(call grade_run,$(1),$(2),$(3),slow) & slow=$$!
$(call grade_run,$(1),$(2),$(3),fast) & fast=$$!
wait $$slow || { echo "grade-timing: $(1) $(2) $(3) slow failed, see $(GRADE_DIR)/runs/$(1)_$(2)_$(3)_slow.log"; failed=1; }
wait $$fast || { echo "grade-timing: $(1) $(2) $(3) fast failed, see $(GRADE_DIR)/runs/$(1)_$(2)_$(3)_fast.log"; failed=1; }
grep -h '^grade_timing: .* setup WNS' $(GRADE_DIR)/runs/$(1)_$(2)_$(3)_slow.log $(GRADE_DIR)/runs/$(1)_$(2)_$(3)_fast.log || true
endef

.PHONY: grade-timing grade-sdc

grade-sdc:
	mkdir -p $(GRADE_DIR)/sdc/cfm_quad $(GRADE_DIR)/sdc/cfm_top
	for level in cfm_quad cfm_top; do
	  for mode in func shift; do
	    scripts/grade_sdc.py constraints/$$level/$$mode.sdc $(GRADE_DIR)/sdc/$$level/$$mode.sdc \
	      $(addprefix --period ,$(GRADE_PERIODS)) --numbers $(GRADE_DIR)/sdc/$$level/$${mode}_numbers.tsv
	  done
	done

grade-timing: grade-sdc
	@$(call need,grade-timing,$(QUAD_CHECK_DB) $(TOP_CHECK_DB) $(QUAD_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
	  $(foreach corner,slow fast,build/cfm_quad/views/cfm_quad_$(corner).lib $(call spef,cfm_quad,$(corner)) $(call spef,cfm_top,$(corner))))
	mkdir -p $(GRADE_DIR)/runs
	failed=0
	$(foreach session,partition abstract flat,$(foreach mode,func shift,$(foreach periods,release grade,$(call grade_pair,$(session),$(mode),$(periods))
	)))
	(( failed == 0 ))
	scripts/grade_groups.py $(GRADE_DIR)/runs $(addprefix --period ,$(filter clk_core=%,$(GRADE_PERIODS))) --sdc-numbers $(GRADE_DIR)/sdc/cfm_top/func_numbers.tsv \
	  $(GRADE_LIBERTY) --out $(GRADE_DIR) | tee $(GRADE_DIR)/report.txt
