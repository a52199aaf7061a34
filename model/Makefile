# Protocol models

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
TIMEOUT ?= 600
BUILD   ?= build
MODELS  := swap_messages swap_pipeline

.PHONY: check tools clean $(addprefix check-,$(MODELS))
.PRECIOUS: $(BUILD)/%.c

check: $(addprefix check-,$(MODELS))
	@echo "all protocol models passed"

# Install the model checker when the machine lacks it
tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

$(BUILD):
	@mkdir -p $@

$(BUILD)/%.c: %.m | tools $(BUILD)
	@echo "generating verifier for $<"
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	@echo "compiling $@"
	$(CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier, keep its log and pass only on an explicit clean result
$(addprefix check-,$(MODELS)): check-%: $(BUILD)/%
	@echo "checking $* with $(THREADS) threads"
	@start=$$(date +%s); \
	timeout $(TIMEOUT) ./$(BUILD)/$* 2>&1 | tee $(BUILD)/$*.log | awk '/states explored/ { if (++explored % 50 == 1) print; next } \
		/further liveness/ { if (++proved % 20 == 1) print; next } \
		/cover|liveness|error|Assertion|Invariant|deadlock|No error/'; \
	status=$${PIPESTATUS[0]}; \
	end=$$(date +%s); \
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /'; \
	echo "$*: $$((end - start)) s wall clock"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
		echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: passed"

clean:
	rm -rf $(BUILD)
