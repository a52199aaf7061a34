# Layout flow from the clock tree to the GDS on the router

# A grade's settings include the frozen chip's, so a value set in both comes from the grade's
config_value = $(firstword $(shell sed -n 's/^export $(1) = //p' $(FLOW_CONFIG) $(LAYOUT_ROOT)/flow/config.mk))

# Bound the skew, which the router's tree builder would otherwise spend on timing.
# CTS_ARGS replaces the flow's own tree options, so the cluster size and buffer
# distance of the layout settings are repeated here.
# A setting of off leaves the buffer distance to the tree builder, and a cell
# list, where the settings give one, bounds the cells of the tree.
CTS_MAX_SKEW ?= 0.25
CTS_DISTANCE = $(call config_value,CTS_BUF_DISTANCE)
CTS_CELLS = $(shell sed -n 's/^export CTS_BUF_LIST = //p' $(FLOW_CONFIG))
ROUTER_CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(call config_value,CTS_CLUSTER_SIZE) \
  $(if $(filter-out off,$(CTS_DISTANCE)),-distance_between_buffers $(CTS_DISTANCE)) \
  -max_skew $(CTS_MAX_SKEW)$(if $(CTS_CELLS), -buf_list {$(CTS_CELLS)})
ORFS_BACKEND = $(ORFS) CTS_ARGS="$(ROUTER_CTS_ARGS)"

FINAL_DIR := $(FLOW_WORK)/results/final
FINAL_DEF := $(FINAL_DIR)/godavari_chip.def
FINAL_GDS := $(FINAL_DIR)/godavari_chip.gds

# The flow tracks its inputs but not the scripts of its hooks: drop a stage
# that is older than one of its hooks, so that it is built again.
STAGE_HOOKS = 4_1_cts:cts_repair.tcl,modes.tcl 5_1_grt:global_route.tcl,modes.tcl
drop-stale:
	@for entry in $(STAGE_HOOKS); do stage=$${entry%%:*}; \
	  for hook in $$(echo $${entry#*:} | tr , ' '); do \
	    if [ -f $(FLOW_RESULTS)/$$stage.odb ] && [ $(LAYOUT_ROOT)/flow/$$hook -nt $(FLOW_RESULTS)/$$stage.odb ]; then \
	      echo "drop-stale: flow/$$hook is newer than $$stage.odb"; rm -f $(FLOW_RESULTS)/$$stage.odb; fi; \
	  done; done

.PHONY: drop-stale cts grt route routed-repair finish layout-picture

cts: drop-stale
	$(ORFS_BACKEND) cts

# Global route alone, to judge a change before detailed routing
grt: drop-stale
	$(ORFS_BACKEND) grt

route: drop-stale
	$(ORFS_BACKEND) route

# Repair on the routed database, for a level whose settings give it a margin
# The routed database is kept as 5_2_route_unrepaired.odb, and the repair runs
# again when that database, the scripts or the margin change.
ROUTED_SETUP_MARGIN = $(call config_value,ROUTED_SETUP_MARGIN)
ROUTED_HOLD_MARGIN ?= 0
ROUTED_REPAIR_RUN = RUN_SCRIPT=$(LAYOUT_ROOT)/flow/routed_repair.tcl ROUTED_REPAIR_HOOK=$(LAYOUT_ROOT)/tools/routed_repair.tcl \
  ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN)
routed-repair:
	@if [ -z "$(ROUTED_SETUP_MARGIN)" ]; then echo "routed-repair: no ROUTED_SETUP_MARGIN in $(FLOW_CONFIG)"; exit 1; fi
	@cd $(FLOW_RESULTS) && if [ ! -f 5_2_route.repair ] || [ 5_2_route.odb -nt 5_2_route.repair ]; then \
	  cp 5_2_route.odb 5_2_route_unrepaired.odb; rm -f 5_2_route.repair; fi
	@stamp=$$(cat $(FLOW_RESULTS)/5_2_route_unrepaired.odb $(LAYOUT_ROOT)/flow/routed_repair.tcl \
	  $(LAYOUT_ROOT)/flow/global_route.tcl $(LAYOUT_ROOT)/flow/modes.tcl $(LAYOUT_ROOT)/tools/routed_repair.tcl \
	  | sha256sum | cut -c1-16)-$(ROUTED_SETUP_MARGIN)-$(ROUTED_HOLD_MARGIN); \
	if [ -f $(FLOW_RESULTS)/5_2_route.repair ] && [ "$$(cat $(FLOW_RESULTS)/5_2_route.repair)" = "$$stamp" ]; then \
	  echo "routed-repair: $(FLOW_RESULTS)/5_2_route.odb is up to date"; exit 0; fi; \
	$(ORFS) $(ROUTED_REPAIR_RUN) ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) ROUTED_REPAIR_IN=5_2_route_unrepaired.odb \
	  ROUTED_REPAIR_SDC=5_1_grt.sdc ROUTED_REPAIR_OUT=$(FLOW_RESULTS)/5_2_route.odb RUN_LOG_NAME_STEM=5_2_routed_repair run && \
	echo $$stamp > $(FLOW_RESULTS)/5_2_route.repair

# Final DEF from the router's database, then the merged GDS with seal ring and fill
finish: drop-stale
	$(ORFS_BACKEND) finish
	mkdir -p $(FINAL_DIR)/work
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	@echo "finish: $(FINAL_DEF) written from the router's database"
	$(PYTHON_EXE) $(LAYOUT_ROOT)/flow/finish_gds.py $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS) --work $(FINAL_DIR)/work

# Picture of the final layout for the README
LAYOUT_PICTURE ?= $(LAYOUT_ROOT)/doc/layout.png
layout-picture:
	cd $(FINAL_DIR) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(LAYOUT_PICTURE) \
	  LAYOUT_RESOLUTION=4.0 openroad -exit -threads 4 $(LAYOUT_ROOT)/flow/layout_image.tcl
