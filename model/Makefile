BUILD := ../build/model
THREADS := 4

PIPELINE := lane_pipeline.m
SPILL := spill_replay.m

# the liveness proof is run in the one-record configuration only, because it
# takes hours at two records
NO_LIVENESS := -e '/^liveness/,/;$$/d'

# covers that a configuration cannot reach by its sizes
NO_FULL := -e '/^cover "partition full"/,/;$$/d'
NO_TWO_READS := -e '/^cover "two reads of one lane/,/;$$/d'
NO_REFILL := -e '/^cover "level-2 region refilled/,/;$$/d'

.PHONY: model variants lane_pipeline spill_replay spill_replay_full \
	spill_replay_order spill_replay_liveness lane_pipeline_minimum lane_pipeline_short \
	spill_replay_no_skip spill_replay_no_wait

model: lane_pipeline spill_replay spill_replay_full spill_replay_order spill_replay_liveness

variants: lane_pipeline_minimum lane_pipeline_short spill_replay_no_skip spill_replay_no_wait

# $(1) run name, $(2) source, $(3) sed edits, $(4) deadlock detection,
# $(5) empty for a run that must pass, else the error it must report
define verify
	@mkdir -p $(BUILD)
	sed $(3) $(2) > $(BUILD)/$(1).m
	cd $(BUILD) && rumur --quiet --threads $(THREADS) --deadlock-detection $(4) -o $(1).c $(1).m
	cd $(BUILD) && cc -O2 -mcx16 -o $(1) $(1).c -lpthread
	@cd $(BUILD) && start=$$(date +%s); ./$(1) > $(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(1).log | sed 's/^[[:space:]]*//'); \
	if [ -z "$(5)" ]; then \
	  if [ $$status -eq 0 ]; then echo "$(1): pass, $$states ($$seconds s)"; \
	  else echo "$(1): FAIL, see $(BUILD)/$(1).log"; exit 1; fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q "$(5)" $(1).log; then \
	    echo "$(1): counterexample as expected, \"$(5)\" ($$seconds s)"; \
	  else echo "$(1): FAIL, expected \"$(5)\", see $(BUILD)/$(1).log"; exit 1; fi; \
	fi
	@grep -E 'cover .* not hit' $(BUILD)/$(1).log || true
endef

lane_pipeline:
	$(call verify,$@,$(PIPELINE),-e '',off,)

lane_pipeline_minimum:
	$(call verify,$@,$(PIPELINE),-e 's/^  ENTRIES: 8;/  ENTRIES: 5;/',off,)

lane_pipeline_short:
	$(call verify,$@,$(PIPELINE),-e 's/^  ENTRIES: 8;/  ENTRIES: 4;/',off,counter table equals resident pairs)

spill_replay:
	$(call verify,$@,$(SPILL),$(NO_LIVENESS) $(NO_FULL) $(NO_TWO_READS),stuck,)

spill_replay_full:
	$(call verify,$@,$(SPILL),$(NO_LIVENESS) -e 's/^  BEATS: 2;/  BEATS: 1;/' -e 's/^  CAPACITY: 2;/  CAPACITY: 1;/' $(NO_TWO_READS),stuck,)

spill_replay_order:
	$(call verify,$@,$(SPILL),$(NO_LIVENESS) -e 's/^  BEATS: 2;/  BEATS: 1;/' $(NO_FULL),stuck,)

spill_replay_liveness:
	$(call verify,$@,$(SPILL),-e 's/^  RECORDS: 2;/  RECORDS: 1;/' $(NO_FULL) $(NO_TWO_READS) $(NO_REFILL),stuck,)

spill_replay_no_skip:
	$(call verify,$@,$(SPILL),$(NO_LIVENESS) -e 's/^  SKIP_FAILED_REGION: true;/  SKIP_FAILED_REGION: false;/' $(NO_FULL) $(NO_TWO_READS),stuck,stale memory data replayed)

spill_replay_no_wait:
	$(call verify,$@,$(SPILL),$(NO_LIVENESS) -e 's/^  READS_WAIT_FOR_WRITES: true;/  READS_WAIT_FOR_WRITES: false;/' $(NO_FULL) $(NO_TWO_READS),stuck,replay read overtook a write)
