# Error interrupt ECO checks

# These rules read the built layouts as they stand and never start a layout or synthesis run, so
# a missing input fails them.
ECO_CHECK_NETLIST = $(ECO)/final/$(TILE_TOP).v
ECO_RELEASE_NETLIST = $(TILE)/final/$(TILE_TOP).v
ECO_HELD_REGISTER = u_axi_regs.error_irq_enable_q$$_DFFE_PP_
ECO_TIE_HIGH = TIEHIx1_ASAP7_75t_R/H
ECO_LEC = $(ECO)/lec
ECO_LEC_BUDGET = 600

# eco_equivalence_job: golden files, candidate files, coarse cells, hints
define eco_equivalence_job
input_paths:
  - $(1)
  - $(2)
verilog_design1_top: '$(TILE_TOP)'
verilog_design2_top: '$(TILE_TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS) $(realpath $(TILE_LANE_SLOW)),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: $(3)
clock: ['clk', 'clk_axi']
control_rule: off
constants: {scan_en: 0}
$(if $(4),hints: ['$(4)'])
threads: $(NUM_THREADS)
budget_wall_s: $(ECO_LEC_BUDGET)
report_json: report.json
log_file: eqcheck.log
endef

# eco_proof: folder, name
# Only exit 0 passes. An undecided proof (2) or a refused job fails like a difference.
define eco_proof
	@start=$$(date +%s); status=0; \
	  $(call run_equivalence,$(1)) > $(1)/run.log 2>&1 || status=$$?; \
	  tail -n 20 $(1)/run.log; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$(2): $$verdict, exit $$status, $$seconds s wall" | tee $(1)/result.txt; \
	  exit $$status
endef

# Patched RTL against the routed ECO netlist
# The reference takes the lane's slow view as its macro, as the tile's synthesis does.
ECO_LEC_RTL = $(ECO_LEC)/rtl

.PHONY: eco-lec-rtl
eco-lec-rtl: MACRO_LIBS = $(TILE_LANE_SLOW)
eco-lec-rtl:
	@echo "== ECO equivalence, patched RTL against the ECO netlist"
	@ls $(ECO_TILE_RTL) $(ECO_CHECK_NETLIST) $(TILE_LANE_SLOW) $(ECO)/synth/stages/hints.lec > /dev/null

# Check that the patched copies are those of the current RTL and patch
	@rm -rf $(ECO_LEC_RTL)/source $(ECO_LEC_RTL)/in $(ECO_LEC_RTL)/result.txt
	@mkdir -p $(ECO_LEC_RTL)/source $(ECO_LEC_RTL)/in
	@cp -r rtl $(ECO_LEC_RTL)/source/
	@patch -s -p1 -d $(ECO_LEC_RTL)/source < eco/rtl.patch
	@for file in $(TILE_RTL); do cmp $(ECO_LEC_RTL)/source/$$file $(ECO_SRC)/$$file || \
	  { echo "$(ECO_SRC)/$$file is not the patched $$file: run make eco-sources"; exit 1; }; done

	$(shell mkdir -p $(ECO_LEC_RTL))$(file > $(ECO_LEC_RTL)/job.yaml,$(call eco_equivalence_job,['in/reference.v'$(comma) 'in/reference.v.boxes'],['in/netlist.v'$(comma) 'in/reference.v.boxes'],true,in/stages))
	@$(call run_reference,$(TILE_TOP),$(ECO_LEC_RTL)/in/reference.v,$(ECO_TILE_RTL)) > $(ECO_LEC_RTL)/reference.log 2>&1 \
	  || { cat $(ECO_LEC_RTL)/reference.log; exit 1; }
	@python3 eco/netlist_copy.py $(ECO_CHECK_NETLIST) -o $(ECO_LEC_RTL)/in/netlist.v --drop-port scan_out
	@cp -r $(ECO)/synth/stages $(ECO_LEC_RTL)/in/stages
	$(call eco_proof,$(ECO_LEC_RTL),ECO equivalence to the patched RTL)

# Release 1.1 against the ECO netlist with ERR_IRQ_EN held at 0
# The checker holds top inputs alone, so the new register's QN is opened in a copy of the
# netlist and its net tied high, which stands for the register at 0.
ECO_LEC_RELEASE = $(ECO_LEC)/release

.PHONY: eco-lec-release
eco-lec-release:
	@echo "== ECO equivalence, release 1.1 against the ECO netlist with ERR_IRQ_EN at 0"
	@ls $(ECO_CHECK_NETLIST) $(ECO_RELEASE_NETLIST) $(TILE_LANE_SLOW) > /dev/null
	@rm -rf $(ECO_LEC_RELEASE)/in $(ECO_LEC_RELEASE)/result.txt
	@mkdir -p $(ECO_LEC_RELEASE)/in
	$(shell mkdir -p $(ECO_LEC_RELEASE))$(file > $(ECO_LEC_RELEASE)/job.yaml,$(call eco_equivalence_job,in/release.v,in/netlist.v,false,))
	@python3 eco/netlist_copy.py $(ECO_RELEASE_NETLIST) -o $(ECO_LEC_RELEASE)/in/release.v --drop-port scan_out
	@python3 eco/netlist_copy.py $(ECO_CHECK_NETLIST) -o $(ECO_LEC_RELEASE)/in/netlist.v --drop-port scan_out \
	  --tie '$(ECO_HELD_REGISTER)' QN $(ECO_TIE_HIGH)
	$(call eco_proof,$(ECO_LEC_RELEASE),ECO equivalence to release 1.1)

# Both proofs, one after the other, each reported whatever the other gives
.PHONY: eco-equivalence
eco-equivalence:
	@status=0; \
	  $(MAKE) --no-print-directory eco-lec-rtl || status=1; \
	  $(MAKE) --no-print-directory eco-lec-release || status=1; \
	  echo "== ECO equivalence results"; \
	  cat $(ECO_LEC_RTL)/result.txt $(ECO_LEC_RELEASE)/result.txt 2>/dev/null; \
	  exit $$status

# Release 1.1's testbench on the ECO netlist
# Every run of the bench goes in one batch, in parallel within the thread limit. The tile's and
# lanes' scan flops have no reset, and their X reaches res_data and scan_out during reset, which
# the testbench checks, so the whole tile starts from random two-state values.
ECO_REGRESSION = $(ECO)/regression
ECO_EXPECTED = eco/regression_expected.txt
ECO_LANE_NETLIST = $(LANE_VIEWS)/$(LANE_TOP).v
ECO_TESTS = $(shell python3 -c 'import json; print(*(arg.removeprefix("+test=") for arg in \
  json.load(open("designs/trsv_tile.json"))["bench"]["plusargs"]))')

# A row that runs longer than this ends with no verdict, and so fails. budgets runs on one thread
# and ends near cycle 54,000. Beside other jobs it reached cycle 34,788 after 45 minutes in one run
# and after about 110 in another, where each of its last SpMV operations (3,800 cycles) took 10 to
# 15 minutes.
ECO_RUN_SECONDS = 21600

# run_gate_batch: rows, output folder, file list, top, include folder, two-state scope
define run_gate_batch
	poppy batch --plain --lanes $(1) --out $(2) --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) \
	  --timeout $(ECO_RUN_SECONDS) -nospecify -f $(3) --top $(4) --seed $(SIM_SEED) +incdir+$(5) --cache $(ECO_REGRESSION)/cache \
	  --two-state=random:$(SIM_SEED) --two-state-scope $(6)
endef

.PHONY: eco-regression eco-regression-check
eco-regression: $(CELL_MODELS)
	@echo "== ECO regression, release 1.1's testbench on the ECO netlist"
	@ls $(ECO_CHECK_NETLIST) $(ECO_LANE_NETLIST) $(ECO_EXPECTED) > /dev/null
	@rm -rf $(ECO_REGRESSION)/batch $(ECO_REGRESSION)/logs $(ECO_REGRESSION)/times.txt
	@mkdir -p $(ECO_REGRESSION)/logs

# Copy the netlist first, because the ECO flow may write it again during the runs
	@python3 eco/netlist_copy.py $(ECO_CHECK_NETLIST) -o $(ECO_REGRESSION)/trsv_tile.v
	@printf '%s\n' $(CELL_MODELS) $(BENCH_MODELS) $(ECO_LANE_NETLIST) $(ECO_REGRESSION)/trsv_tile.v \
	  tb/trsv_tile_tb.sv > $(ECO_REGRESSION)/files.f
	@printf '+test=%s\n' $(ECO_TESTS) > $(ECO_REGRESSION)/rows.txt

# Run the batch, then take each row's output and its finish time from the start
	@echo "runs: $(ECO_TESTS)"
	@start=$$(date +%s); status=0; \
	  $(call run_gate_batch,$(ECO_REGRESSION)/rows.txt,$(ECO_REGRESSION)/batch,$(ECO_REGRESSION)/files.f,trsv_tile_tb,tb,trsv_tile_tb.dut) \
	    > $(ECO_REGRESSION)/batch.log 2>&1 || status=$$?; \
	  cat $(ECO_REGRESSION)/batch.log; \
	  row=0; for test in $(ECO_TESTS); do \
	    output=$(ECO_REGRESSION)/batch/rows/$$row/stdout; \
	    if [ -f $$output ]; then \
	      cp $$output $(ECO_REGRESSION)/logs/$$test.log; \
	      echo "$$test $$(( $$(stat -c %Y $$output) - start ))" >> $(ECO_REGRESSION)/times.txt; \
	    fi; \
	    row=$$(( row + 1 )); \
	  done; \
	  echo "batch: exit $$status, $$(( $$(date +%s) - start )) s wall" | tee $(ECO_REGRESSION)/batch_status.txt
	@$(MAKE) --no-print-directory eco-regression-check
	@grep -q 'exit 0,' $(ECO_REGRESSION)/batch_status.txt || { echo "the simulator's batch failed"; exit 1; }

# Judge the runs of the last batch against the expected failures
eco-regression-check:
	@python3 eco/regression_check.py --expected $(ECO_EXPECTED) --logs $(ECO_REGRESSION)/logs \
	  --times $(ECO_REGRESSION)/times.txt $(ECO_TESTS) 2>&1 | tee $(ECO_REGRESSION)/verdict.txt

# Patched RTL against the ECO's synthesized netlist, which CI can reach without a layout
.PHONY: eco-lec-synth
eco-lec-synth:
	@$(MAKE) --no-print-directory eco-lec-rtl ECO_CHECK_NETLIST=$(ECO)/synth/$(TILE_TOP).v ECO_LEC_RTL=$(ECO_LEC)/synth

# Long run of LEVEL_COUNT on the patched RTL and on a mutant
# Bit 18 of LEVEL_COUNT first rises at the 262,144th barrier released in one operation, about 2.1
# million cycles, so the level_count run stands outside sign-off's list of runs. It must pass on the
# patched RTL and fail on a copy with bit 18 of level_count_q held at 0 (Design review, row 46).
ECO_LEVEL_COUNT = $(ECO)/level_count
ECO_LEVEL_COUNT_BENCH = $(patsubst %,$(ECO_SRC)/%,$(BENCH_MODELS))
ECO_LEVEL_COUNT_RTL = $(patsubst rtl/%,%,$(CHECK_COMMON_RTL) $(CHECK_LANE_RTL) $(CHECK_TILE_RTL))
ECO_LEVEL_COUNT_MUTATION = s/level_count_q <= level_count;/level_count_q <= {level_count[31:19], 1\x27b0, level_count[17:0]};/

# The run takes about 15 s alone. A run that reaches this limit fails.
ECO_LEVEL_COUNT_SECONDS = 600

# eco_level_count_run: name, RTL folder, wanted result (pass or fail), title
define eco_level_count_run
	@printf '%s\n' $(ECO_LEVEL_COUNT_BENCH) $(addprefix $(2)/,$(ECO_LEVEL_COUNT_RTL)) $(ECO_SRC)/tb/trsv_tile_tb.sv \
	  +test=level_count > $(ECO_LEVEL_COUNT)/$(1).f
	@start=$$(date +%s); \
	  timeout $(ECO_LEVEL_COUNT_SECONDS) $(call run_simulator,$(ECO_LEVEL_COUNT)/$(1).f,trsv_tile_tb,$(ECO_SRC)/tb) 2>&1 \
	    | tee $(ECO_LEVEL_COUNT)/$(1).log; \
	  status=$${PIPESTATUS[0]}; \
	  python3 eco/level_count_check.py $(ECO_LEVEL_COUNT)/$(1).log --name '$(4)' --want $(3) --status $$status \
	    --seconds $$(( $$(date +%s) - start )) > $(ECO_LEVEL_COUNT)/$(1).txt; \
	  cat $(ECO_LEVEL_COUNT)/$(1).txt
endef

.PHONY: eco-level-count
eco-level-count: eco-sources eco/level_count_check.py
	@echo "== ECO level count, patched RTL and LEVEL_COUNT bit 18 mutant"
	@rm -rf $(ECO_LEVEL_COUNT)
	@mkdir -p $(ECO_LEVEL_COUNT)/mutant

# Hold bit 18 of level_count_q at 0 in a copy of the patched RTL
	@cp -r $(ECO_SRC)/rtl $(ECO_LEVEL_COUNT)/mutant/rtl
	@sed -i -e '$(ECO_LEVEL_COUNT_MUTATION)' $(ECO_LEVEL_COUNT)/mutant/rtl/tile/trsv_axi_regs.sv
	@diff $(ECO_SRC)/rtl/tile/trsv_axi_regs.sv $(ECO_LEVEL_COUNT)/mutant/rtl/tile/trsv_axi_regs.sv \
	  | tee $(ECO_LEVEL_COUNT)/mutant/change.diff; \
	  [ $$(grep -c '^>' $(ECO_LEVEL_COUNT)/mutant/change.diff) -eq 1 ] || \
	    { echo "level count mutant: the change did not apply to exactly one line of trsv_axi_regs.sv"; exit 1; }

# Run both, then judge them together
	$(call eco_level_count_run,rtl,$(ECO_SRC)/rtl,pass,level count on the patched RTL)
	$(call eco_level_count_run,mutant,$(ECO_LEVEL_COUNT)/mutant/rtl,fail,level count on the mutant)
	@echo "== ECO level count verdicts"
	@cat $(ECO_LEVEL_COUNT)/rtl.txt $(ECO_LEVEL_COUNT)/mutant.txt
	@grep -q ': PASS,' $(ECO_LEVEL_COUNT)/rtl.txt && grep -q ': PASS,' $(ECO_LEVEL_COUNT)/mutant.txt

# AXI reset at a start on the patched RTL
# The axi_reset_start run stands outside sign-off's list of runs. It passes only if the bench passes,
# so it fails on release 1.2's RTL, where a START accepted at the edge that samples axi_rst_n low leaves
# BUSY clear and DONE set while the core runs.
ECO_RESET_START = $(ECO)/axi_reset_start

# The run takes a few seconds alone. A run that reaches this limit fails.
ECO_RESET_START_SECONDS = 300

.PHONY: eco-axi-reset-start
eco-axi-reset-start: eco-sources eco/axi_reset_start_check.py
	@echo "== ECO AXI reset at a start, patched RTL"
	@rm -rf $(ECO_RESET_START)
	@mkdir -p $(ECO_RESET_START)
	@printf '%s\n' $(ECO_LEVEL_COUNT_BENCH) $(addprefix $(ECO_SRC)/rtl/,$(ECO_LEVEL_COUNT_RTL)) \
	  $(ECO_SRC)/tb/trsv_tile_tb.sv +test=axi_reset_start > $(ECO_RESET_START)/rtl.f

# Run, then judge the log, the exit status and the time limit
	@start=$$(date +%s); \
	  timeout $(ECO_RESET_START_SECONDS) $(call run_simulator,$(ECO_RESET_START)/rtl.f,trsv_tile_tb,$(ECO_SRC)/tb) 2>&1 \
	    | tee $(ECO_RESET_START)/rtl.log; \
	  status=$${PIPESTATUS[0]}; \
	  python3 eco/axi_reset_start_check.py $(ECO_RESET_START)/rtl.log --name 'AXI reset at a start on the patched RTL' \
	    --status $$status --seconds $$(( $$(date +%s) - start )) > $(ECO_RESET_START)/verdict.txt; \
	  verdict=$$?; \
	  echo "== ECO AXI reset at a start verdict"; \
	  cat $(ECO_RESET_START)/verdict.txt; \
	  exit $$verdict
