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
include tools/eco2.mk
include flow/views.mk
include flow/godavari_125.mk
include flow/godavari_lp.mk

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
	for step in function trunk-reset trunk-reset-bad synth sdc-check placed-def check-placed equivalence-placed early check-floorplan check-floorplan-bad check-placed-bad \
	  eco-src eco2-src g125-bench g125-trunk-reset g125-mdio-assertion-bad g125-sdc-check g125-place g125-equivalence-placed g125-early \
	  lp-bench lp-trunk-reset lp-sdc-check lp-place lp-equivalence-placed lp-early; do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "ci: $$step passed"; \
	  else failed=$$((failed+1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full sign-off of the five levels from a clean checkout, outside CI. The frozen
# layout, the 125 MHz grade's layout and the low-power revision's layout go to
# GDS two at a time first. The frozen sign-off then runs beside the later
# layouts: the late change, and the swap hold with the late change, each as an
# ECO on the frozen routed database. The sign-offs of the two ECO
# levels, the grade and the revision follow as job slots free up, and the
# project's own checks of every level close the run. Each sign-off writes its
# log beside its folder.
# Two sign-offs side by side peaked at about 42 GB (run 10), so only one runs at a
# time where less memory is available when the sign-offs start.
SIGNOFF_ECO_CONFIG := signoff/godavari_eco.toml
SIGNOFF_ECO2_CONFIG := signoff/godavari_eco2.toml
SIGNOFF_SIDE_BY_SIDE_GB ?= 44
.PHONY: frozen-layout
frozen-layout:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) placed-def
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) finish
	$(MAKE) layout-picture

signoff:
	@echo "signoff: layouts started at $$(date -u +%H:%M)"
	$(MAKE) -j2 frozen-layout g125-layout lp-layout
	@echo "signoff: layouts ended at $$(date -u +%H:%M)"
	status=0; available=$$(awk '/MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo); \
	if [ $$available -ge $(SIGNOFF_SIDE_BY_SIDE_GB) ]; then jobs=2; else jobs=1; fi; \
	echo "signoff: $$available GB of memory available, $$jobs job(s) at a time"; \
	$(MAKE) -k -j$$jobs signoff-frozen signoff-eco signoff-eco2 signoff-125 signoff-lp || status=1; \
	echo "signoff: project checks started at $$(date -u +%H:%M)"; \
	$(MAKE) project-checks || status=1; \
	$(MAKE) project-checks-125 || status=1; \
	$(MAKE) project-checks-lp || status=1; \
	echo "signoff: ended at $$(date -u +%H:%M)"; \
	exit $$status

.PHONY: signoff-frozen signoff-eco signoff-eco2 later-layouts
SIGNOFF_RUN = mkdir -p $(SIGNOFF_OUT); echo "$(2): sign-off started at $$(date -u +%H:%M), log in $(SIGNOFF_OUT)/$(2).log"; \
  signoff run $(1) --record --out $(SIGNOFF_OUT)/$(2) > $(SIGNOFF_OUT)/$(2).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(SIGNOFF_OUT)/$(2).log; \
  echo "$(2): sign-off exit $$status at $$(date -u +%H:%M)"; exit $$status

signoff-frozen:
	@$(call SIGNOFF_RUN,$(SIGNOFF_CONFIG),godavari)

# Both ECOs start from the frozen final database, one after the other
later-layouts:
	$(MAKE) -j1 eco-layout eco-picture eco2-synth eco2-layout eco2-picture

signoff-eco: later-layouts
	@$(call SIGNOFF_RUN,$(SIGNOFF_ECO_CONFIG),godavari_eco)

signoff-eco2: later-layouts
	@$(call SIGNOFF_RUN,$(SIGNOFF_ECO2_CONFIG),godavari_eco2)

clean:
	rm -rf build/*
