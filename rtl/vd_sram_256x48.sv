// ------------------------------------------------------------------
// vd_sram_256x48.sv   Product bank SRAM wrapper with BIST compare
// ------------------------------------------------------------------

module vd_sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata,
  output logic        port_blocked,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 48;

  logic             en_s1;
  logic             men_s1;
  logic             we_s1;
  logic [7:0]       addr_s1;
  logic             data_s1;
  logic             clear_s1;
  logic             en_s2;
  logic             men_s2;
  logic             we_s2;
  logic [7:0]       addr_s2;
  logic             data_s2;
  logic             en_s3;
  logic             guard;
  logic             macro_men;
  logic             macro_bist_en;
  logic             macro_bist_men;
  logic             macro_bist_read;
  logic [WIDTH-1:0] macro_dout;
  logic             check_s3;
  logic             expect_s3;
  logic             check_s4;
  logic             expect_s4;
  logic             mismatch;
  logic             checks_off;

  // ----------------------------------------------------------------
  // BIST bus input stages
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_s1    <= 1'b0;
      men_s1   <= 1'b0;
      we_s1    <= 1'b0;
      addr_s1  <= 8'd0;
      data_s1  <= 1'b0;
      clear_s1 <= 1'b0;
      en_s2    <= 1'b0;
      men_s2   <= 1'b0;
      we_s2    <= 1'b0;
      addr_s2  <= 8'd0;
      data_s2  <= 1'b0;
      en_s3    <= 1'b0;
    end else begin
      en_s1    <= bist_en;
      men_s1   <= bist_men;
      we_s1    <= bist_we;
      addr_s1  <= bist_addr;
      data_s1  <= bist_data;
      clear_s1 <= bist_clear;
      en_s2    <= en_s1;
      men_s2   <= men_s1;
      we_s2    <= we_s1;
      addr_s2  <= addr_s1;
      data_s2  <= data_s1;
      en_s3    <= en_s2;
    end
  end

  // ----------------------------------------------------------------
  // Port enables
  // ----------------------------------------------------------------
  // The kit allows no access in the cycle before and the cycle after
  // A_BIST_EN changes. en_s1 announces the change one cycle ahead and
  // en_s3 remembers it one cycle after, so both enables stay low and
  // the functional port reports itself blocked over that window.
  assign guard        = (en_s1 ^ en_s2) | (en_s2 ^ en_s3);
  assign port_blocked = en_s1 | en_s2 | en_s3 | shift_mode;

  assign macro_men       = req & ~port_blocked;
  assign macro_bist_en   = en_s2 & ~shift_mode;
  assign macro_bist_men  = men_s2 & en_s2 & ~guard & ~shift_mode;
  assign macro_bist_read = macro_bist_men & ~we_s2;

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (we_s2),
    .A_BIST_REN  (~we_s2),
    .A_BIST_ADDR (addr_s2),
    .A_BIST_DIN  ({WIDTH{data_s2}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // ----------------------------------------------------------------
  // Read data register
  // ----------------------------------------------------------------
  // Clock-to-output of the macro is 5.3 ns at the slow corner, so its
  // data goes into this register with no gate in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // ----------------------------------------------------------------
  // BIST compare
  // ----------------------------------------------------------------
  assign mismatch = check_s4 & (rdata != {WIDTH{expect_s4}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_s3  <= 1'b0;
      expect_s3 <= 1'b0;
      check_s4  <= 1'b0;
      expect_s4 <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_s3  <= macro_bist_read;
      expect_s3 <= data_s2;
      check_s4  <= check_s3;
      expect_s4 <= expect_s3;
      if (clear_s1) begin
        bist_fail <= 1'b0;
      end else if (mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  assign checks_off = ~rst_n | shift_mode;

  // No access next to an A_BIST_EN change
  a_bist_en_guard : assert property (@(posedge clk) disable iff (checks_off)
    (macro_bist_en == $past(macro_bist_en))
    || !(macro_men || macro_bist_men || $past(macro_men) || $past(macro_bist_men)));

endmodule
