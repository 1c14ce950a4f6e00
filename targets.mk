TARGETS = $(BUILD)/targets
STA ?= sta
VERILATOR ?= verilator

.PHONY: flat-timing check-latency check-latency-bad check-targets check-targets-bad

# flat timing, one corner and mode a session
# until the tile is routed, its latest stage stands in with estimated wires, and the report says so
FLAT = $(TARGETS)/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
flat_tile_final = $(and $(wildcard $(TILE)/final.v),$(wildcard $(TILE)/final.spef))
# the stage written last, since a rerun of the tile's flow leaves older later stages behind
flat_tile_stages = $(wildcard $(foreach stage,3_place 4_cts 5_1_grt 5_route,$(TILE)/$(stage).odb))
flat_tile_stage = $(if $(flat_tile_stages),$(firstword $(shell ls -t $(flat_tile_stages))))
flat_tile_source = $(if $(flat_tile_final),extracted from the routed tile,estimated from $(notdir $(flat_tile_stage)))

flat-timing:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.txt $(FLAT)/*.log $(TARGETS)/flat_timing.txt
	@test -f $(LANE)/final.v -a -f $(LANE)/final.spef || { echo "error: the lane has no final netlist and parasitics"; exit 1; }
	$(if $(flat_tile_final),,$(if $(flat_tile_stage),,@echo "error: no layout of the tile in $(TILE)"; exit 1))
	@# either flow may rewrite its results meanwhile, so the sessions read copies
	cp $(LANE)/final.v $(FLAT)/agg_lane.v && cp $(LANE)/final.spef $(FLAT)/agg_lane.spef
	$(if $(flat_tile_final),cp $(TILE)/final.v $(FLAT)/agg_tile.v && cp $(TILE)/final.spef $(FLAT)/agg_tile.spef,\
	    ESTIMATE_STAGE=$(flat_tile_stage) ESTIMATE_NETLIST=$(FLAT)/agg_tile.v ESTIMATE_SPEF=$(FLAT)/agg_tile.spef \
	    ESTIMATE_MACRO_LIBS="$(agg_tile_MACRO_LIBS)" $(call run_layout,scripts/estimate_tile.tcl,$(FLAT)/estimate.log))
	@echo "flat timing of agg_tile: tile $(flat_tile_source), $(words $(FLAT_MODES)) modes, $(words $(FLAT_CORNERS)) corners"
	@# the timer sources its script a line at a time, so the sessions run a copy that an edit can't reach
	@cp scripts/flat_timing.tcl $(FLAT)/flat_timing.tcl
	@sessions=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT)/$${mode}_$$corner.txt \
	    FLAT_TILE_NETLIST=$(FLAT)/agg_tile.v FLAT_TILE_SPEF=$(FLAT)/agg_tile.spef FLAT_TILE_SOURCE="$(flat_tile_source)" \
	    FLAT_LANE_NETLIST=$(FLAT)/agg_lane.v FLAT_LANE_SPEF=$(FLAT)/agg_lane.spef FLAT_MACRO_LIBS="$(REGFILE_LIB)" \
	    $(STA) -no_init -no_splash -threads 1 -exit $(FLAT)/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	done; done; \
	for session in $$sessions; do wait $$session || true; done
	python3 scripts/flat_summary.py $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) > $(TARGETS)/flat_timing.txt.new; \
	    status=$$?; mv -f $(TARGETS)/flat_timing.txt.new $(TARGETS)/flat_timing.txt; \
	    sed '/^==== /,$$d' $(TARGETS)/flat_timing.txt; exit $$status

# lane latency: a lane-level testbench that looks inside the lane at its counter writes
LATENCY = $(TARGETS)/latency
# the lane's RTL is named here too, because make reads a rule's inputs where this file is included
LATENCY_SOURCES := $(sort $(wildcard rtl/lane/*.v)) rtl/common/agg_sram_128x64.v rtl/common/agg_clock_gate.v \
    models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.v tests/latency/lane_latency_tb.sv

$(LATENCY)/obj/lane_latency: $(LATENCY_SOURCES)
	@mkdir -p $(LATENCY)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --top-module lane_latency_tb \
	    -Mdir $(LATENCY)/obj -o lane_latency -j $(THREADS) $^ > $(LATENCY)/build.log 2>&1 \
	    || { tail -20 $(LATENCY)/build.log; exit 1; }

check-latency: $(LATENCY)/obj/lane_latency
	$< > $(LATENCY)/run.log 2>&1 || { grep -E "^FAIL|check failed" $(LATENCY)/run.log | head -20; exit 1; }
	@sed -n '/^scenario/,/^lane latency check/p' $(LATENCY)/run.log

# the same run with a limit of 7 cycles must fail on latency
check-latency-bad: $(LATENCY)/obj/lane_latency tests/cases/lane_latency_limit7.args
	@if $< $$(cat tests/cases/lane_latency_limit7.args) > $(LATENCY)/bad.log 2>&1; then \
	    echo "error: the latency check passed with a limit of 7 cycles"; exit 1; fi
	@grep -qE "^FAIL .*limit 7$$" $(LATENCY)/bad.log || { echo "error: the run failed, but not on latency"; exit 1; }
	@grep -E "^FAIL" $(LATENCY)/bad.log | head -3
	@grep -E "pairs measured|check failed" $(LATENCY)/bad.log

# target figures from the built results; the lane's floorplan is read from a DEF written from its database
CHECK_TARGETS = python3 scripts/check_targets.py --build $(BUILD) --lane-floorplan-def $(TARGETS)/agg_lane_2_floorplan.def \
    --lef $(TECH_LEF) $(CELL_LEFS) $(REGFILE_LEF)

# the clock reports come from the routed databases, which make signoff builds first
check-targets: clocks-lane clocks-tile
	@mkdir -p $(TARGETS)
	@if [ ! -f $(LANE)/2_floorplan.odb ]; then rm -f $(TARGETS)/agg_lane_2_floorplan.def; \
	elif [ ! -f $(TARGETS)/agg_lane_2_floorplan.def ] || [ $(LANE)/2_floorplan.odb -nt $(TARGETS)/agg_lane_2_floorplan.def ]; then \
	    DEF_FROM=$(LANE)/2_floorplan.odb DEF_TO=$(TARGETS)/agg_lane_2_floorplan.def \
	    $(call run_layout,flow/agg_tile/write_def.tcl,$(TARGETS)/lane_floorplan_def.log) \
	    || { tail -5 $(TARGETS)/lane_floorplan_def.log; exit 1; }; fi
	$(CHECK_TARGETS) | tee $(TARGETS)/check_targets.txt

# the IR check of both levels passes on their sign-off reports and fails once the lane's drop is set over the rail's 3%
check-targets-bad:
	@mkdir -p $(TARGETS)
	$(CHECK_TARGETS) --only ir > $(TARGETS)/check_targets_good.txt \
	    || { cat $(TARGETS)/check_targets_good.txt; echo "error: the IR check failed on the levels' own reports"; exit 1; }
	sed -E -f tests/cases/lane_ir_over_rail.sed $(BUILD)/signoff/agg_lane/report.json > $(TARGETS)/lane_ir_over_rail.json
	@if $(CHECK_TARGETS) --only ir --lane-signoff $(TARGETS)/lane_ir_over_rail.json \
	    > $(TARGETS)/check_targets_bad.txt; then echo "error: the IR check passed a drop over the rail's share"; exit 1; fi
	@grep -E "^static IR drop, both levels +agg_tile +[0-9.]+% .*FAIL" $(TARGETS)/check_targets_bad.txt

# lane clock gates closed while the core is idle, with a checker bound to each gate, which the sign-off bench cannot
# hold; the failing case holds the spill gate's test enable high
.PHONY: gate-checks gate-checks-bad
gate-checks:
	tests/gating/run_gate_checks.sh $(BUILD)/gating

gate-checks-bad:
	rm -rf $(BUILD)/gating_bad_rtl
	mkdir -p $(BUILD)/gating_bad_rtl/rtl/lane
	cp rtl/lane/*.v rtl/common/agg_clock_gate.v $(BUILD)/gating_bad_rtl/rtl/lane/
	patch -s -d $(BUILD)/gating_bad_rtl -p1 < tests/cases/lane_spill_gate_open.patch
	@if tests/gating/run_gate_checks.sh $(BUILD)/gating_bad $(BUILD)/gating_bad_rtl/rtl/lane; then \
	    echo "error: the gate checks passed a spill gate held open"; exit 1; fi

# the power sources in the tile's sign-off configurations equal the bump points that the drop script wrote for the
# routed tile, and a configuration with one point moved fails
.PHONY: check-power-sources check-power-sources-bad
CHECK_POWER_SOURCES = python3 scripts/check_power_sources.py --written $(TILE)/reports/ir_sources.toml

check-power-sources: $(TILE)/reports/ir_drop.rpt
	$(CHECK_POWER_SOURCES) --config signoff/agg_tile.toml signoff/agg_tile_eco.toml

check-power-sources-bad: $(TILE)/reports/ir_drop.rpt tests/cases/power_source_moved.sed
	@mkdir -p $(TARGETS)
	sed -E -f tests/cases/power_source_moved.sed signoff/agg_tile.toml > $(TARGETS)/power_source_moved.toml
	@if $(CHECK_POWER_SOURCES) --config $(TARGETS)/power_source_moved.toml > $(TARGETS)/power_source_moved.txt; then \
	    echo "error: the check passed a moved power source"; exit 1; fi
	@grep -E "^FAIL .* VDD: .* 1 not written, 1 missing" $(TARGETS)/power_source_moved.txt

# the bench at another lane count: the tile's RTL with its LANES default changed in a copy, and the bench built
# with AGG_TB_LANES; prints each run's figures (make bench-lanes BENCH_LANES=8 BENCH_TESTS="spill1 workload")
BENCH_LANES ?= 8
BENCH_TESTS ?= workload spill1
BENCH_DIR = $(TARGETS)/bench_lanes_$(BENCH_LANES)
BENCH_FILES := tb/agg_ref_pkg.sv tb/ahb_master.sv tb/axi_mem_model.sv tb/axis_pair_source.sv tb/axis_result_sink.sv \
    tb/agg_tile_tb.sv
BENCH_RTL := rtl/common/agg_sync.v rtl/common/agg_clock_gate.v rtl/common/agg_sram_128x64.v \
    $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/spine/*.v))

.PHONY: bench-lanes
bench-lanes:
	@mkdir -p $(BENCH_DIR)
	sed -E 's/^(    parameter LANES = )[0-9]+$$/\1$(BENCH_LANES)/' rtl/agg_tile.v > $(BENCH_DIR)/agg_tile.v
	@grep -q "^    parameter LANES = $(BENCH_LANES)$$" $(BENCH_DIR)/agg_tile.v || { echo "error: LANES not set"; exit 1; }
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	    -DAGG_TB_LANES=$(BENCH_LANES) --top-module agg_tile_tb --x-initial unique --x-assign unique \
	    -Mdir $(BENCH_DIR)/obj -o bench -j $(THREADS) models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.v \
	    $(BENCH_RTL) $(BENCH_DIR)/agg_tile.v $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	@status=0; for test in $(BENCH_TESTS); do \
	    $(BENCH_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=1.111 > $(BENCH_DIR)/run_$$test.log 2>&1 \
	        || { echo "failed: $$test (LANES=$(BENCH_LANES))"; status=1; }; \
	    echo "$$test, $(BENCH_LANES) lanes:"; grep -E "^FIGURE|lanes replaying|error" $(BENCH_DIR)/run_$$test.log | head -20; \
	done; exit $$status

# the tile's own check bench: replay with reads in order, spill with random partitions, STATUS during rst_n,
# PAIRS_IN during an ingress stall and results held back through a drain; at the product's 7 lanes, and at 6 and 8.
# The failing case starts the first column's lane count valid at 1 out of reset, which returns one row credit too
# many to the drain
.PHONY: tile-checks tile-checks-bad tile-checks-lanes
tile-checks:
	tests/tile/run_tile_checks.sh --lanes 7 --out $(BUILD)/tile_checks

tile-checks-bad:
	rm -rf $(BUILD)/tile_checks_bad_rtl
	mkdir -p $(BUILD)/tile_checks_bad_rtl
	cp -r rtl $(BUILD)/tile_checks_bad_rtl/
	patch -s -d $(BUILD)/tile_checks_bad_rtl -p1 < tests/cases/column_lane_valid_reset.patch
	@if tests/tile/run_tile_checks.sh --lanes 7 --rtl $(BUILD)/tile_checks_bad_rtl/rtl --out $(BUILD)/tile_checks_bad \
	    results_stall; then echo "error: the check bench passed a lane count valid out of reset"; exit 1; fi

tile-checks-lanes:
	@status=0; for lanes in 6 8; do \
	    tests/tile/run_tile_checks.sh --lanes $$lanes --out $(BUILD)/tile_checks || status=1; \
	done; exit $$status

# the own metal spacing rule that sign-off runs beside the flow's deck, on two small layouts: a 14 nm gap between a
# line end and a longer M3 edge is marked, and the same shapes 18 nm apart are not
.PHONY: check-short-edge-rule
check-short-edge-rule:
	scripts/check_short_edge_rule.sh $(TARGETS)/short_edge_rule
