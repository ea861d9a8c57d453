// ------------------------------------------------------------------
// vd_complex_multiplier.sv   Product cur * conj(past), scaled
// ------------------------------------------------------------------

module vd_complex_multiplier (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               load_current,
  input  logic               load_past,
  input  logic [31:0]        load_data,
  input  logic               in_valid,
  input  logic [4:0]         in_tag,
  input  logic [3:0]         scale,

  output logic               out_valid,
  output logic [4:0]         out_tag,
  output logic signed [23:0] product_i,
  output logic signed [23:0] product_q
);

  localparam logic [23:0] POSITIVE_LIMIT = 24'h7F_FFFF;
  localparam logic [23:0] NEGATIVE_LIMIT = 24'h80_0001;

  // ------------------------------------------------------------------
  // Product pairs
  // ------------------------------------------------------------------
  // Each past operand is split into its signed upper byte and its
  // unsigned lower byte. Four pairs of 16 x 8 products then make up
  // the result:
  //   x_i = 256 * HIGH_I + LOW_I,  x_q = 256 * HIGH_Q + LOW_Q
  //   HIGH_I = cur_i * past_i[15:8] + cur_q * past_q[15:8]
  //   LOW_I  = cur_i * past_i[7:0]  + cur_q * past_q[7:0]
  //   HIGH_Q = cur_q * past_i[15:8] - cur_i * past_q[15:8]
  //   LOW_Q  = cur_q * past_i[7:0]  - cur_i * past_q[7:0]
  // The first stage reduces the partial products of each pair to a sum
  // and a carry vector, and the second stage adds the four vectors of
  // each result, so the only carry chain is in the second stage.
  localparam int PAIRS  = 4;
  localparam int HIGH_I = 0;
  localparam int LOW_I  = 1;
  localparam int HIGH_Q = 2;
  localparam int LOW_Q  = 3;

  localparam int WIDTH  = 25;
  localparam int ROWS   = 19;
  localparam int LEVELS = 6;

  // The inverted row signs add 2^24 - 2^16 to every pair, which is
  // 2^32 - 2^16 in a result. The low pairs carry a constant row of
  // 2^16, and bit 32 set in the low sum removes the 2^32 modulo 2^33.
  localparam logic [WIDTH-1:0] LOW_BIAS = WIDTH'(1) << 16;
  localparam logic [WIDTH-1:0] NO_BIAS  = '0;

  // Rows of +/-(a * b) for a signed 16-bit a and an 8-bit b, taken as
  // signed or unsigned. Row j is a gated copy of a or ~a times 2^j and
  // row 8 holds the +1 terms of the inverted rows. Every row is kept as
  // an unsigned number by inverting its sign bit, which adds 2^(15+j).
  function automatic logic [8:0][WIDTH-1:0] product_rows(input logic [15:0] a,
                                                         input logic [7:0]  b,
                                                         input logic        is_signed,
                                                         input logic        negate);
    logic [8:0][WIDTH-1:0] rows;
    logic [15:0]           row;
    logic                  invert;
    for (int j = 0; j < 8; j++) begin
      invert  = negate ^ (is_signed & (j == 7));
      row     = {16{b[j]}} & (invert ? ~a : a);
      rows[j] = WIDTH'({~row[15], row[14:0]}) << j;
    end
    case ({is_signed, negate})
      2'b10:   rows[8] = WIDTH'({b[7], 7'd0});
      2'b11:   rows[8] = WIDTH'(b[6:0]);
      2'b01:   rows[8] = WIDTH'(b);
      default: rows[8] = '0;
    endcase
    return rows;
  endfunction

  // One level of 3:2 counters over the first count rows. Rows past the
  // last full group of three pass through.
  function automatic logic [ROWS-1:0][WIDTH-1:0] counter_level(input logic [ROWS-1:0][WIDTH-1:0] rows,
                                                               input int                          count);
    logic [ROWS-1:0][WIDTH-1:0] result;
    logic [WIDTH-1:0]           a;
    logic [WIDTH-1:0]           b;
    logic [WIDTH-1:0]           c;
    result = '0;
    for (int k = 0; k < ROWS / 3; k++) begin
      if (k < count / 3) begin
        a               = rows[3*k];
        b               = rows[3*k+1];
        c               = rows[3*k+2];
        result[2*k]     = a ^ b ^ c;
        result[2*k+1]   = ((a & b) | (a & c) | (b & c)) << 1;
      end
    end
    for (int k = 0; k < ROWS; k++) begin
      if (k >= 3 * (count / 3) && k < count) begin
        result[k - count / 3] = rows[k];
      end
    end
    return result;
  endfunction

  // Sum and carry of a pair: 19 rows reduce to 13, 9, 6, 4, 3 and 2.
  // The pair's rows add up to less than 2^25, so no carry leaves the
  // top bit and the two vectors add to the exact row sum.
  function automatic logic [1:0][WIDTH-1:0] carry_save(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] level;
    int                         count;
    level = rows;
    count = ROWS;
    for (int l = 0; l < LEVELS; l++) begin
      level = counter_level(level, count);
      count = 2 * (count / 3) + count % 3;
    end
    return level[1:0];
  endfunction

  // ------------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------------
  // The current dump is loaded once for the past words of its tap. Each
  // operand is held twice, once for the I pairs and once inverted for
  // the Q pairs, so that a register bit drives 16 rows instead of 32.
  // The inversion also keeps synthesis from merging the two copies.
  // There is no reset: the operands are read only behind in_valid.
  logic [31:0] current_for_i;
  logic [31:0] current_for_q;
  logic [31:0] past_for_i;
  logic [31:0] past_for_q;

  always_ff @(posedge clk) begin
    if (load_current) begin
      current_for_i <= load_data;
      current_for_q <= ~load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_past) begin
      past_for_i <= load_data;
      past_for_q <= ~load_data;
    end
  end

  // Words are {I[15:0], Q[15:0]}
  logic [15:0] cur_i_for_i;
  logic [15:0] cur_q_for_i;
  logic [15:0] past_i_for_i;
  logic [15:0] past_q_for_i;
  logic [15:0] cur_i_for_q;
  logic [15:0] cur_q_for_q;
  logic [15:0] past_i_for_q;
  logic [15:0] past_q_for_q;

  assign cur_i_for_i  = current_for_i[31:16];
  assign cur_q_for_i  = current_for_i[15:0];
  assign past_i_for_i = past_for_i[31:16];
  assign past_q_for_i = past_for_i[15:0];
  assign cur_i_for_q  = ~current_for_q[31:16];
  assign cur_q_for_q  = ~current_for_q[15:0];
  assign past_i_for_q = ~past_for_q[31:16];
  assign past_q_for_q = ~past_for_q[15:0];

  // ------------------------------------------------------------------
  // Stage 1: carry-save pairs
  // ------------------------------------------------------------------
  logic [ROWS-1:0][WIDTH-1:0] pair_rows [PAIRS];

  assign pair_rows[HIGH_I] = {NO_BIAS,
                              product_rows(cur_q_for_i, past_q_for_i[15:8], 1'b1, 1'b0),
                              product_rows(cur_i_for_i, past_i_for_i[15:8], 1'b1, 1'b0)};
  assign pair_rows[LOW_I]  = {LOW_BIAS,
                              product_rows(cur_q_for_i, past_q_for_i[7:0],  1'b0, 1'b0),
                              product_rows(cur_i_for_i, past_i_for_i[7:0],  1'b0, 1'b0)};
  assign pair_rows[HIGH_Q] = {NO_BIAS,
                              product_rows(cur_i_for_q, past_q_for_q[15:8], 1'b1, 1'b1),
                              product_rows(cur_q_for_q, past_i_for_q[15:8], 1'b1, 1'b0)};
  assign pair_rows[LOW_Q]  = {LOW_BIAS,
                              product_rows(cur_i_for_q, past_q_for_q[7:0],  1'b0, 1'b1),
                              product_rows(cur_q_for_q, past_i_for_q[7:0],  1'b0, 1'b0)};

  logic                        stage1_valid;
  logic [4:0]                  stage1_tag;
  logic [PAIRS-1:0][WIDTH-1:0] pair_sum;
  logic [PAIRS-1:0][WIDTH-1:0] pair_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_tag   <= 5'd0;
    end else begin
      stage1_valid <= in_valid;
      stage1_tag   <= in_tag;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [1:0][WIDTH-1:0] reduced;

    assign reduced = carry_save(pair_rows[p]);

    always_ff @(posedge clk) begin
      if (in_valid) begin
        pair_sum[p]   <= reduced[0];
        pair_carry[p] <= reduced[1];
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: sums
  // ------------------------------------------------------------------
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
      x_i <= {pair_sum[HIGH_I], 8'd0} + {pair_carry[HIGH_I], 8'd0}
           + {8'h80, pair_sum[LOW_I]} + {8'h00, pair_carry[LOW_I]};
      x_q <= {pair_sum[HIGH_Q], 8'd0} + {pair_carry[HIGH_Q], 8'd0}
           + {8'h80, pair_sum[LOW_Q]} + {8'h00, pair_carry[LOW_Q]};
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
