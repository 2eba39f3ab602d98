# ECOs on the routed tile

# Release 1.2's error interrupt ECO runs on release 1.1's tile, and release 1.3's AXI reset ECO on
# release 1.2's. Both are built by the rules of eco_rules, which take the build folder, the patches
# and the start layout, and share the stage script eco/eco.tcl and the patch generator.
ECO = build/eco
ECO_PATCHES = eco/1_2/rtl.patch eco/1_2/tb.patch
ECO_START = $(TILE)/final/$(TILE_TOP)

ECO2 = build/eco2
ECO2_PATCHES = $(ECO_PATCHES) eco/1_3/rtl.patch eco/1_3/tb.patch
ECO2_START = $(ECO)/final/$(TILE_TOP)

# eco_rules: target prefix, build folder, patches, start layout, title
# The target prefix names the new cells and nets too, since each ECO's names must be new to its start.
define eco_rules
# Patched sources
# The frozen RTL and testbench are copied and patched under build, and never edited in place.
$(2)/src/sources.sha256: $(3) $$(TILE_RTL) $$(LANE_RTL) $$(wildcard tb/*.sv tb/models/*.sv) FORCE
	$$(call stamp,$(1) sources)

$(2)/src/patched: $(2)/src/sources.sha256
	@echo "== $(5) sources"
	rm -rf $(2)/src/rtl $(2)/src/tb
	mkdir -p $(2)/src
	cp -r rtl tb $(2)/src/
	$(foreach patch,$(3),patch -s -p1 -d $(2)/src < $(patch) &&) true
	touch $$@

$$(patsubst %,$(2)/src/%,$$(TILE_RTL)): $(2)/src/patched ;

# Synthesis of the patched RTL, with the tile's script and settings
$(2)/synth.sha256: $$(patsubst %,$(2)/src/%,$$(TILE_RTL)) $$(TILE_SDC) $$(SYNTH_SCRIPT) $$(TILE_LANE_SLOW) FORCE
	$$(call stamp,$$(TILE_SYNTH_TEXT))

$(2)/synth/$$(TILE_TOP).v: $(2)/synth.sha256
	@echo "== $(5) synthesis"
	rm -f $$@
	mkdir -p $(2)/logs
	SYNTH_RESULTS=$(2)/synth SYNTH_REPORTS=$(2)/reports/synth TOP=$$(TILE_TOP) \
	  RTL_FILES="$$(patsubst %,$(2)/src/%,$$(TILE_RTL))" SDC_FILE=$$(TILE_SDC) SYNTH_LIBS="$$(TILE_SYNTH_LIBS)" \
	  MACRO_LIBS="$$(TILE_LANE_SLOW)" SYNTH_DONT_USE="$$(DONT_USE)" SYNTH_EFFORT=high \
	  $$(run_synth) 2>&1 | tee $(2)/logs/synth.log

# Patch of the routed start layout
# The changed registers' input cones are copied from the new netlist as far as the start layout
# lacks their logic.
$(2)/patch/patch.tcl: eco/eco_patch.py $(2)/synth/$$(TILE_TOP).v $(4).v $(4).def
	@echo "== $(5) patch"
	mkdir -p $$(@D)
	python3 eco/eco_patch.py --old $(4).v --new $(2)/synth/$$(TILE_TOP).v --def $(4).def \
	  --lib $$(SLOW_LIBS) --prefix $(1) --tcl $$@.new --report $$(@D)/report.txt 2>&1 | tee $(2)/logs/patch.log
	mv $$@.new $$@

# ECO on the routed database
$(2)/eco.sha256: eco/eco.tcl $(2)/patch/patch.tcl $(4).odb $$(TILE_FLOW_FILES) FORCE
	$$(call stamp,$$(TILE_FLOW_TEXT))

$(2)/eco.odb: $(2)/eco.sha256
	@echo "== $(5) layout"
	rm -f $$@ $(2)/eco.def
	mkdir -p $(2)/logs
	STAGE_IN=$(4).odb ECO_PATCH=$(2)/patch/patch.tcl STAGE_OUT=$(2)/eco $$(TILE_ENV) \
	  $$(call run_router,eco/eco.tcl) 2>&1 | tee $(2)/logs/eco.log

# Final layout, netlist, constraints and GDS of the ECO tile
$(2)/final/$$(TILE_TOP).odb $(2)/final/$$(TILE_TOP).def $(2)/final/$$(TILE_TOP).v $(2)/final/$$(TILE_TOP).sdc &: \
    $(2)/eco.odb flow/tile/final.tcl
	@echo "== $(5) final layout"
	mkdir -p $(2)/final
	cp $(2)/eco.odb $(2)/final/$$(TILE_TOP).odb
	cp $(2)/eco.def $(2)/final/$$(TILE_TOP).def
	STAGE_IN=$(2)/final/$$(TILE_TOP).odb FINAL_DIR=$(2)/final $$(TILE_ENV) \
	  $$(call run_router,flow/tile/final.tcl) 2>&1 | tee $(2)/logs/final.log

$(2)/final/$$(TILE_TOP).gds: $(2)/final/$$(TILE_TOP).def flow/common/stream_gds.py flow/tile/gds_lanes.py $$(TILE_LANE_GDS)
	@echo "== $(5) GDS"
	rm -f $$@
	GDS_DEF=$$< GDS_OUT=$$@ TOP=$$(TILE_TOP) CELL_GDS="$$(TILE_CELL_GDS) $$(TILE_LANE_GDS)" MACRO_LEFS="$$(TILE_LANE_LEF)" \
	  klayout -zz -r flow/common/stream_gds.py 2>&1 | tee $(2)/logs/gds.log
	GDS_IN=$$@ LANE_GDS="$$(TILE_LANE_GDS)" LANE_LEF=$$(TILE_LANE_LEF) LANE_COUNT=8 \
	  python3 flow/tile/gds_lanes.py 2>&1 | tee $(2)/logs/gds_lanes.log

.PHONY: $(1)-sources $(1)-synth $(1)-patch $(1)-route $(1)-final $(1)-gds
$(1)-sources: $(2)/src/patched
$(1)-synth: $(2)/synth/$$(TILE_TOP).v
$(1)-patch: $(2)/patch/patch.tcl
$(1)-route: $(2)/eco.odb
$(1)-final: $(2)/final/$$(TILE_TOP).def
$(1)-gds: $(2)/final/$$(TILE_TOP).gds
endef

$(eval $(call eco_rules,eco,$(ECO),$(ECO_PATCHES),$(ECO_START),ECO))
$(eval $(call eco_rules,eco2,$(ECO2),$(ECO2_PATCHES),$(ECO2_START),ECO2))

ECO_SRC = $(ECO)/src
ECO_TILE_RTL = $(patsubst %,$(ECO_SRC)/%,$(TILE_RTL))
ECO_FINAL = $(ECO)/final
ECO2_SRC = $(ECO2)/src
ECO2_TILE_RTL = $(patsubst %,$(ECO2_SRC)/%,$(TILE_RTL))
ECO2_FINAL = $(ECO2)/final

# Release 1.2's ECO tile is rebuilt, not signed off again, and must be that of run release_1_2
ECO_DEF_SHA256 = d326838c6c9fe34a1745700adac9fe2f375b098e2d2a9ca472310e17e8dba439

.PHONY: eco-def-check
eco-def-check: $(ECO_FINAL)/$(TILE_TOP).def
	@echo "== release 1.2's ECO DEF against run release_1_2"
	@echo "$(ECO_DEF_SHA256)  $<" | sha256sum --check

# Pictures of the ECO's corner of the spine, the new cells in red and the removed ones in blue
# eco_picture: picture, final DEF, start DEF, area, log
define eco_picture
	@echo "== ECO picture $(1)"
	mkdir -p $(dir $(1))
	PICTURE_DEF=$(2) PICTURE_START_DEF=$(3) PICTURE_PNG=$(1) PICTURE_AREA="$(4)" \
	  PICTURE_WIDTH=1200 CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TILE_LANE_LEF)" \
	  klayout -zz -r eco/picture.py 2>&1 | tee $(5)
	test -s $(1)
endef

doc/images/tile_eco.png: $(ECO_FINAL)/$(TILE_TOP).def $(ECO_START).def eco/picture.py
	$(call eco_picture,$@,$<,$(ECO_START).def,0 128 40 152,$(ECO)/logs/picture.log)

doc/images/tile_eco2.png: $(ECO2_FINAL)/$(TILE_TOP).def $(ECO2_START).def eco/picture.py
	$(call eco_picture,$@,$<,$(ECO2_START).def,0 128 40 152,$(ECO2)/logs/picture.log)

.PHONY: eco-routed-picture eco2-routed-picture
eco-routed-picture: doc/images/tile_eco.png
eco2-routed-picture: doc/images/tile_eco2.png
