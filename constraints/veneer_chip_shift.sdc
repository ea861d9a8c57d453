# ------------------------------------------------------------------
# veneer_chip_shift.sdc   Chip, scan shift mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Shift: the core's root multiplexer takes TEST_CLK
set_case_analysis 1 [get_ports TEST_MODE]
# Shift: every scan flop takes its scan data
set_case_analysis 1 [get_ports SCAN_EN]
# Shift: the functional clocks are held by the tester
set_case_analysis 0 [get_ports {CLK SAMP_CLK SPI_SCK}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name test_clk -period 10.0 [get_ports TEST_CLK]

# The four group gates sit inside the core block, so the group clocks
# are generated where TEST_CLK enters it. Group g takes the test clock
# pulse that starts at edge 2g+1 of every eight.
set core_test_clk [get_pins u_core/TEST_CLK]
foreach group {0 1 2 3} {
  set first [expr {2 * $group + 1}]
  create_generated_clock -name shift_clk$group -add \
    -source [get_ports TEST_CLK] -master_clock [get_clocks test_clk] \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] $core_test_clk
}

set_clock_uncertainty -setup 0.3  [get_clocks test_clk]
set_clock_uncertainty -setup 1.2  [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set_clock_uncertainty -hold  0.05 [all_clocks]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_capacitance 10.0 [all_outputs]

# ------------------------------------------------------------------
# Scan ports, at the pads
# ------------------------------------------------------------------
# 16 ns within the 40 ns shift period of each chain's group
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
  set clock shift_clk[expr {$chain / 3}]
  set_input_delay  -clock $clock -max 16.0 [get_ports "SCAN_IN\[$chain\]"]
  set_input_delay  -clock $clock -min 0.0  [get_ports "SCAN_IN\[$chain\]"]
  set_output_delay -clock $clock -max 16.0 [get_ports "SCAN_OUT\[$chain\]"]
  set_output_delay -clock $clock -min 0.0  [get_ports "SCAN_OUT\[$chain\]"]
}

# Each chain shifts on its own group's clock only. The core's Liberty
# view has one TEST_CLK pin for all four groups, so captures and
# launches by the other groups at a chain's ports are false.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
  set others {}
  foreach group {0 1 2 3} {
    if {$group != $chain / 3} {
      lappend others shift_clk$group
    }
  }
  # Scan input, captured by another group
  set_false_path -from [get_ports "SCAN_IN\[$chain\]"] -to [get_clocks $others]
  # Scan output, launched by another group
  set_false_path -from [get_clocks $others] -to [get_ports "SCAN_OUT\[$chain\]"]
}

# ------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------
# Not used while shifting. They are timed loosely on the clock of
# their group (the sample port on group 0, the host port on group 3);
# SCAN_EN held high leaves the inputs reaching nothing.
set samp_inputs [get_ports {SAMP_I[*] SAMP_Q[*]}]
set_input_delay -clock shift_clk0 -max 2.0 $samp_inputs
set_input_delay -clock shift_clk0 -min 0.0 $samp_inputs

set spi_inputs [get_ports {SPI_CS_N SPI_MOSI}]
set_input_delay -clock shift_clk3 -max 2.0 $spi_inputs
set_input_delay -clock shift_clk3 -min 0.0 $spi_inputs

set host_outputs [get_ports {SPI_MISO IRQ TPULSE}]
set_output_delay -clock shift_clk3 -max 2.0 $host_outputs
set_output_delay -clock shift_clk3 -min 0.0 $host_outputs

# The host side shifts on group 3 alone
set_false_path -from [get_clocks {shift_clk0 shift_clk1 shift_clk2}] -to $host_outputs

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------
# Shift: the tester holds RST_N high, as the core's shift mode does.
# In test mode it reaches every flop through the core's test bypass,
# so the functional mode's 7.30 ns bound would time that tree from the
# pad (7.5 ns on run core-r/chip-r with the pad-to-core nets annotated),
# which no shift event uses.
set_case_analysis 1 [get_ports RST_N]
