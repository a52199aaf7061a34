# Hand-off views of the final layout

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Layout and output
VIEWS_LAYOUT ?= $(VIEWS_ROOT)/build/flow/results
VIEWS_NAME ?= godavari
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views/$(VIEWS_NAME)
VIEWS_WORK = $(VIEWS_OUT)/work

# Take each file from its place in the flow's results, else the one file of
# its kind in the layout folder
views_find = $(or $(wildcard $(VIEWS_LAYOUT)/$(1)),$(wildcard $(VIEWS_LAYOUT)/*.$(2)))
VIEWS_ODB ?= $(call views_find,ihp-sg13g2/godavari/base/6_final.odb,odb)
VIEWS_DEF ?= $(call views_find,final/godavari_chip.def,def)
VIEWS_GDS ?= $(call views_find,final/godavari_chip.gds,gds)
VIEWS_SDC ?= $(call views_find,ihp-sg13g2/godavari/base/6_final.sdc,sdc)

# Modes and corners
VIEWS_SDC_DIR ?= $(VIEWS_ROOT)/sdc
VIEWS_MODES = func shift bist
VIEWS_CORNERS = slow typical fast
VIEWS_MODEL_SDC = $(abspath $(VIEWS_WORK))/func_model.sdc

# Read the slow and fast libraries from the layout settings
VIEWS_SETTING = $(shell MAKEFLAGS= MFLAGS= $(MAKE) -s --no-print-directory -f $(VIEWS_ROOT)/flow/config.mk \
  --eval 'views-setting: ; @echo $$($(1))' views-setting \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DESIGN_DIR=$(VIEWS_ROOT)/flow)
VIEWS_LIBS_slow = $(call VIEWS_SETTING,SLOW_LIB_FILES)
VIEWS_LIBS_fast = $(call VIEWS_SETTING,FAST_LIB_FILES)
VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_LIBS_typical = $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(VIEWS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# Extraction rules
VIEWS_RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_RC_MODELS = $(shell grep -c '^DensityModel' $(VIEWS_RC_RULES))

# Read-back check
VIEWS_CHECK = python3 $(VIEWS_ROOT)/scripts/check_views.py --name $(VIEWS_NAME) \
  --def $(VIEWS_DEF) --layout-sdc $(VIEWS_SDC) \
  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --bond-pad bondpad_70x70 \
  $(foreach corner,$(VIEWS_CORNERS),$(foreach lib,$(VIEWS_LIBS_$(corner)),--liberty $(corner)=$(lib)))

VIEWS_STEPS = views-inputs views-gds views-layout views-modes views-model-sdc \
  $(addprefix views-corner-,$(VIEWS_CORNERS)) views-check views-readme

.PHONY: views views-one views-inputs views-gds views-model-sdc views-check views-check-bad views-readme

# Views of the frozen chip, of the chip after the late change, of the chip
# with the swap hold and of the 125 MHz grade
VIEWS_ECO_RESULTS = $(VIEWS_ROOT)/build/flow/results/ihp-sg13g2/godavari/eco
VIEWS_ECO_FINAL = $(VIEWS_ROOT)/build/flow/results/final_eco
VIEWS_ECO2_RESULTS = $(VIEWS_ROOT)/build/flow/results/ihp-sg13g2/godavari/eco2
VIEWS_ECO2_FINAL = $(VIEWS_ROOT)/build/flow/results/final_eco2
VIEWS_125_RESULTS = $(VIEWS_ROOT)/build/godavari_125/flow/results/ihp-sg13g2/godavari/base
VIEWS_125_FINAL = $(VIEWS_ROOT)/build/godavari_125/flow/results/final
.PHONY: views-eco2 views-125
views:
	$(MAKE) views-one
	$(MAKE) views-one VIEWS_NAME=godavari_eco VIEWS_ODB=$(VIEWS_ECO_RESULTS)/6_final.odb \
	  VIEWS_SDC=$(VIEWS_ECO_RESULTS)/6_1_fill.sdc VIEWS_DEF=$(VIEWS_ECO_FINAL)/godavari_chip.def \
	  VIEWS_GDS=$(VIEWS_ECO_FINAL)/godavari_chip.gds
	$(MAKE) views-eco2
	$(MAKE) views-125

# The 125 MHz grade, with its own constraints in each mode
views-125:
	$(MAKE) views-one VIEWS_NAME=godavari_125 VIEWS_ODB=$(VIEWS_125_RESULTS)/6_final.odb \
	  VIEWS_SDC=$(VIEWS_125_RESULTS)/6_final.sdc VIEWS_DEF=$(VIEWS_125_FINAL)/godavari_chip.def \
	  VIEWS_GDS=$(VIEWS_125_FINAL)/godavari_chip.gds VIEWS_SDC_DIR=$(VIEWS_ROOT)/sdc/godavari_125

views-eco2:
	$(MAKE) views-one VIEWS_NAME=godavari_eco2 VIEWS_ODB=$(VIEWS_ECO2_RESULTS)/6_final.odb \
	  VIEWS_SDC=$(VIEWS_ECO2_RESULTS)/6_1_fill.sdc VIEWS_DEF=$(VIEWS_ECO2_FINAL)/godavari_chip.def \
	  VIEWS_GDS=$(VIEWS_ECO2_FINAL)/godavari_chip.gds

views-one:
	@start=$$(date +%s); \
	for step in $(VIEWS_STEPS); do \
	  echo "views: step $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "views: FAIL at $$step"; exit 1; }; \
	done; \
	echo "views: $(VIEWS_OUT) built in $$(( $$(date +%s) - start )) s"

# Check the layout files and clear the old views
views-inputs:
	@for kind in ODB:"$(VIEWS_ODB)" DEF:"$(VIEWS_DEF)" GDS:"$(VIEWS_GDS)" SDC:"$(VIEWS_SDC)"; do \
	  files=$${kind#*:}; set -- $$files; \
	  if [ $$# -ne 1 ] || [ ! -f "$$1" ]; then \
	    echo "views: FAIL, VIEWS_$${kind%%:*} names $$# files ($$files) in $(VIEWS_LAYOUT): give exactly one"; exit 1; fi; \
	  echo "views: VIEWS_$${kind%%:*} = $$1"; \
	done
	@$(foreach corner,$(VIEWS_CORNERS),[ -n "$(strip $(VIEWS_LIBS_$(corner)))" ] && ls $(VIEWS_LIBS_$(corner)) > /dev/null || \
	  { echo "views: FAIL, the $(corner) corner's libraries are missing"; exit 1; };)
	@ls $(VIEWS_RC_RULES) > /dev/null || { echo "views: FAIL, no extraction rules"; exit 1; }
	@rm -rf $(VIEWS_WORK) $(VIEWS_OUT)/README.txt $(VIEWS_OUT)/$(VIEWS_NAME).* $(VIEWS_OUT)/$(VIEWS_NAME)_*
	@mkdir -p $(VIEWS_WORK)
	@echo "views: $(VIEWS_NAME) into $(VIEWS_OUT) from commit $$(git -C $(VIEWS_ROOT) rev-parse HEAD)"

views-gds:
	@cp $(VIEWS_GDS) $(VIEWS_OUT)/$(VIEWS_NAME).gds
	@echo "views: copied $(VIEWS_GDS) to $(VIEWS_NAME).gds"

# Drop the driving cells from the functional mode for the timing models
# A driving cell on a port would be counted into every arc that starts there.
views-model-sdc:
	@grep -v '^set_driving_cell' $(VIEWS_OUT)/$(VIEWS_NAME)_func.sdc > $(VIEWS_MODEL_SDC)
	@echo "views: func_model.sdc without the $$(grep -c '^set_driving_cell' $(VIEWS_OUT)/$(VIEWS_NAME)_func.sdc) set_driving_cell lines"
	@if [ "$(VIEWS_RC_MODELS)" = 1 ]; then \
	  echo "views: NOTE $(notdir $(VIEWS_RC_RULES)) holds one process corner, so the SPEF files of all corners carry the same RC"; \
	else echo "views: NOTE $(notdir $(VIEWS_RC_RULES)) holds $(VIEWS_RC_MODELS) process corners, and every corner is extracted with the first"; fi

views-check:
	@start=$$(date +%s); $(VIEWS_CHECK) --views $(VIEWS_OUT) --out $(VIEWS_WORK)/check; status=$$?; \
	  echo "views: check exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# Expect a truncated LEF and a LEF without the mdio pin to fail
VIEWS_BAD = $(VIEWS_WORK)/bad
views-check-bad:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/truncated $(VIEWS_BAD)/no_mdio
	@echo "views-check-bad: the LEF check on a truncated $(VIEWS_NAME).lef, which must fail"
	@head -n $$(( $$(wc -l < $(VIEWS_OUT)/$(VIEWS_NAME).lef) / 2 )) $(VIEWS_OUT)/$(VIEWS_NAME).lef > $(VIEWS_BAD)/truncated/$(VIEWS_NAME).lef
	@ln -s $(abspath $(VIEWS_OUT))/$(VIEWS_NAME).v $(abspath $(VIEWS_OUT))/$(VIEWS_NAME)_pg.v $(VIEWS_BAD)/truncated/
	@if $(VIEWS_CHECK) --views $(VIEWS_BAD)/truncated --only lef --out $(VIEWS_BAD)/truncated > $(VIEWS_BAD)/truncated.log 2>&1; then \
	  cat $(VIEWS_BAD)/truncated.log; echo "views-check-bad: FAIL, the check passed a truncated LEF"; exit 1; fi
	@grep -E 'FAIL lef: the LEF did not read' $(VIEWS_BAD)/truncated.log || \
	  { tail -20 $(VIEWS_BAD)/truncated.log; echo "views-check-bad: FAIL, the check missed the truncated LEF"; exit 1; }
	@echo "views-check-bad: the LEF check on $(VIEWS_NAME).lef without the pin mdio, which must fail"
	@sed '/^  PIN mdio$$/,/^  END mdio$$/d' $(VIEWS_OUT)/$(VIEWS_NAME).lef > $(VIEWS_BAD)/no_mdio/$(VIEWS_NAME).lef
	@ln -s $(abspath $(VIEWS_OUT))/$(VIEWS_NAME).v $(abspath $(VIEWS_OUT))/$(VIEWS_NAME)_pg.v $(VIEWS_BAD)/no_mdio/
	@if $(VIEWS_CHECK) --views $(VIEWS_BAD)/no_mdio --only lef --out $(VIEWS_BAD)/no_mdio > $(VIEWS_BAD)/no_mdio.log 2>&1; then \
	  cat $(VIEWS_BAD)/no_mdio.log; echo "views-check-bad: FAIL, the check passed a LEF without mdio"; exit 1; fi
	@grep -E 'FAIL lef: .*mdio' $(VIEWS_BAD)/no_mdio.log || \
	  { tail -20 $(VIEWS_BAD)/no_mdio.log; echo "views-check-bad: FAIL, the check missed the pin mdio"; exit 1; }
	@echo "views-check-bad: PASS, both bad LEF files were caught"

views-readme:
	@python3 $(VIEWS_ROOT)/flow/views_readme.py --views $(VIEWS_OUT) --name $(VIEWS_NAME) \
	  --odb $(VIEWS_ODB) --def $(VIEWS_DEF) --gds $(VIEWS_GDS) --rules $(VIEWS_RC_RULES) --check-log $(VIEWS_WORK)/check/check.log \
	  $(foreach corner,$(VIEWS_CORNERS),$(foreach lib,$(VIEWS_LIBS_$(corner)),--liberty $(corner)=$(lib)))

include $(VIEWS_ROOT)/tools/views.mk
