# Hand-off to chip integration

HANDOFF = build/handoff
# The views' checks and the constraints' runs are sessions of one or two threads each, which
# make runs side by side, four at a time, with the output of each kept together.
HANDOFF_JOBS = 4

# Lane views and layout
HANDOFF_LANE = $(addprefix $(LANE_VIEWS)/$(LANE_TOP),.lef .v _slow.lib _fast.lib _typical.lib \
    _slow.spef _fast.spef _typical.spef) \
  $(LANE_FINAL)/$(LANE_TOP).gds constraints/trsv_lane_func.sdc constraints/trsv_lane_shift.sdc

# Tile layout, top netlist and parasitics, abstract and timing views
# The final stage writes the SPEF beside the netlist, one file for both corners.
HANDOFF_TILE = $(addprefix $(RELEASE_FINAL)/$(TILE_TOP),.gds .v .spef) \
  constraints/trsv_tile_func.sdc constraints/trsv_tile_shift.sdc \
  $(TILE_ABSTRACT) $(TILE_LIBERTY) $(TILE_VIEW_SDC) $(TILE_LIBERTY_CHECK)

# Constraints by mode and corner with every reference pin resolved, for timers without sign-off's
# procedures
HANDOFF_SDC_LANE = $(call handoff_sdc_files,lane)
HANDOFF_SDC_TILE = $(call handoff_sdc_files,tile)

# Lane port budget and flat timing
HANDOFF_BUDGET = signoff/trsv_lane.budget.toml $(FLAT)/port_budget.txt $(FLAT)/port_budget.csv
HANDOFF_TIMING = $(FLAT_REPORTS) $(FLAT_REPORTS:.txt=.log)

# Sign-off's routed netlists and parasitics, which flat timing reads
HANDOFF_SIGNOFF_LANE = $(SIGNOFF_LANE)/layout/final.v $(call signoff_spef,lane,slow) $(call signoff_spef,lane,fast)
HANDOFF_SIGNOFF_TILE = $(SIGNOFF_TILE)/layout/final.v $(call signoff_spef,tile,slow) $(call signoff_spef,tile,fast)

# The tile rules pick the lane's views and GDS when make reads them, and flat timing picks
# sign-off's netlists the same way, so each level is built by a make of its own after the one
# before it. In a single make the tile would take the views of the lane's clock tree stage and
# stream its GDS without the lanes' layout. Only sign-off's whole runs write the routed netlists
# and parasitics that flat timing needs, so the hand-off stops before flat timing without them.
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	@echo "== hand-off, lane"
	$(MAKE) lane-views lane-gds
	@echo "== hand-off, tile"
	$(MAKE) tile-gds tile-gds-check
	@for file in $(HANDOFF_SIGNOFF_LANE) $(HANDOFF_SIGNOFF_TILE); do \
	  test -s $$file || { echo "FAIL: handoff: no $$file, so flat timing would run on placement"; exit 1; }; \
	done
	@echo "== hand-off, tile abstract and timing views"
	$(MAKE) -j $(HANDOFF_JOBS) -O tile-abstract tile-liberty tile-liberty-check
	@echo "== hand-off, constraints with resolved reference pins"
	$(MAKE) -j $(HANDOFF_JOBS) -O handoff-sdc handoff-sdc-check handoff-sdc-missing-pin
	@echo "== hand-off, flat timing"
	$(MAKE) flat-timing
	@echo "== hand-off, files"
	python3 scripts/handoff.py --out $(HANDOFF) \
	  --into trsv_lane $(HANDOFF_LANE) $(HANDOFF_SDC_LANE) \
	  --into trsv_tile $(HANDOFF_TILE) $(HANDOFF_SDC_TILE) \
	  --into budget $(HANDOFF_BUDGET) \
	  --into timing $(HANDOFF_TIMING) \
	  --routed $(FLAT_REPORTS) \
	  --newer $(LANE_FINAL)/$(LANE_TOP).def $(HANDOFF_SIGNOFF_LANE) $(HANDOFF_SDC_LANE) \
	  --newer $(RELEASE_FINAL)/$(TILE_TOP).def $(HANDOFF_SIGNOFF_TILE) $(RELEASE_FINAL)/$(TILE_TOP).spef \
	    $(TILE_ABSTRACT) $(TILE_LIBERTY) $(HANDOFF_SDC_TILE)
