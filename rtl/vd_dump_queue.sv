// ------------------------------------------------------------------
// vd_dump_queue.sv   Channel queue in dump arrival order
// ------------------------------------------------------------------

module vd_dump_queue #(
  parameter int NUM_CH  = 8,
  parameter int CH_BITS = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [NUM_CH-1:0]  ch_enable,
  input  logic [NUM_CH-1:0]  arrive,
  input  logic               pop,

  output logic               head_valid,
  output logic [CH_BITS-1:0] head_channel,
  output logic [NUM_CH-1:0]  overrun
);

  // ------------------------------------------------------------------
  // Queue state
  // ------------------------------------------------------------------
  // Each queued channel keeps the set of channels queued ahead of it.
  // The head is the queued channel with an empty set. Channels that
  // arrive in the same cycle are ordered by channel number.
  logic [NUM_CH-1:0] queued;
  logic [NUM_CH-1:0] ahead [NUM_CH];

  logic [NUM_CH-1:0] is_head;
  logic [NUM_CH-1:0] popped;
  logic [NUM_CH-1:0] leaving;
  logic [NUM_CH-1:0] staying;
  logic [NUM_CH-1:0] joining;

  // ------------------------------------------------------------------
  // Head selection
  // ------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < NUM_CH; i++) begin
      is_head[i] = queued[i] & ~|ahead[i];
    end
  end

  always_comb begin
    head_channel = '0;
    for (int i = 0; i < NUM_CH; i++) begin
      if (is_head[i]) begin
        head_channel = head_channel | CH_BITS'(i);
      end
    end
  end

  assign head_valid = |queued;

  // ------------------------------------------------------------------
  // Arrivals and departures
  // ------------------------------------------------------------------
  // A dump of a channel that is still queued keeps the entry where it
  // is and is reported as an overrun. The pass that serves the entry
  // later uses the newest dump.
  assign popped  = pop ? is_head : '0;
  assign leaving = popped | ~ch_enable;
  assign staying = queued & ~leaving;
  assign joining = arrive & ch_enable & ~staying;
  assign overrun = arrive & ch_enable & staying;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= staying | joining;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_CH; i++) begin
        ahead[i] <= '0;
      end
    end else begin
      for (int i = 0; i < NUM_CH; i++) begin
        if (joining[i]) begin
          ahead[i] <= staying | (joining & ((NUM_CH'(1) << i) - NUM_CH'(1)));
        end else begin
          ahead[i] <= ahead[i] & ~leaving;
        end
      end
    end
  end

endmodule
