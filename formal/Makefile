# Protocol models

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
LIMIT ?= 300
BUILD ?= $(CURDIR)/../build/formal

MODELS := barrier xstore
BARRIER_FAULTS := 1 2 3 4 5
XSTORE_FAULTS := 1 2 3 4 5 6

.PHONY: all faults clean FORCE

all: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

# Translate a model and build its checker
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run a checker and require a clean result
check-%: $(BUILD)/% FORCE
	@echo "model $*: checking"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep "states, .* rules fired" $(BUILD)/$*.log | sed 's/^\s*/model $*: /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model $*: FAILED (exit $$status), see $(BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: passed"

# Build each deliberately broken variant and require it to fail
faults: | $(BUILD)
	@for model in $(MODELS); do \
	  case $$model in barrier) list="$(BARRIER_FAULTS)";; xstore) list="$(XSTORE_FAULTS)";; esac; \
	  for fault in $$list; do \
	    name=$${model}_fault$$fault; \
	    sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $$model.m > $(BUILD)/$$name.m || exit 1; \
	    grep -q "^  FAULT: $$fault;" $(BUILD)/$$name.m || { echo "$$name: no FAULT constant"; exit 1; }; \
	    $(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	    $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	    timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(BUILD)/$$name.log; then \
	      echo "$$name: not caught (exit $$status)"; exit 1; fi; \
	    echo "$$name: caught, $$(grep -A2 'error trace for the error' $(BUILD)/$$name.log | tail -1 | sed 's/^\s*//')"; \
	  done; \
	done

clean:
	rm -rf $(BUILD)

FORCE:
