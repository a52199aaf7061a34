# Late change: the changed sources and the ECO plan

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_EDITS := $(ECO_DIR)/edits.tcl
ECO_PLAN := $(ECO_DIR)/plan.txt
ECO_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_SOURCES = $(shell git ls-files rtl tb doc tests sdc design.json)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco-src eco-plan

# Copy the frozen sources and apply the patches, again only when their content changed
eco-src:
	@mkdir -p $(ECO_DIR)
	@stamp=$$(cat $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_tree.py | sha256sum | cut -c1-16); \
	if [ -f $(ECO_SRC)/.stamp ] && [ "$$(cat $(ECO_SRC)/.stamp)" = "$$stamp" ]; then \
	  echo "eco-src: $(ECO_SRC) is up to date"; exit 0; fi; \
	python3 scripts/eco_tree.py --out $(ECO_SRC) $(ECO_PATCHES) && echo $$stamp > $(ECO_SRC)/.stamp

# Release 1.1: the late change's sources with the swap hold's patches on top
ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))' 2>/dev/null)
.PHONY: eco2-src
eco2-src:
	@mkdir -p $(dir $(ECO2_SRC))
	@stamp=$$(cat $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO_SOURCES) scripts/eco_tree.py | sha256sum | cut -c1-16); \
	if [ -f $(ECO2_SRC)/.stamp ] && [ "$$(cat $(ECO2_SRC)/.stamp)" = "$$stamp" ]; then \
	  echo "eco2-src: $(ECO2_SRC) is up to date"; exit 0; fi; \
	python3 scripts/eco_tree.py --out $(ECO2_SRC) $(ECO_PATCHES) $(ECO2_PATCHES) && echo $$stamp > $(ECO2_SRC)/.stamp

# Repair on the routed ECO database
# The ECO's own repair sees placement estimates only. The late change's count
# runs through spare gates on long wires, which the sign-off reads about 10%
# slower than the flow's extraction does: at a margin of 0.5 ns in the flow's
# reading it still missed by 0.047 ns (run 25). The repair therefore reads the
# ECO's own cells with a late derate of 1.15 in place of 1.05. The register
# read through the ECO's mux also crosses frozen cells on long wires, which
# the derate leaves out, and it missed by 0.013 ns with 0.15 ns kept, so the
# repair aims at 0.35 ns. Paths of frozen cells alone read more than that.
# The late change's first round toward 0.35 ns gained too little and was
# taken back (run 25), so it repairs to 0.15 ns first and then to 0.35 ns.
ECO_ROUTED_SETUP_MARGIN := 0.15 0.35
ECO2_ROUTED_SETUP_MARGIN := 0.35
ECO_ROUTED_DERATE := 1.15

# Compare the frozen layout with the changed synthesis and write the database edits
eco-plan: eco-synth
	python3 scripts/eco_cones.py --liberty $(ECO_LIBERTY) \
	  --frozen $(FLOW_RESULTS)/6_final.v --frozen-def $(FINAL_DEF) \
	  --frozen-synth $(SYNTH_NETLIST) --changed $(ECO_SYNTH_DIR)/godavari_chip.v \
	  --tcl $(ECO_EDITS) --report $(ECO_PLAN)

# Compare the frozen layout with the swap hold's synthesis, which carries the
# late change too, and write the database edits of the second ECO level
ECO2_EDITS = build/eco2/edits.tcl
ECO2_PLAN = build/eco2/plan.txt
.PHONY: eco2-plan
eco2-plan: eco2-synth
	python3 scripts/eco_cones.py --liberty $(ECO_LIBERTY) \
	  --frozen $(FLOW_RESULTS)/6_final.v --frozen-def $(FINAL_DEF) \
	  --frozen-synth $(SYNTH_NETLIST) --changed $(ECO2_SYNTH_DIR)/godavari_chip.v \
	  --tcl $(ECO2_EDITS) --report $(ECO2_PLAN)

# Picture of the layout after the ECO
ECO_FINAL_DEF = build/flow/results/final_eco/godavari_chip.def
.PHONY: eco-picture
eco-picture:
	cd $(dir $(ECO_FINAL_DEF)) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(ECO_FINAL_DEF)) \
	  LAYOUT_IMAGE=$(abspath doc/layout_eco.png) LAYOUT_RESOLUTION=4.0 openroad -exit -threads 4 $(abspath flow/layout_image.tcl)

# Picture of the layout after the swap hold's ECO
ECO2_FINAL_DEF = build/flow/results/final_eco2/godavari_chip.def
.PHONY: eco2-picture
eco2-picture:
	cd $(dir $(ECO2_FINAL_DEF)) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(ECO2_FINAL_DEF)) \
	  LAYOUT_IMAGE=$(abspath doc/layout_eco2.png) LAYOUT_RESOLUTION=4.0 openroad -exit -threads 4 $(abspath flow/layout_image.tcl)
