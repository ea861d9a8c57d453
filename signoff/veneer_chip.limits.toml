# ------------------------------------------------------------------
# veneer_chip.limits.toml   Veneer-Demod chip, specification limits
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# The chip level's own cells are the 66 pads and a few more; the
# bar is twice that estimate. The core block's cells count at its
# own level.
cells = 140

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
# The chip level takes 0.6% of it, from the pads to the core block's
# supply pins, and the core block 1.0%.
[limits]
ir_drop_pct = 0.6

# ------------------------------------------------------------------
# Routing layers and fill
# ------------------------------------------------------------------
# Signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid.
[routing]
top_layer = "Metal5"

[decks]
density = true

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
# Sample port, against the forwarded clock at its pad
# ------------------------------------------------------------------
[[timing.port]]
name     = ["SAMP_I*", "SAMP_Q*"]
modes    = ["func"]
input_ns = [1.0, 7.3]
against  = "pin"
driver   = "sg13g2_buf_4"

# ------------------------------------------------------------------
# SPI, against the SPI clock at its pad
# ------------------------------------------------------------------
[[timing.port]]
name     = ["SPI_CS_N", "SPI_MOSI"]
modes    = ["func"]
input_ns = [0.0, 20.0]
against  = "pin"
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["SPI_MISO"]
modes     = ["func"]
output_ns = [0.0, 25.0]
against   = "pin"
load_ff   = 10000

# ------------------------------------------------------------------
# IRQ and time pulse, 12 ns at most from the core clock pad
# ------------------------------------------------------------------
# An output delay of 7.30 - 12 = -4.7 ns on core_clk.
[[timing.port]]
name      = ["IRQ", "TPULSE"]
modes     = ["func"]
output_ns = [0.0, -4.7]
against   = "pin"
load_ff   = 10000

# ------------------------------------------------------------------
# Scan ports, 16 ns within the 40 ns shift period of their group
# ------------------------------------------------------------------
[[timing.port]]
name     = ["SCAN_IN*"]
modes    = ["shift"]
input_ns = [0.0, 16.0]
against  = "pin"
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["SCAN_OUT*"]
modes     = ["shift"]
output_ns = [0.0, 16.0]
against   = "pin"
load_ff   = 10000

# ------------------------------------------------------------------
# Sustained sample throughput of the workload run
# ------------------------------------------------------------------
[[goal]]
figure = "bench_sample_msps"
min    = 61.38

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# The 1870 um core block, a 60 um ring channel and a 320 um pad band
# (seal ring offset, bond pads and pads) on each side: 2630 um square.
[[goal]]
figure = "die_area_um2"
max    = 6916900
