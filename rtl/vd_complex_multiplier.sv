// ------------------------------------------------------------------
// vd_complex_multiplier.sv   Product cur * conj(past), scaled
// ------------------------------------------------------------------

module vd_complex_multiplier (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [4:0]         in_tag,
  input  logic signed [15:0] cur_i,
  input  logic signed [15:0] cur_q,
  input  logic signed [15:0] past_i,
  input  logic signed [15:0] past_q,
  input  logic [3:0]         scale,

  output logic               out_valid,
  output logic [4:0]         out_tag,
  output logic signed [23:0] product_i,
  output logic signed [23:0] product_q
);

  localparam logic [23:0] POSITIVE_LIMIT = 24'h7F_FFFF;
  localparam logic [23:0] NEGATIVE_LIMIT = 24'h80_0001;

  // ------------------------------------------------------------------
  // Stage 1: partial products
  // ------------------------------------------------------------------
  // A 16x16 product does not fit one cycle at the slow corner. Each
  // past operand is split into its signed upper byte and its unsigned
  // lower byte, giving two 16x8 products per multiplier. Every partial
  // product fits 24 bits.
  logic signed [7:0]  past_i_high;
  logic signed [8:0]  past_i_low;
  logic signed [7:0]  past_q_high;
  logic signed [8:0]  past_q_low;

  assign past_i_high = past_i[15:8];
  assign past_i_low  = {1'b0, past_i[7:0]};
  assign past_q_high = past_q[15:8];
  assign past_q_low  = {1'b0, past_q[7:0]};

  logic               stage1_valid;
  logic [4:0]         stage1_tag;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_tag   <= 5'd0;
    end else begin
      stage1_valid <= in_valid;
      stage1_tag   <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      ii_high <= cur_i * past_i_high;
      ii_low  <= cur_i * past_i_low;
      qq_high <= cur_q * past_q_high;
      qq_low  <= cur_q * past_q_low;
      qi_high <= cur_q * past_i_high;
      qi_low  <= cur_q * past_i_low;
      iq_high <= cur_i * past_q_high;
      iq_low  <= cur_i * past_q_low;
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: sums
  // ------------------------------------------------------------------
  // x_i = cur_i*past_i + cur_q*past_q, x_q = cur_q*past_i - cur_i*past_q
  logic               stage2_valid;
  logic [4:0]         stage2_tag;
  logic signed [32:0] x_i;
  logic signed [32:0] x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_tag   <= 5'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_tag   <= stage1_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      x_i <= ((33'(ii_high) + 33'(qq_high)) <<< 8) + 33'(ii_low) + 33'(qq_low);
      x_q <= ((33'(qi_high) - 33'(iq_high)) <<< 8) + 33'(qi_low) - 33'(iq_low);
    end
  end

  // ------------------------------------------------------------------
  // Scale and saturate
  // ------------------------------------------------------------------
  // The limit is +/-(2^23 - 1). A value is in range when its upper ten
  // bits agree, except -2^23, which is clamped too. Bit tests are used
  // here instead of magnitude compares, which would add carry chains.
  logic signed [32:0] scaled_i;
  logic signed [32:0] scaled_q;

  assign scaled_i = x_i >>> scale;
  assign scaled_q = x_q >>> scale;

  function automatic logic [23:0] clamp(input logic [32:0] value);
    logic in_range;
    logic most_negative;
    in_range      = (&value[32:23]) | ~(|value[32:23]);
    most_negative = value[32] & ~(|value[22:0]);
    if (!in_range || most_negative) begin
      return value[32] ? NEGATIVE_LIMIT : POSITIVE_LIMIT;
    end
    return value[23:0];
  endfunction

  assign product_i = clamp(scaled_i);
  assign product_q = clamp(scaled_q);

  assign out_valid = stage2_valid;
  assign out_tag   = stage2_tag;

endmodule
