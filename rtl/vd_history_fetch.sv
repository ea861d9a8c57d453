// ------------------------------------------------------------------
// vd_history_fetch.sv   History reads for one product pass
// ------------------------------------------------------------------

module vd_history_fetch #(
  parameter int NUM_CH  = 8,
  parameter int CH_BITS = 3,
  parameter int CREDITS = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // pass
  input  logic               launch,
  input  logic [CH_BITS-1:0] channel,
  input  logic [4:0]         epoch,
  input  logic [4:0]         past_epoch [4],
  input  logic [3:0]         mask,
  input  logic               taken,

  // history ports
  output logic [NUM_CH-1:0]  hrd_req,
  output logic [7:0]         hrd_addr [NUM_CH],
  input  logic [NUM_CH-1:0]  hrd_gnt,
  input  logic [31:0]        hrd_data [NUM_CH],
  input  logic [NUM_CH-1:0]  hrd_dvalid,

  // operands
  output logic               operand_valid,
  output logic [4:0]         operand_tag,
  output logic               load_current,
  output logic               load_past,
  output logic [31:0]        operand_data
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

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

  // ------------------------------------------------------------------
  // Read order
  // ------------------------------------------------------------------
  // For each tap the current dump is read first, then the past dump of
  // every valid lag slot. A past read is issued only while a place in
  // the product FIFO is reserved for it, because read data cannot be
  // held back.
  logic                   issue_active;
  logic                   issue_current;
  logic [2:0]             issue_tap;
  logic [1:0]             issue_lag;
  logic [CREDIT_BITS-1:0] reserved;
  logic [2:0]             run_length;

  logic                   can_issue;
  logic                   granted;
  logic                   past_granted;
  logic [2:0]             issue_next;
  logic [7:0]             read_addr;

  assign read_addr  = {issue_current ? epoch : past_epoch[issue_lag], issue_tap};
  assign issue_next = find_lag(mask, issue_current ? 3'd0 : 3'(issue_lag) + 3'd1);

  // After seven request cycles in a row the request is dropped for one
  // cycle, so that a host read waits at most one such run at the port.
  assign can_issue = issue_active
                   & (issue_current | (reserved < CREDIT_BITS'(CREDITS)))
                   & (run_length != 3'd7);

  assign granted      = can_issue & hrd_gnt[channel];
  assign past_granted = granted & ~issue_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= 3'd0;
    end else if (can_issue) begin
      run_length <= run_length + 3'd1;
    end else begin
      run_length <= 3'd0;
    end
  end

  for (genvar c = 0; c < NUM_CH; c++) begin : g_port
    assign hrd_req[c]  = can_issue & (channel == CH_BITS'(c));
    assign hrd_addr[c] = read_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active  <= 1'b0;
      issue_current <= 1'b1;
      issue_tap     <= 3'd0;
      issue_lag     <= 2'd0;
    end else if (launch) begin
      issue_active  <= |mask;
      issue_current <= 1'b1;
      issue_tap     <= 3'd0;
      issue_lag     <= 2'd0;
    end else if (granted) begin
      if (issue_next[2]) begin
        issue_current <= 1'b0;
        issue_lag     <= issue_next[1:0];
      end else begin
        issue_current <= 1'b1;
        issue_tap     <= issue_tap + 3'd1;
        issue_active  <= issue_tap != 3'd7;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + CREDIT_BITS'(past_granted) - CREDIT_BITS'(taken);
    end
  end

  // ------------------------------------------------------------------
  // Returned data
  // ------------------------------------------------------------------
  // Data returns in request order, so a second walk through the same
  // sequence tells a current dump from a past one.
  logic        return_current;
  logic [2:0]  return_tap;
  logic [1:0]  return_lag;
  logic        returned;
  logic [2:0]  return_next;
  logic [31:0] read_data;

  assign returned    = hrd_dvalid[channel];
  assign read_data   = hrd_data[channel];
  assign return_next = find_lag(mask, return_current ? 3'd0 : 3'(return_lag) + 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_current <= 1'b1;
      return_tap     <= 3'd0;
      return_lag     <= 2'd0;
    end else if (launch) begin
      return_current <= 1'b1;
      return_tap     <= 3'd0;
      return_lag     <= 2'd0;
    end else if (returned) begin
      if (return_next[2]) begin
        return_current <= 1'b0;
        return_lag     <= return_next[1:0];
      end else begin
        return_current <= 1'b1;
        return_tap     <= return_tap + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_tag   <= 5'd0;
    end else begin
      operand_valid <= returned & ~return_current;
      operand_tag   <= {return_tap, return_lag};
    end
  end

  // The operand registers are in the multiplier, next to their loads.
  assign load_current = returned & return_current;
  assign load_past    = returned & ~return_current;
  assign operand_data = read_data;

endmodule
