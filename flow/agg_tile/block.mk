TILE := $(BUILD)/agg_tile
TILE_SCRATCH := $(BUILD)/flow_tile

agg_tile_RTL = rtl/agg_tile.v $(sort $(wildcard rtl/spine/*.v)) rtl/common/agg_sync.v rtl/common/agg_clock_gate.v \
    rtl/lane/agg_lane.v
agg_tile_SDC = constraints/agg_tile_func.sdc
agg_tile_SDC_MODES = constraints/agg_tile_func.sdc constraints/agg_tile_shift.sdc
agg_tile_BLACKBOXES = agg_lane
agg_tile_IMAGE_WIDTH = 900

# lane views: those of the placed lane, or an abstract from the lane's floorplan while it is not placed (no timing)
TILE_LANE_VIEWS ?= placed
ifeq ($(TILE_LANE_VIEWS),placed)
agg_tile_MACRO_LEFS = $(LANE)/views/agg_lane.lef
agg_tile_MACRO_LIBS = $(LANE)/views/agg_lane_slow.lib
agg_tile_MACRO_FAST_LIBS = $(LANE)/views/agg_lane_fast.lib
else
agg_tile_MACRO_LEFS = $(TILE_SCRATCH)/agg_lane_provisional.lef
agg_tile_MACRO_LIBS =
agg_tile_MACRO_FAST_LIBS =
endif

$(eval $(call synthesis_rules,agg_tile))

agg_tile_DESIGN_FILES = $(wildcard flow/agg_tile/*.tcl) $(wildcard constraints/agg_tile_*.sdc) $(FLOW_LIB) $(HOOKS)
tile_env = $(call design_env,agg_tile)

$(TILE_SCRATCH)/agg_lane_provisional.lef: $(LANE)/2_floorplan.odb flow/agg_tile/lane_abstract.tcl flow/agg_lane/pins.tcl
	@mkdir -p $(TILE_SCRATCH)
	$(call design_env,agg_lane) ABSTRACT_LEF=$@ \
	$(call run_layout,flow/agg_tile/lane_abstract.tcl,$(TILE_SCRATCH)/lane_abstract.log)

# floorplan, power grid and scan swap
$(TILE)/stamps/2_floorplan: $(TILE)/1_synth.v FORCE
	@scripts/stamp.sh $@ "$(DONT_USE_CELLS)" $< $(agg_tile_DESIGN_FILES) scripts/scan_swap.tcl $(KIT_FILES) \
	    $(agg_tile_MACRO_LEFS) $(agg_tile_MACRO_LIBS) $(agg_tile_MACRO_FAST_LIBS)

$(TILE)/2_floorplan.odb: $(TILE)/stamps/2_floorplan
	@echo "floorplan of agg_tile"
	$(tile_env) $(call run_layout,flow/lib/floorplan.tcl,$(TILE)/logs/2_floorplan.log)
	@scripts/check_log.sh $(TILE)/logs/2_floorplan.log '$(SDC_WARNING_PATTERN)'

# pins, global placement and scan stitch
$(TILE)/stamps/3_1_place_gp: $(TILE)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ "" $< $(agg_tile_DESIGN_FILES) scripts/scan_stitch.tcl

$(TILE)/3_1_place_gp.odb: $(TILE)/stamps/3_1_place_gp
	@echo "global placement and scan stitch of agg_tile"
	$(tile_env) $(call run_layout,flow/lib/place_global.tcl,$(TILE)/logs/3_1_place_gp.log)
	@scripts/check_log.sh $(TILE)/logs/3_1_place_gp.log '$(SDC_WARNING_PATTERN)'

# lane chains, repair and detailed placement
$(TILE)/stamps/3_place: $(TILE)/3_1_place_gp.odb FORCE
	@scripts/stamp.sh $@ "" $< $(agg_tile_DESIGN_FILES)

$(TILE)/3_place.odb: $(TILE)/stamps/3_place
	@echo "repair and detailed placement of agg_tile"
	$(tile_env) $(call run_layout,flow/agg_tile/place.tcl,$(TILE)/logs/3_place.log)
	@cat $(TILE)/reports/3_place.rpt

$(TILE)/3_place.def $(TILE)/3_place.v: $(TILE)/3_place.odb

# each mode read alone, as sign-off reads it
$(TILE)/sdc_check.log: $(TILE)/3_place.odb $(wildcard constraints/agg_tile_*.sdc) flow/lib/check_sdc.tcl
	@echo "constraints of agg_tile"
	@rm -f $@
	for sdc in $(agg_tile_SDC_MODES); do \
	    $(tile_env) CHECK_STAGE=3_place CHECK_SDC=$$sdc \
	    $(call run_layout,flow/lib/check_sdc.tcl,$@.mode) && cat $@.mode >> $@ && \
	    scripts/check_log.sh $@.mode '$(SDC_WARNING_PATTERN)|^Warning: There (is|are)' || exit 1; \
	done
	@rm -f $@.mode

# drawn at twice the size, so that the cells of the strips show, then scaled down
$(TILE)/agg_tile_placed.png: $(TILE)/3_place.def scripts/save_image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@.large.png IMAGE_WIDTH=$$((2 * $(agg_tile_IMAGE_WIDTH))) MACRO_LEFS="$(agg_tile_MACRO_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/save_image.tcl > $(TILE)/logs/image.log 2>&1
	magick $@.large.png -resize $(agg_tile_IMAGE_WIDTH)x -colors 64 $@
	@rm -f $@.large.png

# floorplan and scan check of both levels, from their DEFs
$(TILE_SCRATCH)/agg_lane_2_floorplan.def: $(LANE)/2_floorplan.odb flow/agg_tile/write_def.tcl
	@mkdir -p $(TILE_SCRATCH)
	DEF_FROM=$< DEF_TO=$@ $(call run_layout,flow/agg_tile/write_def.tcl,$(TILE_SCRATCH)/lane_floorplan_def.log)

CHECK_FLOORPLAN = $(OPENROAD) -python -no_init -no_splash -exit scripts/check_floorplan.py \
    --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEFS) --lane-macro-lef $(agg_lane_MACRO_LEFS) --tile-macro-lef $(agg_tile_MACRO_LEFS)

$(TILE)/check_floorplan.log: $(TILE_SCRATCH)/agg_lane_2_floorplan.def $(LANE)/3_place.def $(TILE)/3_place.def \
    scripts/check_floorplan.py flow/agg_lane/setup.tcl flow/agg_tile/setup.tcl
	$(CHECK_FLOORPLAN) --lane-floorplan-def $(TILE_SCRATCH)/agg_lane_2_floorplan.def --lane-def $(LANE)/3_place.def \
	    --tile-def $(TILE)/3_place.def > $@.new 2>&1 || { grep -E "^(FAIL|error)" $@.new; exit 1; }
	@mv -f $@.new $@
	@tail -1 $@

# the tile alone passes, and fails once its first lane is turned to MX
$(TILE_SCRATCH)/check_floorplan_bad.log: $(TILE)/3_place.def tests/cases/tile_lane_mirrored.sed scripts/check_floorplan.py
	@mkdir -p $(TILE_SCRATCH)
	$(CHECK_FLOORPLAN) --tile-def $< > $@.good 2>&1 || { grep -E "^(FAIL|error)" $@.good; exit 1; }
	sed -E -f tests/cases/tile_lane_mirrored.sed $< > $(TILE_SCRATCH)/tile_lane_mirrored.def
	if $(CHECK_FLOORPLAN) --tile-def $(TILE_SCRATCH)/tile_lane_mirrored.def > $@.new 2>&1; then \
	    echo "error: the check passed a mirrored lane"; exit 1; fi
	@grep -E "^FAIL|rules failed" $@.new
	@grep -qE "^FAIL  tile: top-row lane .* is MX, planned R0" $@.new
	@rm -f $@.good
	@mv -f $@.new $@

.PHONY: tile synth-tile floorplan-tile place-gp-tile place-tile sdc-tile image-tile lane-abstract-provisional \
    check-floorplan check-floorplan-bad

tile: place-tile image-tile check-floorplan

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
place-gp-tile: $(TILE)/3_1_place_gp.odb
place-tile: $(TILE)/3_place.odb
sdc-tile: $(TILE)/sdc_check.log
lane-abstract-provisional: $(TILE_SCRATCH)/agg_lane_provisional.lef

image-tile: $(TILE)/agg_tile_placed.png
	cp $< doc/images/agg_tile_placed.png

check-floorplan: $(TILE)/check_floorplan.log
check-floorplan-bad: $(TILE_SCRATCH)/check_floorplan_bad.log
