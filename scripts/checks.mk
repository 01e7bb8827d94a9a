# the project's own checks beside sign-off

CHECKS := build/checks
CHECK_ENV = PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/ihp-sg13g2)
CHECK_CORNERS := slow fast

# A revision of the top names its final stage and sign-off run; the release's are the defaults.
FINAL_STAGE_cfm_quad := 7_eco
FINAL_STAGE_cfm_top := $(or $(TOP_FINAL_STAGE),7_eco)
SIGNOFF_RUN_cfm_quad ?= cfm_quad
SIGNOFF_RUN_cfm_top ?= cfm_top
FOUR_STATE_RTL ?= $(RTL)

# latest database of a level, routed before placed
latest_db = $(firstword $(wildcard $(foreach stage,7_eco 6_final 5_route 4_cts 3_place,build/$(1)/$(stage)/$(1).odb)))
QUAD_CHECK_DB = $(call latest_db,cfm_quad)
TOP_CHECK_DB = $(if $(TOP_FINAL_STAGE),build/cfm_top/$(TOP_FINAL_STAGE)/cfm_top.odb,$(call latest_db,cfm_top))

# Routed netlists for the flat session. Sign-off's parasitics of a corner are
# taken where they are newer than the level's final database, and the flow's
# own extraction of that corner otherwise.
QUAD_FINAL_NETLIST := build/cfm_quad/7_eco/cfm_quad.v
TOP_FINAL_NETLIST := build/cfm_top/$(FINAL_STAGE_cfm_top)/cfm_top.v
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_fast := fast_1p32V_m40C
newer = $(shell test '$(1)' -nt '$(2)' && echo '$(1)')
final_dir = build/$(1)/$(FINAL_STAGE_$(1))
spef = $(firstword $(foreach file,$(wildcard $(foreach run,signoff/$(SIGNOFF_RUN_$(1)) signoff_$(subst cfm_,,$(1)) signoff_$(1),build/$(run)/parasitics/$(CORNER_NAME_$(2)).spef)),$(call newer,$(file),$(call final_dir,$(1))/$(1).odb)) $(wildcard $(call final_dir,$(1))/$(1)_$(2).spef $(call final_dir,$(1))/$(1).spef))

# $(call need,CHECK,FILES) fails the recipe on a missing input
need = for file in $(2) ''; do \
  if [[ -z $$file ]]; then continue; fi; \
  if [[ ! -r $$file ]]; then echo "$(1): $$file is missing"; exit 1; fi; done; \
  if [[ -z "$(strip $(2))" ]]; then echo "$(1): its inputs are not built"; exit 1; fi

.PHONY: own-checks scan-sim four-state trunk-report flat-timing budget-check derive-budgets targets spare-report checks-selftest

own-checks: scan-sim four-state reset-crossing trunk-report flat-timing budget-check targets spare-report

# netlists of the latest databases, shared by the scan and gating counts
$(CHECKS)/netlists: FORCE
	@$(call need,netlists,$(QUAD_CHECK_DB) $(TOP_CHECK_DB))
	mkdir -p $@
	$(call logged,DB=$(QUAD_CHECK_DB) NETLIST=$@/cfm_quad.v $(PNR) scripts/write_netlist.tcl,$@/cfm_quad.log)
	$(call logged,DB=$(TOP_CHECK_DB) NETLIST=$@/cfm_top.v $(PNR) scripts/write_netlist.tcl,$@/cfm_top.log)
	echo "netlists: $(QUAD_CHECK_DB) $(TOP_CHECK_DB)"

# scan shift through every chain, the partition's chains also through the top's pins
SCAN_DIR := $(CHECKS)/scan

scan-sim: $(CHECKS)/netlists
	@$(call need,scan-sim,$(SIM_MODELS))
	mkdir -p $(SCAN_DIR)
	scripts/scan_chains.py $</cfm_quad.v cfm_quad --chains 6 --table $(SCAN_DIR)/cfm_quad.tsv --bench $(SCAN_DIR)/cfm_quad_tb.sv
	scripts/scan_chains.py $</cfm_top.v cfm_top --chains 30 --block cfm_quad=$</cfm_quad.v:6 \
	  --table $(SCAN_DIR)/cfm_top.tsv --bench $(SCAN_DIR)/cfm_top_tb.sv
	printf '%s\n' $(SCAN_DIR)/cfm_quad_tb.sv $</cfm_quad.v $(SIM_MODELS) > $(SCAN_DIR)/cfm_quad.f
	printf '%s\n' $(SCAN_DIR)/cfm_top_tb.sv $</cfm_top.v $</cfm_quad.v $(SIM_MODELS) > $(SCAN_DIR)/cfm_top.f
	for level in cfm_quad cfm_top; do
	  $(call logged,$(call simulate,$(SCAN_DIR)/$$level.f,scan_shift_tb,1,),$(SCAN_DIR)/$$level.log)
	  grep -q '^SCAN PASS' $(SCAN_DIR)/$$level.log || { echo "scan-sim: $$level gave no SCAN PASS"; exit 1; }
	  echo "$$level: $$(grep '^SCAN PASS' $(SCAN_DIR)/$$level.log)"
	done

# four-state reset runs from an unknown start, of the top's RTL and of the
# routed netlists of both levels
FOUR_STATE_DIR := $(CHECKS)/four_state
CORE_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' signoff/designs/cfm_top.json)

four-state: $(CHECKS)/netlists
	@$(call need,four-state,$(FOUR_STATE_RTL) $(SIM_MODELS))
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(FOUR_STATE_RTL) scripts/four_state_tb.sv $(SIM_MODELS) > $(FOUR_STATE_DIR)/files.f
	printf '%s\n' $(firstword $(FOUR_STATE_RTL)) scripts/four_state_tb.sv $</cfm_top.v $</cfm_quad.v $(SIM_MODELS) > $(FOUR_STATE_DIR)/netlist.f
	$(call logged,$(call simulate,$(FOUR_STATE_DIR)/files.f,four_state_tb,1,+period_ns=$(CORE_PERIOD)),$(FOUR_STATE_DIR)/sim.log)
	$(call logged,$(call simulate,$(FOUR_STATE_DIR)/netlist.f,four_state_tb,1,+netlist +period_ns=$(CORE_PERIOD)),$(FOUR_STATE_DIR)/netlist.log)
	grep '^FOURSTATE PASS' $(FOUR_STATE_DIR)/sim.log
	grep '^FOURSTATE PASS' $(FOUR_STATE_DIR)/netlist.log

# The top is timed flat once both levels are routed and extracted, and with
# the partition's view on its latest database before that. Either way the
# partition's own database gives the arrivals inside it.
TRUNK_DIR := $(CHECKS)/trunk
FLAT_READY = $(and $(wildcard $(QUAD_FINAL_NETLIST)),$(wildcard $(TOP_FINAL_NETLIST)),$(call spef,cfm_quad,slow),$(call spef,cfm_quad,fast),$(call spef,cfm_top,slow),$(call spef,cfm_top,fast))
flat_session = SESSION=flat CORNER=$(1) QUAD_NETLIST=$(QUAD_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST) \
  QUAD_SPEF=$(call spef,cfm_quad,$(1)) TOP_SPEF=$(call spef,cfm_top,$(1))
abstract_session = SESSION=abstract CORNER=$(1) TOP_DB=$(TOP_CHECK_DB) QUAD_VIEW=build/cfm_quad/views/cfm_quad_$(1).lib \
  CLOCK_TREE=$(if $(filter build/cfm_top/3_place/%,$(TOP_CHECK_DB)),0,1) \
  $(if $(filter $(call final_dir,cfm_top)/%,$(TOP_CHECK_DB)),TOP_SPEF=$(call spef,cfm_top,$(1)))
partition_session = SESSION=partition CORNER=$(1) QUAD_DB=$(QUAD_CHECK_DB) SDC=constraints/cfm_quad/func.sdc \
  $(if $(filter build/cfm_quad/7_eco/%,$(QUAD_CHECK_DB)),QUAD_SPEF=$(call spef,cfm_quad,$(1)))

define trunk_run
$(if $(FLAT_READY),,$(call logged,env $(call partition_session,$(1)) OUT=$(TRUNK_DIR)/cfm_quad_$(1).tsv $(CHECK_ENV) $(PNR) scripts/clock_arrivals.tcl,$(TRUNK_DIR)/cfm_quad_$(1).log))
$(call logged,env $(if $(FLAT_READY),$(call flat_session,$(1)),$(call abstract_session,$(1))) SDC=constraints/cfm_top/func.sdc OUT=$(TRUNK_DIR)/cfm_top_$(1).tsv $(CHECK_ENV) $(PNR) scripts/clock_arrivals.tcl,$(TRUNK_DIR)/cfm_top_$(1).log)
endef

trunk-report: $(CHECKS)/netlists
	@$(if $(FLAT_READY),,$(call need,trunk-report,$(TOP_CHECK_DB) $(QUAD_CHECK_DB) $(foreach corner,$(CHECK_CORNERS),build/cfm_quad/views/cfm_quad_$(corner).lib)))
	mkdir -p $(TRUNK_DIR)
	echo "trunk-report: $(if $(FLAT_READY),flat on the routed netlists,$(TOP_CHECK_DB) with the partition's views and $(QUAD_CHECK_DB))"
	$(foreach corner,$(CHECK_CORNERS),$(call trunk_run,$(corner))
	)
	scripts/trunk_report.py --top $(TRUNK_DIR)/cfm_top_slow.tsv $(TRUNK_DIR)/cfm_top_fast.tsv \
	  $(if $(FLAT_READY),,--partition $(TRUNK_DIR)/cfm_quad_slow.tsv $(TRUNK_DIR)/cfm_quad_fast.tsv) \
	  --netlists $</cfm_top.v $</cfm_quad.v | tee $(TRUNK_DIR)/report.txt

# flat timing of both routed levels in every mode and corner
FLAT_DIR := $(CHECKS)/flat

define flat_run
log=$(FLAT_DIR)/$(1)_$(2).log
env $(call flat_session,$(2)) MODE=$(1) SDC=constraints/cfm_top/$(1).sdc PATHS=$(FLAT_DIR)/$(1)_$(2)_paths.tsv $(CHECK_ENV) $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || failed=1
grep -h '^flat_timing:' $$log || { echo "flat-timing: $(1) $(2) gave no result, see $$log"; failed=1; }
[[ -s $(FLAT_DIR)/$(1)_$(2)_paths.tsv ]] || { echo "flat-timing: $(1) $(2) wrote no path report"; failed=1; }
endef

flat-timing:
	@$(call need,flat-timing,$(QUAD_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	@$(call need,flat-timing,$(foreach level,cfm_quad cfm_top,$(foreach corner,$(CHECK_CORNERS),$(or $(call spef,$(level),$(corner)),$(call final_dir,$(level))/$(level).spef))))
	mkdir -p $(FLAT_DIR)
	failed=0
	$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(call flat_run,$(mode),$(corner))
	))
	(( failed == 0 ))

# the partition's latency and budgets against what the top delivers at its pins
BUDGET_DIR := $(CHECKS)/budget
top_session = $(if $(FLAT_READY),$(call flat_session,$(1)),$(call abstract_session,$(1)))

define budget_run
$(call logged,env $(call partition_session,$(1)) OUT=$(BUDGET_DIR)/cfm_quad_$(1).tsv $(CHECK_ENV) $(PNR) scripts/clock_arrivals.tcl,$(BUDGET_DIR)/cfm_quad_$(1).log)
$(call logged,env $(call top_session,$(1)) SDC=constraints/cfm_top/func.sdc OUT=$(BUDGET_DIR)/trunk_$(1).tsv $(CHECK_ENV) $(PNR) scripts/clock_arrivals.tcl,$(BUDGET_DIR)/trunk_$(1).log)
$(call logged,env $(call top_session,$(1)) SDC=constraints/cfm_top/func.sdc QUAD_SDC=constraints/cfm_quad/func.sdc OUT=$(BUDGET_DIR)/pins_$(1).tsv BUDGETS=$(BUDGET_DIR)/budgets_$(1).tsv $(CHECK_ENV) $(PNR) scripts/partition_pins.tcl,$(BUDGET_DIR)/pins_$(1).log)
endef

budget-check:
	@$(call need,budget-check,$(QUAD_CHECK_DB) $(if $(FLAT_READY),,$(TOP_CHECK_DB) $(foreach corner,$(CHECK_CORNERS),build/cfm_quad/views/cfm_quad_$(corner).lib)))
	mkdir -p $(BUDGET_DIR)
	echo "budget-check: $(if $(FLAT_READY),flat on the routed netlists,$(TOP_CHECK_DB) with the partition's views)"
	$(foreach corner,$(CHECK_CORNERS),$(call budget_run,$(corner))
	)
	scripts/budget_check.py --detail $(BUDGET_DIR)/pins.tsv \
	  $(foreach corner,$(CHECK_CORNERS),--corner $(corner) $(BUDGET_DIR)/pins_$(corner).tsv $(BUDGET_DIR)/budgets_$(corner).tsv $(BUDGET_DIR)/cfm_quad_$(corner).tsv \
	  --trunk $(corner) $(BUDGET_DIR)/trunk_$(corner).tsv) \
	  | tee $(BUDGET_DIR)/report.txt

# The partition's latency and budgets, derived from the flat routed top into
# files committed beside its constraints and its sign-off configuration. The
# derivation reads the tables that the budget check judges.
BUDGETS_TCL := constraints/cfm_quad/budgets.tcl
BUDGETS_TOML := signoff/cfm_quad.budgets.toml
DERIVE_INPUTS = $(foreach corner,$(CHECK_CORNERS),--corner $(corner) \
  $(BUDGET_DIR)/trunk_$(corner).tsv $(BUDGET_DIR)/pins_$(corner).tsv $(BUDGET_DIR)/cfm_quad_$(corner).tsv)

derive-budgets:
	@$(call need,derive-budgets,$(QUAD_CHECK_DB) $(QUAD_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	@$(call need,derive-budgets,$(foreach level,cfm_quad cfm_top,$(foreach corner,$(CHECK_CORNERS),$(or $(call spef,$(level),$(corner)),$(call final_dir,$(level))/$(level).spef))))
	@$(if $(FLAT_READY),,echo "derive-budgets: the flat session needs both levels routed and their parasitics at slow and fast"; exit 1)
	mkdir -p $(BUDGET_DIR)
	$(foreach corner,$(CHECK_CORNERS),$(call budget_run,$(corner))
	)
	scripts/derive_budgets.py $(DERIVE_INPUTS) --previous $(BUDGETS_TCL) --tcl $(BUDGETS_TCL) --toml $(BUDGETS_TOML) | tee $(BUDGET_DIR)/derived.txt

# targets that sign-off does not measure
TARGETS_DIR := $(CHECKS)/targets

targets:
	@$(call need,targets,build/cfm_quad/2_floorplan/cfm_quad.odb $(TOP_CHECK_DB) $(QUAD_CHECK_DB:.odb=.def) $(TOP_CHECK_DB:.odb=.def))
	mkdir -p $(TARGETS_DIR)
	$(call logged,LEVEL=cfm_quad DB=build/cfm_quad/2_floorplan/cfm_quad.odb OUT=$(TARGETS_DIR)/cfm_quad.tsv $(CHECK_ENV) $(PNR) scripts/outline_targets.tcl,$(TARGETS_DIR)/cfm_quad.log)
	$(call logged,LEVEL=cfm_top PARTITION=cfm_quad DB=$(TOP_CHECK_DB) OUT=$(TARGETS_DIR)/cfm_top.tsv $(CHECK_ENV) $(PNR) scripts/outline_targets.tcl,$(TARGETS_DIR)/cfm_top.log)
	for level in cfm_quad cfm_top; do
	  def=$$( [[ $$level == cfm_quad ]] && echo $(QUAD_CHECK_DB:.odb=.def) || echo $(TOP_CHECK_DB:.odb=.def) )
	  DESIGN=$$level DEF=$$def $(CHECK_ENV) $(PNR) scripts/check_floorplan.tcl > $(TARGETS_DIR)/$${level}_floorplan.log 2>&1 || true
	done
	test -s $(TRUNK_DIR)/report.txt || { echo "targets: run trunk-report first, its gated share is one of the targets"; exit 1; }
	scripts/targets.py --outline $(TARGETS_DIR)/cfm_quad.tsv $(TARGETS_DIR)/cfm_top.tsv \
	  --floorplan-log $(TARGETS_DIR)/cfm_quad_floorplan.log $(TARGETS_DIR)/cfm_top_floorplan.log \
	  --trunk-log $(TRUNK_DIR)/report.txt | tee $(TARGETS_DIR)/report.txt

# spare cells of both final layouts against their plans
SPARE_DIR := $(CHECKS)/spares
SPARE_LEF = $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/ihp-sg13g2)/lef/sg13g2_stdcell.lef

# A metal-only change names the spares that it uses in its patch.
SPARE_PATCHES_cfm_quad ?=
SPARE_PATCHES_cfm_top ?=

define spare_level
scripts/spare_report.py --level $(1) --def $(call final_dir,$(1))/$(1).def --plan flow/$(1)_spares.tsv --lef $(SPARE_LEF) \
  $(addprefix --patch ,$(SPARE_PATCHES_$(1))) $(foreach corner,$(CHECK_CORNERS),--clocks $(corner) $(SPARE_DIR)/$(1)_flops_$(corner).tsv) \
  --tsv $(SPARE_DIR)/$(1).tsv | tee $(SPARE_DIR)/$(1).txt || failed=1
endef

# Nearest clock leaves of each cluster, and the clock of every spare flop, at each corner with its
# parasitics. A failed session leaves no table behind, so the report fails on it too.
define spare_clocks_run
rm -f $(SPARE_DIR)/$(1)_flops_$(2).tsv
DESIGN=$(1) CORNER=$(2) DB=$(call final_dir,$(1))/$(1).odb SPEF=$(call spef,$(1),$(2)) \
  SDC=constraints/$(1)/func.sdc OUT=$(SPARE_DIR)/$(1)_clocks_$(2).tsv FLOPS_OUT=$(SPARE_DIR)/$(1)_flops_$(2).tsv \
  $(CHECK_ENV) $(PNR) scripts/spare_clocks.tcl > $(SPARE_DIR)/$(1)_clocks_$(2).log 2>&1 || { \
  grep -h 'spare_clocks: FAIL' $(SPARE_DIR)/$(1)_clocks_$(2).log | head -n 5; \
  echo "spare-report: the $(2) clock session of $(1) failed, see $(SPARE_DIR)/$(1)_clocks_$(2).log"; failed=1; }
grep -h '^spare_clocks: [^F]' $(SPARE_DIR)/$(1)_clocks_$(2).log || true
endef

spare-report:
	@$(call need,spare-report,$(SPARE_LEF) $(SPARE_PATCHES_cfm_quad) $(SPARE_PATCHES_cfm_top) $(foreach level,cfm_quad cfm_top,$(call final_dir,$(level))/$(level).def \
	  $(call final_dir,$(level))/$(level).odb flow/$(level)_spares.tsv $(foreach corner,$(CHECK_CORNERS),$(or $(call spef,$(level),$(corner)),$(call final_dir,$(level))/$(level).spef))))
	mkdir -p $(SPARE_DIR)
	failed=0
	$(foreach level,cfm_quad cfm_top,$(foreach corner,$(CHECK_CORNERS),$(call spare_clocks_run,$(level),$(corner))
	))
	$(foreach level,cfm_quad cfm_top,$(call spare_level,$(level))
	)
	(( failed == 0 ))
	$(PYTHON_EXE) scripts/spare_picture.py $(call final_dir,cfm_quad)/cfm_quad.def --lef $(SPARE_LEF) --lef $(SRAM_LEF_DIR)/$(SRAM_1P).lef \
	  --macro $(SRAM_1P) --width 600 -o $(SPARE_DIR)/cfm_quad_spares.png
	$(PYTHON_EXE) scripts/spare_picture.py $(call final_dir,cfm_top)/cfm_top.def --lef $(SPARE_LEF) --lef $(SRAM_LEF_DIR)/$(SRAM_2P).lef \
	  --lef build/cfm_quad/views/cfm_quad.lef --macro $(SRAM_2P) --macro cfm_quad --width 1200 -o $(SPARE_DIR)/cfm_top_spares.png

# Power of each level's sign-off run by unit and kind. The top's partition
# copies count with the partition run's figure, as in sign-off.
POWER_BREAKDOWN_DIR := $(CHECKS)/power
POWER_QUAD_RUN ?= build/signoff/$(SIGNOFF_RUN_cfm_quad)
POWER_TOP_RUN ?= build/signoff/$(SIGNOFF_RUN_cfm_top)
POWER_QUAD_LEF ?= build/cfm_quad/views/cfm_quad.lef
POWER_LEFS_cfm_quad = $(CELL_LEF) $(SRAM_LEF_DIR)/$(SRAM_1P).lef
POWER_LEFS_cfm_top = $(CELL_LEF) $(SRAM_LEF_DIR)/$(SRAM_2P).lef $(POWER_QUAD_LEF)
POWER_BLOCKS_cfm_top = --block cfm_quad=$(POWER_QUAD_RUN)/report.json

define power_breakdown_level
scripts/power_breakdown.py $(2)/power/instances.tsv $(2)/report.json $(POWER_BLOCKS_$(1)) \
  --netlist $(2)/layout/final.v $(addprefix --lef ,$(POWER_LEFS_$(1))) \
  --unplaced $(POWER_BREAKDOWN_DIR)/$(1)_unplaced.txt --tsv $(POWER_BREAKDOWN_DIR)/$(1).tsv --rst $(POWER_BREAKDOWN_DIR)/$(1).rst \
  > $(POWER_BREAKDOWN_DIR)/$(1).txt || failed=1
cat $(POWER_BREAKDOWN_DIR)/$(1).txt
endef

.PHONY: power-breakdown

power-breakdown:
	@$(call need,power-breakdown,$(foreach run,$(POWER_QUAD_RUN) $(POWER_TOP_RUN),$(run)/power/instances.tsv $(run)/report.json $(run)/layout/final.v) $(sort $(POWER_LEFS_cfm_quad) $(POWER_LEFS_cfm_top)))
	mkdir -p $(POWER_BREAKDOWN_DIR)
	failed=0
	$(call power_breakdown_level,cfm_quad,$(POWER_QUAD_RUN))
	$(call power_breakdown_level,cfm_top,$(POWER_TOP_RUN))
	(( failed == 0 ))

# Power of a placed or clock-tree database, to judge a change before routing.
# Activity comes from the RTL's run of the bench under a second top that
# dumps the design, with parasitics estimated from placement. The timer runs
# in OpenROAD, as sign-off's power does (see tools/README.rst).
POWER_PLACE_DIR := build/power
POWER_RUN ?= test=workload
POWER_FROM_NS ?=
POWER_TO_NS ?=
POWER_COPY ?= u_quad0
POWER_OUT = $(POWER_PLACE_DIR)/$(subst $(comma),_,$(subst =,_,$(POWER_RUN)))
POWER_VCD = $(POWER_OUT)/sim/dump.vcd
power_stage_def = $(firstword $(wildcard build/$(1)/4_cts/$(1).def build/$(1)/3_place/$(1).def))
POWER_SCOPE_cfm_quad = cfm_tb.dut.$(POWER_COPY)
POWER_SCOPE_cfm_top = cfm_tb.dut
POWER_WINDOW = $(if $(POWER_FROM_NS),--from-ns $(POWER_FROM_NS)) $(if $(POWER_TO_NS),--to-ns $(POWER_TO_NS))
POWER_LEVEL_DIR_cfm_quad = $(POWER_OUT)/cfm_quad$(if $(filter-out u_quad0,$(POWER_COPY)),_$(POWER_COPY))
POWER_LEVEL_DIR_cfm_top = $(POWER_OUT)/cfm_top
POWER_QUAD_ESTIMATE = $(POWER_OUT)/cfm_quad/report.json

$(POWER_VCD): $(RTL) tb/cfm_tb.sv model/cfm_ref_model.sv scripts/power_dump.sv signoff/designs/cfm_top.json
	@$(call need,power-place,$(SIM_MODELS))
	rm -rf $(@D)
	scripts/bench_runs signoff/cfm_top.toml $(@D) $(SIM_MODELS)
	echo scripts/power_dump.sv >> $(@D)/bench.f
	plusargs=$$(awk -F'\t' '$$2 == "$(POWER_RUN)" {print $$3}' $(@D)/runs.tsv)
	[[ -n $$plusargs ]] || { echo "power-place: the bench has no run $(POWER_RUN)"; exit 1; }
	$(call logged,$(call simulate_dump,$(@D)/bench.f,cfm_tb cfm_power_dump,$(SIM_SEED),$$plusargs +dump=$@),$(@D)/run.log)
	grep -qx 'BENCH PASS' $(@D)/run.log || { echo "power-place: the run did not pass, see $(@D)/run.log"; exit 1; }
	grep '^STRETCH' $(@D)/run.log

POWER_QUAD_VIEWS := build/cfm_quad/views/cfm_quad.lef build/cfm_quad/views/cfm_quad_typ.lib
POWER_PLACE_NEEDS_cfm_top = $(POWER_QUAD_ESTIMATE) $(POWER_QUAD_VIEWS)
POWER_PLACE_ENV_cfm_top = QUAD_LEF=$(word 1,$(POWER_QUAD_VIEWS)) QUAD_VIEW=$(word 2,$(POWER_QUAD_VIEWS)) QUAD_REPORT=$(POWER_QUAD_ESTIMATE)
POWER_PLACE_BLOCKS_cfm_top = --block cfm_quad=$(POWER_QUAD_ESTIMATE)

define power_place_level
@$(call need,power-place,$(call power_stage_def,$(1)) $(POWER_PLACE_NEEDS_$(1)))
mkdir -p $(POWER_LEVEL_DIR_$(1))
echo "power-place: $(1) on $(call power_stage_def,$(1)), run $(POWER_RUN) of the RTL"
scripts/vcd_activity.py $(POWER_VCD) --scope $(POWER_SCOPE_$(1)) $(POWER_WINDOW) -o $(POWER_LEVEL_DIR_$(1))/activity.tsv
$(call logged,DESIGN=$(1) DEF=$(call power_stage_def,$(1)) SDC=constraints/$(1)/func.sdc ACTIVITY=$(POWER_LEVEL_DIR_$(1))/activity.tsv OUT=$(POWER_LEVEL_DIR_$(1)) \
  $(POWER_PLACE_ENV_$(1)) $(CHECK_ENV) $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/power_place.tcl,$(POWER_LEVEL_DIR_$(1))/power.log)
grep '^power_place:' $(POWER_LEVEL_DIR_$(1))/power.log
scripts/power_breakdown.py $(POWER_LEVEL_DIR_$(1))/instances.tsv $(POWER_LEVEL_DIR_$(1))/report.json $(POWER_PLACE_BLOCKS_$(1)) \
  --unplaced $(POWER_LEVEL_DIR_$(1))/unplaced.txt --tsv $(POWER_LEVEL_DIR_$(1))/breakdown.tsv | tee $(POWER_LEVEL_DIR_$(1))/breakdown.txt
endef

.PHONY: power-place-quad power-place-top

power-place-quad: $(POWER_VCD)
	$(call power_place_level,cfm_quad)

power-place-top: $(POWER_VCD)
	$(call power_place_level,cfm_top)

# Each check must fail on its bad input in tests/cases, for the reason named.
SELFTEST_DIR := $(CHECKS)/selftest

# The clock cases are made at run time from the routed top, which is too
# large for tests/cases. Its first spare flop is moved to a leaf below slot
# gate (1,3) of the drain arbiter, and the clock pin of the next is opened.
SPARE_CLOCKS_CASE_SOURCE := build/cfm_top/$(FINAL_STAGE_cfm_top)/cfm_top
SPARE_CLOCKS_CASE := $(SELFTEST_DIR)/spare_flop_gated.odb
SPARE_CLOCKS_CASE_FAILURE := is behind clock gate u_drain_arb.g_buffer\[1\].g_slot\[3\].u_gate.u_cell
SPARE_CLOCKS_CASE_OPEN := CLK is unconnected
spare_clocks_case = DB=$(SPARE_CLOCKS_CASE_SOURCE).odb OUT=$(SPARE_CLOCKS_CASE) $(CHECK_ENV) $(PNR) tests/cases/spare_flop_gated.tcl && \
  DESIGN=cfm_top DB=$(SPARE_CLOCKS_CASE) SPEF=$(SPARE_CLOCKS_CASE_SOURCE).spef SDC=constraints/cfm_top/func.sdc \
  OUT=$(SELFTEST_DIR)/spare_clocks.tsv FLOPS_OUT=$(SELFTEST_DIR)/spare_flops.tsv $(CHECK_ENV) $(PNR) scripts/spare_clocks.tcl

# The GDS case is made at run time, because the routed top is too large for tests/cases. A copy of it
# gets one Activ box and is held against the original with only metal and via layers allowed.
METAL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2
GDS_CASE_RELEASE := build/cfm_top/7_eco/cfm_top.gds
GDS_CASE_REVISION := $(GDS_CASE_RELEASE)
GDS_CASE := $(SELFTEST_DIR)/revision_activ.gds
GDS_CASE_FAILURE := FAIL Activ.drawing (1/0, base) differs
activ_copy = $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  layout.top_cell().shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write(sys.argv[2])' $(1) $(2)

define expect_failure
if ( $(2) ) > $(SELFTEST_DIR)/$(1).log 2>&1; then echo "checks-selftest: $(1) passed a bad input"; failed=1;
elif ! grep -q -- '$(3)' $(SELFTEST_DIR)/$(1).log; then echo "checks-selftest: $(1) failed without '$(3)'"; failed=1;
else echo "checks-selftest: $(1) rejected its bad input"; fi
endef

checks-selftest: $(CHECKS)/netlists
	mkdir -p $(SELFTEST_DIR)
	failed=0
	printf '%s\n' $(SELFTEST_DIR)/scan_tb.sv tests/cases/scan_enable_tied.v $(filter %sg13g2_udp.v %sg13g2_stdcell.v,$(SIM_MODELS)) > $(SELFTEST_DIR)/scan.f
	printf '%s\n' rtl/cfm_pkg.sv tests/cases/four_state_no_reset.sv scripts/four_state_tb.sv > $(SELFTEST_DIR)/four_state.f
	$(call expect_failure,scan-sim,scripts/scan_chains.py tests/cases/scan_enable_tied.v scan_case --chains 2 \
	  --table $(SELFTEST_DIR)/scan.tsv --bench $(SELFTEST_DIR)/scan_tb.sv && \
	  $(call simulate,$(SELFTEST_DIR)/scan.f,scan_shift_tb,1,),chain scan_in\[1\] to scan_out\[1\])
	$(call expect_failure,four-state,$(call simulate,$(SELFTEST_DIR)/four_state.f,four_state_tb,1,+period_ns=$(CORE_PERIOD)),up_valid\[0\] is x)
	$(call expect_failure,trunk-report,scripts/trunk_report.py --top tests/cases/trunk_pins_apart.tsv tests/cases/trunk_pins_apart.tsv \
	  --netlists $</cfm_top.v $</cfm_quad.v,slow partition pin spread .*FAIL)
	$(call expect_failure,budget-check,scripts/budget_check.py --detail $(SELFTEST_DIR)/budget.tsv \
	  --corner slow tests/cases/budget_pins_over.tsv tests/cases/budget_budgets.tsv tests/cases/budget_partition_arrivals.tsv \
	  --trunk slow tests/cases/budget_trunk.tsv,FAIL slow cfg: u_quad0/cfg_dev_enable\[0\] delivers 3.400 ns)
	$(call expect_failure,budget-latency,scripts/budget_check.py --detail $(SELFTEST_DIR)/budget_latency.tsv \
	  --corner slow tests/cases/budget_pins_within.tsv tests/cases/budget_budgets.tsv tests/cases/budget_partition_arrivals.tsv \
	  --trunk slow tests/cases/budget_trunk_early.tsv,FAIL slow latency: assumed 2.800 ns. +0.750 ns from the 2.050 ns)
	$(call expect_failure,budget-latency-late,scripts/budget_check.py --detail $(SELFTEST_DIR)/budget_latency_late.tsv \
	  --corner slow tests/cases/budget_pins_within.tsv tests/cases/budget_budgets.tsv tests/cases/budget_partition_arrivals.tsv \
	  --trunk slow tests/cases/budget_trunk_late.tsv,FAIL slow latency: assumed 2.800 ns. +0.150 ns from the 2.650 ns)
	$(call expect_failure,derive-budgets,scripts/derive_budgets.py \
	  --corner slow tests/cases/trunk_pins_apart.tsv tests/cases/derive_pins_no_evt.tsv tests/cases/budget_partition_arrivals.tsv \
	  --corner fast tests/cases/trunk_pins_apart.tsv tests/cases/derive_pins_no_evt.tsv tests/cases/budget_partition_arrivals.tsv \
	  --tcl $(SELFTEST_DIR)/budgets.tcl --toml $(SELFTEST_DIR)/budgets.toml,no evt pin of u_quad0)
	$(call expect_failure,derive-session,scripts/derive_budgets.py \
	  --corner slow tests/cases/trunk_pins_apart.tsv tests/cases/derive_pins_view.tsv tests/cases/budget_partition_arrivals.tsv \
	  --corner fast tests/cases/trunk_pins_apart.tsv tests/cases/derive_pins_view.tsv tests/cases/budget_partition_arrivals.tsv \
	  --tcl $(SELFTEST_DIR)/budgets.tcl --toml $(SELFTEST_DIR)/budgets.toml,clocks u_quad0 at 2.1000 ns. not at the 2.0000 ns)
	$(call expect_failure,flat-timing,SESSION=flat CORNER=slow MODE=func QUAD_NETLIST=tests/cases/scan_enable_tied.v \
	  TOP_NETLIST=tests/cases/scan_enable_tied.v SDC=constraints/cfm_top/func.sdc $(CHECK_ENV) $(PNR) scripts/flat_timing.tcl,is not set)
	$(call expect_failure,targets,scripts/targets.py --outline $(SELFTEST_DIR)/scan.tsv --floorplan-log $(SELFTEST_DIR)/scan.tsv \
	  --trunk-log $(SELFTEST_DIR)/scan.tsv,not read)
	$(call expect_failure,kit-views,{ cat doc/kit_views.rst; echo extra; } > $(SELFTEST_DIR)/kit_views.rst && \
	  scripts/kit_views.py --check $(SELFTEST_DIR)/kit_views.rst,is out of date)
	$(call expect_failure,spare-report,scripts/spare_report.py --level spare_case --def tests/cases/spare_region_no_flop.def \
	  --plan tests/cases/spare_region_no_flop.tsv --lef $(SPARE_LEF) --tsv $(SELFTEST_DIR)/spares.tsv,spare_case FAIL region east: flop missing)
	$(call expect_failure,spare-report-clock,scripts/spare_report.py --level spare_case --def tests/cases/spare_flop_unclocked.def \
	  --plan tests/cases/spare_patch_unused.tsv --lef $(SPARE_LEF) --tsv $(SELFTEST_DIR)/spares_clock.tsv,spare_case FAIL flop clocks: spare_east00_flop_0/CLK is unconnected)
	$(call expect_failure,spare-report-gated,scripts/spare_report.py --level spare_case --def tests/cases/spare_flop_gated.def \
	  --plan tests/cases/spare_patch_unused.tsv --lef $(SPARE_LEF) --clocks slow tests/cases/spare_flop_gated_slow.tsv \
	  --tsv $(SELFTEST_DIR)/spares_gated.tsv,spare_case FAIL flop arrivals: spare_east00_flop_0 is behind clock gate u_gate_east.u_cell at slow)
	$(call expect_failure,spare-report-patch,scripts/spare_report.py --level spare_case --def tests/cases/spare_patch_unused.def \
	  --plan tests/cases/spare_patch_unused.tsv --lef $(SPARE_LEF) --patch tests/cases/spare_patch_unused.patch \
	  --tsv $(SELFTEST_DIR)/spares_patch.tsv,spare_east00_flop_0 is named for eco_flop but found unused)
	$(call expect_failure,gds-layers,$(call activ_copy,$(GDS_CASE_REVISION),$(GDS_CASE)) && \
	  $(PYTHON_EXE) scripts/gds_layers.py $(GDS_CASE_RELEASE) $(GDS_CASE) --top cfm_top --expect-only $(METAL_LAYERS) \
	  --tsv $(SELFTEST_DIR)/gds_layers.tsv,$(GDS_CASE_FAILURE))
	rm -f $(GDS_CASE)
	$(call expect_failure,reset-crossing,DESIGN=reset_case NETLIST=tests/cases/reset_crossing_async.v \
	  SDC=tests/cases/reset_crossing_async.sdc $(CHECK_ENV) $(PNR) scripts/reset_crossing.tcl,FAIL u_flag RESET_B from port rst_cfg_n)
	$(call expect_failure,manifest,printf '%s\t%s\t%s\t%s\t%s\t%s\n' cfm_quad/func.sdc constraints/cfm_quad/func.sdc - - - - \
	  cfm_quad/cfm_quad.lef tests/cases/missing.lef - - - - > $(SELFTEST_DIR)/manifest.tsv && \
	  scripts/manifest.py --list $(SELFTEST_DIR)/manifest.tsv --out $(SELFTEST_DIR)/handoff --revision case,missing cfm_quad/cfm_quad.lef)
	$(call expect_failure,abstract-netlist,scripts/abstract_lef.py $(QUAD_ABSTRACT) tests/cases/abstract_quad_no_scan_en.v \
	  --clocks clk_core --tech $(ABSTRACT_TECH_LEF) -o $(SELFTEST_DIR)/abstract.lef,pin scan_en is in the abstract but not in the netlist)
	$(call expect_failure,abstract-direction,scripts/abstract_lef.py $(QUAD_ABSTRACT) tests/cases/abstract_quad_evt_busy_input.v \
	  --clocks clk_core --tech $(ABSTRACT_TECH_LEF) -o $(SELFTEST_DIR)/abstract.lef,pin evt_busy is OUTPUT in the abstract but input in the netlist)
	$(call expect_failure,abstract-edge,scripts/abstract_lef.py tests/cases/abstract_small_block_pin_inside.lef \
	  tests/cases/abstract_small_block.v --clocks clk --layout tests/cases/abstract_small_block.txt --tech $(ABSTRACT_TECH_LEF) \
	  -o $(SELFTEST_DIR)/abstract.lef,signal pin d_in\[1\] does not touch the die boundary)
	$(call expect_failure,abstract-grid-layer,scripts/abstract_lef.py tests/cases/abstract_small_block.lef \
	  tests/cases/abstract_small_block.v --clocks clk --layout tests/cases/abstract_small_block_signal_on_topmetal2.txt \
	  --tech $(ABSTRACT_TECH_LEF) -o $(SELFTEST_DIR)/abstract.lef,net q has 1 routed wire shape on TopMetal2)
	$(call expect_failure,abstract-covered,scripts/abstract_lef.py tests/cases/abstract_small_block_covered.lef \
	  tests/cases/abstract_small_block.v --clocks clk --tech $(ABSTRACT_TECH_LEF) --keep-obs \
	  -o $(SELFTEST_DIR)/abstract.lef,pin d_in\[0\] is covered by OBS on Metal2)
	$(call expect_failure,abstract-way-in,scripts/abstract_lef.py tests/cases/abstract_small_block_pin_inside.lef \
	  tests/cases/abstract_small_block.v --clocks clk --tech $(ABSTRACT_TECH_LEF) \
	  -o $(SELFTEST_DIR)/abstract.lef,pin d_in\[1\] has no way in on Metal2)
	$(call expect_failure,handoff-sources,$(HANDOFF_CHECK) $(HANDOFF_DIR) @tests/cases/handoff_sdc_sources.args \
	  --out $(SELFTEST_DIR)/handoff_sources,a plain SDC reads no other file)
	$(call expect_failure,handoff-liberty,$(HANDOFF_CHECK) $(HANDOFF_DIR) @tests/cases/handoff_missing_liberty.args \
	  --out $(SELFTEST_DIR)/handoff_liberty,cfm_quad/cfm_quad_fast.lib is missing)
	$(call expect_failure,handoff-mode,$(HANDOFF_CHECK) $(HANDOFF_DIR) @tests/cases/handoff_view_of_other_mode.args \
	  --out $(SELFTEST_DIR)/handoff_mode,scan_clk is not a clock in cfm_top_shift_slow.lib)
	$(call expect_failure,slice-views,grep -v '^ *set_driving_cell' constraints/cfm_top/shift.sdc > $(SELFTEST_DIR)/views_shift.sdc && \
	  MODE=func CORNER=slow CLOCKS='$(SLICE_CLOCKS_func)' DB=$(SPARE_CLOCKS_CASE_SOURCE).odb SPEF=$(SPARE_CLOCKS_CASE_SOURCE).spef \
	  SDC=$(SELFTEST_DIR)/views_shift.sdc OUT=$(SELFTEST_DIR)/slice_view.lib $(CHECK_ENV) $(PNR) scripts/slice_views.tcl,clocks scan_clk in func)
	$(call expect_failure,spare-clocks-gated,$(spare_clocks_case),$(SPARE_CLOCKS_CASE_FAILURE))
	$(call expect_failure,spare-clocks-open,$(spare_clocks_case),$(SPARE_CLOCKS_CASE_OPEN))
	rm -f $(SPARE_CLOCKS_CASE)
	$(call expect_failure,power-breakdown,scripts/power_breakdown.py tests/cases/power_breakdown_short.tsv \
	  tests/cases/power_breakdown_short.json --unplaced $(SELFTEST_DIR)/power_unplaced.txt,FAIL power_mw: instances give 0.768900 mW)
	$(call expect_failure,bound-check,scripts/bound_check.py tests/cases/bound_check_first_grade.sdc,8.333 ns is not the clk_core period of 7.5 ns)
	$(call expect_failure,plain-sdc,scripts/plain_sdc.py --level case --mode func --source tests/cases/handoff_sdc_sources.sdc \
	  --corner slow tests/cases/handoff_sdc_sources.sdc --out $(SELFTEST_DIR)/plain --check,source is no SDC command)
	(( failed == 0 ))

# Each reset and crossing bound of the top against its clock's period, on
# the constraints as the timer resolves them for the synthesized top
BOUND_DIR := $(CHECKS)/bounds

.PHONY: bound-check

bound-check: build/cfm_top/1_synth/cfm_top.v $(QUAD_ABSTRACT) build/cfm_quad/views/cfm_quad_slow.lib
	rm -rf $(BOUND_DIR)
	mkdir -p $(BOUND_DIR)
	$(call logged,NETLIST=$< QUAD_LEF=$(QUAD_ABSTRACT) QUAD_VIEW=build/cfm_quad/views/cfm_quad_slow.lib \
	  SDC=constraints/cfm_top/func.sdc FLOW_SDC=constraints/cfm_top/flow.sdc OUT=$(BOUND_DIR) $(CHECK_ENV) $(PNR) scripts/bound_check.tcl,$(BOUND_DIR)/write.log)
	scripts/bound_check.py $(BOUND_DIR)/func.sdc --flow $(BOUND_DIR)/flow.sdc | tee $(BOUND_DIR)/report.txt

# Registers that another domain samples over the timed clk_cfg and clk_core
# paths, judged on the top's synthesized netlist. The partition is timed
# through its slow view where that is built and is a black box otherwise.
RESET_CROSSING_DIR := $(CHECKS)/reset_crossing
RESET_CROSSING_NETLIST := build/cfm_top/1_synth/cfm_top.v
QUAD_ABSTRACT := build/cfm_quad/views/cfm_quad.lef

.PHONY: reset-crossing

reset-crossing:
	@$(call need,reset-crossing,$(RESET_CROSSING_NETLIST) $(QUAD_ABSTRACT))
	mkdir -p $(RESET_CROSSING_DIR)
	$(call logged,DESIGN=cfm_top NETLIST=$(RESET_CROSSING_NETLIST) SDC=constraints/cfm_top/func.sdc \
	  PARTITION_LEF=$(QUAD_ABSTRACT) PARTITION_VIEW=$(wildcard build/cfm_quad/views/cfm_quad_slow.lib) \
	  $(CHECK_ENV) $(PNR) scripts/reset_crossing.tcl,$(RESET_CROSSING_DIR)/reset_crossing.log)
	grep -E '^reset_crossing: (partition|clk_[a-z]+ to |PASS)' $(RESET_CROSSING_DIR)/reset_crossing.log
