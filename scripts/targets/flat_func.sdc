# ------------------------------------------------------------------
# flat_func.sdc   Core clock crossings for flat timing only
# ------------------------------------------------------------------
# Read after constraints/veneer_chip_func.sdc in the flat run. The chip
# SDC cannot hold these, because sign-off times the chip through the
# core's Liberty view, where no path crosses between the clocks and the
# exceptions would match nothing. They repeat the crossings of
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
