# CLOCK TREE
# Each command keeps make from rebuilding what its fault damaged (-o), because a stamp that differs in
# the copy would start the flow again. The clock faults are judged at the typical corner, where the
# clean layout meets every clock target, since its skew at the slow corner is over 0.6 ns.

[[fault]]
name = "late_core_clock"
build = "tclsh tests/faults/load_clock_net.tcl build/flow/cuprite_siso_typ.spef u_clocks.u_or_core.u_cell X 3.0"
command = "make -o build/flow/cuprite_siso.def check-clocks CLOCK_CORNERS=typ"
says = "FAIL  clk_core register"
needs = ["build/flow/cuprite_siso.def", "build/flow/cuprite_siso_typ.spef"]
release = true

[[fault]]
name = "late_b_side"
build = "tclsh tests/faults/load_clock_net.tcl build/flow/cuprite_siso_typ.spef u_clocks.u_gate_b.u_cell GCLK 0.15"
command = "make -o build/flow/cuprite_siso.def check-clocks CLOCK_CORNERS=typ"
says = "modes      func_b typ   FAIL"
needs = ["build/flow/cuprite_siso.def", "build/flow/cuprite_siso_typ.spef"]
release = true

[[fault]]
name = "slow_sram_clock"
build = "tclsh tests/faults/load_clock_net.tcl build/flow/cuprite_siso_typ.spef \"g_metric[0].u_buffer.g_metric.u_sram.u_macro\" A_CLK 0.25"
command = "make -o build/flow/cuprite_siso.def check-clocks CLOCK_CORNERS=typ"
says = "FAIL  sram     worst"
needs = ["build/flow/cuprite_siso.def", "build/flow/cuprite_siso_typ.spef"]
release = true

[[fault]]
name = "report_over_cap"
build = "tclsh tests/faults/load_clock_net.tcl build/flow/cuprite_siso_typ.spef u_clocks.u_or_core.u_cell X 3.0"
command = "make -o build/flow/cuprite_siso.def insertion-report RUN=fault"
says = "INSERTION-REPORT FAIL"
needs = ["build/flow/cuprite_siso.def", "build/flow/cuprite_siso_*.spef"]
release = true

[[fault]]
name = "late_core_capture"
build = "tclsh tests/faults/load_clock_net.tcl build/flow/cuprite_siso_fast.spef u_clocks.u_or_core.u_cell X 2.0"
command = "make -o build/flow/cuprite_siso.def check-capture CLOCK_CORNERS=fast"
says = "CAPTURE FAIL fast"
needs = ["build/flow/cuprite_siso.def", "build/flow/cuprite_siso_fast.spef"]
release = true

# NETLISTS

[[fault]]
name = "broken_scan_chain"
build = "tclsh tests/faults/tie_pin.tcl build/flow/cuprite_siso.v SCD 0 u_output.level"
command = "make -o build/flow/cuprite_siso.v -o build/flow/scan_chains.txt scan-sim"
says = "SCAN FAIL"
needs = ["build/flow/cuprite_siso.v", "build/flow/scan_chains.txt"]
release = true

[[fault]]
name = "output_level_unreset"
patch = "tests/faults/output_level_reset.patch"
command = "make xprop"
says = "XPROP FAIL"

[[fault]]
name = "output_level_unreset_netlist"
build = "tclsh tests/faults/tie_pin.tcl build/flow/synth/cuprite_siso.v RESET_B 1 u_output.level"
command = "make -o build/flow/synth/cuprite_siso.v xprop-netlist"
says = "XPROP FAIL"
needs = ["build/flow/synth/cuprite_siso.v"]
release = true

# LAYOUT

[[fault]]
name = "close_count_buffers"
build = "tclsh tests/faults/move_macro.tcl build/flow/cuprite_siso.placed.def \"g_count[4].u_buffer.g_count.u_sram.u_macro\" -10.08"
command = "make -o build/flow/cuprite_siso.placed.def check-floorplan"
says = "FLOORPLAN CHECK FAILED"
needs = ["build/flow/cuprite_siso.placed.def"]
release = true

[[fault]]
name = "unrouted_port_net"
build = "tclsh tests/faults/unroute_net.tcl build/flow/cuprite_siso.def ext_valid"
command = "make -o build/flow/cuprite_siso.def check-route"
says = "nets without wires ext_valid"
needs = ["build/flow/cuprite_siso.def", "build/flow/reports/*"]
release = true

# SWITCH-OVER

[[fault]]
name = "switch_without_low_phase"
patch = "tests/faults/switchover_no_wait.patch"
command = "make switchover"
says = "SWITCHOVER FAIL"
