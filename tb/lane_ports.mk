# Lane port checks

LANE_PORTS = $(CHECKS)/lane_ports
LANE_PORTS_RUNS ?= budgets solve backpressure spmv
LANE_PORTS_GATE_RUNS ?= $(LANE_PORTS_RUNS)
LANE_PORTS_MONITOR = tb/lane_port_monitor.sv tb/lane_port_bind.sv
LANE_PORTS_TIMEOUT ?= 1h

LANE_PORTS_RTL = $(BENCH_MODELS) $(CHECK_COMMON_RTL) $(CHECK_LANE_RTL) $(CHECK_TILE_RTL)
LANE_PORTS_LANE = $(CELL_MODELS) $(BENCH_MODELS) $(CHECKS)/lane/trsv_lane.v $(CHECK_COMMON_RTL) $(CHECK_TILE_RTL)
LANE_PORTS_TILE = $(CELL_MODELS) $(BENCH_MODELS) $(CHECKS)/lane/trsv_lane.v $(CHECKS)/tile/trsv_tile.v

# A run passes when the simulator exits 0 and the monitor prints its own pass, so that a monitor
# left unbound fails too. The bench must reach its verdict, and on the RTL it must pass. At gate
# level the bench's reset check fails on the lane chains' scan_out, which stays unknown until its
# unreset flop is written, so there the bench's verdict is only shown.
# lane_ports_run: view, bench run, sources, simulator macro, bench verdict required
define lane_ports_run
.PHONY: lane-ports-$(1)-$(2)
lane-ports-$(1)-$(2): $(3) tb/trsv_tile_tb.sv $(LANE_PORTS_MONITOR)
	@echo "== lane ports, $(1), $(2)"
	@mkdir -p $(LANE_PORTS)/$(1)
	@printf '%s\n' $$^ +test=$(2) > $(LANE_PORTS)/$(1)/$(2).f
	@start=$$$$(date +%s); \
	  timeout $(LANE_PORTS_TIMEOUT) $$(call $(4),$(LANE_PORTS)/$(1)/$(2).f,trsv_tile_tb,tb) 2>&1 \
	    | tee $(LANE_PORTS)/$(1)/$(2).log; \
	  status=$$$${PIPESTATUS[0]}; \
	  bench=$$$$(grep -Eo '^BENCH (PASS|FAIL)' $(LANE_PORTS)/$(1)/$(2).log | tail -1); \
	  echo "lane ports, $(1), $(2): $$$$(( $$$$(date +%s) - start )) s, exit $$$$status, $$$${bench:-no bench verdict}" \
	    | tee -a $(LANE_PORTS)/$(1)/$(2).log; \
	  [ $$$$status -eq 0 ] && grep -q '^LANE PORTS PASS' $(LANE_PORTS)/$(1)/$(2).log && \
	    [ -n "$$$$bench" ] && [ -z "$(5)" -o "$$$$bench" = "$(5)" ]
endef

$(foreach run,$(LANE_PORTS_RUNS),$(eval $(call lane_ports_run,rtl,$(run),$(LANE_PORTS_RTL),run_simulator,BENCH PASS)))
$(foreach run,$(LANE_PORTS_GATE_RUNS),$(eval $(call lane_ports_run,lane,$(run),$(LANE_PORTS_LANE),run_gate_simulator)))
$(foreach run,$(LANE_PORTS_GATE_RUNS),$(eval $(call lane_ports_run,tile,$(run),$(LANE_PORTS_TILE),run_gate_simulator)))

# Run one simulation at a time, the RTL first
.PHONY: lane-ports lane-ports-rtl lane-ports-lane lane-ports-tile
lane-ports-rtl: $(addprefix lane-ports-rtl-,$(LANE_PORTS_RUNS))
lane-ports-lane: $(addprefix lane-ports-lane-,$(LANE_PORTS_GATE_RUNS))
lane-ports-tile: $(addprefix lane-ports-tile-,$(LANE_PORTS_GATE_RUNS))
lane-ports:
	@$(MAKE) --no-print-directory -j1 lane-ports-rtl lane-ports-lane lane-ports-tile

# Mutants of the RTL, each of which the monitor must fail with the named check in every run named
LANE_PORTS_MUTANTS = $(LANE_PORTS)/mutants

# lane_ports_mutant: name, file, sed script, expected check, runs
define lane_ports_mutant
.PHONY: lane-ports-mutant-$(1)
lane-ports-mutant-$(1): $(LANE_PORTS_RTL) tb/trsv_tile_tb.sv $(LANE_PORTS_MONITOR)
	@echo "== lane ports, mutant $(1)"
	@rm -rf $(LANE_PORTS_MUTANTS)/$(1)
	@mkdir -p $(LANE_PORTS_MUTANTS)/$(1)
	@cp -r rtl $(LANE_PORTS_MUTANTS)/$(1)/rtl
	@sed -i -e '$(3)' $(LANE_PORTS_MUTANTS)/$(1)/$(2)
	@diff $(2) $(LANE_PORTS_MUTANTS)/$(1)/$(2) | tee $(LANE_PORTS_MUTANTS)/$(1)/change.diff; \
	  [ $$$$(grep -c '^>' $(LANE_PORTS_MUTANTS)/$(1)/change.diff) -eq 1 ] || \
	    { echo "mutant $(1): the change did not apply to exactly one line of $(2)"; exit 1; }
	@for run in $(5); do \
	  printf '%s\n' $$(patsubst rtl/%,$(LANE_PORTS_MUTANTS)/$(1)/rtl/%,$$(LANE_PORTS_RTL)) tb/trsv_tile_tb.sv \
	    $(LANE_PORTS_MONITOR) +test=$$$$run > $(LANE_PORTS_MUTANTS)/$(1)/$$$$run.f; \
	  timeout $(LANE_PORTS_TIMEOUT) $$(call run_simulator,$(LANE_PORTS_MUTANTS)/$(1)/$$$$run.f,trsv_tile_tb,tb) \
	    > $(LANE_PORTS_MUTANTS)/$(1)/$$$$run.log 2>&1; \
	  status=$$$$?; \
	  grep -m 3 'lane ports, $(4):' $(LANE_PORTS_MUTANTS)/$(1)/$$$$run.log; \
	  if [ $$$$status -ne 0 ] && grep -q 'lane ports, $(4):' $(LANE_PORTS_MUTANTS)/$(1)/$$$$run.log; then \
	    echo "mutant $(1), $$$$run: failed by the monitor's $(4) check, as expected"; \
	  else \
	    echo "mutant $(1), $$$$run: not failed by the monitor's $(4) check (exit $$$$status)"; exit 1; \
	  fi; \
	done
endef

# The lanes release a cycle late, and lane 5 offers only its oldest request
# The saturated spmv run gives lane 5 no second-oldest request whose bank is free while its oldest
# waits, so the second mutant is run on the other three.
$(eval $(call lane_ports_mutant,release,rtl/lane/trsv_gather.sv,/assign gate_open/s/release_level && !release_finish/1\x27b0/,release gap,$(LANE_PORTS_RUNS)))
$(eval $(call lane_ports_mutant,second,rtl/tile/trsv_xbar.sv,/second_hit\[l\]\[b\] =/s/second_valid\[l\]/(second_valid[l] \&\& l != 5)/,second oldest,budgets solve backpressure))

.PHONY: lane-ports-mutant
lane-ports-mutant: lane-ports-mutant-release lane-ports-mutant-second
