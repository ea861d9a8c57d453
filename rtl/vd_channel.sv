// ------------------------------------------------------------------
// vd_channel.sv   Replica, NCOs and dump control of one channel
// ------------------------------------------------------------------

module vd_channel #(
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             take,
  input  logic             take_next,
  input  logic [13:0]      epoch_chips,
  input  logic [31:0]      carr_freq,
  input  logic             cfg_we,
  input  logic [15:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  input  logic [4:0]       read_offset,
  input  logic             sat,
  output logic [31:0]      read_data,
  input  logic [7:0][31:0] tap_word,
  output logic [7:0][2:0]  tap_phase,
  output logic             carrier_parity,
  output logic             running,
  output logic             restart,
  output logic             hist_we,
  output logic [7:0]       hist_waddr,
  output logic [31:0]      hist_wdata,
  output logic             dump_done,
  output logic [4:0]       dump_epoch,
  output logic             epoch_pulse
);

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------
  // The state loads its reset values in the cycle the enable rises. When
  // the enable falls the clocks stop and the state is held, so CARR_PHASE
  // and the dump count stay readable. Only the dump write sequence is
  // cleared then, so that no write is left pending.
  logic active;
  logic start;
  logic enable_edge;
  logic chip_advance;
  logic last_chip;
  logic wrap;

  assign running = enable & active;
  assign start   = enable & ~active;
  assign enable_edge = enable ^ active;

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------
  // Every gate also opens while the reset is asserted, so that a reset
  // without a falling edge (simulation that starts in reset) still
  // clocks each register into its reset value.
  logic in_reset;
  logic state_clk;
  logic sample_clk;
  logic step_clk;
  logic code_clk;
  logic epoch_clk;

  assign in_reset = ~rst_n;

  vd_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (enable | active | in_reset),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  vd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      ((take & running) | start | in_reset),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  vd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((take_next & running) | start | in_reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  vd_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (chip_advance | start | in_reset),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  // epoch_clk loads the carrier word and the steered code step from the
  // epoch boundary (or start) up to the cycle before the first sample.
  vd_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (start | wrap | (restart & running & ~take) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  // ------------------------------------------------------------------
  // Epoch control
  // ------------------------------------------------------------------
  // restart marks the first sample of an epoch, which the accumulators
  // add to zero. The dump loads one cycle after the last sample's wrap,
  // when the accumulator holds the last sample.
  logic epoch_end;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= enable;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else if (start || wrap) begin
      restart <= 1'b1;
    end else if (take && running) begin
      restart <= 1'b0;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_end <= 1'b0;
    end else begin
      epoch_end <= wrap;
    end
  end

  assign epoch_pulse = epoch_end & running;

  // ------------------------------------------------------------------
  // Host registers
  // ------------------------------------------------------------------
  logic [31:0] code_step;
  logic [31:0] code_steer;
  logic [2:0]  replica_select;
  logic [1:0]  spacing;
  logic [27:0] code_start [4];
  logic [31:0] carrier_phase;
  logic [4:0]  hist_epoch;

  vd_channel_registers #(
    .CHANNEL (CHANNEL)
  ) u_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .steer_taken    (take & running & restart),
    .read_offset    (read_offset),
    .sat            (sat),
    .hist_epoch     (hist_epoch),
    .carrier_phase  (carrier_phase),
    .read_data      (read_data),
    .code_step      (code_step),
    .code_steer     (code_steer),
    .replica_select (replica_select),
    .spacing        (spacing),
    .code_start     (code_start)
  );

  // ------------------------------------------------------------------
  // Carrier NCO
  // ------------------------------------------------------------------
  vd_carrier_nco u_carrier_nco (
    .sample_clk (sample_clk),
    .epoch_clk  (epoch_clk),
    .rst_n      (rst_n),
    .clear      (start),
    .frequency  (carr_freq),
    .phase      (carrier_phase)
  );

  // ------------------------------------------------------------------
  // Code NCO
  // ------------------------------------------------------------------
  logic [7:0] code_phase;
  logic       chip_parity;

  vd_code_nco u_code_nco (
    .sample_clk   (sample_clk),
    .step_clk     (step_clk),
    .epoch_clk    (epoch_clk),
    .rst_n        (rst_n),
    .clear        (start),
    .first        (restart),
    .advance_high (take_next & running),
    .epoch_chips  (epoch_chips),
    .code_step    (code_step),
    .code_steer   (code_steer),
    .phase_top    (code_phase),
    .chip_parity  (chip_parity),
    .chip_advance (chip_advance),
    .last_chip    (last_chip),
    .wrap         (wrap)
  );

  // ------------------------------------------------------------------
  // Primary codes
  // ------------------------------------------------------------------
  // Generators restart from the host start values at every epoch and at
  // channel start. code_bits is {E5a-I, E5a-Q, E5b-I, E5b-Q}. Mask bit n
  // taps stage n+1, which is bit n+1 of the octal generator polynomial of
  // the Galileo OS SIS ICD (E5 primary codes). The polynomial's bit 0
  // stands for the feedback itself and takes no tap.
  localparam logic [13:0] E5A_MASK1  = 14'h20A1;
  localparam logic [13:0] E5A_MASK2  = 14'h28D8;
  localparam logic [13:0] E5B_MASK1  = 14'h3408;
  localparam logic [13:0] E5BI_MASK2 = 14'h2992;
  localparam logic [13:0] E5BQ_MASK2 = 14'h2331;

  logic [3:0] code_bits;
  logic       code_load;

  // code_clk ticks only on a chip advance or at start, so at its edges
  // start | wrap equals start | last_chip, which leaves the NCO carry
  // out of the wide reload select.
  assign code_load = start | last_chip;

  vd_code_generator #(
    .MASK1 (E5A_MASK1),
    .MASK2 (E5A_MASK2)
  ) u_e5ai (
    .clk   (code_clk),
    .rst_n (rst_n),
    .load  (code_load),
    .start (code_start[0]),
    .code  (code_bits[3])
  );

  vd_code_generator #(
    .MASK1 (E5A_MASK1),
    .MASK2 (E5A_MASK2)
  ) u_e5aq (
    .clk   (code_clk),
    .rst_n (rst_n),
    .load  (code_load),
    .start (code_start[1]),
    .code  (code_bits[2])
  );

  vd_code_generator #(
    .MASK1 (E5B_MASK1),
    .MASK2 (E5BI_MASK2)
  ) u_e5bi (
    .clk   (code_clk),
    .rst_n (rst_n),
    .load  (code_load),
    .start (code_start[2]),
    .code  (code_bits[1])
  );

  vd_code_generator #(
    .MASK1 (E5B_MASK1),
    .MASK2 (E5BQ_MASK2)
  ) u_e5bq (
    .clk   (code_clk),
    .rst_n (rst_n),
    .load  (code_load),
    .start (code_start[3]),
    .code  (code_bits[0])
  );

  // ------------------------------------------------------------------
  // Replica and taps
  // ------------------------------------------------------------------
  logic [2:0] replica;

  vd_replica_phase u_replica_phase (
    .replica_select (replica_select),
    .code_bits      (code_bits),
    .code_phase     (code_phase),
    .chip_parity    (chip_parity),
    .replica        (replica)
  );

  vd_tap_delay_line u_tap_delay_line (
    .clk           (sample_clk),
    .rst_n         (rst_n),
    .clear         (start),
    .replica       (replica),
    .spacing       (spacing),
    .carrier_index (carrier_phase[31:29]),
    .tap_phase     (tap_phase)
  );

  // ------------------------------------------------------------------
  // Dump
  // ------------------------------------------------------------------
  vd_dump_buffer u_dump_buffer (
    .clk        (clk),
    .state_clk  (state_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (enable_edge),
    .start      (start),
    .load       (epoch_pulse),
    .tap_word   (tap_word),
    .hist_we    (hist_we),
    .hist_waddr (hist_waddr),
    .hist_wdata (hist_wdata),
    .dump_done  (dump_done),
    .hist_epoch (hist_epoch)
  );

  assign dump_epoch     = hist_epoch;
  assign carrier_parity = carrier_phase[28];

endmodule
