MODEL_BUILD   ?= build/model
MODEL_NAMES   := record_path alloc_pipeline
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# fault switches and expected errors
record_path_fault_switch    := EARLY_NOTICE
record_path_fault_error     := ring entry read before it was written
alloc_pipeline_fault_switch := SHORT_RESERVE
alloc_pipeline_fault_error  := record dropped: skid buffer full under the hold protocol

.PHONY: model model-fault
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%_fault.m

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name failed (exit $$status), see $(MODEL_BUILD)/$$name.log" >&2; \
	    grep -A2 "error trace for" $(MODEL_BUILD)/$$name.log >&2; \
	    exit 1; \
	  fi; \
	  grep "states," $(MODEL_BUILD)/$$name.log; \
	done

model-fault: $(addprefix $(MODEL_BUILD)/,$(addsuffix _fault,$(MODEL_NAMES)))
	@for name in $(MODEL_NAMES); do \
	  echo "model-fault: checking $${name}_fault"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$${name}_fault > $(MODEL_BUILD)/$${name}_fault.log 2>&1 || status=$$?; \
	  case $$name in \
	    record_path) expect="$(record_path_fault_error)" ;; \
	    alloc_pipeline) expect="$(alloc_pipeline_fault_error)" ;; \
	  esac; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF "$$expect" $(MODEL_BUILD)/$${name}_fault.log; then \
	    echo "model-fault: $${name}_fault did not report \"$$expect\" (exit $$status), see $(MODEL_BUILD)/$${name}_fault.log" >&2; \
	    exit 1; \
	  fi; \
	  echo "model-fault: $${name}_fault reports \"$$expect\""; \
	done

$(MODEL_BUILD)/%_fault.m: model/%.m | $(MODEL_BUILD)
	sed 's/^\(  $($*_fault_switch) *:\) false;/\1 true;/' $< > $@
	grep -q '^  $($*_fault_switch) *: true;' $@ || { echo "model-fault: no $($*_fault_switch) switch in $<" >&2; rm -f $@; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%_fault.c: $(MODEL_BUILD)/%_fault.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD):
	mkdir -p $@
