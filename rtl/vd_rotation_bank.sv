// ------------------------------------------------------------------
// vd_rotation_bank.sv   Rotations of one sample for the next slot
// ------------------------------------------------------------------

module vd_rotation_bank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              samp_valid,
  input  logic              slot_b,
  input  logic signed [3:0] samp_i,
  input  logic signed [3:0] samp_q,
  input  logic              parity_a,
  input  logic              parity_b,
  output logic signed [6:0] rot_i [8],
  output logic signed [6:0] rot_q [8]
);

  // ------------------------------------------------------------------
  // Rotation constants
  // ------------------------------------------------------------------
  // round(5 cos(2 pi p / 16)), half away from zero. The sine is the
  // cosine a quarter turn back.
  function automatic logic signed [3:0] cosine(input int p);
    case (p % 16)
      0, 1, 15: cosine = 4'sd5;
      2, 14:    cosine = 4'sd4;
      3, 13:    cosine = 4'sd2;
      4, 12:    cosine = 4'sd0;
      5, 11:    cosine = -4'sd2;
      6, 10:    cosine = -4'sd4;
      default:  cosine = -4'sd5;
    endcase
  endfunction

  function automatic logic signed [3:0] sine(input int p);
    sine = cosine(p + 12);
  endfunction

  // ------------------------------------------------------------------
  // Sample hold
  // ------------------------------------------------------------------
  // Slot B rotates the same sample one cycle later.
  logic signed [3:0] held_i;
  logic signed [3:0] held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= '0;
      held_q <= '0;
    end else if (samp_valid) begin
      held_i <= samp_i;
      held_q <= samp_q;
    end
  end

  // ------------------------------------------------------------------
  // Slot source
  // ------------------------------------------------------------------
  // A tap's rotation index is carrier index + 2 * replica, so its bit 0 is
  // the channel's carrier parity for every tap. The bank holds the eight
  // rotations of that parity for the slot accumulated next, and each tap
  // selects among eight.
  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;
  logic              parity;

  assign sample_i = slot_b ? held_i : samp_i;
  assign sample_q = slot_b ? held_q : samp_q;
  assign parity   = slot_b ? parity_b : parity_a;

  // ------------------------------------------------------------------
  // Bank clock
  // ------------------------------------------------------------------
  logic bank_clk;

  // Open during reset as well
  vd_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (samp_valid | slot_b | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ------------------------------------------------------------------
  // Rotations
  // ------------------------------------------------------------------
  // Sums lie in [-64, 64]. The floored half needs 7 bits: the sample
  // (-8, -8) gives +32 at p = 6 and 14.
  for (genvar m = 0; m < 8; m++) begin : g_rotation
    logic signed [7:0] even_i;
    logic signed [7:0] odd_i;

    assign even_i = sample_i * cosine(2*m)   + sample_q * sine(2*m);
    assign odd_i  = sample_i * cosine(2*m+1) + sample_q * sine(2*m+1);

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        rot_i[m] <= '0;
      end else if (parity) begin
        rot_i[m] <= 7'(odd_i >>> 1);
      end else begin
        rot_i[m] <= 7'(even_i >>> 1);
      end
    end

    // The table has quarter-turn symmetry, so the Q part of rotation p
    // is the I part of rotation p + 4, which is two entries on.
    assign rot_q[m] = rot_i[(m + 2) % 8];
  end

endmodule
