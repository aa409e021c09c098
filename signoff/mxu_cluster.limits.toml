# ------------------------------------------------------------------------------
# mxu_cluster.limits.toml  -  cluster top-level limits from the specification
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# The top's own logic is planned at about 30,000 cells; the six tiles are
# hardened blocks and are not counted here. Ceiling of twice the estimate.
cells = 60000

# ------------------------------------------------------------------------------
# Power integrity
# ------------------------------------------------------------------------------
# 3% per rail at 1.25 times full-load power is 2.4% at full load. The cluster
# grid, from the bumps on M9 down to the tile pins on M6, takes 2.1%; the
# tile's own grid takes the other 0.3%.
[limits]
ir_drop_pct = 2.1

# Every target holds at SS 0.63 V 100 C, power and drop included
[power]
corner = "SS"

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

# APB clock in functional mode: 100 MHz, asynchronous to the core
[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 10.0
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

# Activation stream, next to the router
[[timing.port]]
name      = ["act_*"]
modes     = ["func"]
input_ns  = [0.0, 0.265]
output_ns = [0.0, 0.265]

# Weight loads, from the memory fabric across the die
[[timing.port]]
name      = ["wgt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

# Result stream, next to the router
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.265]
output_ns = [0.0, 0.265]

# APB, 4 ns each way
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port and mode (test pins, and every port in scan shift),
# with the drive and load for all ports
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Signals up to M7; M8 and M9 carry power from the bumps.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# One vector per cycle while every vector has at most two outliers. The
# testbench's workload run prints 'FIGURE vectors_per_kcycle N' over a job's
# vector phase, from its first accepted vector to its last; the drain that
# follows is not counted.
[[goal]]
figure = "bench_vectors_per_kcycle"
min    = 1000

# Outline at RTL freeze: tiles at 64% utilization, channels of 12 um. The
# figures count the bounding box of the L (347.976 by 479.79 um); the L itself
# is 125,210.5 um2, with the router's quarter above x 173.988 and y 239.86 um.
[[goal]]
figure = "die_area_um2"
max    = 166956.0

[[goal]]
figure = "die_width_um"
max    = 347.98

[[goal]]
figure = "die_height_um"
max    = 479.8
