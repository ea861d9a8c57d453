// ------------------------------------------------------------------
// vd_tap_delay_line.sv   Replica delay line and tap phase indices
// ------------------------------------------------------------------

module vd_tap_delay_line (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [2:0]      replica,
  input  logic [1:0]      spacing,
  input  logic [2:0]      carrier_index,
  output logic [7:0][2:0] tap_phase
);

  localparam int DEPTH = 28;

  // ------------------------------------------------------------------
  // Delay line
  // ------------------------------------------------------------------
  // Entry d holds the replica index of the sample d samples back.
  // clk ticks once per sample taken by the channel.
  logic [2:0] line [1:DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line[1] <= '0;
    end else if (clear) begin
      line[1] <= '0;
    end else begin
      line[1] <= replica;
    end
  end

  for (genvar d = 2; d <= DEPTH; d++) begin : g_line
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line[d] <= '0;
      end else if (clear) begin
        line[d] <= '0;
      end else begin
        line[d] <= line[d-1];
      end
    end
  end

  // ------------------------------------------------------------------
  // Tap phase indices
  // ------------------------------------------------------------------
  // Tap k reads the entry k * (spacing + 1) back. The rotation index is
  // carrier index + 2 * replica, modulo 16. Its bit 0 is the carrier
  // parity, common to all taps, so only bits [3:1] are formed here.
  logic [2:0] tap_replica [8];

  assign tap_replica[0] = replica;

  for (genvar k = 1; k < 8; k++) begin : g_tap
    logic [2:0] delayed;

    always_comb begin
      case (spacing)
        2'd0:    delayed = line[k];
        2'd1:    delayed = line[2*k];
        2'd2:    delayed = line[3*k];
        default: delayed = line[4*k];
      endcase
    end

    assign tap_replica[k] = delayed;
  end

  for (genvar k = 0; k < 8; k++) begin : g_phase
    assign tap_phase[k] = carrier_index + tap_replica[k];
  end

endmodule
