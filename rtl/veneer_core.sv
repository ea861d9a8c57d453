// ------------------------------------------------------------------
// veneer_core.sv   Veneer-Demod core top level
// ------------------------------------------------------------------

module veneer_core #(
  parameter int NUM_CH = 6
) (
  input  logic        CLK,
  input  logic        RST_N,
  input  logic        SAMP_CLK,
  input  logic [3:0]  SAMP_I,
  input  logic [3:0]  SAMP_Q,
  input  logic        SPI_SCK,
  input  logic        SPI_CS_N,
  input  logic        SPI_MOSI,
  output logic        SPI_MISO,
  output logic        IRQ,
  output logic        TPULSE,
  input  logic        TEST_CLK,
  input  logic        SCAN_EN,
  input  logic        TEST_MODE,
  input  logic [11:0] SCAN_IN,
  output logic [11:0] SCAN_OUT
);

  localparam int NUM_SLICE = NUM_CH / 2;

  // Scan chains are stitched by the flow.
  assign SCAN_OUT = 12'd0;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  logic       shift_mode;
  logic [3:0] clk_group;
  logic       clk_samp;
  logic       clk_spi;

  vd_clock_root u_clock_root (
    .clk        (CLK),
    .test_clk   (TEST_CLK),
    .samp_clk   (SAMP_CLK),
    .spi_sck    (SPI_SCK),
    .test_mode  (TEST_MODE),
    .scan_en    (SCAN_EN),
    .shift_mode (shift_mode),
    .clk_group  (clk_group),
    .clk_samp   (clk_samp),
    .clk_spi    (clk_spi)
  );

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic core_rst_n;
  logic dp_rst_n;
  logic samp_path_rd_rst_n;
  logic samp_path_wr_rst_n;
  logic spi_rst_n;
  logic spi_frame_rst_n;
  logic dp_reset;
  logic samp_reset;
  logic bist_dp_hold;
  logic dp_quiet;
  logic samp_quiet;

  vd_reset_control u_reset_control (
    .clk_core           (clk_group[2]),
    .clk_samp           (clk_samp),
    .rst_n_pad          (RST_N),
    .test_mode          (TEST_MODE),
    .spi_cs_n           (SPI_CS_N),
    .dp_reset           (dp_reset),
    .samp_reset         (samp_reset),
    .bist_hold          (bist_dp_hold),
    .core_rst_n         (core_rst_n),
    .dp_rst_n           (dp_rst_n),
    .samp_path_rd_rst_n (samp_path_rd_rst_n),
    .samp_path_wr_rst_n (samp_path_wr_rst_n),
    .spi_rst_n          (spi_rst_n),
    .spi_frame_rst_n    (spi_frame_rst_n),
    .dp_quiet           (dp_quiet),
    .samp_quiet         (samp_quiet)
  );

  // Outputs of a domain under soft reset reach registers that the reset
  // keeps only through these gates, which the quiet flag holds at the
  // reset values while the clear spreads.
  logic              samp_quiet_n;
  logic              dp_quiet_n;

  assign samp_quiet_n = ~samp_quiet;
  assign dp_quiet_n   = ~dp_quiet;

  // ------------------------------------------------------------------
  // Sample path
  // ------------------------------------------------------------------
  logic       capture_valid;
  logic [3:0] capture_i;
  logic [3:0] capture_q;
  logic       fifo_read;
  logic [7:0] fifo_data;
  logic       fifo_empty;
  logic       fifo_overflow;
  logic       sample_valid;
  logic [7:0] sample_data;
  logic       slice_valid [NUM_SLICE];
  logic [3:0] slice_i     [NUM_SLICE];
  logic [3:0] slice_q     [NUM_SLICE];

  vd_sample_capture u_sample_capture (
    .clk      (clk_samp),
    .rst_n    (samp_path_wr_rst_n),
    .samp_i   (SAMP_I),
    .samp_q   (SAMP_Q),
    .valid    (capture_valid),
    .sample_i (capture_i),
    .sample_q (capture_q)
  );

  vd_sample_fifo u_sample_fifo (
    .wr_clk   (clk_samp),
    .wr_rst_n (samp_path_wr_rst_n),
    .wr_valid (capture_valid),
    .wr_data  ({capture_i, capture_q}),
    .rd_clk   (clk_group[0]),
    .rd_rst_n (samp_path_rd_rst_n),
    .rd_en    (fifo_read),
    .rd_data  (fifo_data),
    .empty    (fifo_empty),
    .overflow (fifo_overflow)
  );

  vd_slot_frame u_slot_frame (
    .clk          (clk_group[0]),
    .rst_n        (samp_path_rd_rst_n),
    .fifo_empty   (fifo_empty),
    .fifo_data    (fifo_data),
    .fifo_read    (fifo_read),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  vd_sample_distribution #(
    .NUM_SLICE (NUM_SLICE)
  ) u_sample_distribution (
    .clk          (clk_group[0]),
    .rst_n        (samp_path_rd_rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .slice_valid  (slice_valid),
    .slice_i      (slice_i),
    .slice_q      (slice_q)
  );

  // ------------------------------------------------------------------
  // Settings and channel signals
  // ------------------------------------------------------------------
  logic [NUM_CH-1:0] ch_enable;
  logic [4:0]        lags [4];
  logic [3:0]        scale;
  logic [2:0]        prompt_tap;
  logic [4:0]        kp;
  logic [4:0]        ki;
  logic [NUM_CH-1:0] loop_en;
  logic [13:0]       epoch_chips;

  logic              cfg_we;
  logic [15:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic              cfg_re;
  logic [15:0]       cfg_raddr;
  logic [31:0]       cfg_rdata  [NUM_SLICE];

  logic [31:0]       carr_freq  [NUM_CH];
  logic [31:0]       loop_integ [NUM_CH];
  logic [31:0]       symbols    [NUM_CH];
  logic [5:0]        hist_count [NUM_CH];
  logic [1:0]        sym_slot   [NUM_CH];
  logic [4:0]        sym_len    [NUM_CH];
  logic [4:0]        sym_offset [NUM_CH];
  logic [NUM_CH-1:0] sym_full;
  logic [NUM_CH-1:0] sym_ovf;
  logic [NUM_CH-1:0] sym_fetch;
  logic [NUM_CH-1:0] sym_read;
  logic [NUM_CH-1:0] sym_ovf_clear;
  logic [NUM_CH-1:0] freq_wr;
  logic [31:0]       freq_wdata;

  logic [NUM_CH-1:0] hist_we;
  logic [7:0]        hist_waddr [NUM_CH];
  logic [31:0]       hist_wdata [NUM_CH];
  logic [NUM_CH-1:0] dump_done;
  logic [4:0]        dump_epoch [NUM_CH];
  logic [NUM_CH-1:0] epoch_pulse;
  logic [NUM_CH-1:0] sat_flag;
  logic [NUM_CH-1:0] sat_clear;

  // ------------------------------------------------------------------
  // Correlator slices
  // ------------------------------------------------------------------
  // Slice s serves channels 2s and 2s+1 on group clock s.
  for (genvar s = 0; s < NUM_SLICE; s++) begin : g_slice
    logic        slice_hist_we     [2];
    logic [7:0]  slice_hist_waddr  [2];
    logic [31:0] slice_hist_wdata  [2];
    logic        slice_dump_done   [2];
    logic [4:0]  slice_dump_epoch  [2];
    logic        slice_epoch_pulse [2];
    logic        slice_sat_flag    [2];
    logic        slice_sat_clear   [2];
    logic [31:0] slice_carr_freq   [2];

    vd_slice #(
      .SLICE (s)
    ) u_slice (
      .clk         (clk_group[s]),
      .rst_n       (dp_rst_n),
      .scan_en     (SCAN_EN),
      .ch_enable   (ch_enable[2*s +: 2]),
      .samp_valid  (slice_valid[s] & samp_quiet_n),
      .samp_i      (slice_i[s] & {4{samp_quiet_n}}),
      .samp_q      (slice_q[s] & {4{samp_quiet_n}}),
      .epoch_chips (epoch_chips),
      .carr_freq   (slice_carr_freq),
      .cfg_we      (cfg_we),
      .cfg_addr    (cfg_addr),
      .cfg_wdata   (cfg_wdata),
      .cfg_re      (cfg_re),
      .cfg_raddr   (cfg_raddr),
      .cfg_rdata   (cfg_rdata[s]),
      .hist_we     (slice_hist_we),
      .hist_waddr  (slice_hist_waddr),
      .hist_wdata  (slice_hist_wdata),
      .dump_done   (slice_dump_done),
      .dump_epoch  (slice_dump_epoch),
      .epoch_pulse (slice_epoch_pulse),
      .sat_flag    (slice_sat_flag),
      .sat_clear   (slice_sat_clear)
    );

    for (genvar c = 0; c < 2; c++) begin : g_channel
      assign slice_carr_freq[c]   = carr_freq[2*s + c];
      assign slice_sat_clear[c]   = sat_clear[2*s + c];
      assign hist_we[2*s + c]     = slice_hist_we[c];
      assign hist_waddr[2*s + c]  = slice_hist_waddr[c];
      assign hist_wdata[2*s + c]  = slice_hist_wdata[c];
      assign dump_done[2*s + c]   = slice_dump_done[c];
      assign dump_epoch[2*s + c]  = slice_dump_epoch[c];
      assign epoch_pulse[2*s + c] = slice_epoch_pulse[c];
      assign sat_flag[2*s + c]    = slice_sat_flag[c];
    end
  end

  // ------------------------------------------------------------------
  // Product unit and frequency loop
  // ------------------------------------------------------------------
  logic [NUM_CH-1:0] hrd_req;
  logic [7:0]        hrd_addr   [NUM_CH];
  logic [NUM_CH-1:0] hrd_gnt;
  logic [31:0]       hrd_data   [NUM_CH];
  logic [NUM_CH-1:0] hrd_dvalid;

  logic              pb_req;
  logic              pb_we;
  logic [7:0]        pb_addr;
  logic [47:0]       pb_wdata;
  logic              pb_gnt;
  logic [47:0]       pb_rdata;
  logic              pb_dvalid;
  logic              bank_active;
  logic              swap_req;
  logic              queue_overflow;
  logic              product_idle;

  vd_product_unit #(
    .NUM_CH (NUM_CH)
  ) u_product_unit (
    .clk_prod      (clk_group[3]),
    .clk_loop      (clk_group[3]),
    .rst_n         (dp_rst_n),
    .chip_rst_n    (core_rst_n),
    .quiet         (dp_quiet),
    .scan_en       (SCAN_EN),
    .dump_done     (dump_done),
    .dump_epoch    (dump_epoch),
    .dump_load     (epoch_pulse),
    .hrd_req       (hrd_req),
    .hrd_addr      (hrd_addr),
    .hrd_gnt       (hrd_gnt),
    .hrd_data      (hrd_data),
    .hrd_dvalid    (hrd_dvalid),
    .pb_req        (pb_req),
    .pb_we         (pb_we),
    .pb_addr       (pb_addr),
    .pb_wdata      (pb_wdata),
    .pb_gnt        (pb_gnt),
    .pb_rdata      (pb_rdata),
    .pb_dvalid     (pb_dvalid),
    .bank_active   (bank_active),
    .swap_req      (swap_req),
    .ch_enable     (ch_enable),
    .lags          (lags),
    .scale         (scale),
    .prompt_tap    (prompt_tap),
    .sym_slot      (sym_slot),
    .sym_len       (sym_len),
    .sym_offset    (sym_offset),
    .kp            (kp),
    .ki            (ki),
    .loop_en       (loop_en),
    .freq_wr       (freq_wr),
    .freq_wdata    (freq_wdata),
    .carr_freq     (carr_freq),
    .loop_integ    (loop_integ),
    .symbols       (symbols),
    .sym_full      (sym_full),
    .sym_ovf       (sym_ovf),
    .hist_count    (hist_count),
    .sym_fetch     (sym_fetch),
    .sym_read      (sym_read),
    .sym_ovf_clear (sym_ovf_clear),
    .queue_ovf     (queue_overflow),
    .idle          (product_idle)
  );

  // ------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------
  logic              bist_start;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_finished;
  logic [NUM_CH+1:0] bist_fail;
  logic [NUM_CH+1:0] sram_fail;
  logic              bist_en;
  logic              bist_men;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic              bist_data;
  logic              bist_clear;

  vd_memory_bist #(
    .NUM_CH (NUM_CH)
  ) u_memory_bist (
    .clk        (clk_group[3]),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .dump_idle  (~|hist_we | dp_quiet),
    .prod_idle  (product_idle | dp_quiet),
    .sram_fail  (sram_fail),
    .busy       (bist_busy),
    .done       (bist_done),
    .done_pulse (bist_finished),
    .fail       (bist_fail),
    .dp_hold    (bist_dp_hold),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear)
  );

  // ------------------------------------------------------------------
  // History SRAMs
  // ------------------------------------------------------------------
  // Each history SRAM runs on the group clock of its slice.
  logic [NUM_CH-1:0] host_hist_req;
  logic [7:0]        host_hist_addr;
  logic [NUM_CH-1:0] host_hist_gnt;
  logic [31:0]       host_hist_data [NUM_CH];
  logic [NUM_CH-1:0] host_hist_dvalid;

  for (genvar c = 0; c < NUM_CH; c++) begin : g_history
    vd_hist_port u_hist_port (
      .clk         (clk_group[c / 2]),
      .rst_n       (core_rst_n),
      .shift_mode  (shift_mode),
      .hist_we     (hist_we[c] & dp_quiet_n),
      .hist_waddr  (hist_waddr[c]),
      .hist_wdata  (hist_wdata[c]),
      .hrd_req     (hrd_req[c] & dp_quiet_n),
      .hrd_addr    (hrd_addr[c]),
      .hrd_gnt     (hrd_gnt[c]),
      .hrd_data    (hrd_data[c]),
      .hrd_dvalid  (hrd_dvalid[c]),
      .host_req    (host_hist_req[c]),
      .host_addr   (host_hist_addr),
      .host_gnt    (host_hist_gnt[c]),
      .host_data   (host_hist_data[c]),
      .host_dvalid (host_hist_dvalid[c]),
      .bist_en     (bist_en),
      .bist_men    (bist_men),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_clear  (bist_clear),
      .bist_fail   (sram_fail[c])
    );
  end

  // ------------------------------------------------------------------
  // Product banks
  // ------------------------------------------------------------------
  logic        host_bank_req;
  logic [7:0]  host_bank_addr;
  logic        host_bank_gnt;
  logic [47:0] host_bank_data;
  logic        host_bank_dvalid;

  vd_bank_port u_bank_port (
    .clk         (clk_group[1]),
    .rst_n       (core_rst_n),
    .shift_mode  (shift_mode),
    .bank_active (bank_active & dp_quiet_n),
    .pb_req      (pb_req & dp_quiet_n),
    .pb_we       (pb_we & dp_quiet_n),
    .pb_addr     (pb_addr & {8{dp_quiet_n}}),
    .pb_wdata    (pb_wdata),
    .pb_gnt      (pb_gnt),
    .pb_rdata    (pb_rdata),
    .pb_dvalid   (pb_dvalid),
    .host_req    (host_bank_req),
    .host_addr   (host_bank_addr),
    .host_gnt    (host_bank_gnt),
    .host_data   (host_bank_data),
    .host_dvalid (host_bank_dvalid),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (sram_fail[NUM_CH +: 2])
  );

  // ------------------------------------------------------------------
  // Host interface
  // ------------------------------------------------------------------
  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_commit;
  logic        bus_done;
  logic [31:0] bus_rdata;

  vd_spi_slave u_spi_slave (
    .spi_clk     (clk_spi),
    .spi_rst_n   (spi_rst_n),
    .frame_rst_n (spi_frame_rst_n),
    .spi_mosi    (SPI_MOSI),
    .spi_miso    (SPI_MISO),
    .clk         (clk_group[3]),
    .rst_n       (core_rst_n),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_commit  (bus_commit),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata)
  );

  logic [2:0]  tpulse_channel;
  logic [7:0]  tpulse_every;
  logic [15:0] tpulse_width;
  logic        tpulse_restart;

  vd_register_block #(
    .NUM_CH (NUM_CH)
  ) u_register_block (
    .clk            (clk_group[3]),
    .rst_n          (core_rst_n),
    .dp_rst_n       (dp_rst_n),
    .dp_quiet       (dp_quiet),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_commit     (bus_commit),
    .bus_done       (bus_done),
    .bus_rdata      (bus_rdata),
    .dp_reset       (dp_reset),
    .samp_reset     (samp_reset),
    .ch_enable      (ch_enable),
    .lags           (lags),
    .scale          (scale),
    .prompt_tap     (prompt_tap),
    .kp             (kp),
    .ki             (ki),
    .loop_en        (loop_en),
    .epoch_chips    (epoch_chips),
    .swap_req       (swap_req),
    .bank_active    (bank_active & dp_quiet_n),
    .tpulse_channel (tpulse_channel),
    .tpulse_every   (tpulse_every),
    .tpulse_width   (tpulse_width),
    .tpulse_restart (tpulse_restart),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_finished  (bist_finished),
    .bist_fail      (bist_fail),
    .fifo_overflow  (fifo_overflow & samp_quiet_n),
    .queue_overflow (queue_overflow),
    .sym_full       (sym_full & {NUM_CH{dp_quiet_n}}),
    .sym_ovf        (sym_ovf & {NUM_CH{dp_quiet_n}}),
    .sat_flag       (sat_flag & {NUM_CH{dp_quiet_n}}),
    .sat_clear      (sat_clear),
    .sym_ovf_clear  (sym_ovf_clear),
    .irq            (IRQ),
    .freq_wr        (freq_wr),
    .freq_wdata     (freq_wdata),
    .carr_freq      (carr_freq),
    .loop_integ     (loop_integ),
    .symbols        (symbols),
    .hist_count     (hist_count),
    .sym_fetch      (sym_fetch),
    .sym_read       (sym_read),
    .sym_slot       (sym_slot),
    .sym_len        (sym_len),
    .sym_offset     (sym_offset),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_re         (cfg_re),
    .cfg_raddr      (cfg_raddr),
    .cfg_rdata      (cfg_rdata),
    .hist_req       (host_hist_req),
    .hist_addr      (host_hist_addr),
    .hist_gnt       (host_hist_gnt),
    .hist_rdata     (host_hist_data),
    .hist_rvalid    (host_hist_dvalid),
    .bank_req       (host_bank_req),
    .bank_addr      (host_bank_addr),
    .bank_gnt       (host_bank_gnt),
    .bank_rdata     (host_bank_data),
    .bank_rvalid    (host_bank_dvalid)
  );

  // ------------------------------------------------------------------
  // Time pulse
  // ------------------------------------------------------------------
  vd_time_pulse #(
    .NUM_CH (NUM_CH)
  ) u_time_pulse (
    .clk         (clk_group[3]),
    .rst_n       (core_rst_n),
    .epoch_pulse (epoch_pulse & {NUM_CH{dp_quiet_n}}),
    .ch_enable   (ch_enable),
    .restart     (tpulse_restart),
    .ref_channel (tpulse_channel),
    .every       (tpulse_every),
    .width       (tpulse_width),
    .tpulse      (TPULSE)
  );

endmodule
