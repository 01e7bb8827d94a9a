# floorplan and placement of both levels

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
FLOW_ENV = PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD)

FLOORPLAN_TCL := flow/kit.tcl flow/run_floorplan.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/spares.tcl flow/pdn.tcl
PLACE_TCL := flow/kit.tcl flow/rc.tcl flow/run_place.tcl flow/netlist.tcl flow/global_place.tcl flow/pin_registers.tcl flow/scan_stitch.tcl flow/detail_place.tcl flow/report_place.tcl \
  scripts/endpoint_rows.tcl scripts/endpoint_groups.py scripts/grade_groups.py

QUAD := build/cfm_quad
TOP := build/cfm_top
CORNERS := slow fast typ
QUAD_VIEWS := $(QUAD)/views/cfm_quad.lef $(foreach corner,$(CORNERS),$(QUAD)/views/cfm_quad_$(corner).lib)
PLACED_LEVELS := $(QUAD)/3_place/cfm_quad.def $(TOP)/3_place/cfm_top.def
# the partition's budgets and the mean arrival at its registers, which the top's layout
# constraints read to bound its side of each partition pin
QUAD_REGISTERS := $(QUAD)/views/cfm_quad_registers.tcl
TOP_BOUNDS := constraints/cfm_quad/budgets.tcl $(QUAD_REGISTERS)

.PHONY: views-quad check-floorplan check-floorplan-quad check-floorplan-top check-floorplan-rejects

place-quad: $(QUAD)/reports/cfm_quad_place.png
place-top: $(TOP)/reports/cfm_top_place.png
views-quad: $(QUAD_VIEWS)

# partition
$(eval $(call stage,$(QUAD)/2_floorplan,$(QUAD)/1_synth/cfm_quad.v flow/cfm_quad.tcl flow/cfm_quad_spares.tsv $(FLOORPLAN_TCL),$(PNR_VERSION)))

$(QUAD)/2_floorplan/cfm_quad.odb: $(QUAD)/2_floorplan/inputs.sha256
	$(call logged,DESIGN=cfm_quad NETLIST=$(QUAD)/1_synth/cfm_quad.v $(FLOW_ENV) $(PNR) flow/run_floorplan.tcl,$(@D)/floorplan.log)
	@grep -h '^floorplan:' $(@D)/floorplan.log

$(eval $(call stage,$(QUAD)/3_place,$(QUAD)/2_floorplan/cfm_quad.odb $(QUAD_SDC_FILES) flow/cfm_quad.tcl $(PLACE_TCL),$(PNR_VERSION)))

$(QUAD)/3_place/cfm_quad.odb $(QUAD)/3_place/cfm_quad.def &: $(QUAD)/3_place/inputs.sha256
	$(call logged,DESIGN=cfm_quad SDC=$(QUAD_SDC) $(FLOW_ENV) $(PNR) flow/run_place.tcl,$(@D)/place.log)
	@cat $(QUAD)/reports/cfm_quad_place_slack.rpt

# top
$(eval $(call stage,$(TOP)/2_floorplan,$(TOP)/1_synth/cfm_top.v $(QUAD)/views/cfm_quad.lef $(QUAD)/views/cfm_quad_slow.lib flow/cfm_top.tcl flow/cfm_top_spares.tsv $(FLOORPLAN_TCL),$(PNR_VERSION)))

$(TOP)/2_floorplan/cfm_top.odb: $(TOP)/2_floorplan/inputs.sha256
	$(call logged,DESIGN=cfm_top NETLIST=$(TOP)/1_synth/cfm_top.v $(FLOW_ENV) $(PNR) flow/run_floorplan.tcl,$(@D)/floorplan.log)
	@grep -h '^floorplan:' $(@D)/floorplan.log

$(eval $(call stage,$(TOP)/3_place,$(TOP)/2_floorplan/cfm_top.odb $(TOP_SDC_FILES) $(TOP_BOUNDS) flow/cfm_top.tcl $(PLACE_TCL),$(PNR_VERSION)))

$(TOP)/3_place/cfm_top.odb $(TOP)/3_place/cfm_top.def &: $(TOP)/3_place/inputs.sha256
	$(call logged,DESIGN=cfm_top SDC=$(TOP_SDC) $(FLOW_ENV) $(PNR) flow/run_place.tcl,$(@D)/place.log)
	@cat $(TOP)/reports/cfm_top_place_slack.rpt

# pictures, drawn by OpenROAD from the DEF
picture = DESIGN=$(1) DEF=$(2) IMAGE=$(3) QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -exit flow/image.tcl

$(QUAD)/reports/cfm_quad_place.png: $(QUAD)/3_place/cfm_quad.def flow/image.tcl
	$(call logged,$(call picture,cfm_quad,$<,$@),$(@D)/cfm_quad_image.log)

$(TOP)/reports/cfm_top_place.png: $(TOP)/3_place/cfm_top.def flow/image.tcl
	$(call logged,$(call picture,cfm_top,$<,$@),$(@D)/cfm_top_image.log)

# floorplan and scan checks, and layouts that the check must reject
check-floorplan: check-floorplan-quad check-floorplan-top check-floorplan-rejects

check-floorplan-quad: $(QUAD)/3_place/cfm_quad.def
	$(call logged,DESIGN=cfm_quad DEF=$< $(FLOW_ENV) $(PNR) scripts/check_floorplan.tcl,$(QUAD)/reports/check_floorplan.log)
	@grep -h '^check_floorplan:' $(QUAD)/reports/check_floorplan.log

check-floorplan-top: $(TOP)/3_place/cfm_top.def
	$(call logged,DESIGN=cfm_top DEF=$< $(FLOW_ENV) $(PNR) scripts/check_floorplan.tcl,$(TOP)/reports/check_floorplan.log)
	@grep -h '^check_floorplan:' $(TOP)/reports/check_floorplan.log

# bank 0 turned to R180 must fail the orientation rule and nothing else
REJECT := $(QUAD)/reports/rejected
check-floorplan-rejects: $(QUAD)/3_place/cfm_quad.def
	mkdir -p $(REJECT)
	sed -E '/^ *- u_bank0\.u_sram\.u_macro /s/\) (N|FS) ;/) S ;/' $< > $(REJECT)/cfm_quad.def
	! cmp -s $< $(REJECT)/cfm_quad.def
	if DESIGN=cfm_quad DEF=$(REJECT)/cfm_quad.def $(FLOW_ENV) $(PNR) scripts/check_floorplan.tcl > $(REJECT)/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bank in R180"; exit 1; fi
	grep -h 'FAIL' $(REJECT)/check_floorplan.log
	test "$$(grep -c 'FAIL' $(REJECT)/check_floorplan.log)" = 1
	grep -q 'FAIL macro orientation of u_bank0' $(REJECT)/check_floorplan.log
	$(MAKE) --no-print-directory check-floorplan-rejects-chain

# chain 5 of the top made to start on a synchroniser's first stage by renaming its first flop, whichever
# flop the stitch put there
TOP_REJECT := $(TOP)/reports/rejected
.PHONY: check-floorplan-rejects-chain
check-floorplan-rejects-chain: $(TOP)/3_place/cfm_top.def
	mkdir -p $(TOP_REJECT)
	scripts/rename_chain_head.py $< 'scan_in[5]' $(TOP_REJECT)/cfm_top.def
	! cmp -s $< $(TOP_REJECT)/cfm_top.def
	if DESIGN=cfm_top DEF=$(TOP_REJECT)/cfm_top.def $(FLOW_ENV) $(PNR) scripts/check_floorplan.tcl > $(TOP_REJECT)/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a chain that starts on a synchroniser's first stage"; exit 1; fi
	grep -h 'FAIL' $(TOP_REJECT)/check_floorplan.log
	test "$$(grep -c 'FAIL' $(TOP_REJECT)/check_floorplan.log)" = 1
	grep -q 'FAIL chain scan_in\[5\] to scan_out\[5\] starts on the synchroniser stage' $(TOP_REJECT)/check_floorplan.log

# clock trees, routing, views and GDS
include flow/backend.mk
include flow/spare_eco.mk
