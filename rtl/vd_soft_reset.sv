// ------------------------------------------------------------------
// vd_soft_reset.sv   Soft-reset request and quiet window
// ------------------------------------------------------------------

module vd_soft_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic clear,
  output logic quiet
);

  logic       calm;
  logic       armed;
  logic [1:0] hold;

  // The clear is asserted one edge after the quiet flag sets, and the
  // flag stays set for four edges after each assertion. The clear takes
  // longer than a cycle to spread through the reset tree and the cleared
  // flops, so registers that the reset keeps read the cleared side only
  // through gates that the flag holds closed. The chip reset arms the
  // clear and opens a window too, since a request can follow it at once.
  //
  // The flag is kept inverted in a kit flop, so that its name and
  // polarity survive synthesis for the case analysis that times the
  // clear.
  sg13g2_dfrbpq_1 u_calm (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (~(request | (hold != 2'd0))),
    .Q       (calm)
  );

  assign quiet = ~calm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      hold  <= 2'd3;
    end else begin
      armed <= request & quiet;
      if (request && quiet && !armed) begin
        hold <= 2'd3;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

  // Released as soon as the request clears
  assign clear = request & armed;

endmodule
