# ------------------------------------------------------------------------------
# mxu_tile.limits.toml  -  tile partition limits from the specification
# ------------------------------------------------------------------------------
# The tile is a hardened partition of mxu_cluster. Its port budgets are derived
# from the cluster's and are kept in the tile's own configuration.

kind = "block"
kit  = "asap7"

# Planned size is about 45,000 cells at eight columns; this is a ceiling of
# twice that, because synthesis settings alone move the count by half.
cells = 90000

# ------------------------------------------------------------------------------
# Power integrity
# ------------------------------------------------------------------------------
# The specification allows 3% static drop per rail at 1.25 times full-load
# power. The workload is full load, so the bar at that power is 3% / 1.25 =
# 2.4%, shared as 0.3% inside the tile and 2.1% in the cluster grid above it.
[limits]
ir_drop_pct = 0.3

# Every target holds at SS 0.63 V 100 C, power and drop included
[power]
corner = "SS"

# SRAM power for the drop analysis, from the specification's estimates
[power.macro_mw]
fakeram_256x128    = 4.0
fakeram7_256x32    = 1.5
fakeregfile_128x64 = 2.5

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
[timing]
max_delay_ns = 1.3333

# Core clock in functional mode: 1.5 GHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.6667
uncertainty_ns = [0.008, 0.020]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Any other clock, such as a virtual one
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.020]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Tiles route signals and supplies on M1 to M6; M7 and above belong to the cluster.
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# Outline at RTL freeze: 3:2, 64% utilization
[[goal]]
figure = "die_area_um2"
max    = 17496.0

[[goal]]
figure = "die_width_um"
max    = 162.0

[[goal]]
figure = "die_height_um"
max    = 108.0
