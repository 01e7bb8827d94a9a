# views handed to chip integration, collected from the built levels and their sign-off

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LIST := $(HANDOFF_WORK)/files.tsv
QUAD_SIGNOFF := build/signoff/cfm_quad
TOP_SIGNOFF := build/signoff/cfm_top

# every stage of a level up to the last one that the Makefile names for it
STAGES := 1_synth 2_floorplan 3_place 4_cts 5_route 6_final 7_eco
level_stages = $(addprefix build/$(1)/,$(wordlist 1,$(firstword $(subst _, ,$(LAST_STAGE_$(1)))),$(STAGES)))
HANDOFF_STAGES := $(call level_stages,cfm_quad) $(call level_stages,cfm_top)
QUAD_LAST := build/cfm_quad/$(LAST_STAGE_cfm_quad)
TOP_LAST := build/cfm_top/$(LAST_STAGE_cfm_top)
stage_level = $(notdir $(patsubst %/,%,$(dir $(1))))
stage_product = $(1)/$(call stage_level,$(1)).$(if $(filter %/1_synth,$(1)),v,odb)
stage_command = $(HANDOFF_WORK)/stamps/$(subst /,_,$(1)).sh

.PHONY: handoff-manifest

# A whole build collects the views after sign-off. Alone, handoff only
# collects, and builds nothing.
ifneq ($(filter all signoff,$(or $(MAKECMDGOALS),all)),)
handoff-manifest: | signoff
endif

# The stamp commands come from make itself, so that the check follows the
# input lists of flow/flow.mk and flow/backend.mk as they change.
$(HANDOFF_WORK)/stamps: FORCE
	rm -rf $@
	mkdir -p $@
	$(foreach stage,$(HANDOFF_STAGES),$(MAKE) --no-print-directory -n $(stage)/inputs.sha256 2> $(call stage_command,$(stage)).log \
	  | grep '^scripts/content_stamp $(stage)/inputs.sha256 ' > $(call stage_command,$(stage)) || true
	)

# $(call handoff_file,NAME,SOURCE,RUN,STAGES,NEWER_THAN,READ_BY)
handoff_file = printf '%s\t%s\t%s\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(or $(3),-)' '$(or $(strip $(4)),-)' \
  '$(or $(strip $(5)),-)' '$(or $(strip $(6)),-)' >> $(HANDOFF_LIST)

handoff-manifest: $(HANDOFF_WORK)/stamps
	rm -rf $(addprefix $(HANDOFF_DIR)/,cfm_quad cfm_top trunk MANIFEST.tsv) $(HANDOFF_LIST) $(HANDOFF_WORK)/cfm_quad_power.v
	if [[ -s $(QUAD_LAST)/cfm_quad.odb ]]; then
	  $(call logged,DESIGN=cfm_quad DB=$(QUAD_LAST)/cfm_quad.odb NETLIST=$(HANDOFF_WORK)/cfm_quad_power.v $(PNR) scripts/write_power_netlist.tcl,$(HANDOFF_WORK)/cfm_quad_power.log)
	fi

	# partition
	$(call handoff_file,cfm_quad/cfm_quad.lef,$(QUAD)/views/cfm_quad.lef,$(QUAD)/views,$(QUAD_LAST),$(QUAD_LAST)/cfm_quad.odb $(QUAD_LAST)/cfm_quad.spef,$(TOP_SIGNOFF))
	$(foreach corner,slow typ fast,$(call handoff_file,cfm_quad/cfm_quad_$(corner).lib,$(QUAD)/views/cfm_quad_$(corner).lib,$(QUAD)/views,$(QUAD_LAST),$(QUAD_LAST)/cfm_quad.odb $(QUAD_LAST)/cfm_quad.spef,$(TOP_SIGNOFF))
	)
	$(call handoff_file,cfm_quad/cfm_quad.gds,$(QUAD_LAST)/cfm_quad.gds,$(QUAD_LAST),$(QUAD_LAST),$(QUAD_LAST)/cfm_quad.def,$(QUAD_SIGNOFF) $(TOP_SIGNOFF))
	$(call handoff_file,cfm_quad/cfm_quad.v,$(QUAD_LAST)/cfm_quad.v,$(QUAD_LAST),$(QUAD_LAST),$(QUAD_LAST)/inputs.sha256,)
	$(call handoff_file,cfm_quad/cfm_quad_power.v,$(HANDOFF_WORK)/cfm_quad_power.v,$(HANDOFF_DIR),$(QUAD_LAST),$(QUAD_LAST)/cfm_quad.odb,)
	$(foreach corner,$(CHECK_CORNERS),$(call handoff_file,cfm_quad/cfm_quad_$(corner).spef,$(QUAD_SIGNOFF)/parasitics/$(CORNER_NAME_$(corner)).spef,$(QUAD_SIGNOFF),$(QUAD_LAST),$(QUAD_LAST)/cfm_quad.odb,)
	)
	$(foreach mode,func shift,$(call handoff_file,cfm_quad/$(mode).sdc,constraints/cfm_quad/$(mode).sdc,,,,$(QUAD_SIGNOFF))
	)

	# top
	$(call handoff_file,cfm_top/cfm_top.gds,$(TOP_LAST)/cfm_top.gds,$(TOP_LAST),$(TOP_LAST),$(TOP_LAST)/cfm_top.def $(QUAD_LAST)/cfm_quad.gds $(QUAD)/views/cfm_quad.lef,$(TOP_SIGNOFF))
	$(call handoff_file,cfm_top/cfm_top.v,$(TOP_LAST)/cfm_top.v,$(TOP_LAST),$(TOP_LAST),$(TOP_LAST)/inputs.sha256,)
	$(foreach corner,$(CHECK_CORNERS),$(call handoff_file,cfm_top/cfm_top_$(corner).spef,$(TOP_SIGNOFF)/parasitics/$(CORNER_NAME_$(corner)).spef,$(TOP_SIGNOFF),$(TOP_LAST),$(TOP_LAST)/cfm_top.odb,)
	)
	$(foreach mode,func shift,$(call handoff_file,cfm_top/$(mode).sdc,constraints/cfm_top/$(mode).sdc,,,,$(TOP_SIGNOFF))
	)

	# trunk report, both corners
	$(call handoff_file,trunk/trunk_report.txt,$(TRUNK_DIR)/report.txt,$(TRUNK_DIR),$(TOP_LAST) $(QUAD_LAST),$(TOP_LAST)/cfm_top.odb $(QUAD_LAST)/cfm_quad.odb,)

	scripts/manifest.py --list $(HANDOFF_LIST) --out $(HANDOFF_DIR) \
	  $(foreach stage,$(HANDOFF_STAGES),--stage $(call stage_command,$(stage)) $(call stage_product,$(stage)))
