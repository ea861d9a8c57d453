// ------------------------------------------------------------------
// vd_register_block.sv   Host register map and access sequencing
// ------------------------------------------------------------------

module vd_register_block #(
  parameter int NUM_CH    = 8,
  parameter int NUM_SLICE = NUM_CH / 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              dp_rst_n,
  input  logic              dp_quiet,

  // host bus from the SPI slave
  input  logic              bus_req,
  input  logic              bus_write,
  input  logic [15:0]       bus_addr,
  input  logic [31:0]       bus_wdata,
  input  logic              bus_commit,
  output logic              bus_done,
  output logic [31:0]       bus_rdata,

  // soft resets
  output logic              dp_reset,
  output logic              samp_reset,

  // global settings
  output logic [NUM_CH-1:0] ch_enable,
  output logic [4:0]        lags [4],
  output logic [3:0]        scale,
  output logic [2:0]        prompt_tap,
  output logic [4:0]        kp,
  output logic [4:0]        ki,
  output logic [NUM_CH-1:0] loop_en,
  output logic [13:0]       epoch_chips,

  // bank swap
  output logic              swap_req,
  input  logic              bank_active,

  // time pulse
  output logic [2:0]        tpulse_channel,
  output logic [7:0]        tpulse_every,
  output logic [15:0]       tpulse_width,
  output logic              tpulse_restart,

  // memory BIST
  output logic              bist_start,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_finished,
  input  logic [NUM_CH+1:0] bist_fail,

  // status sources and interrupt
  input  logic              fifo_overflow,
  input  logic              queue_overflow,
  input  logic [NUM_CH-1:0] sym_full,
  input  logic [NUM_CH-1:0] sym_ovf,
  input  logic [NUM_CH-1:0] sat_flag,
  output logic [NUM_CH-1:0] sat_clear,
  output logic [NUM_CH-1:0] sym_ovf_clear,
  output logic              irq,

  // product unit and frequency loop
  output logic [NUM_CH-1:0] freq_wr,
  output logic [31:0]       freq_wdata,
  input  logic [31:0]       carr_freq  [NUM_CH],
  input  logic [31:0]       loop_integ [NUM_CH],
  input  logic [31:0]       symbols    [NUM_CH],
  input  logic [5:0]        hist_count [NUM_CH],
  output logic [NUM_CH-1:0] sym_fetch,
  output logic [NUM_CH-1:0] sym_read,
  output logic [1:0]        sym_slot   [NUM_CH],
  output logic [4:0]        sym_len    [NUM_CH],
  output logic [4:0]        sym_offset [NUM_CH],

  // configuration bus to the slices
  output logic              cfg_we,
  output logic [15:0]       cfg_addr,
  output logic [31:0]       cfg_wdata,
  output logic              cfg_re,
  output logic [15:0]       cfg_raddr,
  input  logic [31:0]       cfg_rdata  [NUM_SLICE],

  // history SRAM host reads
  output logic [NUM_CH-1:0] hist_req,
  output logic [7:0]        hist_addr,
  input  logic [NUM_CH-1:0] hist_gnt,
  input  logic [31:0]       hist_rdata [NUM_CH],
  input  logic [NUM_CH-1:0] hist_rvalid,

  // frozen product bank host reads
  output logic              bank_req,
  output logic [7:0]        bank_addr,
  input  logic              bank_gnt,
  input  logic [47:0]       bank_rdata,
  input  logic              bank_rvalid
);

  localparam logic [31:0] ID_VALUE       = 32'h5644_0100 | 32'(NUM_CH);
  localparam int          CH_BITS        = $clog2(NUM_CH);
  localparam logic [31:0] CHANNEL_MASK   = 32'((64'd1 << NUM_CH) - 64'd1);
  localparam logic [31:0] DEFINED_STATUS = 32'h7 | (CHANNEL_MASK << 8) | (CHANNEL_MASK << 16) | (CHANNEL_MASK << 24);

  // ------------------------------------------------------------------
  // Register addresses
  // ------------------------------------------------------------------
  localparam int A_ID        = 0;
  localparam int A_CTRL      = 1;
  localparam int A_CH_ENABLE = 2;
  localparam int A_STATUS    = 3;
  localparam int A_IRQ_MASK  = 4;
  localparam int A_LAGS      = 5;
  localparam int A_PROD_CFG  = 6;
  localparam int A_BANK      = 7;
  localparam int A_LOOP_CFG  = 8;
  localparam int A_EPOCH     = 9;
  localparam int A_TPULSE    = 10;
  localparam int A_BIST      = 11;

  localparam logic [4:0] C_CARR_FREQ  = 5'h00;
  localparam logic [4:0] C_CH_CFG     = 5'h03;
  localparam logic [4:0] C_E5BQ_INIT  = 5'h07;
  localparam logic [4:0] C_SYMBOLS    = 5'h08;
  localparam logic [4:0] C_CH_STATUS  = 5'h09;
  localparam logic [4:0] C_LOOP_INTEG = 5'h0A;
  localparam logic [4:0] C_CARR_PHASE = 5'h0B;

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------
  // The address is decoded in the request cycle into registered selects,
  // and the access acts in the next cycle. The registers that an access
  // sets lie across the core next to their loads, so a decode in the
  // access cycle itself missed the period. The SPI slave holds the
  // address and data until the access is done.
  logic                datapath_flag;
  logic                datapath_up;
  logic [2:0]          channel_field;
  logic [3:0]          hist_field;
  logic [4:0]          offset;
  logic [CH_BITS-1:0]  channel;
  logic [CH_BITS-1:0]  hist_channel;

  // Accesses that reach channels, history or banks are refused while
  // the datapath is in reset. This flop clears with the datapath reset
  // and sets on the first edge after its release, so the reset net is
  // never read as data. The quiet flag closes it before the clear
  // arrives, because the clear reaches it at no fixed time in the cycle.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      datapath_flag <= 1'b0;
    end else begin
      datapath_flag <= 1'b1;
    end
  end

  assign datapath_up = datapath_flag & ~dp_quiet;

  assign channel_field = bus_addr[7:5];
  assign hist_field    = bus_addr[11:8];
  assign offset        = bus_addr[4:0];
  assign channel       = CH_BITS'(channel_field);
  assign hist_channel  = CH_BITS'(hist_field);

  // Request cycle
  logic [A_BIST:0]   global_hit_next;
  logic [NUM_CH-1:0] channel_hit_next;
  logic [NUM_CH-1:0] hist_hit_next;

  always_comb begin
    for (int a = 0; a <= A_BIST; a++) begin
      global_hit_next[a] = (bus_addr[15:0] == 16'(a));
    end
    for (int c = 0; c < NUM_CH; c++) begin
      channel_hit_next[c] = (bus_addr[15:8] == 8'h01) & (channel_field == 3'(c));
      hist_hit_next[c]    = (bus_addr[15:12] == 4'h1) & (hist_field == 4'(c));
    end
  end

  // Access cycle
  logic              access;
  logic              access_write;
  logic              sel_global;
  logic              sel_channel;
  logic              sel_hist;
  logic              sel_bank;
  logic [A_BIST:0]   global_hit;
  logic [NUM_CH-1:0] channel_hit;
  logic [NUM_CH-1:0] hist_hit;
  logic              offset_carr_freq;
  logic              offset_ch_cfg;
  logic              offset_symbols;
  logic              offset_ch_status;
  logic              offset_loop_integ;
  logic              offset_slice;
  logic              offset_slice_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access            <= 1'b0;
      access_write      <= 1'b0;
      sel_global        <= 1'b0;
      sel_channel       <= 1'b0;
      sel_hist          <= 1'b0;
      sel_bank          <= 1'b0;
      global_hit        <= '0;
      channel_hit       <= '0;
      hist_hit          <= '0;
      offset_carr_freq  <= 1'b0;
      offset_ch_cfg     <= 1'b0;
      offset_symbols    <= 1'b0;
      offset_ch_status  <= 1'b0;
      offset_loop_integ <= 1'b0;
      offset_slice      <= 1'b0;
      offset_slice_read <= 1'b0;
    end else begin
      access            <= bus_req;
      access_write      <= bus_write;
      sel_global        <= (bus_addr[15:8] == 8'h00);
      sel_channel       <= |channel_hit_next;
      sel_hist          <= |hist_hit_next;
      sel_bank          <= (bus_addr[15:9] == 7'h10);
      global_hit        <= global_hit_next;
      channel_hit       <= channel_hit_next;
      hist_hit          <= hist_hit_next;
      offset_carr_freq  <= (offset == C_CARR_FREQ);
      offset_ch_cfg     <= (offset == C_CH_CFG);
      offset_symbols    <= (offset == C_SYMBOLS);
      offset_ch_status  <= (offset == C_CH_STATUS);
      offset_loop_integ <= (offset == C_LOOP_INTEG);
      offset_slice      <= (offset >= 5'h01) & (offset <= C_E5BQ_INIT);
      offset_slice_read <= (offset >= 5'h01) & (offset <= C_E5BQ_INIT)
                         | (offset == C_CH_STATUS) | (offset == C_CARR_PHASE);
    end
  end

  logic channel_up;
  logic hist_up;
  logic bank_up;
  logic slice_read;
  logic slice_write;
  logic global_write;
  logic channel_write;

  assign channel_up    = sel_channel & datapath_up;
  assign hist_up       = sel_hist & datapath_up;
  assign bank_up       = sel_bank & datapath_up;
  assign slice_read    = channel_up & ~access_write & offset_slice_read;
  assign slice_write   = channel_up & access_write & offset_slice;
  assign global_write  = access & access_write & sel_global;
  assign channel_write = access & access_write & channel_up;

  // ------------------------------------------------------------------
  // Global registers
  // ------------------------------------------------------------------
  logic [31:0] irq_mask;
  logic [31:0] status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_reset       <= 1'b1;
      samp_reset     <= 1'b1;
      ch_enable      <= '0;
      irq_mask       <= 32'd0;
      lags[0]        <= 5'd1;
      lags[1]        <= 5'd4;
      lags[2]        <= 5'd8;
      lags[3]        <= 5'd20;
      scale          <= 4'd0;
      prompt_tap     <= 3'd4;
      kp             <= 5'd0;
      ki             <= 5'd0;
      loop_en        <= '0;
      epoch_chips    <= 14'd10230;
      tpulse_channel <= 3'd0;
      tpulse_every   <= 8'd0;
      tpulse_width   <= 16'd0;
    end else if (global_write) begin
      if (global_hit[A_CTRL]) begin
        dp_reset   <= bus_wdata[0];
        samp_reset <= bus_wdata[1];
      end
      if (global_hit[A_CH_ENABLE]) begin
        ch_enable <= bus_wdata[NUM_CH-1:0];
      end
      if (global_hit[A_IRQ_MASK]) begin
        irq_mask <= bus_wdata & DEFINED_STATUS;
      end
      if (global_hit[A_LAGS]) begin
        lags[0] <= bus_wdata[4:0];
        lags[1] <= bus_wdata[12:8];
        lags[2] <= bus_wdata[20:16];
        lags[3] <= bus_wdata[28:24];
      end
      if (global_hit[A_PROD_CFG]) begin
        scale      <= bus_wdata[3:0];
        prompt_tap <= bus_wdata[6:4];
      end
      if (global_hit[A_LOOP_CFG]) begin
        kp      <= bus_wdata[4:0];
        ki      <= bus_wdata[12:8];
        loop_en <= bus_wdata[16 +: NUM_CH];
      end
      if (global_hit[A_EPOCH]) begin
        epoch_chips <= bus_wdata[13:0];
      end
      if (global_hit[A_TPULSE]) begin
        tpulse_channel <= bus_wdata[2:0];
        tpulse_every   <= bus_wdata[15:8];
        tpulse_width   <= bus_wdata[31:16];
      end
    end
  end

  // ------------------------------------------------------------------
  // Command pulses
  // ------------------------------------------------------------------
  logic [NUM_CH-1:0] sat_clear_next;
  logic [NUM_CH-1:0] sym_ovf_clear_next;
  logic              status_write;

  assign status_write       = global_write & global_hit[A_STATUS];
  assign sat_clear_next     = status_write ? bus_wdata[16 +: NUM_CH] : '0;
  assign sym_ovf_clear_next = status_write ? bus_wdata[24 +: NUM_CH] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_req       <= 1'b0;
      bist_start     <= 1'b0;
      tpulse_restart <= 1'b0;
      sat_clear      <= '0;
      sym_ovf_clear  <= '0;
    end else begin
      swap_req       <= global_write & global_hit[A_BANK] & bus_wdata[1];
      bist_start     <= global_write & global_hit[A_BIST] & bus_wdata[0];
      tpulse_restart <= (global_write & global_hit[A_TPULSE]) | ~datapath_up;
      sat_clear      <= sat_clear_next;
      sym_ovf_clear  <= sym_ovf_clear_next;
    end
  end

  // ------------------------------------------------------------------
  // Status and interrupt
  // ------------------------------------------------------------------
  // An event in the same cycle as the write that clears its bit wins,
  // so no event is lost to a clear.
  logic fifo_ovf_flag;
  logic queue_ovf_flag;
  logic bist_done_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ovf_flag  <= 1'b0;
      queue_ovf_flag <= 1'b0;
      bist_done_flag <= 1'b0;
    end else begin
      if (fifo_overflow) begin
        fifo_ovf_flag <= 1'b1;
      end else if (status_write && bus_wdata[0]) begin
        fifo_ovf_flag <= 1'b0;
      end
      if (queue_overflow) begin
        queue_ovf_flag <= 1'b1;
      end else if (status_write && bus_wdata[1]) begin
        queue_ovf_flag <= 1'b0;
      end
      if (bist_finished) begin
        bist_done_flag <= 1'b1;
      end else if (status_write && bus_wdata[2]) begin
        bist_done_flag <= 1'b0;
      end
    end
  end

  always_comb begin
    status               = 32'd0;
    status[0]            = fifo_ovf_flag;
    status[1]            = queue_ovf_flag;
    status[2]            = bist_done_flag;
    status[8 +: NUM_CH]  = sym_full;
    status[16 +: NUM_CH] = sat_flag;
    status[24 +: NUM_CH] = sym_ovf;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_mask);
    end
  end

  // ------------------------------------------------------------------
  // Symbol fields for the product unit
  // ------------------------------------------------------------------
  // Copies of the CH_CFG symbol fields. The slice holds CH_CFG itself
  // and answers its reads. Both copies clear with the datapath.
  for (genvar c = 0; c < NUM_CH; c++) begin : g_sym_cfg
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sym_slot[c]   <= 2'd0;
        sym_len[c]    <= 5'd0;
        sym_offset[c] <= 5'd0;
      end else if (!datapath_up) begin
        sym_slot[c]   <= 2'd0;
        sym_len[c]    <= 5'd0;
        sym_offset[c] <= 5'd0;
      end else if (channel_write && offset_ch_cfg && channel_hit[c]) begin
        sym_slot[c]   <= bus_wdata[9:8];
        sym_len[c]    <= bus_wdata[16:12];
        sym_offset[c] <= bus_wdata[24:20];
      end
    end
  end

  // ------------------------------------------------------------------
  // Carrier word load requests
  // ------------------------------------------------------------------
  // The word travels on the configuration bus write data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_wr <= '0;
    end else begin
      freq_wr <= channel_hit & {NUM_CH{channel_write & offset_carr_freq}};
    end
  end

  assign freq_wdata = cfg_wdata;

  // ------------------------------------------------------------------
  // Local read data
  // ------------------------------------------------------------------
  logic [31:0] global_rdata;
  logic [31:0] channel_rdata;
  logic [31:0] bist_rdata;
  logic [31:0] local_rdata;

  always_comb begin
    bist_rdata                   = 32'd0;
    bist_rdata[1]                = bist_busy;
    bist_rdata[2]                = bist_done;
    bist_rdata[16 +: NUM_CH + 2] = bist_fail;
  end

  always_comb begin
    global_rdata = 32'd0;
    if (global_hit[A_ID])        global_rdata = global_rdata | ID_VALUE;
    if (global_hit[A_CTRL])      global_rdata = global_rdata | {30'd0, samp_reset, dp_reset};
    if (global_hit[A_CH_ENABLE]) global_rdata = global_rdata | 32'(ch_enable);
    if (global_hit[A_STATUS])    global_rdata = global_rdata | status;
    if (global_hit[A_IRQ_MASK])  global_rdata = global_rdata | irq_mask;
    if (global_hit[A_LAGS])      global_rdata = global_rdata | {3'd0, lags[3], 3'd0, lags[2], 3'd0, lags[1], 3'd0, lags[0]};
    if (global_hit[A_PROD_CFG])  global_rdata = global_rdata | {25'd0, prompt_tap, scale};
    if (global_hit[A_BANK])      global_rdata = global_rdata | {31'd0, bank_active};
    if (global_hit[A_LOOP_CFG])  global_rdata = global_rdata | {8'd0, 8'(loop_en), 3'd0, ki, 3'd0, kp};
    if (global_hit[A_EPOCH])     global_rdata = global_rdata | {18'd0, epoch_chips};
    if (global_hit[A_TPULSE])    global_rdata = global_rdata | {tpulse_width, tpulse_every, 5'd0, tpulse_channel};
    if (global_hit[A_BIST])      global_rdata = global_rdata | bist_rdata;
  end

  // CH_STATUS: the slice answers SAT and hist_epoch, this block adds
  // the history count and the symbol flags.
  always_comb begin
    channel_rdata = 32'd0;
    for (int c = 0; c < NUM_CH; c++) begin
      if (channel_hit[c] && offset_carr_freq) begin
        channel_rdata = channel_rdata | carr_freq[c];
      end
      if (channel_hit[c] && offset_ch_status) begin
        channel_rdata = channel_rdata | {21'd0, sym_ovf[c], sym_full[c], 3'd0, hist_count[c]};
      end
      if (channel_hit[c] && offset_loop_integ) begin
        channel_rdata = channel_rdata | loop_integ[c];
      end
    end
  end

  always_comb begin
    local_rdata = 32'd0;
    if (access_write) begin
      local_rdata = 32'd0;
    end else if (sel_global) begin
      local_rdata = global_rdata;
    end else if (channel_up) begin
      local_rdata = channel_rdata;
    end
  end

  // ------------------------------------------------------------------
  // Access sequencer
  // ------------------------------------------------------------------
  // Global registers and the product unit's values answer in the
  // access cycle. SYMBOLS is read in the cycle after the request, together
  // with the fetch pulse that the symbol unit counts from. Slice
  // registers answer a fixed three cycles after the request, history
  // and bank reads when their arbiter returns data. A datapath reset
  // during a wait ends the access with zero.
  typedef enum logic [2:0] {
    S_IDLE,
    S_SYMBOLS,
    S_SLICE,
    S_HIST,
    S_BANK
  } state_t;

  (* fsm_encoding = "none" *)
  state_t             state;
  logic [1:0]         wait_count;
  logic [10:0]        held_status;
  logic [CH_BITS-1:0] access_channel;
  logic               symbols_read;
  logic               bank_q_half;
  logic [31:0]        slice_rdata;
  logic [31:0]        bank_word;

  always_comb begin
    slice_rdata = 32'd0;
    for (int s = 0; s < NUM_SLICE; s++) begin
      slice_rdata = slice_rdata | cfg_rdata[s];
    end
  end

  assign symbols_read = channel_up & ~access_write & offset_symbols;

  assign bank_word = bank_q_half ? {{8{bank_rdata[23]}}, bank_rdata[23:0]}
                                 : {{8{bank_rdata[47]}}, bank_rdata[47:24]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      wait_count     <= 2'd0;
      held_status    <= 11'd0;
      access_channel <= '0;
      bank_q_half    <= 1'b0;
      bus_done       <= 1'b0;
      bus_rdata      <= 32'd0;
      cfg_we         <= 1'b0;
      cfg_re         <= 1'b0;
      cfg_addr       <= 16'd0;
      cfg_wdata      <= 32'd0;
      hist_req       <= '0;
      hist_addr      <= 8'd0;
      bank_req       <= 1'b0;
      bank_addr      <= 8'd0;
      sym_fetch      <= '0;
    end else begin
      bus_done  <= 1'b0;
      cfg_we    <= 1'b0;
      cfg_re    <= 1'b0;
      sym_fetch <= '0;
      case (state)
        S_IDLE: begin
          if (access) begin
            access_channel <= sel_hist ? hist_channel : channel;
            bank_q_half    <= bus_addr[0];
            held_status    <= dp_quiet ? 11'd0 : channel_rdata[10:0];
            if (access_write) begin
              cfg_wdata <= bus_wdata;
            end
            if (slice_write) begin
              cfg_we    <= 1'b1;
              cfg_addr  <= bus_addr;
              bus_done  <= 1'b1;
              bus_rdata <= 32'd0;
            end else if (symbols_read) begin
              sym_fetch <= channel_hit;
              state     <= S_SYMBOLS;
            end else if (slice_read) begin
              cfg_re     <= 1'b1;
              cfg_addr   <= bus_addr;
              wait_count <= 2'd2;
              state      <= S_SLICE;
            end else if (hist_up && !access_write) begin
              hist_req  <= hist_hit;
              hist_addr <= bus_addr[7:0];
              state     <= S_HIST;
            end else if (bank_up && !access_write) begin
              bank_req  <= 1'b1;
              bank_addr <= bus_addr[8:1];
              state     <= S_BANK;
            end else begin
              bus_done  <= 1'b1;
              bus_rdata <= local_rdata;
            end
          end
        end

        S_SYMBOLS: begin
          bus_done  <= 1'b1;
          bus_rdata <= datapath_up ? symbols[access_channel] : 32'd0;
          state     <= S_IDLE;
        end

        S_SLICE: begin
          if (wait_count != 2'd0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            bus_done  <= 1'b1;
            bus_rdata <= datapath_up ? (slice_rdata | {21'd0, held_status}) : 32'd0;
            state     <= S_IDLE;
          end
        end

        S_HIST: begin
          if (hist_gnt[access_channel]) begin
            hist_req <= '0;
          end
          if (!datapath_up) begin
            hist_req  <= '0;
            bus_done  <= 1'b1;
            bus_rdata <= 32'd0;
            state     <= S_IDLE;
          end else if (hist_rvalid[access_channel]) begin
            bus_done  <= 1'b1;
            bus_rdata <= hist_rdata[access_channel];
            state     <= S_IDLE;
          end
        end

        S_BANK: begin
          if (bank_gnt) begin
            bank_req <= 1'b0;
          end
          if (!datapath_up) begin
            bank_req  <= 1'b0;
            bus_done  <= 1'b1;
            bus_rdata <= 32'd0;
            state     <= S_IDLE;
          end else if (bank_rvalid) begin
            bus_done  <= 1'b1;
            bus_rdata <= bank_word;
            state     <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign cfg_raddr = cfg_addr;

  // ------------------------------------------------------------------
  // SYMBOLS read side effect
  // ------------------------------------------------------------------
  // A SYMBOLS read is fetched ahead of the word that the host shifts
  // out. The read is committed only when the SPI slave reports that
  // the word has started to leave, so a prefetched word that the host
  // never reads leaves the symbol count alone.
  logic               symbols_fetched;
  logic [CH_BITS-1:0] symbols_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_fetched <= 1'b0;
      symbols_channel <= '0;
      sym_read        <= '0;
    end else begin
      sym_read <= '0;
      if (access) begin
        symbols_fetched <= symbols_read;
        symbols_channel <= channel;
      end else if (bus_commit) begin
        symbols_fetched <= 1'b0;
        if (symbols_fetched && datapath_up) begin
          sym_read[symbols_channel] <= 1'b1;
        end
      end
    end
  end

endmodule
