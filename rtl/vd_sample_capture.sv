// ------------------------------------------------------------------
// vd_sample_capture.sv   Sample port input register
// ------------------------------------------------------------------

module vd_sample_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] samp_i,
  input  logic [3:0] samp_q,
  output logic       valid,
  output logic [3:0] sample_i,
  output logic [3:0] sample_q
);

  // The first edge after reset release captures a sample, and the
  // FIFO takes it one edge later, so valid marks captured data only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= 1'b0;
      sample_i <= 4'd0;
      sample_q <= 4'd0;
    end else begin
      valid    <= 1'b1;
      sample_i <= samp_i;
      sample_q <= samp_q;
    end
  end

endmodule
