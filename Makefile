SHELL := bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include tools/tools.mk

# kit
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_1P := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_2P := RM_IHPSG13_2P_512x32_c2_bm_bist
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIB_SLOW := $(foreach sram,$(SRAM_1P) $(SRAM_2P),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
LIBERTY_SLOW := $(CELL_LIB_SLOW) $(MACRO_LIB_SLOW)

# sources, package first
RTL := rtl/cfm_pkg.sv $(sort $(filter-out rtl/cfm_pkg.sv,$(wildcard rtl/*.sv)))

# The flow SDC of each level sources the sign-off command's helpers.
SDC_HELPER_DIR := /opt/signoff
QUAD_SDC := constraints/cfm_quad/flow.sdc
TOP_SDC := constraints/cfm_top/flow.sdc
QUAD_RESETS := rst_core_n
TOP_RESETS := rst_core_n rst_cfg_n rst_up_n
QUAD_CLOCKS := clk_core

# $(call stage,DIR,INPUTS,SETTINGS) makes DIR/inputs.sha256, which changes
# only when the contents of INPUTS or the SETTINGS change. A stage's outputs
# depend on that stamp alone.
define stage
$(1)/inputs.sha256: $(2) FORCE
	@scripts/content_stamp $$@ '$(3)' $(2)
endef

# $(call logged,COMMAND,LOG)
logged = ( $(1) ) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: see $(2)"; exit 1; }

.PHONY: all ci ci-steps synth synth-quad synth-top place-quad place-top bench bench-quad bench-top
.PHONY: sim model equiv early early-quad early-top check-floorplan signoff signoff-quad signoff-top
.PHONY: handoff versions FORCE
FORCE:

all: handoff signoff

# synthesis
SYNTH_LEF := $(TECH_LEF) $(CELL_LEF)
SYNTH_INPUTS = $(RTL) tools/tools.mk $(SYNTH_SCRIPT) $(LIBERTY_SLOW) $(SYNTH_LEF)

synth: synth-quad synth-top
synth-quad: build/cfm_quad/1_synth/cfm_quad.v
synth-top: build/cfm_top/1_synth/cfm_top.v

QUAD_SDC_FILES = $(QUAD_SDC) constraints/cfm_quad/func.sdc constraints/cfm_quad/budgets.tcl
TOP_SDC_FILES = $(TOP_SDC) constraints/cfm_top/func.sdc

$(eval $(call stage,build/cfm_quad/1_synth,$(SYNTH_INPUTS) $(QUAD_SDC_FILES),$(SYNTH_VERSION) $(QUAD_RESETS)))
$(eval $(call stage,build/cfm_top/1_synth,$(SYNTH_INPUTS) $(TOP_SDC_FILES),$(SYNTH_VERSION) $(TOP_RESETS) cfm_quad))

build/cfm_quad/1_synth/cfm_quad.v: build/cfm_quad/1_synth/inputs.sha256
	rm -rf $(@D)/stages
	printf '%s\n' $(RTL) > $(@D)/files.f
	$(call logged,$(call synthesize,cfm_quad,$(@D),$(QUAD_SDC),$(@D)/files.f,$(LIBERTY_SLOW),$(SYNTH_LEF),$(QUAD_RESETS)),$(@D)/synth.log)
	head -n 8 $(@D)/counts.txt | paste -sd' '

# The partition stays a black box, so the top's netlist instantiates it as
# the hardened macro.
build/cfm_top/1_synth/cfm_top.v: build/cfm_top/1_synth/inputs.sha256
	rm -rf $(@D)/stages
	printf '%s\n' $(RTL) > $(@D)/files.f
	$(call logged,$(call synthesize,cfm_top,$(@D),$(TOP_SDC),$(@D)/files.f,$(LIBERTY_SLOW),$(SYNTH_LEF),$(TOP_RESETS),cfm_quad),$(@D)/synth.log)
	head -n 8 $(@D)/counts.txt | paste -sd' '

# layout
-include flow/flow.mk

# A placed level fails on any unconstrained endpoint, constraint that
# matches nothing, illegal macro or unconnected supply pin that the flow's
# check report counts.
place-quad: build/cfm_quad/3_place/cfm_quad.def
	scripts/place_gate build/cfm_quad/reports/cfm_quad_place_checks.rpt

place-top: build/cfm_top/3_place/cfm_top.def
	scripts/place_gate build/cfm_top/reports/cfm_top_place_checks.rpt

ifeq ($(wildcard flow/flow.mk),)
build/cfm_quad/3_place/cfm_quad.def build/cfm_quad/3_place/cfm_quad.odb check-floorplan:
	@echo "flow/flow.mk is missing, so $@ cannot be made"; exit 1
endif

# bench
bench: bench-quad bench-top
bench-quad bench-top: bench-%:
	signoff run signoff/cfm_$*.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/bench_cfm_$*

# simulator runs of the bench
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach sram,$(SRAM_1P) $(SRAM_2P),$(KIT)/sg13g2_sram/verilog/$(sram).v)
SIM_SEED := 1
SIM_DIR := build/ci/sim_cfm_top

# Each run passes on a clean exit with BENCH PASS and no BENCH FAIL.
sim:
	rm -rf $(SIM_DIR)
	scripts/bench_runs signoff/cfm_top.toml $(SIM_DIR) $(SIM_MODELS)
	$(if $(SIM_EXTRA),printf '%s\n' $(SIM_EXTRA) >> $(SIM_DIR)/bench.f)
	failed=0
	while IFS=$$'\t' read -r top name plusargs; do
	  log=$(SIM_DIR)/$$name.log
	  if $(call simulate,$(SIM_DIR)/bench.f,$$top,$(SIM_SEED),$$plusargs) > $$log 2>&1 \
	      && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then
	    echo "pass  $$name"
	  else
	    echo "FAIL  $$name (see $$log)"
	    failed=$$((failed + 1))
	  fi
	done < $(SIM_DIR)/runs.tsv
	(( failed == 0 ))

# The bench with the partition checks bound in, which reach inside the design.
# Sign-off runs it as the partition's extra bench as well.
.PHONY: partition-checks
partition-checks:
	$(MAKE) --no-print-directory sim SIM_DIR=build/checks/partition SIM_EXTRA=tb/cfm_quad_checks.sv

# reference model
-include model/model.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing"; exit 1
endif

# equivalence of the placed partition with its RTL
EQUIV_DIR := build/ci/equiv_cfm_quad
QUAD_PLACED_DB := build/cfm_quad/3_place/cfm_quad.odb

equiv: $(EQUIV_DIR)/passed

$(eval $(call stage,$(EQUIV_DIR),$(RTL) $(QUAD_PLACED_DB) build/cfm_quad/1_synth/cfm_quad.v tools/tools.mk $(EQUIV_TEMPLATE) $(LIBERTY_SLOW),$(EQUIV_VERSION) $(SYNTH_VERSION) $(PNR_VERSION)))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -rf $(@D)/in $(@D)/placed.v $@
	mkdir -p $(@D)/in
	$(call logged,DB=$(QUAD_PLACED_DB) NETLIST=$(@D)/placed.v $(PNR) scripts/write_netlist.tcl,$(@D)/write_netlist.log)
	scripts/remove_ports.py $(@D)/placed.v cfm_quad $(@D)/in/cfm_quad.v scan_out
	$(call logged,$(call reference,cfm_quad,$(@D)/in/reference.v,$(LIBERTY_SLOW),scan_out,$(RTL)),$(@D)/reference.log)
	cp -r build/cfm_quad/1_synth/stages $(@D)/in/stages
	$(call equiv_job,cfm_quad,$(abspath $(LIBERTY_SLOW)),$(QUAD_CLOCKS),$(@D)/job.yaml)
	$(call logged,$(call equivalence,"$$(realpath $(@D))"),$(@D)/equiv.log)
	tail -n 1 $(@D)/equiv.log
	touch $@

# early sign-off on each level
early: early-quad early-top

early-quad: build/cfm_quad/3_place/cfm_quad.def
	signoff run signoff/cfm_quad.toml -j 4 --early $< --out build/ci/early_cfm_quad

# The top is judged on its placed DEF once the flow places it (flow/flow.mk
# lists it in PLACED_LEVELS), and on its netlist before that.
TOP_EARLY := $(if $(filter build/cfm_top/3_place/cfm_top.def,$(PLACED_LEVELS)),build/cfm_top/3_place/cfm_top.def,build/cfm_top/1_synth/cfm_top.v)

early-top: $(TOP_EARLY) $(QUAD_VIEWS)
	signoff run signoff/cfm_top.toml -j 4 --early $< --out build/ci/early_cfm_top

# continuous integration
CI_STEPS := kit-views bench-quad bench-top partition-checks load-bench load-fault synth-quad synth-top place-quad equiv \
  early-quad early-top check-floorplan bound-check
CI_STATUS := build/ci/status

ci:
	rm -rf $(CI_STATUS)
	mkdir -p $(CI_STATUS)
	date +%s > $(CI_STATUS)/start
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target ci-steps || true
	scripts/ci_summary $(CI_STATUS) $(CI_STEPS)

ci-steps: $(addprefix $(CI_STATUS)/,$(CI_STEPS))

$(CI_STATUS)/kit-views: kit-views
$(CI_STATUS)/synth-quad: synth-quad
$(CI_STATUS)/synth-top: synth-top
$(CI_STATUS)/place-quad: place-quad
$(CI_STATUS)/equiv: equiv
$(CI_STATUS)/early-quad: early-quad
$(CI_STATUS)/early-top: early-top
$(CI_STATUS)/check-floorplan: check-floorplan
$(CI_STATUS)/bench-quad: bench-quad
$(CI_STATUS)/bench-top: bench-top
$(CI_STATUS)/partition-checks: partition-checks
$(CI_STATUS)/load-bench: load-bench
$(CI_STATUS)/load-fault: load-fault
$(CI_STATUS)/bound-check: bound-check

$(addprefix $(CI_STATUS)/,$(CI_STEPS)):
	date +%s > $@

# hand-off views and whole sign-off
# each level ends with its ECO stage
LAST_STAGE_cfm_quad := 7_eco
LAST_STAGE_cfm_top := 7_eco
FINAL = $(foreach suffix,gds def v spef,build/$(1)/$(LAST_STAGE_$(1))/$(1).$(suffix))
HANDOFF := $(call FINAL,cfm_quad) $(call FINAL,cfm_top) \
  $(or $(QUAD_VIEWS),build/cfm_quad/views/cfm_quad.lef)

# the project's own sign-off scripts, from scripts/checks.mk; targets reads
# the trunk report, so it comes last
OWN_CHECKS := scan-sim four-state reset-crossing trunk-report flat-timing budget-check spare-report targets

handoff: handoff-manifest handoff-check

# One whole sign-off runs at a time, the partition first.
.NOTPARALLEL: signoff
signoff: signoff-quad signoff-top $(OWN_CHECKS)

# Each whole run writes its figures to runs/signoff.csv.
SIGNOFF_JOBS := 8

signoff-quad: $(call FINAL,cfm_quad)
	signoff run signoff/cfm_quad.toml -j $(SIGNOFF_JOBS) --record

signoff-top: $(call FINAL,cfm_top) $(QUAD_VIEWS)
	signoff run signoff/cfm_top.toml -j $(SIGNOFF_JOBS) --record

# The table of kit views in the constraints chapter must match the kit's files as installed.
.PHONY: kit-views
kit-views:
	scripts/kit_views.py --check doc/kit_views.rst

# The neutral metal-only ECO trial on the spare cells, judged against the released layout. Its
# sign-off runs take only the frozen, equivalence and timing checks. It is not part of the default
# build.
.PHONY: eco-trial
eco-trial: spare-eco-quad spare-eco-top
	signoff run signoff/cfm_quad_eco.toml -j $(SIGNOFF_JOBS) --only frozen,equiv,timing --out build/signoff_eco/cfm_quad
	signoff run signoff/cfm_top_eco.toml -j $(SIGNOFF_JOBS) --only frozen,equiv,timing --out build/signoff_eco/cfm_top

versions:
	@echo "$(TOOL_VERSIONS)"

# own checks
include scripts/checks.mk
include scripts/lockstep.mk
include scripts/load.mk
include scripts/grade.mk
include scripts/handoff.mk

