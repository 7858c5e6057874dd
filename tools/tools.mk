THREADS := 8

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
synthesize = THREADS=$(THREADS) gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT) $(1) $(2) > $(1)/synth.log 2>&1

# LAYOUT
# Stages pass laypnr's own .odb between them, and DEF goes out to the picture, the checks and sign-off.
layout = laypnr -no_splash -threads $(THREADS) -log $(FLOW)/logs/$(or $(2),$(1)).log -exit flow/$(1).tcl > /dev/null

# TOOL CHECK
# CI asks for the list so that a missing tool fails the run before any stage starts.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: print-tools
print-tools:
	@echo $(TOOL_COMMANDS)
