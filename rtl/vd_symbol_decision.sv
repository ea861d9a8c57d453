// ------------------------------------------------------------------
// vd_symbol_decision.sv   Per-channel symbol sums and symbol registers
// ------------------------------------------------------------------

module vd_symbol_decision #(
  parameter int NUM_CH  = 8,
  parameter int CH_BITS = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  // channel state
  input  logic [NUM_CH-1:0]  enable_start,
  input  logic [NUM_CH-1:0]  accept,
  input  logic [5:0]         hist_count [NUM_CH],
  input  logic [4:0]         sym_len [NUM_CH],
  input  logic [4:0]         sym_offset [NUM_CH],

  // pass
  input  logic               pass_busy,
  input  logic [CH_BITS-1:0] start_channel,
  input  logic               pass_update,
  input  logic               update_valid,
  input  logic [23:0]        update_real,

  // host
  input  logic [NUM_CH-1:0]  sym_fetch,
  input  logic [NUM_CH-1:0]  sym_read,
  input  logic [NUM_CH-1:0]  sym_ovf_clear,
  output logic [31:0]        symbols [NUM_CH],
  output logic [NUM_CH-1:0]  sym_full,
  output logic [NUM_CH-1:0]  sym_ovf
);

  localparam logic [5:0] BITS_FULL = 6'd32;

  // ------------------------------------------------------------------
  // Per-channel state
  // ------------------------------------------------------------------
  // At most 32 epochs of 24-bit products are summed, so a 29-bit sum
  // can never reach the limits of a 32-bit saturating one, and the
  // decided signs are the same.
  logic [NUM_CH-1:0] active;
  logic [4:0]        position [NUM_CH];
  logic [NUM_CH-1:0] clean;
  logic [28:0]       sum [NUM_CH];

  // ------------------------------------------------------------------
  // Pass sample
  // ------------------------------------------------------------------
  // The symbol state of the channel is taken when its pass starts,
  // because a later dump of the same channel may arrive during the
  // pass, and so the update at the end of the pass is a single add.
  // The state of the queue head is sampled in every cycle without a
  // pass, which leaves the head's state of the start cycle in place for
  // the whole pass and keeps these registers off the pass_start net.
  logic [CH_BITS-1:0] pass_channel;
  logic               pass_active;
  logic               pass_first_epoch;
  logic               pass_last_epoch;
  logic               pass_clean;
  logic [28:0]        pass_sum;
  logic [4:0]         start_last;

  assign start_last = sym_len[start_channel] - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_channel     <= '0;
      pass_active      <= 1'b0;
      pass_first_epoch <= 1'b0;
      pass_last_epoch  <= 1'b0;
      pass_clean       <= 1'b0;
      pass_sum         <= 29'd0;
    end else if (!pass_busy) begin
      pass_channel     <= start_channel;
      pass_active      <= active[start_channel];
      pass_first_epoch <= position[start_channel] == 5'd0;
      pass_last_epoch  <= position[start_channel] >= start_last;
      pass_clean       <= clean[start_channel];
      pass_sum         <= sum[start_channel];
    end
  end

  // ------------------------------------------------------------------
  // Symbol update at the end of a pass
  // ------------------------------------------------------------------
  // The first dump of a symbol restarts the sum. A symbol is decided at
  // its last dump and dropped when any of its dumps had no product.
  logic [28:0] real_part;
  logic [28:0] sum_next;
  logic        clean_next;
  logic        update;
  logic        decide;
  logic        decided_bit;

  assign real_part   = update_valid ? 29'(signed'(update_real)) : 29'd0;
  assign sum_next    = pass_first_epoch ? real_part : pass_sum + real_part;
  assign clean_next  = update_valid & (pass_first_epoch | pass_clean);
  assign update      = pass_update & pass_active;
  assign decide      = update & pass_last_epoch & clean_next;
  assign decided_bit = sum_next[28];

  for (genvar c = 0; c < NUM_CH; c++) begin : g_channel

    logic       selected;
    logic       shift_in;
    logic [4:0] last;
    logic [5:0] fetched_shifts;
    logic [5:0] fetched_next;
    logic [5:0] bit_count;

    assign selected = pass_channel == CH_BITS'(c);
    assign shift_in = decide & selected;
    assign last     = sym_len[c] - 5'd1;

    // ----------------------------------------------------------------
    // Symbol position
    // ----------------------------------------------------------------
    // The first SYM_OFFSET dumps of a run belong to no symbol. The dump
    // whose count reaches SYM_OFFSET + 1 starts the first symbol.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[c]   <= 1'b0;
        position[c] <= 5'd0;
      end else if (enable_start[c]) begin
        active[c]   <= 1'b0;
        position[c] <= 5'd0;
      end else if (accept[c]) begin
        if (!active[c]) begin
          if (hist_count[c] == {1'b0, sym_offset[c]}) begin
            active[c]   <= 1'b1;
            position[c] <= 5'd0;
          end
        end else if (position[c] >= last) begin
          position[c] <= 5'd0;
        end else begin
          position[c] <= position[c] + 5'd1;
        end
      end
    end

    // ----------------------------------------------------------------
    // Running sum
    // ----------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum[c]   <= 29'd0;
        clean[c] <= 1'b0;
      end else if (enable_start[c]) begin
        clean[c] <= 1'b0;
      end else if (update && selected) begin
        sum[c]   <= sum_next;
        clean[c] <= clean_next;
      end
    end

    // ----------------------------------------------------------------
    // Symbol register
    // ----------------------------------------------------------------
    // The host fetches the register before it commits the read. The
    // commit sets the count to the symbols shifted in since the fetch,
    // counting one shifted in during the fetch cycle itself, so no
    // symbol is lost or counted twice.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        symbols[c] <= 32'd0;
      end else if (enable_start[c]) begin
        symbols[c] <= 32'd0;
      end else if (shift_in) begin
        symbols[c] <= {symbols[c][30:0], decided_bit};
      end
    end

    assign fetched_next = (shift_in && fetched_shifts != BITS_FULL) ? fetched_shifts + 6'd1
                                                                    : fetched_shifts;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetched_shifts <= 6'd0;
      end else if (sym_fetch[c]) begin
        fetched_shifts <= {5'd0, shift_in};
      end else begin
        fetched_shifts <= fetched_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bit_count <= 6'd0;
      end else if (enable_start[c]) begin
        bit_count <= 6'd0;
      end else if (sym_read[c]) begin
        bit_count <= fetched_next;
      end else if (shift_in && bit_count != BITS_FULL) begin
        bit_count <= bit_count + 6'd1;
      end
    end

    assign sym_full[c] = bit_count == BITS_FULL;

    // An overflow in the cycle of a clearing write wins.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sym_ovf[c] <= 1'b0;
      end else if (shift_in && sym_full[c] && !sym_read[c]) begin
        sym_ovf[c] <= 1'b1;
      end else if (sym_ovf_clear[c]) begin
        sym_ovf[c] <= 1'b0;
      end
    end

  end

endmodule
