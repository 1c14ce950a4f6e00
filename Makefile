include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS := 4
BUILD := build
OPENROAD ?= openroad

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THRESHOLDS := LVT SLVT

cell_libs = $(foreach vt,$(THRESHOLDS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS := $(strip $(call cell_libs,SS))
FAST_LIBS := $(strip $(call cell_libs,FF))
TYPICAL_LIBS := $(strip $(call cell_libs,TT))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
# the R library gives only the tap cell
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
REGFILE_LEF := $(LEF_DIR)/fakeregfile_128x64.lef
REGFILE_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
# the tap cell comes from the R library
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the register file ships no layout
GDS_ALLOW_EMPTY := fake.*

# DFFHQx4 has no scan twin, and synthesis maps to plain flops that the scan swap replaces
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*

export PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS DONT_USE_CELLS THREADS
export FLOW_ROOT := $(CURDIR)
export FLOW_HOOKS := $(CURDIR)/$(PNR_HOOKS)

FLOW_LIB := $(wildcard flow/lib/*.tcl)
LAYOUT_BASE := flow/lib/common.tcl flow/lib/helpers.tcl
HOOKS := $(wildcard $(PNR_HOOKS)/*.tcl)
KIT_FILES := $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS)

.PHONY: FORCE
FORCE:

# environment of a design's stages: $(call design_env,NAME)
design_env = DESIGN=$(1) RESULTS=$(BUILD)/$(1) REPORTS=$(BUILD)/$(1)/reports DESIGN_DIR=flow/$(1) \
    SDC_FILE=$($(1)_SDC) MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
    MACRO_FAST_LIBS="$($(1)_MACRO_FAST_LIBS)"

# synthesis of a design alone, usable by any block: $(call synthesis_rules,NAME)
define synthesis_rules
$(1)_SYNTH_INPUTS = $$($(1)_RTL) $$(wildcard constraints/$(1)_*.sdc) $$(SYNTH_SCRIPT) \
    $$(SLOW_LIBS) $$($(1)_MACRO_LIBS) $$(TECH_LEF) $$(CELL_LEFS) $$($(1)_MACRO_LEFS)

$$(BUILD)/$(1)/stamps/1_synth: FORCE
	@scripts/stamp.sh $$@ "$$($(1)_BLACKBOXES) $$($(1)_PARAMETERS) $$(SYNTH_DONT_USE)" $$($(1)_SYNTH_INPUTS)

$$(BUILD)/$(1)/1_synth.v: $$(BUILD)/$(1)/stamps/1_synth
	@mkdir -p $$(BUILD)/$(1)/logs
	@echo "synthesis of $(1)"
	SYNTH_TOP=$(1) SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
	SYNTH_LIBS="$$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" SYNTH_LEFS="$$(TECH_LEF) $$(CELL_LEFS) $$($(1)_MACRO_LEFS)" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_REPORTS=$$(BUILD)/$(1)/reports SYNTH_STAGES=$$(BUILD)/$(1)/synth_stages \
	SYNTH_NETLIST=$$@.new $$(call run_synthesis,$$(BUILD)/$(1)/logs/1_synth.log)
	@mv -f $$@.new $$@
	@scripts/check_log.sh $$(BUILD)/$(1)/logs/1_synth.log '$$(SDC_WARNING_PATTERN)'
	@grep -h "$$(SYNTH_SUMMARY_PATTERN)" $$(BUILD)/$(1)/logs/1_synth.log
	@scripts/vt_share.sh $$@
endef

# the lists of shapes past the outline beside the hardened blocks' abstracts that a design reads, which its detailed
# routing takes as obstructions: $(call macro_outside,NAME)
macro_outside = $(patsubst %.lef,%_outside.txt,$(filter $(BUILD)/%,$($(1)_MACRO_LEFS)))

# layout stages of a hardened block: $(call layout_rules,NAME)
define layout_rules
$(1)_DESIGN_FILES = $$(wildcard flow/$(1)/*.tcl) $$(wildcard constraints/$(1)_*.sdc) $$(LAYOUT_BASE) $$(HOOKS)
$(1)_B = $$(BUILD)/$(1)

$$($(1)_B)/stamps/2_floorplan: $$($(1)_B)/1_synth.v FORCE
	@scripts/stamp.sh $$@ "$$(DONT_USE_CELLS)" $$< $$($(1)_DESIGN_FILES) flow/lib/floorplan.tcl scripts/scan_swap.tcl \
	    $$(KIT_FILES) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS)

$$($(1)_B)/2_floorplan.odb: $$($(1)_B)/stamps/2_floorplan
	@echo "floorplan of $(1)"
	$$(call design_env,$(1)) $$(call run_layout,flow/lib/floorplan.tcl,$$($(1)_B)/logs/2_floorplan.log)
	@scripts/check_log.sh $$($(1)_B)/logs/2_floorplan.log '$$(SDC_WARNING_PATTERN)'

$$($(1)_B)/stamps/3_1_place_gp: $$($(1)_B)/2_floorplan.odb FORCE
	@scripts/stamp.sh $$@ "" $$< $$($(1)_DESIGN_FILES) flow/lib/place_global.tcl scripts/scan_stitch.tcl

$$($(1)_B)/3_1_place_gp.odb: $$($(1)_B)/stamps/3_1_place_gp
	@echo "global placement and scan stitch of $(1)"
	$$(call design_env,$(1)) $$(call run_layout,flow/lib/place_global.tcl,$$($(1)_B)/logs/3_1_place_gp.log)
	@scripts/check_log.sh $$($(1)_B)/logs/3_1_place_gp.log '$$(SDC_WARNING_PATTERN)'

$$($(1)_B)/stamps/3_place: $$($(1)_B)/3_1_place_gp.odb FORCE
	@scripts/stamp.sh $$@ "" $$< $$($(1)_DESIGN_FILES) flow/lib/place_detail.tcl

$$($(1)_B)/3_place.odb: $$($(1)_B)/stamps/3_place
	@echo "repair and detailed placement of $(1)"
	$$(call design_env,$(1)) $$(call run_layout,flow/lib/place_detail.tcl,$$($(1)_B)/logs/3_place.log)
	@cat $$($(1)_B)/reports/3_place.rpt
	@scripts/vt_share.sh $$($(1)_B)/3_place.v

$$($(1)_B)/3_place.def $$($(1)_B)/3_place.v: $$($(1)_B)/3_place.odb

$$($(1)_B)/stamps/4_cts: $$($(1)_B)/3_place.odb FORCE
	@scripts/stamp.sh $$@ "" $$< $$($(1)_DESIGN_FILES) flow/lib/cts.tcl

$$($(1)_B)/4_cts.odb: $$($(1)_B)/stamps/4_cts
	@echo "clock tree and repair of $(1)"
	$$(call design_env,$(1)) $$(call run_layout,flow/lib/cts.tcl,$$($(1)_B)/logs/4_cts.log)
	@scripts/check_log.sh $$($(1)_B)/logs/4_cts.log '$$(SDC_WARNING_PATTERN)'
	@cat $$($(1)_B)/reports/4_cts.rpt

$$($(1)_B)/stamps/5_1_grt: $$($(1)_B)/4_cts.odb FORCE
	@scripts/stamp.sh $$@ "" $$< $$($(1)_DESIGN_FILES) flow/lib/global_route.tcl

$$($(1)_B)/5_1_grt.odb: $$($(1)_B)/stamps/5_1_grt
	@echo "global route and repair of $(1)"
	$$(call design_env,$(1)) $$(call run_layout,flow/lib/global_route.tcl,$$($(1)_B)/logs/5_1_grt.log)
	@scripts/check_log.sh $$($(1)_B)/logs/5_1_grt.log '$$(SDC_WARNING_PATTERN)'
	@cat $$($(1)_B)/reports/5_1_grt.rpt

$$($(1)_B)/stamps/5_route: $$($(1)_B)/5_1_grt.odb $$(call macro_outside,$(1)) FORCE
	@scripts/stamp.sh $$@ "" $$< $$($(1)_DESIGN_FILES) flow/lib/detail_route.tcl $$(call macro_outside,$(1))

$$($(1)_B)/5_route.odb: $$($(1)_B)/stamps/5_route
	@echo "detailed route of $(1)"
	$$(call design_env,$(1)) $$(call run_layout,flow/lib/detail_route.tcl,$$($(1)_B)/logs/5_route.log)
	@scripts/check_log.sh $$($(1)_B)/logs/5_route.log '$$(SDC_WARNING_PATTERN)'
	@cat $$($(1)_B)/reports/5_route.rpt

$$($(1)_B)/5_route.def $$($(1)_B)/5_route.spef: $$($(1)_B)/5_route.odb

# last repairs on the routed layout, fill, and the final database, DEF, netlist and parasitics
$$($(1)_B)/stamps/6_final: $$($(1)_B)/5_route.odb $$(call macro_outside,$(1)) FORCE
	@scripts/stamp.sh $$@ "" $$< $$($(1)_DESIGN_FILES) flow/lib/final.tcl $$(call macro_outside,$(1))

$$($(1)_B)/6_final.odb: $$($(1)_B)/stamps/6_final
	@echo "eco and fill of $(1)"
	$$(call design_env,$(1)) $$(call run_layout,flow/lib/final.tcl,$$($(1)_B)/logs/6_final.log)
	@scripts/check_log.sh $$($(1)_B)/logs/6_final.log '$$(SDC_WARNING_PATTERN)'
	@cat $$($(1)_B)/reports/6_final.rpt
	@scripts/vt_share.sh $$($(1)_B)/final.v

$$($(1)_B)/final.def $$($(1)_B)/final.v $$($(1)_B)/final.spef: $$($(1)_B)/6_final.odb

# GDS: the kit's cell layouts merged into the DEF by the platform's layer map
$$($(1)_B)/stamps/gds: $$($(1)_B)/final.def FORCE
	@scripts/stamp.sh $$@ "$$(GDS_ALLOW_EMPTY)" $$< scripts/def2gds.py $$(KLAYOUT_TECH) $$(CELL_GDS)

$$($(1)_B)/final.gds: $$($(1)_B)/stamps/gds
	@echo "GDS of $(1)"
	python3 scripts/def2gds.py --def $$($(1)_B)/final.def --lyt $$(KLAYOUT_TECH) \
	    --lef $$(TECH_LEF) $$(CELL_LEFS) $$($(1)_MACRO_LEFS) --gds $$(CELL_GDS) --allow-empty '$$(GDS_ALLOW_EMPTY)' \
	    --out $$@.new > $$($(1)_B)/logs/gds.log 2>&1 || { tail -5 $$($(1)_B)/logs/gds.log; exit 1; }
	@mv -f $$@.new $$@
	@tail -1 $$($(1)_B)/logs/gds.log

# each mode read alone as sign-off reads it; a warning or an unconstrained endpoint fails
$$($(1)_B)/stamps/sdc_check: $$($(1)_B)/3_1_place_gp.odb FORCE
	@scripts/stamp.sh $$@ "$$($(1)_SDC_MODES)" $$< $$(wildcard constraints/$(1)_*.sdc) flow/lib/check_sdc.tcl

$$($(1)_B)/sdc_check.log: $$($(1)_B)/stamps/sdc_check
	@echo "constraints of $(1)"
	@rm -f $$@
	for sdc in $$($(1)_SDC_MODES); do \
	    $$(call design_env,$(1)) CHECK_STAGE=3_1_place_gp CHECK_SDC=$$$$sdc \
	    $$(call run_layout,flow/lib/check_sdc.tcl,$$@.mode) && cat $$@.mode >> $$@.new && \
	    scripts/check_log.sh $$@.mode '$$(SDC_WARNING_PATTERN)|$$(TIMING_SETUP_PATTERN)' || exit 1; \
	done
	@rm -f $$@.mode
	@mv -f $$@.new $$@

# abstract, timing views, netlist, parasitics and constraints of the final layout, one corner a session; the
# abstract is clipped to the outline, and the layout's own shapes past it are listed beside it
$$($(1)_B)/stamps/views: $$($(1)_B)/6_final.odb $$($(1)_B)/final.gds FORCE
	@scripts/stamp.sh $$@ "$$($(1)_ABSTRACT_SUPPLY_PIECE_UM)" $$< $$($(1)_B)/final.spef $$($(1)_B)/final.gds \
	    $$(wildcard constraints/$(1)_*.sdc) flow/lib/views.tcl flow/lib/common.tcl flow/lib/clip_abstract.py

$$($(1)_B)/views/$(1)_%.lib: $$($(1)_B)/stamps/views
	@echo "$$* views of $(1)"
	$$(call design_env,$(1)) VIEW_STAGE=6_final VIEW_SPEF=final.spef VIEW_CORNER=$$* \
	$$(call run_layout,flow/lib/views.tcl,$$($(1)_B)/logs/views_$$*.log)
	@if [ $$* = slow ]; then \
	    python3 flow/lib/clip_abstract.py --lef $$($(1)_B)/views/$(1).lef --gds $$($(1)_B)/final.gds \
	        --outside $$($(1)_B)/views/$(1)_outside.txt --supply-piece $$(or $$($(1)_ABSTRACT_SUPPLY_PIECE_UM),0) \
	        --out $$($(1)_B)/views/$(1).lef; \
	fi

$$($(1)_B)/views/$(1).lef $$($(1)_B)/views/$(1).v $$($(1)_B)/views/$(1).sdc $$($(1)_B)/views/$(1)_outside.txt: \
    $$($(1)_B)/views/$(1)_slow.lib

# clock arrival at the port registers against all registers
$$($(1)_B)/reports/port_clocks.rpt: $$($(1)_B)/6_final.odb flow/lib/port_clocks.tcl
	$$(call design_env,$(1)) CLOCK_STAGE=6_final CLOCK_SPEF=final.spef \
	$$(call run_layout,flow/lib/port_clocks.tcl,$$($(1)_B)/logs/port_clocks.log)

# static drop at a set activity, a quick look between sign-off runs
$$($(1)_B)/reports/ir_drop.rpt: $$($(1)_B)/6_final.odb flow/lib/ir_drop.tcl flow/$(1)/setup.tcl
	$$(call design_env,$(1)) IR_STAGE=6_final IR_SPEF=final.spef \
	$$(call run_layout,flow/lib/ir_drop.tcl,$$($(1)_B)/logs/ir_drop.log)
	@tail -2 $$@

$$($(1)_B)/stamps/image: $$($(1)_B)/3_place.def FORCE
	@scripts/stamp.sh $$@ "$$($(1)_IMAGE_WIDTH)" $$< scripts/save_image.tcl

$$($(1)_B)/$(1)_placed.png: $$($(1)_B)/stamps/image
	IMAGE_DEF=$$($(1)_B)/3_place.def IMAGE_PNG=$$@ IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_init -no_splash -exit scripts/save_image.tcl > $$($(1)_B)/logs/image.log 2>&1

doc/images/$(1)_placed.png: $$($(1)_B)/$(1)_placed.png
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_B)/stamps/routed_image: $$($(1)_B)/final.def FORCE
	@scripts/stamp.sh $$@ "$$($(1)_IMAGE_WIDTH)" $$< scripts/save_image.tcl

# the routed layout, drawn at twice the size and scaled down, so that the wires show and the file stays small
$$($(1)_B)/$(1).png: $$($(1)_B)/stamps/routed_image
	IMAGE_DEF=$$($(1)_B)/final.def IMAGE_PNG=$$@.large.png IMAGE_WIDTH=$$$$((2 * $$($(1)_IMAGE_WIDTH))) \
	MACRO_LEFS="$$($(1)_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen $$(OPENROAD) -no_init -no_splash -exit \
	    scripts/save_image.tcl > $$($(1)_B)/logs/routed_image.log 2>&1
	magick $$@.large.png -resize $$($(1)_IMAGE_WIDTH)x -colors 64 $$@
	@rm -f $$@.large.png

doc/images/$(1).png: $$($(1)_B)/$(1).png
	@mkdir -p $$(@D)
	cp $$< $$@

# equivalence of the placed netlist with the RTL, scan held off
$$($(1)_B)/stamps/eq: $$($(1)_B)/3_place.odb $$($(1)_B)/1_synth.v FORCE
	@scripts/stamp.sh $$@ "" $$(filter-out FORCE,$$^) flow/lib/eq_netlist.tcl tools/equivalence.sh $$($(1)_RTL)

$$($(1)_B)/eq/passed: $$($(1)_B)/stamps/eq
	@echo "equivalence of $(1)"
	@rm -f $$@
	$$(call design_env,$(1)) EQ_STAGE=3_place EQ_NETLIST=$$($(1)_B)/3_place_eq.v \
	$$(call run_layout,flow/lib/eq_netlist.tcl,$$($(1)_B)/logs/eq_netlist.log)
	tools/equivalence.sh $(1) $$($(1)_B)/eq $$($(1)_B)/3_place_eq.v $$($(1)_B)/synth_stages \
	    "$$(SLOW_LIBS) $$(abspath $$($(1)_MACRO_LIBS))" -- $$($(1)_RTL) > $$($(1)_B)/logs/eq.log 2>&1 \
	    || { tail -5 $$($(1)_B)/logs/eq.log; exit 1; }
	@grep -h "$$(EQUIVALENCE_VERDICT_PATTERN)" $$($(1)_B)/logs/eq.log | tee $$@
endef

include flow/agg_lane/block.mk
-include flow/agg_tile/block.mk
-include flow/agg_tile_eco/block.mk

model:
	$(MAKE) -C model

# the testbench's runs
test:

.PHONY: model test versions
versions:
	@$(tool_versions)
include targets.mk
include ci.mk
