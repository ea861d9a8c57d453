// ------------------------------------------------------------------
// vd_history_count.sv   Per-channel history count and first-pass flags
// ------------------------------------------------------------------

module vd_history_count #(
  parameter int NUM_CH = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [NUM_CH-1:0] ch_enable,
  input  logic [NUM_CH-1:0] dump_done,
  input  logic [4:0]        dump_epoch [NUM_CH],
  input  logic              swap_apply,
  input  logic [NUM_CH-1:0] first_done,

  output logic [NUM_CH-1:0] accept,
  output logic [NUM_CH-1:0] enable_start,
  output logic [5:0]        count [NUM_CH],
  output logic [4:0]        epoch [NUM_CH],
  output logic [NUM_CH-1:0] first_pass
);

  localparam logic [5:0] COUNT_FULL = 6'd32;

  // ------------------------------------------------------------------
  // Enable edge
  // ------------------------------------------------------------------
  // A run starts at the rising edge of a channel enable. The edge is
  // also seen in the first cycle after the datapath reset for every
  // channel that is still enabled, as a new run needs.
  logic [NUM_CH-1:0] enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= '0;
    end else begin
      enabled <= ch_enable;
    end
  end

  assign enable_start = ch_enable & ~enabled;
  assign accept       = dump_done & ch_enable;

  for (genvar c = 0; c < NUM_CH; c++) begin : g_channel

    // ------------------------------------------------------------------
    // Dumps written since reset or enable
    // ------------------------------------------------------------------
    // A disabled channel keeps its count for status reads until the next
    // run starts. The count follows the done pulse alone, as the dump
    // count does: a dump whose eight writes are done when the enable
    // falls is counted, although its pass is not queued.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c] <= 6'd0;
      end else if (enable_start[c]) begin
        count[c] <= 6'd0;
      end else if (dump_done[c] && count[c] != COUNT_FULL) begin
        count[c] <= count[c] + 6'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        epoch[c] <= 5'd0;
      end else if (accept[c]) begin
        epoch[c] <= dump_epoch[c];
      end
    end

    // ------------------------------------------------------------------
    // First pass into the active bank
    // ------------------------------------------------------------------
    // Setting wins over clearing.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_pass[c] <= 1'b1;
      end else if (enable_start[c] || swap_apply) begin
        first_pass[c] <= 1'b1;
      end else if (first_done[c]) begin
        first_pass[c] <= 1'b0;
      end
    end

  end

endmodule
