# ------------------------------------------------------------------
# flat_tester.sdc   Test mode with RST_N and SCAN_EN timed
# ------------------------------------------------------------------
# Read alone in the flat run of tester_intervals.tcl. SCAN_EN is left
# free, so each clock multiplexer passes both of its clocks. RST_N and
# SCAN_EN change at a clock edge at the pad (input delay 0), and each
# one's worst slack against a long period gives the least time from its
# change to the next edge of that clock. SAMP_CLK and SPI_SCK are clocks
# here, since a capture may pulse them after SCAN_EN falls.

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
set_case_analysis 1 [get_ports TEST_MODE]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name core_clk -period 100.0 [get_ports CLK]
create_clock -name test_clk -period 100.0 [get_ports TEST_CLK]
create_clock -name samp_clk -period 100.0 [get_ports SAMP_CLK]
create_clock -name spi_clk  -period 100.0 [get_ports SPI_SCK]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Variation, as in sign-off
# ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Tester inputs
# ------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay 0.0 -clock core_clk [get_ports {RST_N SCAN_EN}]
set_input_delay 0.0 -clock test_clk -add_delay [get_ports {RST_N SCAN_EN}]
set_input_delay 0.0 -clock samp_clk -add_delay [get_ports SCAN_EN]
set_input_delay 0.0 -clock spi_clk  -add_delay [get_ports SCAN_EN]
