# Norham-TRSV build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DEFAULT_GOAL = lane-place

# Every stage runs on eight threads, so that a rebuild repeats the release's layout. Only a
# NUM_THREADS given on make's command line overrides it.
NUM_THREADS := 8
export NUM_THREADS
export FLOW_DIR = $(CURDIR)/flow

include tools/tools.mk

# Platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Liberty of one corner for the threshold voltages given, the first of which sets the units
cell_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS = $(call cell_libs,SS,RVT LVT SLVT)
export FAST_LIBS = $(call cell_libs,FF,RVT LVT SLVT)
export MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

# Cells kept out of synthesis and repair: the smallest sizes, which crowd routing, flops with no
# scan twin, latches, and the scan and clock-gate cells, which come only by the scan swap and the RTL.
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*

# Lane sources
LANE_TOP = trsv_lane
LANE_RTL ?= rtl/common/trsv_pkg.sv $(filter-out rtl/common/trsv_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC = constraints/trsv_lane_func.sdc
LANE ?= build/lane

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone when its
# inputs change in content, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

.PHONY: FORCE
FORCE:

# Lane synthesis
LANE_SYNTH_LIBS = $(call cell_libs,SS,RVT LVT SLVT)
LANE_SYNTH_TEXT = $(TOOL_VERSIONS) $(LANE_TOP) $(LANE_SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE)

$(LANE)/synth.sha256: $(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(LANE_SYNTH_TEXT))

$(LANE)/synth/$(LANE_TOP).v: $(LANE)/synth.sha256
	@echo "== lane synthesis"
	@rm -rf $@ $(LANE)/synth/stages
	@mkdir -p $(LANE)/logs
	@SYNTH_RESULTS=$(LANE)/synth SYNTH_REPORTS=$(LANE)/reports/synth TOP=$(LANE_TOP) \
	  RTL_FILES="$(LANE_RTL)" SDC_FILE=$(LANE_SDC) SYNTH_LIBS="$(LANE_SYNTH_LIBS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=high \
	  $(run_synth) 2>&1 | tee $(LANE)/logs/synth.log

# Lane layout stages
LANE_FLOW_FILES = $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl)) flow/lane/settings.tcl $(LANE_SDC) \
  $(wildcard tools/hooks/report.tcl tools/hooks/finish_route.tcl)
LANE_FLOW_TEXT = $(TOOL_VERSIONS) $(LANE_TOP) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(DONT_USE) $(PLATFORM_DIR)

# lane_stage: name, input
define lane_stage
$(LANE)/$(1).sha256: flow/lane/$(1).tcl $(LANE_FLOW_FILES) $(2) FORCE
	$$(call stamp,$$(LANE_FLOW_TEXT))

$(LANE)/$(1).odb: $(LANE)/$(1).sha256
	@echo "== lane $(1)"
	@rm -f $$@ $(LANE)/$(1).def
	@mkdir -p $(LANE)/logs
	@NETLIST=$(2) STAGE_IN=$(2) STAGE_OUT=$(LANE)/$(1) TOP=$(LANE_TOP) SDC_FILE=$(LANE_SDC) \
	  $$(call run_router,flow/lane/$(1).tcl) 2>&1 | tee $(LANE)/logs/$(1).log

lane-$(1): $(LANE)/$(1).odb
.PHONY: lane-$(1)
endef

$(eval $(call lane_stage,1_floorplan,$(LANE)/synth/$(LANE_TOP).v))
$(eval $(call lane_stage,2_scan_swap,$(LANE)/1_floorplan.odb))
$(eval $(call lane_stage,3_macros,$(LANE)/2_scan_swap.odb))
$(eval $(call lane_stage,4_taps,$(LANE)/3_macros.odb))
$(eval $(call lane_stage,5_grid,$(LANE)/4_taps.odb))
$(eval $(call lane_stage,6_pins,$(LANE)/5_grid.odb))
$(eval $(call lane_stage,7_global_place,$(LANE)/6_pins.odb))
$(eval $(call lane_stage,8_scan_stitch,$(LANE)/7_global_place.odb))
$(eval $(call lane_stage,9_detail_place,$(LANE)/8_scan_stitch.odb))
$(eval $(call lane_stage,10_clock_tree,$(LANE)/9_detail_place.odb))
$(eval $(call lane_stage,11_global_route,$(LANE)/10_clock_tree.odb))
$(eval $(call lane_stage,12_detail_route,$(LANE)/11_global_route.odb))

# The ECO stage repairs the routed layout on its own extraction, so that a fresh build gives the
# same layout. LANE_ECO_SPEF=DIR has it read sign-off's parasitics instead, which must be those of
# the routed layout itself.
LANE_ECO_SPEF ?=
export ECO_SPEF_DIR = $(LANE_ECO_SPEF)
$(eval $(call lane_stage,13_eco,$(LANE)/12_detail_route.odb))
$(LANE)/13_eco.sha256: $(if $(LANE_ECO_SPEF),$(LANE_ECO_SPEF)/SS.spef $(LANE_ECO_SPEF)/FF.spef)

.PHONY: lane-synth lane-place
lane-synth: $(LANE)/synth/$(LANE_TOP).v
lane-place: $(LANE)/9_detail_place.odb

# Lane final layout
# The ECO stage gives the final layout.
LANE_ROUTED ?= $(LANE)/13_eco
LANE_FINAL = $(LANE)/final

$(LANE_FINAL)/$(LANE_TOP).odb $(LANE_FINAL)/$(LANE_TOP).def &: $(LANE_ROUTED).odb
	@echo "== lane final layout from $(LANE_ROUTED)"
	@mkdir -p $(LANE_FINAL)
	cp $(LANE_ROUTED).odb $(LANE_FINAL)/$(LANE_TOP).odb
	cp $(LANE_ROUTED).def $(LANE_FINAL)/$(LANE_TOP).def

# Lane GDS, streamed with the platform's layer map, cells kept as instances and the SRAMs as black boxes
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE_FINAL)/$(LANE_TOP).gds: $(LANE_FINAL)/$(LANE_TOP).def flow/common/stream_gds.py
	@echo "== lane GDS"
	@GDS_DEF=$< GDS_OUT=$@ TOP=$(LANE_TOP) CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r flow/common/stream_gds.py 2>&1 | tee $(LANE)/logs/gds.log

# Lane views, each corner's Liberty and SPEF in a session of its own
# Their constraints leave out the driving cells, which would count into every arc.
LANE_VIEWS = $(LANE)/views
LANE_VIEW_FILES = $(addprefix $(LANE_VIEWS)/$(LANE_TOP),.lef .v .sdc _slow.lib _fast.lib _typical.lib \
  _slow.spef _fast.spef _typical.spef)
TYPICAL_LIBS = $(call cell_libs,TT,RVT LVT SLVT)

$(LANE_VIEW_FILES) &: $(LANE_FINAL)/$(LANE_TOP).odb flow/lane/views.tcl flow/lane/settings.tcl $(LANE_SDC)
	@echo "== lane views"
	@mkdir -p $(LANE_VIEWS)
	@grep -v '^set_driving_cell' $(LANE_SDC) > $(LANE_VIEWS)/$(LANE_TOP)_views.sdc
	@cp $(LANE_SDC) $(LANE_VIEWS)/$(LANE_TOP).sdc
	@STAGE_IN=$< VIEW_SDC=$(LANE_VIEWS)/$(LANE_TOP)_views.sdc VIEW_DIR=$(LANE_VIEWS) VIEW_CORNER=slow \
	  VIEW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" $(call run_router,flow/lane/views.tcl) 2>&1 | tee $(LANE)/logs/views_slow.log
	@STAGE_IN=$< VIEW_SDC=$(LANE_VIEWS)/$(LANE_TOP)_views.sdc VIEW_DIR=$(LANE_VIEWS) VIEW_CORNER=fast \
	  VIEW_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" $(call run_router,flow/lane/views.tcl) 2>&1 | tee $(LANE)/logs/views_fast.log
	@STAGE_IN=$< VIEW_SDC=$(LANE_VIEWS)/$(LANE_TOP)_views.sdc VIEW_DIR=$(LANE_VIEWS) VIEW_CORNER=typical \
	  VIEW_LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" $(call run_router,flow/lane/views.tcl) 2>&1 | tee $(LANE)/logs/views_typical.log

# Lane clock tree check at each corner, on the views' parasitics
# check_tree: corner, cell Liberty
define check_tree
	@STAGE_IN=$(LANE_FINAL)/$(LANE_TOP).odb CHECK_CORNER=$(1) CHECK_LIBS="$(2) $(MACRO_LIBS)" \
	  CHECK_SDC=$(LANE_VIEWS)/$(LANE_TOP)_views.sdc CHECK_SPEF=$(LANE_VIEWS)/$(LANE_TOP)_$(1).spef \
	  $(call run_router,flow/lane/check_tree.tcl) 2>&1 | tee $(LANE)/logs/tree_$(1).log
endef

LANE_TREE_LOGS = $(foreach corner,slow fast typical,$(LANE)/logs/tree_$(corner).log)

$(LANE_TREE_LOGS) &: $(LANE_VIEW_FILES) flow/lane/check_tree.tcl
	@echo "== lane clock tree check"
	$(call check_tree,slow,$(SLOW_LIBS))
	$(call check_tree,fast,$(FAST_LIBS))
	$(call check_tree,typical,$(TYPICAL_LIBS))

.PHONY: lane-tree
lane-tree: $(LANE_TREE_LOGS)

.PHONY: lane-route lane-final lane-gds lane-views
lane-route: $(LANE_ROUTED).odb
lane-final: $(LANE_FINAL)/$(LANE_TOP).def
lane-gds: $(LANE_FINAL)/$(LANE_TOP).gds
lane-views: $(LANE_VIEW_FILES)

# Lane checks for CI
# The placed lane is held to its constraints in both modes, its supplies, macros and
# placement, the floorplan and scan targets and the SLVT cap, then proved equal to the RTL
# and run through sign-off's early checks.
LANE_LAST = $(LANE)/9_detail_place

.PHONY: lane-check lane-check-func lane-check-shift check-floorplan vt-share lane-ci
lane-check: lane-check-func lane-check-shift

lane-check-func lane-check-shift: lane-check-%: $(LANE_LAST).odb
	@echo "== lane check, $* mode"
	@STAGE_IN=$(LANE_LAST).odb CHECK_SDC=constraints/trsv_lane_$*.sdc \
	  $(call run_router,flow/lane/check.tcl) 2>&1 | tee $(LANE)/logs/check_$*.log

check-floorplan: $(LANE_LAST).odb
	@echo "== floorplan check"
	@CHECK_DEF=$(LANE_LAST).def $(call run_router,scripts/check_floorplan.tcl) 2>&1 | tee $(LANE)/logs/check_floorplan.log

vt-share: $(LANE_LAST).odb
	@echo "== threshold voltage mix"
	@python3 scripts/vt_share.py $(LANE)/synth/$(LANE_TOP).v
	@python3 scripts/vt_share.py $(LANE_LAST).def

lane-ci: lane-check check-floorplan vt-share lane-lec lane-early

# Lane equivalence, stitched netlist against the RTL with scan_en held low
# The job file is written while the recipe is expanded, before its commands run.
LANE_LEC = $(LANE)/lec

.PHONY: lane-lec
lane-lec: $(LANE_LAST).odb
	@echo "== lane equivalence"
	$(shell mkdir -p $(LANE_LEC))$(file > $(LANE_LEC)/job.yaml,$(call equivalence_job,$(LANE_TOP)))
	@rm -rf $(LANE_LEC)/in
	@mkdir -p $(LANE_LEC)/in
	@$(call run_reference,$(LANE_TOP),$(LANE_LEC)/in/reference.v,$(LANE_RTL)) 2>&1 | tee $(LANE)/logs/reference.log
	@cp -r $(LANE)/synth/stages $(LANE_LEC)/in/stages
	@STAGE_IN=$(LANE_LAST).odb LEC_NETLIST=$(LANE_LEC)/in/netlist.v \
	  $(call run_router,tools/lec_netlist.tcl) 2>&1 | tee $(LANE)/logs/lec_netlist.log
	@$(call run_equivalence,$(LANE_LEC)) 2>&1 | tee $(LANE)/logs/equivalence.log

# Lane sign-off of constraints and taps on the placed DEF
.PHONY: lane-early
lane-early: $(LANE_LAST).odb
	@echo "== lane early sign-off"
	@signoff run signoff/trsv_lane.toml -j $(NUM_THREADS) --early $(LANE_LAST).def --out build/signoff/trsv_lane.early

# Placed lane picture
.PHONY: lane-picture
lane-picture: $(LANE_LAST).odb
	@echo "== lane picture"
	@mkdir -p doc/images
	@PICTURE_DEF=$(LANE_LAST).def PICTURE_PNG=doc/images/lane_placed.png PICTURE_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl

# Routed lane picture
.PHONY: lane-routed-picture
lane-routed-picture: $(LANE_FINAL)/$(LANE_TOP).def
	@echo "== routed lane picture"
	@mkdir -p doc/images
	@PICTURE_DEF=$< PICTURE_PNG=doc/images/lane_routed.png PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, then sign-off and the project's own checks
# The sign-off runs compare their figures with runs/signoff.csv. After a change that moves the
# figures, make record runs the same steps and writes the new figures there instead.
.PHONY: signoff record threads
signoff:
	bash scripts/signoff.sh

record:
	bash scripts/signoff.sh --record

threads:
	@echo $(NUM_THREADS)

# Latest release's tile
# The project's checks, the tile's views and the hand-off read release 1.4's tile, built from rtl/,
# its sign-off run and its configuration.
RELEASE_TILE = build/tile
RELEASE_FINAL = $(RELEASE_TILE)/final
RELEASE_SIGNOFF_TILE = build/signoff/trsv_tile
RELEASE_TILE_CONFIG = signoff/trsv_tile.toml

# Other parts of the build
# Earlier releases' ECO rules and checks (eco/eco.mk and tools/eco.mk) stand outside the build: they
# run at commit d0ab702, whose rtl/ still holds release 1.1's RTL that their patches apply to.
include $(filter-out tools/tools.mk tools/eco.mk,$(wildcard tools/*.mk)) $(wildcard flow/*/*.mk scripts/*.mk tb/*.mk)
