// ------------------------------------------------------------------
// vd_bank_update.sv   Read-modify-write of the active product bank
// ------------------------------------------------------------------

module vd_bank_update #(
  parameter int CH_BITS = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  // pass
  input  logic               launch,
  input  logic [CH_BITS-1:0] channel,
  input  logic [3:0]         mask,
  input  logic               first,
  output logic               done,

  // product FIFO head
  input  logic               head_valid,
  input  logic [23:0]        head_i,
  input  logic [23:0]        head_q,
  output logic               taken,

  // bank port
  output logic               pb_req,
  output logic               pb_we,
  output logic [7:0]         pb_addr,
  output logic [47:0]        pb_wdata,
  input  logic               pb_gnt,
  input  logic [47:0]        pb_rdata,
  input  logic               pb_dvalid
);

  localparam logic [23:0] POSITIVE_LIMIT = 24'h7F_FFFF;
  localparam logic [23:0] NEGATIVE_LIMIT = 24'h80_0001;

  // Lowest lag slot of mask at or above start; bit 2 is set when found.
  function automatic logic [2:0] find_lag(input logic [3:0] lag_mask,
                                          input logic [2:0] start);
    logic [2:0] found;
    found = 3'b000;
    for (int l = 3; l >= 0; l--) begin
      if (lag_mask[l] && 3'(l) >= start) begin
        found = {1'b1, 2'(l)};
      end
    end
    return found;
  endfunction

  // Saturating add to +/-(2^23 - 1), by bit tests on the 25-bit sum
  function automatic logic [23:0] add_clamp(input logic [23:0] old_value,
                                            input logic [23:0] product);
    logic [24:0] sum;
    logic        most_negative;
    sum           = {old_value[23], old_value} + {product[23], product};
    most_negative = (sum[24:23] == 2'b11) & ~(|sum[22:0]);
    if (sum[24] != sum[23] || most_negative) begin
      return sum[24] ? NEGATIVE_LIMIT : POSITIVE_LIMIT;
    end
    return sum[23:0];
  endfunction

  // ------------------------------------------------------------------
  // Entry walk
  // ------------------------------------------------------------------
  // A first pass walks all 32 {tap, lag} entries and writes each one
  // without reading, with zero where the lag slot is skipped. A later
  // pass walks only the valid lag slots and adds to the stored value.
  logic       walk_active;
  logic [2:0] walk_tap;
  logic [1:0] walk_lag;
  logic       walk_valid;
  logic [2:0] walk_next;
  logic [2:0] walk_first;
  logic [1:0] walk_start;
  logic       advance;

  assign walk_valid = mask[walk_lag];
  assign walk_first = find_lag(mask, 3'd0);
  assign walk_start = first ? 2'd0 : walk_first[1:0];
  assign walk_next  = find_lag(first ? 4'b1111 : mask, 3'(walk_lag) + 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_tap    <= 3'd0;
      walk_lag    <= 2'd0;
    end else if (launch) begin
      walk_active <= first | walk_first[2];
      walk_tap    <= 3'd0;
      walk_lag    <= walk_start;
    end else if (advance) begin
      if (walk_next[2]) begin
        walk_lag <= walk_next[1:0];
      end else begin
        walk_tap    <= walk_tap + 3'd1;
        walk_lag    <= walk_start;
        walk_active <= walk_tap != 3'd7;
      end
    end
  end

  // ------------------------------------------------------------------
  // Update entries
  // ------------------------------------------------------------------
  // Two entries are kept in walk order. An entry is taken for an
  // address when its bank read is granted (later pass) or at once
  // (first pass), waits for the read data, and is freed when its write
  // is granted. Two entries keep one read in flight while the previous
  // sum is written, which is one product every two bank cycles. Reads
  // return in order, so read data goes to the entry after the previous
  // one that received data. A first pass moves only the take pointer,
  // so the data pointer is realigned at every launch, when both entries
  // are free.
  logic [1:0]  waiting;
  logic [1:0]  ready;
  logic [4:0]  entry_addr [2];
  logic [23:0] entry_i [2];
  logic [23:0] entry_q [2];
  logic        take_ptr;
  logic        write_ptr;
  logic        data_ptr;

  logic        take_free;
  logic        direct_ready;
  logic        read_ready;
  logic        write_ready;
  logic        write_waiting;
  logic        choose_write;
  logic        read_granted;
  logic        write_granted;

  assign take_free    = ~waiting[take_ptr] & ~ready[take_ptr];
  assign direct_ready = walk_active & first & take_free & (~walk_valid | head_valid);
  assign read_ready   = walk_active & ~first & take_free & head_valid;
  assign write_ready  = ready[write_ptr];

  // A write that was refused a grant is repeated before any read.
  assign choose_write  = write_ready & (~read_ready | write_waiting);
  assign read_granted  = read_ready & ~choose_write & pb_gnt;
  assign write_granted = choose_write & pb_gnt;

  assign advance  = direct_ready | read_granted;
  assign taken    = read_granted | (direct_ready & walk_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting       <= 2'b00;
      ready         <= 2'b00;
      take_ptr      <= 1'b0;
      write_ptr     <= 1'b0;
      data_ptr      <= 1'b0;
      write_waiting <= 1'b0;
    end else begin
      if (launch) begin
        data_ptr <= take_ptr;
      end
      if (advance) begin
        waiting[take_ptr] <= ~first;
        ready[take_ptr]   <= first;
        take_ptr          <= ~take_ptr;
      end
      if (pb_dvalid) begin
        waiting[data_ptr] <= 1'b0;
        ready[data_ptr]   <= 1'b1;
        data_ptr          <= ~data_ptr;
      end
      if (write_granted) begin
        ready[write_ptr] <= 1'b0;
        write_ptr        <= ~write_ptr;
      end
      write_waiting <= choose_write & ~pb_gnt;
    end
  end

  // Entry data has no reset: it is written before its state is set.
  always_ff @(posedge clk) begin
    if (advance) begin
      entry_addr[take_ptr] <= {walk_tap, walk_lag};
      entry_i[take_ptr]    <= walk_valid ? head_i : 24'd0;
      entry_q[take_ptr]    <= walk_valid ? head_q : 24'd0;
    end
    if (pb_dvalid) begin
      entry_i[data_ptr] <= add_clamp(pb_rdata[47:24], entry_i[data_ptr]);
      entry_q[data_ptr] <= add_clamp(pb_rdata[23:0], entry_q[data_ptr]);
    end
  end

  // ------------------------------------------------------------------
  // Bank port
  // ------------------------------------------------------------------
  assign pb_req   = read_ready | write_ready;
  assign pb_we    = choose_write;
  assign pb_addr  = {channel, choose_write ? entry_addr[write_ptr] : {walk_tap, walk_lag}};
  assign pb_wdata = {entry_i[write_ptr], entry_q[write_ptr]};

  assign done = ~walk_active & ~|waiting & ~|ready;

endmodule
