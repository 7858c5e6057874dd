include tools/tools.mk

DESIGN := cuprite_siso
FLOW ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.v))
MODES := func_a func_b scan_shift scan_capture
NETLIST := $(FLOW)/synth/$(DESIGN).v
PLACED_DEF := $(FLOW)/$(DESIGN).placed.def
LAYOUT_COMMON := flow/settings.tcl flow/read_design.tcl tools/tools.mk
export FLOW_BUILD := $(FLOW)

.PHONY: synth floorplan place timing picture early check-floorplan scan-sim xprop xprop-netlist equiv FORCE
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

# NETLIST CHECKS
# LAST_NETLIST is the last netlist that the flow has written. Each check prints one result line.
LAST_NETLIST ?= $(FLOW)/$(DESIGN).placed.v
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

equiv: $(LAST_NETLIST)
	@rm -rf $(VERIFY)/equivalence
	@mkdir -p $(VERIFY)/equivalence/inputs
	@$(call equivalence_setup,$(VERIFY)/equivalence,$(RTL)) || { echo "EQUIVALENCE FAIL: no reference, see $(VERIFY)/equivalence/reference.log"; exit 1; }
	@tclsh scripts/remove_output.tcl $(LAST_NETLIST) scan_out $(VERIFY)/equivalence/inputs/netlist.v
	@$(call equivalence_check,$(VERIFY)/equivalence)
