# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synthesize,TOP,OUT_DIR,SDC,FILE_LIST,LIBERTY,LEF,RESETS,BLACK_BOXES)
# The SDC may also source files from SDC_HELPER_DIR.
synthesize = $(SYNTH) --run-record $(2)/run.json $(SYNTH_SCRIPT) \
  top $(1) out $(2) sdc $(3) sdc_dir $(SDC_HELPER_DIR) files $(4) libs "$(5)" lef "$(6)" \
  resets "$(7)" $(if $(8),blackbox "$(8)")

# $(call reference,TOP,OUT_FILE,LIBERTY,REMOVED_PORTS,SOURCES)
reference = $(SYNTH) ref --threads 4 --top $(1) $(addprefix --lib ,$(3)) \
  $(addprefix --remove-port ,$(4)) --findings $(2).findings -o $(2) $(5)

# place and route
PNR := laypnr -no_init -no_splash -exit -threads 4
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# simulation
SIM := poppy sim --threads 4
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
# The kit's SRAM models carry timing checks that zero-delay runs would trip.
simulate = $(SIM) -nospecify -f $(1) --top $(2) --seed $(3) $(4)

# $(call simulate_dump,FILE_LIST,TOPS,SEED,PLUSARGS)
# The dump of a power run holds unpacked arrays too, whose registers the
# netlist keeps under their element names.
simulate_dump = $(SIM) -nospecify -f $(1) $(addprefix --top ,$(2)) --seed $(3) +vcd_arrays $(4)

# equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_TEMPLATE := tools/equiv.yaml.in
EQUIV_BUDGET_S := 1200

# $(call equiv_job,TOP,LIBERTY,CLOCKS,OUT_FILE)
# Several clocks turn the control rule off, as the checker cannot judge
# pulses across unrelated clocks.
equiv_job = sed -e "s|@TOP@|$(1)|g" \
  -e "s|@LIBERTY@|$(call yaml_list,$(2))|" \
  -e "s|@CLOCKS@|$(call yaml_list,$(3))|" \
  -e "s|@CONTROL_RULE@|$(if $(word 2,$(3)),off,on)|" \
  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
  $(EQUIV_TEMPLATE) > $(4)

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# $(call equivalence,REAL_DIR)
# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real path with its inputs one folder below.
equivalence = cd $(1) && $(EQUIV) --config job.yaml

TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)

# clock tree builder: skew bound, which the router's tree builder otherwise
# trades for slack
PNR_CTS_OPTIONS := -max_skew 0.15
