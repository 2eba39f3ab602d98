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

# Acknowledge and busy proofs
# Each proof runs under sby, pinned to SBY_JOBS, and under PROOF_LIMIT.
SBY ?= sby
SBY_JOBS ?= 2
PROOF_LIMIT ?= 1800
ACK_BUSY = $(BUILD)/ack_busy
ACK_BUSY_FILES = ack_busy.sv ack_busy.sby lane_model.sv lane_rules.sv lane_rules.sby lane_check.sv cut_register.sv

# Copy the RTL, which holds releases 1.2 and 1.3's fixes
$(ACK_BUSY)/src/patched: $(wildcard ../rtl/*/*.sv ../tb/models/*.sv)
	@echo "ack_busy: copying the RTL"
	@rm -rf $(ACK_BUSY)/src
	@mkdir -p $(ACK_BUSY)/src
	@cp -r ../rtl $(ACK_BUSY)/src/rtl
	@cp -r ../tb/models $(ACK_BUSY)/src/models
	@touch $@

# Copy it again with release 1.3's AXI reset fix taken out, as release 1.2's register block drops
# a start through an AXI reset
$(ACK_BUSY)/release_1_2/patched: ../eco/1_3/rtl.patch $(wildcard ../rtl/*/*.sv ../tb/models/*.sv)
	@echo "ack_busy: copying the RTL with release 1.2's register block"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r ../rtl $(@D)/rtl
	@cp -r ../tb/models $(@D)/models
	@patch -R -s -p1 -d $(@D) < ../eco/1_3/rtl.patch
	@touch $@

# Break a copy so that an operation ends at the sequencer's first edge after the start
$(ACK_BUSY)/early_end/patched: $(ACK_BUSY)/src/patched
	@rm -rf $(@D)
	@cp -r $(ACK_BUSY)/src $(@D)
	@sed -i 's/assign operation_end = release_q && finish_q;/assign operation_end = (release_q \&\& finish_q) || start_q;/' \
	  $(@D)/rtl/tile/trsv_level_seq.sv
	@grep -q 'finish_q) || start_q;' $(@D)/rtl/tile/trsv_level_seq.sv || { echo "early_end: edit not applied"; exit 1; }
	@touch $@

# Break a copy so that a lane's gate stays open after the last barrier
$(ACK_BUSY)/open_gate/patched: $(ACK_BUSY)/src/patched
	@rm -rf $(@D)
	@cp -r $(ACK_BUSY)/src $(@D)
	@sed -i "/else if (release_level && release_finish) begin/{n;s/wait_start <= 1'b1;/wait_start <= 1'b0;/}" \
	  $(@D)/rtl/lane/trsv_gather.sv
	@! grep -q "wait_start <= 1'b1;" $(@D)/rtl/lane/trsv_gather.sv || { echo "open_gate: edit not applied"; exit 1; }
	@touch $@

# run_sby: run name, sby file, task, source folder, expected result (PASS or FAIL)
define run_sby
	@echo "$(1): running"; start=$$(date +%s); \
	SOURCES=$(4) timeout $(PROOF_LIMIT) $(SBY) -j $(SBY_JOBS) -f -d $(ACK_BUSY)/$(1) $(2) $(3) > $(ACK_BUSY)/$(1).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -a -E "summary: +(failed assertion|reached cover|unreached cover)|successful proof|DONE" $(ACK_BUSY)/$(1).log | \
	  sed -E 's/^.*\] /$(1): /; s/(failed assertion|reached cover statement) [^ ]+ at/\1 at/' | awk '!seen[$$0]++'; \
	if grep -a -q "DONE ($(5)," $(ACK_BUSY)/$(1).log; then \
	  echo "$(1): $(5) as expected, $$seconds s"; \
	else \
	  echo "$(1): FAILED, expected $(5), exit $$status after $$seconds s, see $(ACK_BUSY)/$(1).log"; exit 1; \
	fi
endef

.PHONY: ack-busy ack-busy-held ack-busy-ports

# Lane rules, the tile with axi_rst_n held high, and both broken copies
ack-busy-held: $(ACK_BUSY)/src/patched $(ACK_BUSY)/early_end/patched $(ACK_BUSY)/open_gate/patched $(ACK_BUSY_FILES)
	$(call run_sby,lane_rules,lane_rules.sby,proof,$(ACK_BUSY)/src,PASS)
	$(call run_sby,lane_cover,lane_rules.sby,cover,$(ACK_BUSY)/src,PASS)
	$(call run_sby,lane_open_gate,lane_rules.sby,proof,$(ACK_BUSY)/open_gate,FAIL)
	$(call run_sby,ack_busy_held,ack_busy.sby,held,$(ACK_BUSY)/src,PASS)
	$(call run_sby,ack_busy_cover,ack_busy.sby,cover,$(ACK_BUSY)/src,PASS)
	$(call run_sby,ack_busy_early_end,ack_busy.sby,held,$(ACK_BUSY)/early_end,FAIL)

# The tile under every input that the ports allow, AXI resets included, and release 1.2's RTL failing both
ack-busy-ports: $(ACK_BUSY)/src/patched $(ACK_BUSY)/release_1_2/patched $(ACK_BUSY_FILES)
	$(call run_sby,ack_busy_ports,ack_busy.sby,ports,$(ACK_BUSY)/src,PASS)
	$(call run_sby,ack_busy_promise,ack_busy.sby,promise,$(ACK_BUSY)/src,PASS)
	$(call run_sby,ack_busy_reset_cover,ack_busy.sby,reset_cover,$(ACK_BUSY)/src,PASS)
	$(call run_sby,release_1_2_ports,ack_busy.sby,ports,$(ACK_BUSY)/release_1_2,FAIL)
	$(call run_sby,release_1_2_promise,ack_busy.sby,promise,$(ACK_BUSY)/release_1_2,FAIL)

ack-busy: ack-busy-held ack-busy-ports

clean:
	rm -rf $(BUILD)

FORCE:
