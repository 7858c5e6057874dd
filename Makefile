include tools/tools.mk
.DEFAULT_GOAL := place

DESIGN := cuprite_siso
FLOW ?= build/flow
CORNERS := slow typ fast
COMMANDS := $(FLOW)/stamps/commands
RTL ?= $(sort $(wildcard rtl/*.v))
MODES := func_a func_b scan_shift scan_capture
NETLIST := $(FLOW)/synth/$(DESIGN).v
PLACED_DEF := $(FLOW)/$(DESIGN).placed.def
LAYOUT_COMMON := flow/settings.tcl flow/read_design.tcl $(COMMANDS) tools/layout_hooks.tcl
export FLOW_BUILD := $(FLOW)

.PHONY: synth floorplan place route gds views check-views views-commit routed-picture timing picture early check-floorplan check-grid check-route check-clocks check-capture scan-sim xprop xprop-netlist equiv mux-path-whatif FORCE
.SECONDARY:

synth: $(NETLIST)
floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/6_placed.odb
route: $(FLOW)/$(DESIGN).def $(FLOW)/reports/final.summary
gds: $(FLOW)/$(DESIGN).gds
routed-picture: $(FLOW)/routed.png
timing: $(MODES:%=$(FLOW)/reports/%.summary)
	@cat $^
picture: $(FLOW)/placement.png

# STAMPS
# A stamp holds the hash of what a stage reads and is rewritten only when that changes,
# so a stage runs again after a change of content, never after a mere touch.
define stamp
@mkdir -p $(@D) $(FLOW)/logs
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The tool commands that the stages run are a stamp of their own, so that other changes to the make
# include leave built stages alone.
$(COMMANDS): FORCE
	$(shell mkdir -p $(@D))
	$(file >$@.new,$(value synthesize) $(value layout))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(FLOW)/stamps/synth: $(RTL) constraints/func_a.sdc constraints/clock_unit.tcl $(SYNTH_SCRIPT) $(COMMANDS) FORCE
	$(stamp)
$(NETLIST): $(FLOW)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL))

# FLOORPLAN AND PLACEMENT
$(FLOW)/stamps/floorplan: $(NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW)/1_floorplan.odb: $(FLOW)/stamps/floorplan
	$(call layout,floorplan)

$(FLOW)/stamps/scan_swap: $(FLOW)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW)/2_scan.odb: $(FLOW)/stamps/scan_swap
	$(call layout,scan_swap)

$(FLOW)/stamps/power_grid: $(FLOW)/2_scan.odb flow/power_grid.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW)/3_grid.odb: $(FLOW)/stamps/power_grid
	$(call layout,power_grid)

$(FLOW)/stamps/global_place: $(FLOW)/3_grid.odb flow/global_place.tcl constraints/func_a.sdc constraints/clock_unit.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW)/4_global.odb: $(FLOW)/stamps/global_place
	$(call layout,global_place)

$(FLOW)/stamps/scan_stitch: $(FLOW)/4_global.odb flow/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW)/5_stitched.odb: $(FLOW)/stamps/scan_stitch
	$(call layout,scan_stitch)

$(FLOW)/stamps/detail_place: $(FLOW)/5_stitched.odb flow/detail_place.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW)/6_placed.odb: $(FLOW)/stamps/detail_place
	$(call layout,detail_place)
$(PLACED_DEF): $(FLOW)/6_placed.odb ;

# PLACED TIMING
$(FLOW)/stamps/timing_%: $(FLOW)/6_placed.odb flow/timing.tcl constraints/%.sdc constraints/clock_unit.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW)/reports/%.summary: $(FLOW)/stamps/timing_%
	MODE=$* $(call layout,timing,timing_$*)

# CLOCK TREE AND ROUTING
# From the tree on, every stage times the three sign-off modes at the slow and fast corners, and the
# repair stages add scan capture for hold.
ROUTE_COMMON := $(LAYOUT_COMMON) flow/read_scenes.tcl flow/corners.tcl flow/timing_summary.tcl constraints/clock_unit.tcl \
	constraints/func_a.sdc constraints/func_b.sdc constraints/scan_shift.sdc constraints/scan_capture.sdc
FINAL_DEF := $(FLOW)/$(DESIGN).def

$(FLOW)/stamps/clock_tree: $(FLOW)/6_placed.odb flow/clock_tree.tcl flow/clock_network.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(FLOW)/7_clock_tree.odb: $(FLOW)/stamps/clock_tree
	$(call layout,clock_tree)

$(FLOW)/stamps/clock_repair: $(FLOW)/7_clock_tree.odb flow/clock_repair.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(FLOW)/8_repaired.odb: $(FLOW)/stamps/clock_repair
	$(call layout,clock_repair)

$(FLOW)/stamps/global_route: $(FLOW)/8_repaired.odb flow/global_route.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(FLOW)/9_global_route.odb: $(FLOW)/stamps/global_route
	$(call layout,global_route)

$(FLOW)/stamps/detail_route: $(FLOW)/9_global_route.odb flow/detail_route.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(FLOW)/10_routed.odb: $(FLOW)/stamps/detail_route
	$(call layout,detail_route)

# OpenROAD extracts the routed layout as sign-off does, and the ECO stage reads that.
ROUTED_SPEFS := $(CORNERS:%=$(FLOW)/10_routed_%.spef)
$(FLOW)/10_routed.def: $(FLOW)/10_routed.odb ;
$(FLOW)/stamps/routed_extract: $(FLOW)/10_routed.def flow/extract.tcl flow/settings.tcl flow/corners.tcl FORCE
	$(stamp)
$(ROUTED_SPEFS) &: $(FLOW)/stamps/routed_extract
	LAYOUT=$(FLOW)/10_routed.def STEM=$(FLOW)/10_routed openroad -no_splash -exit flow/extract.tcl > $(FLOW)/logs/routed_extract.log 2>&1

$(FLOW)/stamps/eco: $(FLOW)/10_routed.odb $(ROUTED_SPEFS) flow/eco.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(FLOW)/11_eco.odb: $(FLOW)/stamps/eco
	$(call layout,eco)

$(FLOW)/stamps/final: $(FLOW)/11_eco.odb flow/final.tcl $(ROUTE_COMMON) FORCE
	$(stamp)
$(FINAL_DEF): $(FLOW)/stamps/final
	$(call layout,final)
$(FLOW)/$(DESIGN).v: $(FINAL_DEF) ;

# FINAL PARASITICS AND TIMING
# The final layout is extracted and timed as sign-off does it, one OpenROAD session for each mode and
# corner, so the flow's last figures are comparable with sign-off's.
FINAL_SPEFS := $(CORNERS:%=$(FLOW)/$(DESIGN)_%.spef)
$(FLOW)/stamps/final_extract: $(FINAL_DEF) flow/extract.tcl flow/settings.tcl flow/corners.tcl FORCE
	$(stamp)
$(FINAL_SPEFS) $(FLOW)/$(DESIGN).spef &: $(FLOW)/stamps/final_extract
	LAYOUT=$(FINAL_DEF) STEM=$(FLOW)/$(DESIGN) openroad -no_splash -exit flow/extract.tcl > $(FLOW)/logs/final_extract.log 2>&1

REPORT_MODES := func_a func_b scan_shift
$(FLOW)/stamps/report: $(FINAL_SPEFS) flow/report.tcl scripts/read_layout.tcl scripts/read_corner.tcl constraints/clock_unit.tcl $(REPORT_MODES:%=constraints/%.sdc) FORCE
	$(stamp)
$(FLOW)/reports/final.summary: $(FLOW)/stamps/report
	@mkdir -p $(@D)
	@status=0; for corner in $(CORNERS); do ( for mode in $(REPORT_MODES); do \
	    rm -f $(@D)/final_$${mode}_$$corner.line; \
	    MODE=$$mode CORNER=$$corner openroad -no_splash -exit flow/report.tcl > $(FLOW)/logs/report_$${mode}_$$corner.log 2>&1; \
	done ) & done; wait; \
	for corner in $(CORNERS); do for mode in $(REPORT_MODES); do \
	    cat $(@D)/final_$${mode}_$$corner.line 2>/dev/null || { echo "no final timing of $$mode at $$corner, see $(FLOW)/logs/report_$${mode}_$$corner.log"; status=1; }; \
	done; done > $@.new; \
	if [ $$status -ne 0 ]; then cat $@.new; rm -f $@.new; exit 1; fi; mv $@.new $@; cat $@

# GDS
# KLayout streams the routed DEF and merges the layouts of the kit's cells and SRAMs.
GDS := $(FLOW)/$(DESIGN).gds
$(FLOW)/stamps/gds: $(FINAL_DEF) flow/merge_gds.py FORCE
	$(stamp)
$(GDS): $(FLOW)/stamps/gds
	klayout -zz -r flow/merge_gds.py -rd def=$(FINAL_DEF) -rd output=$@ > $(FLOW)/logs/gds.log 2>&1

# HAND-OFF VIEWS
# The timing models are written from a copy of each mode's constraints without set_driving_cell, since
# the driving cell's delay would be counted into every arc. The flow writes one SPEF per RC corner.
# KEEP_LAYOUT=1 takes the routed layout in FLOW as it stands, without bringing the flow up to date first,
# for views of a layout kept from an earlier run.
VIEWS ?= $(FLOW)/views
VIEW_MODES := func_a func_b
VIEW_CORNERS := slow typ fast
CORNER_SPEFS := $(VIEW_CORNERS:%=$(FLOW)/$(DESIGN)_%.spef)
LAYOUT_FILES := $(DESIGN).v $(VIEW_CORNERS:%=$(DESIGN)_%.spef)
VIEW_LAYOUT := $(if $(KEEP_LAYOUT),,$(FINAL_DEF) $(CORNER_SPEFS))
MODEL_SDCS := $(VIEW_MODES:%=$(VIEWS)/model/%.sdc)
VIEW_LEF := $(VIEWS)/$(DESIGN).lef
VIEW_LIBERTY := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_$(mode)_%.lib))
SDC_MODES := $(VIEW_MODES) scan_shift
VIEW_SDC := $(SDC_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc)
VIEW_FILES := $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_SDC) $(LAYOUT_FILES:%=$(VIEWS)/%) $(VIEWS)/$(DESIGN).gds
views: $(VIEW_FILES)


$(VIEWS)/model/%.sdc: constraints/%.sdc constraints/clock_unit.tcl
	@mkdir -p $(@D)
	cp constraints/clock_unit.tcl $(@D)/clock_unit.tcl
	grep -v '^ *set_driving_cell ' $< > $@

$(VIEW_LEF): $(VIEW_LAYOUT) flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW=lef VIEWS=$(VIEWS) $(call view_session,views,$(VIEWS)/logs/lef.log)
$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_LAYOUT) $(MODEL_SDCS) flow/views.tcl flow/settings.tcl flow/corners.tcl $(VIEW_HOOKS)
	@mkdir -p $(VIEWS)/logs
	VIEW=liberty TARGET=$* VIEWS=$(VIEWS) $(call view_session,views,$(VIEWS)/logs/$*.log)
# The SDC views count each budget from a fixed reference register, which the timer that sign-off uses
# finds on the routed layout at each corner, one session a corner.
VIEW_REFERENCES := $(foreach mode,$(SDC_MODES),$(VIEW_CORNERS:%=$(VIEWS)/reference/$(mode)_%.tcl))
$(VIEW_REFERENCES): $(VIEWS)/reference/%.tcl: $(VIEW_LAYOUT) $(SDC_MODES:%=constraints/%.sdc) constraints/clock_unit.tcl flow/views.tcl flow/settings.tcl flow/corners.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW=reference TARGET=$* VIEWS=$(VIEWS) openroad -no_splash -exit flow/views.tcl > $(VIEWS)/logs/$*_reference.log 2>&1
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_LAYOUT) constraints/%.sdc flow/views.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/reference/%_$(corner).tcl)
	@mkdir -p $(VIEWS)/logs
	VIEW=sdc TARGET=$* VIEWS=$(VIEWS) $(call view_session,views,$(VIEWS)/logs/$*_sdc.log)
$(LAYOUT_FILES:%=$(VIEWS)/%): $(VIEWS)/%: $(if $(KEEP_LAYOUT),,$(FLOW)/%)
	@mkdir -p $(@D)
	cp $(FLOW)/$* $@
$(VIEWS)/$(DESIGN).gds: $(if $(KEEP_LAYOUT),,$(GDS))
	@mkdir -p $(@D)
	cp $(GDS) $@

# VIEW CHECKS
# check-views holds the abstract to the routed DEF, each timing model to flat timing of the routed
# block at its corner and mode, and each SDC view, read in a plain timer with the hand-off netlist and
# SPEF, to the port delays of sign-off's reading of the mode. views-commit refreshes the committed LEF,
# Liberty and SDC from a build.
COMMITTED_VIEWS := views
check-views: $(VIEW_LEF) $(VIEW_LIBERTY) $(MODEL_SDCS) $(VIEW_SDC) $(LAYOUT_FILES:%=$(VIEWS)/%) $(VIEW_LAYOUT)
	@mkdir -p $(VIEWS)/checks
	@status=0; \
	log=$(VIEWS)/checks/lef.log; \
	VIEW=lef VIEWS=$(VIEWS) openroad -no_splash -exit scripts/check_views.tcl > $$log 2>&1 || status=1; \
	grep -E '^VIEWS (PASS|FAIL) ' $$log || { echo "VIEWS FAIL lef: no result, see $$log"; status=1; }; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    log=$(VIEWS)/checks/$${mode}_$$corner.log; \
	    VIEW=liberty MODE=$$mode CORNER=$$corner VIEWS=$(VIEWS) openroad -no_splash -exit scripts/check_views.tcl > $$log 2>&1 || status=1; \
	    grep -E '^VIEWS (PASS|FAIL) ' $$log || { echo "VIEWS FAIL $$mode $$corner: no result, see $$log"; status=1; }; \
	done; done; \
	mkdir -p $(VIEWS)/checks/sdc; \
	for corner in $(VIEW_CORNERS); do ( for mode in $(SDC_MODES); do \
	    scripts/check_sdc_views.sh $$mode $$corner $(VIEWS)/$(DESIGN)_$$mode.sdc $(VIEWS)/$(DESIGN).v \
	        $(VIEWS)/$(DESIGN)_$$corner.spef $(VIEWS)/checks/sdc > $(VIEWS)/checks/sdc/$${mode}_$$corner.result; \
	done ) & done; wait; \
	for corner in $(VIEW_CORNERS); do for mode in $(SDC_MODES); do \
	    result=$(VIEWS)/checks/sdc/$${mode}_$$corner.result; \
	    grep -E '^VIEWS (PASS|FAIL) ' $$result || { echo "VIEWS FAIL $$mode $$corner: no result, see $$result"; status=1; }; \
	    grep -q '^VIEWS PASS ' $$result || status=1; \
	done; done; exit $$status

views-commit: $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_SDC)
	@mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# ROUTED PICTURE
$(FLOW)/routed.png: $(FLOW)/stamps/final flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > $(FLOW)/logs/routed_picture.log 2>&1

# ROUTE AND CLOCK CHECKS
# check-route fails on router markers, unrouted nets, illegal macros, open supplies and negative slack,
# except what signoff/pending lists. check-clocks runs both clock scripts at each corner, mode A first,
# since mode B is compared with it. Insertion delay in scan_shift is measured for information, and its
# clock slew is judged as in the functional modes. check-capture times scan capture at each corner.
check-route: $(FINAL_DEF)
	openroad -no_splash -exit scripts/check_route.tcl

CLOCK_CORNERS := slow typ fast
CLOCK_MODES := func_a func_b scan_shift
check-clocks: $(FINAL_DEF) $(FINAL_SPEFS)
	@mkdir -p $(FLOW)/reports/clocks
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	    for script in insertion_delay clock_slew; do \
	        log=$(FLOW)/reports/clocks/$${script}_$${mode}_$$corner.log; \
	        MODE=$$mode CORNER=$$corner openroad -no_splash -exit scripts/$$script.tcl > $$log 2>&1 || status=1; \
	        grep -E '(PASS|FAIL|INFO)  ' $$log || { echo "$$script $$mode $$corner FAIL: no result, see $$log"; status=1; }; \
	    done; done; done; exit $$status

check-capture: $(FINAL_DEF) $(FINAL_SPEFS)
	@mkdir -p $(FLOW)/reports/clocks
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    log=$(FLOW)/reports/clocks/capture_$$corner.log; \
	    MODE=scan_capture CORNER=$$corner openroad -no_splash -exit scripts/capture_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^CAPTURE (PASS|FAIL) ' $$log || { echo "CAPTURE FAIL $$corner: no result, see $$log"; status=1; }; \
	done; exit $$status

# INSERTION-DELAY REPORT
# runs/insertion_delay.rst is generated from the latency tables of check-clocks and committed. RUN names
# the run whose layout it reads, and COMMIT that layout's commit. A miss of check-clocks is recorded in
# the report rather than stopping it, and the report itself fails on a missing or stale table, on the
# insertion cap and on the A/B difference.
.PHONY: insertion-report
INSERTION_REPORT := runs/insertion_delay.rst
COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)
insertion-report: $(FINAL_DEF)
	@test -n "$(RUN)" || { echo "INSERTION-REPORT FAIL: no run named, as in make insertion-report RUN=r09"; exit 1; }
	-@$(MAKE) --no-print-directory -o $(FINAL_DEF) check-clocks CLOCK_CORNERS="slow typ fast" CLOCK_MODES="func_a func_b scan_shift"
	@tclsh scripts/insertion_report.tcl $(FLOW) $(RUN) $(COMMIT) $(INSERTION_REPORT)

# ANTENNA CHECK
# The GDS against a stricter copy of the kit's antenna deck, in which a diode protects a gate only through
# the layers made so far (scripts/check_antenna.py). Sign-off's DRC leaves antennas aside, and the
# router's own check reads the LEF abstracts. It takes about 17 minutes on one thread and is not part of
# make signoff. ANTENNA_GDS and ANTENNA_TOP name another layout.
ANTENNA_GDS ?= $(GDS)
ANTENNA_TOP ?= $(DESIGN)
.PHONY: check-antenna
check-antenna: $(ANTENNA_GDS)
	python3 scripts/check_antenna.py $(ANTENNA_GDS) $(ANTENNA_TOP) $(FLOW)/reports/antenna

# MUX PATH WHAT-IF
# Cell choices for the path from the pad clocks through the glitch-free mux, tried on the routed layout in
# memory only: the duty-cycle distortion at the mux output, and the change of insertion delay against
# the largest one in the latency tables of check-clocks (doc/switchover.rst, Short phases at gate level).
.PHONY: mux-path-whatif
mux-path-whatif: $(FINAL_DEF) $(FINAL_SPEFS)
	scripts/mux_path_whatif.sh $(FLOW) $(FLOW)/reports/mux_path

# PICTURE
$(FLOW)/stamps/picture: $(PLACED_DEF) flow/picture.tcl flow/settings.tcl FORCE
	$(stamp)
$(FLOW)/placement.png: $(FLOW)/stamps/picture
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1

# CHECKS
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	openroad -no_splash -exit scripts/check_floorplan.tcl

# Every Metal1 rail must have a via stack at least every TopMetal1 strap pitch of its net.
GRID_GAP := 75.6
check-grid: $(PLACED_DEF)
	python3 scripts/check_grid.py $(PLACED_DEF) $(GRID_GAP)

# NETLIST CHECKS
# LAST_NETLIST is the last netlist that the flow has written. Each check prints one result line.
LAST_NETLIST ?= $(FLOW)/$(DESIGN).v
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt
VERIFY ?= build/verify
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_,1024x64_c2_bm_bist.v 1024x32_c2_bm_bist.v core_behavioral_bm_bist.v)
CELL_MODELS := $(VERIFY)/models/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

$(FLOW)/$(DESIGN).placed.v $(FLOW)/scan_chains.txt: $(FLOW)/6_placed.odb ;

define result
status=$$?; line="$$(grep -m 1 '^$(1) \(PASS\|FAIL\)' $(2))"; \
case "$$status:$$line" in "0:$(1) PASS"*) echo "$$line" ;; *) echo "$${line:-$(1) FAIL: no result} (exit $$status, $(2))"; exit 1 ;; esac
endef

# A register of the kit changes Q in the same instant as its clock, so a register whose clock passes
# more cells can take its neighbour's new value. The run-time copy of the models gives Q 100 ps.
$(VERIFY)/models/sg13g2_stdcell.v: $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	@sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
	    -e 's/buf (Q_N, int_fwire_IQN);/buf #(0.1) (Q_N, int_fwire_IQN);/' $< > $@.new
	@grep -q '#(0.1) (Q,' $@.new || { echo "$<: no register output found"; exit 1; }
	@mv $@.new $@

# Chain lengths are counted from the flow's chain list, lockup latches left out, since a latch
# ahead of a falling-edge register keeps one cycle per register.
scan-sim: $(LAST_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS)
	@mkdir -p $(VERIFY)/scan
	@lengths="$$(awk '$$2 != "lockup" {count[$$1]++} END {for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain]}' $(SCAN_CHAINS))"; \
	$(call simulate_netlist,scan_shift_tb,tests/scan/scan_shift_tb.sv $(LAST_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $$lengths,$(VERIFY)/scan/scan_shift.log); \
	$(call result,SCAN,$(VERIFY)/scan/scan_shift.log)

xprop:
	@mkdir -p $(VERIFY)/xprop
	@$(call simulate,xprop_tb,tests/xprop/xprop_tb.sv $(RTL) $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_MODELS),$(VERIFY)/xprop/rtl.log); \
	$(call result,XPROP,$(VERIFY)/xprop/rtl.log)

xprop-netlist: $(NETLIST) $(CELL_MODELS)
	@mkdir -p $(VERIFY)/xprop
	@$(call simulate_netlist,xprop_tb,tests/xprop/xprop_tb.sv $(NETLIST) $(CELL_MODELS) $(SRAM_MODELS) +view=netlist,$(VERIFY)/xprop/netlist.log); \
	$(call result,XPROP,$(VERIFY)/xprop/netlist.log)

# RESET-DOMAIN CROSSINGS
# The ring node, the core end, the clock unit and the core registers in four states, with every register
# that takes a signal moved by the other side's reset inside its cycle made unknown. RDC_RTL_DIR runs the
# bench on another copy of these files.
RDC ?= build/rdc
RDC_RTL_DIR ?= rtl
RDC_SEEDS := 1 2 3 4 5 6 7 8
RDC_RTL = $(addprefix $(RDC_RTL_DIR)/,siso_clocks.v siso_clock_mux.v siso_clock_latch_gate.v siso_clock_or.v siso_ring.v \
	siso_ring_core.v siso_core_regs.v siso_sync.v siso_sync_neg.v siso_reset_sync.v) $(wildcard $(RDC_RTL_DIR)/siso_sync_clear.v)
RDC_SOURCES = tests/rdc/rdc_tb.sv $(RDC_RTL) $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
.PHONY: rdc

rdc:
	@mkdir -p $(RDC)
	@rm -f $(RDC)/seed_*.log
	@for seed in $(RDC_SEEDS); do $(call simulate,rdc_tb,$(RDC_SOURCES) +seed=$$seed,$(RDC)/seed_$$seed.log); done; \
	awk -f tests/rdc/summary.awk $(addprefix $(RDC)/seed_,$(addsuffix .log,$(RDC_SEEDS))) > $(RDC)/rdc.log; \
	$(call result,RDC,$(RDC)/rdc.log)

equiv: $(LAST_NETLIST)
	@rm -rf $(VERIFY)/equivalence
	@mkdir -p $(VERIFY)/equivalence/inputs
	@$(call equivalence_setup,$(VERIFY)/equivalence,$(RTL)) || { echo "EQUIVALENCE FAIL: no reference, see $(VERIFY)/equivalence/reference.log"; exit 1; }
	@tclsh scripts/remove_output.tcl $(LAST_NETLIST) scan_out $(VERIFY)/equivalence/inputs/netlist.v
	@$(call equivalence_check,$(VERIFY)/equivalence)

# MODEL
.PHONY: model-check unit-lane unit-clocks unit-ring unit bench bench-sim signoff-function ci
model-check:
	@mkdir -p build
	python3 model/selfcheck.py > build/model-selfcheck.log 2>&1 || { tail -20 build/model-selfcheck.log; exit 1; }
	@tail -1 build/model-selfcheck.log
	python3 model/gen_cases.py --check

# UNIT BENCHES
# Verilator builds each unit bench with the kit's cell models, which it reads as they are.
UNIT := build/unit
CELL_SOURCES := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
VERILATE := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY

unit-lane:
	@mkdir -p $(UNIT)
	python3 tests/unit/gen_lane_vectors.py --out $(UNIT)/lane_vectors > $(UNIT)/lane_vectors.log
	$(VERILATE) --top-module lane_tb -Mdir $(UNIT)/lane -o lane_tb -f tests/unit/lane.f > $(UNIT)/lane_build.log 2>&1
	$(UNIT)/lane/lane_tb +vectors=$(UNIT)/lane_vectors > $(UNIT)/lane.log 2>&1 || { tail -20 $(UNIT)/lane.log; exit 1; }
	@grep -m 1 "PASS" $(UNIT)/lane.log

unit-clocks unit-ring: unit-%:
	@mkdir -p $(UNIT)
	$(VERILATE) --top-module $*_tb -Mdir $(UNIT)/$* -o $*_tb -f tests/unit/$*.f $(CELL_SOURCES) > $(UNIT)/$*_build.log 2>&1
	for seed in 1 2 3; do $(UNIT)/$*/$*_tb +seed=$$seed > $(UNIT)/$*_$$seed.log 2>&1 || { tail -20 $(UNIT)/$*_$$seed.log; exit 1; }; done
	@grep -h -m 1 "PASS" $(UNIT)/$*_1.log

unit: unit-lane unit-clocks unit-ring

# SIGN-OFF FUNCTION CHECKS
# Each sign-off call gets its own folder because a run empties the one it writes.
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# BENCH IN THE SIMULATOR
# The runs of design.json, each with the first clock's period appended as sign-off appends it. A run
# passes when it exits 0 and its last BENCH line is BENCH PASS.
BENCH_SIM := build/bench_sim
BENCH_SOURCES = tb/cuprite_siso_tb.sv $(RTL) $(SRAM_MODELS) $(CELL_SOURCES)

bench-sim:
	@mkdir -p $(BENCH_SIM)
	@python3 -c 'import json; design = json.load(open("design.json")); print(design["clocks"][0]["period_ns"]); print(*design["bench"]["plusargs"], sep="\n")' > $(BENCH_SIM)/runs.txt
	@{ read -r period; count=0; failed=""; \
	while read -r plusargs; do \
	    count=$$((count + 1)); name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); log="$(BENCH_SIM)/$$name.log"; \
	    $(call simulate_bench,cuprite_siso_tb,tb,$(BENCH_SOURCES) $$plusargs +period_ns=$$period,"$$log"); status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(grep '^BENCH ' "$$log" | tail -n 1)" != "BENCH PASS" ]; then failed="$$failed $$name"; fi; \
	done; \
	if [ -z "$$failed" ] && [ $$count -gt 0 ]; then echo "BENCH-SIM PASS: $$count runs in the simulator, logs in $(BENCH_SIM)"; \
	else echo "BENCH-SIM FAIL:$$failed (of $$count runs, logs in $(BENCH_SIM))"; exit 1; fi; } < $(BENCH_SIM)/runs.txt

# SWITCH-OVER SIMULATION
# A to B to A under ring command, on the RTL and on the routed netlist of FLOW with the delays of its
# final layout at two corners. The gate-level target takes the layout as it stands and builds none of it.
SWITCHOVER := build/switchover
SWITCHOVER_CORNERS := slow fast
SWITCHOVER_BENCH := -Itb tests/switchover/switchover_tb.sv
.PHONY: switchover switchover-gate

switchover:
	@mkdir -p $(SWITCHOVER)
	@$(call simulate,switchover_tb,$(SWITCHOVER_BENCH) $(RTL) $(SRAM_MODELS) $(CELL_SOURCES) +seed=1,$(SWITCHOVER)/rtl.log); \
	$(call result,SWITCHOVER,$(SWITCHOVER)/rtl.log)

switchover-gate:
	@mkdir -p $(SWITCHOVER)
	@tclsh tests/switchover/register_probes.tcl $(FLOW)/$(DESIGN).v $(SWITCHOVER)/register_probes.svh \
	    || { echo "SWITCHOVER FAIL netlist: core or port registers not found in $(FLOW)/$(DESIGN).v"; exit 1; }
	@status=0; for corner in $(SWITCHOVER_CORNERS); do \
	    sdf=$(SWITCHOVER)/$(DESIGN)_$$corner.sdf; log=$(SWITCHOVER)/netlist_$$corner.log; rm -f $$sdf; \
	    if ! CORNER=$$corner SDF=$$sdf $(call layout_script,scripts/write_sdf.tcl,$(SWITCHOVER)/sdf_$$corner.log) || [ ! -s $$sdf ]; then \
	        echo "SWITCHOVER FAIL netlist $$corner: no SDF, see $(SWITCHOVER)/sdf_$$corner.log"; status=1; continue; \
	    fi; \
	    ( $(call simulate_timed,switchover_tb,switchover_tb.dut,$$sdf,-DNETLIST -I$(SWITCHOVER) $(SWITCHOVER_BENCH) \
	        $(FLOW)/$(DESIGN).v $(SRAM_MODELS) $(CELL_SOURCES) +view=netlist +corner=$$corner +seed=1,$$log); \
	      $(call result,SWITCHOVER,$$log) ) || status=1; \
	done; exit $$status

# CI
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Rebuilds every result from the RTL, runs the project's own checks, then the whole sign-off. The own
# checks run first and all of them, so one miss does not hide another; the target fails if any failed.
.PHONY: signoff power-sources
power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) signoff/power_sources.toml
	@git diff --quiet -- signoff/power_sources.toml || { echo "signoff/power_sources.toml changed: commit it"; exit 1; }

# SIGNOFF_ARGS=--release runs the release bars.
signoff: route gds views routed-picture
	@status=0; for check in check-floorplan check-grid check-route check-clocks check-capture scan-sim xprop rdc equiv bench-sim proofs switchover switchover-gate check-views power-sources; do \
	    $(MAKE) --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; done; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; exit $$status

# MUTANT PROOFS
# Survivors of the mutant check that no test can kill are proved equal to the RTL wherever the interface
# reads the outputs. Each proof has a control task that must fail, so a harness that sees no difference
# cannot pass. A .mutation file beside a proof makes its mutant copy of the RTL module.
PROOFS := output_first engine_loop sequencer_stream metric_gate
FORMAL := build/formal

.PHONY: proofs
proofs:
	@mkdir -p $(FORMAL)
	@status=0; for proof in $(PROOFS); do \
	    log=$(FORMAL)/$$proof.log; rm -rf $(FORMAL)/$${proof}_proof $(FORMAL)/$${proof}_control; \
	    if [ -f tests/formal/$$proof.mutation ] && ! tclsh tests/formal/mutate.tcl tests/formal/$$proof.mutation $(FORMAL)/mutants > $$log 2>&1; then \
	        echo "PROOF FAIL $$proof: no mutant, see $$log"; status=1; continue; \
	    fi; \
	    timeout 900 sby -f --prefix $(FORMAL)/$$proof tests/formal/$$proof.sby >> $$log 2>&1; code=$$?; \
	    if [ $$code -eq 0 ] && grep -q "\[$(FORMAL)/$${proof}_proof\] DONE (PASS" $$log && grep -q "\[$(FORMAL)/$${proof}_control\] DONE (FAIL" $$log; then \
	        echo "PROOF PASS $$proof: proved, and its control fails"; \
	    else echo "PROOF FAIL $$proof (exit $$code, see $$log)"; status=1; fi; \
	done; exit $$status
