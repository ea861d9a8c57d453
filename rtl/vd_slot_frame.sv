// ------------------------------------------------------------------
// vd_slot_frame.sv   Two-cycle slot frame and FIFO read register
// ------------------------------------------------------------------

module vd_slot_frame (
  input  logic       clk,
  input  logic       rst_n,

  // FIFO read port
  input  logic       fifo_empty,
  input  logic [7:0] fifo_data,
  output logic       fifo_read,

  // read register
  output logic       sample_valid,
  output logic [7:0] sample_data
);

  // ------------------------------------------------------------------
  // Frame counter
  // ------------------------------------------------------------------
  // Cycle 0 of a frame is slot A, cycle 1 slot B. A sample is only
  // taken in cycle 0, so every valid sample in the pipeline below sits
  // on an even cycle and slot A always belongs to the even channel.
  logic frame_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_second <= 1'b0;
    end else begin
      frame_second <= ~frame_second;
    end
  end

  assign fifo_read = ~frame_second & ~fifo_empty;

  // ------------------------------------------------------------------
  // Read register
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= fifo_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= 8'd0;
    end else if (fifo_read) begin
      sample_data <= fifo_data;
    end
  end

endmodule
