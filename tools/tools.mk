THREADS := 8

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
synthesize = THREADS=$(THREADS) gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT) $(1) $(2) > $(1)/synth.log 2>&1

# LAYOUT
# Stages pass laypnr's own .odb between them, and DEF goes out to the picture, the checks and sign-off.
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -no_splash -threads $(THREADS) -log $(FLOW)/logs/$(or $(2),$(1)).log -exit flow/$(1).tcl > /dev/null

# HAND-OFF VIEWS
# A session of the layout tool for the views, which may run side by side: script, log. The timing
# models take the procedures of VIEW_HOOKS.
VIEW_HOOKS := tools/view_hooks.tcl
view_session = VIEW_HOOKS=$(VIEW_HOOKS) laypnr -no_splash -log $(2) -exit flow/$(1).tcl > /dev/null

# SIMULATION
# Four states throughout. Netlists run with the kit's cell models and their timing checks off.
CHECK_THREADS := 4
simulate = timeout 600 poppy sim --top $(1) -DFUNCTIONAL --threads $(CHECK_THREADS) $(2) > $(3) 2>&1
simulate_netlist = $(call simulate,$(1),-nospecify $(2),$(3))
# A bench whose files include others: top, include folders, sources and plusargs, log.
simulate_bench = $(call simulate,$(1),$(addprefix -I,$(2)) $(3),$(4))

# EQUIVALENCE
# equivalence.tcl writes the reference and the job. The checker refuses a path through a symbolic
# link, so it runs in the real folder, and only its exit code 0 is a proof.
equivalence_setup = THREADS=$(CHECK_THREADS) gatesyn tools/equivalence.tcl $(1) $(2) > $(1)/reference.log 2>&1
define equivalence_check
(cd $$(realpath $(1)) && timeout 900 eqcheck --config job.yaml > check.log 2>&1); status=$$?; \
verdict="$$(sed -n 's/.*Verdict: //p' $(1)/check.log | head -n 1)"; \
if [ $$status -eq 0 ]; then echo "EQUIVALENCE PASS: $$verdict"; \
else echo "EQUIVALENCE FAIL (exit $$status): $${verdict:-no verdict, see $(1)/check.log}"; fi; \
exit $$status
endef

# TOOL CHECK
# CI asks for the list so that a missing tool fails the run before any stage starts.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: print-tools
print-tools:
	@echo $(TOOL_COMMANDS)

# SWITCH-OVER SIMULATION
# The routed netlist with the delays of the final layout: top, SDF scope, SDF, sources and plusargs, log.
# Timing checks are off because the crossings break them by design and static timing judges setup and
# hold. Port wires take their delays too, and a run whose SDF does not annotate every cell and wire fails.
simulate_timed = timeout 1800 poppy sim --top $(1) -DFUNCTIONAL --threads $(CHECK_THREADS) -notimingchecks -sdf_port_wires \
	-sdf max:$(2)=$(3) $(4) > $(5) 2>&1; status=$$?; \
	grep -q -E '^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\).*parse errors 0' $(5) \
	|| { echo "the SDF did not annotate every cell and wire, see $(5)"; status=1; }; (exit $$status)
# An OpenROAD script on the routed layout, outside the flow's stages: script, log.
layout_script = laypnr -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
