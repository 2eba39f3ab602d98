# Project checks beyond sign-off

CHECKS = build/checks
FLAT ?= build/flat
CHECK_LANE_STAGE ?= $(LANE_FINAL)/$(LANE_TOP)
CHECK_TILE_STAGE ?= $(RELEASE_FINAL)/$(TILE_TOP)

CHECK_COMMON_RTL = rtl/common/trsv_pkg.sv $(filter-out rtl/common/trsv_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
CHECK_LANE_RTL = $(sort $(wildcard rtl/lane/*.sv))
CHECK_TILE_RTL = $(sort $(wildcard rtl/tile/*.sv))
BENCH_MODELS = $(sort $(wildcard tb/models/*.sv))
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell

# Kit cell models under every threshold voltage's name
CELL_MODELS = $(CHECKS)/cells/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.py $(BENCH_MODELS)
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v \
	  $(foreach model,$(BENCH_MODELS),--skip $(model)) -o $@

# Stitched netlists and their placement parasitics
$(CHECKS)/lane/trsv_lane.v: $(CHECK_LANE_STAGE).odb scripts/export_block.tcl
	@echo "== lane netlist for checks"
	@rm -f $@
	@mkdir -p $(@D)
	@STAGE_IN=$< EXPORT_NETLIST=$@ EXPORT_SPEF=$(@D)/trsv_lane.spef \
	  $(call run_router,scripts/export_block.tcl) 2>&1 | tee $(@D)/export.log

$(CHECKS)/tile/trsv_tile.v: $(CHECK_TILE_STAGE).odb scripts/export_block.tcl
	@echo "== tile netlist for checks"
	@rm -f $@
	@mkdir -p $(@D)
	@$(TILE_ENV) STAGE_IN=$< EXPORT_NETLIST=$@ EXPORT_SPEF=$(@D)/trsv_tile.spef \
	  $(call run_router,scripts/export_block.tcl) 2>&1 | tee $(@D)/export.log

# Four-state simulation of the RTL, of the tile with lane netlists, and of both netlists
.PHONY: four-state four-state-rtl four-state-lane four-state-tile
four-state: four-state-rtl four-state-lane four-state-tile

four-state-rtl: $(BENCH_MODELS) $(CHECK_COMMON_RTL) $(CHECK_LANE_RTL) $(CHECK_TILE_RTL) tb/four_state_tb.sv
	@echo "== four-state simulation, RTL"
	@mkdir -p $(CHECKS)/four_state
	@printf '%s\n' $^ > $(CHECKS)/four_state/rtl.f
	@$(call run_simulator,$(CHECKS)/four_state/rtl.f,trsv_four_state_tb) 2>&1 | tee $(CHECKS)/four_state/rtl.log

four-state-lane: $(CELL_MODELS) $(BENCH_MODELS) $(CHECKS)/lane/trsv_lane.v $(CHECK_COMMON_RTL) $(CHECK_TILE_RTL) \
    tb/four_state_tb.sv
	@echo "== four-state simulation, tile RTL with lane netlists"
	@mkdir -p $(CHECKS)/four_state
	@printf '%s\n' $^ > $(CHECKS)/four_state/lane.f
	@$(call run_gate_simulator,$(CHECKS)/four_state/lane.f,trsv_four_state_tb) 2>&1 | tee $(CHECKS)/four_state/lane.log

four-state-tile: $(CELL_MODELS) $(BENCH_MODELS) $(CHECKS)/lane/trsv_lane.v $(CHECKS)/tile/trsv_tile.v \
    tb/four_state_tb.sv
	@echo "== four-state simulation, tile and lane netlists"
	@mkdir -p $(CHECKS)/four_state
	@printf '%s\n' $^ > $(CHECKS)/four_state/tile.f
	@$(call run_gate_simulator,$(CHECKS)/four_state/tile.f,trsv_four_state_tb) 2>&1 | tee $(CHECKS)/four_state/tile.log

# Scan shift through every chain, with lengths and inversions traced from the netlist
.PHONY: scan-shift scan-lane scan-tile
scan-shift: scan-lane scan-tile

scan-lane: $(CELL_MODELS) $(BENCH_MODELS) $(CHECKS)/lane/trsv_lane.v tb/scan_shift_tb.sv
	@echo "== scan shift, lane"
	@mkdir -p $(CHECKS)/scan_lane
	@python3 scripts/scan_chains.py $(CHECKS)/lane/trsv_lane.v --top trsv_lane --chains 4 \
	  --stitch-log $(LANE)/logs/8_scan_stitch.log --json $(CHECKS)/scan_lane/chains.json \
	  --include $(CHECKS)/scan_lane/scan_chains.svh 2>&1 | tee $(CHECKS)/scan_lane/chains.log
	@printf '%s\n' $^ > $(CHECKS)/scan_lane/files.f
	@$(call run_gate_simulator,$(CHECKS)/scan_lane/files.f,trsv_scan_shift_tb,$(CHECKS)/scan_lane) 2>&1 \
	  | tee $(CHECKS)/scan_lane/shift.log

SCAN_TILE_STITCH_LOG ?= $(RELEASE_TILE)/logs/8_scan_stitch.log

scan-tile: $(CELL_MODELS) $(BENCH_MODELS) $(CHECKS)/lane/trsv_lane.v $(CHECKS)/tile/trsv_tile.v tb/scan_shift_tb.sv
	@echo "== scan shift, tile"
	@mkdir -p $(CHECKS)/scan_tile
	@python3 scripts/scan_chains.py $(CHECKS)/tile/trsv_tile.v $(CHECKS)/lane/trsv_lane.v --top trsv_tile --chains 36 \
	  --stitch-log $(SCAN_TILE_STITCH_LOG) \
	  --json $(CHECKS)/scan_tile/chains.json --include $(CHECKS)/scan_tile/scan_chains.svh 2>&1 \
	  | tee $(CHECKS)/scan_tile/chains.log
	@printf '%s\n' $^ > $(CHECKS)/scan_tile/files.f
	@$(call run_gate_simulator,$(CHECKS)/scan_tile/files.f,trsv_scan_shift_tb,$(CHECKS)/scan_tile) 2>&1 \
	  | tee $(CHECKS)/scan_tile/shift.log

# Flat timing inputs
# Sign-off's routed netlists and extracted parasitics serve once both levels have them. Without
# them the rule stops, unless FLAT_PLACED=1 asks for the placed databases with parasitics
# estimated from the placement, which the reports then name.
SIGNOFF_LANE ?= build/signoff/trsv_lane
SIGNOFF_TILE ?= $(RELEASE_SIGNOFF_TILE)
signoff_spef = $(if $(filter lane,$(1)),$(SIGNOFF_LANE),$(SIGNOFF_TILE))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
FLAT_ROUTED_FILES = $(SIGNOFF_LANE)/layout/final.v $(SIGNOFF_TILE)/layout/final.v \
  $(foreach level,lane tile,$(foreach corner,slow fast,$(call signoff_spef,$(level),$(corner))))
FLAT_PLACED ?=
ifeq ($(FLAT_PLACED),)
FLAT_PARASITICS = extracted after routing
FLAT_LANE_NETLIST = $(SIGNOFF_LANE)/layout/final.v
FLAT_TILE_NETLIST = $(SIGNOFF_TILE)/layout/final.v
flat_spef = $(call signoff_spef,$(1),$(2))
else
FLAT_PARASITICS = estimated from placement
FLAT_LANE_NETLIST = $(CHECKS)/lane/trsv_lane.v
FLAT_TILE_NETLIST = $(CHECKS)/tile/trsv_tile.v
flat_spef = $(CHECKS)/$(1)/trsv_$(1)_$(2).spef
endif
flat_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

# flat_run: mode, corner
define flat_run
$(FLAT)/timing_$(1)_$(2).txt: $(FLAT_LANE_NETLIST) $(FLAT_TILE_NETLIST) constraints/trsv_lane_$(1).sdc \
    constraints/trsv_tile_$(1).sdc scripts/flat_timing.tcl $(call flat_spef,lane,$(2)) $(call flat_spef,tile,$(2))
	@echo "== flat timing, $(1) mode, $(2) corner"
	@rm -f $$@
	@mkdir -p $(FLAT)
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$$@ FLAT_PARASITICS="$(FLAT_PARASITICS)" \
	  FLAT_LIBS="$$(call flat_libs,$(2))" FLAT_MACRO_LIBS="$$(MACRO_LIBS)" \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_LANE_SDC=constraints/trsv_lane_$(1).sdc FLAT_TILE_SDC=constraints/trsv_tile_$(1).sdc \
	  FLAT_LANE_SPEF=$(call flat_spef,lane,$(2)) FLAT_TILE_SPEF=$(call flat_spef,tile,$(2)) \
	  $$(call run_timer,scripts/flat_timing.tcl) 2>&1 | tee $(FLAT)/timing_$(1)_$(2).log
endef

FLAT_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT)/timing_$(mode)_$(corner).txt))
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_run,$(mode),$(corner)))))

.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS) scripts/port_budget.py signoff/trsv_lane.budget.toml
	@echo "== flat timing and lane port budgets"
	@python3 scripts/port_budget.py $(FLAT_REPORTS) --budget signoff/trsv_lane.budget.toml \
	  --csv $(FLAT)/port_budget.csv --table $(FLAT)/port_budget.txt

# Targets beyond sign-off's measures
# The rule reads the built layouts as they stand, with no layout prerequisite, so that it never
# starts a layout run. A missing input fails the script. The tile's clock check is taken from the
# log of the stage that gave the final layout.
TARGETS_LANE_DEF ?= $(LANE_FINAL)/$(LANE_TOP).def
TARGETS_TILE_DEF ?= $(RELEASE_FINAL)/$(TILE_TOP).def
TARGETS_TILE_LOG ?= $(RELEASE_TILE)/logs/13_eco.log
TARGETS_TILE_REPORT ?= $(RELEASE_SIGNOFF_TILE)/report.json

.PHONY: targets
targets: scripts/targets.py scripts/vt_share.py
	@echo "== targets"
	@mkdir -p $(CHECKS)
	@python3 scripts/targets.py --lane-def $(TARGETS_LANE_DEF) --lane-floorplan-def $(LANE)/1_floorplan.def \
	  --lane-lef $(LANE_VIEWS)/$(LANE_TOP).lef --lane-logs $(LANE)/logs --tile-def $(TARGETS_TILE_DEF) \
	  --tile-log $(TARGETS_TILE_LOG) --tile-report $(TARGETS_TILE_REPORT) --spec doc/spec.rst \
	  --limits signoff/trsv_lane.limits.toml signoff/trsv_tile.limits.toml \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) 2>&1 | tee $(CHECKS)/targets.log

# Power of the solve workload at both levels
# Sign-off's power check alone, on the layouts of the last whole runs. At the tile each lane still
# counts with its own whole run's SpMV figure, so the tile's solve power takes the top's figure from
# here and the lane's from the lane's run.
POWER_TILE_CONFIG ?= $(RELEASE_TILE_CONFIG)

# The two runs are independent and use about one core and a half each, so they run side by side.
.PHONY: power-solve power-solve-lane power-solve-tile
power-solve:
	@echo "== power of the solve workload"
	@$(MAKE) --no-print-directory -j 2 -O power-solve-lane power-solve-tile

power-solve-lane:
	signoff run signoff/trsv_lane.toml -j $(NUM_THREADS) --only power -D power_workload=+test=solve \
	  --out build/signoff/trsv_lane.solve_power

power-solve-tile:
	signoff run $(POWER_TILE_CONFIG) -j $(NUM_THREADS) --only power -D power_workload=+test=solve \
	  --out build/signoff/$(basename $(notdir $(POWER_TILE_CONFIG))).solve_power

