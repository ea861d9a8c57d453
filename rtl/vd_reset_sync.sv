// ------------------------------------------------------------------
// vd_reset_sync.sv   Reset synchronizer with test-mode bypass
// ------------------------------------------------------------------

module vd_reset_sync (
  input  logic clk,
  input  logic rst_src_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic flop_rst_n;
  logic sync_rst_n;

  // Assert asynchronously, release on the second clock edge. In test
  // mode both the flops' own reset and the output come from the pad.
  vd_reset_mux u_flop_bypass (
    .rst0_n    (rst_src_n),
    .rst1_n    (test_rst_n),
    .select    (test_mode),
    .rst_out_n (flop_rst_n)
  );

  vd_sync2 u_sync (
    .clk   (clk),
    .rst_n (flop_rst_n),
    .d     (1'b1),
    .q     (sync_rst_n)
  );

  vd_reset_mux u_out_bypass (
    .rst0_n    (sync_rst_n),
    .rst1_n    (test_rst_n),
    .select    (test_mode),
    .rst_out_n (rst_n)
  );

endmodule
