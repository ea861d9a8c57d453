// ------------------------------------------------------------------
// vd_tap_accumulator.sv   Saturating I and Q accumulators of one tap
// ------------------------------------------------------------------

module vd_tap_accumulator (
  input  logic                    clk,
  input  logic                    clk_a,
  input  logic                    clk_b,
  input  logic                    rst_n,
  input  logic signed [6:0]       rot_i [8],
  input  logic signed [6:0]       rot_q [8],
  input  logic        [2:0]       phase_next,
  input  logic                    select_a_next,
  input  logic                    select_b_next,
  output logic        [1:0][15:0] acc_a,
  output logic        [1:0][15:0] acc_b,
  output logic                    saturated
);

  localparam logic signed [15:0] HIGHEST = 16'sd32767;
  localparam logic signed [15:0] LOWEST  = -16'sd32767;

  // ------------------------------------------------------------------
  // Selects
  // ------------------------------------------------------------------
  // Registered in the take cycle. Every tap keeps its own state selects,
  // so that one select bit drives the 32 state gates of a single tap.
  // The product index is held twice, the copy for the Q lane inverted,
  // which halves the load on each bit and keeps synthesis from merging
  // the copies.
  logic       select_a;
  logic       select_b;
  logic [2:0] phase_i;
  logic [2:0] phase_q_inverted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_a         <= 1'b0;
      select_b         <= 1'b0;
      phase_i          <= 3'd0;
      phase_q_inverted <= 3'd7;
    end else begin
      select_a         <= select_a_next;
      select_b         <= select_b_next;
      phase_i          <= phase_next;
      phase_q_inverted <= ~phase_next;
    end
  end

  // ------------------------------------------------------------------
  // Product select
  // ------------------------------------------------------------------
  // Lane 0 is I, lane 1 is Q.
  logic signed [6:0] product [2];

  assign product[0] = rot_i[phase_i];
  assign product[1] = rot_q[~phase_q_inverted];

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------
  // At most one select is high. Both low is the first sample of an epoch,
  // which adds the product to zero.
  logic [1:0] clamped;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] state;
    logic        [7:0]  low;
    logic signed [8:0]  high;
    logic signed [8:0]  high_next;
    logic               step_up;
    logic               step_down;
    logic               over;
    logic               under;
    logic signed [15:0] result;
    logic signed [15:0] value_a;
    logic signed [15:0] value_b;

    assign state = ({16{select_a}} & acc_a[lane]) | ({16{select_b}} & acc_b[lane]);

    // The product enters the low seven bits. With the low carry and the
    // product sign the upper nine bits of the state move by -1, 0 or +1,
    // so the three candidates and the clamp tests on them are formed from
    // the state while the product select settles.
    assign low       = {1'b0, state[6:0]} + {1'b0, product[lane][6:0]};
    assign high      = state[15:7];
    assign step_up   = low[7] & ~product[lane][6];
    assign step_down = ~low[7] & product[lane][6];

    always_comb begin
      if (step_up) begin
        high_next = high + 9'sd1;
      end else if (step_down) begin
        high_next = high - 9'sd1;
      end else begin
        high_next = high;
      end
    end

    // The sum is high_next * 128 + low[6:0], clamped to [-32767, 32767].
    // As the product is at most 32 in size, the sum can pass a limit only
    // from the outermost value of the upper bits: 255 stepping up, or -256
    // stepping down or staying with zero low bits (a sum of -32768).
    assign over  = step_up & (high == 9'sd255);
    assign under = (high == -9'sd256) & (step_down | ((low[6:0] == 7'd0) & ~step_up));

    always_comb begin
      if (over) begin
        result = HIGHEST;
      end else if (under) begin
        result = LOWEST;
      end else begin
        result = {high_next, low[6:0]};
      end
    end

    assign clamped[lane] = over | under;

    always_ff @(posedge clk_a or negedge rst_n) begin
      if (!rst_n) begin
        value_a <= '0;
      end else begin
        value_a <= result;
      end
    end

    always_ff @(posedge clk_b or negedge rst_n) begin
      if (!rst_n) begin
        value_b <= '0;
      end else begin
        value_b <= result;
      end
    end

    assign acc_a[lane] = value_a;
    assign acc_b[lane] = value_b;
  end

  assign saturated = |clamped;

endmodule
