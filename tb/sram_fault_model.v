// ------------------------------------------------------------------
// sram_fault_model.v   Kit SRAM models with an optional stuck bit
// ------------------------------------------------------------------
// These modules take the place of the kit's macro files in the BIST
// netlist simulation. Each wraps the kit's behavioral core unchanged.

`timescale 1ns/1ps

module sram_stuck_bit #(
  parameter WIDTH      = 32,
  parameter ADDR_WIDTH = 8
) (
  input  wire                  clock,
  input  wire                  enable,
  input  wire                  read,
  input  wire [ADDR_WIDTH-1:0] address,
  input  wire [WIDTH-1:0]      core_dout,
  output wire [WIDTH-1:0]      dout
);

  reg                  armed         = 1'b0;
  reg [ADDR_WIDTH-1:0] fault_address = 0;
  reg [WIDTH-1:0]      fault_mask    = 0;
  reg [WIDTH-1:0]      fault_value   = 0;
  reg [ADDR_WIDTH-1:0] read_address  = 0;

  // ----------------------------------------------------------------
  // Selection by instance path
  // ----------------------------------------------------------------
  // +sram_fault names part of one macro's instance path. The stuck
  // cell is modeled at the read port: every read of its address returns
  // the bit at its stuck value, whatever was written.
  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string macro_path;
    string pattern;
    int    address_value = 90;
    int    bit_value     = 5;
    int    stuck_value   = 1;
    int    cut;

    // The macro's path is this instance's path without its last name
    macro_path = $sformatf("%m");
    cut = macro_path.len() - 1;
    while (cut > 0 && macro_path[cut] != ".")
      cut--;
    macro_path = macro_path.substr(0, cut - 1);

    if ($value$plusargs("sram_fault=%s", pattern) && contains(macro_path, pattern)) begin
      void'($value$plusargs("sram_fault_address=%d", address_value));
      void'($value$plusargs("sram_fault_bit=%d", bit_value));
      void'($value$plusargs("sram_fault_value=%d", stuck_value));
      if (address_value < 0 || address_value >= (1 << ADDR_WIDTH) || bit_value < 0
          || bit_value >= WIDTH || stuck_value < 0 || stuck_value > 1) begin
        $display("SRAM FAULT REFUSED at %s: address %0d bit %0d value %0d out of range",
                 macro_path, address_value, bit_value, stuck_value);
      end else begin
        armed         = 1'b1;
        fault_address = address_value[ADDR_WIDTH-1:0];
        fault_mask    = {{(WIDTH-1){1'b0}}, 1'b1} << bit_value;
        fault_value   = stuck_value ? fault_mask : {WIDTH{1'b0}};
        $display("SRAM FAULT ARMED at %s: address %0d bit %0d stuck at %0d",
                 macro_path, address_value, bit_value, stuck_value);
      end
    end
  end

  // ----------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------
  // The core updates its output on every read, write-through included,
  // so the address of the word on the output is tracked the same way.
  always @(posedge clock)
    if (enable && read)
      read_address <= address;

  assign dout = (armed && read_address == fault_address)
              ? ((core_dout & ~fault_mask) | fault_value)
              : core_dout;

endmodule

// ------------------------------------------------------------------
// History SRAM, 256 x 32
// ------------------------------------------------------------------
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_stuck_bit #(
    .WIDTH      (32),
    .ADDR_WIDTH (8)
  ) u_fault (
    .clock     (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable    (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .read      (A_BIST_EN ? A_BIST_REN : A_REN),
    .address   (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule

// ------------------------------------------------------------------
// Product bank, 256 x 48
// ------------------------------------------------------------------
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  wire [47:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (48),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_stuck_bit #(
    .WIDTH      (48),
    .ADDR_WIDTH (8)
  ) u_fault (
    .clock     (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable    (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .read      (A_BIST_EN ? A_BIST_REN : A_REN),
    .address   (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule
