// ------------------------------------------------------------------
// vd_reset_control.sv   Chip reset, soft resets and test bypass
// ------------------------------------------------------------------

module vd_reset_control (
  input  logic clk_core,
  input  logic clk_samp,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic dp_reset,
  input  logic samp_reset,
  input  logic bist_hold,
  output logic core_rst_n,
  output logic dp_rst_n,
  output logic samp_path_rd_rst_n,
  output logic samp_path_wr_rst_n,
  output logic spi_rst_n,
  output logic spi_frame_rst_n,
  output logic dp_quiet,
  output logic samp_quiet
);

  logic dp_src_n;
  logic samp_path_src_n;
  logic spi_frame_src_n;
  logic dp_clear;
  logic samp_clear;

  // ----------------------------------------------------------------
  // Soft-reset requests
  // ----------------------------------------------------------------
  vd_soft_reset u_dp_soft (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .request (dp_reset | bist_hold),
    .clear   (dp_clear),
    .quiet   (dp_quiet)
  );

  vd_soft_reset u_samp_soft (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .request (samp_reset),
    .clear   (samp_clear),
    .quiet   (samp_quiet)
  );

  assign dp_src_n        = rst_n_pad & ~dp_clear;
  assign samp_path_src_n = rst_n_pad & ~samp_clear;
  assign spi_frame_src_n = rst_n_pad & ~spi_cs_n;

  // ----------------------------------------------------------------
  // Core clock domain
  // ----------------------------------------------------------------
  vd_reset_sync u_core_sync (
    .clk        (clk_core),
    .rst_src_n  (rst_n_pad),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_pad),
    .rst_n      (core_rst_n)
  );

  vd_reset_sync u_dp_sync (
    .clk        (clk_core),
    .rst_src_n  (dp_src_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_pad),
    .rst_n      (dp_rst_n)
  );

  vd_reset_sync u_samp_path_rd_sync (
    .clk        (clk_core),
    .rst_src_n  (samp_path_src_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_pad),
    .rst_n      (samp_path_rd_rst_n)
  );

  // ----------------------------------------------------------------
  // Sample clock domain
  // ----------------------------------------------------------------
  vd_reset_sync u_samp_path_wr_sync (
    .clk        (clk_samp),
    .rst_src_n  (samp_path_src_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n_pad),
    .rst_n      (samp_path_wr_rst_n)
  );

  // ----------------------------------------------------------------
  // SPI domain
  // ----------------------------------------------------------------
  // SPI_SCK stops between frames, so no synchronizer could release
  // these resets. They are released directly, and the host must keep
  // SPI_SCK low while RST_N or SPI_CS_N rises or falls.
  assign spi_rst_n = rst_n_pad;

  vd_reset_mux u_spi_frame_bypass (
    .rst0_n    (spi_frame_src_n),
    .rst1_n    (rst_n_pad),
    .select    (test_mode),
    .rst_out_n (spi_frame_rst_n)
  );

endmodule
