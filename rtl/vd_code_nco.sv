// ------------------------------------------------------------------
// vd_code_nco.sv   Code NCO, chip counter and code steering
// ------------------------------------------------------------------

module vd_code_nco (
  input  logic        sample_clk,
  input  logic        step_clk,
  input  logic        epoch_clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        first,
  input  logic        advance_high,
  input  logic [13:0] epoch_chips,
  input  logic [31:0] code_step,
  input  logic [31:0] code_steer,
  output logic [7:0]  phase_top,
  output logic        chip_parity,
  output logic        chip_advance,
  output logic        last_chip,
  output logic        wrap
);

  // ------------------------------------------------------------------
  // Steered step
  // ------------------------------------------------------------------
  // The signed steer is added to the unsigned step and clamped to
  // [0, 2^32-1]. epoch_clk runs from the epoch boundary up to the cycle
  // before the epoch's first sample, which takes the registered sum.
  logic signed [33:0] steered_sum;
  logic        [31:0] steered;

  assign steered_sum = $signed({2'b00, code_step}) + 34'($signed(code_steer));

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      steered <= '0;
    end else if (steered_sum[33]) begin
      steered <= '0;
    end else if (steered_sum[32]) begin
      steered <= '1;
    end else begin
      steered <= steered_sum[31:0];
    end
  end

  // ------------------------------------------------------------------
  // Low half
  // ------------------------------------------------------------------
  // The 32-bit add is split in two 16-bit halves over the two cycles of a
  // sample: the low half in the take cycle, the high half with the
  // registered carry in the next. The chip carry, which loads the chip
  // counter and the code generators, then comes from a 16-bit add.
  logic [31:0] step;
  logic [15:0] low;
  logic        low_carry;
  logic [15:0] low_sum;
  logic        low_sum_carry;
  logic [15:0] step_high;

  assign step = first ? steered : code_step;

  assign {low_sum_carry, low_sum} = {1'b0, low} + {1'b0, step[15:0]};

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      low       <= '0;
      low_carry <= 1'b0;
      step_high <= '0;
    end else if (clear) begin
      low       <= '0;
      low_carry <= 1'b0;
      step_high <= '0;
    end else begin
      low       <= low_sum;
      low_carry <= low_sum_carry;
      step_high <= step[31:16];
    end
  end

  // ------------------------------------------------------------------
  // High half and chip counter
  // ------------------------------------------------------------------
  logic [15:0] high;
  logic [15:0] high_sum;
  logic        high_sum_carry;
  logic [13:0] chip;
  logic [13:0] chip_next;
  logic [13:0] last_carry;

  assign {high_sum_carry, high_sum} = {1'b0, high} + {1'b0, step_high} + {16'd0, low_carry};

  // chip + 1 == epoch_chips, tested without a carry chain. If the sum
  // matches, the carry into bit i is chip[i] ^ epoch_chips[i], and it
  // must equal the carry that bit i-1 passes on. The generators reload
  // from this test and the registers alone, not from the NCO carry.
  assign last_carry = chip ^ epoch_chips;
  assign last_chip  = last_carry[0] & (last_carry[13:1] == (chip[12:0] & ~epoch_chips[12:0]));

  assign chip_next    = chip + 14'd1;
  assign chip_advance = advance_high & high_sum_carry;
  assign wrap         = chip_advance & last_chip;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      high <= '0;
    end else if (clear) begin
      high <= '0;
    end else begin
      high <= high_sum;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
    end else if (clear || wrap) begin
      chip <= '0;
    end else if (chip_advance) begin
      chip <= chip_next;
    end
  end

  assign phase_top   = high[15:8];
  assign chip_parity = chip[0];

endmodule
