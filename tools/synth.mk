# Godavari-BRC synthesis, equivalence and constraint checks

KIT_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY ?= $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= sdc/func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/godavari_chip.v
SDC_MODES ?= func shift bist

.PHONY: synth equivalence equivalence-placed sdc-check signoff-early

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(wildcard sdc/*)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: gatesyn on $(words $(RTL_FILES)) files into $(SYNTH_DIR)"
	@start=$$(date +%s); \
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1; status=$$?; \
	grep -E 'ERROR|FLOW-04[0-6]|PROOF-001|synth:' $(SYNTH_DIR)/synth.log; \
	echo "synth: exit $$status after $$(( $$(date +%s) - start )) s, log in $(SYNTH_DIR)/synth.log"; \
	exit $$status

# equivalence with the RTL
# EQ_NETLIST names the netlist to prove, EQ_SCAN=1 holds scan_en low and takes
# the scan outputs off both designs. eqcheck refuses a path through a link, so
# it runs in the real folder, with its inputs one folder below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_SCAN ?= 0
EQ_SCAN_PORTS = branch2_txd branch3_txd

equivalence: $(EQ_NETLIST)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: writing the RTL reference"
	gatesyn ref --top godavari_chip $(addprefix --lib ,$(SLOW_LIBERTY)) --three-state \
	  $(if $(filter 1,$(EQ_SCAN)),$(addprefix --remove-port ,$(EQ_SCAN_PORTS))) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	@if grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $(EQ_DIR)/in/ref.findings; then \
	  echo "eqcheck: the reference findings above need a look before the proof means much"; fi
ifeq ($(EQ_SCAN),1)
	python3 tools/eqcheck/remove_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_SCAN_PORTS)
else
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
endif
	@if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages; else mkdir $(EQ_DIR)/in/stages; fi
	@sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|; s|,]|]|" tools/eqcheck/godavari.yaml.in > $(EQ_DIR)/job.yaml
ifeq ($(EQ_SCAN),1)
	@echo "constants: {scan_en: 0}" >> $(EQ_DIR)/job.yaml
	python3 tools/eqcheck/pass_pads.py $(EQ_DIR)/in/ref.v u_pad_scan_en
	python3 tools/eqcheck/pass_pads.py $(EQ_DIR)/in/net.v u_pad_scan_en
endif
	@echo "eqcheck: proving $(EQ_NETLIST) against the RTL"
	@cd $$(realpath $(EQ_DIR)) && start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' eqcheck.log run.log | tail -1; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQ_DIR)/eqcheck.log"; \
	exit $$status

# placed netlist with its scan chains against the RTL
equivalence-placed: placed-def
	$(MAKE) scan-netlist
	$(MAKE) equivalence EQ_NETLIST=$(CHECKS_PLACED_NETLIST) EQ_SCAN=1 EQ_DIR=build/checks/eqcheck_placed

# constraints in OpenSTA, one session a mode
SDC_CHECK_DIR ?= sdc
sdc-check: $(SYNTH_NETLIST)
	@for mode in $(SDC_MODES); do \
	  NETLIST=$(SYNTH_NETLIST) MODE=$$mode SDC_DIR=$(SDC_CHECK_DIR) sta -no_init -exit scripts/sdc_check.tcl > $(SYNTH_DIR)/sdc_check_$$mode.log 2>&1; \
	  status=$$?; grep '^sdc_check:' $(SYNTH_DIR)/sdc_check_$$mode.log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# constraints and limits in sign-off, before placement
SIGNOFF_CONFIG ?= signoff/godavari.toml
SIGNOFF_EARLY_DIR ?= build/signoff_early
signoff-early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(SIGNOFF_EARLY_DIR)
