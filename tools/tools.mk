# tool commands for the make flow; everything else calls them by role

SYNTH ?= gatesyn
PNR ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl
PNR_HOOKS := tools/hooks

# $(call run_synthesis,log) with the design in the environment
run_synthesis = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# $(call run_layout,script,log)
run_layout = $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call make_reference,top,netlist,boxes and removed ports,files,log)
make_reference = $(SYNTH) ref --top $(1) -o $(2) $(3) $(4) > $(5) 2>&1

# $(call run_equivalence,folder,job,log); the checker refuses inputs in its own folder
run_equivalence = cd $(1) && $(EQUIVALENCE) --config $(2) > $(3) 2>&1

tool_versions = for tool in $(SYNTH) $(PNR) $(SIMULATOR) $(EQUIVALENCE); do $$tool --version 2>&1 | head -1; done

# log lines: a constraint that matched nothing or failed to apply, a check of the timing setup that found something,
# the summary of a synthesis run, and the verdict of an equivalence check
SDC_WARNING_PATTERN := STA-0(3[0-9][0-9]|4[0-9][0-9]|5[0-9][0-9])|SDC-002
TIMING_SETUP_PATTERN := ^Warning: There (is|are)
SYNTH_SUMMARY_PATTERN := FLOW-040
EQUIVALENCE_VERDICT_PATTERN := Verdict
