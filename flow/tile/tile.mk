# Tile build

TILE_TOP = trsv_tile
TILE = build/tile
TILE_RTL ?= rtl/common/trsv_pkg.sv $(filter-out rtl/common/trsv_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC = constraints/trsv_tile_func.sdc

# Lane views
# The lane flow's own views serve once it has written them. Until then the
# views are written here from its clock tree stage, or from its placement
# before that stage exists.
LANE_PLACED = $(lastword $(LANE_LAST).odb $(wildcard $(LANE)/10_clock_tree.odb))
TILE_LANE_VIEWS ?= $(if $(wildcard $(LANE)/views/trsv_lane.lef),$(LANE)/views,$(TILE)/lane_views)
TILE_LANE_LEF = $(TILE_LANE_VIEWS)/trsv_lane.lef
TILE_LANE_SLOW = $(TILE_LANE_VIEWS)/trsv_lane_slow.lib
TILE_LANE_FAST = $(TILE_LANE_VIEWS)/trsv_lane_fast.lib
TILE_LANE_TYPICAL = $(TILE_LANE_VIEWS)/trsv_lane_typical.lib
TILE_LANE_VIEW_FILES = $(TILE_LANE_LEF) $(TILE_LANE_SLOW) $(TILE_LANE_FAST)

$(TILE)/lane_views.sha256: flow/tile/lane_views.tcl $(LANE_PLACED) $(LANE_SDC) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(PLATFORM_DIR))

# Write each corner's view in a session of its own, from a copy of the lane
# SDC without its driving cells, which would count into every arc.
$(TILE)/lane_views/trsv_lane.lef $(TILE)/lane_views/trsv_lane_slow.lib $(TILE)/lane_views/trsv_lane_fast.lib \
    $(TILE)/lane_views/trsv_lane_typical.lib &: $(TILE)/lane_views.sha256
	@echo "== tile lane views"
	mkdir -p $(TILE)/lane_views $(TILE)/logs
	grep -v '^set_driving_cell' $(LANE_SDC) > $(TILE)/lane_views/trsv_lane_views.sdc
	STAGE_IN=$(LANE_PLACED) SDC_FILE=$(TILE)/lane_views/trsv_lane_views.sdc VIEW_CORNER=slow \
	  VIEW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" VIEW_DIR=$(TILE)/lane_views \
	  $(call run_router,flow/tile/lane_views.tcl) 2>&1 | tee $(TILE)/logs/lane_views_slow.log
	STAGE_IN=$(LANE_PLACED) SDC_FILE=$(TILE)/lane_views/trsv_lane_views.sdc VIEW_CORNER=fast \
	  VIEW_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" VIEW_DIR=$(TILE)/lane_views \
	  $(call run_router,flow/tile/lane_views.tcl) 2>&1 | tee $(TILE)/logs/lane_views_fast.log
	STAGE_IN=$(LANE_PLACED) SDC_FILE=$(TILE)/lane_views/trsv_lane_views.sdc VIEW_CORNER=typical \
	  VIEW_LIBS="$(call cell_libs,TT,RVT LVT SLVT) $(MACRO_LIBS)" VIEW_DIR=$(TILE)/lane_views \
	  $(call run_router,flow/tile/lane_views.tcl) 2>&1 | tee $(TILE)/logs/lane_views_typical.log

# Tile synthesis
# The lanes are hardened, so the top is synthesized alone against the
# lane's slow view.
TILE_SYNTH_LIBS = $(call cell_libs,SS,RVT LVT SLVT)
TILE_SYNTH_TEXT = $(TOOL_VERSIONS) $(TILE_TOP) $(TILE_SYNTH_LIBS) $(DONT_USE)

$(TILE)/synth.sha256: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(TILE_LANE_SLOW) FORCE
	$(call stamp,$(TILE_SYNTH_TEXT))

$(TILE)/synth/$(TILE_TOP).v: $(TILE)/synth.sha256
	@echo "== tile synthesis"
	rm -f $@
	mkdir -p $(TILE)/logs
	SYNTH_RESULTS=$(TILE)/synth SYNTH_REPORTS=$(TILE)/reports/synth TOP=$(TILE_TOP) \
	  RTL_FILES="$(TILE_RTL)" SDC_FILE=$(TILE_SDC) SYNTH_LIBS="$(TILE_SYNTH_LIBS)" \
	  MACRO_LIBS="$(TILE_LANE_SLOW)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=high \
	  $(run_synth) 2>&1 | tee $(TILE)/logs/synth.log

# Tile layout stages
# The lane stands in every stage by its abstract and its slow and fast views.
TILE_FLOW_FILES = $(wildcard flow/common/*.tcl) flow/tile/settings.tcl flow/tile/clock_check.tcl \
  flow/tile/port_registers.tcl $(TILE_SDC) \
  $(wildcard tools/hooks/*.tcl) $(TILE_LANE_VIEW_FILES) $(TILE_BUDGET_SLOW) $(TILE_BUDGET_FAST)
TILE_FLOW_TEXT = $(TOOL_VERSIONS) $(TILE_TOP) $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(PLATFORM_DIR)
TILE_ENV = TOP=$(TILE_TOP) SDC_FILE=$(TILE_SDC) MACRO_LEFS="$(TILE_LANE_LEF)" MACRO_LIBS= \
  SLOW_LIBS="$(SLOW_LIBS) $(TILE_BUDGET_SLOW)" FAST_LIBS="$(FAST_LIBS) $(TILE_BUDGET_FAST)"

# Lane budget views
# The layout stages time each lane by its port budget rather than by its own paths, so that the
# top keeps to its share of every path across the lane's edge. A lane that beat its budget would
# otherwise leave the top free to spend the difference, which flat timing then finds over the
# budget. Sign-off still times the top against the lane's own views.
# scan_en is timed over eight cycles in the flow and held constant in the functional mode, so its
# lane budget is that of the shift mode: 5.715 ns after the lane's mean arrival, where the tile's
# shift constraints bring it in at 4.0 ns. The flow brings it in at 0.59 ns, so it must reach the
# lanes within 0.59 + 5.715 - 4.0 ns.
TILE_SCAN_EN_PS = 2305
TILE_BUDGET_SLOW = $(TILE)/lane_budget/trsv_lane_slow.lib
TILE_BUDGET_FAST = $(TILE)/lane_budget/trsv_lane_fast.lib

$(TILE)/lane_budget/trsv_lane_%.lib: $(TILE_LANE_VIEWS)/trsv_lane_%.lib signoff/trsv_lane.budget.toml \
    scripts/budget_view.py $(LANE)/logs/tree_%.log
	@mkdir -p $(@D)
	python3 scripts/budget_view.py --lib $< --out $@ --budget signoff/trsv_lane.budget.toml --mode func \
	  --period $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\).*/\1/p' $(LANE_SDC)) \
	  --tree-log $(LANE)/logs/tree_$*.log --corner $* --multicycle scan_en:8:$(TILE_SCAN_EN_PS)

# tile_stage: name, input
define tile_stage
$(TILE)/$(1).sha256: flow/tile/$(1).tcl $(TILE_FLOW_FILES) $(2) FORCE
	$$(call stamp,$$(TILE_FLOW_TEXT))

$(TILE)/$(1).odb: $(TILE)/$(1).sha256
	@echo "== tile $(1)"
	rm -f $$@ $(TILE)/$(1).def
	mkdir -p $(TILE)/logs
	NETLIST=$(2) STAGE_IN=$(2) STAGE_OUT=$(TILE)/$(1) $(TILE_ENV) \
	  $$(call run_router,flow/tile/$(1).tcl) 2>&1 | tee $(TILE)/logs/$(1).log

tile-$(1): $(TILE)/$(1).odb
.PHONY: tile-$(1)
endef

$(eval $(call tile_stage,1_floorplan,$(TILE)/synth/$(TILE_TOP).v))
$(eval $(call tile_stage,2_scan_swap,$(TILE)/1_floorplan.odb))
$(eval $(call tile_stage,3_lanes,$(TILE)/2_scan_swap.odb))
$(eval $(call tile_stage,4_taps,$(TILE)/3_lanes.odb))
$(eval $(call tile_stage,5_grid,$(TILE)/4_taps.odb))
$(eval $(call tile_stage,6_pins,$(TILE)/5_grid.odb))
$(eval $(call tile_stage,7_global_place,$(TILE)/6_pins.odb))
$(eval $(call tile_stage,8_scan_stitch,$(TILE)/7_global_place.odb))
$(eval $(call tile_stage,9_detail_place,$(TILE)/8_scan_stitch.odb))
$(eval $(call tile_stage,10_clock_tree,$(TILE)/9_detail_place.odb))
$(eval $(call tile_stage,11_global_route,$(TILE)/10_clock_tree.odb))
$(eval $(call tile_stage,12_detail_route,$(TILE)/11_global_route.odb))

# The ECO stage repairs the routed layout on its own extraction, so that a fresh build gives the
# same layout. TILE_ECO_SPEF=DIR has it read sign-off's parasitics of that layout instead.
TILE_ECO_SPEF ?=
$(eval $(call tile_stage,13_eco,$(TILE)/12_detail_route.odb))
$(TILE)/13_eco.sha256: $(if $(TILE_ECO_SPEF),$(TILE_ECO_SPEF)/SS.spef $(TILE_ECO_SPEF)/FF.spef)
$(TILE)/13_eco.odb: export ECO_SPEF_DIR = $(TILE_ECO_SPEF)

# Final layout, netlist and constraints
TILE_FINAL = $(TILE)/final

$(TILE_FINAL)/$(TILE_TOP).odb $(TILE_FINAL)/$(TILE_TOP).def $(TILE_FINAL)/$(TILE_TOP).v $(TILE_FINAL)/$(TILE_TOP).sdc &: \
    $(TILE)/13_eco.odb flow/tile/final.tcl
	@echo "== tile final layout"
	mkdir -p $(TILE_FINAL)
	cp $(TILE)/13_eco.odb $(TILE_FINAL)/$(TILE_TOP).odb
	cp $(TILE)/13_eco.def $(TILE_FINAL)/$(TILE_TOP).def
	STAGE_IN=$(TILE_FINAL)/$(TILE_TOP).odb FINAL_DIR=$(TILE_FINAL) $(TILE_ENV) \
	  $(call run_router,flow/tile/final.tcl) 2>&1 | tee $(TILE)/logs/final.log

# Tile GDS, with each lane's layout merged into its instances
# Until the lane flow has streamed its own, the lanes stay as their abstracts, and the check
# after streaming fails.
TILE_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_LANE_GDS = $(wildcard $(LANE)/final/trsv_lane.gds)

$(TILE_FINAL)/$(TILE_TOP).gds: $(TILE_FINAL)/$(TILE_TOP).def flow/common/stream_gds.py flow/tile/gds_lanes.py $(TILE_LANE_GDS)
	@echo "== tile GDS"
	rm -f $@
	GDS_DEF=$< GDS_OUT=$@ TOP=$(TILE_TOP) CELL_GDS="$(TILE_CELL_GDS) $(TILE_LANE_GDS)" MACRO_LEFS="$(TILE_LANE_LEF)" \
	  klayout -zz -r flow/common/stream_gds.py 2>&1 | tee $(TILE)/logs/gds.log

.PHONY: tile-gds-check
tile-gds-check: $(TILE_FINAL)/$(TILE_TOP).gds
	@echo "== tile GDS lanes"
	GDS_IN=$< LANE_GDS="$(TILE_LANE_GDS)" LANE_LEF=$(TILE_LANE_LEF) LANE_COUNT=8 \
	  python3 flow/tile/gds_lanes.py 2>&1 | tee $(TILE)/logs/gds_lanes.log

# Static drop estimate
# It runs in OpenROAD on the placed DEF, as sign-off's does, with each lane at the power of the
# lane's own sign-off run where that run has one.
LANE_SIGNOFF_REPORT = build/signoff/trsv_lane/report.json
LANE_POWER_MW = $(shell test -f $(LANE_SIGNOFF_REPORT) && python3 -c \
  'import json, sys; print(json.load(open(sys.argv[1]))["figures"].get("power_mw", ""))' $(LANE_SIGNOFF_REPORT))

$(TILE)/ir/drop.txt: $(TILE)/9_detail_place.odb flow/tile/ir_estimate.tcl flow/tile/settings.tcl $(TILE_LANE_LEF)
	@echo "== tile drop estimate"
	rm -f $@
	mkdir -p $(TILE)/ir $(TILE)/logs
	IR_DEF=$(TILE)/9_detail_place.def IR_DIR=$(TILE)/ir SDC_FILE=$(TILE_SDC) MACRO_LEFS="$(TILE_LANE_LEF)" \
	  TYPICAL_LIBS="$(call cell_libs,TT,RVT LVT SLVT)" LANE_POWER_MW=$(LANE_POWER_MW) \
	  openroad -no_splash -exit flow/tile/ir_estimate.tcl 2>&1 | tee $(TILE)/logs/ir_estimate.log

# Routed picture
doc/images/tile_routed.png: $(TILE_FINAL)/$(TILE_TOP).def flow/tile/picture.tcl
	@echo "== tile routed picture"
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 PICTURE_ROUTED=1 \
	  MACRO_LEFS="$(TILE_LANE_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/tile/picture.tcl 2>&1 | tee $(TILE)/logs/picture_routed.log
	test -s $@

# Picture of the spine's cells, its units by their registers, and the M7 and M8 grid
doc/images/tile_units.png: $(TILE_FINAL)/$(TILE_TOP).def flow/tile/picture_units.py
	@echo "== tile units picture"
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 MACRO_LEFS="$(TILE_LANE_LEF)" \
	  klayout -zz -r flow/tile/picture_units.py 2>&1 | tee $(TILE)/logs/picture_units.log
	test -s $@

# Placed picture
doc/images/tile_placed.png: $(TILE)/9_detail_place.odb flow/tile/picture.tcl
	@echo "== tile picture"
	mkdir -p $(@D)
	PICTURE_DEF=$(TILE)/9_detail_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 \
	  MACRO_LEFS="$(TILE_LANE_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/tile/picture.tcl 2>&1 | tee $(TILE)/logs/picture.log
	test -s $@

# Early sign-off on the synthesized netlist
tile-early: $(TILE)/synth/$(TILE_TOP).v
	signoff run signoff/trsv_tile.toml -j $(NUM_THREADS) --early $< --out build/signoff/trsv_tile.early

# Timing sign-off between layouts
tile-signoff-timing: $(TILE_FINAL)/$(TILE_TOP).def $(TILE_FINAL)/$(TILE_TOP).gds
	signoff run signoff/trsv_tile.toml -j $(NUM_THREADS) --only slack,electrical,clocks --out build/signoff/tile_timing

.PHONY: tile-synth tile-views tile-place tile-route tile-final tile-gds tile-ir tile-picture tile-routed-picture \
  tile-early tile-signoff-timing tile-units-picture
tile-synth: $(TILE)/synth/$(TILE_TOP).v
tile-views: $(TILE_LANE_VIEW_FILES)
tile-place: $(TILE)/9_detail_place.odb
tile-ir: $(TILE)/ir/drop.txt
tile-picture: doc/images/tile_placed.png
tile-route: $(TILE)/13_eco.odb
tile-final: $(TILE_FINAL)/$(TILE_TOP).def
tile-gds: $(TILE_FINAL)/$(TILE_TOP).gds
tile-routed-picture: doc/images/tile_routed.png
tile-units-picture: doc/images/tile_units.png

# Repair classes
# Which nets the design-rule repair at global route buffers, class by class, with the repair as the
# stage runs it and with the hook named by REPAIR_HOOK ahead of it. REPAIR_FROM names the
# clock-tree database to start from.
REPAIR_FROM ?= $(TILE)/10_clock_tree.odb
REPAIR_HOOK ?=
REPAIR_REPORT ?= $(TILE)/reports/repair_classes$(if $(REPAIR_HOOK),_$(REPAIR_HOOK)).txt
.PHONY: tile-repair-classes
tile-repair-classes: flow/tile/repair_classes.tcl
	@echo "== tile repair classes $(REPAIR_HOOK)"
	mkdir -p $(dir $(REPAIR_REPORT))
	STAGE_IN=$(REPAIR_FROM) REPAIR_HOOK=$(REPAIR_HOOK) $(TILE_ENV) \
	  $(call run_router,flow/tile/repair_classes.tcl) 2>&1 | tee $(REPAIR_REPORT)

# Clock figures of a routed stage, named by CLOCK_FROM
CLOCK_FROM ?= $(TILE)/13_eco.odb
.PHONY: tile-clock-measure
tile-clock-measure: flow/tile/clock_measure.tcl flow/tile/clock_check.tcl
	@echo "== tile clock figures of $(CLOCK_FROM)"
	STAGE_IN=$(CLOCK_FROM) $(TILE_ENV) $(call run_router,flow/tile/clock_measure.tcl) 2>&1 | \
	  tee $(TILE)/reports/clock_measure.log | grep "clock check"

# Hold classes of a stage, named by HOLD_FROM, under HOLD_BELOW_PS of slack
HOLD_FROM ?= $(TILE)/10_clock_tree.odb
HOLD_BELOW_PS ?= 20
HOLD_ROUTED ?= 0
.PHONY: tile-hold-classes
tile-hold-classes: flow/tile/hold_classes.tcl
	@echo "== tile hold classes of $(HOLD_FROM)"
	mkdir -p $(TILE)/reports
	STAGE_IN=$(HOLD_FROM) HOLD_BELOW_PS=$(HOLD_BELOW_PS) HOLD_ROUTED=$(HOLD_ROUTED) $(TILE_ENV) \
	  $(call run_router,flow/tile/hold_classes.tcl) 2>&1 | tee $(TILE)/reports/hold_classes.log | grep "hold classes\|Error"

# Hold buffers of a stage, named by HOLD_FROM, by where their chains start and end
.PHONY: tile-hold-buffers
tile-hold-buffers: flow/tile/hold_buffers.tcl
	@echo "== tile hold buffers of $(HOLD_FROM)"
	mkdir -p $(TILE)/reports
	STAGE_IN=$(HOLD_FROM) $(TILE_ENV) $(call run_router,flow/tile/hold_buffers.tcl) 2>&1 | \
	  tee $(TILE)/reports/hold_buffers.log | grep "hold buffers\|Error"
