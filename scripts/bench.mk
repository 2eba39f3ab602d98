# Testbench sources of release 1.4

# The testbench in tb/ stays as release 1.1 delivered it. Releases 1.2 and 1.3 added their runs as
# patches, which are applied to a copy under build and never in place. Release 1.4's testbench is
# that copy.
BENCH_PATCHES = eco/1_2/tb.patch eco/1_3/tb.patch tests/bench_1_4.patch
BENCH_SRC = build/bench/src
BENCH_TB = $(BENCH_SRC)/tb/trsv_tile_tb.sv

$(BENCH_SRC)/sources.sha256: $(BENCH_PATCHES) $(wildcard tb/*.sv tb/models/*.sv) FORCE
	$(call stamp,bench sources)

$(BENCH_TB): $(BENCH_SRC)/sources.sha256
	@echo "== testbench sources"
	rm -rf $(BENCH_SRC)/tb
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	$(foreach patch,$(BENCH_PATCHES),patch -s -p1 -d $(BENCH_SRC) < $(patch) &&) true
	touch $@

# Release 1.2's register block: rtl/ with release 1.3's AXI reset fix taken out of trsv_axi_regs,
# on which the axi_reset_start run and the start handshake proofs must fail
RELEASE_1_2_SRC = build/bench/release_1_2
RELEASE_1_3_FIX = eco/1_3/rtl.patch

$(RELEASE_1_2_SRC)/sources.sha256: $(RELEASE_1_3_FIX) $(wildcard rtl/*/*.sv) FORCE
	$(call stamp,release 1.2 register block)

$(RELEASE_1_2_SRC)/patched: $(RELEASE_1_2_SRC)/sources.sha256
	@echo "== rtl/ with release 1.2's register block"
	rm -rf $(RELEASE_1_2_SRC)/rtl
	mkdir -p $(RELEASE_1_2_SRC)
	cp -r rtl $(RELEASE_1_2_SRC)/
	patch -R -s -p1 -d $(RELEASE_1_2_SRC) < $(RELEASE_1_3_FIX)
	touch $@

.PHONY: bench-sources
bench-sources: $(BENCH_TB) $(RELEASE_1_2_SRC)/patched

# Long run of LEVEL_COUNT on the RTL and on a mutant
# Bit 18 of LEVEL_COUNT first rises at the 262,144th barrier released in one operation, about 2.1
# million cycles, so the level_count run stands outside sign-off's list of runs. It must pass on the
# RTL and fail on a copy with bit 18 of level_count_q held at 0 (Design review, row 46).
LEVEL_COUNT = build/bench/level_count
BENCH_RUN_FILES = $(patsubst rtl/%,%,$(CHECK_COMMON_RTL) $(CHECK_LANE_RTL) $(CHECK_TILE_RTL))
LEVEL_COUNT_MUTATION = s/level_count_q <= level_count;/level_count_q <= {level_count[31:19], 1\x27b0, level_count[17:0]};/

# The run takes about 15 s alone. A run that reaches this limit fails.
LEVEL_COUNT_SECONDS = 600

# level_count_run: name, RTL folder, wanted result (pass or fail), title
define level_count_run
	@printf '%s\n' $(BENCH_MODELS) $(addprefix $(2)/,$(BENCH_RUN_FILES)) $(BENCH_TB) \
	  +test=level_count > $(LEVEL_COUNT)/$(1).f
	@start=$$(date +%s); \
	  timeout $(LEVEL_COUNT_SECONDS) $(call run_simulator,$(LEVEL_COUNT)/$(1).f,trsv_tile_tb,$(BENCH_SRC)/tb) 2>&1 \
	    | tee $(LEVEL_COUNT)/$(1).log; \
	  status=$${PIPESTATUS[0]}; \
	  python3 eco/level_count_check.py $(LEVEL_COUNT)/$(1).log --name "$(4)" --want $(3) --status $$status \
	    --seconds $$(( $$(date +%s) - start )) > $(LEVEL_COUNT)/$(1).txt; \
	  cat $(LEVEL_COUNT)/$(1).txt
endef

.PHONY: level-count
level-count: $(BENCH_TB) eco/level_count_check.py
	@echo "== level count, RTL and LEVEL_COUNT bit 18 mutant"
	@rm -rf $(LEVEL_COUNT)
	@mkdir -p $(LEVEL_COUNT)/mutant

# Hold bit 18 of level_count_q at 0 in a copy of the RTL
	@cp -r rtl $(LEVEL_COUNT)/mutant/rtl
	@sed -i -e '$(LEVEL_COUNT_MUTATION)' $(LEVEL_COUNT)/mutant/rtl/tile/trsv_axi_regs.sv
	@diff rtl/tile/trsv_axi_regs.sv $(LEVEL_COUNT)/mutant/rtl/tile/trsv_axi_regs.sv \
	  | tee $(LEVEL_COUNT)/mutant/change.diff; \
	  [ $$(grep -c '^>' $(LEVEL_COUNT)/mutant/change.diff) -eq 1 ] || \
	    { echo "level count mutant: the change did not apply to exactly one line of trsv_axi_regs.sv"; exit 1; }

# Run both, then judge them together
	$(call level_count_run,rtl,rtl,pass,level count on the RTL)
	$(call level_count_run,mutant,$(LEVEL_COUNT)/mutant/rtl,fail,level count on the mutant)
	@echo "== level count verdicts"
	@cat $(LEVEL_COUNT)/rtl.txt $(LEVEL_COUNT)/mutant.txt
	@grep -q ': PASS,' $(LEVEL_COUNT)/rtl.txt && grep -q ': PASS,' $(LEVEL_COUNT)/mutant.txt

# AXI reset at a start on the RTL and on release 1.2's register block
# The axi_reset_start run must pass on the RTL and fail with release 1.2's register block, where a
# START accepted at the edge that samples axi_rst_n low leaves BUSY clear and DONE set while the
# core runs.
AXI_RESET_START = build/bench/axi_reset_start

# The run takes a few seconds alone. A run that reaches this limit fails.
AXI_RESET_START_SECONDS = 300

# axi_reset_start_run: name, RTL folder, wanted result (pass or fail), title
define axi_reset_start_run
	@printf '%s\n' $(BENCH_MODELS) $(addprefix $(2)/,$(BENCH_RUN_FILES)) $(BENCH_TB) \
	  +test=axi_reset_start > $(AXI_RESET_START)/$(1).f
	@start=$$(date +%s); \
	  timeout $(AXI_RESET_START_SECONDS) $(call run_simulator,$(AXI_RESET_START)/$(1).f,trsv_tile_tb,$(BENCH_SRC)/tb) 2>&1 \
	    | tee $(AXI_RESET_START)/$(1).log; \
	  status=$${PIPESTATUS[0]}; \
	  python3 eco/axi_reset_start_check.py $(AXI_RESET_START)/$(1).log --name "$(4)" --want $(3) --status $$status \
	    --seconds $$(( $$(date +%s) - start )) > $(AXI_RESET_START)/$(1).txt; \
	  cat $(AXI_RESET_START)/$(1).txt
endef

.PHONY: axi-reset-start
axi-reset-start: $(BENCH_TB) $(RELEASE_1_2_SRC)/patched eco/axi_reset_start_check.py
	@echo "== AXI reset at a start, RTL and release 1.2's register block"
	@rm -rf $(AXI_RESET_START)
	@mkdir -p $(AXI_RESET_START)
	$(call axi_reset_start_run,rtl,rtl,pass,AXI reset at a start on the RTL)
	$(call axi_reset_start_run,release_1_2,$(RELEASE_1_2_SRC)/rtl,fail,AXI reset at a start with release 1.2's register block)
	@echo "== AXI reset at a start verdicts"
	@cat $(AXI_RESET_START)/rtl.txt $(AXI_RESET_START)/release_1_2.txt
	@grep -q ': PASS,' $(AXI_RESET_START)/rtl.txt && grep -q ': PASS,' $(AXI_RESET_START)/release_1_2.txt
