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

# the lane's views are made ahead of the stamps that read them, so that a new lane reaches the tile
$(TILE)/stamps/1_synth $(TILE)/stamps/2_floorplan: $(agg_tile_MACRO_LEFS) $(agg_tile_MACRO_LIBS) $(agg_tile_MACRO_FAST_LIBS)

# the report scripts read the layout and change nothing in it
TILE_REPORT_SCRIPTS = flow/agg_tile/ir_drop.tcl flow/agg_tile/level_clocks.tcl flow/agg_tile/spine_cut.tcl
agg_tile_DESIGN_FILES = $(filter-out $(TILE_REPORT_SCRIPTS),$(wildcard flow/agg_tile/*.tcl)) $(wildcard constraints/agg_tile_*.sdc) \
    $(FLOW_LIB) $(HOOKS)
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

# trunk, column branches and trees, then repair on the built tree
$(TILE)/stamps/4_cts: $(TILE)/3_place.odb FORCE
	@scripts/stamp.sh $@ "" $< $(agg_tile_DESIGN_FILES)

$(TILE)/4_cts.odb: $(TILE)/stamps/4_cts
	@echo "clock tree and repair of agg_tile"
	$(tile_env) $(call run_layout,flow/agg_tile/cts.tcl,$(TILE)/logs/4_cts.log)
	@scripts/check_log.sh $(TILE)/logs/4_cts.log '$(SDC_WARNING_PATTERN)'
	@cat $(TILE)/reports/4_cts.rpt

# global route and repair; the spine must route without overflow
$(TILE)/stamps/5_1_grt: $(TILE)/4_cts.odb FORCE
	@scripts/stamp.sh $@ "" $< $(agg_tile_DESIGN_FILES)

$(TILE)/5_1_grt.odb: $(TILE)/stamps/5_1_grt
	@echo "global route and repair of agg_tile"
	$(tile_env) $(call run_layout,flow/lib/global_route.tcl,$(TILE)/logs/5_1_grt.log)
	@scripts/check_log.sh $(TILE)/logs/5_1_grt.log '$(SDC_WARNING_PATTERN)'
	@cat $(TILE)/reports/5_1_grt.rpt

$(TILE)/stamps/5_route: $(TILE)/5_1_grt.odb $(call macro_outside,agg_tile) FORCE
	@scripts/stamp.sh $@ "" $< $(agg_tile_DESIGN_FILES) $(call macro_outside,agg_tile)

$(TILE)/5_route.odb: $(TILE)/stamps/5_route
	@echo "detailed route of agg_tile"
	$(tile_env) $(call run_layout,flow/lib/detail_route.tcl,$(TILE)/logs/5_route.log)
	@scripts/check_log.sh $(TILE)/logs/5_route.log '$(SDC_WARNING_PATTERN)'
	@cat $(TILE)/reports/5_route.rpt

$(TILE)/5_route.def $(TILE)/5_route.spef: $(TILE)/5_route.odb

# ECO on the routed layout, fill, and the final database, DEF, netlist and parasitics
$(TILE)/stamps/6_final: $(TILE)/5_route.odb $(call macro_outside,agg_tile) FORCE
	@scripts/stamp.sh $@ "" $< $(agg_tile_DESIGN_FILES) $(call macro_outside,agg_tile)

$(TILE)/6_final.odb: $(TILE)/stamps/6_final
	@echo "eco and fill of agg_tile"
	$(tile_env) $(call run_layout,flow/lib/final.tcl,$(TILE)/logs/6_final.log)
	@scripts/check_log.sh $(TILE)/logs/6_final.log '$(SDC_WARNING_PATTERN)'
	@cat $(TILE)/reports/6_final.rpt

$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE)/6_final.odb

# GDS: the kit's cells merged into the DEF, then the lanes' own GDS into their cell. The layout reader finds a LEF by
# a relative path from the DEF's folder, so the lane abstract goes by its full path; without its size, the reader
# placed the mirrored lanes a lane's height too low.
TILE_GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(abspath $(agg_tile_MACRO_LEFS))

$(TILE)/stamps/gds: $(TILE)/final.def $(LANE)/final.gds FORCE
	@scripts/stamp.sh $@ "$(GDS_ALLOW_EMPTY) $(TILE_GDS_LEFS)" $< $(LANE)/final.gds scripts/def2gds.py \
	    flow/agg_tile/merge_lane_gds.py $(KLAYOUT_TECH) $(CELL_GDS)

$(TILE)/final.gds: $(TILE)/stamps/gds
	@echo "GDS of agg_tile"
	python3 scripts/def2gds.py --def $(TILE)/final.def --lyt $(KLAYOUT_TECH) \
	    --lef $(TILE_GDS_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)|agg_lane' \
	    --out $@.tile > $(TILE)/logs/gds.log 2>&1 || { tail -5 $(TILE)/logs/gds.log; exit 1; }
	python3 flow/agg_tile/merge_lane_gds.py --tile $@.tile --lane $(LANE)/final.gds --kit-gds $(CELL_GDS) \
	    --keep-names '$(GDS_ALLOW_EMPTY)' --out $@.new >> $(TILE)/logs/gds.log 2>&1 || { tail -5 $(TILE)/logs/gds.log; exit 1; }
	@rm -f $@.tile
	@mv -f $@.new $@
	@tail -2 $(TILE)/logs/gds.log

# abstract, timing views, netlist, parasitics and constraints, one corner a session
$(TILE)/stamps/views: $(TILE)/6_final.odb $(LANE)/views/agg_lane_typical.lib FORCE
	@scripts/stamp.sh $@ "" $< $(TILE)/final.spef $(wildcard constraints/agg_tile_*.sdc) flow/lib/views.tcl flow/lib/common.tcl \
	    $(LANE)/views/agg_lane_typical.lib

$(TILE)/views/agg_tile_%.lib: $(TILE)/stamps/views
	@echo "$* views of agg_tile"
	$(tile_env) MACRO_TYPICAL_LIBS=$(LANE)/views/agg_lane_typical.lib VIEW_STAGE=6_final VIEW_SPEF=final.spef VIEW_CORNER=$* \
	$(call run_layout,flow/lib/views.tcl,$(TILE)/logs/views_$*.log)

$(TILE)/views/agg_tile.lef $(TILE)/views/agg_tile.v $(TILE)/views/agg_tile.sdc: $(TILE)/views/agg_tile_slow.lib

# clock arrival at the port registers, and at the lanes' registers against the spine's
$(TILE)/reports/port_clocks.rpt: $(TILE)/6_final.odb flow/lib/port_clocks.tcl
	$(tile_env) CLOCK_STAGE=6_final CLOCK_SPEF=final.spef \
	$(call run_layout,flow/lib/port_clocks.tcl,$(TILE)/logs/port_clocks.log)

$(TILE)/reports/level_clocks.rpt: $(TILE)/6_final.odb $(LANE)/reports/port_clocks.rpt flow/agg_tile/level_clocks.tcl
	$(tile_env) CLOCK_STAGE=6_final CLOCK_SPEF=final.spef LANE_CLOCKS=$(LANE)/reports/port_clocks.rpt \
	$(call run_layout,flow/agg_tile/level_clocks.tcl,$(TILE)/logs/level_clocks.log)
	@cat $@

# routed nets across the spine's cuts between lane columns
$(TILE)/reports/spine_cut.rpt: $(TILE)/6_final.odb flow/agg_tile/spine_cut.tcl
	$(tile_env) CUT_STAGE=6_final $(call run_layout,flow/agg_tile/spine_cut.tcl,$(TILE)/logs/spine_cut.log)
	@cat $@

# static drop from the bumps at a set activity, while sign-off's workload is not available
$(TILE)/reports/ir_drop.rpt: $(TILE)/6_final.odb flow/agg_tile/ir_drop.tcl flow/agg_tile/setup.tcl
	$(tile_env) IR_STAGE=6_final IR_SPEF=final.spef \
	$(call run_layout,flow/agg_tile/ir_drop.tcl,$(TILE)/logs/ir_drop.log)
	@tail -2 $@

# the routed layout, drawn at twice the size and scaled down, so that the wires show and the file stays small
$(TILE)/agg_tile.png: $(TILE)/final.def scripts/save_image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@.large.png IMAGE_WIDTH=$$((2 * $(agg_tile_IMAGE_WIDTH))) MACRO_LEFS="$(agg_tile_MACRO_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/save_image.tcl > $(TILE)/logs/routed_image.log 2>&1
	magick $@.large.png -resize $(agg_tile_IMAGE_WIDTH)x -colors 64 $@
	@rm -f $@.large.png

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

.PHONY: tile synth-tile floorplan-tile place-gp-tile place-tile cts-tile grt-tile route-tile final-tile gds-tile \
    views-tile clocks-tile ir-tile cut-tile sdc-tile image-tile lane-abstract-provisional check-floorplan check-floorplan-bad

tile: gds-tile views-tile image-tile check-floorplan

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
place-gp-tile: $(TILE)/3_1_place_gp.odb
place-tile: $(TILE)/3_place.odb
cts-tile: $(TILE)/4_cts.odb
grt-tile: $(TILE)/5_1_grt.odb
route-tile: $(TILE)/5_route.odb
final-tile: $(TILE)/6_final.odb
gds-tile: $(TILE)/final.gds
views-tile: $(TILE)/views/agg_tile_slow.lib $(TILE)/views/agg_tile_typical.lib $(TILE)/views/agg_tile_fast.lib \
    $(TILE)/views/agg_tile.lef
clocks-tile: $(TILE)/reports/port_clocks.rpt $(TILE)/reports/level_clocks.rpt
ir-tile: $(TILE)/reports/ir_drop.rpt
cut-tile: $(TILE)/reports/spine_cut.rpt
sdc-tile: $(TILE)/sdc_check.log
lane-abstract-provisional: $(TILE_SCRATCH)/agg_lane_provisional.lef

image-tile: $(TILE)/agg_tile_placed.png $(TILE)/agg_tile.png
	cp $(TILE)/agg_tile_placed.png doc/images/agg_tile_placed.png
	cp $(TILE)/agg_tile.png doc/images/agg_tile.png

check-floorplan: $(TILE)/check_floorplan.log
check-floorplan-bad: $(TILE_SCRATCH)/check_floorplan_bad.log
