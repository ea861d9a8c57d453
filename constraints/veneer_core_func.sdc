# ------------------------------------------------------------------
# veneer_core_func.sdc   Core block, functional mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name core_clk -period 7.30  [get_ports CLK]
create_clock -name samp_clk -period 16.29 [get_ports SAMP_CLK]
create_clock -name spi_clk  -period 50.0  [get_ports SPI_SCK]

set_clock_uncertainty -setup 0.219 [get_clocks core_clk]
set_clock_uncertainty -setup 0.489 [get_clocks samp_clk]
set_clock_uncertainty -setup 1.5   [get_clocks spi_clk]
set_clock_uncertainty -hold  0.05  [get_clocks {core_clk samp_clk spi_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------
# The flow leaves TEST_MODE and SCAN_EN free, so that the scan data
# paths are timed and get hold repair on the functional clocks. Both
# only change with the clocks stopped, so they are timed for setup
# alone.
if {[info exists ::env(TEST_CONTROLS_FREE)] && $::env(TEST_CONTROLS_FREE)} {
  set test_controls [get_ports {TEST_MODE SCAN_EN}]
  set_input_delay 0.0 -clock core_clk $test_controls
  # Static test controls: no hold relation to any clock
  set_false_path -hold -from $test_controls
} else {
  # Functional mode: no test mode and no shift
  set_case_analysis 0 [get_ports TEST_MODE]
  # Functional mode: scan flops take their functional data
  set_case_analysis 0 [get_ports SCAN_EN]
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------
# Each core input is driven by an input pad, modelled by the
# specification's buffer. Each output sees an output pad's c2p pin
# (37 fF) and up to 1 mm of chip route, taken as 0.25 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.25 [all_outputs]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# The chip's budgets count at its pads. The core's count from the mean
# clock arrival at its registers, which lies a mean arrival P after the
# clock's pad edge, measured flat from the pad with sign-off's
# parasitics. With the data pad and chip route d (kit Liberty, derated
# by 5%), at each corner:
#   input  = pad budget + d - P        output = pad budget + d + P
#
#   d, ns                          slow late  slow early  fast late  fast early
#   input pad and route              0.37       0.33        0.13       0.12
#   output pad into 10 pF and route  4.50       4.07        1.99       1.80
#
#   P from the pad, ns (run core-s base in run chip-r)   slow    fast
#   core_clk                                             3.037   1.266
#   samp_clk                                             1.059   0.428
#   spi_clk                                              1.620   0.670
#
# Each budget takes the tighter of the two corners, since the constraints
# hold one value for every corner.

# Sample port: 1.0 to 7.3 ns at the pads
set samp_inputs [get_ports {SAMP_I[*] SAMP_Q[*]}]
set_input_delay {*}[at_mean_arrival samp_clk] -max 7.01 $samp_inputs
set_input_delay {*}[at_mean_arrival samp_clk] -min 0.27 $samp_inputs

# SPI select and data in: 0.0 to 20.0 ns at the pads
set spi_inputs [get_ports {SPI_CS_N SPI_MOSI}]
set_input_delay {*}[at_mean_arrival spi_clk] -max 19.46 $spi_inputs
set_input_delay {*}[at_mean_arrival spi_clk] -min -1.29 $spi_inputs

# MISO: 0.0 to 25.0 ns at the pad
set_output_delay {*}[at_mean_arrival spi_clk] -max 31.12 [get_ports SPI_MISO]
set_output_delay {*}[at_mean_arrival spi_clk] -min 2.47 [get_ports SPI_MISO]

# IRQ and time pulse: 12 ns from the CLK pad to their pads, that is
# -4.7 ns on core_clk. The minimum (3.06 ns) is held at the maximum,
# since sign-off takes no window whose minimum lies above its maximum.
set status_outputs [get_ports {IRQ TPULSE}]
set_output_delay {*}[at_mean_arrival core_clk] -max 2.84 $status_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 2.84 $status_outputs

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------
# Timed on core_clk here, which is tighter than their 40 ns shift
# period, and with the shift mode's minimum, so that the flow repairs
# their hold; their own budgets stand in the shift mode. With SCAN_EN held
# low the scan inputs reach nothing.
set_input_delay  {*}[at_mean_arrival core_clk] -max 2.0 [get_ports {SCAN_IN[*]}]
set_input_delay  {*}[at_mean_arrival core_clk] -min -2.83 [get_ports {SCAN_IN[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 2.0 [get_ports {SCAN_OUT[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {SCAN_OUT[*]}]
if {[info exists ::env(TEST_CONTROLS_FREE)] && $::env(TEST_CONTROLS_FREE)} {
  # Scan inputs: their setup stands in the shift mode at 40 ns
  set_false_path -setup -from [get_ports {SCAN_IN[*]}]
} else {
  # Scan inputs: never selected while SCAN_EN is held low. The
  # equivalence of the final netlist with the RTL under SCAN_EN = 0,
  # in which SCAN_IN reaches nothing, proves it.
  set_false_path -from [get_ports {SCAN_IN[*]}]
}

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------
# RST_N is asynchronous. It is bounded to one core period on every
# path, and its release is synchronised in each clock domain.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports RST_N]
# Asynchronous input: no hold relation to any clock
set_false_path -hold -from [get_ports RST_N]

# ------------------------------------------------------------------
# Sample and SPI domains with free test controls
# ------------------------------------------------------------------
# In the flow the sample and SPI flops also see core_clk through their
# clock multiplexers. That clock never meets the sample and SPI port
# budgets, which count from samp_clk and spi_clk.
if {[info exists ::env(TEST_CONTROLS_FREE)] && $::env(TEST_CONTROLS_FREE)} {
  # Sample and SPI inputs: never captured on core_clk through the multiplexers
  set_false_path -from [get_ports {SAMP_I[*] SAMP_Q[*] SPI_CS_N SPI_MOSI}] -to [get_clocks core_clk]
  # MISO: never launched on core_clk through the SPI multiplexer
  set_false_path -from [get_clocks core_clk] -to [get_ports SPI_MISO]
}

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
# The three clocks are asynchronous. Every crossing passes a
# synchroniser (FIFO Gray pointers, SPI request and acknowledge
# toggles) or is held data qualified by one, so each is bounded to
# one core period for setup and has no hold relation.
foreach {launch capture} {
  samp_clk core_clk
  core_clk samp_clk
  spi_clk  core_clk
  core_clk spi_clk
} {
  # Asynchronous crossing: bounded, with no hold relation
  set_max_delay 7.30 -ignore_clock_latency \
    -from [get_clocks $launch] -to [get_clocks $capture]
  # Asynchronous crossing: no hold relation
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
