# ------------------------------------------------------------------
# veneer_core_shift.sdc   Core block, scan shift mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Shift: the root multiplexer takes TEST_CLK and the phase counter
# opens one group gate on each test clock edge
set_case_analysis 1 [get_ports TEST_MODE]
# Shift: every scan flop takes its scan data
set_case_analysis 1 [get_ports SCAN_EN]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name test_clk -period 10.0 [get_ports TEST_CLK]

# Group g passes the test clock pulse that starts at edge 2g+1 of
# every eight, so the four group clocks run at 40 ns, 10 ns apart.
# Each is generated at its gate's output with the gate's own clock pin
# as source, so that its latency is the root tree's and the gate's
# and never the path through the phase counter.
foreach group {0 1 2 3} {
  set gate [get_cells */u_group_gate${group}/u_cell]
  set first [expr {2 * $group + 1}]
  create_generated_clock -name shift_clk$group \
    -source [get_pins -of_objects $gate -filter "name == CLK"] \
    -master_clock [get_clocks test_clk] \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
    [get_pins -of_objects $gate -filter "name == GCLK"]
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
# Drivers and loads
# ------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.25 [all_outputs]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------
# 16 ns at the pads against the group clock. Each budget follows from
# the pad's with the data pad and chip route and the group's mean
# clock arrival P from the TEST_CLK pad, as in the functional mode's
# constraints:
#   input = 16 + d - P        output = 16 + d + P
#
#   P from the pad, ns (run core-s base in run chip-r)   slow    fast
#   shift_clk0                                           3.111   1.311
#   shift_clk1                                           3.061   1.288
#   shift_clk2                                           3.112   1.316
#   shift_clk3                                           3.160   1.329
# Each budget takes the tighter of the two corners.
#
#           group  input max      input min      output max     output min
#                  slow   fast    slow   fast    slow   fast    slow  fast
#             0    13.26  14.82   -2.79  -1.20   23.62  19.31   7.18  3.11
#             1    13.31  14.85   -2.74  -1.17   23.57  19.28   7.13  3.08
#             2    13.26  14.82   -2.79  -1.20   23.62  19.31   7.18  3.11
#             3    13.21  14.81   -2.83  -1.21   23.66  19.32   7.23  3.12
set budgets {
  0  14.82  -2.79  23.62  3.11
  1  14.85  -2.74  23.57  3.08
  2  14.82  -2.79  23.62  3.11
  3  14.81  -2.83  23.66  3.12
}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
  set group [expr {$chain / 3}]
  set clock shift_clk$group
  lassign [lrange $budgets [expr {5 * $group + 1}] [expr {5 * $group + 4}]] in_max in_min out_max out_min
  set_input_delay  {*}[at_mean_arrival $clock] -max $in_max  [get_ports "SCAN_IN\[$chain\]"]
  set_input_delay  {*}[at_mean_arrival $clock] -min $in_min  [get_ports "SCAN_IN\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -max $out_max [get_ports "SCAN_OUT\[$chain\]"]
  set_output_delay {*}[at_mean_arrival $clock] -min $out_min [get_ports "SCAN_OUT\[$chain\]"]
}

# ------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------
# Not used while shifting. They are timed on the clock of their group
# (the sample port on group 0, the host port on group 3) with loose
# delays; SCAN_EN held high leaves the inputs reaching nothing.
set samp_inputs [get_ports {SAMP_I[*] SAMP_Q[*]}]
set_input_delay {*}[at_mean_arrival shift_clk0] -max 2.0 $samp_inputs
set_input_delay {*}[at_mean_arrival shift_clk0] -min 0.0 $samp_inputs

set spi_inputs [get_ports {SPI_CS_N SPI_MOSI}]
set_input_delay {*}[at_mean_arrival shift_clk3] -max 2.0 $spi_inputs
set_input_delay {*}[at_mean_arrival shift_clk3] -min 0.0 $spi_inputs

# Sample and host inputs: every flop takes its scan data while SCAN_EN
# is high, and in test mode SPI_CS_N selects no reset. The gate-level
# shift simulation reads every flop at its chain position, which shows
# that no functional input is captured.
set_false_path -from [concat $samp_inputs $spi_inputs]

set host_outputs [get_ports {SPI_MISO IRQ TPULSE}]
set_output_delay {*}[at_mean_arrival shift_clk3] -max 2.0 $host_outputs
set_output_delay {*}[at_mean_arrival shift_clk3] -min 0.0 $host_outputs

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------
# Shift: the tester holds RST_N high, and in test mode it reaches every
# flop through the reset bypass
set_case_analysis 1 [get_ports RST_N]
