# ------------------------------------------------------------------------------
# mxu_cluster.toml  -  cluster top-level sign-off configuration
# ------------------------------------------------------------------------------

# The grid's bump feed points, the drop analysis's supply sources, are a
# generated file of their own.
include = ["signoff/mxu_cluster.limits.toml", "signoff/mxu_cluster.sources.toml"]
design  = "design.json"

[files]
synth = "build/mxu_cluster/synth/mxu_cluster.v"
def   = "build/mxu_cluster/final/mxu_cluster.def"
gds   = "build/mxu_cluster/final/mxu_cluster.gds"

# ------------------------------------------------------------------------------
# Memories and the hardened tile
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "mxu_tile"
lef  = "build/mxu_tile/views/mxu_tile.lef"
gds  = "build/mxu_tile/final/mxu_tile.gds"
lib  = { slow = "build/mxu_tile/views/mxu_tile.SS.lib", typical = "build/mxu_tile/views/mxu_tile.TT.lib", fast = "build/mxu_tile/views/mxu_tile.FF.lib" }

# ------------------------------------------------------------------------------
# Scan and test
# ------------------------------------------------------------------------------
# Layout swaps every flop for its scan twin and stitches the chains through
# the tiles, so the netlists are compared with the shift enable held low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# The slave starts an access on apb_psel in its idle state and raises
# apb_pready two or more cycles later, when the master already holds
# apb_penable, so apb_penable feeds only the check on that.
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "an access starts on apb_psel and ends at least two cycles later, inside the access phase"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# The APB port and the core meet in a four-phase handshake: a request level
# from apb_clk and an acknowledge level from clk, each through a two-flop
# synchronizer. The core's readiness crosses as a two-bit Gray code, each bit
# through a synchronizer of its own, and the APB side's synchronized code
# returns to the core the same way. The crossing check does not judge the
# Gray coding or the reconvergence of the two bits.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req_q", "u_apb.u_sync_core_ready_0.sync_q", "u_apb.u_sync_core_ready_1.sync_q",
          "u_regs.ack_q", "u_reset.code_q"]
reason = "request and acknowledge of the APB handshake, levels that change once per access, and the core's readiness code and its echo, Gray steps that change one bit at a time"

# The access's address, write flag and data are held in apb_clk registers
# from the request until the acknowledge, and the core loads them when its
# synchronized request rises.
[[crossing]]
scheme = "qualified"
from   = ["u_apb.addr_q", "u_apb.write_q", "u_apb.wdata_q"]
to     = ["u_regs.addr_q", "u_regs.write_q", "u_regs.wdata_q"]
reason = "held while the request is high; loaded on the synchronized request"

# The read data and error are held in clk registers from the acknowledge
# until the request falls, and the APB side loads them when its
# synchronized acknowledge rises.
[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_q", "u_regs.error_q"]
to     = ["u_apb.prdata_q", "u_apb.pslverr_q"]
reason = "held while the acknowledge is high; loaded on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Full load is taken over the vector phase alone, so the drain that follows a
# job does not dilute the power that the grid and the drop are judged at.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed LEF abstract and Liberty views of the cluster are the ones that
# make handoff writes from the final database (make views copies them).
[[rebuilt]]
committed = "views/mxu_cluster.lef"
built     = "build/handoff/mxu_cluster/mxu_cluster.lef"

[[rebuilt]]
committed = "views/mxu_cluster.*.lib"
built     = "build/handoff/mxu_cluster/mxu_cluster.*.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mxu_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu_cluster.shift.sdc"]

# ------------------------------------------------------------------------------
# Second bench
# ------------------------------------------------------------------------------
# The same testbench with checks on the tiles' clock-gate enables, which
# leave no trace at the ports
[[extra_bench]]
top      = "mxu_cluster_internal_tb"
files    = ["tb/mxu_tb_if.sv", "tb/mxu_tb_pkg.sv", "tb/mxu_cluster_tb.sv", "tb/mxu_tb_gate_probe.sv",
            "tb/mxu_tb_internal_checks.sv", "tb/mxu_cluster_internal_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=idle", "+test=masked", "+test=weights", "+test=reset_core", "+test=reset_pulse_distance",
            "+test=apb", "+test=random"]
