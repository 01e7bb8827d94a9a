# views handed to chip integration, collected from the built levels and their sign-off

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LIST := $(HANDOFF_WORK)/files.tsv

# register revision 2 (ID 0x43464D02) on the release 2.0 base
HANDOFF_REVISION := release 2.0, register revision 2 (ID 0x43464D02)
HANDOFF_STAGE_cfm_quad := $(LAST_STAGE_cfm_quad)
HANDOFF_STAGE_cfm_top := $(LAST_STAGE_cfm_top)
HANDOFF_RUN_cfm_quad := cfm_quad
HANDOFF_RUN_cfm_top := cfm_top
QUAD_SIGNOFF := build/signoff/$(HANDOFF_RUN_cfm_quad)
TOP_SIGNOFF := build/signoff/$(HANDOFF_RUN_cfm_top)
HANDOFF_TRUNK := build/checks/trunk/report.txt

# every stage of a level up to the one that the hand-off takes
STAGES := 1_synth 2_floorplan 3_place 4_cts 5_route 6_final 7_eco
level_stages = $(addprefix build/$(1)/,$(wordlist 1,$(firstword $(subst _, ,$(HANDOFF_STAGE_$(1)))),$(STAGES)))
HANDOFF_STAGES := $(call level_stages,cfm_quad) $(call level_stages,cfm_top)
QUAD_LAST := build/cfm_quad/$(HANDOFF_STAGE_cfm_quad)
TOP_LAST := build/cfm_top/$(HANDOFF_STAGE_cfm_top)
stage_level = $(notdir $(patsubst %/,%,$(dir $(1))))
stage_product = $(1)/$(call stage_level,$(1)).$(if $(filter %/1_synth,$(1)),v,odb)
stage_command = $(HANDOFF_WORK)/stamps/$(subst /,_,$(1)).sh

.PHONY: handoff-manifest handoff-check

# sign-off's parasitics of each corner, which the views and the plain constraints are resolved on
CORNER_NAME_typ := typ_1p20V_25C
HANDOFF_CORNERS := slow typ fast
signoff_spef = build/signoff/$(HANDOFF_RUN_$(1))/parasitics/$(CORNER_NAME_$(2)).spef
level_db = build/$(1)/$(HANDOFF_STAGE_$(1))/$(1).odb

# Plain constraints: each level's SDC of each mode, resolved on the routed
# layout at each corner and written out with standard commands only.
RESOLVED_DIR := $(HANDOFF_WORK)/resolved
PLAIN_DIR := $(HANDOFF_WORK)/plain

signoff_sdc = build/signoff/$(HANDOFF_RUN_$(1))/timing/$(2)/$(CORNER_NAME_$(3))/effective.sdc

define resolved_sdc
$(RESOLVED_DIR)/$(1)/$(2)_$(3).sdc: $(call level_db,$(1)) $(call signoff_spef,$(1),$(3)) $(call signoff_sdc,$(1),$(2),$(3)) \
  $(wildcard constraints/$(1)/*) scripts/plain_sdc.tcl $(if $(filter cfm_top,$(1)),$(QUAD_VIEWS))
	mkdir -p $$(@D)
	$$(call logged,DESIGN=$(1) MODE=$(2) CORNER=$(3) DB=$(call level_db,$(1)) SPEF=$(call signoff_spef,$(1),$(3)) \
	  SDC=constraints/$(1)/$(2).sdc SIGNOFF_SDC=$(call signoff_sdc,$(1),$(2),$(3)) OUT=$$@ $$(CHECK_ENV) $$(PNR) scripts/plain_sdc.tcl,$$(@:.sdc=.log))
endef

define plain_sdc
$(PLAIN_DIR)/$(1)/$(2).done: $(foreach corner,$(HANDOFF_CORNERS),$(RESOLVED_DIR)/$(1)/$(2)_$(corner).sdc) scripts/plain_sdc.py
	scripts/plain_sdc.py --level $(1) --mode $(2) --source constraints/$(1)/$(2).sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(RESOLVED_DIR)/$(1)/$(2)_$(corner).sdc) --out $(PLAIN_DIR)/$(1) \
	  $(if $(filter cfm_top,$(1)),--slice)
	touch $$@
endef

$(foreach level,cfm_quad cfm_top,$(foreach mode,func shift,$(eval $(call plain_sdc,$(level),$(mode))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call resolved_sdc,$(level),$(mode),$(corner))))))
PLAIN_SETS := $(foreach level,cfm_quad cfm_top,$(foreach mode,func shift,$(PLAIN_DIR)/$(level)/$(mode).done))

# abstracts for the hand-off, checked against the routed netlists
ABSTRACT_DIR := $(HANDOFF_WORK)/abstract
ABSTRACTS := $(ABSTRACT_DIR)/cfm_quad.lef $(ABSTRACT_DIR)/cfm_top.lef
TOP_CLOCKS := clk_core clk_cfg clk_up scan_clk

# The register block decodes word addresses only, so these inputs reach no
# cell and carry only their own pin's metal as antenna figures.
TOP_UNLOADED := axil_araddr[0] axil_araddr[1] axil_awaddr[0] axil_awaddr[1]

# The partition's view is already cut back and is the one that the top was built with, so it is
# checked again as it stands and must come through unchanged.
$(ABSTRACT_DIR)/cfm_quad.lef: $(QUAD)/views/cfm_quad.lef $(QUAD_LAST)/cfm_quad.v $(ABSTRACT_TECH_LEF) scripts/abstract_lef.py
	mkdir -p $(@D)
	scripts/abstract_lef.py $< $(QUAD_LAST)/cfm_quad.v --clocks $(QUAD_CLOCKS) --tech $(ABSTRACT_TECH_LEF) --keep-obs \
	  -o $@ | tee $(@:.lef=.txt)
	cmp $< $@

$(ABSTRACT_DIR)/cfm_top_raw.lef $(ABSTRACT_DIR)/cfm_top_layout.txt &: $(TOP_LAST)/cfm_top.odb $(QUAD)/views/cfm_quad.lef \
  flow/cfm_top.tcl flow/kit.tcl scripts/abstract_top.tcl
	mkdir -p $(@D)
	$(call logged,DESIGN=cfm_top LAYOUT_DIR=$(TOP_LAST) OUT_DIR=$(@D) $(CHECK_ENV) $(PNR) scripts/abstract_top.tcl,$(@D)/cfm_top_raw.log)

$(ABSTRACT_DIR)/cfm_top.lef: $(ABSTRACT_DIR)/cfm_top_raw.lef $(ABSTRACT_DIR)/cfm_top_layout.txt $(TOP_LAST)/cfm_top.v \
  $(ABSTRACT_TECH_LEF) scripts/abstract_lef.py
	scripts/abstract_lef.py $< $(TOP_LAST)/cfm_top.v --clocks $(TOP_CLOCKS) --unloaded $(foreach pin,$(TOP_UNLOADED),'$(pin)') \
	  --layout $(ABSTRACT_DIR)/cfm_top_layout.txt --tech $(ABSTRACT_TECH_LEF) -o $@ | tee $(@:.lef=.txt)

# The slice's timing views are written for each mode from that mode's SDC
# without its driving cells, which would count in every arc, and each in a
# session with one corner loaded. A mode's view has that mode's clocks only.
SLICE_DIR := $(HANDOFF_WORK)/slice
SLICE_MODES := func shift
SLICE_CLOCKS_func := clk_core clk_cfg clk_up
SLICE_CLOCKS_shift := scan_clk
SLICE_VIEWS := $(foreach mode,$(SLICE_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(SLICE_DIR)/cfm_top_$(mode)_$(corner).lib))

$(SLICE_DIR)/views_%.sdc: constraints/cfm_top/%.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define slice_view
$(SLICE_DIR)/cfm_top_$(1)_$(2).lib: $(call level_db,cfm_top) $(call signoff_spef,cfm_top,$(2)) $(SLICE_DIR)/views_$(1).sdc scripts/slice_views.tcl $(QUAD_VIEWS)
	$$(call logged,MODE=$(1) CORNER=$(2) CLOCKS='$(SLICE_CLOCKS_$(1))' DB=$(call level_db,cfm_top) SPEF=$(call signoff_spef,cfm_top,$(2)) \
	  SDC=$(SLICE_DIR)/views_$(1).sdc OUT=$$@ $$(CHECK_ENV) $$(PNR) scripts/slice_views.tcl,$(SLICE_DIR)/$(1)_$(2).log)
endef
$(foreach mode,$(SLICE_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call slice_view,$(mode),$(corner)))))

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

handoff-manifest: $(HANDOFF_WORK)/stamps $(PLAIN_SETS) $(SLICE_VIEWS) $(ABSTRACTS)
	rm -rf $(addprefix $(HANDOFF_DIR)/,cfm_quad cfm_top trunk MANIFEST.tsv) $(HANDOFF_LIST) $(HANDOFF_WORK)/cfm_quad_power.v
	if [[ -s $(QUAD_LAST)/cfm_quad.odb ]]; then
	  $(call logged,DESIGN=cfm_quad DB=$(QUAD_LAST)/cfm_quad.odb NETLIST=$(HANDOFF_WORK)/cfm_quad_power.v $(PNR) scripts/write_power_netlist.tcl,$(HANDOFF_WORK)/cfm_quad_power.log)
	fi

	# partition
	$(call handoff_file,cfm_quad/cfm_quad.lef,$(ABSTRACT_DIR)/cfm_quad.lef,$(ABSTRACT_DIR),$(QUAD_LAST),$(QUAD)/views/cfm_quad.lef,)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,cfm_quad/cfm_quad_$(corner).lib,$(QUAD)/views/cfm_quad_$(corner).lib,$(QUAD)/views,$(QUAD_LAST),$(QUAD_LAST)/cfm_quad.odb $(QUAD_LAST)/cfm_quad.spef,$(TOP_SIGNOFF))
	)
	$(call handoff_file,cfm_quad/cfm_quad.gds,$(QUAD_LAST)/cfm_quad.gds,$(QUAD_LAST),$(QUAD_LAST),$(QUAD_LAST)/cfm_quad.def,$(QUAD_SIGNOFF) $(TOP_SIGNOFF))
	$(call handoff_file,cfm_quad/cfm_quad.v,$(QUAD_LAST)/cfm_quad.v,$(QUAD_LAST),$(QUAD_LAST),$(QUAD_LAST)/inputs.sha256,)
	$(call handoff_file,cfm_quad/cfm_quad_power.v,$(HANDOFF_WORK)/cfm_quad_power.v,$(HANDOFF_DIR),$(QUAD_LAST),$(QUAD_LAST)/cfm_quad.odb,)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,cfm_quad/cfm_quad_$(corner).spef,$(call signoff_spef,cfm_quad,$(corner)),$(QUAD_SIGNOFF),$(QUAD_LAST),$(QUAD_LAST)/cfm_quad.odb,)
	)

	# top and the slice's own views
	$(call handoff_file,cfm_top/cfm_top.lef,$(ABSTRACT_DIR)/cfm_top.lef,$(ABSTRACT_DIR),$(TOP_LAST),$(TOP_LAST)/cfm_top.odb,)
	$(foreach mode,$(SLICE_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,cfm_top/cfm_top_$(mode)_$(corner).lib,$(SLICE_DIR)/cfm_top_$(mode)_$(corner).lib,$(SLICE_DIR),$(TOP_LAST),$(TOP_LAST)/cfm_top.odb $(call signoff_spef,cfm_top,$(corner)),)
	))
	$(call handoff_file,cfm_top/cfm_top.gds,$(TOP_LAST)/cfm_top.gds,$(TOP_LAST),$(TOP_LAST),$(TOP_LAST)/cfm_top.def $(QUAD_LAST)/cfm_quad.gds $(QUAD)/views/cfm_quad.lef,$(TOP_SIGNOFF))
	$(call handoff_file,cfm_top/cfm_top.v,$(TOP_LAST)/cfm_top.v,$(TOP_LAST),$(TOP_LAST),$(TOP_LAST)/inputs.sha256,)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,cfm_top/cfm_top_$(corner).spef,$(call signoff_spef,cfm_top,$(corner)),$(TOP_SIGNOFF),$(TOP_LAST),$(TOP_LAST)/cfm_top.odb,)
	)

	# plain constraints of both levels
	$(foreach level,cfm_quad cfm_top,for sdc in $(PLAIN_DIR)/$(level)/*.sdc; do
	  printf '%s\t%s\t%s\t-\t%s\t-\n' "$(level)/sdc/$$(basename $$sdc)" "$$sdc" $(PLAIN_DIR) $(call level_db,$(level)) >> $(HANDOFF_LIST)
	done
	)

	# trunk report, both corners
	$(call handoff_file,trunk/trunk_report.txt,$(HANDOFF_TRUNK),$(dir $(HANDOFF_TRUNK)),$(TOP_LAST) $(QUAD_LAST),$(TOP_LAST)/cfm_top.odb $(QUAD_LAST)/cfm_quad.odb,)

	scripts/manifest.py --list $(HANDOFF_LIST) --out $(HANDOFF_DIR) --revision '$(HANDOFF_REVISION)' \
	  $(foreach stage,$(HANDOFF_STAGES),--stage $(call stage_command,$(stage)) $(call stage_product,$(stage)))

# Each level's set is read alone, in the router and in the open timer that
# sign-off runs, and timed beside sign-off's figures. The slice's outputs
# that sign-off allows as constant have no arc in its timing views.
HANDOFF_CHECK_DIR := $(CHECKS)/handoff
OPEN_TIMER := openroad -no_init -no_splash -exit
HANDOFF_CHECK = PNR='$(PNR)' OPEN_TIMER='$(OPEN_TIMER)' $(CHECK_ENV) scripts/handoff_check.py
TOP_CONSTANT_OUTPUTS := axil_bresp[0] axil_bresp[1] axil_rresp[0] axil_rresp[1]

handoff-check: handoff-manifest
	$(HANDOFF_CHECK) $(HANDOFF_DIR) --out $(HANDOFF_CHECK_DIR) $(foreach mode,$(SLICE_MODES),--clocks $(mode) $(SLICE_CLOCKS_$(mode))) \
	  $(foreach level,cfm_quad cfm_top,--signoff $(level)=build/signoff/$(HANDOFF_RUN_$(level))/report.json) \
	  --constant-outputs $(foreach pin,$(TOP_CONSTANT_OUTPUTS),'$(pin)')
