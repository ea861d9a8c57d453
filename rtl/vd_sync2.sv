// ------------------------------------------------------------------
// vd_sync2.sv   Two-stage synchronizer
// ------------------------------------------------------------------

module vd_sync2 (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (stage1)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (stage1),
    .Q       (q)
  );

endmodule
