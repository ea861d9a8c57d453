# ------------------------------------------------------------------
# flat_func.sdc   Exceptions for flat functional timing only
# ------------------------------------------------------------------
# Read after constraints/veneer_chip_func.sdc in the flat run. The chip
# SDC cannot hold these, because sign-off times the chip through the
# core's functional views, which have none of these paths, and the
# exceptions would match nothing. They repeat exceptions of
# constraints/veneer_core_func.sdc, which remains their source.

foreach {launch capture} {
  samp_clk core_clk
  core_clk samp_clk
  spi_clk  core_clk
  core_clk spi_clk
} {
  # Asynchronous crossing through a synchroniser: bounded, with no hold relation
  set_max_delay 7.30 -ignore_clock_latency \
    -from [get_clocks $launch] -to [get_clocks $capture]
  # Asynchronous crossing: no hold relation
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Scan inputs: never selected while SCAN_EN is held low, as the core's
# functional constraints state (proven there by equivalence under
# SCAN_EN = 0). The core's views have no such arc, so the chip SDC
# leaves this out.
set_false_path -from [get_ports {SCAN_IN[*]}]
# MISO: launched on spi_clk alone; core_clk reaches it only through the
# SPI clock multiplexer in test mode
set_false_path -from [get_clocks core_clk] -to [get_ports SPI_MISO]
