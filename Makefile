SHELL := /bin/bash
.DEFAULT_GOAL := help
export PYTHON_EXE ?= python3

SIGNOFF_JOBS ?= 8

help:
	@echo "make ci        checks run on every landing (README)"
	@echo "make model     Murphi models of the IFT and the slice pipeline"
	@echo "make signoff   every level to GDS, then the sign-off command and the project's own checks"

# FUNCTION AT BOTH LEVELS
ci-function:
	signoff run signoff/ska_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_slice
	signoff run signoff/ska_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top

ci: ci-function ci-flow ci-early ci-floorplan

-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk

.PHONY: help ci ci-function
