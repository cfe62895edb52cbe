SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp

help:
	@echo "make test      checks that run on every landing (CI)"
	@echo "make model     Murphi models of the miss protocol (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

-include flow/flow.mk
-include flow/top.mk
-include model/murphi/model.mk
-include flow/checks.mk

.PHONY: help test bench mutants signoff top-signoff

SIGNOFF_CORES ?= 8

bench:
	signoff run signoff/afu_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ci_bench
	signoff run signoff/afu_slice.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/ci_slice_bench

mutants:
	signoff run signoff/afu_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/ci_mutants
	signoff run signoff/afu_slice.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/ci_slice_mutants

# every level from synthesis to GDS and its sign-off, the slice first, then the project's own checks
# on the final databases
signoff: slice-signoff slice-views top-signoff
	$(MAKE) checks CHECKS_SLICE_DB=build/afu_slice/final.odb CHECKS_TOP_DB=build/afu_top/final.odb

# the top's flow ends at its routing stage for now, so this stops with that message
top-signoff: $(TOP_BUILD)/route.odb
	@echo "the top has no fill, GDS or final stage yet" >&2; exit 1

# landing checks
test: bench mutants slice-ci top-early-synth
