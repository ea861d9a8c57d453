// ------------------------------------------------------------------
// vd_frequency_loop.sv   Per-channel second-order carrier frequency loop
// ------------------------------------------------------------------

module vd_frequency_loop #(
  parameter int NUM_CH  = 8,
  parameter int CH_BITS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               chip_rst_n,
  input  logic               quiet,

  // prompt product at lag slot 0, with the gains of its pass
  input  logic               update,
  input  logic [CH_BITS-1:0] update_channel,
  input  logic               update_negative,
  input  logic [23:0]        update_imag,
  input  logic [4:0]         update_kp,
  input  logic [4:0]         update_ki,

  // host
  input  logic [NUM_CH-1:0]  freq_wr,
  input  logic [31:0]        freq_wdata,
  output logic [31:0]        carr_freq [NUM_CH],
  output logic [31:0]        loop_integ [NUM_CH]
);

  // ------------------------------------------------------------------
  // Stage 1: capture
  // ------------------------------------------------------------------
  // A host write of a channel's word drops every update of that channel
  // still in this pipeline, because those updates belong to dumps made
  // before the write, and the written value must win over them.
  logic               capture_valid;
  logic [CH_BITS-1:0] capture_channel;
  logic               capture_negative;
  logic [23:0]        capture_imag;
  logic [4:0]         capture_kp;
  logic [4:0]         capture_ki;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid    <= 1'b0;
      capture_channel  <= '0;
      capture_negative <= 1'b0;
      capture_imag     <= 24'd0;
      capture_kp       <= 5'd0;
      capture_ki       <= 5'd0;
    end else begin
      capture_valid    <= update & ~freq_wr[update_channel];
      capture_channel  <= update_channel;
      capture_negative <= update_negative;
      capture_imag     <= update_imag;
      capture_kp       <= update_kp;
      capture_ki       <= update_ki;
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: discriminator and gains
  // ------------------------------------------------------------------
  // Im(x) * sign(Re(x)), with Re(x) = 0 taken as positive
  logic signed [31:0] error;
  logic               step_valid;
  logic [CH_BITS-1:0] step_channel;
  logic signed [24:0] step_integral;
  logic signed [24:0] step_proportional;

  assign error = capture_negative ? -32'(signed'(capture_imag)) : 32'(signed'(capture_imag));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid        <= 1'b0;
      step_channel      <= '0;
      step_integral     <= 25'd0;
      step_proportional <= 25'd0;
    end else begin
      step_valid        <= capture_valid & ~freq_wr[capture_channel];
      step_channel      <= capture_channel;
      step_integral     <= 25'(error >>> capture_ki);
      step_proportional <= 25'(error >>> capture_kp);
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: gain sums
  // ------------------------------------------------------------------
  logic               gain_valid;
  logic [CH_BITS-1:0] gain_channel;
  logic signed [24:0] gain_integral;
  logic signed [25:0] gain_both;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid    <= 1'b0;
      gain_channel  <= '0;
      gain_integral <= 25'd0;
      gain_both     <= 26'd0;
    end else begin
      gain_valid    <= step_valid & ~freq_wr[step_channel];
      gain_channel  <= step_channel;
      gain_integral <= step_integral;
      gain_both     <= 26'(step_integral) + 26'(step_proportional);
    end
  end

  // ------------------------------------------------------------------
  // Stage 4: integrator and word
  // ------------------------------------------------------------------
  // This is the only cycle that writes the loop state. A host write in
  // the same cycle wins, which is the same as a load applied just after
  // the update, so the write is never lost.
  //
  // The integrator of the channel in stage 4 is read in stage 3 into
  // integ_now, as the value that its register takes at the end of
  // stage 3: the host word, the reload, the stage-4 update of the same
  // channel, or its present value, in the priority of the register
  // itself. integ_now therefore always equals loop_integ[gain_channel].
  // Read in stage 4 through the channel multiplexer, the 32-bit adds
  // were the core's worst path at sign-off (the channel select's buffer
  // tree and the 6:1 multiplexer ahead of the carry chain, 6.25 ns of
  // the 7.3 ns cycle, slow corner).
  logic [31:0] integ_now;
  logic [31:0] integ_next;
  logic [31:0] word_next;
  logic [31:0] integ_held;
  logic        integ_forward;
  logic        reload;

  assign integ_next = integ_now + 32'(gain_integral);
  assign word_next  = integ_now + 32'(gain_both);

  // The next value of loop_integ[step_channel], but for its own update
  assign integ_held = freq_wr[step_channel] ? freq_wdata :
                      reload                ? carr_freq[step_channel] :
                                              loop_integ[step_channel];
  // Its own update: stage 4 steps the channel that stage 3 holds
  assign integ_forward = gain_valid & (gain_channel == step_channel) &
                         ~freq_wr[step_channel] & ~reload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_now <= 32'd0;
    end else begin
      integ_now <= integ_forward ? integ_next : integ_held;
    end
  end

  // Set by the datapath reset: the first cycle after its release loads
  // every integrator from its word, which the reset does not clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload <= 1'b1;
    end else begin
      reload <= 1'b0;
    end
  end

  for (genvar c = 0; c < NUM_CH; c++) begin : g_channel

    logic stepped;

    assign stepped = gain_valid & (gain_channel == CH_BITS'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_integ[c] <= 32'd0;
      end else if (freq_wr[c]) begin
        loop_integ[c] <= freq_wdata;
      end else if (reload) begin
        loop_integ[c] <= carr_freq[c];
      end else if (stepped) begin
        loop_integ[c] <= integ_next;
      end
    end

    // The word keeps its value through the datapath reset.
    always_ff @(posedge clk or negedge chip_rst_n) begin
      if (!chip_rst_n) begin
        carr_freq[c] <= 32'd0;
      end else if (freq_wr[c]) begin
        carr_freq[c] <= freq_wdata;
      end else if (stepped && !quiet) begin
        carr_freq[c] <= word_next;
      end
    end

  end

endmodule
