# ECO checks

# These rules read the built layouts as they stand and never start a layout or synthesis run, so
# a missing input fails them. They check release 1.3's ECO tile, against release 1.2's.
ECO_CHECK_SRC = $(ECO2_SRC)
ECO_CHECK_RTL = $(ECO2_TILE_RTL)
ECO_CHECK_RTL_PATCHES = $(filter %/rtl.patch,$(ECO2_PATCHES))
ECO_CHECK_SYNTH = $(ECO2)/synth
ECO_CHECK_NETLIST = $(ECO2)/final/$(TILE_TOP).v
ECO_RELEASE_NETLIST = $(ECO)/final/$(TILE_TOP).v
ECO_LEC = $(ECO2)/lec
ECO_LEC_BUDGET = 600

# eco_equivalence_job: golden files, candidate files, coarse cells, hints, held inputs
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
constants: {scan_en: 0$(if $(5),$(comma) $(5))}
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
	@ls $(ECO_CHECK_RTL) $(ECO_CHECK_NETLIST) $(TILE_LANE_SLOW) $(ECO_CHECK_SYNTH)/stages/hints.lec > /dev/null

# Check that the patched copies are those of the current RTL and patch
	@rm -rf $(ECO_LEC_RTL)/source $(ECO_LEC_RTL)/in $(ECO_LEC_RTL)/result.txt
	@mkdir -p $(ECO_LEC_RTL)/source $(ECO_LEC_RTL)/in
	@cp -r rtl $(ECO_LEC_RTL)/source/
	@for patch in $(ECO_CHECK_RTL_PATCHES); do patch -s -p1 -d $(ECO_LEC_RTL)/source < $$patch || exit 1; done
	@for file in $(TILE_RTL); do cmp $(ECO_LEC_RTL)/source/$$file $(ECO_CHECK_SRC)/$$file || \
	  { echo "$(ECO_CHECK_SRC)/$$file is not the patched $$file: run make eco2-sources"; exit 1; }; done

	$(shell mkdir -p $(ECO_LEC_RTL))$(file > $(ECO_LEC_RTL)/job.yaml,$(call eco_equivalence_job,['in/reference.v'$(comma) 'in/reference.v.boxes'],['in/netlist.v'$(comma) 'in/reference.v.boxes'],true,in/stages))
	@$(call run_reference,$(TILE_TOP),$(ECO_LEC_RTL)/in/reference.v,$(ECO_CHECK_RTL)) > $(ECO_LEC_RTL)/reference.log 2>&1 \
	  || { cat $(ECO_LEC_RTL)/reference.log; exit 1; }
	@python3 eco/netlist_copy.py $(ECO_CHECK_NETLIST) -o $(ECO_LEC_RTL)/in/netlist.v --drop-port scan_out
	@cp -r $(ECO_CHECK_SYNTH)/stages $(ECO_LEC_RTL)/in/stages
	$(call eco_proof,$(ECO_LEC_RTL),ECO equivalence to the patched RTL)

# Release 1.2 against the ECO netlist with axi_rst_n held high
# The checker holds ports alone and leaves every register free, so with the port held the reset
# register still takes either value, and the proof with axi_rst_n: 1 ends undecided on request_q.
# The reset register's QN is therefore opened in copies of both netlists and its net tied low,
# which stands for axi_rst_n high at every edge before the one compared.
ECO_LEC_RELEASE = $(ECO_LEC)/release
ECO_RESET_REGISTER = axi_rst_q$$_DFF_P_
ECO_TIE_LOW = TIELOx1_ASAP7_75t_R/L

.PHONY: eco-lec-release
eco-lec-release:
	@echo "== ECO equivalence, release 1.2 against the ECO netlist with axi_rst_n held high"
	@ls $(ECO_CHECK_NETLIST) $(ECO_RELEASE_NETLIST) $(TILE_LANE_SLOW) > /dev/null
	@rm -rf $(ECO_LEC_RELEASE)/in $(ECO_LEC_RELEASE)/result.txt
	@mkdir -p $(ECO_LEC_RELEASE)/in
	$(shell mkdir -p $(ECO_LEC_RELEASE))$(file > $(ECO_LEC_RELEASE)/job.yaml,$(call eco_equivalence_job,in/release.v,in/netlist.v,false,,axi_rst_n: 1))
	@python3 eco/netlist_copy.py $(ECO_RELEASE_NETLIST) -o $(ECO_LEC_RELEASE)/in/release.v --drop-port scan_out \
	  --tie '$(ECO_RESET_REGISTER)' QN $(ECO_TIE_LOW)
	@python3 eco/netlist_copy.py $(ECO_CHECK_NETLIST) -o $(ECO_LEC_RELEASE)/in/netlist.v --drop-port scan_out \
	  --tie '$(ECO_RESET_REGISTER)' QN $(ECO_TIE_LOW)
	$(call eco_proof,$(ECO_LEC_RELEASE),ECO equivalence to release 1.2 with axi_rst_n high)

# Both proofs, one after the other, each reported whatever the other gives
.PHONY: eco-equivalence
eco-equivalence:
	@status=0; \
	  $(MAKE) --no-print-directory eco-lec-rtl || status=1; \
	  $(MAKE) --no-print-directory eco-lec-release || status=1; \
	  echo "== ECO equivalence results"; \
	  cat $(ECO_LEC_RTL)/result.txt $(ECO_LEC_RELEASE)/result.txt 2>/dev/null; \
	  exit $$status

# Release 1.2's testbench on release 1.3
# Release 1.2's patched testbench, as built under build/eco/src from its patches, runs unchanged,
# every run on the patched RTL and the runs below on the ECO netlist. The tile's and lanes' scan
# flops have no reset, and their X reaches res_data and scan_out during reset, which the testbench
# checks, so at gate level the whole tile starts from random two-state values.
ECO_REGRESSION = $(ECO2)/regression
ECO_EXPECTED = eco/1_3/regression_expected.txt
ECO_REGRESSION_BENCH = $(ECO_SRC)/tb/trsv_tile_tb.sv
ECO_LANE_NETLIST = $(LANE_VIEWS)/$(LANE_TOP).v
ECO_TESTS = $(shell python3 -c 'import json; print(*(arg.removeprefix("+test=") for arg in \
  json.load(open("designs/trsv_tile_eco.json"))["bench"]["plusargs"]))')

# Gate-level runs
# Only runs that end within 20 minutes at gate level run on the netlist, so that make signoff ends
# within its 300 minutes. spmv, ordering and budgets took 60, 38 and 158 minutes in run
# release_1_2_regression, and run on the patched RTL alone, where the equivalence proof stands for
# the netlist.
ECO_GATE_TESTS = $(filter-out spmv ordering budgets,$(ECO_TESTS))

# A row that runs longer than this ends with no verdict, and so fails.
ECO_RUN_SECONDS = 3600

# run_batch: rows, output folder, file list, top, include folder, gate-level options
define run_batch
	poppy batch --plain --lanes $(1) --out $(2) --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) \
	  --timeout $(ECO_RUN_SECONDS) -f $(3) --top $(4) --seed $(SIM_SEED) +incdir+$(5) --cache $(ECO_REGRESSION)/cache $(6)
endef

# eco_regression_run: name, file list lines, runs, gate-level options
# Each row's output is copied with its finish time from the batch's start, then judged.
define eco_regression_run
	@rm -rf $(ECO_REGRESSION)/$(1)
	@mkdir -p $(ECO_REGRESSION)/$(1)/logs
	@printf '%s\n' $(2) > $(ECO_REGRESSION)/$(1)/files.f
	@printf '+test=%s\n' $(3) > $(ECO_REGRESSION)/$(1)/rows.txt
	@echo "runs: $(3)"
	@start=$$(date +%s); status=0; \
	  $(call run_batch,$(ECO_REGRESSION)/$(1)/rows.txt,$(ECO_REGRESSION)/$(1)/batch,$(ECO_REGRESSION)/$(1)/files.f,trsv_tile_tb,$(ECO_SRC)/tb,$(4)) \
	    > $(ECO_REGRESSION)/$(1)/batch.log 2>&1 || status=$$?; \
	  cat $(ECO_REGRESSION)/$(1)/batch.log; \
	  row=0; for test in $(3); do \
	    output=$(ECO_REGRESSION)/$(1)/batch/rows/$$row/stdout; \
	    if [ -f $$output ]; then \
	      cp $$output $(ECO_REGRESSION)/$(1)/logs/$$test.log; \
	      echo "$$test $$(( $$(stat -c %Y $$output) - start ))" >> $(ECO_REGRESSION)/$(1)/times.txt; \
	    fi; \
	    row=$$(( row + 1 )); \
	  done; \
	  echo "batch: exit $$status, $$(( $$(date +%s) - start )) s wall" | tee $(ECO_REGRESSION)/$(1)/batch_status.txt
	@python3 eco/regression_check.py --expected $(ECO_EXPECTED) --logs $(ECO_REGRESSION)/$(1)/logs \
	  --times $(ECO_REGRESSION)/$(1)/times.txt $(3) 2>&1 | tee $(ECO_REGRESSION)/$(1)/verdict.txt; \
	  verdict=$${PIPESTATUS[0]}; \
	  grep -q 'exit 0,' $(ECO_REGRESSION)/$(1)/batch_status.txt || { echo "the simulator's batch failed"; exit 1; }; \
	  exit $$verdict
endef

.PHONY: eco-regression eco-regression-rtl eco-regression-gate
eco-regression:
	@status=0; \
	  $(MAKE) --no-print-directory eco-regression-rtl || status=1; \
	  $(MAKE) --no-print-directory eco-regression-gate || status=1; \
	  echo "== ECO regression results"; \
	  tail -n 1 $(ECO_REGRESSION)/rtl/verdict.txt $(ECO_REGRESSION)/gate/verdict.txt; \
	  exit $$status

eco-regression-rtl: eco-sources eco2-sources
	@echo "== ECO regression, release 1.2's testbench on the patched RTL"
	@ls $(ECO_REGRESSION_BENCH) $(ECO_EXPECTED) > /dev/null
	$(call eco_regression_run,rtl,$(patsubst %,$(ECO_CHECK_SRC)/%,$(BENCH_MODELS)) \
	  $(addprefix $(ECO_CHECK_SRC)/rtl/,$(ECO_CHECK_FILES)) $(ECO_REGRESSION_BENCH),$(ECO_TESTS),)

eco-regression-gate: eco-sources $(CELL_MODELS)
	@echo "== ECO regression, release 1.2's testbench on the ECO netlist"
	@ls $(ECO_CHECK_NETLIST) $(ECO_LANE_NETLIST) $(ECO_REGRESSION_BENCH) $(ECO_EXPECTED) > /dev/null

# Copy the netlist first, because a layout run may write it again during the runs
	@mkdir -p $(ECO_REGRESSION)
	@python3 eco/netlist_copy.py $(ECO_CHECK_NETLIST) -o $(ECO_REGRESSION)/trsv_tile.v
	$(call eco_regression_run,gate,$(CELL_MODELS) $(BENCH_MODELS) $(ECO_LANE_NETLIST) $(ECO_REGRESSION)/trsv_tile.v \
	  $(ECO_REGRESSION_BENCH),$(ECO_GATE_TESTS),-nospecify --two-state=random:$(SIM_SEED) --two-state-scope trsv_tile_tb.dut)

# Patched RTL against the ECO's synthesized netlist, which CI can reach without a layout
.PHONY: eco-lec-synth
eco-lec-synth:
	@$(MAKE) --no-print-directory eco-lec-rtl ECO_CHECK_NETLIST=$(ECO_CHECK_SYNTH)/$(TILE_TOP).v ECO_LEC_RTL=$(ECO_LEC)/synth

# Long run of LEVEL_COUNT on the patched RTL and on a mutant
# Bit 18 of LEVEL_COUNT first rises at the 262,144th barrier released in one operation, about 2.1
# million cycles, so the level_count run stands outside sign-off's list of runs. It must pass on the
# patched RTL and fail on a copy with bit 18 of level_count_q held at 0 (Design review, row 46).
ECO_LEVEL_COUNT = $(ECO2)/level_count
ECO_LEVEL_COUNT_BENCH = $(patsubst %,$(ECO_CHECK_SRC)/%,$(BENCH_MODELS))
ECO_CHECK_FILES = $(patsubst rtl/%,%,$(CHECK_COMMON_RTL) $(CHECK_LANE_RTL) $(CHECK_TILE_RTL))
ECO_LEVEL_COUNT_MUTATION = s/level_count_q <= level_count;/level_count_q <= {level_count[31:19], 1\x27b0, level_count[17:0]};/

# The run takes about 15 s alone. A run that reaches this limit fails.
ECO_LEVEL_COUNT_SECONDS = 600

# eco_level_count_run: name, RTL folder, wanted result (pass or fail), title
define eco_level_count_run
	@printf '%s\n' $(ECO_LEVEL_COUNT_BENCH) $(addprefix $(2)/,$(ECO_CHECK_FILES)) $(ECO_CHECK_SRC)/tb/trsv_tile_tb.sv \
	  +test=level_count > $(ECO_LEVEL_COUNT)/$(1).f
	@start=$$(date +%s); \
	  timeout $(ECO_LEVEL_COUNT_SECONDS) $(call run_simulator,$(ECO_LEVEL_COUNT)/$(1).f,trsv_tile_tb,$(ECO_CHECK_SRC)/tb) 2>&1 \
	    | tee $(ECO_LEVEL_COUNT)/$(1).log; \
	  status=$${PIPESTATUS[0]}; \
	  python3 eco/level_count_check.py $(ECO_LEVEL_COUNT)/$(1).log --name "$(4)" --want $(3) --status $$status \
	    --seconds $$(( $$(date +%s) - start )) > $(ECO_LEVEL_COUNT)/$(1).txt; \
	  cat $(ECO_LEVEL_COUNT)/$(1).txt
endef

.PHONY: eco-level-count
eco-level-count: eco2-sources eco/level_count_check.py
	@echo "== ECO level count, patched RTL and LEVEL_COUNT bit 18 mutant"
	@rm -rf $(ECO_LEVEL_COUNT)
	@mkdir -p $(ECO_LEVEL_COUNT)/mutant

# Hold bit 18 of level_count_q at 0 in a copy of the patched RTL
	@cp -r $(ECO_CHECK_SRC)/rtl $(ECO_LEVEL_COUNT)/mutant/rtl
	@sed -i -e '$(ECO_LEVEL_COUNT_MUTATION)' $(ECO_LEVEL_COUNT)/mutant/rtl/tile/trsv_axi_regs.sv
	@diff $(ECO_CHECK_SRC)/rtl/tile/trsv_axi_regs.sv $(ECO_LEVEL_COUNT)/mutant/rtl/tile/trsv_axi_regs.sv \
	  | tee $(ECO_LEVEL_COUNT)/mutant/change.diff; \
	  [ $$(grep -c '^>' $(ECO_LEVEL_COUNT)/mutant/change.diff) -eq 1 ] || \
	    { echo "level count mutant: the change did not apply to exactly one line of trsv_axi_regs.sv"; exit 1; }

# Run both, then judge them together
	$(call eco_level_count_run,rtl,$(ECO_CHECK_SRC)/rtl,pass,level count on the patched RTL)
	$(call eco_level_count_run,mutant,$(ECO_LEVEL_COUNT)/mutant/rtl,fail,level count on the mutant)
	@echo "== ECO level count verdicts"
	@cat $(ECO_LEVEL_COUNT)/rtl.txt $(ECO_LEVEL_COUNT)/mutant.txt
	@grep -q ': PASS,' $(ECO_LEVEL_COUNT)/rtl.txt && grep -q ': PASS,' $(ECO_LEVEL_COUNT)/mutant.txt

# AXI reset at a start on the patched RTL and on release 1.2's
# The axi_reset_start run must pass on the patched RTL and fail on release 1.2's RTL, where a START
# accepted at the edge that samples axi_rst_n low leaves BUSY clear and DONE set while the core runs.
ECO_RESET_START = $(ECO2)/axi_reset_start

# The run takes a few seconds alone. A run that reaches this limit fails.
ECO_RESET_START_SECONDS = 300

# eco_reset_start_run: name, RTL folder, wanted result (pass or fail), title
define eco_reset_start_run
	@printf '%s\n' $(ECO_LEVEL_COUNT_BENCH) $(addprefix $(2)/,$(ECO_CHECK_FILES)) $(ECO_CHECK_SRC)/tb/trsv_tile_tb.sv \
	  +test=axi_reset_start > $(ECO_RESET_START)/$(1).f
	@start=$$(date +%s); \
	  timeout $(ECO_RESET_START_SECONDS) $(call run_simulator,$(ECO_RESET_START)/$(1).f,trsv_tile_tb,$(ECO_CHECK_SRC)/tb) 2>&1 \
	    | tee $(ECO_RESET_START)/$(1).log; \
	  status=$${PIPESTATUS[0]}; \
	  python3 eco/axi_reset_start_check.py $(ECO_RESET_START)/$(1).log --name "$(4)" --want $(3) --status $$status \
	    --seconds $$(( $$(date +%s) - start )) > $(ECO_RESET_START)/$(1).txt; \
	  cat $(ECO_RESET_START)/$(1).txt
endef

.PHONY: eco-axi-reset-start
eco-axi-reset-start: eco-sources eco2-sources eco/axi_reset_start_check.py
	@echo "== ECO AXI reset at a start, patched RTL and release 1.2's RTL"
	@rm -rf $(ECO_RESET_START)
	@mkdir -p $(ECO_RESET_START)
	$(call eco_reset_start_run,rtl,$(ECO_CHECK_SRC)/rtl,pass,AXI reset at a start on the patched RTL)
	$(call eco_reset_start_run,release_1_2,$(ECO_SRC)/rtl,fail,AXI reset at a start on release 1.2's RTL)
	@echo "== ECO AXI reset at a start verdicts"
	@cat $(ECO_RESET_START)/rtl.txt $(ECO_RESET_START)/release_1_2.txt
	@grep -q ': PASS,' $(ECO_RESET_START)/rtl.txt && grep -q ': PASS,' $(ECO_RESET_START)/release_1_2.txt
