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

.PHONY: help test bench mutants early-top

SIGNOFF_CORES ?= 8

bench:
	signoff run signoff/afu_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ci_bench

mutants:
	signoff run signoff/afu_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/ci_mutants

early-top: top-synth
	signoff run signoff/afu_top.toml -j $(SIGNOFF_CORES) --early build/afu_top/synth.v --out build/signoff/ci_early_top

# landing checks
test: bench mutants slice-ci early-top
