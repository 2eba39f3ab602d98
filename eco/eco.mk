# Error interrupt ECO on release 1.1's tile

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_TILE_RTL = $(patsubst %,$(ECO_SRC)/%,$(TILE_RTL))

# Patched sources
# The frozen RTL and testbench are copied and patched under build, and never edited in place.
$(ECO_SRC)/sources.sha256: $(ECO_PATCHES) $(TILE_RTL) $(LANE_RTL) $(wildcard tb/*.sv tb/models/*.sv) FORCE
	$(call stamp,eco sources)

$(ECO_SRC)/patched: $(ECO_SRC)/sources.sha256
	@echo "== ECO sources"
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SRC) < $(patch) &&) true
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

$(ECO_TILE_RTL): $(ECO_SRC)/patched ;

# Synthesis of the patched RTL, with the tile's script and settings
$(ECO)/synth.sha256: $(ECO_TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(TILE_LANE_SLOW) FORCE
	$(call stamp,$(TILE_SYNTH_TEXT))

$(ECO)/synth/$(TILE_TOP).v: $(ECO)/synth.sha256
	@echo "== ECO synthesis"
	rm -f $@
	mkdir -p $(ECO)/logs
	SYNTH_RESULTS=$(ECO)/synth SYNTH_REPORTS=$(ECO)/reports/synth TOP=$(TILE_TOP) \
	  RTL_FILES="$(ECO_TILE_RTL)" SDC_FILE=$(TILE_SDC) SYNTH_LIBS="$(TILE_SYNTH_LIBS)" \
	  MACRO_LIBS="$(TILE_LANE_SLOW)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=high \
	  $(run_synth) 2>&1 | tee $(ECO)/logs/synth.log

.PHONY: eco-synth
eco-synth: $(ECO)/synth/$(TILE_TOP).v

# Patch of the routed tile
# The changed registers' input cones are copied from the new netlist as far as the start layout
# lacks their logic.
ECO_START = $(TILE)/final/$(TILE_TOP)
ECO_PATCH = $(ECO)/patch/patch.tcl

$(ECO_PATCH): eco/eco_patch.py $(ECO)/synth/$(TILE_TOP).v $(ECO_START).v $(ECO_START).def
	@echo "== ECO patch"
	mkdir -p $(@D)
	python3 eco/eco_patch.py --old $(ECO_START).v --new $(ECO)/synth/$(TILE_TOP).v --def $(ECO_START).def \
	  --lib $(SLOW_LIBS) --tcl $@.new --report $(@D)/report.txt 2>&1 | tee $(ECO)/logs/patch.log
	mv $@.new $@

# ECO on the routed database
$(ECO)/eco.sha256: eco/eco.tcl $(ECO_PATCH) $(ECO_START).odb $(TILE_FLOW_FILES) FORCE
	$(call stamp,$(TILE_FLOW_TEXT))

$(ECO)/eco.odb: $(ECO)/eco.sha256
	@echo "== ECO layout"
	rm -f $@ $(ECO)/eco.def
	mkdir -p $(ECO)/logs
	STAGE_IN=$(ECO_START).odb ECO_PATCH=$(ECO_PATCH) STAGE_OUT=$(ECO)/eco $(TILE_ENV) \
	  $(call run_router,eco/eco.tcl) 2>&1 | tee $(ECO)/logs/eco.log

.PHONY: eco-patch eco-route
eco-patch: $(ECO_PATCH)
eco-route: $(ECO)/eco.odb

# Final layout, netlist, constraints and GDS of the ECO tile
ECO_FINAL = $(ECO)/final

$(ECO_FINAL)/$(TILE_TOP).odb $(ECO_FINAL)/$(TILE_TOP).def $(ECO_FINAL)/$(TILE_TOP).v $(ECO_FINAL)/$(TILE_TOP).sdc &: \
    $(ECO)/eco.odb flow/tile/final.tcl
	@echo "== ECO final layout"
	mkdir -p $(ECO_FINAL)
	cp $(ECO)/eco.odb $(ECO_FINAL)/$(TILE_TOP).odb
	cp $(ECO)/eco.def $(ECO_FINAL)/$(TILE_TOP).def
	STAGE_IN=$(ECO_FINAL)/$(TILE_TOP).odb FINAL_DIR=$(ECO_FINAL) $(TILE_ENV) \
	  $(call run_router,flow/tile/final.tcl) 2>&1 | tee $(ECO)/logs/final.log

$(ECO_FINAL)/$(TILE_TOP).gds: $(ECO_FINAL)/$(TILE_TOP).def flow/common/stream_gds.py flow/tile/gds_lanes.py $(TILE_LANE_GDS)
	@echo "== ECO GDS"
	rm -f $@
	GDS_DEF=$< GDS_OUT=$@ TOP=$(TILE_TOP) CELL_GDS="$(TILE_CELL_GDS) $(TILE_LANE_GDS)" MACRO_LEFS="$(TILE_LANE_LEF)" \
	  klayout -zz -r flow/common/stream_gds.py 2>&1 | tee $(ECO)/logs/gds.log
	GDS_IN=$@ LANE_GDS="$(TILE_LANE_GDS)" LANE_LEF=$(TILE_LANE_LEF) LANE_COUNT=8 \
	  python3 flow/tile/gds_lanes.py 2>&1 | tee $(ECO)/logs/gds_lanes.log

.PHONY: eco-final eco-gds
eco-final: $(ECO_FINAL)/$(TILE_TOP).def
eco-gds: $(ECO_FINAL)/$(TILE_TOP).gds

# Picture of the ECO's corner of the spine, the new cells in red and the removed ones in blue
doc/images/tile_eco.png: $(ECO_FINAL)/$(TILE_TOP).def $(ECO_START).def eco/picture.py
	@echo "== ECO picture"
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_START_DEF=$(ECO_START).def PICTURE_PNG=$@ PICTURE_AREA="0 128 40 152" \
	  PICTURE_WIDTH=1200 CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TILE_LANE_LEF)" \
	  klayout -zz -r eco/picture.py 2>&1 | tee $(ECO)/logs/picture.log
	test -s $@

.PHONY: eco-routed-picture
eco-routed-picture: doc/images/tile_eco.png
