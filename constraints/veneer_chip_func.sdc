# ------------------------------------------------------------------
# veneer_chip_func.sdc   Chip, functional mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Functional mode: no test mode and no shift
set_case_analysis 0 [get_ports TEST_MODE]
# Functional mode: scan flops take their functional data
set_case_analysis 0 [get_ports SCAN_EN]
# Functional mode: the tester holds the test clock low
set_case_analysis 0 [get_ports TEST_CLK]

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
# Board
# ------------------------------------------------------------------
# Every output drives 10 pF of board, above the output pads' Liberty
# limit but inside their tables, which reach 30 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_capacitance 10.0 [all_outputs]

# ------------------------------------------------------------------
# Port budgets, at the pads
# ------------------------------------------------------------------
set samp_inputs [get_ports {SAMP_I[*] SAMP_Q[*]}]
set_input_delay -clock samp_clk -max 7.3 $samp_inputs
set_input_delay -clock samp_clk -min 1.0 $samp_inputs

set spi_inputs [get_ports {SPI_CS_N SPI_MOSI}]
set_input_delay -clock spi_clk -max 20.0 $spi_inputs
set_input_delay -clock spi_clk -min 0.0  $spi_inputs

set_output_delay -clock spi_clk -max 25.0 [get_ports SPI_MISO]
set_output_delay -clock spi_clk -min 0.0  [get_ports SPI_MISO]

# 12 ns from the CLK pad, that is -4.7 ns on core_clk
set status_outputs [get_ports {IRQ TPULSE}]
set_output_delay -clock core_clk -max -4.7 $status_outputs
set_output_delay -clock core_clk -min 0.0  $status_outputs

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------
# Idle in this mode and timed loosely on core_clk; their budgets stand
# in the shift mode.
set_input_delay  -clock core_clk -max 2.0 [get_ports {SCAN_IN[*]}]
set_input_delay  -clock core_clk -min 0.0 [get_ports {SCAN_IN[*]}]
set_output_delay -clock core_clk -max 2.0 [get_ports {SCAN_OUT[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {SCAN_OUT[*]}]

# The chains' last flops carry functional data here, and nothing reads
# SCAN_OUT outside the shift mode.
set_false_path -to [get_ports {SCAN_OUT[*]}]

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------
# RST_N is asynchronous. It is bounded to one core period on every
# path, and its release is synchronised inside the core.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports RST_N]
# Asynchronous input: no hold relation to any clock
set_false_path -hold -from [get_ports RST_N]
