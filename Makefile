# Godavari-BRC

SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_CONFIG := signoff/godavari.toml
SIGNOFF_OUT := build/signoff

include tools/synth.mk
include tools/flow.mk
include tools/backend.mk
include flow/checks.mk
include flow/project_checks.mk
include flow/eco.mk
include tools/eco.mk
include flow/views.mk

.PHONY: ci function units early placed-def model signoff clean

# Function checks of the sign-off: lock, design, bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Unit testbenches
units:
	tests/unit/run_units.sh

# Constraints and limits on the placed layout
early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# Placed layout as DEF for the open tools
placed-def: place
	$(MAKE) flow-def

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Every check that CI runs, with a closing count
ci:
	@passed=0; failed=0; \
	for step in function synth sdc-check placed-def check-placed equivalence-placed early check-floorplan check-floorplan-bad check-placed-bad; do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "ci: $$step passed"; \
	  else failed=$$((failed+1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full sign-off from a clean checkout, outside CI: the frozen layout to GDS and
# its sign-off with its record, the late change as an ECO on that layout and its
# sign-off, and the project's own checks
SIGNOFF_ECO_CONFIG := signoff/godavari_eco.toml
signoff:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) placed-def
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) finish
	$(MAKE) layout-picture
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/godavari || status=1; \
	$(MAKE) eco-layout eco-picture || status=1; \
	signoff run $(SIGNOFF_ECO_CONFIG) --record --out $(SIGNOFF_OUT)/godavari_eco || status=1; \
	$(MAKE) project-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
