// ------------------------------------------------------------------
// vd_noscan_flop.sv   Kit flop kept out of the scan chains
// ------------------------------------------------------------------

module vd_noscan_flop (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  sg13g2_dfrbpq_1 u_cell (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (q)
  );

endmodule
