MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_RUNS := miss_messages slice_pipeline slice_pipeline_stuck

# the stuck run lets cluster 1 hold rsp_ready low for good and hold two quads
# in the slice, so that its replay queue can block while its list is not empty
MODEL_STUCK_EDITS := \
	-e 's/^  STUCK: CLUSTERS;/  STUCK: 1;/' \
	-e 's/^  KEYS: 3;/  KEYS: 1;/' \
	-e 's/^  CAP_LAST: 1;/  CAP_LAST: 2;/' \
	-e 's/^  ENTRIES: 2;/  ENTRIES: 3;/' \
	-e 's/^  WORDS: 2;/  WORDS: 3;/' \
	-e 's/^  ANY_WAY: true;/  ANY_WAY: false;/'

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%)
	@failed=""; \
	for run in $(MODEL_RUNS); do \
	  start=$$(date +%s); \
	  timeout 300 $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1 || failed="$$failed $$run"; \
	  echo "$$run: $$(grep -A2 '^Status' $(MODEL_BUILD)/$$run.log | tail -1 | tr -d '\t'), $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$run.log | tr -d '\t'), $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "model failed:$$failed (logs in $(MODEL_BUILD))"; exit 1; fi

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/slice_pipeline_stuck.m: $(MODEL_SOURCE)/slice_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(MODEL_STUCK_EDITS) $< > $@
	test $$(grep -c -E '^  (STUCK: 1|KEYS: 1|CAP_LAST: 2|ENTRIES: 3|WORDS: 3|ANY_WAY: false);' $@) -eq 6

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads 4 --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
