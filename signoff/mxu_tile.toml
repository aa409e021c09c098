# ------------------------------------------------------------------------------
# mxu_tile.toml  -  tile partition sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/mxu_tile.limits.toml"
design  = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth/mxu_tile.v"
def   = "build/mxu_tile/final/mxu_tile.def"
gds   = "build/mxu_tile/final/mxu_tile.gds"

# ------------------------------------------------------------------------------
# Memories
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

# ------------------------------------------------------------------------------
# Scan and test
# ------------------------------------------------------------------------------
# Layout swaps every flop for its scan twin and stitches the chains, so the
# netlists are compared with the shift enable held low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# The tile holds no synchronizer of its own, so test_mode reaches nothing. The
# port stays, so that the cluster wires the same test ports to every tile.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile holds no synchronizer that test mode would bypass"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Activity comes from the cluster's workload run at u_tile0, over the vector
# phase alone.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The tile's ports face branch and return registers of the cluster a few
# microns away, so the cluster floorplan gives the tile half the period on
# each side of its edge registers, counted from the mean clock arrival.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
against   = "mean"

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
against   = "mean"

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.3333]
output_ns = [0.0, 0.3333]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
against   = "mean"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed LEF abstract and Liberty views of the tile are the ones that
# make handoff writes from the final database (make views copies them).
[[rebuilt]]
committed = "views/mxu_tile.lef"
built     = "build/handoff/mxu_tile/mxu_tile.lef"

[[rebuilt]]
committed = "views/mxu_tile.*.lib"
built     = "build/handoff/mxu_tile/mxu_tile.*.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mxu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu_tile.shift.sdc"]
