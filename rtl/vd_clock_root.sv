// ------------------------------------------------------------------
// vd_clock_root.sv   Clock root, shift phase and group gates
// ------------------------------------------------------------------

module vd_clock_root (
  input  logic       clk,
  input  logic       test_clk,
  input  logic       samp_clk,
  input  logic       spi_sck,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       shift_mode,
  output logic [3:0] clk_group,
  output logic       clk_samp,
  output logic       clk_spi
);

  logic       clk_root;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [3:0] phase_match;

  assign shift_mode = test_mode & scan_en;

  // ----------------------------------------------------------------
  // Root multiplexer
  // ----------------------------------------------------------------
  vd_clock_mux u_root_mux (
    .clk0    (clk),
    .clk1    (test_clk),
    .select  (shift_mode),
    .clk_out (clk_root)
  );

  // ----------------------------------------------------------------
  // Shift phase counter
  // ----------------------------------------------------------------
  // The counter is held clear while shift_mode is low, so the first
  // test clock edge of every shift clocks group 0. Its flops carry
  // "noscan" in their instance names and stay out of the chains,
  // because a scanned phase would reorder the group edges.
  assign phase_next[0] = ~phase[0];
  assign phase_next[1] = phase[1] ^ phase[0];

  vd_noscan_flop u_noscan_phase0 (
    .clk   (clk_root),
    .rst_n (shift_mode),
    .d     (phase_next[0]),
    .q     (phase[0])
  );

  vd_noscan_flop u_noscan_phase1 (
    .clk   (clk_root),
    .rst_n (shift_mode),
    .d     (phase_next[1]),
    .q     (phase[1])
  );

  // A capture between two loads must not move the phase, or the first
  // shift edge would clock another group than group 0.
  a_phase_held : assert property (@(posedge clk_root) !shift_mode |-> (phase == 2'd0));

  assign phase_match[0] = (phase == 2'd0);
  assign phase_match[1] = (phase == 2'd1);
  assign phase_match[2] = (phase == 2'd2);
  assign phase_match[3] = (phase == 2'd3);

  // ----------------------------------------------------------------
  // Group clock gates
  // ----------------------------------------------------------------
  // The test enable opens every gate outside shift, so in func mode
  // each group sees every root edge.
  vd_clock_gate u_group_gate0 (
    .clk         (clk_root),
    .enable      (phase_match[0]),
    .test_enable (~shift_mode),
    .gated_clk   (clk_group[0])
  );

  vd_clock_gate u_group_gate1 (
    .clk         (clk_root),
    .enable      (phase_match[1]),
    .test_enable (~shift_mode),
    .gated_clk   (clk_group[1])
  );

  vd_clock_gate u_group_gate2 (
    .clk         (clk_root),
    .enable      (phase_match[2]),
    .test_enable (~shift_mode),
    .gated_clk   (clk_group[2])
  );

  vd_clock_gate u_group_gate3 (
    .clk         (clk_root),
    .enable      (phase_match[3]),
    .test_enable (~shift_mode),
    .gated_clk   (clk_group[3])
  );

  // ----------------------------------------------------------------
  // Sample and SPI domain multiplexers
  // ----------------------------------------------------------------
  vd_clock_mux u_samp_mux (
    .clk0    (samp_clk),
    .clk1    (clk_group[0]),
    .select  (shift_mode),
    .clk_out (clk_samp)
  );

  vd_clock_mux u_spi_mux (
    .clk0    (spi_sck),
    .clk1    (clk_group[3]),
    .select  (shift_mode),
    .clk_out (clk_spi)
  );

endmodule
