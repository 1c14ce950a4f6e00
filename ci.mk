# continuous integration: function checks, the lane's flow through placement with its equivalence,
# the early constraint checks of both levels and the floorplan check

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,goals,coverage,mutants

.PHONY: ci ci-function ci-layout ci-early

ci: ci-function ci-layout ci-early check-floorplan check-floorplan-bad

ci-function:
	$(SIGNOFF) run signoff/agg_lane.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane_function
	$(SIGNOFF) run signoff/agg_tile.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_tile_function

ci-layout: ci-lane-place place-lane eq-lane views-lane place-tile

ci-early: ci-layout
	$(SIGNOFF) run signoff/agg_lane.toml --early $(BUILD)/agg_lane/3_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane_early
	$(SIGNOFF) run signoff/agg_tile.toml --early $(BUILD)/agg_tile/3_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_tile_early
