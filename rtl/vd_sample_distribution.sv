// ------------------------------------------------------------------
// vd_sample_distribution.sv   Slice input registers
// ------------------------------------------------------------------

module vd_sample_distribution #(
  parameter int NUM_SLICE = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  input  logic [7:0] sample_data,
  output logic       slice_valid [NUM_SLICE],
  output logic [3:0] slice_i     [NUM_SLICE],
  output logic [3:0] slice_q     [NUM_SLICE]
);

  // One register per slice, placed at the slice's entry, so the long
  // wire from the read register is the whole of cycle 1. The copies
  // are logically equal and carry keep, because synthesis would
  // otherwise merge them into one register far from every slice.
  for (genvar s = 0; s < NUM_SLICE; s++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_valid[s] <= 1'b0;
      end else begin
        slice_valid[s] <= sample_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_i[s] <= 4'd0;
        slice_q[s] <= 4'd0;
      end else if (sample_valid) begin
        slice_i[s] <= sample_data[7:4];
        slice_q[s] <= sample_data[3:0];
      end
    end
  end

endmodule
