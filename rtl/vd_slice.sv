// ------------------------------------------------------------------
// vd_slice.sv   Two-channel correlator slice
// ------------------------------------------------------------------

module vd_slice #(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  ch_enable,
  input  logic        samp_valid,
  input  logic [3:0]  samp_i,
  input  logic [3:0]  samp_q,
  input  logic [13:0] epoch_chips,
  input  logic [31:0] carr_freq [2],
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_re,
  input  logic [15:0] cfg_raddr,
  output logic [31:0] cfg_rdata,
  output logic        hist_we [2],
  output logic [7:0]  hist_waddr [2],
  output logic [31:0] hist_wdata [2],
  output logic        dump_done [2],
  output logic [4:0]  dump_epoch [2],
  output logic        epoch_pulse [2],
  output logic        sat_flag [2],
  input  logic        sat_clear [2]
);

  // ------------------------------------------------------------------
  // Slot timing
  // ------------------------------------------------------------------
  // samp_valid is high in cycle 2 of the sample path, the cycle after the
  // slice input register loads, and never in two cycles in a row. Cycle 2
  // loads slot A's rotations and tap indices and cycle 3 accumulates
  // channel 2s. Cycle 3 loads slot B's and cycle 4 accumulates channel
  // 2s+1. Each channel finishes its code NCO in the cycle after its take.
  logic take      [2];
  logic take_next [2];
  logic slot_b;
  logic slot_b_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_b      <= 1'b0;
      slot_b_next <= 1'b0;
    end else begin
      slot_b      <= samp_valid;
      slot_b_next <= slot_b;
    end
  end

  assign take[0]      = samp_valid;
  assign take[1]      = slot_b;
  assign take_next[0] = slot_b;
  assign take_next[1] = slot_b_next;

  // ------------------------------------------------------------------
  // Epoch length
  // ------------------------------------------------------------------
  // EPOCH_CHIPS is registered here, next to the chip counters, because
  // the register block is placed far away and the compare against it
  // selects the reload of 112 code generator bits. A write reaches the
  // counters one cycle later, which has no defined sample to be seen at.
  logic [13:0] epoch_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_length <= '0;
    end else begin
      epoch_length <= epoch_chips;
    end
  end

  // ------------------------------------------------------------------
  // Rotation bank
  // ------------------------------------------------------------------
  logic signed [6:0] rot_i [8];
  logic signed [6:0] rot_q [8];
  logic              carrier_parity [2];

  vd_rotation_bank u_rotation_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .samp_valid (samp_valid),
    .slot_b     (slot_b),
    .samp_i     (samp_i),
    .samp_q     (samp_q),
    .parity_a   (carrier_parity[0]),
    .parity_b   (carrier_parity[1]),
    .rot_i      (rot_i),
    .rot_q      (rot_q)
  );

  // ------------------------------------------------------------------
  // Channels
  // ------------------------------------------------------------------
  logic [4:0]  read_offset;
  logic [31:0] read_data   [2];
  logic [7:0][31:0] tap_word  [2];
  logic [7:0][2:0]  tap_phase [2];
  logic        running     [2];
  logic        restart     [2];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    vd_channel #(
      .CHANNEL (2 * SLICE + c)
    ) u_channel (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .enable         (ch_enable[c]),
      .take           (take[c]),
      .take_next      (take_next[c]),
      .epoch_chips    (epoch_length),
      .carr_freq      (carr_freq[c]),
      .cfg_we         (cfg_we),
      .cfg_addr       (cfg_addr),
      .cfg_wdata      (cfg_wdata),
      .read_offset    (read_offset),
      .sat            (sat_flag[c]),
      .read_data      (read_data[c]),
      .tap_word       (tap_word[c]),
      .tap_phase      (tap_phase[c]),
      .carrier_parity (carrier_parity[c]),
      .running        (running[c]),
      .restart        (restart[c]),
      .hist_we        (hist_we[c]),
      .hist_waddr     (hist_waddr[c]),
      .hist_wdata     (hist_wdata[c]),
      .dump_done      (dump_done[c]),
      .dump_epoch     (dump_epoch[c]),
      .epoch_pulse    (epoch_pulse[c])
    );
  end

  // ------------------------------------------------------------------
  // Accumulate control
  // ------------------------------------------------------------------
  // Product indices and state selects are registered in the take cycle,
  // so the accumulate cycle starts from flops. The registers are held in
  // each tap, to keep their fanout within the tap. A channel's
  // accumulator clock runs only in its own accumulate cycle, and during
  // reset.
  logic [2:0] phase_next  [8];
  logic       accumulate  [2];
  logic       select_next [2];
  logic       acc_clk     [2];

  for (genvar t = 0; t < 8; t++) begin : g_phase_next
    assign phase_next[t] = slot_b ? tap_phase[1][t] : tap_phase[0][t];
  end

  for (genvar c = 0; c < 2; c++) begin : g_accumulate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulate[c] <= 1'b0;
      end else begin
        accumulate[c] <= take[c] & running[c];
      end
    end

    assign select_next[c] = take[c] & running[c] & ~restart[c];

    vd_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (accumulate[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (acc_clk[c])
    );
  end

  // ------------------------------------------------------------------
  // Tap accumulators
  // ------------------------------------------------------------------
  logic [1:0][15:0]   acc_a [8];
  logic [1:0][15:0]   acc_b [8];
  logic        [7:0]  tap_saturated;

  for (genvar t = 0; t < 8; t++) begin : g_tap
    vd_tap_accumulator u_tap (
      .clk           (clk),
      .clk_a         (acc_clk[0]),
      .clk_b         (acc_clk[1]),
      .rst_n         (rst_n),
      .rot_i         (rot_i),
      .rot_q         (rot_q),
      .phase_next    (phase_next[t]),
      .select_a_next (select_next[0]),
      .select_b_next (select_next[1]),
      .acc_a         (acc_a[t]),
      .acc_b         (acc_b[t]),
      .saturated     (tap_saturated[t])
    );

    assign tap_word[0][t] = {acc_a[t][0], acc_a[t][1]};
    assign tap_word[1][t] = {acc_b[t][0], acc_b[t][1]};
  end

  // ------------------------------------------------------------------
  // Saturation flags
  // ------------------------------------------------------------------
  // Sticky per channel. A clear in the cycle of a new event loses to it.
  // Each tap's saturation is registered, and the eight are combined in
  // the next cycle on their way into the flag, so the accumulate path
  // ends at a tap register. The flag still sets two cycles after the
  // accumulate.
  logic [7:0] tap_sat_held;
  logic       accumulated [2];
  logic       sat_event   [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_sat_held <= '0;
    end else begin
      tap_sat_held <= tap_saturated;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_sat
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulated[c] <= 1'b0;
      end else begin
        accumulated[c] <= accumulate[c];
      end
    end

    assign sat_event[c] = accumulated[c] & (|tap_sat_held);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sat_flag[c] <= 1'b0;
      end else begin
        sat_flag[c] <= (sat_flag[c] & ~sat_clear[c]) | sat_event[c];
      end
    end
  end

  // ------------------------------------------------------------------
  // Configuration read back
  // ------------------------------------------------------------------
  // Two stages: address decode, then data. The slice answers offsets
  // 0x01 to 0x07, 0x09 and 0x0B of its two channels and returns 0
  // for every other address.
  logic [1:0] read_hit;
  logic       offset_valid;

  always_comb begin
    case (cfg_raddr[4:0])
      5'h01, 5'h02, 5'h03, 5'h04, 5'h05, 5'h06, 5'h07, 5'h09, 5'h0B: offset_valid = 1'b1;
      default:                                                       offset_valid = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hit    <= '0;
      read_offset <= '0;
    end else begin
      read_hit[0] <= cfg_re & offset_valid & (cfg_raddr[15:5] == {8'h01, 3'(2 * SLICE)});
      read_hit[1] <= cfg_re & offset_valid & (cfg_raddr[15:5] == {8'h01, 3'(2 * SLICE + 1)});
      read_offset <= cfg_raddr[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= ({32{read_hit[0]}} & read_data[0]) | ({32{read_hit[1]}} & read_data[1]);
    end
  end

endmodule
