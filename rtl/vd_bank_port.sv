// ------------------------------------------------------------------
// vd_bank_port.sv   Product bank pair and its port router
// ------------------------------------------------------------------

module vd_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,
  input  logic        bank_active,

  input  logic        pb_req,
  input  logic        pb_we,
  input  logic [7:0]  pb_addr,
  input  logic [47:0] pb_wdata,
  output logic        pb_gnt,
  output logic [47:0] pb_rdata,
  output logic        pb_dvalid,

  input  logic        host_req,
  input  logic [7:0]  host_addr,
  output logic        host_gnt,
  output logic [47:0] host_data,
  output logic        host_dvalid,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic [1:0]  bank_blocked;
  logic [1:0]  bank_req;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [47:0] bank_rdata [2];
  logic        pb_read_gnt;
  logic        pb_pending;
  logic        pb_pending_bank;
  logic        pb_return_bank;
  logic        host_pending;
  logic        host_pending_bank;
  logic        host_return_bank;

  // ----------------------------------------------------------------
  // Routing: active bank to the product unit, frozen bank to the host
  // ----------------------------------------------------------------
  assign pb_gnt   = pb_req & ~bank_blocked[bank_active];
  assign host_gnt = host_req & ~bank_blocked[~bank_active];

  assign bank_req[0]  = bank_active ? host_req : pb_req;
  assign bank_we[0]   = ~bank_active & pb_we;
  assign bank_addr[0] = bank_active ? host_addr : pb_addr;

  assign bank_req[1]  = bank_active ? pb_req : host_req;
  assign bank_we[1]   = bank_active & pb_we;
  assign bank_addr[1] = bank_active ? pb_addr : host_addr;

  // ----------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------
  vd_sram_256x48 u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .shift_mode   (shift_mode),
    .req          (bank_req[0]),
    .we           (bank_we[0]),
    .addr         (bank_addr[0]),
    .wdata        (pb_wdata),
    .rdata        (bank_rdata[0]),
    .port_blocked (bank_blocked[0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  vd_sram_256x48 u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .shift_mode   (shift_mode),
    .req          (bank_req[1]),
    .we           (bank_we[1]),
    .addr         (bank_addr[1]),
    .wdata        (pb_wdata),
    .rdata        (bank_rdata[1]),
    .port_blocked (bank_blocked[1]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // ----------------------------------------------------------------
  // Read data return, two cycles after the grant
  // ----------------------------------------------------------------
  // Each read remembers its bank, so a swap while a read is in flight
  // still returns the data of the bank that was read.
  assign pb_read_gnt = pb_gnt & ~pb_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_pending        <= 1'b0;
      pb_pending_bank   <= 1'b0;
      pb_dvalid         <= 1'b0;
      pb_return_bank    <= 1'b0;
      host_pending      <= 1'b0;
      host_pending_bank <= 1'b0;
      host_dvalid       <= 1'b0;
      host_return_bank  <= 1'b0;
    end else begin
      pb_pending        <= pb_read_gnt;
      pb_pending_bank   <= bank_active;
      pb_dvalid         <= pb_pending;
      pb_return_bank    <= pb_pending_bank;
      host_pending      <= host_gnt;
      host_pending_bank <= ~bank_active;
      host_dvalid       <= host_pending;
      host_return_bank  <= host_pending_bank;
    end
  end

  assign pb_rdata  = pb_return_bank ? bank_rdata[1] : bank_rdata[0];
  assign host_data = host_return_bank ? bank_rdata[1] : bank_rdata[0];

endmodule
