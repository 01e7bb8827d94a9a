STAGE_REPORT := flow/report_stage.tcl flow/bank_paths.tcl flow/delay_cells.tcl scripts/endpoint_rows.tcl \
  scripts/endpoint_groups.py scripts/grade_groups.py
CTS_TCL := flow/kit.tcl flow/corners.tcl flow/modes.tcl $(STAGE_REPORT) flow/run_cts.tcl flow/netlist.tcl flow/cts.tcl flow/bank_hold.tcl flow/rc.tcl
ROUTE_TCL := flow/kit.tcl flow/corners.tcl flow/modes.tcl $(STAGE_REPORT) flow/run_route.tcl flow/route.tcl flow/bank_hold.tcl flow/rc.tcl
FINAL_TCL := flow/kit.tcl flow/corners.tcl flow/modes.tcl $(STAGE_REPORT) flow/run_final.tcl flow/finish.tcl flow/rc.tcl flow/extract.tcl flow/open_timing.tcl flow/sta.tcl
ECO_TCL := flow/kit.tcl flow/corners.tcl flow/modes.tcl $(STAGE_REPORT) flow/run_eco.tcl flow/eco.tcl flow/bank_hold.tcl flow/finish.tcl flow/rc.tcl flow/extract.tcl flow/open_timing.tcl flow/sta.tcl
PYTHON_EXE ?= python3

# Tree options that only the tool understands come from tools/tools.mk.
CTS_OPTIONS ?= $(PNR_CTS_OPTIONS)

SRAM_LEF_DIR := $(KIT)/sg13g2_sram/lef
SRAM_GDS_DIR := $(KIT)/sg13g2_sram/gds
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

.PHONY: cts-quad cts-top route-quad route-top final-quad final-top eco-quad gds-quad gds-top
.PHONY: views-quad-slow views-quad-typ views-quad-fast

# $(call delay_cell_gate,LEVEL,REPORT): the partition's stage fails on a delay cell on the grant cone,
# or where its delay-cell report is missing
delay_cell_gate = $(if $(filter cfm_quad,$(1)),test -s $(2) || { echo "$(2) is missing"; exit 1; }; \
  if grep -h '^FAIL' $(2); then exit 1; fi)

# $(call corner_spefs,STAGE/LEVEL): the nominal parasitics and each corner's, as sign-off scales them
corner_spefs = $(1).spef $(1)_slow.spef $(1)_fast.spef

# $(call backend,LEVEL,SHORT,SDC,EXTRA_INPUTS)
define backend
$$(eval $$(call stage,build/$(1)/4_cts,build/$(1)/3_place/$(1).odb $(3) flow/$(1).tcl $$(CTS_TCL) $(4),$$(PNR_VERSION) $$(CTS_OPTIONS)))

build/$(1)/4_cts/$(1).odb: build/$(1)/4_cts/inputs.sha256
	$$(call logged,DESIGN=$(1) SDC=$(3) CTS_OPTIONS='$$(CTS_OPTIONS)' $$(FLOW_ENV) $$(PNR) flow/run_cts.tcl,$$(@D)/cts.log)
	@cat build/$(1)/reports/$(1)_cts.rpt
	@$$(call delay_cell_gate,$(1),build/$(1)/reports/$(1)_cts_delay_cells.rpt)

$$(eval $$(call stage,build/$(1)/5_route,build/$(1)/4_cts/$(1).odb $(3) flow/$(1).tcl $$(ROUTE_TCL),$$(PNR_VERSION)))

build/$(1)/5_route/$(1).odb: build/$(1)/5_route/inputs.sha256
	$$(call logged,DESIGN=$(1) SDC=$(3) $$(FLOW_ENV) $$(PNR) flow/run_route.tcl,$$(@D)/route.log)
	@cat build/$(1)/reports/$(1)_grt.rpt build/$(1)/reports/$(1)_route.rpt
	@$$(call delay_cell_gate,$(1),build/$(1)/reports/$(1)_grt_delay_cells.rpt)
	@$$(call delay_cell_gate,$(1),build/$(1)/reports/$(1)_route_delay_cells.rpt)

$$(eval $$(call stage,build/$(1)/6_final,build/$(1)/5_route/$(1).odb $(3) flow/$(1).tcl $$(FINAL_TCL),$$(PNR_VERSION) $$(OPENROAD_VERSION)))

build/$(1)/6_final/$(1).odb build/$(1)/6_final/$(1).def build/$(1)/6_final/$(1).v $$(call corner_spefs,build/$(1)/6_final/$(1)) &: build/$(1)/6_final/inputs.sha256
	$$(call logged,DESIGN=$(1) SDC=$(3) $$(FLOW_ENV) $$(PNR) flow/run_final.tcl,$$(@D)/final.log)
	@cat build/$(1)/reports/$(1)_final_checks.rpt build/$(1)/reports/$(1)_final.rpt build/$(1)/reports/$(1)_final_sta.rpt
	@$$(call delay_cell_gate,$(1),build/$(1)/reports/$(1)_final_delay_cells.rpt)


cts-$(2): build/$(1)/4_cts/$(1).odb
route-$(2): build/$(1)/5_route/$(1).odb
final-$(2): build/$(1)/6_final/$(1).def
endef

# partition
$(eval $(call backend,cfm_quad,quad,$(QUAD_SDC),$(QUAD_SDC_FILES)))

# Each level always takes the ECO after its final stage, and its views and GDS come from there, so
# that a clean build gives the same layout whatever stood in build/ before.
QUAD_LAYOUT := $(QUAD)/7_eco
TOP_LAYOUT := $(TOP)/7_eco

# $(call eco,LEVEL,SHORT,SDC,EXTRA_INPUTS)
define eco
$$(eval $$(call stage,build/$(1)/7_eco,build/$(1)/6_final/$(1).odb $$(call corner_spefs,build/$(1)/6_final/$(1)) $(3) flow/$(1).tcl $$(ECO_TCL) $(4),$$(PNR_VERSION) $$(OPENROAD_VERSION)))

build/$(1)/7_eco/$(1).odb build/$(1)/7_eco/$(1).def build/$(1)/7_eco/$(1).v $$(call corner_spefs,build/$(1)/7_eco/$(1)) &: build/$(1)/7_eco/inputs.sha256
	$$(call logged,DESIGN=$(1) SDC=$(firstword $(3)) $$(FLOW_ENV) $$(PNR) flow/run_eco.tcl,$$(@D)/eco.log)
	@cat $$(@D)/reports/$(1)_eco.rpt
	@$$(call delay_cell_gate,$(1),$$(@D)/reports/$(1)_final_delay_cells.rpt)

eco-$(2): build/$(1)/7_eco/$(1).def build/$(1)/7_eco/$(1).gds build/$(1)/reports/$(1)_route.png

build/$(1)/reports/$(1)_route.png: build/$(1)/7_eco/$(1).def flow/image.tcl
	$$(call logged,$$(call picture,$(1),$$<,$$@),$$(@D)/$(1)_route_image.log)
gds-$(2): build/$(1)/7_eco/$(1).gds
endef

$(eval $(call eco,cfm_quad,quad,$(QUAD_SDC_FILES)))

$(QUAD)/%/cfm_quad.gds: $(QUAD)/%/cfm_quad.def flow/gds.py
	$(call logged,DESIGN=cfm_quad DEF=$< GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(PLATFORM_LEFS) $(SRAM_LEF_DIR)/$(SRAM_1P).lef" \
	  GDS_FILES="$(CELL_GDS) $(SRAM_GDS_DIR)/$(SRAM_1P).gds" \
	  $(PYTHON_EXE) flow/gds.py,$(@D)/gds.log)
	@cat $(@D)/gds.log

# the delay-cell report of any stage of the partition, by default its last
DELAY_CELL_STAGE ?= $(QUAD_LAYOUT)
.PHONY: delay-cells-quad
delay-cells-quad:
	$(call logged,DESIGN=cfm_quad SDC=$(QUAD_SDC) STAGE_DIR=$(DELAY_CELL_STAGE) REPORT_DIR=$(DELAY_CELL_STAGE)/reports \
	  $(FLOW_ENV) $(PNR) flow/run_delay_cells.tcl,$(DELAY_CELL_STAGE)/delay_cells.log)
	grep -q '^read $(DELAY_CELL_STAGE)/cfm_quad.odb$$' $(DELAY_CELL_STAGE)/delay_cells.log
	cat $(DELAY_CELL_STAGE)/reports/cfm_quad_$(notdir $(DELAY_CELL_STAGE))_delay_cells.rpt
	$(call delay_cell_gate,cfm_quad,$(DELAY_CELL_STAGE)/reports/cfm_quad_$(notdir $(DELAY_CELL_STAGE))_delay_cells.rpt)

# The views are written from the routed partition without the drivers of the slow library, which
# would count at every corner, and each in a session with only its own corner loaded.
VIEW_SDC := $(QUAD)/views/sdc/$(notdir $(QUAD_SDC))
$(VIEW_SDC): $(wildcard $(dir $(QUAD_SDC))*.sdc $(dir $(QUAD_SDC))*.tcl)
	mkdir -p $(@D)
	for sdc in $^; do grep -v '^ *set_driving_cell' $$sdc > $(@D)/$$(basename $$sdc); done

VIEW_INPUTS := $(QUAD_LAYOUT)/cfm_quad.odb $(call corner_spefs,$(QUAD_LAYOUT)/cfm_quad) $(VIEW_SDC) flow/views.tcl

# A view session must have read the layout named here and no other, which the log tells.
view_layout_read = grep -q '^read $(QUAD_LAYOUT)/cfm_quad.odb ' $(1) || { echo "views: $(1) read no $(QUAD_LAYOUT)/cfm_quad.odb"; exit 1; }

$(QUAD)/views/cfm_quad_raw.lef $(QUAD)/views/cfm_quad_slow.lib &: $(VIEW_INPUTS)
	$(call logged,DESIGN=cfm_quad CORNER=slow SIGNOFF_ROLE=slow SDC=$(VIEW_SDC) LAYOUT_DIR=$(QUAD_LAYOUT) $(FLOW_ENV) $(PNR) flow/views.tcl,$(QUAD)/views/slow.log)
	$(call view_layout_read,$(QUAD)/views/slow.log)

# The router's abstract blocks Metal1 to TopMetal1 over the whole die, pins included. The top reads
# it only after abstract_lef.py has cut the blockage back from the pins, by each layer's spacing in
# the technology LEF, and checked the pins against the routed netlist.
ABSTRACT_TECH_LEF := $(firstword $(PLATFORM_LEFS))

$(QUAD)/views/cfm_quad.lef: $(QUAD)/views/cfm_quad_raw.lef $(QUAD_LAYOUT)/cfm_quad.v $(ABSTRACT_TECH_LEF) scripts/abstract_lef.py
	scripts/abstract_lef.py $< $(QUAD_LAYOUT)/cfm_quad.v --clocks $(QUAD_CLOCKS) --tech $(ABSTRACT_TECH_LEF) -o $@ | tee $(@:.lef=.txt)

$(QUAD)/views/cfm_quad_fast.lib $(QUAD)/views/cfm_quad_typ.lib: $(QUAD)/views/cfm_quad_%.lib: $(VIEW_INPUTS)
	$(call logged,DESIGN=cfm_quad CORNER=$* SIGNOFF_ROLE=$(if $(filter typ,$*),typical,$*) SDC=$(VIEW_SDC) LAYOUT_DIR=$(QUAD_LAYOUT) $(FLOW_ENV) $(PNR) flow/views.tcl,$(QUAD)/views/$*.log)
	$(call view_layout_read,$(QUAD)/views/$*.log)

views-quad-slow: $(QUAD)/views/cfm_quad.lef $(QUAD)/views/cfm_quad_slow.lib

# The mean clk_core arrival at the partition's registers behind its pin, at slow and fast, measured
# as the budget check measures it: in a session of the routed partition under its own constraints at
# each corner, with the source latency at 0. The top's layout constraints add it to each copy's pin
# arrival.
registers_session = SESSION=partition CORNER=$(1) QUAD_DB=$(QUAD_LAYOUT)/cfm_quad.odb QUAD_SPEF=$(QUAD_LAYOUT)/cfm_quad_$(1).spef \
  SDC=constraints/cfm_quad/func.sdc OUT=$(QUAD)/views/registers_$(1).tsv $(CHECK_ENV) $(PNR) scripts/clock_arrivals.tcl
registers_mean = awk -F'\t' '$$1 == "register" { sum += ($$4 + $$5) / 2; count++ } \
  END { if (!count) { print "no register arrivals in $(1)" > "/dev/stderr"; exit 1 } printf "%.4f %d", sum / count, count }' $(1)

$(QUAD_REGISTERS): $(QUAD_LAYOUT)/cfm_quad.odb $(QUAD_LAYOUT)/cfm_quad_slow.spef $(QUAD_LAYOUT)/cfm_quad_fast.spef \
  constraints/cfm_quad/func.sdc constraints/cfm_quad/budgets.tcl scripts/clock_arrivals.tcl scripts/timing_session.tcl
	$(call logged,$(call registers_session,slow),$(QUAD)/views/registers_slow.log)
	$(call logged,$(call registers_session,fast),$(QUAD)/views/registers_fast.log)
	slow=$$($(call registers_mean,$(QUAD)/views/registers_slow.tsv))
	fast=$$($(call registers_mean,$(QUAD)/views/registers_fast.tsv))
	{ echo "# generated by flow/backend.mk from $(QUAD)/views/registers_slow.tsv and registers_fast.tsv:"
	  echo "# mean clk_core arrival in ns at the partition's registers behind its pin, and their count"
	  echo "set partition_registers {slow $${slow% *} fast $${fast% *}}"
	  echo "set partition_register_count $${slow#* }"; } > $@.tmp
	mv $@.tmp $@

views-quad-typ views-quad-fast: views-quad-%: $(QUAD)/views/cfm_quad_%.lib

# top, whose timing reads the partition's views
$(eval $(call backend,cfm_top,top,$(TOP_SDC),$(TOP_SDC_FILES) $(TOP_BOUNDS) $(QUAD_VIEWS) flow/trunk.tcl flow/balance.tcl constraints/cfm_top/shift.sdc))

$(eval $(call eco,cfm_top,top,$(TOP_SDC_FILES),$(TOP_BOUNDS) $(QUAD_VIEWS) constraints/cfm_top/shift.sdc))

$(TOP_LAYOUT)/cfm_top.gds: $(TOP_LAYOUT)/cfm_top.def $(QUAD_LAYOUT)/cfm_quad.gds $(QUAD)/views/cfm_quad.lef flow/gds.py
	$(call logged,DESIGN=cfm_top DEF=$< GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(PLATFORM_LEFS) $(SRAM_LEF_DIR)/$(SRAM_2P).lef $(QUAD)/views/cfm_quad.lef" \
	  GDS_FILES="$(CELL_GDS) $(SRAM_GDS_DIR)/$(SRAM_2P).gds $(QUAD_LAYOUT)/cfm_quad.gds" \
	  $(PYTHON_EXE) flow/gds.py,$(@D)/gds.log)
	@cat $(@D)/gds.log

# arrivals of the trunk at each region gate and partition clock pin from the top's own database, and
# the layers of its wires
.PHONY: trunk-top
trunk-top: $(TOP_LAYOUT)/cfm_top.odb $(call corner_spefs,$(TOP_LAYOUT)/cfm_top) flow/rc.tcl flow/trunk_report.tcl
	$(call logged,DESIGN=cfm_top SDC=$(TOP_SDC) $(FLOW_ENV) $(PNR) flow/trunk_report.tcl,$(TOP)/reports/cfm_top_trunk.log)
	@cat $(TOP)/reports/cfm_top_trunk.rpt
