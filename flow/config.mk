# Godavari-BRC layout settings

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = godavari_chip
export DESIGN_NICKNAME = godavari
export NUM_CORES = 8
export OR_SEED = 7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(DESIGN_DIR)/../build/synth/godavari_chip.v
export SDC_FILE ?= $(DESIGN_DIR)/../sdc/func.sdc

# SRAM views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# Cells
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Floorplan
include $(dir $(lastword $(MAKEFILE_LIST)))die_area.mk
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pads.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 25 25
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_global_place.tcl

# Clock tree and repair
# The Liberty fanout limit of 8 binds the clock tree too, so the leaf clusters
# stay at 8 sinks. Repair waits for the constraints to be read again with the
# tree built (cts_repair.tcl), since the port budgets follow the tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Fill cells
# Decap cells break rule M1.b of the kit's deck, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
