# ------------------------------------------------------------------
# flat_shift.sdc   Group clocks to their own groups, flat timing only
# ------------------------------------------------------------------
# Read after constraints/veneer_chip_shift.sdc in the flat run. The chip
# SDC generates all four group clocks where TEST_CLK enters the core,
# which suits the core's Liberty view. Flat, each of them would pass
# every group gate and clock all four groups. Here each group gate
# passes its own group clock only, as constraints/veneer_core_shift.sdc
# has it by generating the clock at the gate.

foreach cell [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
  if {![regexp {u_clock_root/u_group_gate(\d)/u_cell$} [string map {\\ {}} [get_full_name $cell]] -> group]} {
    continue
  }
  set others {}
  foreach other {0 1 2 3} {
    if {$other != $group} {
      lappend others shift_clk$other
    }
  }
  # Group gate: only its own group clock passes in shift
  set_clock_sense -stop_propagation -clocks [get_clocks $others] \
    [get_pins -of_objects $cell -filter "name == GCLK"]
}

# Sample and host inputs: with SCAN_EN held high every flop takes its
# scan data, so they reach no register while shifting (the core's shift
# constraints state the same). The core's shift views have no such arc.
set_false_path -from [get_ports {SAMP_I[*] SAMP_Q[*] SPI_CS_N SPI_MOSI}]
