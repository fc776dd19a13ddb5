PROTOCOL_MODELS := message pipeline
PROTOCOL_BUILD := build/protocol
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model model-faults

$(PROTOCOL_BUILD)/%.c: protocol/%.m
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(PROTOCOL_BUILD)/%.bin: $(PROTOCOL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# every fix on: each model must explore its whole state space without an error
model: $(foreach m,$(PROTOCOL_MODELS),$(PROTOCOL_BUILD)/$(m).bin)
	@status=0; \
	for model in $(PROTOCOL_MODELS); do \
	  log=$(PROTOCOL_BUILD)/$$model.log; \
	  timeout $(MODEL_TIMEOUT) $(PROTOCOL_BUILD)/$$model.bin > $$log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "model $$model: pass, $$(grep 'rules fired in' $$log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$model: FAIL (exit $$rc), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# one fix off at a time: each variant must end in a counterexample
model-faults:
	@mkdir -p $(PROTOCOL_BUILD)/faults
	@status=0; \
	for model in $(PROTOCOL_MODELS); do \
	  fixes=$$(sed -n 's/^ *\(FIX_[A-Z0-9_]*\) : true;.*/\1/p' protocol/$$model.m); \
	  if [ -z "$$fixes" ]; then echo "model $$model: no fix constants found"; status=1; fi; \
	  for fix in $$fixes; do \
	    variant=$(PROTOCOL_BUILD)/faults/$$model-$$fix; \
	    sed "s/^\( *$$fix\) : true;/\1 : false;/" protocol/$$model.m > $$variant.m; \
	    if ! rumur -q $(RUMUR_FLAGS) --output $$variant.c $$variant.m \
	       || ! $(MODEL_CC) -o $$variant.bin $$variant.c -lpthread; then \
	      echo "model $$model $$fix off: FAIL (does not build)"; status=1; continue; \
	    fi; \
	    timeout $(MODEL_TIMEOUT) $$variant.bin > $$variant.log 2>&1; \
	    rc=$$?; \
	    found=$$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;q;}' $$variant.log); \
	    if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && [ -n "$$found" ]; then \
	      echo "model $$model $$fix off: counterexample as expected ($$found)"; \
	    else \
	      echo "model $$model $$fix off: FAIL, no counterexample (exit $$rc), see $$variant.log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
