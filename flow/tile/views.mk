# Tile views for chip integration

TILE_VIEWS = $(RELEASE_TILE)/views
TILE_VIEW_CORNERS = slow fast typical
TILE_ABSTRACT = $(TILE_VIEWS)/$(TILE_TOP).lef
TILE_LIBERTY = $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/$(TILE_TOP)_$(corner).lib)
TILE_VIEW_SDC = $(TILE_VIEWS)/$(TILE_TOP)_views.sdc
TILE_VIEW_CHECK = $(TILE_VIEWS)/check
TILE_LIBERTY_TOLERANCE = 5
TILE_CHECK_TIMEOUT = 900

# Sign-off's extraction and database of the routed tile
tile_view_spef = $(SIGNOFF_TILE)/parasitics/$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)).spef
tile_view_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
TILE_SIGNOFF_ODB = $(SIGNOFF_TILE)/layout/final.odb

# Inputs read as they stand
# The routed tile, sign-off's files and the lanes' views are hashed here rather than named as
# prerequisites, so that asking for the views never starts a layout or lane run. A missing file
# stops the hash.
TILE_VIEW_INPUTS = $(addprefix $(RELEASE_FINAL)/$(TILE_TOP),.odb .def .v) \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(call tile_view_spef,$(corner)) $(TILE_LANE_VIEWS)/trsv_lane_$(corner).lib)
TILE_VIEW_TEXT = $(TOOL_VERSIONS) $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(PLATFORM_DIR)

# hash_inputs: files, text
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.list
	@{ cat $@.list; echo '$(2)'; } | sha256sum > $@.new
	@rm $@.list
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

$(TILE_VIEWS)/inputs.sha256: FORCE
	$(call hash_inputs,$(TILE_VIEW_INPUTS),$(TILE_VIEW_TEXT))

$(TILE_VIEW_CHECK)/inputs.sha256: FORCE
	$(call hash_inputs,$(TILE_SIGNOFF_ODB),$(TILE_VIEW_TEXT))

# Abstract, checked in OpenROAD, which reads it at sign-off and in the chip
$(TILE_ABSTRACT): $(TILE_VIEWS)/inputs.sha256 flow/tile/abstract.tcl flow/tile/abstract_check.tcl flow/tile/settings.tcl
	@echo "== tile abstract"
	@rm -f $@ $@.new
	@mkdir -p $(RELEASE_TILE)/logs
	@STAGE_IN=$(RELEASE_FINAL)/$(TILE_TOP).odb ABSTRACT_LEF=$@.new \
	  $(call run_router,flow/tile/abstract.tcl) 2>&1 | tee $(RELEASE_TILE)/logs/abstract.log
	@ABSTRACT_LEF=$@.new ABSTRACT_DEF=$(RELEASE_FINAL)/$(TILE_TOP).def timeout $(TILE_CHECK_TIMEOUT) \
	  openroad -no_splash -exit flow/tile/abstract_check.tcl 2>&1 | tee $(RELEASE_TILE)/logs/abstract_check.log
	@mv $@.new $@

# Timing views, each corner in a session of its own
# With several corners loaded, the fast view would get the slow clock to output. The views'
# constraints leave out the driving cells, which would count into every arc.
# tile_view: corner
define tile_view
	@STAGE_IN=$(RELEASE_FINAL)/$(TILE_TOP).odb VIEW_CORNER=$(1) VIEW_DIR=$(TILE_VIEWS) VIEW_SDC=$(TILE_VIEW_SDC) \
	  VIEW_SPEF=$(call tile_view_spef,$(1)) VIEW_LIBS="$(call tile_view_libs,$(1)) $(TILE_LANE_VIEWS)/trsv_lane_$(1).lib" \
	  $(call run_router,flow/tile/views.tcl) 2>&1 | tee $(RELEASE_TILE)/logs/views_$(1).log
	@test -s $(TILE_VIEWS)/$(TILE_TOP)_$(1).lib
endef

$(TILE_LIBERTY) $(TILE_VIEW_SDC) &: $(TILE_VIEWS)/inputs.sha256 flow/tile/views.tcl $(TILE_SDC)
	@echo "== tile timing views"
	@rm -f $(TILE_LIBERTY)
	@mkdir -p $(RELEASE_TILE)/logs
	@grep -v '^set_driving_cell' $(TILE_SDC) > $(TILE_VIEW_SDC)
	$(call tile_view,slow)
	$(call tile_view,fast)
	$(call tile_view,typical)

# Liberty check
# Each corner's view is read in a wrapper, by the timer and by OpenROAD, and its port figures are
# set against the routed tile: in the timer, which wrote the view, within the tolerance either
# way, and in sign-off's database in OpenROAD, where the view may be pessimistic but not
# optimistic beyond it. Each reading is a session and a file of its own, so that make can run
# them side by side (make -j); the hand-off does.
TILE_LIBERTY_CHECK = $(TILE_VIEW_CHECK)/liberty_check.txt
TILE_LIBERTY_READINGS = $(foreach corner,$(TILE_VIEW_CORNERS),$(foreach reading,routed_timer routed_openroad \
  liberty_timer liberty_openroad,$(TILE_VIEW_CHECK)/$(reading)_$(corner).txt))

$(TILE_VIEW_CHECK)/wrapper.v: $(TILE_LIBERTY) $(TILE_ABSTRACT) $(TILE_VIEW_CHECK)/inputs.sha256 scripts/liberty_check.py
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@python3 scripts/liberty_check.py wrapper --netlist $(RELEASE_FINAL)/$(TILE_TOP).v --top $(TILE_TOP) \
	  --wrapper $(TILE_TOP)_wrapper --out $@.new
	@mv $@.new $@

# liberty_figures: corner, side, reader, database or wrapper, figures
define liberty_figures
$(TILE_VIEW_CHECK)/$(5).txt: $(TILE_VIEW_CHECK)/wrapper.v scripts/liberty_check.tcl
	@echo "== tile Liberty check, $(5)"
	@rm -f $$@ $$@.new
	@CHECK_SIDE=$(2) CHECK_CORNER=$(1) CHECK_FIGURES=$$@.new CHECK_SDC=$$(TILE_VIEW_SDC) \
	  CHECK_LIBS="$$(call tile_view_libs,$(1)) $(if $(filter routed,$(2)),$$(TILE_LANE_VIEWS)/trsv_lane_$(1).lib,$$(TILE_VIEWS)/$$(TILE_TOP)_$(1).lib)" \
	  CHECK_DESIGN=$(4) CHECK_SPEF=$$(call tile_view_spef,$(1)) CHECK_TOP=$$(TILE_TOP)_wrapper \
	  CHECK_LEFS="$$(TECH_LEF) $$(TILE_ABSTRACT)" timeout $$(TILE_CHECK_TIMEOUT) \
	  $(if $(filter timer,$(3)),$$(call run_timer,scripts/liberty_check.tcl),openroad -no_splash -threads $$(NUM_THREADS) -exit scripts/liberty_check.tcl) \
	  2>&1 | tee $(TILE_VIEW_CHECK)/$(5).log
	@test -s $$@.new
	@mv $$@.new $$@
endef

# liberty_corner: corner
define liberty_corner
$(call liberty_figures,$(1),routed,timer,$$(RELEASE_FINAL)/$$(TILE_TOP).odb,routed_timer_$(1))
$(call liberty_figures,$(1),routed,openroad,$$(TILE_SIGNOFF_ODB),routed_openroad_$(1))
$(call liberty_figures,$(1),liberty,timer,$$(TILE_VIEW_CHECK)/wrapper.v,liberty_timer_$(1))
$(call liberty_figures,$(1),liberty,openroad,$$(TILE_VIEW_CHECK)/wrapper.v,liberty_openroad_$(1))
endef

$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call liberty_corner,$(corner))))

# liberty_runs: corner
liberty_runs = \
  --run "$(1),timer,both,$(TILE_VIEW_CHECK)/routed_timer_$(1).txt,$(TILE_VIEW_CHECK)/liberty_timer_$(1).txt,the routed tile and the view in the timer" \
  --run "$(1),readers,both,$(TILE_VIEW_CHECK)/liberty_timer_$(1).txt,$(TILE_VIEW_CHECK)/liberty_openroad_$(1).txt,the view in the timer and in OpenROAD" \
  --run "$(1),signoff,pessimistic,$(TILE_VIEW_CHECK)/routed_openroad_$(1).txt,$(TILE_VIEW_CHECK)/liberty_openroad_$(1).txt,sign-off's database of the routed tile and the view in OpenROAD"

$(TILE_LIBERTY_CHECK): $(TILE_LIBERTY_READINGS) scripts/liberty_check.py
	@echo "== tile Liberty check"
	@rm -f $@ $@.new
	@python3 scripts/liberty_check.py compare --tolerance $(TILE_LIBERTY_TOLERANCE) \
	  --title "Generated by scripts/liberty_check.py in make tile-liberty-check, from $(RELEASE_FINAL) and $(SIGNOFF_TILE)." \
	  $(call liberty_runs,slow) $(call liberty_runs,fast) $(call liberty_runs,typical) \
	  --excerpt $@.new --csv $(TILE_VIEW_CHECK)/liberty_check.csv 2>&1 | tee $(TILE_VIEW_CHECK)/compare.log
	@mv $@.new $@

.PHONY: tile-abstract tile-liberty tile-liberty-check
tile-abstract: $(TILE_ABSTRACT)
tile-liberty: $(TILE_LIBERTY)
tile-liberty-check: $(TILE_LIBERTY_CHECK)
