# continuous integration: function checks, the lane's flow through placement with its equivalence,
# the early constraint checks of both levels and the floorplan check

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# make signoff SIGNOFF_RUN_FLAGS=--record renews runs/signoff.csv
SIGNOFF_RUN_FLAGS ?=
# the goals need a measured layout (die_area_um2), so a run without one leaves them to the whole run; the
# bench's workload run fails below 4.0 resident pairs a cycle
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-early

ci: ci-function ci-layout ci-early check-floorplan check-floorplan-bad

ci-function:
	$(SIGNOFF) run signoff/agg_lane.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane_function
	$(SIGNOFF) run signoff/agg_tile.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_tile_function

ci-layout: ci-lane-place place-lane eq-lane views-lane place-tile

ci-early: ci-layout
	$(SIGNOFF) run signoff/agg_lane.toml --early $(BUILD)/agg_lane/3_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane_early
	$(SIGNOFF) run signoff/agg_tile.toml --early $(BUILD)/agg_tile/3_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_tile_early

# the whole sign-off: every level of the base rebuilt to GDS, the sign-off command on the lane and then the tile,
# and the project's own checks; then the ECO revision from the base's routed tile, its sign-off and its own checks.
# Every step runs, and the target fails if any of them failed.
SIGNOFF_OWN_CHECKS := flat-timing check-targets check-targets-bad check-latency check-latency-bad \
    check-floorplan check-floorplan-bad check-power-sources check-power-sources-bad gate-checks gate-checks-bad \
    scan-shift scan-shift-bad four-state
ECO_OWN_CHECKS := check-eco-clocks check-eco-clocks-bad check-eco-lane eq-eco

.PHONY: signoff scan-shift scan-shift-bad four-state

signoff:
	$(MAKE) lane tile
	@status=0; \
	$(SIGNOFF) run signoff/agg_lane.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/agg_lane || status=1; \
	$(SIGNOFF) run signoff/agg_tile.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/agg_tile || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do $(MAKE) $$check || { echo "failed: $$check"; status=1; }; done; \
	$(MAKE) eco views-eco || { echo "failed: eco"; status=1; }; \
	$(SIGNOFF) run signoff/agg_tile_eco.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/agg_tile_eco || status=1; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) $$check || { echo "failed: $$check"; status=1; }; done; \
	exit $$status

scan-shift:
	scripts/scan_shift_sim.sh all

scan-shift-bad:
	scripts/scan_shift_sim.sh --cut lane

four-state:
	scripts/xprop_sim.sh
