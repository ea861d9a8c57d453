// ------------------------------------------------------------------
// vd_product_unit.sv   Differential products, symbols and frequency loop
// ------------------------------------------------------------------

module vd_product_unit #(
  parameter int NUM_CH = 8
) (
  input  logic              clk_prod,
  input  logic              clk_loop,
  input  logic              rst_n,
  input  logic              chip_rst_n,
  input  logic              quiet,
  input  logic              scan_en,

  // dumps from the slices
  input  logic [NUM_CH-1:0] dump_done,
  input  logic [4:0]        dump_epoch [NUM_CH],
  input  logic [NUM_CH-1:0] dump_load,

  // history read ports
  output logic [NUM_CH-1:0] hrd_req,
  output logic [7:0]        hrd_addr [NUM_CH],
  input  logic [NUM_CH-1:0] hrd_gnt,
  input  logic [31:0]       hrd_data [NUM_CH],
  input  logic [NUM_CH-1:0] hrd_dvalid,

  // active product bank port
  output logic              pb_req,
  output logic              pb_we,
  output logic [7:0]        pb_addr,
  output logic [47:0]       pb_wdata,
  input  logic              pb_gnt,
  input  logic [47:0]       pb_rdata,
  input  logic              pb_dvalid,
  output logic              bank_active,

  // settings
  input  logic              swap_req,
  input  logic [NUM_CH-1:0] ch_enable,
  input  logic [4:0]        lags [4],
  input  logic [3:0]        scale,
  input  logic [2:0]        prompt_tap,
  input  logic [1:0]        sym_slot [NUM_CH],
  input  logic [4:0]        sym_len [NUM_CH],
  input  logic [4:0]        sym_offset [NUM_CH],
  input  logic [4:0]        kp,
  input  logic [4:0]        ki,
  input  logic [NUM_CH-1:0] loop_en,

  // carrier frequency words
  input  logic [NUM_CH-1:0] freq_wr,
  input  logic [31:0]       freq_wdata,
  output logic [31:0]       carr_freq [NUM_CH],
  output logic [31:0]       loop_integ [NUM_CH],

  // symbols and status
  output logic [31:0]       symbols [NUM_CH],
  output logic [NUM_CH-1:0] sym_full,
  output logic [NUM_CH-1:0] sym_ovf,
  output logic [5:0]        hist_count [NUM_CH],
  input  logic [NUM_CH-1:0] sym_fetch,
  input  logic [NUM_CH-1:0] sym_read,
  input  logic [NUM_CH-1:0] sym_ovf_clear,
  output logic              queue_ovf,
  output logic              idle
);

  // The bank address {channel, tap, lag} leaves three channel bits.
  localparam int CH_BITS = 3;
  localparam int CREDITS = 4;

  // ------------------------------------------------------------------
  // Channel state and dump queue
  // ------------------------------------------------------------------
  logic [NUM_CH-1:0]  accept;
  logic [NUM_CH-1:0]  enable_start;
  logic [4:0]         dump_epoch_held [NUM_CH];
  logic [NUM_CH-1:0]  first_pass;
  logic [NUM_CH-1:0]  first_done;
  logic               swap_apply;

  logic               head_valid;
  logic [CH_BITS-1:0] head_channel;
  logic [NUM_CH-1:0]  overrun;
  logic               pass_ready;
  logic               pass_start;

  vd_history_count #(
    .NUM_CH (NUM_CH)
  ) u_history_count (
    .clk          (clk_prod),
    .rst_n        (rst_n),
    .ch_enable    (ch_enable),
    .dump_done    (dump_done),
    .dump_epoch   (dump_epoch),
    .swap_apply   (swap_apply),
    .first_done   (first_done),
    .accept       (accept),
    .enable_start (enable_start),
    .count        (hist_count),
    .epoch        (dump_epoch_held),
    .first_pass   (first_pass)
  );

  // The queue is popped by pass_ready alone, as an empty queue has no
  // head to lose. This keeps the overrun off the pass_start net, which
  // enables every pass register.
  vd_dump_queue #(
    .NUM_CH  (NUM_CH),
    .CH_BITS (CH_BITS)
  ) u_dump_queue (
    .clk          (clk_prod),
    .rst_n        (rst_n),
    .ch_enable    (ch_enable),
    .arrive       (accept),
    .pop          (pass_ready),
    .head_valid   (head_valid),
    .head_channel (head_channel),
    .overrun      (overrun)
  );

  // Registered before it leaves the unit, so QUEUE_OVF sets one cycle
  // after the overrun. The register is on the reset of the flag in the
  // register block, so that a datapath reset in the next cycle does not
  // drop the pulse.
  always_ff @(posedge clk_prod or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      queue_ovf <= 1'b0;
    end else begin
      queue_ovf <= |overrun & ~quiet;
    end
  end

  // ------------------------------------------------------------------
  // Pass control
  // ------------------------------------------------------------------
  // A pass serves one dump: it starts from the queue head, launches the
  // history reads and the bank walk in the next cycle, and finishes
  // when the last product is written. Passes never overlap, so a swap
  // waits only for the pass in progress.
  logic               swap_pending;
  logic               datapath_on;
  logic               pass_busy;
  logic               pass_launch;
  logic               pass_abort;
  logic               pass_finish;
  logic               pass_clean;
  logic               bank_done;

  logic [CH_BITS-1:0] pass_channel;
  logic [4:0]         pass_epoch;
  logic [4:0]         pass_past_epoch [4];
  logic [3:0]         pass_mask;
  logic               pass_first;
  logic [3:0]         pass_scale;
  logic [2:0]         pass_prompt_tap;
  logic [1:0]         pass_sym_slot;
  logic               pass_sym_valid;
  logic               pass_loop_valid;
  logic [4:0]         pass_kp;
  logic [4:0]         pass_ki;

  assign swap_apply  = swap_pending & ~pass_busy;
  assign pass_ready  = datapath_on & ~pass_busy & ~swap_pending;
  assign pass_start  = pass_ready & head_valid;
  assign pass_finish = pass_busy & ~pass_launch & bank_done;
  assign pass_clean  = pass_finish & ~pass_abort & ch_enable[pass_channel];
  assign idle        = ~pass_busy & ~head_valid & ~swap_pending;

  always_ff @(posedge clk_prod or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      bank_active  <= 1'b0;
    end else begin
      swap_pending <= swap_req | (swap_pending & ~swap_apply);
      if (swap_apply) begin
        bank_active <= ~bank_active;
      end
    end
  end

  // The datapath clock runs from one cycle after a dump is queued until
  // one cycle after the last pass ends, so a pass always starts with
  // the clock already running.
  always_ff @(posedge clk_prod or negedge rst_n) begin
    if (!rst_n) begin
      datapath_on <= 1'b0;
      pass_busy   <= 1'b0;
      pass_launch <= 1'b0;
    end else begin
      datapath_on <= head_valid | pass_busy;
      pass_busy   <= pass_start | (pass_busy & ~pass_finish);
      pass_launch <= pass_start;
    end
  end

  // A pass whose channel is disabled at any time while it runs still
  // writes the bank, but keeps the first-pass flag and makes no symbol
  // or loop update.
  always_ff @(posedge clk_prod or negedge rst_n) begin
    if (!rst_n) begin
      pass_abort <= 1'b0;
    end else if (pass_start) begin
      pass_abort <= 1'b0;
    end else if (pass_busy && !ch_enable[pass_channel]) begin
      pass_abort <= 1'b1;
    end
  end

  always_comb begin
    first_done = '0;
    first_done[pass_channel] = pass_clean;
  end

  // A host write of the carrier word wins over the loop updates of every
  // dump whose registers loaded before it. A channel is held from the
  // write until its next dump registers load, so the pass of an older
  // dump that is in its history write, queued or running makes no loop
  // update. A load in the cycle of the write counts as later. The hold
  // reaches the right dump as long as each pass starts before the next
  // dump of its channel loads, which the minimum epoch gives.
  logic [NUM_CH-1:0] loop_hold;

  always_ff @(posedge clk_prod or negedge rst_n) begin
    if (!rst_n) begin
      loop_hold <= '0;
    end else begin
      loop_hold <= (loop_hold | freq_wr) & ~dump_load;
    end
  end

  // ------------------------------------------------------------------
  // Datapath clock
  // ------------------------------------------------------------------
  logic clk_datapath;

  // The gate is open during reset as well, so that every datapath
  // register is clocked into its reset value.
  vd_clock_gate u_datapath_gate (
    .clk         (clk_prod),
    .enable      (datapath_on | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  // ------------------------------------------------------------------
  // Pass registers
  // ------------------------------------------------------------------
  // Every setting that a pass uses is taken at its start, so a host
  // write during a pass is used from the next pass on.
  logic [3:0] start_mask;
  logic [5:0] head_count;
  logic [4:0] head_epoch;
  logic [1:0] head_sym_slot;

  assign head_count    = hist_count[head_channel];
  assign head_epoch    = dump_epoch_held[head_channel];
  assign head_sym_slot = sym_slot[head_channel];

  // A product at lag d is valid once more than d dumps are held.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      start_mask[l] = head_count > {1'b0, lags[l]};
    end
  end

  always_ff @(posedge clk_datapath or negedge rst_n) begin
    if (!rst_n) begin
      pass_channel    <= '0;
      pass_epoch      <= 5'd0;
      pass_mask       <= 4'd0;
      pass_first      <= 1'b0;
      pass_scale      <= 4'd0;
      pass_prompt_tap <= 3'd0;
      pass_sym_slot   <= 2'd0;
      pass_sym_valid  <= 1'b0;
      pass_loop_valid <= 1'b0;
      pass_kp         <= 5'd0;
      pass_ki         <= 5'd0;
      for (int l = 0; l < 4; l++) begin
        pass_past_epoch[l] <= 5'd0;
      end
    end else if (pass_start) begin
      pass_channel    <= head_channel;
      pass_epoch      <= head_epoch;
      pass_mask       <= start_mask;
      pass_first      <= first_pass[head_channel];
      pass_scale      <= scale;
      pass_prompt_tap <= prompt_tap;
      pass_sym_slot   <= head_sym_slot;
      pass_sym_valid  <= start_mask[head_sym_slot];
      pass_loop_valid <= start_mask[0] & loop_en[head_channel] & ~loop_hold[head_channel] & ~freq_wr[head_channel];
      pass_kp         <= kp;
      pass_ki         <= ki;
      for (int l = 0; l < 4; l++) begin
        pass_past_epoch[l] <= head_epoch - lags[l];
      end
    end else if (freq_wr[pass_channel]) begin
      pass_loop_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // History reads and products
  // ------------------------------------------------------------------
  logic        operand_valid;
  logic [4:0]  operand_tag;
  logic        load_current;
  logic        load_past;
  logic [31:0] operand_data;
  logic        taken;

  logic        product_valid;
  logic [4:0]  product_tag;
  logic [23:0] product_i;
  logic [23:0] product_q;

  vd_history_fetch #(
    .NUM_CH  (NUM_CH),
    .CH_BITS (CH_BITS),
    .CREDITS (CREDITS)
  ) u_history_fetch (
    .clk           (clk_datapath),
    .rst_n         (rst_n),
    .launch        (pass_launch),
    .channel       (pass_channel),
    .epoch         (pass_epoch),
    .past_epoch    (pass_past_epoch),
    .mask          (pass_mask),
    .taken         (taken),
    .hrd_req       (hrd_req),
    .hrd_addr      (hrd_addr),
    .hrd_gnt       (hrd_gnt),
    .hrd_data      (hrd_data),
    .hrd_dvalid    (hrd_dvalid),
    .operand_valid (operand_valid),
    .operand_tag   (operand_tag),
    .load_current  (load_current),
    .load_past     (load_past),
    .operand_data  (operand_data)
  );

  vd_complex_multiplier u_complex_multiplier (
    .clk          (clk_datapath),
    .rst_n        (rst_n),
    .load_current (load_current),
    .load_past    (load_past),
    .load_data    (operand_data),
    .in_valid     (operand_valid),
    .in_tag       (operand_tag),
    .scale        (pass_scale),
    .out_valid    (product_valid),
    .out_tag      (product_tag),
    .product_i    (product_i),
    .product_q    (product_q)
  );

  // ------------------------------------------------------------------
  // Product FIFO and bank update
  // ------------------------------------------------------------------
  logic        head_ready;
  logic [47:0] head_product;

  vd_product_fifo #(
    .WIDTH (48),
    .DEPTH (CREDITS)
  ) u_product_fifo (
    .clk       (clk_datapath),
    .rst_n     (rst_n),
    .push      (product_valid),
    .push_data ({product_i, product_q}),
    .pop       (taken),
    .not_empty (head_ready),
    .head_data (head_product)
  );

  vd_bank_update #(
    .CH_BITS (CH_BITS)
  ) u_bank_update (
    .clk        (clk_datapath),
    .rst_n      (rst_n),
    .launch     (pass_launch),
    .channel    (pass_channel),
    .mask       (pass_mask),
    .first      (pass_first),
    .done       (bank_done),
    .head_valid (head_ready),
    .head_i     (head_product[47:24]),
    .head_q     (head_product[23:0]),
    .taken      (taken),
    .pb_req     (pb_req),
    .pb_we      (pb_we),
    .pb_addr    (pb_addr),
    .pb_wdata   (pb_wdata),
    .pb_gnt     (pb_gnt),
    .pb_rdata   (pb_rdata),
    .pb_dvalid  (pb_dvalid)
  );

  // ------------------------------------------------------------------
  // Prompt products for symbols and loop
  // ------------------------------------------------------------------
  // Both are used at the end of a clean pass, so that a channel disabled
  // during its pass makes no symbol or loop update. They are read only
  // when their lag slot is valid, so they need no reset.
  logic [23:0] prompt_real;
  logic        prompt_negative;
  logic [23:0] prompt_imag;

  always_ff @(posedge clk_datapath) begin
    if (product_valid && product_tag == {pass_prompt_tap, pass_sym_slot}) begin
      prompt_real <= product_i;
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (product_valid && product_tag == {pass_prompt_tap, 2'd0}) begin
      prompt_negative <= product_i[23];
      prompt_imag     <= product_q;
    end
  end

  vd_symbol_decision #(
    .NUM_CH  (NUM_CH),
    .CH_BITS (CH_BITS)
  ) u_symbol_decision (
    .clk           (clk_prod),
    .rst_n         (rst_n),
    .enable_start  (enable_start),
    .accept        (accept),
    .hist_count    (hist_count),
    .sym_len       (sym_len),
    .sym_offset    (sym_offset),
    .pass_busy     (pass_busy),
    .start_channel (head_channel),
    .pass_update   (pass_clean),
    .update_valid  (pass_sym_valid),
    .update_real   (prompt_real),
    .sym_fetch     (sym_fetch),
    .sym_read      (sym_read),
    .sym_ovf_clear (sym_ovf_clear),
    .symbols       (symbols),
    .sym_full      (sym_full),
    .sym_ovf       (sym_ovf)
  );

  // ------------------------------------------------------------------
  // Frequency loop
  // ------------------------------------------------------------------
  vd_frequency_loop #(
    .NUM_CH  (NUM_CH),
    .CH_BITS (CH_BITS)
  ) u_frequency_loop (
    .clk             (clk_loop),
    .rst_n           (rst_n),
    .chip_rst_n      (chip_rst_n),
    .quiet           (quiet),
    .update          (pass_clean & pass_loop_valid),
    .update_channel  (pass_channel),
    .update_negative (prompt_negative),
    .update_imag     (prompt_imag),
    .update_kp       (pass_kp),
    .update_ki       (pass_ki),
    .freq_wr         (freq_wr),
    .freq_wdata      (freq_wdata),
    .carr_freq       (carr_freq),
    .loop_integ      (loop_integ)
  );

endmodule
