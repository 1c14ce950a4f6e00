# continuous integration: function checks and the tile's check bench, the lane's flow through placement with its equivalence,
# the early constraint checks of both levels and the floorplan check

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# make signoff SIGNOFF_RUN_FLAGS=--record renews runs/signoff.csv
SIGNOFF_RUN_FLAGS ?=
# the goals need a measured layout (die_area_um2), so a run without one leaves them to the whole run; the
# bench's workload run fails below 4.0 resident pairs a cycle
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-early

ci: ci-function tile-checks tile-checks-bad check-short-edge-rule ci-layout ci-early check-floorplan check-floorplan-bad

ci-function:
	$(SIGNOFF) run signoff/agg_lane.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane_function
	$(SIGNOFF) run signoff/agg_tile.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_tile_function

ci-layout: ci-lane-place place-lane eq-lane views-lane place-tile

ci-early: ci-layout
	$(SIGNOFF) run signoff/agg_lane.toml --early $(BUILD)/agg_lane/3_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane_early
	$(SIGNOFF) run signoff/agg_tile.toml --early $(BUILD)/agg_tile/3_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_tile_early

# the whole sign-off: every level of the base rebuilt to GDS, the sign-off command on the lane and then the tile,
# and the project's own checks; then the ECO revision from the base's routed tile, its sign-off and its own checks.
# Every step runs, and the target fails if any of them failed. One whole sign-off runs at a time: the lane's runs
# beside the tile's flow, and the own checks of both revisions run side by side between the tile's sign-off and the
# revision's, each group writing its log under $(BUILD)/logs.
SIGNOFF_OWN_CHECKS := tile-checks tile-checks-bad check-short-edge-rule tile-checks-lanes flat-timing check-targets check-targets-bad check-latency check-latency-bad \
    check-floorplan check-floorplan-bad check-power-sources check-power-sources-bad gate-checks gate-checks-bad \
    scan-shift scan-shift-bad four-state
ECO_OWN_CHECKS := check-eco-clocks check-eco-clocks-bad check-eco-lane eq-eco eq-eco-bad
SIGNOFF_LOGS = $(BUILD)/logs

.PHONY: signoff scan-shift scan-shift-bad four-state

# run_checks LOG TARGET...: makes each target in turn, with its output in LOG, and writes "failed: TARGET" for each
# one that failed; the shell's status is that of the group
run_checks = { status=0; for check in $(2); do $(MAKE) $$check || { echo "failed: $$check"; status=1; }; done; \
    exit $$status; } > $(1) 2>&1

signoff:
	$(MAKE) lane
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	echo "sign-off of agg_lane beside the tile's flow, log in $(SIGNOFF_LOGS)/signoff_agg_lane.log"; \
	$(SIGNOFF) run signoff/agg_lane.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/agg_lane \
	    > $(SIGNOFF_LOGS)/signoff_agg_lane.log 2>&1 & lane=$$!; \
	$(MAKE) tile || { echo "failed: tile"; status=1; }; \
	wait $$lane || status=1; \
	cat $(SIGNOFF_LOGS)/signoff_agg_lane.log; \
	$(SIGNOFF) run signoff/agg_tile.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/agg_tile || status=1; \
	echo "own checks of the base and the revision's flow and checks, side by side, logs in $(SIGNOFF_LOGS)"; \
	$(call run_checks,$(SIGNOFF_LOGS)/own_checks.log,$(SIGNOFF_OWN_CHECKS)) & own=$$!; \
	$(call run_checks,$(SIGNOFF_LOGS)/eco_checks.log,eco views-eco $(ECO_OWN_CHECKS)) & eco=$$!; \
	wait $$own || status=1; \
	wait $$eco || status=1; \
	cat $(SIGNOFF_LOGS)/own_checks.log $(SIGNOFF_LOGS)/eco_checks.log; \
	grep -h "^failed: " $(SIGNOFF_LOGS)/own_checks.log $(SIGNOFF_LOGS)/eco_checks.log || true; \
	$(SIGNOFF) run signoff/agg_tile_eco.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/agg_tile_eco || status=1; \
	exit $$status

scan-shift:
	scripts/scan_shift_sim.sh all

scan-shift-bad:
	scripts/scan_shift_sim.sh --cut lane

four-state:
	scripts/xprop_sim.sh
