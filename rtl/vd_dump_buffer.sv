// ------------------------------------------------------------------
// vd_dump_buffer.sv   Epoch dump registers and history write
// ------------------------------------------------------------------

module vd_dump_buffer (
  input  logic             clk,
  input  logic             state_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             start,
  input  logic             load,
  input  logic [7:0][31:0] tap_word,
  output logic             hist_we,
  output logic [7:0]       hist_waddr,
  output logic [31:0]      hist_wdata,
  output logic             dump_done,
  output logic [4:0]       hist_epoch
);

  // ------------------------------------------------------------------
  // Dump registers
  // ------------------------------------------------------------------
  // The words rotate by one place after each history write, so the word
  // being written is always dump[0] and no tap-indexed mux sits in front
  // of the SRAM data pins. Eight writes bring the words back in order.
  logic        busy;
  logic        dump_clk;
  logic [31:0] dump [8];

  // Open during reset as well
  vd_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (load | busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  for (genvar t = 0; t < 8; t++) begin : g_dump
    always_ff @(posedge dump_clk or negedge rst_n) begin
      if (!rst_n) begin
        dump[t] <= '0;
      end else if (load) begin
        dump[t] <= tap_word[t];
      end else begin
        dump[t] <= dump[(t + 1) % 8];
      end
    end
  end

  // ------------------------------------------------------------------
  // Write sequence
  // ------------------------------------------------------------------
  // One word a cycle for taps 0 to 7, then a one-cycle done pulse. The
  // epoch number advances after the pulse, so it names the dump just
  // written while the pulse is high. It restarts from 0 at channel start
  // and keeps its value while the channel is off, for readback.
  logic [2:0] tap;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tap  <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      tap  <= '0;
    end else if (load) begin
      busy <= 1'b1;
      tap  <= '0;
    end else if (busy) begin
      busy <= (tap != 3'd7);
      tap  <= tap + 3'd1;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_done <= 1'b0;
    end else if (clear) begin
      dump_done <= 1'b0;
    end else begin
      dump_done <= busy & (tap == 3'd7);
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_epoch <= '0;
    end else if (start) begin
      hist_epoch <= '0;
    end else if (dump_done) begin
      hist_epoch <= hist_epoch + 5'd1;
    end
  end

  assign hist_we    = busy;
  assign hist_waddr = {hist_epoch, tap};
  assign hist_wdata = dump[0];

endmodule
