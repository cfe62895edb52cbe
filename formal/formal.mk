FORMAL_CPUS ?= 0
FORMAL_BUILD := build/formal
FORMAL_ALLOCATOR_STAGES := offered won order load swap kept onehot taken outputs

.PHONY: formal formal-allocator

formal: formal-allocator

# the allocator against its reference copy, one internal point per stage (formal/allocator/afu_top.sv)
formal-allocator:
	@mkdir -p $(FORMAL_BUILD)
	@failed=""; \
	for stage in $(FORMAL_ALLOCATOR_STAGES); do \
	  start=$$(date +%s); \
	  (cd formal/allocator && taskset -c $(FORMAL_CPUS) timeout 1800 sby -f allocator.sby --prefix $(abspath $(FORMAL_BUILD))/allocator $$stage) \
	    > $(FORMAL_BUILD)/allocator_$$stage.log 2>&1 || failed="$$failed $$stage"; \
	  echo "$$stage: $$(grep -o 'DONE.*' $(FORMAL_BUILD)/allocator_$$stage.log | tail -n 1), $$(grep -o 'successful proof by k-induction' $(FORMAL_BUILD)/allocator_$$stage.log | head -n 1), $$(( $$(date +%s) - start )) s"; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
