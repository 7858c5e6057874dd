include = ["signoff/cuprite_siso.limits.toml", "signoff/power_sources.toml", "signoff/faults.toml"]
design = "design.json"
patience = 3

# The flow's build folder; another layout is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/cuprite_siso.v"
def = "$flow/cuprite_siso.def"
gds = "$flow/cuprite_siso.gds"

# The bench with one check on the inside of the block: a STATUS value that reports the core idle is
# never taken at an edge at which the lanes step. It runs the bench's close_window run, which closes
# the ports at the end of an extrinsic pass while the lanes still step (tests/assertions).
[[extra_bench]]
top = "cuprite_siso_assert_tb"
files = ["tests/assertions/cuprite_siso_assert_tb.sv", "tb/cuprite_siso_tb.sv"]
inc = ["tb"]
plusargs = ["+test=close_window +seed=12"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# MODES

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold scan data for half a cycle where a chain passes from one clock tree to another"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_clocks.u_rst_core_ring.stage", "u_clocks.u_rst_ring_core.stage"]
reason = "each end of the ring handshakes takes the other side's reset as a level through a two-stage synchronizer in its own clock, and is cleared by it on clock edges"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clocks.u_rst_core_a.stage", "u_clocks.u_rst_core_b.stage", "u_clocks.u_rst_core_core.stage"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer in each domain it clears"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_clocks.u_rst_ring_ring.stage"]
reason = "the ring reset is asserted asynchronously and released through a two-stage synchronizer in the ring domain"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_rst_core_ring.stage[1]"]
to = ["u_clocks.u_rst_core_echo.stage"]
reason = "the core end's two handshake toggles take the core reset as the ring node sees it, asserted at once while clk_core is stopped and released through a two-stage synchronizer in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.write_request", "u_ring.status_ack", "u_ring_core.write_ack", "u_ring_core.status_request"]
gated_by = ["u_clocks.u_rst_core_ring.stage[1]", "u_clocks.u_rst_ring_core.stage[1]"]
reason = "toggle handshakes between the ring and the core, each through its own synchronizer, which the other side's synchronized reset clears on clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_enable_a.stage[1]", "u_clocks.u_enable_b.stage[1]"]
gated_by = ["u_regs.sel"]
reason = "each side's clock enable reaches the other side's falling-edge chain of the glitch-free mux, gated by the select"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_addr", "u_ring.write_data"]
to = ["u_ring_core.wr_addr", "u_ring_core.wr_data"]
reason = "the write address and data are held from before the request toggles until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.status_data"]
to = ["u_ring.mirror_applied", "u_ring.mirror_status"]
reason = "the status snapshot is held from before the request toggles until the acknowledge returns"

# The far side's chain takes the select together with the near side's enable. The select changes only
# when no switch is in progress and the far chain acts on it only after the near enable has fallen,
# which the clock unit's own bench checks over 1,200 switches at random phases.
[[crossing]]
scheme = "other"
from = ["u_regs.sel"]
to = ["u_clocks.u_enable_a.stage", "u_clocks.u_enable_b.stage"]
reason = "glitch-free mux select into the far side's enable chain, combined with the near side's enable; checked by the clock unit bench"

# HAND-OFF VIEWS
# The committed LEF, timing models and constraints must equal the ones built from this layout.

[[rebuilt]]
committed = "views/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$flow/views/*.sdc"
