// ------------------------------------------------------------------
// vd_hist_port.sv   History SRAM arbiter for one channel
// ------------------------------------------------------------------

module vd_hist_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,

  input  logic        hist_we,
  input  logic [7:0]  hist_waddr,
  input  logic [31:0] hist_wdata,

  input  logic        hrd_req,
  input  logic [7:0]  hrd_addr,
  output logic        hrd_gnt,
  output logic [31:0] hrd_data,
  output logic        hrd_dvalid,

  input  logic        host_req,
  input  logic [7:0]  host_addr,
  output logic        host_gnt,
  output logic [31:0] host_data,
  output logic        host_dvalid,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        port_blocked;
  logic        sram_req;
  logic [7:0]  sram_addr;
  logic [31:0] sram_rdata;
  logic        hrd_pending;
  logic        host_pending;

  // ----------------------------------------------------------------
  // Priority: BIST, dump write, product read, host read
  // ----------------------------------------------------------------
  // A dump write is never refused outside BIST, because the slice has
  // no way to hold it. BIST starts only after the dump writes drain.
  assign hrd_gnt  = hrd_req & ~hist_we & ~port_blocked;
  assign host_gnt = host_req & ~hist_we & ~hrd_req & ~port_blocked;
  assign sram_req = hist_we | hrd_req | host_req;

  always_comb begin
    if (hist_we) begin
      sram_addr = hist_waddr;
    end else if (hrd_req) begin
      sram_addr = hrd_addr;
    end else begin
      sram_addr = host_addr;
    end
  end

  // ----------------------------------------------------------------
  // SRAM
  // ----------------------------------------------------------------
  vd_sram_256x32 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .shift_mode   (shift_mode),
    .req          (sram_req),
    .we           (hist_we),
    .addr         (sram_addr),
    .wdata        (hist_wdata),
    .rdata        (sram_rdata),
    .port_blocked (port_blocked),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // ----------------------------------------------------------------
  // Read data return, two cycles after the grant
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrd_pending  <= 1'b0;
      host_pending <= 1'b0;
      hrd_dvalid   <= 1'b0;
      host_dvalid  <= 1'b0;
    end else begin
      hrd_pending  <= hrd_gnt;
      host_pending <= host_gnt;
      hrd_dvalid   <= hrd_pending;
      host_dvalid  <= host_pending;
    end
  end

  assign hrd_data  = sram_rdata;
  assign host_data = sram_rdata;

endmodule
