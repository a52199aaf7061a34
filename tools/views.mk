# Hand-off view sessions on the router

VIEWS_ROUTER ?= /usr/local/bin/laypnr

# Run one session of flow/views.tcl and show its progress lines
# $(1) step, $(2) log name, $(3) settings of the session
VIEWS_SESSION = start=$$(date +%s); \
  cd $(VIEWS_WORK) && env $(3) VIEWS_STEP=$(1) VIEWS_NAME=$(VIEWS_NAME) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
  VIEWS_ODB=$(abspath $(VIEWS_ODB)) $(VIEWS_ROUTER) -exit -threads 4 $(VIEWS_ROOT)/flow/views.tcl > $(2).log 2>&1; status=$$?; \
  grep -E '^views:|^\[ERROR|^Error' $(2).log; \
  echo "views: $(2) exit $$status after $$(( $$(date +%s) - start )) s, log in $(VIEWS_WORK)/$(2).log"; \
  exit $$status

.PHONY: views-layout views-modes $(addprefix views-corner-,$(VIEWS_CORNERS))

views-layout:
	@$(call VIEWS_SESSION,layout,layout,)

views-modes:
	@$(call VIEWS_SESSION,modes,modes,VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_MODES="$(VIEWS_MODES)" VIEWS_SDC_DIR=$(abspath $(VIEWS_SDC_DIR)))

$(addprefix views-corner-,$(VIEWS_CORNERS)): views-corner-%:
	@$(call VIEWS_SESSION,corner,corner_$*,VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_CORNER=$* \
	  VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC))
