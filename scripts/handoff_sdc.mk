# Hand-off constraints with resolved reference pins

# Sign-off reads each mode's SDC in a session for each corner, and at_mean_arrival picks another
# register at each corner, so every mode gets one file for each corner.
# The constraints are resolved and checked in OpenROAD on sign-off's database of the routed layout,
# as sign-off times them.
# The router's clock arrivals differ from OpenROAD's by about 0.02 ps, enough to break a near tie
# at the mean the other way, and it picked another lane register than sign-off at both corners.
HANDOFF_SDC_TIMER = openroad -no_splash -threads $(NUM_THREADS) -exit
HANDOFF_SDC = build/handoff_sdc
HANDOFF_SDC_MODES ?= func shift
HANDOFF_SDC_CORNERS ?= slow fast
HANDOFF_SDC_LANE_DB ?= $(SIGNOFF_LANE)/layout/final.odb
HANDOFF_SDC_TILE_DB ?= $(SIGNOFF_TILE)/layout/final.odb
HANDOFF_SDC_TIMEOUT = 1800

# Layout, abstracts, libraries and parasitics of a level at a corner
handoff_sdc_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_sdc_db = $(if $(filter lane,$(1)),$(HANDOFF_SDC_LANE_DB),$(HANDOFF_SDC_TILE_DB))
handoff_sdc_lefs = $(TECH_LEF) $(CELL_LEFS) $(if $(filter lane,$(1)),$(MACRO_LEFS),$(LANE_VIEWS)/$(LANE_TOP).lef)
# Sign-off times the clock gates from its own copies of the sequential cells' Liberty, in which
# the gate's clock arc has no condition. With the kit's, a gate whose test enable is held high in
# shift mode passes no edge in OpenROAD, its registers drop out of the mean, and another register
# is picked. The copies are read from sign-off's run of the level.
handoff_sdc_signoff = $(if $(filter lane,$(1)),$(SIGNOFF_LANE),$(SIGNOFF_TILE))
handoff_sdc_libs = $(foreach lib,$(call cell_libs,$(call handoff_sdc_code,$(2)),RVT LVT SLVT),\
    $(if $(findstring _SEQ_,$(lib)),$(call handoff_sdc_signoff,$(1))/liberty$(lib),$(lib))) \
  $(if $(filter lane,$(1)),$(MACRO_LIBS),$(LANE_VIEWS)/$(LANE_TOP)_$(2).lib)
handoff_sdc_spef = $(call handoff_sdc_signoff,$(1))/parasitics/$(call handoff_sdc_code,$(2)).spef
handoff_sdc_record = $(call handoff_sdc_signoff,$(1))/timing/$(2)/$(call handoff_sdc_code,$(3))/effective.sdc
handoff_sdc_files = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(HANDOFF_SDC)/trsv_$(1)_$(mode)_$(corner).sdc))

# handoff_sdc_write: level, mode, corner
define handoff_sdc_write
$(HANDOFF_SDC)/trsv_$(1)_$(2)_$(3).sdc: constraints/trsv_$(1)_$(2).sdc scripts/handoff_sdc.tcl $(call handoff_sdc_db,$(1)) \
    $(call handoff_sdc_spef,$(1),$(3)) $(call handoff_sdc_libs,$(1),$(3)) $(call handoff_sdc_lefs,$(1))
	@echo "== hand-off SDC, $(1) $(2) mode, $(3) corner"
	@rm -f $$@
	@mkdir -p $(HANDOFF_SDC)/logs
	@HANDOFF_SDC_IN=$$< HANDOFF_SDC_OUT=$$@ HANDOFF_CORNER=$(3) HANDOFF_DB=$(call handoff_sdc_db,$(1)) \
	  HANDOFF_LEFS="$(call handoff_sdc_lefs,$(1))" HANDOFF_LIBS="$(call handoff_sdc_libs,$(1),$(3))" \
	  HANDOFF_SPEF=$(call handoff_sdc_spef,$(1),$(3)) HANDOFF_SIGNOFF_SDC=$(call handoff_sdc_record,$(1),$(2),$(3)) \
	  timeout $(HANDOFF_SDC_TIMEOUT) $(HANDOFF_SDC_TIMER) scripts/handoff_sdc.tcl 2>&1 \
	  | tee $(HANDOFF_SDC)/logs/trsv_$(1)_$(2)_$(3).log
endef

$(foreach level,lane tile,$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_write,$(level),$(mode),$(corner))))))

# The tile's views of the lane are those that make finds when it starts, so, as in the hand-off,
# build the tile in a make of its own before this one.
.PHONY: handoff-sdc
handoff-sdc: $(call handoff_sdc_files,lane) $(call handoff_sdc_files,tile)

# Check
# Every port is timed in a session of its own with the project's SDC and with the written one,
# at the same layout, corner and parasitics. HANDOFF_CHECK_LANE_DB and _TILE_DB put another
# layout under the check alone.
HANDOFF_CHECK ?= $(HANDOFF_SDC)/check
HANDOFF_CHECK_LANE_DB ?= $(HANDOFF_SDC_LANE_DB)
HANDOFF_CHECK_TILE_DB ?= $(HANDOFF_SDC_TILE_DB)
handoff_check_db = $(if $(filter lane,$(1)),$(HANDOFF_CHECK_LANE_DB),$(HANDOFF_CHECK_TILE_DB))
handoff_check_runs = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(HANDOFF_CHECK)/trsv_$(1)_$(mode)_$(corner)_project.tsv $(HANDOFF_CHECK)/trsv_$(1)_$(mode)_$(corner)_written.tsv))

# handoff_check_time: level, mode, corner, role, SDC
define handoff_check_time
$(HANDOFF_CHECK)/trsv_$(1)_$(2)_$(3)_$(4).tsv: $(5) scripts/handoff_sdc_check.tcl FORCE
	@echo "== hand-off SDC check, $(1) $(2) mode, $(3) corner, $(4) SDC"
	@rm -f $$@
	@mkdir -p $(HANDOFF_CHECK)
	@CHECK_STEP=time CHECK_ROLE=$(4) CHECK_SDC=$(5) CHECK_SLACKS=$$@ CHECK_DB=$(call handoff_check_db,$(1)) \
	  CHECK_LEFS="$(call handoff_sdc_lefs,$(1))" CHECK_LIBS="$(call handoff_sdc_libs,$(1),$(3))" \
	  CHECK_SPEF=$(call handoff_sdc_spef,$(1),$(3)) \
	  timeout $(HANDOFF_SDC_TIMEOUT) $(HANDOFF_SDC_TIMER) scripts/handoff_sdc_check.tcl 2>&1 \
	  | tee $(HANDOFF_CHECK)/trsv_$(1)_$(2)_$(3)_$(4).log
endef

$(foreach level,lane tile,$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_check_time,$(level),$(mode),$(corner),project,constraints/trsv_$(level)_$(mode).sdc))\
  $(eval $(call handoff_check_time,$(level),$(mode),$(corner),written,$(HANDOFF_SDC)/trsv_$(level)_$(mode)_$(corner).sdc)))))

# handoff_check_level: level
define handoff_check_level
.PHONY: handoff-sdc-check-$(1)
handoff-sdc-check-$(1): $(call handoff_check_runs,$(1))
	@echo "== hand-off SDC check, $(1)"
	@CHECK_STEP=compare CHECK_LEVEL=trsv_$(1) CHECK_PAIRS="$$^" \
	  timeout $(HANDOFF_SDC_TIMEOUT) $(HANDOFF_SDC_TIMER) scripts/handoff_sdc_check.tcl 2>&1 \
	  | tee $(HANDOFF_CHECK)/trsv_$(1).log
endef

$(eval $(call handoff_check_level,lane))
$(eval $(call handoff_check_level,tile))

.PHONY: handoff-sdc-check
handoff-sdc-check: handoff-sdc-check-lane handoff-sdc-check-tile

# Check on a lane whose reference register is renamed
# The copy renames the register of the functional SDC at the first corner, and the check of that
# SDC must then fail on its reference pin. The SDC is held as it is (-o), since written again
# from the copy it would name another register.
HANDOFF_MISSING = build/c/handoff_sdc_missing_pin
HANDOFF_MISSING_SDC = $(HANDOFF_SDC)/trsv_lane_func_$(firstword $(HANDOFF_SDC_CORNERS)).sdc

.PHONY: handoff-sdc-missing-pin
handoff-sdc-missing-pin: $(HANDOFF_MISSING_SDC) scripts/handoff_sdc_rename.tcl
	@echo "== hand-off SDC check on a lane without its reference register"
	@rm -rf $(HANDOFF_MISSING)
	@mkdir -p $(HANDOFF_MISSING)
	@RENAME_DB_IN=$(HANDOFF_SDC_LANE_DB) RENAME_DB_OUT=$(HANDOFF_MISSING)/trsv_lane.odb RENAME_SDC=$(HANDOFF_MISSING_SDC) \
	  timeout $(HANDOFF_SDC_TIMEOUT) $(HANDOFF_SDC_TIMER) scripts/handoff_sdc_rename.tcl 2>&1 | tee $(HANDOFF_MISSING)/rename.log
	@if $(MAKE) --no-print-directory -o $(HANDOFF_MISSING_SDC) handoff-sdc-check-lane HANDOFF_CHECK=$(HANDOFF_MISSING)/check \
	    HANDOFF_CHECK_LANE_DB=$(HANDOFF_MISSING)/trsv_lane.odb HANDOFF_SDC_MODES=func \
	    HANDOFF_SDC_CORNERS=$(firstword $(HANDOFF_SDC_CORNERS)) > $(HANDOFF_MISSING)/check.log 2>&1; then \
	  echo "FAIL: handoff sdc missing pin: the check passed on a lane without its reference register"; exit 1; \
	fi
	@grep 'FAIL: handoff sdc check' $(HANDOFF_MISSING)/check.log || \
	  { tail -20 $(HANDOFF_MISSING)/check.log; echo "FAIL: handoff sdc missing pin: the check stopped for another reason"; exit 1; }
	@grep -q 'FAIL: handoff sdc check: reference pin .* matches 0 pins' $(HANDOFF_MISSING)/check.log || \
	  { echo "FAIL: handoff sdc missing pin: the check failed, but not on the reference pin"; exit 1; }
	@echo "handoff sdc missing pin: passed, the check failed on the renamed register"
