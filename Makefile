SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp

help:
	@echo "make test      checks that run on every landing (CI)"
	@echo "make model     Murphi models of the miss protocol (outside CI)"
	@echo "make formal    proofs of the allocator against its reference copy (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

-include flow/flow.mk
-include flow/top.mk
-include model/murphi/model.mk
-include flow/checks.mk
-include flow/allocator/allocator.mk
-include formal/formal.mk
-include flow/handoff.mk
-include flow/eco.mk

.PHONY: help test bench-runs bench mutants signoff

# the run lists of both levels and revisions come from designs/bench_runs.py
bench-runs:
	python3 designs/bench_runs.py --check

SIGNOFF_CORES ?= 8

bench:
	signoff run signoff/afu_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/ci_bench
	signoff run signoff/afu_slice.toml -j $(SIGNOFF_CORES) --only design,bench,coverage --out build/signoff/ci_slice_bench

mutants:
	signoff run signoff/afu_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/ci_mutants
	signoff run signoff/afu_slice.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/ci_slice_mutants

# every level from synthesis to GDS and its sign-off, the slice first, then the project's own checks
# on the final databases, then the slice's ECO revision on the slice's final database; a failing
# sign-off stops nothing after it, and fails the target at the end
signoff:
	$(MAKE) slice-views
	status=0; \
	$(MAKE) slice-signoff || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) checks CHECKS_SLICE_DB=build/afu_slice/final.odb CHECKS_TOP_DB=build/afu_top/final.odb \
		FLAT_SLICE_SPEF=$(abspath build/afu_slice/final.spef) FLAT_TOP_SPEF=$(abspath build/afu_top/final.spef) || status=1; \
	$(MAKE) eco-slice-signoff eco-slice-checks || status=1; \
	exit $$status

# landing checks
test: bench-runs bench mutants slice-ci top-early-synth
