SHELL := /bin/bash
.DEFAULT_GOAL := help
export PYTHON_EXE ?= python3

SIGNOFF_JOBS ?= 8

help:
	@echo "make ci            checks run on every landing"
	@echo "make model         Murphi models of the IFT messages and the slice pipeline"
	@echo "make slice-place   the slice through detailed placement"
	@echo "make top-place     the top through detailed placement"
	@echo "make signoff       both levels to GDS, sign-off at each and the project's checks"
	@echo "make checks        the project's own checks (four-state, scan shift, flat timing)"

# FUNCTION AT BOTH LEVELS
ci-function: ci-function-slice ci-function-top
ci-function-slice:
	signoff run signoff/ska_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_slice
ci-function-top:
	signoff run signoff/ska_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top

# CI runs the function checks of both levels and the flow's checks side by
# side, five jobs each. The checks of the flow stop at placement, so the top
# takes the views of the placed slice there.
ci:
	$(MAKE) --no-print-directory -j3 ci-function-slice ci-function-top ci-layout SIGNOFF_JOBS=5
ci-layout:
	$(MAKE) --no-print-directory ci-flow ci-floorplan ci-early check-view-stops-fails FLOW_SLICE_VIEW_FROM=3_2_detail

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, the command at each level and the
# project's own checks on the routed netlists. A failing step does not stop
# the later ones; the target fails at the end if any did.
SIGNOFF_STEPS := signoff-slice signoff-top signoff-checks
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff-slice: slice-gds slice-abstract
	signoff run signoff/ska_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: top-gds
	signoff run signoff/ska_top.toml -j $(SIGNOFF_JOBS)

signoff-checks: slice-gds top-gds
	$(MAKE) --no-print-directory checks CHECKS_VIEWS=final \
	  CHECKS_SLICE_ODB=build/ska_slice/6_1_final.odb CHECKS_TOP_ODB=build/ska_top/6_1_final.odb

-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk

.PHONY: help ci ci-function ci-function-slice ci-function-top ci-layout signoff $(SIGNOFF_STEPS)
