// ------------------------------------------------------------------
// veneer_tb.sv   Veneer-Demod top-level self-checking testbench
// ------------------------------------------------------------------
`timescale 1ns/1ps

module veneer_tb;
  import bench_model_pkg::*;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic        CLK       = 1'b0;
  logic        RST_N     = 1'b1;
  logic        SAMP_CLK  = 1'b0;
  logic [3:0]  SAMP_I    = 4'd0;
  logic [3:0]  SAMP_Q    = 4'd0;
  logic        SPI_SCK   = 1'b0;
  // Low until the first reset, so that the frame reset (RST_N and not
  // SPI_CS_N) falls once. RTL flops act on that edge only, and from a
  // random start would keep their power-up frame state otherwise.
  logic        SPI_CS_N  = 1'b0;
  logic        SPI_MOSI  = 1'b0;
  wire         SPI_MISO;
  wire         IRQ;
  wire         TPULSE;
  logic        TEST_CLK  = 1'b0;
  logic        SCAN_EN   = 1'b0;
  logic        TEST_MODE = 1'b0;
  logic [11:0] SCAN_IN   = 12'd0;
  wire  [11:0] SCAN_OUT;

`ifdef VENEER_CHIP
  veneer_chip dut (.*);
`else
  veneer_core dut (.*);
`endif

  // ----------------------------------------------------------------
  // Timing figures of the specification
  // ----------------------------------------------------------------
  localparam real SAMP_NS         = 16.29;
  localparam real SPI_NS          = 50.0;
  localparam real TEST_NS         = 10.0;
  localparam real SAMPLE_HOLD_NS  = 4.0;     // inside the 1.0 to 7.3 ns input window
  localparam real RESET_MIN_NS    = 50.0;
  localparam real RESET_TO_SPI_NS = 50.0;
  localparam real CS_SETUP_NS     = 30.0;
  localparam real MOSI_DELAY_NS   = 10.0;
  localparam real CS_IDLE_NS      = 50.0;
  // The interface allows SPI_CS_N to rise 0 ns after the last edge. In
  // a zero-delay simulation that is a race with the edge itself, so
  // the earliest rise used here is 0.5 ns after it.
  localparam real CS_HOLD_MIN_NS  = 0.5;
  localparam real CS_HOLD_MAX_NS  = 20.0;
  localparam int  SETTLE_CYCLES   = 2000;
  localparam int  FLUSH_EDGES     = 8;
  // One chain load is four TEST_CLK edges per flop of the longest chain
  // (893 on run core-r), rounded up to 900 flops. The shift run loads
  // the chains once and then measures power over a second load.
  localparam int  LOAD_EDGES      = 4 * 900;
  localparam int  SHIFT_EDGES     = 2 * LOAD_EDGES;
  // TPULSE spans the whole shift, whose group 3 clock takes every fourth
  // edge, with 300 core cycles to spare.
  localparam int  TPULSE_WIDTH    = SHIFT_EDGES / 4 + 300;

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------
  string test_name   = "workload";
  real   clk_period  = 7.3;
  real   samp_period = SAMP_NS;
  real   samp_ppm    = 0.0;
  real   samp_phase  = 0.0;
  real   watchdog_us = 20000.0;
  int    seed        = 1;
  int    num_ch      = 8;
  bit    sram_faults = 0;

  initial begin : settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.3;
    if (!$value$plusargs("samp_ppm=%f", samp_ppm)) samp_ppm = 0.0;
    if (!$value$plusargs("samp_phase_ns=%f", samp_phase)) samp_phase = 0.0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 20000.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    sram_faults = $test$plusargs("sram_faults");
    samp_period = SAMP_NS / (1.0 + samp_ppm * 1.0e-6);
  end

  // ----------------------------------------------------------------
  // Result reporting
  // ----------------------------------------------------------------
  int    errors = 0;
  string step   = "start";

  task automatic error(string text);
    errors++;
    if (errors <= 60) $display("ERROR %0.3f ns [%s] %s", $realtime, step, text);
  endtask

  task automatic check_value(string what, logic [31:0] seen, logic [31:0] expected,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    if ((seen & mask) !== (expected & mask))
      error($sformatf("%s: expected %08h, seen %08h (mask %08h)", what, expected & mask,
                      seen & mask, mask));
  endtask

  task automatic check_true(string what, bit condition);
    if (!condition) error(what);
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Design assertions judge state that reset sets up, so they are
  // held off from a random start until RST_N first falls
  initial begin : assertions_after_reset
    $assertoff;
    @(negedge RST_N);
    $asserton;
  end

  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: test %s still in step '%s' after %0.0f us", test_name, step,
             watchdog_us);
    $finish;
  end

  // ----------------------------------------------------------------
  // Core and test clocks
  // ----------------------------------------------------------------
  // CLK is held low while SCAN_EN changes
  bit clk_hold = 0;

  initial begin : core_clock
    #0;
    forever #(clk_period / 2.0) CLK = clk_hold ? 1'b0 : ~CLK;
  end

  bit test_clock_on = 0;

  always begin : test_clock
    wait (test_clock_on);
    #(TEST_NS / 2.0) TEST_CLK = 1'b1;
    #(TEST_NS / 2.0) TEST_CLK = 1'b0;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge CLK);
  endtask

  // ----------------------------------------------------------------
  // Sample clock
  // ----------------------------------------------------------------
  // samp_edges_left is the number of rising edges still to make; -1
  // runs the clock freely. The clock stops low.
  int      samp_edges_left = -1;
  bit      samp_running    = 0;

  initial begin : sample_clock
    forever begin
      wait (samp_edges_left != 0);
      samp_running = 1;
      #(samp_period / 2.0);
      SAMP_CLK = 1'b1;
      if (samp_edges_left > 0) samp_edges_left--;
      #(samp_period / 2.0);
      SAMP_CLK = 1'b0;
      if (samp_edges_left == 0) samp_running = 0;
    end
  end

  task automatic stream_free();
    samp_edges_left = -1;
    wait (samp_running);
  endtask

  task automatic stream_run(int edges);
    if (edges <= 0) return;
    samp_edges_left = edges;
    wait (samp_running);
    wait (!samp_running);
  endtask

  task automatic stream_stop();
    if (!samp_running) return;
    samp_edges_left = 1;
    wait (!samp_running);
  endtask

  // ----------------------------------------------------------------
  // Sample source
  // ----------------------------------------------------------------
  localparam int SOURCE_ZERO     = 0;
  localparam int SOURCE_CASE     = 1;
  localparam int SOURCE_SIGNAL   = 2;
  localparam int SOURCE_RANDOM   = 3;

  int          source       = SOURCE_ZERO;
  logic [7:0]  case_samples [65536];
  int          case_count   = 0;
  int          case_index   = 0;
  satellite    sats [MAX_CH];
  noise_source noise;
  real         noise_sigma  = 1.0;
  longint      drive_index  = 0;
  longint      pin_index    = 0;

  function automatic logic [7:0] next_sample();
    real        re;
    real        im;
    logic [7:0] value;
    value = 8'h00;
    case (source)
      SOURCE_CASE: begin
        if (case_index >= 0 && case_index < case_count) value = case_samples[case_index];
        case_index++;
      end
      SOURCE_SIGNAL: begin
        re = noise.gaussian() * noise_sigma;
        im = noise.gaussian() * noise_sigma;
        for (int c = 0; c < MAX_CH; c++)
          if (sats[c] != null) sats[c].add(drive_index, re, im);
        value = {quantise(re), quantise(im)};
      end
      SOURCE_RANDOM: value = 8'(noise.next() % 255 + 1);
      default: value = 8'h00;
    endcase
    drive_index++;
    return value;
  endfunction

  // The sample on the pins at a rising edge is captured there and
  // enters the FIFO at the next rising edge, so the model takes each
  // sample one edge after its capture. While the clock is stopped the
  // last captured sample waits in the capture register.
  bit         feed_model   = 0;
  bit         held_valid   = 0;
  logic [7:0] held_sample  = 8'h00;
  longint     held_index   = 0;
  longint     samples_fed  = 0;
  int         stop_channel = -1;
  int         stop_position = -1;
  realtime    last_edge    = 0;
  event       sample_event;
  bit         capture_log_on = 0;
  logic [7:0] capture_log [$];

  always @(posedge SAMP_CLK) begin : sample_port
    if (held_valid && feed_model) begin
      ref_model.push(held_sample);
      samples_fed++;
      if (stop_channel >= 0 && ref_model.position(stop_channel) == stop_position) begin
        samp_edges_left = 0;
        stop_channel = -1;
      end
    end
    held_sample = {SAMP_I, SAMP_Q};
    if (capture_log_on) capture_log.push_back(held_sample);
    held_index  = pin_index;
    held_valid  = 1;
    last_edge   = $realtime;
    -> sample_event;
    #(SAMPLE_HOLD_NS);
    pin_index = drive_index;
    {SAMP_I, SAMP_Q} = next_sample();
  end

  // ----------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------
  veneer_ref ref_model;
  bit        hooks = 0;

  initial begin : model_start
    ref_model = new(8);
    noise = new(32'h9E37_79B9);
    for (int c = 0; c < MAX_CH; c++) sats[c] = null;
  end

  // ----------------------------------------------------------------
  // SPI master, mode 0
  // ----------------------------------------------------------------
  // The host samples MISO at each rising edge; the slave launches the
  // next bit on that same edge, so MISO is read just before the edge.
  // With hooks on, the model takes each access at the SPI_SCK edge
  // that requests it: reads at the end of the address (word 0) or on
  // edge 7 of the previous word, writes on the last edge of the word.
  // A read word's side effect is applied only once its first bit has
  // been shifted out.
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  logic [31:0] spi_data   [1024];
  logic [31:0] spi_expect [1024];
  bit          spi_known  [1024];
  real         cs_hold_ns = 10.0;
  real         cs_idle_ns = CS_IDLE_NS;
  realtime     spi_request_time = 0;
  event        spi_request_event;
  int          spi_frames = 0;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                           input int words, input int stop_bits = -1);
    int   total;
    int   data_bit;
    int   word;
    bit   is_read;
    bit   is_write;
    logic miso;

    is_read  = (command == CMD_READ);
    is_write = (command == CMD_WRITE);
    total = 24 + (is_read ? 8 : 0) + 32 * words;
    if (stop_bits > 0) total = stop_bits;
    for (int j = 0; j < words && j < 1024; j++) begin
      spi_known[j] = 0;
      if (is_read) spi_data[j] = 32'd0;
    end
    spi_frames++;

    SPI_SCK  = 1'b0;
    SPI_CS_N = 1'b0;
    SPI_MOSI = frame_bit(command, address, !is_read, 0);
    #(CS_SETUP_NS);
    for (int b = 0; b < total; b++) begin
      miso = SPI_MISO;
      if (is_read && b >= 32) begin
        data_bit = b - 32;
        spi_data[data_bit / 32][31 - data_bit % 32] = miso;
      end
      if (miso !== 1'b0 && ((!is_read && !is_write) || (b >= 24 && b < 32 && is_read)))
        error($sformatf("SPI_MISO %b at edge %0d of a frame with command %02h", miso, b + 1, command));
      if (miso !== 1'b0 && miso !== 1'b1) error($sformatf("SPI_MISO is %b in a read of %04h", miso, address));
      SPI_SCK = 1'b1;

      // model hooks at the requesting edges
      if (is_read && (b == 23 || (b >= 39 && (b - 39) % 32 == 0))) begin
        word = (b == 23) ? 0 : (b - 39) / 32 + 1;
        spi_request_time = $realtime;
        -> spi_request_event;
        if (hooks && word < words) spi_expect[word] = ref_model.read(address + 16'(word), spi_known[word]);
      end
      if (is_read && b >= 32 && (b - 32) % 32 == 0 && hooks) ref_model.read_effect(address + 16'((b - 32) / 32));
      if (is_write && b >= 55 && (b - 55) % 32 == 0) begin
        word = (b - 55) / 32;
        spi_request_time = $realtime;
        -> spi_request_event;
        if (hooks) ref_model.write(address + 16'(word), spi_data[word]);
      end

      if (b == total - 1) begin
        #(cs_hold_ns);
        SPI_CS_N = 1'b1;
        #(SPI_NS / 2.0 - cs_hold_ns);
        SPI_SCK = 1'b0;
      end else begin
        #(MOSI_DELAY_NS);
        SPI_MOSI = frame_bit(command, address, !is_read, b + 1);
        #(SPI_NS / 2.0 - MOSI_DELAY_NS);
        SPI_SCK = 1'b0;
        #(SPI_NS / 2.0);
      end
    end
    SPI_MOSI = 1'b0;
    #(cs_idle_ns);
  endtask

  function automatic logic frame_bit(logic [7:0] command, logic [15:0] address, bit with_data, int b);
    int data_bit;
    if (b < 8) return command[7 - b];
    if (b < 24) return address[23 - b];
    if (!with_data) return 1'b0;
    data_bit = b - 24;
    return spi_data[data_bit / 32][31 - data_bit % 32];
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    spi_data[0] = data;
    spi_frame(CMD_WRITE, address, 1);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    spi_frame(CMD_READ, address, 1);
    data = spi_data[0];
  endtask

  // Read a burst and compare every word the model predicts.
  task automatic read_check(logic [15:0] address, int words, string what);
    spi_frame(CMD_READ, address, words);
    for (int j = 0; j < words; j++)
      if (spi_known[j])
        check_value($sformatf("%s, address %04h", what, address + 16'(j)), spi_data[j], spi_expect[j]);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] seen;
    reg_read(address, seen);
    check_value($sformatf("%s, address %04h", what, address), seen, expected, mask);
  endtask

  // ----------------------------------------------------------------
  // Port monitors
  // ----------------------------------------------------------------
  realtime tpulse_rise [$];

  always @(posedge TPULSE) tpulse_rise.push_back($realtime);

  // Edges of the group 3 clock, which runs the time pulse: every CLK
  // edge outside shift, and TEST_CLK edges 3, 7, 11 ... of a shift.
  int group3_edges      = 0;
  int shift_edge        = 0;
  int tpulse_rise_edges = 0;
  int tpulse_fall_edges = 0;

  always @(posedge CLK) if (!(TEST_MODE && SCAN_EN)) group3_edges++;

  always @(posedge TEST_CLK) begin
    if (TEST_MODE && SCAN_EN) begin
      if (shift_edge % 4 == 3) group3_edges++;
      shift_edge++;
    end
  end

  always @(posedge SCAN_EN) shift_edge = 0;

  always @(posedge TPULSE) tpulse_rise_edges = group3_edges;

  always @(negedge TPULSE) tpulse_fall_edges = group3_edges;

  task automatic wait_tpulse(logic level, int cycles);
    for (int k = 0; k < cycles && TPULSE !== level; k++) @(posedge CLK);
  endtask

  // Reference channel's view at each rise, while tpulse_reference is set
  int tpulse_reference = -1;
  int rise_dumps       [$];
  int rise_position    [$];
  int rise_width       [$];

  always @(posedge TPULSE) begin
    if (tpulse_reference >= 0) begin
      rise_dumps.push_back(ref_model.records[tpulse_reference].dumps);
      rise_position.push_back(ref_model.position(tpulse_reference));
    end
  end

  always @(negedge TPULSE)
    if (tpulse_reference >= 0) rise_width.push_back(group3_edges - tpulse_rise_edges);

  task automatic check_irq(string what);
    logic [31:0] status;
    bit          expected;
    status = ref_model.status_word();
    expected = |(status & ref_model.irq_mask);
    if (IRQ !== expected) error($sformatf("%s: IRQ is %b, expected %b (STATUS %08h, IRQ_MASK %08h)",
                                          what, IRQ, expected, status, ref_model.irq_mask));
  endtask

  // ----------------------------------------------------------------
  // Reset and channel count
  // ----------------------------------------------------------------
  // NUM_CH is a parameter of the design (6 to 8); the bench reads it
  // from ID and sizes every check from it.
  task automatic discover_channels();
    logic [31:0] id;
    bit          saved;
    saved = hooks;
    hooks = 0;
    reg_read(REG_ID, id);
    hooks = saved;
    check_value("ID", id, ID_BASE, 32'hFFFF_FF00);
    if (id[7:0] >= 6 && id[7:0] <= 8) num_ch = int'(id[7:0]);
    else error($sformatf("ID gives %0d channels, outside 6 to 8", id[7:0]));
    ref_model.num_ch = num_ch;
  endtask

  function automatic logic [7:0] channel_mask();
    return 8'((1 << num_ch) - 1);
  endfunction

  task automatic chip_reset(real low_ns = 200.0);
    SPI_CS_N = 1'b1;
    SPI_SCK  = 1'b0;
    RST_N = 1'b0;
    if (hooks) ref_model.chip_reset();
    #(low_ns);
    RST_N = 1'b1;
  endtask

  // ----------------------------------------------------------------
  // Channel plan
  // ----------------------------------------------------------------
  logic [31:0] plan_cfg       [MAX_CH];
  logic [31:0] plan_inits     [MAX_CH][4];
  logic [31:0] plan_freq      [MAX_CH];
  logic [31:0] plan_step      [MAX_CH];
  logic [31:0] plan_doppler   [MAX_CH];
  int          plan_delay     [MAX_CH];
  real         plan_amplitude [MAX_CH];
  int          plan_period    [MAX_CH];
  logic [31:0] plan_secondary [MAX_CH];
  int          plan_symbols   [MAX_CH];
  logic [31:0] plan_phase     [MAX_CH];

  function automatic logic [31:0] cfg_word(int replica, int spacing, int sym_slot, int sym_len,
                                           int sym_offset);
    return 32'(replica) | (32'(spacing - 1) << 4) | (32'(sym_slot) << 8)
         | (32'(sym_len & 31) << 12) | (32'(sym_offset) << 20);
  endfunction

  // Doppler word of roughly hz at 61.38 Msps
  function automatic logic [31:0] hertz(real hz);
    return 32'($rtoi(hz * 4294967296.0 / 61.38e6));
  endfunction

  // Data channels: E5a-I on even channels (lag slot 3, lag 20), E5b-I
  // on odd ones (lag slot 1, lag 4), the symbol offset equal to the
  // secondary code period so that symbols start with a full product.
  function automatic void plan_tracking(int first_seed);
    noise_source pick;
    int          spacing;
    pick = new(32'(first_seed) * 32'h0101_0101 + 32'h55);
    for (int c = 0; c < MAX_CH; c++) begin
      spacing = (c % 4) + 1;
      if (c % 2 == 0) begin
        plan_cfg[c] = cfg_word(REPLICA_E5AI, spacing, 3, 20, 20);
        plan_period[c] = 20;
        plan_secondary[c] = E5AI_SECONDARY;
      end else begin
        plan_cfg[c] = cfg_word(REPLICA_E5BI, spacing, 1, 4, 4);
        plan_period[c] = 4;
        plan_secondary[c] = E5BI_SECONDARY;
      end
      for (int k = 0; k < 4; k++)
        plan_inits[c][k] = {4'd0, 14'(pick.range(1, 16383)), 14'(pick.range(1, 16383))};
      plan_doppler[c]   = hertz(-3500.0 + 1000.0 * c);
      plan_freq[c]      = plan_doppler[c];
      plan_step[c]      = NOMINAL_CODE_STEP;
      plan_delay[c]     = 4 * spacing;
      plan_amplitude[c] = 1.5;
      plan_symbols[c]   = 48;
      plan_phase[c]     = pick.next();
    end
  endfunction

  task automatic configure_globals(int epoch_chips, logic [31:0] lags, logic [31:0] prod_cfg,
                                   logic [31:0] loop_cfg, logic [31:0] tpulse,
                                   logic [31:0] irq_mask);
    spi_data[0] = irq_mask;
    spi_data[1] = lags;
    spi_data[2] = prod_cfg;
    spi_data[3] = 32'd0;
    spi_data[4] = loop_cfg;
    spi_data[5] = 32'(epoch_chips);
    spi_data[6] = tpulse;
    spi_frame(CMD_WRITE, REG_IRQ_MASK, 7);
  endtask

  task automatic configure_channel(int c, bit with_word = 1);
    spi_data[0] = plan_freq[c];
    spi_data[1] = plan_step[c];
    spi_data[2] = 32'd0;
    spi_data[3] = plan_cfg[c];
    for (int k = 0; k < 4; k++) spi_data[4 + k] = plan_inits[c][k];
    if (with_word) begin
      spi_frame(CMD_WRITE, channel_address(c, CH_CARR_FREQ), 8);
    end else begin
      for (int k = 0; k < 7; k++) spi_data[k] = spi_data[k + 1];
      spi_frame(CMD_WRITE, channel_address(c, CH_CODE_STEP), 7);
    end
  endtask

  // A datapath reset clears the channel registers but CARR_FREQ, so
  // the channels are set up again, disabled, before the new run.
  task automatic restart_after_datapath_reset(logic [7:0] mask, int epoch_chips);
    reg_write(REG_CH_ENABLE, 32'h0);
    for (int c = 0; c < num_ch; c++) if (mask[c]) configure_channel(c, 0);
    align_enable(mask, epoch_chips);
  endtask

  // Satellites start so that each channel's prompt tap lines up with
  // its own satellite; the first channel sample is held_index.
  function automatic void start_satellites(logic [7:0] mask, int epoch_chips);
    noise_source pick;
    satellite    sat;
    pick = new(32'h0BAD_5EED + 32'(seed));
    for (int c = 0; c < MAX_CH; c++) begin
      sats[c] = null;
      if (!mask[c]) continue;
      sat = new(int'(plan_cfg[c][2:0]), plan_inits[c], plan_step[c], epoch_chips, plan_doppler[c],
                plan_phase[c], plan_amplitude[c], int'(held_index) + plan_delay[c], plan_period[c],
                plan_secondary[c]);
      for (int s = 0; s < plan_symbols[c]; s++) sat.data.push_back(pick.next() & 1);
      sats[c] = sat;
    end
  endfunction

  // Stop the stream, enable the channels, and restart it, so the
  // first sample every enabled channel takes is the held one.
  task automatic align_enable(logic [7:0] mask, int epoch_chips, logic [7:0] sat_mask = 8'hFF);
    mask &= channel_mask();
    stream_stop();
    core_cycles(60);
    reg_write(REG_CH_ENABLE, {24'd0, mask});
    core_cycles(20);
    start_satellites(mask & sat_mask, epoch_chips);
    #(samp_phase);
    stream_free();
  endtask

  // Normal start: reset, configuration, sample path on, channels on.
  task automatic bring_up(logic [7:0] mask, int epoch_chips, logic [31:0] lags,
                          logic [31:0] prod_cfg, logic [31:0] loop_cfg, logic [31:0] irq_mask,
                          bit enable = 1, bit reset = 1);
    logic [31:0] id;
    step = "bring-up";
    hooks = 1;
    feed_model = 1;
    source = SOURCE_SIGNAL;
    if (reset) chip_reset();
    #(RESET_TO_SPI_NS);
    discover_channels();
    mask &= channel_mask();
    reg_write(REG_CTRL, 32'h2);
    configure_globals(epoch_chips, lags, prod_cfg, loop_cfg, 32'h0002_0100, irq_mask);
    for (int c = 0; c < num_ch; c++) if (mask[c]) configure_channel(c);
    stream_free();
    reg_write(REG_CTRL, 32'h0);
    wait_samples(40);
    if (enable) align_enable(mask, epoch_chips);
  endtask

  // ----------------------------------------------------------------
  // Stream position helpers, in the model's view
  // ----------------------------------------------------------------
  task automatic wait_samples(int count);
    repeat (count) @(sample_event);
  endtask

  task automatic wait_position(int c, int position);
    int guard;
    guard = 0;
    do begin
      @(sample_event);
      guard++;
      if (guard > 1_000_000) begin
        error($sformatf("channel %0d never reached position %0d", c, position));
        return;
      end
    end while (ref_model.position(c) != position);
  endtask

  // dumps since the channel's enable
  task automatic wait_dumps(int c, int count);
    while (ref_model.records[c].dumps < count) @(sample_event);
  endtask

  // Stop the stream right after the sample that brings channel c to
  // position within its epoch, then let every pass finish.
  task automatic pause_at(int c, int position, int settle = SETTLE_CYCLES);
    stop_position = position;
    stop_channel = c;
    wait (!samp_running);
    core_cycles(settle);
  endtask

  function automatic int epoch_samples(int epoch_chips, logic [31:0] step);
    logic [32:0] phase;
    int          chips;
    int          samples;
    phase = 0;
    chips = 0;
    samples = 0;
    while (chips < epoch_chips && samples < 1_000_000) begin
      phase = {1'b0, phase[31:0]} + {1'b0, step};
      samples++;
      if (phase[32]) chips++;
    end
    return samples;
  endfunction

  // Position at which to start a frame whose request edge is bits
  // SPI periods away, so that it lands at position land.
  function automatic int start_for(int land, int bits, int length);
    int ahead;
    ahead = $rtoi((real'(bits) * SPI_NS + CS_SETUP_NS) / samp_period) + 1;
    return ((land - ahead) % length + length) % length;
  endfunction

  // Cycles from the last SPI_SCK edge of a write to the cycle in which
  // its request reaches the datapath: two synchronizer flops, the
  // request register, the access register and the register that carries
  // the write out of the access cycle.
  localparam int REQUEST_EDGES = 5;

  // Write a register so that its request lands in cycle T+cycle of the
  // dump after the next TPULSE rise, with TPULSE on channel 0 every
  // epoch, and return the cycle reached, measured from the rise that
  // starts T+3 of that dump. The SPI_SCK edge is placed mid-cycle, clear
  // of any CLK edge. The aim uses the mean epoch, but a 64-chip epoch of
  // channel 0 takes 856 or 858 cycles, so an aim at T+n+1 lands in T+n
  // or T+n+2 and callers try again until the cycle they need is hit.
  task automatic write_in_dump(logic [15:0] address, logic [31:0] data, int cycle, int length,
                               output int landed);
    int      rises;
    int      epoch_cycles;
    realtime request_time;

    rises = tpulse_rise.size();
    wait (tpulse_rise.size() > rises);
    epoch_cycles = $rtoi(real'(length) * samp_period / clk_period + 0.5);
    request_time = tpulse_rise[rises]
                 + (real'(epoch_cycles + cycle - 3 - REQUEST_EDGES) + 0.5) * clk_period;
    #(request_time - (CS_SETUP_NS + 55.0 * SPI_NS) - $realtime);
    reg_write(address, data);

    for (int k = 0; k < 2 * epoch_cycles && tpulse_rise.size() <= rises + 1; k++) @(posedge CLK);
    if (tpulse_rise.size() <= rises + 1) begin
      error("no TPULSE rise after a timed write");
      landed = -1;
      return;
    end
    landed = $rtoi($floor((request_time - tpulse_rise[rises + 1]) / clk_period)) + REQUEST_EDGES + 3;
  endtask

  // ----------------------------------------------------------------
  // Checks common to the runs (stream paused)
  // ----------------------------------------------------------------
  task automatic check_channel_state(int c, string what);
    read_check(channel_address(c, CH_CARR_FREQ), 4, $sformatf("%s channel %0d registers", what, c));
    read_check(channel_address(c, CH_STATUS), 3, $sformatf("%s channel %0d status", what, c));
  endtask

  task automatic check_last_dump(int c, string what);
    int slot;
    slot = (ref_model.records[c].hist_epoch + 31) % 32;
    read_check(HISTORY_BASE + 16'(32'h100 * c + slot * 8), 8,
               $sformatf("%s channel %0d last dump", what, c));
  endtask

  // Swap banks with the stream paused and read the frozen bank words
  // of the prompt tap (all lags) of each channel in mask.
  task automatic check_frozen_prompt(logic [7:0] mask, string what);
    int entry;
    reg_write(REG_BANK, 32'h2);
    read_check(REG_BANK, 1, $sformatf("%s BANK", what));
    for (int c = 0; c < num_ch; c++) begin
      if (!mask[c]) continue;
      entry = (c << 5) | (ref_model.prompt_tap << 2);
      read_check(BANK_BASE + 16'(2 * entry), 8, $sformatf("%s channel %0d frozen prompt", what, c));
    end
  endtask

  task automatic check_frozen_channel(int c, string what);
    read_check(BANK_BASE + 16'(64 * c), 64, $sformatf("%s channel %0d frozen bank", what, c));
  endtask

  task automatic check_status(string what);
    read_check(REG_STATUS, 1, $sformatf("%s STATUS", what));
    check_irq(what);
  endtask

  // ----------------------------------------------------------------
  // Case player for the committed model vectors
  // ----------------------------------------------------------------
  logic [111:0] case_ops [4096];
  int           case_delivered;
  realtime      case_segments [$];
  logic [31:0]  case_irq_mask;

  // Vectors may use more channels than the design has. Operations on
  // absent channels are skipped and their register bits are not
  // compared, since no channel's results depend on another's.
  function automatic int op_channel(logic [15:0] address);
    if (address >= CH_BASE && address < CH_BASE + 16'h100) return int'(address - CH_BASE) / CH_STRIDE;
    if (address >= HISTORY_BASE && address < HISTORY_BASE + 16'h800) return int'(address - HISTORY_BASE) >> 8;
    if (address >= BANK_BASE && address < BANK_BASE + 16'h200) return int'(address - BANK_BASE) >> 6;
    return -1;
  endfunction

  function automatic logic [31:0] present_bits(logic [15:0] address);
    case (address)
      REG_CH_ENABLE:            return {24'd0, channel_mask()};
      REG_STATUS, REG_IRQ_MASK: return ref_model.status_mask();
      REG_LOOP_CFG:             return {8'd0, channel_mask(), 16'hFFFF};
      default:                  return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic play_case(string name, bit set_tpulse = 0);
    int           op;
    int           kind;
    int           at;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    int           burst;
    bit           started;
    realtime      segment_start;
    logic [31:0]  last_status;
    bit           have_status;
    int           skipped;

    step = {"case ", name};
    hooks = 0;
    feed_model = 0;
    source = SOURCE_CASE;
    for (int k = 0; k < 65536; k++) case_samples[k] = 8'h00;
    for (int k = 0; k < 4096; k++) case_ops[k] = {4'hF, 108'd0};
    $readmemh({"tests/cases/", name, "/samples.hex"}, case_samples);
    $readmemh({"tests/cases/", name, "/ops.hex"}, case_ops);

    case_count = 0;
    for (op = 0; op < 4096; op++) begin
      if (case_ops[op][111:108] == 4'h0) begin
        case_count = int'(case_ops[op][107:80]);
        break;
      end
      if (case_ops[op][111:108] != 4'h1 && case_ops[op][111:108] != 4'h2) begin
        error($sformatf("case %s: operation %0d is not readable (file missing?)", name, op));
        return;
      end
    end
    if (op == 4096) begin
      error($sformatf("case %s: no end line", name));
      return;
    end

    chip_reset();
    stream_stop();
    #(RESET_TO_SPI_NS);
    discover_channels();
    case_delivered = 0;
    case_irq_mask = 0;
    started = 0;
    have_status = 0;
    skipped = 0;
    op = 0;
    while (case_ops[op][111:108] != 4'h0) begin
      kind = int'(case_ops[op][111:108]);
      at = int'(case_ops[op][107:80]);

      // advance the stream to the operation's sample count, then settle
      if (started && at > case_delivered) begin
        segment_start = $realtime;
        stream_run(at - case_delivered);
        case_segments.push_back(segment_start);
        case_segments.push_back($realtime);
        case_delivered = at;
        core_cycles(SETTLE_CYCLES);
      end

      // one frame for consecutive addresses of the same kind
      burst = 1;
      address = case_ops[op][79:64];
      while (burst < 256 && case_ops[op + burst][111:108] == case_ops[op][111:108]
             && int'(case_ops[op + burst][107:80]) == at
             && case_ops[op + burst][79:64] == address + 16'(burst)
             && op_channel(address + 16'(burst)) < num_ch)
        burst++;
      if (op_channel(address) >= num_ch) begin
        op++;
        skipped++;
      end else if (kind == 1) begin
        for (int j = 0; j < burst; j++) spi_data[j] = case_ops[op + j][63:32];
        spi_frame(CMD_WRITE, address, burst);
        for (int j = 0; j < burst; j++)
          if (address + 16'(j) == REG_IRQ_MASK) case_irq_mask = spi_data[j];
      end else begin
        spi_frame(CMD_READ, address, burst);
        for (int j = 0; j < burst; j++) begin
          data = case_ops[op + j][63:32];
          mask = case_ops[op + j][31:0] & present_bits(address + 16'(j));
          check_value($sformatf("case %s op %0d at sample %0d, address %04h", name, op + j, at,
                                address + 16'(j)), spi_data[j], data, mask);
          if (address + 16'(j) == REG_STATUS) begin
            last_status = spi_data[j] & present_bits(REG_STATUS);
            have_status = 1;
          end
        end
        if (have_status) begin
          if (IRQ !== |(last_status & case_irq_mask))
            error($sformatf("case %s: IRQ %b with STATUS %08h and IRQ_MASK %08h", name, IRQ,
                            last_status, case_irq_mask));
          have_status = 0;
        end
      end
      if (op_channel(address) < num_ch) op += burst;

      // After the first write (CTRL = 0) the sample path leaves reset:
      // flush its synchronizers with samples no channel takes, and
      // leave sample 0 captured for the first delivery.
      if (!started) begin
        if (set_tpulse) reg_write(REG_TPULSE, 32'h0002_0100);
        reg_write(REG_IRQ_MASK, 32'hFFFF_FF07);
        case_irq_mask = 32'hFFFF_FF07;
        case_index = -(FLUSH_EDGES - 1);
        stream_run(FLUSH_EDGES + 1);
        core_cycles(SETTLE_CYCLES);
        started = 1;
      end
    end

    at = int'(case_ops[op][107:80]);
    if (at > case_delivered) begin
      segment_start = $realtime;
      stream_run(at - case_delivered);
      case_segments.push_back(segment_start);
      case_segments.push_back($realtime);
      case_delivered = at;
    end
    core_cycles(SETTLE_CYCLES);
    $display("case %s: %0d samples, %0d operations, %0d SPI frames, %0d operations on absent channels skipped",
             name, case_count, op, spi_frames, skipped);
  endtask

  // ----------------------------------------------------------------
  // Throughput figure
  // ----------------------------------------------------------------
  // Every epoch of the reference channel ends with a TPULSE rise
  // (TPULSE every epoch of channel 0). Between the first and the last
  // rise inside one stretch of unbroken streaming, the core has
  // accounted for (rises - 1) whole epochs of samples. Each epoch's
  // sample count follows from EPOCH_CHIPS and CODE_STEP, and the dump
  // contents and history counts that the case reads back prove that
  // every one of those samples reached the accumulators. The figure is
  // the sum of those samples over the sum of those times.
  task automatic report_throughput(int samples_per_epoch, string name);
    real     samples;
    real     span;
    realtime first;
    realtime last;
    int      rises;
    samples = 0.0;
    span = 0.0;
    for (int s = 0; s + 1 < case_segments.size(); s += 2) begin
      rises = 0;
      first = 0;
      last = 0;
      foreach (tpulse_rise[k]) begin
        if (tpulse_rise[k] > case_segments[s] && tpulse_rise[k] < case_segments[s + 1]) begin
          if (rises == 0) first = tpulse_rise[k];
          last = tpulse_rise[k];
          rises++;
        end
      end
      if (rises >= 2) begin
        samples += real'((rises - 1) * samples_per_epoch);
        span += last - first;
      end
    end
    if (span <= 0.0) begin
      error($sformatf("%s: no TPULSE epochs to measure the sample rate", name));
      return;
    end
    $display("FIGURE sample_msps %0.3f", samples / span * 1000.0);
    if (case_segments.size() >= 2) begin
      $display("FIGURE workload_from_ns %0.1f", case_segments[0]);
      $display("FIGURE workload_to_ns %0.1f", case_segments[case_segments.size() - 1]);
    end
    if (samples / span * 1000.0 < 61.38)
      error($sformatf("%s: sample rate %0.3f Msps below 61.38", name, samples / span * 1000.0));
  endtask

  // ----------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------
  task automatic run_workload();
    play_case("workload", 1);
    report_throughput(epoch_samples(64, NOMINAL_CODE_STEP), "workload");
  endtask

  // ----------------------------------------------------------------
  // Run: symbols
  // ----------------------------------------------------------------
  task automatic run_symbols();
    play_case("symbols");
  endtask

  // ----------------------------------------------------------------
  // Run: registers and SRAM windows
  // ----------------------------------------------------------------
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    int          length;
    int          landed;
    int          counted;
    int          wanted;
    bit          covered [16];
    string       landings;

    hooks = 1;
    feed_model = 1;
    source = SOURCE_SIGNAL;
    plan_tracking(seed);

    // Channel 0 tracks its E5b-Q component, with bit 3 of the first
    // start register clear where the reset value has it set.
    plan_cfg[0][2:0] = 3'(REPLICA_E5BQ);
    plan_inits[0][3][3] = 1'b0;

    // reset values
    step = "reset values";
    chip_reset();
    #(RESET_TO_SPI_NS);
    discover_channels();
    read_check(REG_ID, 11, "global reset value");
    expect_read(REG_BIST, 32'd0, "BIST reset value");
    expect_read(REG_TPULSE, 32'd0, "TPULSE reset value");
    for (int c = 0; c < num_ch; c += num_ch - 1) begin
      spi_frame(CMD_READ, channel_address(c, 0), 12);
      for (int j = 0; j < 12; j++)
        check_value($sformatf("channel %0d offset %0d in datapath reset", c, j), spi_data[j], 32'd0);
    end
    check_irq("after reset");

    // writes into the datapath while it is held are dropped
    step = "datapath reset writes";
    reg_write(channel_address(2, CH_CFG), 32'h0011_1213);
    reg_write(REG_CTRL, 32'h2);
    for (int c = 0; c < num_ch; c++)
      read_check(channel_address(c, 0), 11, $sformatf("channel %0d reset value", c));
    expect_read(channel_address(0, CH_CARR_PHASE), 32'd0, "CARR_PHASE of a channel never enabled");

    // read-write patterns on every global register
    step = "global patterns";
    foreach (pattern_list[k]) begin
      pattern = pattern_list[k];
      spi_data[0] = pattern;
      spi_data[1] = pattern;
      spi_data[2] = pattern;
      spi_data[3] = pattern & ~32'h2;
      spi_data[4] = pattern;
      spi_data[5] = pattern;
      spi_data[6] = pattern;
      spi_frame(CMD_WRITE, REG_IRQ_MASK, 7);
      read_check(REG_IRQ_MASK, 7, $sformatf("globals with pattern %08h", pattern));
    end
    configure_globals(64, RESET_LAGS, 32'h42, 32'h0, 32'h0002_0100, 32'h0);

    // BANK: SWAP is write-only and toggles ACTIVE
    step = "bank register";
    reg_write(REG_BANK, 32'hFFFF_FFFF);
    read_check(REG_BANK, 1, "BANK after one swap");
    reg_write(REG_BANK, 32'h0000_0001);
    read_check(REG_BANK, 1, "BANK after writing ACTIVE only");
    reg_write(REG_BANK, 32'h2);
    read_check(REG_BANK, 1, "BANK after two swaps");

    // read-only registers ignore writes
    step = "read-only registers";
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    read_check(REG_ID, 4, "read-only after writes");
    for (int j = CH_SYMBOLS; j <= CH_CARR_PHASE; j++) reg_write(channel_address(1, j), 32'hFFFF_FFFF);
    read_check(channel_address(1, CH_SYMBOLS), 4, "channel 1 read-only after writes");

    // per-channel patterns, every channel in one pass
    step = "channel patterns";
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < num_ch; c++) begin
        for (int j = 0; j < 8; j++)
          spi_data[j] = (p == 0) ? 32'hFFFF_FFFF : (32'hA5C3_0000 | 32'(c << 8) | 32'(j));
        spi_frame(CMD_WRITE, channel_address(c, 0), 8);
      end
      for (int c = 0; c < num_ch; c++)
        read_check(channel_address(c, 0), 8, $sformatf("channel %0d pattern %0d", c, p));
    end
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_CTRL, 32'h2);
    for (int c = 0; c < num_ch; c++) configure_channel(c);
    read_check(channel_address(num_ch - 1, 0), 8, "channel reconfigured");

    // history window and frozen bank window with real traffic
    step = "SRAM windows";
    stream_free();
    reg_write(REG_CTRL, 32'h0);
    wait_samples(40);
    align_enable(8'h21, 64);
    wait_dumps(0, 6);
    pause_at(0, 150);
    read_check(HISTORY_BASE, 48, "channel 0 history window");
    read_check(HISTORY_BASE + 16'h500, 48, "channel 5 history window");
    check_channel_state(0, "after six epochs");
    check_channel_state(5, "after six epochs");
    reg_write(REG_BANK, 32'h2);
    read_check(REG_BANK, 1, "BANK before window read");
    check_frozen_channel(0, "window");
    check_frozen_channel(5, "window");
    check_status("windows");

    // register block held in reset: reads return zero, writes drop
    step = "access during RST_N";
    RST_N = 1'b0;
    ref_model.chip_reset();
    core_cycles(10);
    spi_frame(CMD_READ, REG_ID, 2);
    check_value("ID read during RST_N", spi_data[0], 32'd0);
    check_value("CTRL read during RST_N", spi_data[1], 32'd0);
    spi_data[0] = 32'h0000_0005;
    hooks = 0;
    spi_frame(CMD_WRITE, REG_IRQ_MASK, 1);
    hooks = 1;
    RST_N = 1'b1;
    #(RESET_TO_SPI_NS);
    read_check(REG_ID, 5, "after RST_N, write during reset dropped");
    stream_stop();

    // Disables around the done pulse of the fourth dump. Up to T+10 the
    // history write is cut and both counts stay at 3. From T+11 the dump
    // is complete, so the history count and the dump count are both 4.
    length = epoch_samples(64, NOMINAL_CODE_STEP);
    bring_up(8'h01, 64, RESET_LAGS, 32'h44, 32'h0, 32'h0, 0);
    step = "disable at the done pulse";
    landings = "";
    for (int trial = 0; trial < 12; trial++) begin
      wanted = !covered[11] ? 11 : !covered[10] ? 10 : !covered[12] ? 12 : 0;
      if (wanted == 0) break;
      align_enable(8'h01, 64);
      wait_dumps(0, 2);
      wait_position(0, 100);
      // The model applies a write at its SPI edge, ahead of the dump it
      // races, so it is told of the disable only after the read.
      hooks = 0;
      write_in_dump(REG_CH_ENABLE, 32'h0, wanted + 1, length, landed);
      stream_stop();
      reg_read(channel_address(0, CH_STATUS), value);
      hooks = 1;
      reg_write(REG_CH_ENABLE, 32'h0);
      counted = (landed >= 11) ? 4 : 3;
      check_value($sformatf("CH_STATUS counts after a disable in cycle T+%0d of the fourth dump", landed),
                  value, {16'd0, 5'(counted), 5'd0, 6'(counted)}, 32'h0000_F83F);
      if (landed >= 0 && landed < 16) covered[landed] = 1;
      landings = {landings, $sformatf(" %0d", landed)};
    end
    if (!covered[11]) error("no disable landed in the done pulse cycle T+11");
    $display("registers: disables in cycles T+n of the fourth dump, n =%s", landings);

    check_time_pulse(length);
  endtask

  logic [31:0] pattern_list [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A3C_96E1};

  // ----------------------------------------------------------------
  // Time pulse period, reference channel and count restarts
  // ----------------------------------------------------------------
  // The model closes an epoch as its last sample enters the FIFO. The
  // rise follows through the pointer synchronizer and the sample
  // pipeline, a few samples later, and never as late as this.
  localparam int TPULSE_LATE_SAMPLES = 16;

  // Stream until channel c has closed epoch last, then compare the rises
  // since the count restarted at epoch from: epochs from + every,
  // from + 2 x every ... up to last. The stream is left so that the next
  // one-word write lands three quarters into an epoch of channel c.
  task automatic expect_tpulse(int c, int from, int every, int last, int width, int length,
                               string what);
    string seen;
    string expected;
    string after;
    int    count;
    bit    wrong;

    wait_dumps(c, last);
    wait_position(c, start_for(3 * length / 4, 56, length));
    seen = "";
    expected = "";
    count = 0;
    wrong = 0;
    for (int epoch = from + every; epoch <= last; epoch += every) begin
      expected = {expected, $sformatf(" %0d", epoch)};
      if (count >= rise_dumps.size() || rise_dumps[count] != epoch) wrong = 1;
      count++;
    end
    if (rise_dumps.size() != count) wrong = 1;
    foreach (rise_dumps[k]) seen = {seen, $sformatf(" %0d", rise_dumps[k])};
    if (seen == "") seen = " none";
    if (wrong)
      error($sformatf("%s: TPULSE rose after epochs%s of channel %0d, expected after epochs%s",
                      what, seen, c, expected));
    foreach (rise_position[k])
      if (rise_position[k] < 0 || rise_position[k] >= TPULSE_LATE_SAMPLES)
        error($sformatf("%s: TPULSE rose %0d samples into an epoch of channel %0d, not at its end",
                        what, rise_position[k], c));
    if (rise_width.size() != rise_dumps.size())
      error($sformatf("%s: %0d TPULSE rises and %0d falls", what, rise_dumps.size(), rise_width.size()));
    foreach (rise_width[k])
      if (rise_width[k] != width)
        error($sformatf("%s: TPULSE high for %0d core cycles, expected %0d", what, rise_width[k], width));
    after = "";
    foreach (rise_position[k]) after = {after, $sformatf(" %0d", rise_position[k])};
    $display("time pulse: %s, rises after epochs%s of channel %0d, samples past the epoch end%s",
             what, seen, c, after);
    rise_dumps.delete();
    rise_position.delete();
    rise_width.delete();
  endtask

  // Channel 5 runs half an epoch behind channel 0, so a rise on the
  // wrong channel's epoch ends shows in its position. Each restart
  // comes at a count of 1, where a count that went on would fire one
  // epoch early.
  task automatic check_time_pulse(int length);
    step = "time pulse period";
    configure_channel(5);
    reg_write(REG_TPULSE, 32'h0028_0305);
    align_enable(8'h01, 64);
    wait_position(0, length / 2);
    rise_dumps.delete();
    rise_position.delete();
    rise_width.delete();
    tpulse_reference = 5;
    align_enable(8'h21, 64);
    expect_tpulse(5, 0, 3, 7, 40, length, "every third epoch from the enable");

    step = "time pulse write";
    reg_write(REG_TPULSE, 32'h0018_0205);
    expect_tpulse(5, 7, 2, 12, 24, length, "every second epoch from the write");

    step = "time pulse enable";
    reg_write(REG_CH_ENABLE, 32'h01);
    wait_dumps(0, ref_model.records[0].dumps + 1);
    wait_position(0, length / 2);
    align_enable(8'h21, 64);
    expect_tpulse(5, 0, 2, 4, 24, length, "every second epoch from the enable");

    // channels 6 and 7 exist only at eight channels
    if (num_ch < MAX_CH) begin
      step = "time pulse absent channel";
      tpulse_reference = num_ch;
      reg_write(REG_TPULSE, 32'h0018_0100 | 32'(num_ch));
      wait_dumps(5, 6);
      wait_position(5, length / 2);
      if (rise_dumps.size() != 0)
        error($sformatf("TPULSE rose %0d times with reference channel %0d of %0d channels",
                        rise_dumps.size(), num_ch, num_ch));
      rise_dumps.delete();
      rise_position.delete();
      rise_width.delete();
    end
    tpulse_reference = -1;
  endtask

  // ----------------------------------------------------------------
  // Run: product banks
  // ----------------------------------------------------------------
  task automatic swap_in_quiet_window(int c, int length);
    // the write's last edge lands about 300 samples into the epoch,
    // after every pass of the previous dump and before the next dump
    wait_position(c, start_for(300, 56, length));
    reg_write(REG_BANK, 32'h2);
  endtask

  task automatic run_banks();
    int length;
    hooks = 1;
    plan_tracking(seed + 3);
    length = epoch_samples(64, NOMINAL_CODE_STEP);
    bring_up(8'hFF, 64, RESET_LAGS, 32'h44, 32'h0, 32'h0);

    // first swap after dumps 0 and 1: the pass of dump 2 is the first
    // into bank 1, lag 1 valid and lags 4, 8 and 20 written as zero
    step = "first swap";
    wait_dumps(0, 2);
    swap_in_quiet_window(0, length);
    wait_dumps(0, 6);
    swap_in_quiet_window(0, length);
    wait_dumps(0, 7);
    wait_position(0, 100);
    read_check(REG_BANK, 1, "BANK after second swap");
    for (int c = 0; c < num_ch; c++) begin
      spi_frame(CMD_READ, BANK_BASE + 16'(2 * ((c << 5) | (4 << 2))), 8);
      for (int j = 0; j < 8; j++) begin
        if (spi_known[j]) check_value($sformatf("frozen bank channel %0d word %0d", c, j),
                                      spi_data[j], spi_expect[j]);
        if (j >= 4) check_value($sformatf("skipped lag in frozen bank channel %0d word %0d", c, j),
                                spi_data[j], 32'd0);
      end
    end

    // bank 0 again: its first pass after the third swap overwrites the
    // products of dumps 0 and 1
    step = "overwrite";
    wait_dumps(0, 12);
    swap_in_quiet_window(0, length);
    wait_dumps(0, 13);
    wait_position(0, 100);
    check_frozen_channel(0, "overwrite");
    check_frozen_channel(7, "overwrite");

    // new lags, scale and prompt tap between epochs
    step = "new product settings";
    wait_dumps(0, 14);
    pause_at(0, 200);
    reg_write(REG_LAGS, 32'h1F05_0302);
    reg_write(REG_PROD_CFG, 32'h36);
    reg_write(REG_BANK, 32'h2);
    stream_free();
    wait_dumps(0, 22);
    pause_at(0, 200);
    check_frozen_prompt(8'hFF, "new settings");
    for (int c = 0; c < num_ch; c++) check_channel_state(c, "banks");
    check_status("banks");

    // A code steer on every channel, one of them clamped at a step of 0
    step = "code steer";
    for (int c = 0; c < num_ch; c++) begin
      reg_write(channel_address(c, CH_CODE_STEER), (c == 1) ? 32'h8000_0000 : steer_list[c % 4]);
      read_check(channel_address(c, CH_CODE_STEER), 1, $sformatf("channel %0d steer pending", c));
    end
    stream_free();
    wait_dumps(0, 26);
    pause_at(0, 200);
    for (int c = 0; c < num_ch; c++) begin
      check_channel_state(c, "after code steer");
      check_last_dump(c, "after code steer");
    end

    // A lag of 31 first produces at the 32nd dump of a run, when the
    // history count reaches 32.
    step = "lag 31";
    reg_write(REG_CH_ENABLE, 32'h0);
    align_enable(8'hFF, 64);
    wait_dumps(0, 31);
    check_true("no lag-31 product before the 32nd dump", !ref_model.last_product_valid[0][3][3]);
    wait_dumps(0, 32);
    check_true("lag-31 product at the 32nd dump", ref_model.last_product_valid[0][3][3]);
    pause_at(0, 200);
    check_frozen_prompt(8'hFF, "lag 31");
  endtask

  logic [31:0] steer_list [4] = '{32'h0400_0000, 32'hF000_0000, 32'h2000_0000, 32'hFFFF_F000};

  // ----------------------------------------------------------------
  // Run: frequency loop, carrier word collisions, soft reset
  // ----------------------------------------------------------------
  task automatic run_loop();
    int          length;
    int          outcome_after;
    int          outcome_before;
    int          delta_cycles;
    int          trial;
    int          first_after;
    int          last_before;
    logic [31:0] word;
    logic [31:0] integ;
    logic [31:0] integ_before;
    logic [31:0] word_before;
    logic [31:0] written;
    logic [31:0] integ_lost;
    logic [31:0] word_lost;
    int          error_value;
    realtime     edge_time;
    realtime     frame_start;
    real         offset_hz;
    int          landed;
    bit          hit;
    string       landings;
    int          request_cycles [4] = '{3, 7, 11, 14};

    play_case("loop");

    // channel 0 alone, E5a-I, starting 4 kHz off its Doppler
    hooks = 1;
    plan_tracking(seed + 5);
    for (int c = 0; c < MAX_CH; c++) plan_amplitude[c] = 3.0;
    noise_sigma = 0.5;
    plan_freq[0] = plan_doppler[0] + hertz(4000.0);
    length = epoch_samples(64, NOMINAL_CODE_STEP);
    bring_up(8'h01, 64, RESET_LAGS, 32'h42, 32'h0001_0403, 32'h0);

    // The lag-1 product of a 64-chip epoch wanders by several degrees
    // from epoch to epoch, so the word is judged on its mean over ten
    // epochs, against a quarter of the 4 kHz start offset.
    step = "pull-in";
    offset_hz = 0.0;
    for (int k = 21; k <= 30; k++) begin
      wait_dumps(0, k);
      offset_hz += real'($signed(ref_model.records[0].word - plan_doppler[0])) * 61.38e6 / 4294967296.0 / 10.0;
    end
    pause_at(0, 200);
    check_channel_state(0, "pull-in");
    $display("loop: channel 0 word %0.0f Hz from the Doppler on average over epochs 21 to 30", offset_hz);
    if (offset_hz > 1000.0 || offset_hz < -1000.0)
      error($sformatf("loop did not pull in: %0.0f Hz off on average", offset_hz));
    stream_free();

    // Host writes of CARR_FREQ swept across the pass of one dump. The
    // write's last SPI_SCK edge is placed delta_cycles core cycles after
    // the SAMP_CLK edge that delivers the epoch's last sample, from 12
    // cycles on, so that the next epoch has latched its word before the
    // write lands. The stream then pauses inside the next epoch and the
    // word and integrator are read. Either the load came after the
    // loop update (both equal the written value) or before it (the
    // update applied on top of it); the written value is never lost.
    step = "carrier word collisions";
    outcome_after = 0;
    outcome_before = 0;
    first_after = -1;
    last_before = -1;
    for (trial = 0; trial < 27; trial++) begin
      delta_cycles = (trial < 21) ? trial + 12 : (trial - 21) * 20 + 40;
      written = plan_doppler[0] + hertz(real'((trial % 7) - 3) * 150.0);

      wait_position(0, 60);
      edge_time = last_edge + real'(length - 60) * samp_period;
      frame_start = edge_time + real'(delta_cycles) * clk_period - (55.0 * SPI_NS + CS_SETUP_NS);
      if (frame_start > $realtime) #(frame_start - $realtime);
      hooks = 0;
      reg_write(channel_address(0, CH_CARR_FREQ), written);
      hooks = 1;

      // the model holds this dump's update as pending
      error_value = ref_model.last_loop_error[0];
      integ_lost = ref_model.records[0].integ + 32'(error_value >>> ref_model.ki);
      word_lost = integ_lost + 32'(error_value >>> ref_model.kp);
      integ_before = written + 32'(error_value >>> ref_model.ki);
      word_before = integ_before + 32'(error_value >>> ref_model.kp);
      pause_at(0, 300, 400);
      hooks = 0;
      reg_read(channel_address(0, CH_CARR_FREQ), word);
      reg_read(channel_address(0, CH_LOOP_INTEG), integ);
      hooks = 1;
      if (word === written && integ === written) begin
        outcome_after++;
        if (first_after < 0 || delta_cycles < first_after) first_after = delta_cycles;
        ref_model.settle();
        ref_model.records[0].word = written;
        ref_model.records[0].integ = written;
      end else if (word === word_before && integ === integ_before && ref_model.last_loop_valid[0]) begin
        outcome_before++;
        if (delta_cycles > last_before) last_before = delta_cycles;
        ref_model.records[0].word = written;
        ref_model.records[0].integ = written;
        ref_model.settle();
      end else begin
        error($sformatf("CARR_FREQ write %08h at %0d cycles after the dump: read word %08h integrator %08h, expected %08h/%08h (load after the update) or %08h/%08h (before it)%s",
                        written, delta_cycles, word, integ, written, written, word_before, integ_before,
                        (word === word_lost) ? ", the write was lost" : ""));
        ref_model.settle();
        ref_model.records[0].word = word;
        ref_model.records[0].integ = integ;
      end
      stream_free();
      wait_dumps(0, ref_model.records[0].dumps + 1);
    end
    $display("loop: %0d CARR_FREQ loads applied after the update (first at %0d cycles), %0d before it (last at %0d cycles)",
             outcome_after, first_after, outcome_before, last_before);
    if (outcome_before == 0 || outcome_after == 0)
      $display("loop: the sweep saw only one outcome");
    wait_dumps(0, ref_model.records[0].dumps + 2);
    pause_at(0, 200);
    check_channel_state(0, "after collisions");

    // an error above must not spill into the next step
    reg_read(channel_address(0, CH_CARR_FREQ), word);
    reg_read(channel_address(0, CH_LOOP_INTEG), integ);
    ref_model.records[0].word = word;
    ref_model.records[0].integ = integ;
    stream_free();

    // Datapath soft reset while tracking: the word is kept and the
    // integrator reloads from it at release.
    step = "soft reset while tracking";
    wait_dumps(0, ref_model.records[0].dumps + 2);
    wait_position(0, start_for(250, 56, length));
    reg_write(REG_CTRL, 32'h1);
    wait_samples(100);
    stream_stop();
    core_cycles(40);
    read_check(REG_CTRL, 1, "CTRL in soft reset");
    expect_read(channel_address(0, CH_CARR_FREQ), 32'd0, "CARR_FREQ reads 0 in soft reset");
    reg_write(REG_CH_ENABLE, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    core_cycles(40);
    read_check(channel_address(0, CH_CARR_FREQ), 1, "CARR_FREQ after soft reset");
    read_check(channel_address(0, CH_STATUS), 2, "status and integrator after soft reset");
    restart_after_datapath_reset(8'h01, 64);
    wait_dumps(0, 12);
    pause_at(0, 200);
    check_channel_state(0, "tracking after soft reset");
    check_last_dump(0, "tracking after soft reset");
    check_frozen_prompt(8'h01, "loop");

    // CARR_FREQ load requests in the history write and done pulse of a
    // dump (T+3 to T+11) and one after it. The dump's loop update is
    // dropped, so the word and the integrator both read the written
    // value once its pass is over.
    bring_up(8'h01, 64, 32'h0403_0201, 32'h44, 32'h0001_0402, 32'h0);
    step = "carrier word during the dump write";
    source = SOURCE_RANDOM;
    wait_dumps(0, 3);
    wait_position(0, 100);
    trial = 0;
    landings = "";
    foreach (request_cycles[j]) begin
      hit = 0;
      for (int attempt = 0; attempt < 6 && !hit; attempt++) begin
        trial++;
        written = plan_doppler[0] + hertz(100.0 * real'(trial));
        hooks = 0;
        write_in_dump(channel_address(0, CH_CARR_FREQ), written, request_cycles[j] + 1, length, landed);
        pause_at(0, 300, 400);
        reg_read(channel_address(0, CH_CARR_FREQ), word);
        reg_read(channel_address(0, CH_LOOP_INTEG), integ);
        hooks = 1;
        check_value($sformatf("CARR_FREQ after a load request in cycle T+%0d", landed), word, written);
        check_value($sformatf("LOOP_INTEG after a load request in cycle T+%0d", landed), integ, written);
        ref_model.settle();
        ref_model.records[0].word = written;
        ref_model.records[0].integ = written;
        landings = {landings, $sformatf(" %0d", landed)};
        hit = (landed == request_cycles[j]);
        stream_free();
      end
      if (!hit) error($sformatf("no CARR_FREQ load request landed in cycle T+%0d", request_cycles[j]));
    end
    stream_stop();
    $display("loop: CARR_FREQ load requests in cycles T+n of a dump, n =%s", landings);
  endtask

  // ----------------------------------------------------------------
  // Run: saturation and overflow flags
  // ----------------------------------------------------------------
  task automatic run_overflow();
    play_case("saturation");

    hooks = 1;
    plan_tracking(seed + 7);
    bring_up(8'h00, 64, RESET_LAGS, 32'h44, 32'h0, 32'h0000_0003, 0);

    // samples while the sample path is in reset are dropped silently
    step = "samples in reset";
    reg_write(REG_CTRL, 32'h2);
    samp_period = 12.0;
    wait_samples(600);
    samp_period = SAMP_NS;
    check_status("sample path held, fast clock");

    // datapath held, sample path running at the port rate
    reg_write(REG_CTRL, 32'h1);
    wait_samples(400);
    check_status("datapath held");
    reg_write(REG_CTRL, 32'h0);
    wait_samples(200);
    check_status("port rate");

    // a sample clock faster than the drain rate overflows the FIFO
    step = "FIFO overflow";
    feed_model = 0;
    samp_period = 12.0;
    wait_samples(400);
    samp_period = SAMP_NS;
    wait_samples(40);
    ref_model.fifo_ovf = 1;
    check_status("FIFO overflow");
    reg_write(REG_STATUS, 32'h1);
    wait_samples(200);
    check_status("FIFO overflow cleared");

    // the path is whole again: exact dumps after a new enable
    feed_model = 1;
    align_enable(8'h03, 64);
    wait_dumps(0, 3);
    pause_at(0, 200);
    check_last_dump(0, "after overflow");
    check_last_dump(1, "after overflow");
    check_channel_state(1, "after overflow");

    // eight dumps every 24 samples overrun the product queue
    step = "queue overflow";
    stream_free();
    feed_model = 0;
    reg_write(REG_CH_ENABLE, 32'h0);
    for (int c = 2; c < num_ch; c++) configure_channel(c);
    reg_write(REG_EPOCH, 32'd4);
    reg_write(REG_CH_ENABLE, 32'hFF);
    wait_samples(2000);
    stream_stop();
    core_cycles(SETTLE_CYCLES);
    spi_frame(CMD_READ, REG_STATUS, 1);
    check_value("QUEUE_OVF", spi_data[0], 32'h2, 32'h2);
    if (IRQ !== 1'b1) error("IRQ low with QUEUE_OVF set and unmasked");
    reg_write(REG_STATUS, 32'h2);
    spi_frame(CMD_READ, REG_STATUS, 1);
    check_value("QUEUE_OVF cleared", spi_data[0], 32'h0, 32'h3);

    // recovery through a datapath reset
    step = "queue recovery";
    feed_model = 1;
    ref_model.queue_ovf = 0;
    ref_model.fifo_ovf = 0;
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CH_ENABLE, 32'h0);
    reg_write(REG_EPOCH, 32'd64);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'h0);
    stream_free();
    restart_after_datapath_reset(8'hFF, 64);
    wait_dumps(0, 5);
    pause_at(0, 200);
    for (int c = 0; c < num_ch; c++) check_last_dump(c, "after queue recovery");
    check_frozen_prompt(8'hFF, "after queue recovery");
    check_status("after queue recovery");

    // Every channel replicates one strong satellite at 45 degrees of
    // carrier phase. The replica turns by 90 degrees a sample, so every
    // tap within the chip sees the full power with |I| = |Q|, and with
    // 9,000-sample epochs both lanes of all eight taps clamp. The
    // secondary code flips the sign between the two epochs read.
    step = "saturation on every tap";
    stream_stop();
    reg_write(REG_CH_ENABLE, 32'h0);
    reg_write(REG_LOOP_CFG, 32'h0);
    reg_write(REG_EPOCH, 32'd1500);
    reg_write(REG_IRQ_MASK, 32'h00FF_0000);
    for (int c = 0; c < num_ch; c++) begin
      plan_cfg[c] = cfg_word(REPLICA_E5AI, 1, 0, 4, 0);
      plan_inits[c] = plan_inits[0];
      plan_freq[c] = 32'd0;
      configure_channel(c);
    end
    plan_doppler[0] = 32'd0;
    plan_phase[0] = 32'h2000_0000;
    plan_amplitude[0] = 9.9;
    plan_delay[0] = 4;
    noise_sigma = 0.3;
    align_enable(8'hFF, 1500, 8'h01);
    wait_dumps(0, 2);
    pause_at(0, 100, 400);
    for (int c = 0; c < num_ch; c++)
      read_check(HISTORY_BASE + 16'(32'h100 * c), 16, $sformatf("channel %0d clamped dumps", c));
    check_true("every channel saturated", (ref_model.status_word() >> 16 & 32'(channel_mask())) == 32'(channel_mask()));
    check_status("saturation on every tap");
    reg_write(REG_STATUS, 32'h00FF_0000);
    check_status("SAT cleared");

    // One lane alone: a weak satellite 7 samples late at 90 degrees
    // clamps only the Q lane of tap 7 (upward in the first epoch,
    // downward in the second), so SAT of every channel rests on that
    // one accumulator.
    step = "saturation of one lane";
    stream_stop();
    reg_write(REG_CH_ENABLE, 32'h0);
    plan_delay[0] = 7;
    plan_phase[0] = 32'h4000_0000;
    plan_amplitude[0] = 1.8;
    noise_sigma = 0.0;
    align_enable(8'hFF, 1500, 8'h01);
    sats[0].data[0] = 1'b1;
    for (int epoch = 1; epoch <= 2; epoch++) begin
      wait_dumps(0, epoch);
      pause_at(0, 100, 400);
      for (int c = 0; c < num_ch; c++) begin
        for (int tap = 0; tap < 8; tap++) begin
          if (ref_model.last_i[c][tap] == 32767 || ref_model.last_i[c][tap] == -32767
              || ((ref_model.last_q[c][tap] == 32767 || ref_model.last_q[c][tap] == -32767) != (tap == 7)))
            error($sformatf("stimulus: channel %0d tap %0d does not clamp Q of tap 7 alone", c, tap));
        end
        check_last_dump(c, $sformatf("tap 7 clamped, epoch %0d", epoch));
      end
      check_status($sformatf("tap 7 clamped, epoch %0d", epoch));
      reg_write(REG_STATUS, 32'h00FF_0000);
      check_status("SAT cleared");
      stream_free();
    end
    stream_stop();
    reg_write(REG_CH_ENABLE, 32'h0);
    reg_write(REG_EPOCH, 32'd64);
    noise_sigma = 1.0;
  endtask

  // ----------------------------------------------------------------
  // Run: memory BIST
  // ----------------------------------------------------------------
  task automatic run_bist();
    int          length;
    logic [31:0] value;
    int          polls;
    bit          seen_busy;
    realtime     started;
    int          run_cycles;

    hooks = 1;
    plan_tracking(seed + 9);
    length = epoch_samples(64, NOMINAL_CODE_STEP);
    bring_up(8'hFF, 64, RESET_LAGS, 32'h44, 32'h00FF_0302, 32'h0000_0004);
    expect_read(REG_BIST, 32'd0, "BIST idle");

    // started while the passes of a dump are running
    step = "BIST start";
    wait_dumps(0, 4);
    wait_position(0, start_for(20, 56, length));
    reg_write(REG_BIST, 32'h1);
    ref_model.settle();
    ref_model.bist_run();
    feed_model = 0;

    // the loop is switched off while BIST runs, because after the run
    // the channels restart from reset settings until they are set up
    // again, and loop updates from those dumps are not predictable
    reg_write(REG_LOOP_CFG, 32'h0000_0302);

    step = "BIST running";
    seen_busy = 0;
    polls = 0;
    do begin
      reg_read(REG_BIST, value);
      if (value[1]) seen_busy = 1;
      polls++;
    end while (!value[2] && polls < 400);
    check_true("BIST reported BUSY while running", seen_busy);
    check_value("BIST result", value, 32'h0000_0004, 32'h03FF_0007);
    ref_model.bist_done = 1;
    spi_frame(CMD_READ, REG_STATUS, 1);
    check_value("BIST_DONE in STATUS", spi_data[0], 32'h4, 32'h7);
    if (IRQ !== 1'b1) error("IRQ low with BIST_DONE set and unmasked");
    reg_write(REG_STATUS, 32'h4);
    spi_frame(CMD_READ, REG_STATUS, 1);
    check_value("BIST_DONE cleared", spi_data[0], 32'h0, 32'h4);
    ref_model.bist_done = 0;
    if (IRQ !== 1'b0) error("IRQ high after BIST_DONE cleared");

    // traffic resumes by itself after BIST
    step = "traffic after BIST";
    wait_samples(3 * length);
    spi_frame(CMD_READ, channel_address(0, CH_STATUS), 1);
    if (spi_data[0][5:0] == 6'd0) error("no dump after BIST: history count still 0");

    // exact again after a fresh enable; history and banks were discarded
    step = "after BIST";
    feed_model = 1;
    stream_stop();
    core_cycles(60);
    read_check(channel_address(0, CH_CARR_FREQ), 1, "CARR_FREQ kept over BIST");
    read_check(channel_address(0, CH_LOOP_INTEG), 1, "integrator reloaded after BIST");
    reg_write(REG_CH_ENABLE, 32'h0);
    reg_write(REG_LOOP_CFG, 32'h00FF_0302);
    restart_after_datapath_reset(8'hFF, 64);
    wait_dumps(0, 6);
    pause_at(0, 200);
    for (int c = 0; c < num_ch; c++) check_channel_state(c, "after BIST");
    check_last_dump(0, "after BIST");
    check_last_dump(num_ch - 1, "after BIST");
    check_frozen_prompt(8'hFF, "after BIST");
    check_frozen_channel(3, "after BIST");

    // products into the bank made active by the swap above
    stream_free();
    wait_dumps(0, ref_model.records[0].dumps + 2);
    pause_at(0, 200);

    // A second run on an idle datapath, timed from the START request to
    // IRQ (BIST_DONE masked in). The March C- run is 2,560 accesses.
    step = "BIST on an idle datapath";
    reg_write(REG_CH_ENABLE, 32'h0);
    reg_write(REG_IRQ_MASK, 32'h4);
    reg_write(REG_BIST, 32'h1);
    started = spi_request_time;
    ref_model.bist_run();
    reg_read(REG_BIST, value);
    check_value("BIST running, DONE and FAIL cleared by START", value, 32'h2, 32'h03FF_0007);
    fork
      wait (IRQ === 1'b1);
      #(100_000.0);
    join_any
    disable fork;
    if (IRQ !== 1'b1) begin
      error("no BIST_DONE interrupt within 100 us");
    end else begin
      run_cycles = $rtoi(($realtime - started) / clk_period);
      $display("bist: %0d core cycles from the START request to IRQ", run_cycles);
      if (run_cycles < 2560 || run_cycles > 2800)
        error($sformatf("BIST run took %0d core cycles, outside 2560 to 2800", run_cycles));
    end
    ref_model.bist_done = 1;
    read_check(REG_BIST, 1, "BIST result on an idle datapath");
    check_value("BIST result", spi_data[0], 32'h4, 32'h03FF_0007);
    check_status("BIST on an idle datapath");

    // SRAM words after a passing run
    // The last March element reads 0 from every word, so a word that
    // reads back nonzero was never reached by the run. Both banks held
    // products before it, and every history SRAM held dumps.
    step = "SRAM words after BIST";
    for (int bank = 0; bank < 2; bank++) begin
      spi_frame(CMD_READ, BANK_BASE + 16'(2 * ((3 << 5) | (ref_model.prompt_tap << 2))), 8);
      for (int j = 0; j < 8; j++)
        check_value($sformatf("frozen bank word %0d after BIST, %0d swaps", j, bank), spi_data[j], 32'd0);
      reg_write(REG_BANK, 32'h2);
    end
    for (int c = 0; c < num_ch; c++) begin
      spi_frame(CMD_READ, HISTORY_BASE + 16'(32'h100 * c), 2);
      for (int j = 0; j < 2; j++)
        check_value($sformatf("channel %0d history word %0d after BIST", c, j), spi_data[j], 32'd0);
    end

    // A stuck-at-one cell in the model of one SRAM at a time must set
    // that SRAM's FAIL bit and no other. This needs the bench's SRAM
    // models, which take the fault from bench_model_pkg.
    if (sram_faults) begin
      step = "BIST with a faulty SRAM";
      if (sram_fault_models != num_ch + 2)
        error($sformatf("%0d SRAM models take an injected fault, expected %0d", sram_fault_models, num_ch + 2));
      for (int k = 0; k < num_ch + 2; k++) begin
        sram_fault_site = (k < num_ch) ? $sformatf("g_history[%0d].", k) : $sformatf("u_bank%0d.", k - num_ch);
        sram_fault_address = 16 * k + 5;
        sram_fault_bit = 5 * k + 3;
        reg_write(REG_BIST, 32'h1);
        ref_model.bist_run();
        polls = 0;
        do begin
          reg_read(REG_BIST, value);
          polls++;
        end while (!value[2] && polls < 40);
        check_value($sformatf("BIST result with a fault in %s", sram_fault_site), value,
                    32'h4 | (32'h1 << (16 + k)), 32'h03FF_0007);
      end
      sram_fault_site = "";
      ref_model.bist_done = 1;
      check_status("BIST with a faulty SRAM");
    end
  endtask

  // ----------------------------------------------------------------
  // Run: resets
  // ----------------------------------------------------------------
  task automatic random_inputs(int cycles);
    noise_source pick;
    pick = new(32'hC0FF_EE00 + 32'(seed));
    source = SOURCE_RANDOM;
    stream_free();
    for (int k = 0; k < cycles; k++) begin
      SPI_CS_N = pick.next() % 4 == 0;
      SPI_MOSI = pick.next() & 1;
      #(SPI_NS / 2.0) SPI_SCK = 1'b1;
      #(SPI_NS / 2.0) SPI_SCK = 1'b0;
      SCAN_IN = 12'(pick.next());
      SCAN_EN = pick.next() % 8 == 0;
    end
    SCAN_EN = 1'b0;
    SPI_CS_N = 1'b1;
    source = SOURCE_SIGNAL;
  endtask

  // Channel 0's first dump if its first sample was the one captured at
  // SAMP_CLK edge k of the logged restart, compared with spi_data.
  function automatic bit candidate_matches(int k, int length);
    veneer_ref   trial;
    logic [31:0] word;
    bit          known;
    bit          same;
    trial = new(num_ch);
    trial.write(REG_CTRL, 32'h2);
    trial.write(REG_EPOCH, 32'(ref_model.epoch_chips));
    trial.write(channel_address(0, CH_CARR_FREQ), ref_model.records[0].word);
    trial.write(channel_address(0, CH_CODE_STEP), plan_step[0]);
    trial.write(channel_address(0, CH_CFG), plan_cfg[0]);
    for (int j = 0; j < 4; j++) trial.write(channel_address(0, CH_E5AI_INIT + j), plan_inits[0][j]);
    trial.write(REG_CTRL, 32'h0);
    trial.write(REG_CH_ENABLE, 32'h1);
    for (int n = k - 1; n < capture_log.size() && trial.records[0].dumps == 0; n++) trial.push(capture_log[n]);
    same = (trial.records[0].dumps > 0);
    for (int j = 0; j < 8; j++) begin
      word = trial.read(HISTORY_BASE + 16'(j), known);
      if (!known || word !== spi_data[j]) same = 0;
    end
    return same;
  endfunction

  task automatic run_resets();
    int          first_edge;
    int          length;
    logic [31:0] value;
    int          aborts [8] = '{3, 8, 23, 24, 31, 40, 55, 70};

    // from a random start state
    step = "random start";
    hooks = 0;
    RST_N = 1'b1;
    #(100.0);
    random_inputs(80);
    RST_N = 1'b0;
    #(RESET_MIN_NS);
    RST_N = 1'b1;
    #(RESET_TO_SPI_NS);
    discover_channels();
    expect_read(REG_CTRL, 32'h3, "CTRL after reset from a random state");

    hooks = 1;
    plan_tracking(seed + 11);
    length = epoch_samples(64, NOMINAL_CODE_STEP);
    bring_up(8'hFF, 64, RESET_LAGS, 32'h44, 32'h00FF_0302, 32'h0);
    wait_dumps(0, 3);
    pause_at(0, 200);
    check_channel_state(0, "from random start");
    check_last_dump(7, "from random start");
    stream_free();

    // RST_N in mid-traffic, during a read burst, with a frame started
    // in the first cycle after release
    step = "RST_N mid-traffic";
    fork
      spi_frame(CMD_READ, HISTORY_BASE, 16);
      begin
        #(800.0);
        RST_N = 1'b0;
        ref_model.chip_reset();
        #(RESET_MIN_NS);
        RST_N = 1'b1;
      end
    join_any
    disable fork;
    SPI_SCK = 1'b0;
    #(5.0);
    SPI_CS_N = 1'b1;
    #(RESET_TO_SPI_NS);
    read_check(REG_ID, 11, "first access after RST_N");
    wait_samples(100);
    check_status("after RST_N mid-traffic");

    // datapath soft reset in mid-traffic: registers kept, channels
    // restart with the first sample after release
    step = "datapath reset";
    bring_up(8'hFF, 64, RESET_LAGS, 32'h44, 32'h00FF_0302, 32'h0);
    wait_dumps(0, 3);
    wait_position(0, start_for(320, 56, length));
    reg_write(REG_CTRL, 32'h1);
    wait_samples(50);
    read_check(channel_address(3, 0), 12, "channel registers in datapath reset");
    read_check(HISTORY_BASE + 16'h300, 4, "history window in datapath reset");
    reg_write(REG_CH_ENABLE, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    read_check(channel_address(3, 0), 12, "channel registers after datapath reset");
    restart_after_datapath_reset(8'hFF, 64);
    wait_dumps(0, 3);
    pause_at(0, 200);
    read_check(REG_LAGS, 4, "registers kept over datapath reset");
    for (int c = 0; c < num_ch; c++) check_channel_state(c, "after datapath reset");
    check_last_dump(4, "after datapath reset");
    stream_free();

    // The same reset while the passes of a dump are running. The loop
    // is off, so the passes that the reset cuts short change no state
    // that outlives it; the banks are rewritten by the first passes.
    step = "datapath reset during the passes";
    wait_position(0, start_for(320, 56, length));
    reg_write(REG_LOOP_CFG, 32'h0000_0302);
    wait_position(0, start_for(30, 56, length));
    reg_write(REG_CTRL, 32'h1);
    stream_stop();
    reg_write(REG_CH_ENABLE, 32'h0);
    reg_write(REG_CTRL, 32'h0);
    restart_after_datapath_reset(8'hFF, 64);
    wait_dumps(0, 3);
    pause_at(0, 200);
    check_frozen_prompt(8'hFF, "after a reset during the passes");
    check_frozen_channel(1, "after a reset during the passes");
    stream_free();

    // sample path soft reset in mid-traffic: channels keep running but
    // miss samples, so they are re-enabled before exact checks
    step = "sample path reset";
    wait_position(0, start_for(320, 56, length));
    reg_write(REG_LOOP_CFG, 32'h0000_0302);
    reg_write(REG_CTRL, 32'h2);
    feed_model = 0;
    wait_samples(200);
    check_status("samples while the sample path is held");
    stream_stop();

    // Channel 0 starts a run while no sample arrives, then the sample
    // path is released with the clock stopped. The first dump tells
    // which SAMP_CLK edge after the restart captured the first sample
    // that reached the channel: exactly one start must fit.
    reg_write(REG_CH_ENABLE, 32'h0);
    reg_write(REG_CH_ENABLE, 32'h1);
    reg_write(REG_CTRL, 32'h0);
    core_cycles(40);
    source = SOURCE_RANDOM;
    capture_log.delete();
    capture_log_on = 1;
    stream_run(length + 12);
    capture_log_on = 0;
    core_cycles(400);
    spi_frame(CMD_READ, HISTORY_BASE, 8);
    first_edge = -1;
    for (int k = 1; k <= 6; k++) begin
      if (candidate_matches(k, length)) begin
        if (first_edge > 0) error($sformatf("first dump fits a start at edge %0d and at edge %0d", first_edge, k));
        first_edge = k;
      end
    end
    // The write side leaves reset two to three edges after the restart,
    // so the first sample taken is captured at edge 3 or 4.
    if (first_edge < 0) error("first dump after the sample path reset fits no start at SAMP_CLK edges 1 to 6");
    else if (first_edge < 3 || first_edge > 4)
      error($sformatf("first sample after the sample path reset captured at SAMP_CLK edge %0d, not 3 or 4", first_edge));
    else $display("resets: the first sample after the sample path reset is the one captured at SAMP_CLK edge %0d", first_edge);
    source = SOURCE_SIGNAL;
    feed_model = 1;
    reg_write(REG_CH_ENABLE, 32'h0);
    align_enable(8'hFF, 64);
    wait_dumps(0, 3);
    pause_at(0, 200);
    check_status("after sample path reset");
    check_last_dump(0, "after sample path reset");
    check_channel_state(3, "after sample path reset");
    stream_free();

    // SPI_CS_N frame reset: frames cut at many points write nothing,
    // and the frame right after works
    step = "frame reset";
    reg_write(REG_IRQ_MASK, 32'h0000_0100);
    foreach (aborts[k]) begin
      spi_data[0] = 32'hFFFF_0000 | 32'(k);
      spi_data[1] = 32'h1F1F_1F1F;
      cs_idle_ns = SPI_NS;
      if (aborts[k] >= 56) begin
        spi_frame(CMD_WRITE, REG_IRQ_MASK, 2, aborts[k]);
      end else begin
        spi_frame(CMD_WRITE, REG_IRQ_MASK, 1, aborts[k]);
      end
      read_check(REG_IRQ_MASK, 2, $sformatf("after a write cut at bit %0d", aborts[k]));
      spi_frame(CMD_READ, REG_LAGS, 1, aborts[k] % 40 + 1);
      read_check(REG_LAGS, 1, $sformatf("after a read cut at bit %0d", aborts[k] % 40 + 1));
      cs_idle_ns = CS_IDLE_NS;
    end
    reg_write(REG_IRQ_MASK, 32'h0);

    // every reset at its minimum length at once
    step = "all resets together";
    wait_position(0, start_for(30, 56, length));
    reg_write(REG_CTRL, 32'h3);
    SPI_CS_N = 1'b1;
    RST_N = 1'b0;
    ref_model.chip_reset();
    #(RESET_MIN_NS);
    RST_N = 1'b1;
    #(RESET_TO_SPI_NS);
    read_check(REG_ID, 11, "after all resets together");
    bring_up(8'hFF, 64, RESET_LAGS, 32'h44, 32'h00FF_0302, 32'h0);
    wait_dumps(0, 3);
    pause_at(0, 200);
    for (int c = 0; c < num_ch; c++) check_channel_state(c, "after all resets");
    check_frozen_prompt(8'hFF, "after all resets");

    // RST_N in test mode, where it bypasses every synchronizer, given
    // with the clocks stopped in the middle of the passes. It must
    // clear every valid bit of the product pipeline by itself. CTRL is
    // cleared before test mode ends, so no datapath reset follows, and
    // the next passes must be exact. Three neighbouring stop cycles
    // catch the multiplier with a product in each of its stages.
    for (int trial = 0; trial < 3; trial++) begin
      step = $sformatf("RST_N in test mode, trial %0d", trial);
      stream_free();
      test_mode_reset(length, 200 + trial);
      bring_up(8'hFF, 64, RESET_LAGS, 32'h44, 32'h0, 32'h0, 1, 0);
      step = $sformatf("after RST_N in test mode, trial %0d", trial);
      wait_dumps(0, 3);
      pause_at(0, 200);
      check_frozen_prompt(8'hFF, $sformatf("after RST_N in test mode, trial %0d", trial));
      check_last_dump(5, $sformatf("after RST_N in test mode, trial %0d", trial));
    end
  endtask

  // Stop CLK stop_cycles after the FIFO write of an epoch's last
  // sample, pulse RST_N in test mode and leave test mode with CTRL
  // cleared by the first frame after the reset. In test mode the frame
  // reset is RST_N alone, so that frame must be the only one.
  task automatic test_mode_reset(int length, int stop_cycles);
    realtime edge_time;
    wait_dumps(0, ref_model.records[0].dumps + 1);
    wait_position(0, 60);
    edge_time = last_edge + real'(length - 60) * samp_period;
    #(edge_time + real'(stop_cycles) * clk_period - $realtime);
    @(posedge CLK);
    clk_hold = 1;
    feed_model = 0;
    stream_stop();
    #(10.0);
    TEST_MODE = 1'b1;
    #(10.0);
    RST_N = 1'b0;
    ref_model.chip_reset();
    #(RESET_MIN_NS);
    RST_N = 1'b1;
    #(10.0);
    clk_hold = 0;
    #(RESET_TO_SPI_NS);
    reg_write(REG_CTRL, 32'h0);
    core_cycles(10);
    TEST_MODE = 1'b0;
    core_cycles(10);
  endtask

  // ----------------------------------------------------------------
  // Run: resets swept over clock-crossing transfers
  // ----------------------------------------------------------------
  // After each reset the design answers the next access and delivers
  // exact dumps, so no half-done transfer survives it.
  task automatic short_check(string what);
    bring_up(8'h01, 64, RESET_LAGS, 32'h44, 32'h0, 32'h0, 1, 0);
    wait_dumps(0, 1);
    pause_at(0, 40, 400);
    read_check(HISTORY_BASE, 8, {what, ", first dump"});
    read_check(channel_address(0, CH_STATUS), 1, {what, ", status"});
    check_status(what);
  endtask

  task automatic pulse_rst_n();
    RST_N = 1'b0;
    ref_model.chip_reset();
    #(RESET_MIN_NS);
    RST_N = 1'b1;
  endtask

  task automatic run_reset_sweep();
    int  trial;
    real offset;

    hooks = 1;
    plan_tracking(seed + 23);
    chip_reset();
    #(RESET_TO_SPI_NS);
    discover_channels();

    // RST_N across the SPI-to-core handshake of a write, in steps of
    // half a core cycle from the requesting edge
    for (trial = 0; trial < 16; trial++) begin
      step = $sformatf("RST_N over SPI handshake, trial %0d", trial);
      fork
        reg_write(REG_IRQ_MASK, 32'h0000_0107);
        begin
          @(spi_request_event);
          #(real'(trial) * clk_period / 2.0 + 0.1);
          pulse_rst_n();
        end
      join
      #(RESET_TO_SPI_NS);
      read_check(REG_ID, 5, $sformatf("first access after RST_N %0d half cycles after a write request", trial));
      reg_write(REG_IRQ_MASK, 32'h0000_0005 + 32'(trial << 8));
      read_check(REG_IRQ_MASK, 1, "handshake after reset");
    end

    // RST_N across one FIFO write and its read, in 2 ns steps from a
    // SAMP_CLK edge
    source = SOURCE_SIGNAL;
    for (trial = 0; trial < 12; trial++) begin
      step = $sformatf("RST_N over FIFO transfer, trial %0d", trial);
      stream_free();
      wait_samples(20);
      @(posedge SAMP_CLK);
      #(real'(trial) * 2.0 + 0.3);
      pulse_rst_n();
      short_check($sformatf("after RST_N %0d ns into a FIFO transfer", trial * 2));
      stream_free();
    end

    // sample path soft reset across the same transfer: the request
    // edge of the CTRL write moves by 1.37 ns a trial against SAMP_CLK
    for (trial = 0; trial < 24; trial++) begin
      step = $sformatf("SAMP_RESET over FIFO transfer, trial %0d", trial);
      feed_model = 0;
      wait_samples(10);
      @(posedge SAMP_CLK);
      offset = real'(trial) * 1.37;
      #(offset);
      reg_write(REG_CTRL, 32'h2);
      wait_samples(4);
      stream_stop();
      reg_write(REG_CTRL, 32'h0);
      stream_run(FLUSH_EDGES);
      feed_model = 1;
      reg_write(REG_CH_ENABLE, 32'h0);
      align_enable(8'h01, 64);
      wait_dumps(0, ref_model.records[0].dumps + 1);
      pause_at(0, 40, 400);
      check_last_dump(0, $sformatf("after SAMP_RESET trial %0d", trial));
      check_status($sformatf("after SAMP_RESET trial %0d", trial));
      stream_free();
    end
  endtask

  // ----------------------------------------------------------------
  // Run: SPI frame ends (design review DR-1)
  // ----------------------------------------------------------------
  task automatic run_spi_frames();
    logic [31:0] active;
    hooks = 1;
    plan_tracking(seed + 13);
    bring_up(8'h00, 64, RESET_LAGS, 32'h44, 32'h0, 32'h0, 0);
    stream_stop();

    // writes of 1 to 3 words with SPI_CS_N raised as early as allowed;
    // the last word swaps the banks, so a repeated access shows as a
    // second swap
    step = "early SPI_CS_N";
    for (int hold = 0; hold < 3; hold++) begin
      cs_hold_ns = (hold == 0) ? CS_HOLD_MIN_NS : (hold == 1) ? 7.0 : CS_HOLD_MAX_NS;
      for (int words = 1; words <= 3; words++) begin
        for (int j = 0; j < words; j++) begin
          case (REG_BANK - 16'(words - 1) + 16'(j))
            REG_LAGS:     spi_data[j] = 32'h0102_0304 + 32'(words);
            REG_PROD_CFG: spi_data[j] = 32'h30 + 32'(hold);
            default:      spi_data[j] = 32'h2;
          endcase
        end
        spi_frame(CMD_WRITE, REG_BANK - 16'(words - 1), words);
        read_check(REG_LAGS, 3, $sformatf("%0d-word write, SPI_CS_N %0.0f ns after the last edge", words, cs_hold_ns));
        spi_data[0] = 32'h0000_0100 << words;
        spi_frame(CMD_WRITE, REG_IRQ_MASK, 1);
        for (int j = 0; j < words; j++) spi_data[j] = 32'h0;
        spi_frame(CMD_READ, REG_IRQ_MASK, words);
        check_value($sformatf("%0d-word read, early SPI_CS_N", words), spi_data[0], 32'h0000_0100 << words);
        for (int j = 1; j < words; j++)
          if (spi_known[j]) check_value($sformatf("%0d-word read word %0d", words, j), spi_data[j], spi_expect[j]);
        read_check(REG_IRQ_MASK, 4, "registers after early SPI_CS_N");
      end
    end
    cs_hold_ns = 10.0;

    // back-to-back frames with one SPI period of SPI_CS_N high
    step = "back-to-back frames";
    cs_hold_ns = CS_HOLD_MIN_NS;
    cs_idle_ns = SPI_NS;
    for (int k = 0; k < 6; k++) begin
      reg_write(REG_BANK, 32'h2);
      reg_write(REG_TPULSE, 32'h0001_0000 * 32'(k) + 32'h0000_0100);
    end
    read_check(REG_BANK, 2, "after back-to-back writes");
    cs_hold_ns = 10.0;
    cs_idle_ns = CS_IDLE_NS;

    // commands other than read and write are ignored with MISO low
    step = "other commands";
    foreach (other_commands[k]) begin
      spi_data[0] = 32'hFFFF_FFFF;
      spi_data[1] = 32'hFFFF_FFFF;
      spi_frame(other_commands[k], REG_IRQ_MASK, 2);
    end
    read_check(REG_IRQ_MASK, 7, "after ignored commands");

    // unanswered read
    // With CLK stopped the core cannot answer the fetch of word 0, so
    // the word shifts out as 0. The request completes once CLK runs.
    step = "unanswered read";
    clk_hold = 1;
    spi_frame(CMD_READ, REG_ID, 1);
    check_value("ID read with CLK stopped", spi_data[0], 32'd0);
    clk_hold = 0;
    core_cycles(40);
    read_check(REG_ID, 2, "ID after CLK restarts");

    // A read word that is fetched but never shifted out has no side
    // effect: a frame ending on E5BQ_INIT prefetches SYMBOLS, and
    // SYM_FULL must survive it.
    step = "prefetch without commit";
    plan_cfg[0] = cfg_word(REPLICA_E5AI, 1, 0, 1, 0);
    reg_write(REG_LAGS, RESET_LAGS);
    stream_free();
    configure_channel(0);
    align_enable(8'h01, 64);
    wait_dumps(0, 35);
    pause_at(0, 100, 400);
    read_check(channel_address(0, CH_STATUS), 1, "SYM_FULL set");
    check_true("channel 0 reached SYM_FULL", ref_model.records[0].sym_full);
    for (int hold = 0; hold < 2; hold++) begin
      cs_hold_ns = (hold == 0) ? CS_HOLD_MIN_NS : CS_HOLD_MAX_NS;
      read_check(channel_address(0, CH_E5BQ_INIT), 1, "frame ending before SYMBOLS");
      read_check(channel_address(0, CH_STATUS), 1, "SYM_FULL after a prefetch of SYMBOLS");
    end
    cs_hold_ns = CS_HOLD_MIN_NS;
    read_check(channel_address(0, CH_E5BQ_INIT), 2, "frame ending on SYMBOLS");
    cs_hold_ns = 10.0;
    read_check(channel_address(0, CH_STATUS), 1, "SYM_FULL after SYMBOLS was shifted out");
    check_status("after SYMBOLS reads");

    sweep_epoch_loads();
  endtask

  // ----------------------------------------------------------------
  // Carrier word loads at the first sample of an epoch
  // ----------------------------------------------------------------
  // A CARR_FREQ write is placed delta_cycles core cycles after the
  // SAMP_CLK edge that delivers an epoch's last sample, on one channel
  // at a time, over the cycles in which the next epoch latches its
  // word. The stream then pauses inside that epoch and CARR_PHASE shows
  // whether the epoch ran on the old word or the new one. A word that
  // changes after the epoch's first sample gives neither. The model
  // sees no write, so its dumps are not checked after this step.
  localparam int SWEEP_FIRST_CYCLE = -3;
  localparam int SWEEP_CYCLES      = 7;
  localparam int SWEEP_PAUSE       = 100;

  task automatic sweep_epoch_loads();
    int          length;
    int          delta_cycles;
    int          c;
    int          position;
    realtime     edge_time;
    realtime     frame_start;
    logic [31:0] written;
    logic [31:0] step_word;
    logic [31:0] difference;
    int          applied_now   [MAX_CH];
    int          applied_later [MAX_CH];

    plan_tracking(seed + 29);
    length = epoch_samples(32, NOMINAL_CODE_STEP);
    bring_up(8'hFF, 32, RESET_LAGS, 32'h44, 32'h0, 32'h0);
    step = "carrier word at the epoch start";
    for (int k = 0; k < MAX_CH; k++) begin
      applied_now[k] = 0;
      applied_later[k] = 0;
    end

    for (int trial = 0; trial < SWEEP_CYCLES * num_ch; trial++) begin
      c = trial % num_ch;
      delta_cycles = SWEEP_FIRST_CYCLE + trial / num_ch;
      step_word = hertz(real'(trial % 5 + 1) * 200.0);
      written = ref_model.records[c].word + step_word;

      wait_position(c, 10);
      edge_time = last_edge + real'(length - 10) * samp_period;
      frame_start = edge_time + real'(delta_cycles) * clk_period - (55.0 * SPI_NS + CS_SETUP_NS);
      if (frame_start > $realtime) #(frame_start - $realtime);
      else error($sformatf("trial %0d: frame start %0.1f ns late", trial, $realtime - frame_start));
      hooks = 0;
      reg_write(channel_address(c, CH_CARR_FREQ), written);
      hooks = 1;

      pause_at(c, SWEEP_PAUSE, 40);
      position = ref_model.position(c);
      spi_frame(CMD_READ, channel_address(c, CH_CARR_PHASE), 1);
      difference = spi_data[0] - spi_expect[0];
      if (!spi_known[0]) begin
        error($sformatf("channel %0d CARR_PHASE not predicted", c));
      end else if (difference == 32'd0) begin
        applied_later[c]++;
      end else if (difference == 32'(position) * step_word) begin
        applied_now[c]++;
        ref_model.paths[c].carrier_step = written;
        ref_model.paths[c].carrier_phase = spi_data[0];
      end else begin
        error($sformatf("channel %0d CARR_FREQ write %0d cycles after the epoch's last sample: CARR_PHASE %08h, expected %08h (old word) or %08h (new word from the first sample)",
                        c, delta_cycles, spi_data[0], spi_expect[0],
                        spi_expect[0] + 32'(position) * step_word));
        ref_model.paths[c].carrier_phase = spi_data[0];
      end
      ref_model.records[c].word = written;
      stream_free();
    end

    for (int k = 0; k < num_ch; k++) begin
      $display("epoch loads: channel %0d took %0d writes in the epoch they met, %0d in the next",
               k, applied_now[k], applied_later[k]);
      if (applied_now[k] == 0 || applied_later[k] == 0)
        error($sformatf("channel %0d: the sweep did not cross the epoch's first sample", k));
    end
    stream_stop();
  endtask

  logic [7:0] other_commands [5] = '{8'h00, 8'h01, 8'h0B, 8'h82, 8'hFF};

  // ----------------------------------------------------------------
  // Run: slot frame (design review DR-2)
  // ----------------------------------------------------------------
  task automatic run_slots();
    int length;
    play_case("search");

    // every channel on its own satellite, sample clock offset
    hooks = 1;
    plan_tracking(seed + 17);
    samp_period = SAMP_NS / (1.0 - samp_ppm * 1.0e-6);
    length = epoch_samples(64, NOMINAL_CODE_STEP);
    bring_up(8'hFF, 64, RESET_LAGS, 32'h46, 32'h0, 32'h0);
    wait_dumps(0, 6);
    pause_at(0, 200);
    for (int c = 0; c < num_ch; c++) begin
      check_last_dump(c, "slot frame");
      check_channel_state(c, "slot frame");
    end
    check_frozen_prompt(8'hFF, "slot frame");

    // each channel's strongest tap is its prompt tap
    for (int c = 0; c < num_ch; c++) begin
      longint best;
      longint power;
      int     best_tap;
      best = -1;
      best_tap = -1;
      for (int tap = 0; tap < 8; tap++) begin
        power = longint'(ref_model.last_i[c][tap]) * ref_model.last_i[c][tap]
              + longint'(ref_model.last_q[c][tap]) * ref_model.last_q[c][tap];
        if (power > best) begin
          best = power;
          best_tap = tap;
        end
      end
      if (best_tap != 4) error($sformatf("channel %0d peaks on tap %0d, not its prompt", c, best_tap));
    end
    samp_period = SAMP_NS / (1.0 + samp_ppm * 1.0e-6);
  endtask

  // ----------------------------------------------------------------
  // Run: scan shift
  // ----------------------------------------------------------------
  task automatic run_shift();
    noise_source pick;
    logic        irq_at_entry;
    logic        tpulse_at_entry;
    logic        miso_at_entry;
    int          irq_moves;
    int          tpulse_moves;
    int          miso_moves;
    int          scan_moves;
    logic        chained;
    logic [31:0] words_even;
    logic [31:0] words_odd;

    hooks = 1;
    plan_tracking(seed + 19);
    bring_up(8'hFF, 64, RESET_LAGS, 32'h44, 32'h0, 32'hFFFF_FF07);
    wait_dumps(0, 3);
    pause_at(0, 200);
    read_check(HISTORY_BASE, 24, "history before shift");
    read_check(HISTORY_BASE + 16'h700, 24, "channel 7 history before shift");

    // shift: RST_N high, SPI idle, random chain data at 10 ns. The
    // logic keeps running on the shift clocks, so IRQ would follow any
    // STATUS bit it sets; every source is masked out first.
    reg_write(REG_IRQ_MASK, 32'h0);

    // TPULSE rises at an epoch end just before the shift and stays high
    // over it. Its width is counted in group 3 clock edges, which in
    // shift are every fourth TEST_CLK edge, so the fall after the shift
    // shows how often group 3 was clocked.
    step = "TPULSE before shift";
    reg_write(REG_TPULSE, {16'(TPULSE_WIDTH), 16'h0100});
    stream_free();
    wait_tpulse(1'b1, 3000);
    if (TPULSE !== 1'b1) error("no TPULSE at the epoch end before the shift");
    stream_stop();

    step = "shift";
    pick = new(32'h5CA1_1AB5);
    TEST_MODE = 1'b1;
    #(20.0);
    clk_hold = 1;
    #(20.0);
    SCAN_EN = 1'b1;
    #(20.0);
    clk_hold = 0;
    #(20.0);
    irq_at_entry = IRQ;
    tpulse_at_entry = TPULSE;
    miso_at_entry = SPI_MISO;
    test_clock_on = 1;
    irq_moves = 0;
    tpulse_moves = 0;
    miso_moves = 0;
    scan_moves = 0;
    for (int edge_count = 0; edge_count < SHIFT_EDGES; edge_count++) begin
      // power window: the second load, with every chain already random
      if (edge_count == LOAD_EDGES) $display("FIGURE shift_start_ns %0d", $rtoi($realtime));
      @(negedge TEST_CLK);
      SCAN_IN = 12'(pick.next());
      if (SCAN_OUT !== 12'd0) scan_moves++;
      if (IRQ !== irq_at_entry) irq_moves++;
      if (TPULSE !== tpulse_at_entry) tpulse_moves++;
      if (SPI_MISO !== miso_at_entry) miso_moves++;
    end
    $display("FIGURE shift_end_ns %0d", $rtoi($realtime));

    // A netlist with scan chains shifts the flops' own contents out on
    // SCAN_OUT, and the flops behind IRQ, TPULSE and SPI_MISO take scan
    // data. The outputs then move by design, and the chains are checked
    // by the gate-level shift simulation instead.
    chained = (scan_moves != 0);
    if (chained)
      $display("veneer_tb: SCAN_OUT moved in %0d of %0d cycles, scan chains present", scan_moves, SHIFT_EDGES);
    else if (irq_moves + tpulse_moves + miso_moves != 0)
      error($sformatf("outputs not static in shift: IRQ %0d (from %b), TPULSE %0d (from %b), SPI_MISO %0d (from %b) of %0d cycles",
                      irq_moves, irq_at_entry, tpulse_moves, tpulse_at_entry, miso_moves, miso_at_entry, SHIFT_EDGES));
    test_clock_on = 0;
    clk_hold = 1;
    #(20.0);
    SCAN_EN = 1'b0;
    #(20.0);
    clk_hold = 0;
    #(20.0);
    TEST_MODE = 1'b0;
    SCAN_IN = 12'd0;

    // TPULSE width in group 3 clock edges, where its counter kept its
    // functional value over the shift
    step = "TPULSE after shift";
    if (!chained) begin
      wait_tpulse(1'b0, TPULSE_WIDTH);
      if (TPULSE !== 1'b0)
        error($sformatf("TPULSE still high %0d core cycles after the shift", TPULSE_WIDTH));
      else if (tpulse_fall_edges - tpulse_rise_edges != TPULSE_WIDTH)
        error($sformatf("TPULSE high for %0d group 3 clock edges over a shift of %0d TEST_CLK edges, expected %0d",
                        tpulse_fall_edges - tpulse_rise_edges, shift_edge, TPULSE_WIDTH));
    end

    // functional again: reset, SRAM contents untouched by shift
    step = "after shift";
    chip_reset();
    #(RESET_TO_SPI_NS);
    read_check(REG_ID, 11, "registers after shift and reset");
    reg_write(REG_CTRL, 32'h2);
    read_check(HISTORY_BASE, 24, "history after shift");
    read_check(HISTORY_BASE + 16'h700, 24, "channel 7 history after shift");
    bring_up(8'hFF, 64, RESET_LAGS, 32'h44, 32'h00FF_0302, 32'h0);
    wait_dumps(0, 4);
    pause_at(0, 200);
    for (int c = 0; c < num_ch; c++) check_channel_state(c, "after shift");
    check_frozen_prompt(8'hFF, "after shift");

    // carrier words after a datapath reset
    // The reset clears each channel's latched carrier word, which only a
    // shift clocks into the phase of a disabled channel. The first shift
    // edge of a group loads the word, so the phase ends one word short of
    // the group's edge count. Both channels of a slice share the group
    // clock and must end on the same number of words.
    step = "carrier words after a datapath reset";
    reg_write(REG_CH_ENABLE, 32'h0);
    for (int c = 0; c < num_ch; c++) reg_write(channel_address(c, CH_CARR_FREQ), 32'(c + 1) << 20);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h0);
    core_cycles(20);
    TEST_MODE = 1'b1;
    #(20.0);
    clk_hold = 1;
    #(20.0);
    SCAN_EN = 1'b1;
    #(20.0);
    clk_hold = 0;
    #(20.0);
    test_clock_on = 1;
    scan_moves = 0;
    repeat (40) begin
      @(negedge TEST_CLK);
      if (SCAN_OUT !== 12'd0) scan_moves++;
    end
    test_clock_on = 0;
    clk_hold = 1;
    #(20.0);
    SCAN_EN = 1'b0;
    #(20.0);
    clk_hold = 0;
    #(20.0);
    TEST_MODE = 1'b0;
    core_cycles(20);
    if (chained || scan_moves != 0)
      $display("veneer_tb: carrier words after a datapath reset not checked, scan chains present");
    else
      for (int c = 0; c + 1 < num_ch; c += 2) begin
        spi_frame(CMD_READ, channel_address(c, CH_CARR_PHASE), 1);
        words_even = spi_data[0];
        spi_frame(CMD_READ, channel_address(c + 1, CH_CARR_PHASE), 1);
        words_odd = spi_data[0];
        if (words_even % (32'(c + 1) << 20) != 0 || words_odd % (32'(c + 2) << 20) != 0
            || words_even / (32'(c + 1) << 20) != words_odd / (32'(c + 2) << 20)
            || words_even / (32'(c + 1) << 20) < 9 || words_even / (32'(c + 1) << 20) > 10)
          error($sformatf("CARR_PHASE after a shift of 40 edges: channel %0d %08h (word %08h), channel %0d %08h (word %08h), expected 9 or 10 words on both",
                          c, words_even, 32'(c + 1) << 20, c + 1, words_odd, 32'(c + 2) << 20));
      end
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  initial begin : main
    #1;
    $display("veneer_tb: test %s, CLK %0.3f ns, SAMP_CLK %0.4f ns", test_name, clk_period, samp_period);
    case (test_name)
      "workload":    run_workload();
      "registers":   run_registers();
      "banks":       run_banks();
      "symbols":     run_symbols();
      "loop":        run_loop();
      "overflow":    run_overflow();
      "bist":        run_bist();
      "resets":      run_resets();
      "reset_sweep": run_reset_sweep();
      "spi_frames":  run_spi_frames();
      "slots":       run_slots();
      "shift":       run_shift();
      default:       error($sformatf("unknown test '%s'", test_name));
    endcase
    if (ref_model.complaint != "") error({"reference model: ", ref_model.complaint});
    $display("veneer_tb: %0.1f us simulated, %0d SPI frames, %0d samples into the model",
             $realtime / 1000.0, spi_frames, samples_fed);
    finish_run();
  end

endmodule
