# ------------------------------------------------------------------
# veneer_core.limits.toml   Veneer-Demod core block, specification limits
# ------------------------------------------------------------------
# The port budgets of this partition are derived by the project from
# the chip's and stand in signoff/veneer_core.toml.

kind = "block"
kit  = "ihp-sg13g2"

# About 32,000 instances are planned; the bar is twice that.
cells = 64000

# ------------------------------------------------------------------
# Corners: setup closes at slow, hold at slow and fast
# ------------------------------------------------------------------
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# ------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------
# 2% at 1.25 times the workload power is 1.6% at the workload power.
# The core takes 1.0% of it and the chip level 0.6%, because their
# drops add.
[limits]
ir_drop_pct = 1.0

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
# Signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid.
[routing]
top_layer = "Metal5"

# ------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------
[timing]
max_delay_ns = 7.30

# ------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "shift"]
period_ns      = 7.30
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name           = ["samp_clk"]
modes          = ["func", "shift"]
period_ns      = 16.29
uncertainty_ns = [0.05, 0.489]

[[timing.clock]]
name           = ["spi_clk"]
modes          = ["func", "shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ------------------------------------------------------------------
# Clocks, scan shift
# ------------------------------------------------------------------
# One 100 MHz test clock; each of the four groups shifts on every
# fourth edge, so each group clock runs at 25 MHz.
[[timing.clock]]
name           = ["test_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Sustained sample throughput of the workload run
# ------------------------------------------------------------------
[[goal]]
figure = "bench_sample_msps"
min    = 61.38

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# 53% utilization of the core less the keep-out, with the cell area of
# the frozen RTL's synthesis, gives a square block of 1870 um.
[[goal]]
figure = "die_area_um2"
max    = 3496900
