// ------------------------------------------------------------------
// vd_time_pulse.sv   Epoch-aligned time pulse output
// ------------------------------------------------------------------

module vd_time_pulse #(
  parameter int NUM_CH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [NUM_CH-1:0] epoch_pulse,
  input  logic [NUM_CH-1:0] ch_enable,
  input  logic              restart,
  input  logic [2:0]        ref_channel,
  input  logic [7:0]        every,
  input  logic [15:0]       width,
  output logic              tpulse
);

  // ------------------------------------------------------------------
  // Epoch count of the reference channel
  // ------------------------------------------------------------------
  // The count restarts while the reference channel is disabled or the
  // datapath is in reset, and on a write of the TPULSE register, so
  // pulses start at the ends of epochs N, 2N, 3N ... counted from the
  // channel's enable or from the write.
  logic       ref_epoch;
  logic       ref_enabled;
  logic       fire;
  logic [7:0] epoch_count;
  logic [7:0] last_count;

  assign ref_epoch   = (32'(ref_channel) < NUM_CH) ? epoch_pulse[ref_channel] : 1'b0;
  assign ref_enabled = (32'(ref_channel) < NUM_CH) ? ch_enable[ref_channel] : 1'b0;
  assign last_count  = every - 8'd1;
  assign fire        = ref_epoch & ~restart & (epoch_count == last_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= 8'd0;
    end else if (restart || !ref_enabled || fire) begin
      epoch_count <= 8'd0;
    end else if (ref_epoch) begin
      epoch_count <= epoch_count + 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // Pulse width
  // ------------------------------------------------------------------
  // A new pulse that starts while one is high restarts the width.
  logic [15:0] remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 16'd0;
    end else if (fire) begin
      remaining <= width;
    end else if (remaining != 16'd0) begin
      remaining <= remaining - 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpulse <= 1'b0;
    end else if (fire) begin
      tpulse <= (width != 16'd0);
    end else begin
      tpulse <= (remaining > 16'd1);
    end
  end

endmodule
