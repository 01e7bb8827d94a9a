# Revision 2 of the top: the released rtl/, model/ and tb/ with the revision's patches, their
# synthesis, and the metal-only change on release 1.2's routed top.

REV2 := build/rev2
REV2_SRC := $(REV2)/src
REV2_SOURCE_PATCHES := eco/rev2/rtl.patch eco/rev2/model.patch eco/rev2/tb.patch
REV2_RTL := $(patsubst %,$(REV2_SRC)/%,$(RTL))
REV2_BENCH := $(REV2_SRC)/model/cfm_ref_model.sv $(REV2_SRC)/tb/cfm_tb.sv
REV2_STAGE := $(TOP)/8_rev2
REV2_PATCH := eco/rev2/cfm_top.patch
REV2_RELEASE := eco/rev2/release.sha256
REV2_CHECKS := build/checks/rev2
REV2_ECO_TCL := eco/rev2/run_eco.tcl eco/rev2/spare_eco.tcl flow/kit.tcl flow/corners.tcl flow/modes.tcl flow/rc.tcl flow/report_stage.tcl

.PHONY: rev2-sources rev2-synth rev2-layout rev2-layers rev2-on-rev1 signoff-rev2 rev2-own-checks bench-rev2

rev2-sources: $(REV2_RTL) $(REV2_BENCH)
rev2-synth: $(REV2)/1_synth/cfm_top.v
rev2-layout: $(REV2_STAGE)/cfm_top.def $(REV2_STAGE)/cfm_top.gds

# patched copies
$(eval $(call stage,$(REV2_SRC),$(RTL) $(wildcard model/*.sv) $(wildcard tb/*.sv) $(REV2_SOURCE_PATCHES),))

$(REV2_RTL) $(REV2_BENCH) &: $(REV2_SRC)/inputs.sha256
	rm -rf $(REV2_SRC)/rtl $(REV2_SRC)/model $(REV2_SRC)/tb
	cp -r rtl model tb $(REV2_SRC)/
	for patch in $(REV2_SOURCE_PATCHES); do patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch; done
	touch $(REV2_RTL) $(REV2_BENCH)

# synthesis of the revised RTL, which the equivalence check holds the revised layout against
$(eval $(call stage,$(REV2)/1_synth,$(REV2_RTL) tools/tools.mk $(SYNTH_SCRIPT) $(LIBERTY_SLOW) $(SYNTH_LEF) $(TOP_SDC_FILES),$(SYNTH_VERSION) $(TOP_RESETS) cfm_quad))

$(REV2)/1_synth/cfm_top.v: $(REV2)/1_synth/inputs.sha256
	rm -rf $(@D)/stages
	printf '%s\n' $(REV2_RTL) > $(@D)/files.f
	$(call logged,$(call synthesize,cfm_top,$(@D),$(TOP_SDC),$(@D)/files.f,$(LIBERTY_SLOW),$(SYNTH_LEF),$(TOP_RESETS),cfm_quad),$(@D)/synth.log)
	head -n 8 $(@D)/counts.txt | paste -sd' '

# The change is made only on the layouts that were released, which the checksums pin.
$(eval $(call stage,$(REV2_STAGE),$(TOP)/7_eco/cfm_top.odb $(TOP)/7_eco/cfm_top.def $(TOP)/7_eco/cfm_top.spef \
  $(TOP_SDC_FILES) constraints/cfm_top/shift.sdc flow/cfm_top.tcl flow/cfm_top_spares.tsv $(REV2_ECO_TCL) $(REV2_PATCH) \
  $(REV2_RELEASE) $(QUAD_VIEWS),$(PNR_VERSION)))

$(REV2_STAGE)/cfm_top.odb $(REV2_STAGE)/cfm_top.def $(REV2_STAGE)/cfm_top.v $(REV2_STAGE)/cfm_top.spef &: $(REV2_STAGE)/inputs.sha256
	sha256sum --check --quiet $(REV2_RELEASE) || { echo "rev2: the base is not release 1.2's layout"; exit 1; }
	$(call logged,STAGE_DIR=$(REV2_STAGE) REVISION_PATCH=$(REV2_PATCH) SDC=$(TOP_SDC) $(FLOW_ENV) $(PNR) eco/rev2/run_eco.tcl,$(REV2_STAGE)/eco.log)
	@cat $(REV2_STAGE)/reports/cfm_top_spare_eco.rpt

$(REV2_STAGE)/cfm_top.gds: $(REV2_STAGE)/cfm_top.def $(QUAD_LAYOUT)/cfm_quad.gds $(QUAD)/views/cfm_quad.lef flow/gds.py
	$(call logged,DESIGN=cfm_top DEF=$< GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  LEFS="$(PLATFORM_LEFS) $(SRAM_LEF_DIR)/$(SRAM_2P).lef $(QUAD)/views/cfm_quad.lef" \
	  GDS_FILES="$(CELL_GDS) $(SRAM_GDS_DIR)/$(SRAM_2P).gds $(QUAD_LAYOUT)/cfm_quad.gds" \
	  $(PYTHON_EXE) flow/gds.py,$(@D)/gds.log)
	@cat $(@D)/gds.log

# The gate patch is generated from release 1.2's netlist and DEF, with the slack of each candidate net.
REV2_PATCH_DIR := $(REV2)/patch

$(REV2_PATCH_DIR)/cfm_top.patch: $(TOP)/7_eco/cfm_top.v $(TOP)/7_eco/cfm_top.def $(TOP)/7_eco/cfm_top.odb $(TOP)/7_eco/cfm_top.spef \
  eco/rev2/patch_gen.py eco/rev2/slacks.tcl $(TOP_SDC_FILES) $(REV2_RELEASE)
	mkdir -p $(@D)
	sha256sum --check --quiet $(REV2_RELEASE) || { echo "rev2: the base is not release 1.2's layout"; exit 1; }
	eco/rev2/patch_gen.py --netlist $(TOP)/7_eco/cfm_top.v --def $(TOP)/7_eco/cfm_top.def --candidates $(@D)/candidates.txt
	$(call logged,CANDIDATES=$(@D)/candidates.txt OUT=$(@D)/slacks.txt SDC=$(TOP_SDC) $(FLOW_ENV) $(PNR) eco/rev2/slacks.tcl,$(@D)/slacks.log)
	eco/rev2/patch_gen.py --netlist $(TOP)/7_eco/cfm_top.v --def $(TOP)/7_eco/cfm_top.def --slacks $(@D)/slacks.txt --out $@

# the committed patch must be the generator's output
.PHONY: rev2-patch rev2-patch-check
rev2-patch: $(REV2_PATCH_DIR)/cfm_top.patch
	cp $< $(REV2_PATCH)

rev2-patch-check: $(REV2_PATCH_DIR)/cfm_top.patch
	cmp $< $(REV2_PATCH) || { echo "rev2-patch-check: $(REV2_PATCH) differs from the generator's output"; exit 1; }
	echo "rev2-patch-check: $(REV2_PATCH) is the generator's output"

# masks to be made again: every layer whose shapes differ from release 1.2's GDS
METAL_MASKS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2

rev2-layers: $(TOP)/7_eco/cfm_top.gds $(REV2_STAGE)/cfm_top.gds
	mkdir -p $(REV2_CHECKS)
	$(PYTHON_EXE) scripts/gds_layers.py $^ --top cfm_top --expect-only $(METAL_MASKS) --tsv $(REV2_CHECKS)/layers.tsv \
	  | tee $(REV2_CHECKS)/layers.txt

# The revised testbench's DROP_STICKY test on the released RTL must fail, and pass on the revised RTL.
REV2_ON_REV1 := $(REV2_CHECKS)/on_rev1
REV2_ON_REV1_RTL := $(RTL)

rev2-on-rev1: $(REV2_RTL) $(REV2_BENCH)
	rm -rf $(REV2_ON_REV1)
	mkdir -p $(REV2_ON_REV1)
	printf '%s\n' $(foreach model,$(SIM_MODELS),'-v $(model)') $(REV2_ON_REV1_RTL) $(REV2_BENCH) > $(REV2_ON_REV1)/rev1.f
	printf '%s\n' $(foreach model,$(SIM_MODELS),'-v $(model)') $(REV2_RTL) $(REV2_BENCH) > $(REV2_ON_REV1)/rev2.f
	if $(call simulate,$(REV2_ON_REV1)/rev1.f,cfm_tb,1,+test=sticky_rw1c +period_ns=8.333) > $(REV2_ON_REV1)/rev1.log 2>&1 \
	    && grep -qx 'BENCH PASS' $(REV2_ON_REV1)/rev1.log; then
	  echo "rev2-on-rev1: sticky_rw1c passed on revision 1"; exit 1
	fi
	grep -m 2 -E 'ERROR|BENCH FAIL' $(REV2_ON_REV1)/rev1.log || { echo "rev2-on-rev1: revision 1 gave no failure line"; exit 1; }
	$(call simulate,$(REV2_ON_REV1)/rev2.f,cfm_tb,1,+test=sticky_rw1c +period_ns=8.333) > $(REV2_ON_REV1)/rev2.log 2>&1
	grep -qx 'BENCH PASS' $(REV2_ON_REV1)/rev2.log && ! grep -q 'BENCH FAIL' $(REV2_ON_REV1)/rev2.log
	echo "rev2-on-rev1: sticky_rw1c fails on revision 1 and passes on revision 2"

# bench, coverage and mutants of the revised RTL and testbench
bench-rev2: $(REV2_RTL) $(REV2_BENCH)
	signoff run signoff/cfm_top_rev2.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/bench_cfm_top_rev2

signoff-rev2: $(REV2_STAGE)/cfm_top.def $(REV2_STAGE)/cfm_top.gds $(REV2)/1_synth/cfm_top.v $(REV2_RTL) $(REV2_BENCH) \
  $(call FINAL,cfm_quad) $(QUAD_VIEWS) $(TOP)/7_eco/cfm_top.def
	signoff run signoff/cfm_top_rev2.toml -j $(SIGNOFF_JOBS) --record

# the own checks of the revised top, with the unchanged partition
REV2_OWN_CHECKS := scan-sim four-state trunk-report flat-timing spare-report

rev2-own-checks: $(REV2_STAGE)/cfm_top.def $(REV2_RTL)
	$(MAKE) --no-print-directory $(REV2_OWN_CHECKS) CHECKS=$(REV2_CHECKS) TOP_FINAL_STAGE=8_rev2 \
	  SIGNOFF_RUN_cfm_top=cfm_top_rev2 FOUR_STATE_RTL='$(REV2_RTL)' SPARE_PATCHES_cfm_top=$(REV2_PATCH)
