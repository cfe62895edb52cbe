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

.PHONY: help test bench mutants

SIGNOFF_CORES ?= 8

bench:
	signoff run signoff/afu_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ci_bench
	signoff run signoff/afu_slice.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/ci_slice_bench

mutants:
	signoff run signoff/afu_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/ci_mutants
	signoff run signoff/afu_slice.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/ci_slice_mutants

# landing checks
test: bench mutants slice-ci top-early-synth
