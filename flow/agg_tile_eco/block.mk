ECO := $(BUILD)/agg_tile_eco

agg_tile_eco_SDC = constraints/eco/agg_tile_eco_func.sdc
agg_tile_eco_SDC_MODES = constraints/eco/agg_tile_eco_func.sdc constraints/eco/agg_tile_eco_shift.sdc
agg_tile_eco_MACRO_LEFS = $(agg_tile_MACRO_LEFS)
agg_tile_eco_MACRO_LIBS = $(agg_tile_MACRO_LIBS)
agg_tile_eco_MACRO_FAST_LIBS = $(agg_tile_MACRO_FAST_LIBS)
eco_env = $(call design_env,agg_tile_eco) ECO_BASE=$(TILE)
ECO_FILES = $(wildcard flow/agg_tile_eco/*.tcl) $(wildcard constraints/eco/*.sdc) constraints/agg_tile_common.sdc \
    flow/agg_tile/setup.tcl $(LAYOUT_BASE) $(wildcard $(PNR_HOOKS)/eco/*.tcl)

# the revision starts from the base's routed tile
$(ECO)/stamps/6_final: $(TILE)/6_final.odb $(TILE)/final.spef $(call macro_outside,agg_tile) FORCE
	@scripts/stamp.sh $@ "" $(TILE)/6_final.odb $(TILE)/final.spef $(ECO_FILES) $(KIT_FILES) \
	    $(agg_tile_MACRO_LEFS) $(agg_tile_MACRO_LIBS) $(agg_tile_MACRO_FAST_LIBS) $(call macro_outside,agg_tile)

$(ECO)/6_final.odb: $(ECO)/stamps/6_final
	@mkdir -p $(ECO)/logs
	@echo "eco of agg_tile: result pins, memory port budget, repair and fill"
	$(eco_env) $(call run_layout,flow/agg_tile_eco/eco.tcl,$(ECO)/logs/6_final.log)
	@scripts/check_log.sh $(ECO)/logs/6_final.log '$(SDC_WARNING_PATTERN)'
	@grep -E "^(spine|pins:|clock network|base,|pins moved,|repair round|final,|cells_|registers)" $(ECO)/logs/6_final.log

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/6_final.odb

# each mode read alone, at both corners, as sign-off reads it
$(ECO)/reports/timing_%.rpt: $(ECO)/6_final.odb constraints/eco/agg_tile_eco_%.sdc flow/agg_tile_eco/timing.tcl
	$(eco_env) TIMING_SDC=constraints/eco/agg_tile_eco_$*.sdc TIMING_REPORT=$@.new \
	$(call run_layout,flow/agg_tile_eco/timing.tcl,$(ECO)/logs/timing_$*.log)
	@mv -f $@.new $@
	@cat $@

# GDS by the base's scripts, with the base lane's own GDS; after the database, whose DEF make would otherwise judge by
# the date it had before the stage ran
$(ECO)/final.gds: $(ECO)/6_final.odb $(ECO)/final.def $(LANE)/final.gds scripts/def2gds.py flow/agg_tile/merge_lane_gds.py
	@echo "GDS of agg_tile_eco"
	python3 scripts/def2gds.py --def $(ECO)/final.def --lyt $(KLAYOUT_TECH) \
	    --lef $(TILE_GDS_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)|agg_lane' \
	    --out $@.tile > $(ECO)/logs/gds.log 2>&1 || { tail -5 $(ECO)/logs/gds.log; exit 1; }
	python3 flow/agg_tile/merge_lane_gds.py --tile $@.tile --lane $(LANE)/final.gds --kit-gds $(CELL_GDS) \
	    --keep-names '$(GDS_ALLOW_EMPTY)' --out $@.new >> $(ECO)/logs/gds.log 2>&1 || { tail -5 $(ECO)/logs/gds.log; exit 1; }
	@rm -f $@.tile
	@mv -f $@.new $@
	@tail -2 $(ECO)/logs/gds.log

$(ECO)/agg_tile_eco.png: $(ECO)/6_final.odb $(ECO)/final.def scripts/save_image.tcl
	IMAGE_DEF=$(ECO)/final.def IMAGE_PNG=$@.large.png IMAGE_WIDTH=$$((2 * $(agg_tile_IMAGE_WIDTH))) MACRO_LEFS="$(agg_tile_MACRO_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/save_image.tcl > $(ECO)/logs/routed_image.log 2>&1
	magick $@.large.png -resize $(agg_tile_IMAGE_WIDTH)x -colors 64 $@
	@rm -f $@.large.png

doc/images/agg_tile_eco.png: $(ECO)/agg_tile_eco.png
	cp $< $@

# the lanes of the revision: the base's views and GDS, and the same instances in the same places
$(ECO)/reports/lane.txt: $(ECO)/final.def $(TILE)/final.def $(agg_tile_MACRO_LEFS) $(agg_tile_MACRO_LIBS) \
    $(agg_tile_MACRO_FAST_LIBS) $(LANE)/final.gds
	sha256sum $(agg_tile_MACRO_LEFS) $(agg_tile_MACRO_LIBS) $(agg_tile_MACRO_FAST_LIBS) $(LANE)/final.gds > $@.new
	grep -E "^ +- \S+ agg_lane " $(TILE)/final.def > $(ECO)/lanes_base.txt
	grep -E "^ +- \S+ agg_lane " $(ECO)/final.def > $(ECO)/lanes_eco.txt
	@test -s $(ECO)/lanes_base.txt || { echo "error: no lane instances in $(TILE)/final.def"; exit 1; }
	@diff $(ECO)/lanes_base.txt $(ECO)/lanes_eco.txt > /dev/null || { echo "error: the revision's lanes differ from the base's"; exit 1; }
	@echo "$$(wc -l < $(ECO)/lanes_eco.txt) lane instances, placed as in the base" >> $@.new
	@mv -f $@.new $@
	@cat $@

# clock cells with their places, clock nets and sinks, listed from a DEF
list_clocks = CLOCK_DEF=$(1) CLOCK_LIST=$(2) CLOCK_PORTS="clk hclk" MACRO_LEFS="$(agg_tile_MACRO_LEFS)" \
    $(call run_layout,flow/agg_tile_eco/list_clocks.tcl,$(2).log)
ECO_CLOCKS = $(ECO)/clocks
CLOCK_LISTING = flow/agg_tile_eco/list_clocks.tcl flow/agg_tile_eco/clock_network.tcl

$(ECO_CLOCKS)/base.txt: $(TILE)/final.def $(CLOCK_LISTING)
	@mkdir -p $(@D)
	$(call list_clocks,$<,$@)

$(ECO_CLOCKS)/eco.txt: $(ECO)/final.def $(CLOCK_LISTING)
	@mkdir -p $(@D)
	$(call list_clocks,$<,$@)

# the revision's clock network equals the base's
$(ECO_CLOCKS)/compared.txt: $(ECO_CLOCKS)/base.txt $(ECO_CLOCKS)/eco.txt
	@diff $^ > $@.diff || { echo "error: the clock networks differ:"; head -20 $@.diff; exit 1; }
	@cells=$$(grep -c '^cell ' $<); nets=$$(grep -c '^net ' $<); sinks=$$(grep -c '^sink ' $<); \
	    echo "clock network equal to the base's: $$cells cells, $$nets nets, $$sinks sinks" | tee $@

# and the comparison fails once a clock buffer of the base is resized
$(ECO_CLOCKS)/compared_bad.txt: $(ECO_CLOCKS)/base.txt tests/cases/eco_clock_buffer_resized.sed
	sed -E -f tests/cases/eco_clock_buffer_resized.sed $(TILE)/final.def > $(ECO_CLOCKS)/resized.def
	$(call list_clocks,$(ECO_CLOCKS)/resized.def,$(ECO_CLOCKS)/resized.txt)
	@if diff $(ECO_CLOCKS)/base.txt $(ECO_CLOCKS)/resized.txt > $@.new; then \
	    echo "error: the comparison passed a resized clock buffer"; exit 1; fi
	@rm -f $(ECO_CLOCKS)/resized.def
	@mv -f $@.new $@
	@cat $@

# hand-off views of the revision, one corner a session; the lane master is the base's in both revisions
$(ECO)/views/agg_tile_eco_%.lib: $(ECO)/6_final.odb $(wildcard constraints/eco/*.sdc) constraints/agg_tile_common.sdc \
    flow/lib/views.tcl
	@echo "$* views of agg_tile_eco"
	$(eco_env) MACRO_TYPICAL_LIBS=$(LANE)/views/agg_lane_typical.lib VIEW_STAGE=6_final VIEW_SPEF=final.spef VIEW_CORNER=$* \
	$(call run_layout,flow/lib/views.tcl,$(ECO)/logs/views_$*.log)

$(ECO)/views/agg_tile_eco.lef $(ECO)/views/agg_tile_eco.v $(ECO)/views/agg_tile_eco.sdc: $(ECO)/views/agg_tile_eco_slow.lib

# the revision's routed netlist against the unchanged RTL, scan held off, as a chain of proofs: the RTL against the
# base's synthesized netlist, guided by the synthesis stages, then that against the base's routed netlist and that
# against the revision's routed netlist, with the registers paired by name
ECO_EQ := $(ECO)/eq
ECO_EQ_LIBS = $(SLOW_LIBS) $(abspath $(agg_tile_MACRO_LIBS))
eco_eq_env = EQ_CLOCKS="clk hclk" EQ_CONSTANTS="scan_en=0 test_mode=0"

# $(call eco_link,name,command): one link with its log, exit status and wall time
eco_link = (start=$$(date +%s); $(2) > $(ECO)/logs/eq_$(1).log 2>&1; status=$$?; \
    echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s" | tee -a $(ECO_EQ)/links.txt; \
    grep -h "$(EQUIVALENCE_VERDICT_PATTERN)" $(ECO)/logs/eq_$(1).log || tail -5 $(ECO)/logs/eq_$(1).log; \
    exit $$status)

$(ECO_EQ)/synth_eq.v: $(TILE)/1_synth.v scripts/remove_output.py
	@mkdir -p $(@D)
	python3 scripts/remove_output.py --netlist $< --port scan_out --out $@

$(ECO_EQ)/base_eq.v: $(TILE)/6_final.odb flow/lib/eq_netlist.tcl
	@mkdir -p $(@D) $(ECO)/logs
	$(tile_env) EQ_STAGE=6_final EQ_NETLIST=$@ $(call run_layout,flow/lib/eq_netlist.tcl,$(ECO)/logs/eq_netlist_base.log)

$(ECO)/6_final_eq.v: $(ECO)/6_final.odb flow/lib/eq_netlist.tcl
	@mkdir -p $(ECO)/logs
	$(eco_env) EQ_STAGE=6_final EQ_NETLIST=$@ $(call run_layout,flow/lib/eq_netlist.tcl,$(ECO)/logs/eq_netlist.log)

# reads past the end of the FIFO memories and of the region table leave an x in the RTL, which the netlist may fill
$(ECO_EQ)/passed: $(ECO_EQ)/synth_eq.v $(ECO_EQ)/base_eq.v $(ECO)/6_final_eq.v $(TILE)/synth_stages \
    tools/equivalence.sh tools/netlist_equivalence.sh $(agg_tile_RTL)
	@echo "equivalence of agg_tile_eco: RTL, synthesized, base routed and revision routed netlists"
	@rm -f $@ $(ECO_EQ)/links.txt
	$(call eco_link,rtl_synthesized,$(eco_eq_env) EQ_BLACKBOXES=agg_lane EQ_RESETS="rst_n=0 hresetn=0" EQ_RTL_X=any \
	    tools/equivalence.sh agg_tile $(ECO_EQ)/rtl_synthesized $(ECO_EQ)/synth_eq.v $(TILE)/synth_stages \
	    "$(ECO_EQ_LIBS)" -- $(agg_tile_RTL))
	$(call eco_link,synthesized_base,$(eco_eq_env) EQ_SCAN_ADDED=1 \
	    tools/netlist_equivalence.sh agg_tile $(ECO_EQ)/synthesized_base $(ECO_EQ)/synth_eq.v $(ECO_EQ)/base_eq.v \
	    "$(ECO_EQ_LIBS)")
	$(call eco_link,base_revision,$(eco_eq_env) \
	    tools/netlist_equivalence.sh agg_tile $(ECO_EQ)/base_revision $(ECO_EQ)/base_eq.v $(ECO)/6_final_eq.v \
	    "$(ECO_EQ_LIBS)")
	@grep -h "$(EQUIVALENCE_VERDICT_PATTERN)" $(foreach link,rtl_synthesized synthesized_base base_revision, \
	    $(ECO)/logs/eq_$(link).log) > $@.new
	@mv -f $@.new $@

# and the last link fails once a register of the revision's netlist has its data pin tied high
$(ECO_EQ)/bad.txt: $(ECO_EQ)/base_eq.v $(ECO)/6_final_eq.v tests/cases/eco_register_tied.sed tools/netlist_equivalence.sh
	@rm -f $@
	sed -E -f tests/cases/eco_register_tied.sed $(ECO)/6_final_eq.v > $(ECO_EQ)/bad_eq.v
	@test "$$(diff $(ECO)/6_final_eq.v $(ECO_EQ)/bad_eq.v | grep -c '^>')" = 1 || \
	    { echo "error: tests/cases/eco_register_tied.sed did not change exactly one line"; exit 1; }
	@$(call eco_link,base_bad,$(eco_eq_env) \
	    tools/netlist_equivalence.sh agg_tile $(ECO_EQ)/base_bad $(ECO_EQ)/base_eq.v $(ECO_EQ)/bad_eq.v \
	    "$(ECO_EQ_LIBS)"); status=$$?; \
	if [ $$status = 0 ]; then echo "error: the check passed a register tied high"; exit 1; fi; \
	if [ $$status != 1 ]; then echo "error: the check gave no verdict on the register tied high (exit $$status)"; exit 1; fi
	@rm -f $(ECO_EQ)/bad_eq.v
	@grep -h "$(EQUIVALENCE_VERDICT_PATTERN)" $(ECO)/logs/eq_base_bad.log > $@.new
	@mv -f $@.new $@

.PHONY: eco views-eco eq-eco eq-eco-bad signoff-eco check-eco-clocks check-eco-clocks-bad check-eco-lane

eco: $(ECO)/final.gds doc/images/agg_tile_eco.png $(ECO)/reports/timing_func.rpt $(ECO)/reports/timing_shift.rpt \
    $(ECO)/reports/lane.txt

views-eco: $(foreach corner,slow typical fast,$(ECO)/views/agg_tile_eco_$(corner).lib)
eq-eco: $(ECO_EQ)/passed
eq-eco-bad: $(ECO_EQ)/bad.txt

check-eco-clocks: $(ECO_CLOCKS)/compared.txt
check-eco-clocks-bad: $(ECO_CLOCKS)/compared_bad.txt
check-eco-lane: $(ECO)/reports/lane.txt

signoff-eco:
	$(SIGNOFF) run signoff/agg_tile_eco.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/agg_tile_eco
