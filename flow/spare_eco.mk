# metal-only patches on the spare cells of each level, from its released 7_eco database

SPARE_ECO_TCL := flow/kit.tcl flow/corners.tcl flow/modes.tcl flow/rc.tcl flow/extract.tcl flow/report_stage.tcl flow/run_spare_eco.tcl flow/spare_eco.tcl
QUAD_PATCH ?= eco/cfm_quad_trial.patch
TOP_PATCH ?= eco/cfm_top_trial.patch

.PHONY: spare-eco-quad spare-eco-top

# $(call spare_eco,LEVEL,SHORT,SDC_FILES,PATCH,EXTRA_INPUTS)
define spare_eco
$$(eval $$(call stage,build/$(1)/8_spare_eco,build/$(1)/7_eco/$(1).odb build/$(1)/7_eco/$(1).def $$(call corner_spefs,build/$(1)/7_eco/$(1)) $(3) $(4) flow/$(1).tcl flow/$(1)_spares.tsv $$(SPARE_ECO_TCL) $(5),$$(PNR_VERSION) $$(OPENROAD_VERSION) $(4)))

build/$(1)/8_spare_eco/$(1).odb build/$(1)/8_spare_eco/$(1).def build/$(1)/8_spare_eco/$(1).v $$(call corner_spefs,build/$(1)/8_spare_eco/$(1)) &: build/$(1)/8_spare_eco/inputs.sha256
	$$(call logged,DESIGN=$(1) SDC=$(firstword $(3)) PATCH=$(4) $$(FLOW_ENV) $$(PNR) flow/run_spare_eco.tcl,$$(@D)/spare_eco.log)
	@cat $$(@D)/reports/$(1)_spare_eco.rpt

spare-eco-$(2): build/$(1)/8_spare_eco/$(1).def build/$(1)/8_spare_eco/$(1).gds
endef

$(eval $(call spare_eco,cfm_quad,quad,$(QUAD_SDC_FILES),$(QUAD_PATCH)))
$(eval $(call spare_eco,cfm_top,top,$(TOP_SDC_FILES),$(TOP_PATCH),$(TOP_BOUNDS) $(QUAD_VIEWS) constraints/cfm_top/shift.sdc))

# The partition's GDS comes from the pattern rule of flow/backend.mk. The top merges the released
# partition, as its 7_eco GDS does.
$(TOP)/8_spare_eco/cfm_top.gds: $(TOP)/8_spare_eco/cfm_top.def $(QUAD_LAYOUT)/cfm_quad.gds $(QUAD)/views/cfm_quad.lef flow/gds.py
	$(call logged,DESIGN=cfm_top DEF=$< GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(PLATFORM_LEFS) $(SRAM_LEF_DIR)/$(SRAM_2P).lef $(QUAD)/views/cfm_quad.lef" \
	  GDS_FILES="$(CELL_GDS) $(SRAM_GDS_DIR)/$(SRAM_2P).gds $(QUAD_LAYOUT)/cfm_quad.gds" \
	  $(PYTHON_EXE) flow/gds.py,$(@D)/gds.log)
	@cat $(@D)/gds.log
