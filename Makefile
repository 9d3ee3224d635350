SHELL := /bin/bash
.DEFAULT_GOAL := help
export PYTHON_EXE ?= python3

SIGNOFF_JOBS ?= 8

help:
	@echo "make ci            checks run on every landing"
	@echo "make model         Murphi models of the IFT messages and the slice pipeline"
	@echo "make slice-place   the slice through detailed placement"
	@echo "make top-place     the top through detailed placement"
	@echo "make checks        the project's own checks (four-state, scan shift, flat timing)"

# FUNCTION AT BOTH LEVELS
ci-function:
	signoff run signoff/ska_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_slice
	signoff run signoff/ska_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top

ci: ci-function ci-flow ci-floorplan ci-early

-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk

.PHONY: help ci ci-function
