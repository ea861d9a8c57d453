// ------------------------------------------------------------------
// vd_carrier_nco.sv   Carrier NCO of one channel
// ------------------------------------------------------------------

module vd_carrier_nco (
  input  logic        sample_clk,
  input  logic        epoch_clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [31:0] frequency,
  output logic [31:0] phase
);

  // ------------------------------------------------------------------
  // Frequency word
  // ------------------------------------------------------------------
  // epoch_clk runs from the epoch boundary up to the cycle before the
  // epoch's first sample, so the word is fixed from that sample on.
  logic [31:0] word;

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= frequency;
    end
  end

  // ------------------------------------------------------------------
  // Phase accumulator
  // ------------------------------------------------------------------
  // One 32-bit add per sample. The path runs from the word register to
  // the phase register alone, so it is not split.
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase + word;
    end
  end

endmodule
