# Tile build

TILE_TOP = trsv_tile
TILE = build/tile
TILE_RTL ?= rtl/common/trsv_pkg.sv $(filter-out rtl/common/trsv_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC = constraints/trsv_tile_func.sdc

# Lane views
# The lane flow's own views serve once it has written them. Until then the
# views are written here from its latest placed database.
LANE_PLACED = $(LANE_LAST).odb
TILE_LANE_VIEWS ?= $(if $(wildcard $(LANE)/views/trsv_lane.lef),$(LANE)/views,$(TILE)/lane_views)
TILE_LANE_LEF = $(TILE_LANE_VIEWS)/trsv_lane.lef
TILE_LANE_SLOW = $(TILE_LANE_VIEWS)/trsv_lane_slow.lib
TILE_LANE_FAST = $(TILE_LANE_VIEWS)/trsv_lane_fast.lib
TILE_LANE_VIEW_FILES = $(TILE_LANE_LEF) $(TILE_LANE_SLOW) $(TILE_LANE_FAST)

$(TILE)/lane_views.sha256: flow/tile/lane_views.tcl $(LANE_PLACED) $(LANE_SDC) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(PLATFORM_DIR))

# Write each corner's view in a session of its own, from a copy of the lane
# SDC without its driving cells, which would count into every arc.
$(TILE)/lane_views/trsv_lane.lef $(TILE)/lane_views/trsv_lane_slow.lib $(TILE)/lane_views/trsv_lane_fast.lib &: \
    $(TILE)/lane_views.sha256
	@echo "== tile lane views"
	mkdir -p $(TILE)/lane_views $(TILE)/logs
	grep -v '^set_driving_cell' $(LANE_SDC) > $(TILE)/lane_views/trsv_lane_views.sdc
	STAGE_IN=$(LANE_PLACED) SDC_FILE=$(TILE)/lane_views/trsv_lane_views.sdc VIEW_CORNER=slow \
	  VIEW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" VIEW_DIR=$(TILE)/lane_views \
	  $(call run_router,flow/tile/lane_views.tcl) 2>&1 | tee $(TILE)/logs/lane_views_slow.log
	STAGE_IN=$(LANE_PLACED) SDC_FILE=$(TILE)/lane_views/trsv_lane_views.sdc VIEW_CORNER=fast \
	  VIEW_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" VIEW_DIR=$(TILE)/lane_views \
	  $(call run_router,flow/tile/lane_views.tcl) 2>&1 | tee $(TILE)/logs/lane_views_fast.log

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
TILE_FLOW_FILES = $(wildcard flow/common/*.tcl) flow/tile/settings.tcl $(TILE_SDC) $(wildcard tools/hooks/*.tcl) \
  $(TILE_LANE_VIEW_FILES)
TILE_FLOW_TEXT = $(TOOL_VERSIONS) $(TILE_TOP) $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(PLATFORM_DIR)
TILE_ENV = TOP=$(TILE_TOP) SDC_FILE=$(TILE_SDC) MACRO_LEFS="$(TILE_LANE_LEF)" MACRO_LIBS= \
  SLOW_LIBS="$(SLOW_LIBS) $(TILE_LANE_SLOW)" FAST_LIBS="$(FAST_LIBS) $(TILE_LANE_FAST)"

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

# Static drop estimate
$(TILE)/ir/drop.txt: $(TILE)/9_detail_place.odb flow/tile/ir_estimate.tcl flow/tile/settings.tcl
	@echo "== tile drop estimate"
	rm -f $@
	mkdir -p $(TILE)/ir $(TILE)/logs
	STAGE_IN=$< IR_DIR=$(TILE)/ir $(TILE_ENV) \
	  $(call run_router,flow/tile/ir_estimate.tcl) 2>&1 | tee $(TILE)/logs/ir_estimate.log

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

.PHONY: tile-synth tile-views tile-place tile-ir tile-picture tile-early
tile-synth: $(TILE)/synth/$(TILE_TOP).v
tile-views: $(TILE_LANE_VIEW_FILES)
tile-place: $(TILE)/9_detail_place.odb
tile-ir: $(TILE)/ir/drop.txt
tile-picture: doc/images/tile_placed.png
