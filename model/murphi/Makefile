BUILD ?= ../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off
CFLAGS = -O2 -mcx16

MODELS = coalesce_protocol pipeline
BUGS_coalesce_protocol = BUG_NO_RESYNC_MARK BUG_CLEAR_MARK_AT_CLOSE BUG_TEMPLATE_AT_DECISION BUG_NO_STALE_CHECK
BUGS_pipeline = BUG_SAME_SLOT_APPEND BUG_NO_BYPASS BUG_ROW1_PRIORITY

.PHONY: all broken clean $(MODELS:%=run-%)
.SECONDARY:

all: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run that times out fails like a run that finds an error
$(MODELS:%=run-%): run-%: $(BUILD)/%
	timeout $(TIME_LIMIT) nice $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -A 2 'State Space Explored' $(BUILD)/$*.log

# every broken variant must fail with an error trace, not a time-out
broken: | $(BUILD)
	@set -e; for model in $(MODELS); do \
	  bugs="$(BUGS_coalesce_protocol)"; \
	  [ $$model = pipeline ] && bugs="$(BUGS_pipeline)"; \
	  for bug in $$bugs; do \
	    name=$(BUILD)/$${model}_$$bug; \
	    grep -q "^  $$bug : false;" $$model.m; \
	    sed "s/^  $$bug : false;/  $$bug : true;/" $$model.m > $$name.m; \
	    $(RUMUR) $(RUMUR_FLAGS) --output $$name.c $$name.m; \
	    $(CC) $(CFLAGS) -o $$name $$name.c -lpthread; \
	    status=0; timeout $(TIME_LIMIT) nice $$name > $$name.log 2>&1 || status=$$?; \
	    if [ $$status -eq 1 ] && grep -q 'error trace' $$name.log; then \
	      echo "$$model $$bug: fails as expected: $$(grep -A 2 'error trace for' $$name.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	    else \
	      echo "$$model $$bug: no counterexample (exit $$status)"; exit 1; \
	    fi; \
	  done; \
	done

clean:
	rm -rf $(BUILD)
