// ------------------------------------------------------------------
// vd_replica_phase.sv   Eight-phase replica index of one channel
// ------------------------------------------------------------------

module vd_replica_phase (
  input  logic [2:0] replica_select,
  input  logic [3:0] code_bits,
  input  logic [7:0] code_phase,
  input  logic       chip_parity,
  output logic [2:0] replica
);

  // ------------------------------------------------------------------
  // Subcarrier segment
  // ------------------------------------------------------------------
  // (phase * 12) >> 8 equals (phase * 3) >> 6. A chip holds twelve
  // segments and 12 mod 8 is 4, hence the chip parity term.
  logic [3:0] twelfths;
  logic [2:0] segment;

  assign twelfths = 4'(({2'b00, code_phase} * 10'd3) >> 6);
  assign segment  = 3'(twelfths + {1'b0, chip_parity, 2'b00});

  // ------------------------------------------------------------------
  // Full AltBOC
  // ------------------------------------------------------------------
  logic [2:0] full_phase;

  vd_altboc_lut u_altboc_lut (
    .code_bits (code_bits),
    .segment   (segment),
    .phase     (full_phase)
  );

  // ------------------------------------------------------------------
  // Replica select
  // ------------------------------------------------------------------
  // code_bits is {E5a-I, E5a-Q, E5b-I, E5b-Q}, and a set bit stands for a
  // code value of -1. Select values 5 to 7 give the full replica.
  always_comb begin
    case (replica_select)
      3'd1:    replica = {code_bits[3], 2'b00} - segment;
      3'd2:    replica = {code_bits[2], 2'b10} - segment;
      3'd3:    replica = {code_bits[1], 2'b00} + segment;
      3'd4:    replica = {code_bits[0], 2'b10} + segment;
      default: replica = full_phase;
    endcase
  end

endmodule
