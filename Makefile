include tools/tools.mk

DESIGN := cuprite_siso
FLOW ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.v))
MODES := func_a func_b scan_shift scan_capture
NETLIST := $(FLOW)/synth/$(DESIGN).v
PLACED_DEF := $(FLOW)/$(DESIGN).placed.def
LAYOUT_COMMON := flow/settings.tcl flow/read_design.tcl tools/tools.mk
export FLOW_BUILD := $(FLOW)

.PHONY: synth floorplan place timing picture early check-floorplan FORCE
.SECONDARY:

synth: $(NETLIST)
floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/6_placed.odb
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

# SYNTHESIS
$(FLOW)/stamps/synth: $(RTL) constraints/func_a.sdc constraints/clock_unit.tcl $(SYNTH_SCRIPT) tools/tools.mk FORCE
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
