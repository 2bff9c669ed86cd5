# MURPHI MODEL CHECKS

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck

MODEL_CHECKERS := messages pipeline pipeline_queue1 pipeline_ids3

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_CHECKERS))
	@for checker in $^; do \
	  echo "running $$checker"; \
	  timeout $(MODEL_TIMEOUT) $$checker > $$checker.log 2>&1; \
	  status=$$?; \
	  grep -E 'No error found|error\(s\) found|states,' $$checker.log; \
	  if [ $$status -ne 0 ]; then \
	    tail -n 80 $$checker.log; \
	    echo "$$checker failed with status $$status (124 is the $(MODEL_TIMEOUT) s limit)"; \
	    exit 1; \
	  fi; \
	done

# Pipeline sizes beside the one in the source: one hit-queue entry, so that
# credits run out, and three IDs with one invalidation, so that the L2 has a
# beat to send after l2_fill_ready falls.
$(MODEL_BUILD)/pipeline_queue1.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 1;/' $< > $@
	grep -q '^  QUEUE_DEPTH: 1;' $@

$(MODEL_BUILD)/pipeline_ids3.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  ID_COUNT: 2;/  ID_COUNT: 3;/' -e 's/^  INVALIDATION_BUDGET: 2;/  INVALIDATION_BUDGET: 1;/' $< > $@
	grep -q '^  ID_COUNT: 3;' $@
	grep -q '^  INVALIDATION_BUDGET: 1;' $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
