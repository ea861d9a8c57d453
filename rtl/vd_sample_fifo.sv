// ------------------------------------------------------------------
// vd_sample_fifo.sv   Eight-entry asynchronous sample FIFO
// ------------------------------------------------------------------

module vd_sample_fifo (
  // write side, sample clock
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_valid,
  input  logic [7:0] wr_data,

  // read side, core clock
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_en,
  output logic [7:0] rd_data,
  output logic       empty,
  output logic       overflow
);

  // ------------------------------------------------------------------
  // Storage and pointers
  // ------------------------------------------------------------------
  logic [7:0] entry [8];

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_sync;
  logic [3:0] rd_gray_sync;

  logic       overflow_toggle;
  logic       overflow_pending;
  logic       overflow_ack;
  logic       overflow_ack_sync;
  logic       overflow_toggle_sync;

  // ------------------------------------------------------------------
  // Pointer synchronizers
  // ------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : g_sync
    vd_sync2 u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_sync[b])
    );

    vd_sync2 u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_sync[b])
    );
  end

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------
  logic       full;
  logic       push;
  logic [3:0] wr_bin_next;

  assign full        = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign push        = wr_valid & ~full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Storage has no reset: an entry is read only after it was written.
  always_ff @(posedge wr_clk) begin
    if (push) begin
      entry[wr_bin[2:0]] <= wr_data;
    end
  end

  // ------------------------------------------------------------------
  // Overflow report
  // ------------------------------------------------------------------
  // A sample offered while full is dropped. Each drop is reported to
  // the read side by a toggle handshake. Drops that occur while a
  // report is in flight are merged into one pending report, so none
  // is lost however often they come.
  logic report_idle;
  logic drop;

  assign drop        = wr_valid & full;
  assign report_idle = (overflow_toggle == overflow_ack_sync);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_toggle  <= 1'b0;
      overflow_pending <= 1'b0;
    end else if (report_idle && (drop || overflow_pending)) begin
      overflow_toggle  <= ~overflow_toggle;
      overflow_pending <= 1'b0;
    end else if (drop) begin
      overflow_pending <= 1'b1;
    end
  end

  vd_sync2 u_ack_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (overflow_ack),
    .q     (overflow_ack_sync)
  );

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  // The reader raises rd_en only while the FIFO is not empty.
  logic [3:0] rd_bin_next;

  assign empty       = (rd_gray == wr_gray_sync);
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_data     = entry[rd_bin[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_en) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  vd_sync2 u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_ack <= 1'b0;
    end else begin
      overflow_ack <= overflow_toggle_sync;
    end
  end

  assign overflow = overflow_toggle_sync ^ overflow_ack;

endmodule
