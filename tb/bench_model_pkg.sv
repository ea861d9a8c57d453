// ------------------------------------------------------------------
// bench_model_pkg.sv   Testbench reference arithmetic and signal source
// ------------------------------------------------------------------

package bench_model_pkg;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------
  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_CTRL      = 16'h0001;
  localparam logic [15:0] REG_CH_ENABLE = 16'h0002;
  localparam logic [15:0] REG_STATUS    = 16'h0003;
  localparam logic [15:0] REG_IRQ_MASK  = 16'h0004;
  localparam logic [15:0] REG_LAGS      = 16'h0005;
  localparam logic [15:0] REG_PROD_CFG  = 16'h0006;
  localparam logic [15:0] REG_BANK      = 16'h0007;
  localparam logic [15:0] REG_LOOP_CFG  = 16'h0008;
  localparam logic [15:0] REG_EPOCH     = 16'h0009;
  localparam logic [15:0] REG_TPULSE    = 16'h000A;
  localparam logic [15:0] REG_BIST      = 16'h000B;

  localparam logic [15:0] CH_BASE       = 16'h0100;
  localparam int          CH_STRIDE     = 32'h20;
  localparam int          CH_CARR_FREQ  = 32'h00;
  localparam int          CH_CODE_STEP  = 32'h01;
  localparam int          CH_CODE_STEER = 32'h02;
  localparam int          CH_CFG        = 32'h03;
  localparam int          CH_E5AI_INIT  = 32'h04;
  localparam int          CH_E5AQ_INIT  = 32'h05;
  localparam int          CH_E5BI_INIT  = 32'h06;
  localparam int          CH_E5BQ_INIT  = 32'h07;
  localparam int          CH_SYMBOLS    = 32'h08;
  localparam int          CH_STATUS     = 32'h09;
  localparam int          CH_LOOP_INTEG = 32'h0A;
  localparam int          CH_CARR_PHASE = 32'h0B;

  localparam logic [15:0] HISTORY_BASE  = 16'h1000;
  localparam logic [15:0] BANK_BASE     = 16'h2000;

  localparam logic [31:0] ID_BASE           = 32'h5644_0100;
  localparam logic [31:0] NOMINAL_CODE_STEP = 32'd715827883;
  localparam int          RESET_EPOCH_CHIPS = 10230;
  localparam logic [31:0] RESET_LAGS        = 32'h1408_0401;
  localparam logic [31:0] RESET_INIT        = 32'h0000_7FFF;
  localparam logic [31:0] CH_CFG_MASK       = 32'h01F1_F337;
  localparam logic [31:0] INIT_MASK         = 32'h0FFF_FFFF;

  localparam int MAX_CH       = 8;
  localparam int DELAY_DEPTH  = 29;
  localparam int ACC_LIMIT    = 32767;
  localparam int PRODUCT_LIMIT = (1 << 23) - 1;

  localparam int REPLICA_FULL = 0;
  localparam int REPLICA_E5AI = 1;
  localparam int REPLICA_E5AQ = 2;
  localparam int REPLICA_E5BI = 3;
  localparam int REPLICA_E5BQ = 4;

  function automatic logic [15:0] channel_address(int channel, int offset);
    return CH_BASE + 16'(CH_STRIDE * channel + offset);
  endfunction

  // ----------------------------------------------------------------
  // Arithmetic
  // ----------------------------------------------------------------
  // round(5 cos(2 pi p / 16)) and round(5 sin(2 pi p / 16))
  localparam int ROT_COS [16] = '{5, 5, 4, 2, 0, -2, -4, -5, -5, -5, -4, -2, 0, 2, 4, 5};
  localparam int ROT_SIN [16] = '{0, 2, 4, 5, 5, 5, 4, 2, 0, -2, -4, -5, -5, -5, -4, -2};

  function automatic int sample_i(logic [7:0] sample);
    return int'($signed(sample[7:4]));
  endfunction

  function automatic int sample_q(logic [7:0] sample);
    return int'($signed(sample[3:0]));
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sat24(longint value);
    return int'(clamp(value, -PRODUCT_LIMIT, PRODUCT_LIMIT));
  endfunction

  // ----------------------------------------------------------------
  // Code generators
  // ----------------------------------------------------------------
  // Feedback taps are bits [14:1] of the octal generator polynomials of
  // the Galileo OS SIS ICD (E5 primary codes), indexed E5a-I, E5a-Q,
  // E5b-I, E5b-Q.
  localparam int POLY1 [4] = '{'o40503, 'o40503, 'o64021, 'o64021};
  localparam int POLY2 [4] = '{'o50661, 'o50661, 'o51445, 'o43143};

  function automatic logic [13:0] mask1(int component);
    return 14'(POLY1[component] >> 1);
  endfunction

  function automatic logic [13:0] mask2(int component);
    return 14'(POLY2[component] >> 1);
  endfunction

  function automatic logic [13:0] code_step_register(logic [13:0] state, logic [13:0] mask);
    return {state[12:0], ^(state & mask)};
  endfunction

  // ----------------------------------------------------------------
  // AltBOC eight-phase table
  // ----------------------------------------------------------------
  // Phase of the constant-envelope AltBOC sum of the Galileo OS SIS ICD
  // (E5 AltBOC modulation), quantised to multiples of 45 degrees.
  function automatic int altboc_phase(int code_bits, int segment);
    real root2;
    real single_levels [8];
    real product_levels [8];
    real eai, eaq, ebi, ebq, pai, paq, pbi, pbq;
    real s_now, s_late, p_now, p_late;
    real re, im, angle;
    int  index;

    root2 = $sqrt(2.0);
    single_levels  = '{(root2 + 1) / 2, 0.5, -0.5, -(root2 + 1) / 2,
                       -(root2 + 1) / 2, -0.5, 0.5, (root2 + 1) / 2};
    product_levels = '{(1 - root2) / 2, 0.5, -0.5, (root2 - 1) / 2,
                       (root2 - 1) / 2, -0.5, 0.5, (1 - root2) / 2};
    eai = ((code_bits >> 3) & 1) ? -1.0 : 1.0;
    eaq = ((code_bits >> 2) & 1) ? -1.0 : 1.0;
    ebi = ((code_bits >> 1) & 1) ? -1.0 : 1.0;
    ebq = (code_bits & 1) ? -1.0 : 1.0;
    pai = eaq * ebi * ebq;
    paq = eai * ebi * ebq;
    pbi = ebq * eai * eaq;
    pbq = ebi * eai * eaq;
    s_now  = single_levels[segment];
    s_late = single_levels[(segment + 6) % 8];
    p_now  = product_levels[segment];
    p_late = product_levels[(segment + 6) % 8];

    // (a + jb)(c + jd) = (ac - bd) + j(ad + bc)
    re = eai * s_now + eaq * s_late
       + ebi * s_now - ebq * s_late
       + pai * p_now + paq * p_late
       + pbi * p_now - pbq * p_late;
    im = -eai * s_late + eaq * s_now
       + ebi * s_late + ebq * s_now
       - pai * p_late + paq * p_now
       + pbi * p_late + pbq * p_now;
    angle = $atan2(im, re) / (3.14159265358979 / 4.0);
    index = int'(angle);
    return ((index % 8) + 8) % 8;
  endfunction

  int altboc_table [128];
  bit altboc_ready = 0;

  function automatic int altboc_lookup(int code_bits, int segment);
    if (!altboc_ready) begin
      for (int k = 0; k < 128; k++) altboc_table[k] = altboc_phase(k >> 3, k & 7);
      altboc_ready = 1;
    end
    return altboc_table[code_bits * 8 + segment];
  endfunction

  function automatic int replica_phase(int select, logic [3:0] bits, int segment);
    // bits[3] eaI, bits[2] eaQ, bits[1] ebI, bits[0] ebQ
    case (select)
      REPLICA_FULL: return altboc_lookup(int'(bits), segment);
      REPLICA_E5AI: return ((-segment + 4 * int'(bits[3])) % 8 + 8) % 8;
      REPLICA_E5AQ: return ((-segment + 2 + 4 * int'(bits[2])) % 8 + 8) % 8;
      REPLICA_E5BI: return (segment + 4 * int'(bits[1])) % 8;
      REPLICA_E5BQ: return (segment + 2 + 4 * int'(bits[0])) % 8;
      default:      return -1;
    endcase
  endfunction

  function automatic int segment_of(int chip_count, logic [31:0] code_phase);
    return (4 * (chip_count & 1) + ((int'(code_phase[31:24]) * 12) >> 8)) % 8;
  endfunction

  // ----------------------------------------------------------------
  // Code and replica state of a channel or a transmitter
  // ----------------------------------------------------------------
  class code_source;
    int          replica;
    logic [31:0] inits [4];
    logic [13:0] register1 [4];
    logic [13:0] register2 [4];
    logic [31:0] code_phase;
    int          chip_count;
    int          epoch;

    function new(int select, logic [31:0] init_words [4]);
      replica = select;
      inits   = init_words;
      code_phase = 0;
      chip_count = 0;
      epoch = 0;
      reload();
    endfunction

    function void reload();
      for (int component = 0; component < 4; component++) begin
        register1[component] = inits[component][13:0];
        register2[component] = inits[component][27:14];
      end
    endfunction

    function logic [3:0] code_bits();
      logic [3:0] bits;
      for (int component = 0; component < 4; component++)
        bits[3 - component] = register1[component][13] ^ register2[component][13];
      return bits;
    endfunction

    function int phase_index();
      return replica_phase(replica, code_bits(), segment_of(chip_count, code_phase));
    endfunction

    // Returns 1 when this sample closes an epoch.
    function bit advance(logic [31:0] step, int epoch_chips);
      logic [32:0] sum;
      sum = {1'b0, code_phase} + {1'b0, step};
      code_phase = sum[31:0];
      if (!sum[32]) return 0;
      chip_count++;
      if (chip_count == epoch_chips) begin
        chip_count = 0;
        reload();
        epoch++;
        return 1;
      end
      for (int component = 0; component < 4; component++) begin
        register1[component] = code_step_register(register1[component], mask1(component));
        register2[component] = code_step_register(register2[component], mask2(component));
      end
      return 0;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Channel configuration as the host wrote it
  // ----------------------------------------------------------------
  class channel_config;
    logic [31:0] code_step;
    logic [31:0] code_steer;
    logic [31:0] cfg_word;
    logic [31:0] inits [4];

    function new();
      code_step  = NOMINAL_CODE_STEP;
      code_steer = 0;
      cfg_word   = 0;
      for (int component = 0; component < 4; component++) inits[component] = RESET_INIT;
    endfunction

    function int replica();    return int'(cfg_word[2:0]); endfunction
    function int spacing();    return int'(cfg_word[5:4]) + 1; endfunction
    function int sym_slot();   return int'(cfg_word[9:8]); endfunction
    function int sym_len();    return (cfg_word[16:12] == 0) ? 32 : int'(cfg_word[16:12]); endfunction
    function int sym_offset(); return int'(cfg_word[24:20]); endfunction
  endclass

  // ----------------------------------------------------------------
  // Slice side of one channel
  // ----------------------------------------------------------------
  class channel_path;
    channel_config config_;
    code_source    code;
    logic [31:0]   carrier_phase;
    logic [31:0]   carrier_step;
    int            delay_line [DELAY_DEPTH];
    int            tap_i [8];
    int            tap_q [8];
    bit            epoch_first;
    int            position;

    function new(channel_config config_in);
      config_ = config_in;
      code = new(config_in.replica(), config_in.inits);
      carrier_phase = 0;
      carrier_step  = 0;
      foreach (delay_line[k]) delay_line[k] = 0;
      foreach (tap_i[k]) begin
        tap_i[k] = 0;
        tap_q[k] = 0;
      end
      epoch_first = 1;
      position = 0;
    endfunction

    function int epoch();
      return code.epoch;
    endfunction

    // One sample. Returns 1 with dump_i/dump_q filled when it closes an
    // epoch; saturated reports an accumulator clamp.
    function bit push(logic [7:0] sample, int epoch_chips, output int dump_i [8],
                      output int dump_q [8], output bit saturated);
      logic [31:0] step;
      longint      steered;
      int          index;
      int          spacing;
      int          carrier;
      int          p;
      int          rot_i;
      int          rot_q;
      int          i;
      int          q;
      bit          closed;

      step = config_.code_step;
      if (epoch_first && config_.code_steer != 0) begin
        steered = longint'(config_.code_step) + longint'($signed(config_.code_steer));
        step = 32'(clamp(steered, 0, 64'hFFFF_FFFF));
        config_.code_steer = 0;
      end

      code.replica = config_.replica();
      code.inits = config_.inits;
      index = code.phase_index();
      for (int k = DELAY_DEPTH - 1; k > 0; k--) delay_line[k] = delay_line[k - 1];
      delay_line[0] = index;
      spacing = config_.spacing();

      carrier = int'(carrier_phase[31:28]);
      i = sample_i(sample);
      q = sample_q(sample);
      saturated = 0;
      for (int tap = 0; tap < 8; tap++) begin
        p = (carrier + 2 * delay_line[tap * spacing]) & 15;
        rot_i = (i * ROT_COS[p] + q * ROT_SIN[p]) >>> 1;
        rot_q = (q * ROT_COS[p] - i * ROT_SIN[p]) >>> 1;
        tap_i[tap] += rot_i;
        tap_q[tap] += rot_q;
        if (tap_i[tap] > ACC_LIMIT || tap_i[tap] < -ACC_LIMIT) saturated = 1;
        if (tap_q[tap] > ACC_LIMIT || tap_q[tap] < -ACC_LIMIT) saturated = 1;
        tap_i[tap] = int'(clamp(tap_i[tap], -ACC_LIMIT, ACC_LIMIT));
        tap_q[tap] = int'(clamp(tap_q[tap], -ACC_LIMIT, ACC_LIMIT));
      end

      carrier_phase = carrier_phase + carrier_step;
      epoch_first = 0;
      position++;
      closed = code.advance(step, epoch_chips);
      if (closed) begin
        dump_i = tap_i;
        dump_q = tap_q;
        foreach (tap_i[k]) begin
          tap_i[k] = 0;
          tap_q[k] = 0;
        end
        epoch_first = 1;
        position = 0;
      end
      return closed;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Product unit side of one channel
  // ----------------------------------------------------------------
  class channel_record;
    int          hist_i [256];
    int          hist_q [256];
    bit          hist_known [256];
    int          hist_epoch;
    int          count;
    int          dumps;
    bit          first_pass;
    logic [31:0] word;
    logic [31:0] integ;
    int          pending_dump [$];
    int          pending_error [$];
    bit          sat;
    bit          sym_ovf;
    logic [31:0] symbols;
    int          sym_count;
    bit          sym_full;
    int          sym_wait;
    int          sym_pos;
    longint      sym_sum;
    bit          sym_drop;

    function new();
      foreach (hist_known[k]) begin
        hist_known[k] = 0;
        hist_i[k] = 0;
        hist_q[k] = 0;
      end
      reset_run();
      word = 0;
      integ = 0;
      sat = 0;
      sym_ovf = 0;
      symbols = 0;
      sym_count = 0;
      sym_full = 0;
    endfunction

    function void reset_run();
      hist_epoch = 0;
      count = 0;
      dumps = 0;
      first_pass = 1;
      sym_wait = 0;
      sym_pos = 0;
      sym_sum = 0;
      sym_drop = 0;
    endfunction

    function void shift_symbol(bit value);
      if (sym_full) sym_ovf = 1;
      symbols = {symbols[30:0], value};
      if (sym_count < 32) sym_count++;
      if (sym_count == 32) sym_full = 1;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Register and datapath model, fed in port order
  // ----------------------------------------------------------------
  class veneer_ref;
    int            num_ch;
    bit            dp_reset;
    bit            samp_reset;
    logic [7:0]    ch_enable;
    bit            fifo_ovf;
    bit            queue_ovf;
    bit            bist_done;
    logic [31:0]   irq_mask;
    int            lags [4];
    int            scale;
    int            prompt_tap;
    int            bank_active;
    int            kp;
    int            ki;
    logic [7:0]    loop_enable;
    int            epoch_chips;
    logic [31:0]   tpulse;
    int            bank_i [2][256];
    int            bank_q [2][256];
    bit            bank_known [2][256];
    channel_config configs [MAX_CH];
    channel_path   paths [MAX_CH];
    channel_record records [MAX_CH];
    longint        samples_seen;
    int            dump_count [MAX_CH];
    // last dump of each channel, for reporting
    int            last_i [MAX_CH][8];
    int            last_q [MAX_CH][8];
    // per-dump observation, for tests that look at products
    int            last_product_i [MAX_CH][8][4];
    int            last_product_q [MAX_CH][8][4];
    bit            last_product_valid [MAX_CH][8][4];
    int            last_loop_error [MAX_CH];
    bit            last_loop_valid [MAX_CH];
    string         complaint;

    function new(int channels);
      num_ch = channels;
      complaint = "";
      power_on();
      for (int c = 0; c < MAX_CH; c++) begin
        configs[c] = new();
        paths[c]   = null;
        records[c] = new();
        dump_count[c] = 0;
      end
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 256; a++) begin
          bank_known[b][a] = 0;
          bank_i[b][a] = 0;
          bank_q[b][a] = 0;
        end
    endfunction

    // Register block reset (RST_N). SRAM contents are kept.
    function void power_on();
      dp_reset    = 1;
      samp_reset  = 1;
      ch_enable   = 0;
      fifo_ovf    = 0;
      queue_ovf   = 0;
      bist_done   = 0;
      irq_mask    = 0;
      lags        = '{1, 4, 8, 20};
      scale       = 0;
      prompt_tap  = 4;
      bank_active = 0;
      kp          = 0;
      ki          = 0;
      loop_enable = 0;
      epoch_chips = RESET_EPOCH_CHIPS;
      tpulse      = 0;
      samples_seen = 0;
    endfunction

    function void chip_reset();
      power_on();
      for (int c = 0; c < MAX_CH; c++) begin
        configs[c] = new();
        paths[c] = null;
        records[c].reset_run();
        records[c].word = 0;
        records[c].integ = 0;
        records[c].pending_dump.delete();
        records[c].pending_error.delete();
        records[c].sat = 0;
        records[c].sym_ovf = 0;
        records[c].symbols = 0;
        records[c].sym_count = 0;
        records[c].sym_full = 0;
      end
    endfunction

    // --------------------------------------------------------------
    // Sample port
    // --------------------------------------------------------------
    function void push(logic [7:0] sample);
      int  dump_i [8];
      int  dump_q [8];
      bit  saturated;
      bit  closed;
      if (dp_reset || samp_reset) return;
      samples_seen++;
      for (int c = 0; c < num_ch; c++) begin
        if (paths[c] == null) continue;
        if (paths[c].epoch_first) begin
          apply_loop_updates(c, paths[c].epoch() - 2);
          paths[c].carrier_step = records[c].word;
        end
        closed = paths[c].push(sample, epoch_chips, dump_i, dump_q, saturated);
        if (saturated) records[c].sat = 1;
        if (closed) product_pass(c, dump_i, dump_q);
      end
    endfunction

    // --------------------------------------------------------------
    // Product pass for one dump
    // --------------------------------------------------------------
    function void product_pass(int c, int dump_i [8], int dump_q [8]);
      channel_record record;
      channel_config cfg;
      int     slot;
      int     lag;
      int     address;
      int     past;
      longint xi;
      longint xq;
      int     yi;
      int     yq;
      int     bank;
      int     value;

      record = records[c];
      cfg = configs[c];
      slot = record.hist_epoch;
      for (int tap = 0; tap < 8; tap++) begin
        record.hist_i[slot * 8 + tap] = dump_i[tap];
        record.hist_q[slot * 8 + tap] = dump_q[tap];
        record.hist_known[slot * 8 + tap] = 1;
        last_i[c][tap] = dump_i[tap];
        last_q[c][tap] = dump_q[tap];
      end
      record.hist_epoch = (slot + 1) % 32;
      if (record.count < 32) record.count++;
      record.dumps++;
      dump_count[c]++;

      bank = bank_active;
      for (int tap = 0; tap < 8; tap++) begin
        for (int lag_slot = 0; lag_slot < 4; lag_slot++) begin
          lag = lags[lag_slot];
          address = (c << 5) | (tap << 2) | lag_slot;
          last_product_valid[c][tap][lag_slot] = 0;
          if (record.count > lag) begin
            past = ((slot - lag + 32) % 32) * 8 + tap;
            if (!record.hist_known[past]) complaint = "product read unwritten history";
            xi = longint'(dump_i[tap]) * record.hist_i[past] + longint'(dump_q[tap]) * record.hist_q[past];
            xq = longint'(dump_q[tap]) * record.hist_i[past] - longint'(dump_i[tap]) * record.hist_q[past];
            yi = sat24(xi >>> scale);
            yq = sat24(xq >>> scale);
            last_product_i[c][tap][lag_slot] = yi;
            last_product_q[c][tap][lag_slot] = yq;
            last_product_valid[c][tap][lag_slot] = 1;
            if (record.first_pass) begin
              bank_i[bank][address] = yi;
              bank_q[bank][address] = yq;
            end else begin
              bank_i[bank][address] = sat24(longint'(bank_i[bank][address]) + yi);
              bank_q[bank][address] = sat24(longint'(bank_q[bank][address]) + yq);
            end
            bank_known[bank][address] = 1;
          end else if (record.first_pass) begin
            bank_i[bank][address] = 0;
            bank_q[bank][address] = 0;
            bank_known[bank][address] = 1;
          end
        end
      end
      record.first_pass = 0;

      // symbol unit
      if (record.sym_wait > 0) begin
        record.sym_wait--;
      end else begin
        if (!last_product_valid[c][prompt_tap][cfg.sym_slot()]) begin
          record.sym_drop = 1;
        end else begin
          value = last_product_i[c][prompt_tap][cfg.sym_slot()];
          record.sym_sum = clamp(record.sym_sum + value, -(64'sd1 <<< 31), (64'sd1 <<< 31) - 1);
        end
        if (record.sym_pos == cfg.sym_len() - 1) begin
          if (!record.sym_drop) record.shift_symbol(record.sym_sum < 0);
          record.sym_pos = 0;
          record.sym_sum = 0;
          record.sym_drop = 0;
        end else begin
          record.sym_pos++;
        end
      end

      // frequency loop, applied after the next epoch's first sample
      last_loop_valid[c] = 0;
      if (last_product_valid[c][prompt_tap][0] && loop_enable[c]) begin
        yi = last_product_i[c][prompt_tap][0];
        yq = last_product_q[c][prompt_tap][0];
        last_loop_error[c] = (yi >= 0) ? yq : -yq;
        last_loop_valid[c] = 1;
        record.pending_dump.push_back(record.dumps - 1);
        record.pending_error.push_back(last_loop_error[c]);
      end
    endfunction

    function void apply_loop_updates(int c, int last_dump);
      channel_record record;
      int error;
      record = records[c];
      while (record.pending_dump.size() > 0 && record.pending_dump[0] <= last_dump) begin
        error = record.pending_error[0];
        void'(record.pending_dump.pop_front());
        void'(record.pending_error.pop_front());
        record.integ = record.integ + 32'(error >>> ki);
        record.word  = record.integ + 32'(error >>> kp);
      end
    endfunction

    // Host access inside an epoch: every pass of earlier dumps is done.
    function void settle();
      for (int c = 0; c < num_ch; c++) apply_loop_updates(c, 1 << 30);
    endfunction

    // --------------------------------------------------------------
    // Enable and reset
    // --------------------------------------------------------------
    function void enable_channel(int c);
      paths[c] = new(configs[c]);
      records[c].reset_run();
      records[c].sym_wait = configs[c].sym_offset();
      records[c].pending_dump.delete();
      records[c].pending_error.delete();
      records[c].symbols = 0;
      records[c].sym_count = 0;
      records[c].sym_full = 0;
    endfunction

    // Every channel register but CARR_FREQ returns to its reset value.
    function void datapath_reset();
      for (int c = 0; c < MAX_CH; c++) begin
        paths[c] = null;
        configs[c] = new();
        records[c].sat = 0;
        records[c].reset_run();
        records[c].pending_dump.delete();
        records[c].pending_error.delete();
        records[c].integ = 0;
        records[c].symbols = 0;
        records[c].sym_count = 0;
        records[c].sym_full = 0;
        records[c].sym_ovf = 0;
      end
    endfunction

    // Memory BIST holds the datapath reset and overwrites every SRAM.
    function void bist_run();
      datapath_reset();
      for (int c = 0; c < MAX_CH; c++) begin
        foreach (records[c].hist_known[a]) records[c].hist_known[a] = 0;
        if (!dp_reset && ch_enable[c]) enable_channel(c);
      end
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 256; a++) bank_known[b][a] = 0;
      for (int c = 0; c < MAX_CH; c++) records[c].integ = records[c].word;
    endfunction

    // --------------------------------------------------------------
    // Host writes
    // --------------------------------------------------------------
    function void write(logic [15:0] address, logic [31:0] data);
      int c;
      int offset;
      bit new_dp_reset;
      settle();
      case (address)
        REG_CTRL: begin
          new_dp_reset = data[0];
          if (new_dp_reset && !dp_reset) datapath_reset();
          if (dp_reset && !new_dp_reset)
            for (int k = 0; k < MAX_CH; k++) records[k].integ = records[k].word;
          dp_reset = new_dp_reset;
          samp_reset = data[1];
          if (!dp_reset)
            for (int k = 0; k < num_ch; k++)
              if (ch_enable[k] && paths[k] == null) enable_channel(k);
        end
        REG_CH_ENABLE: begin
          for (int k = 0; k < num_ch; k++) begin
            if (data[k] && !ch_enable[k] && !dp_reset) enable_channel(k);
            if (!data[k] && ch_enable[k]) paths[k] = null;
          end
          ch_enable = data[7:0] & 8'((1 << num_ch) - 1);
        end
        REG_STATUS: begin
          if (data[0]) fifo_ovf = 0;
          if (data[1]) queue_ovf = 0;
          if (data[2]) bist_done = 0;
          for (int k = 0; k < num_ch; k++) begin
            if (data[16 + k]) records[k].sat = 0;
            if (data[24 + k]) records[k].sym_ovf = 0;
          end
        end
        REG_IRQ_MASK: irq_mask = data & status_mask();
        REG_LAGS:     for (int s = 0; s < 4; s++) lags[s] = int'(data[8 * s +: 5]);
        REG_PROD_CFG: begin
          scale = int'(data[3:0]);
          prompt_tap = int'(data[6:4]);
        end
        REG_BANK: begin
          if (data[1]) begin
            bank_active ^= 1;
            for (int k = 0; k < MAX_CH; k++) records[k].first_pass = 1;
          end
        end
        REG_LOOP_CFG: begin
          kp = int'(data[4:0]);
          ki = int'(data[12:8]);
          loop_enable = data[23:16] & 8'((1 << num_ch) - 1);
        end
        REG_EPOCH:  epoch_chips = int'(data[13:0]);
        REG_TPULSE: tpulse = data & 32'hFFFF_FF07;
        REG_ID, REG_BIST: ;
        default: begin
          if (address >= CH_BASE && address < CH_BASE + 16'(CH_STRIDE * num_ch) && !dp_reset) begin
            c = int'(address - CH_BASE) / CH_STRIDE;
            offset = int'(address - CH_BASE) % CH_STRIDE;
            case (offset)
              CH_CARR_FREQ: begin
                records[c].word = data;
                records[c].integ = data;
              end
              CH_CODE_STEP:  configs[c].code_step = data;
              CH_CODE_STEER: configs[c].code_steer = data;
              CH_CFG:        configs[c].cfg_word = data & CH_CFG_MASK;
              CH_E5AI_INIT, CH_E5AQ_INIT, CH_E5BI_INIT, CH_E5BQ_INIT:
                configs[c].inits[offset - CH_E5AI_INIT] = data & INIT_MASK;
              default: ;
            endcase
          end
        end
      endcase
    endfunction

    // --------------------------------------------------------------
    // Host reads: known is 0 where the value is not predicted
    // --------------------------------------------------------------
    // STATUS and IRQ_MASK bits that exist at this channel count
    function logic [31:0] status_mask();
      logic [7:0] channels;
      channels = 8'((1 << num_ch) - 1);
      return {channels, channels, channels, 8'h07};
    endfunction

    function logic [31:0] status_word();
      logic [31:0] word;
      word = {29'd0, bist_done, queue_ovf, fifo_ovf};
      for (int k = 0; k < num_ch; k++) begin
        word[8 + k]  = records[k].sym_full;
        word[16 + k] = records[k].sat;
        word[24 + k] = records[k].sym_ovf;
      end
      return word;
    endfunction

    function logic [31:0] channel_status(int c);
      channel_record record;
      record = records[c];
      return {16'd0, 5'(record.hist_epoch), record.sym_ovf, record.sym_full, record.sat, 2'd0, 6'(record.count)};
    endfunction

    function logic [31:0] read(logic [15:0] address, output bit known);
      int c;
      int offset;
      int entry;
      settle();
      known = 1;
      case (address)
        REG_ID:        return ID_BASE | 32'(num_ch);
        REG_CTRL:      return {30'd0, samp_reset, dp_reset};
        REG_CH_ENABLE: return {24'd0, ch_enable};
        REG_STATUS:    return status_word();
        REG_BIST:      begin
          known = 0;
          return 0;
        end
        REG_IRQ_MASK:  return irq_mask;
        REG_LAGS:      return {3'd0, 5'(lags[3]), 3'd0, 5'(lags[2]), 3'd0, 5'(lags[1]), 3'd0, 5'(lags[0])};
        REG_PROD_CFG:  return {25'd0, 3'(prompt_tap), 4'(scale)};
        REG_BANK:      return {31'd0, 1'(bank_active)};
        REG_LOOP_CFG:  return {8'd0, loop_enable, 3'd0, 5'(ki), 3'd0, 5'(kp)};
        REG_EPOCH:     return 32'(epoch_chips);
        REG_TPULSE:    return tpulse;
        default: ;
      endcase
      if (dp_reset) begin
        known = 0;
        return 0;
      end
      if (address >= HISTORY_BASE && address < HISTORY_BASE + 16'(32'h100 * num_ch)) begin
        c = int'(address - HISTORY_BASE) >> 8;
        entry = int'(address[7:0]);
        known = records[c].hist_known[entry];
        return {16'(records[c].hist_i[entry]), 16'(records[c].hist_q[entry])};
      end
      if (address >= BANK_BASE && address < BANK_BASE + 16'd512) begin
        entry = int'(address - BANK_BASE) >> 1;
        known = bank_known[bank_active ^ 1][entry];
        if (address[0]) return 32'(bank_q[bank_active ^ 1][entry]);
        return 32'(bank_i[bank_active ^ 1][entry]);
      end
      if (address >= CH_BASE && address < CH_BASE + 16'(CH_STRIDE * num_ch)) begin
        c = int'(address - CH_BASE) / CH_STRIDE;
        offset = int'(address - CH_BASE) % CH_STRIDE;
        case (offset)
          CH_CARR_FREQ:  return records[c].word;
          CH_CODE_STEP:  return configs[c].code_step;
          CH_CODE_STEER: return configs[c].code_steer;
          CH_CFG:        return configs[c].cfg_word;
          CH_E5AI_INIT, CH_E5AQ_INIT, CH_E5BI_INIT, CH_E5BQ_INIT:
            return configs[c].inits[offset - CH_E5AI_INIT];
          CH_SYMBOLS:    return records[c].symbols;
          CH_STATUS:     return channel_status(c);
          CH_LOOP_INTEG: return records[c].integ;
          CH_CARR_PHASE: begin
            if (paths[c] == null) begin
              known = 0;
              return 0;
            end
            return paths[c].carrier_phase;
          end
          default: begin
            known = 0;
            return 0;
          end
        endcase
      end
      known = 0;
      return 0;
    endfunction

    // Side effect of a read word that the host shifted out
    function void read_effect(logic [15:0] address);
      int c;
      if (dp_reset) return;
      if (address >= CH_BASE && address < CH_BASE + 16'(CH_STRIDE * num_ch)
          && int'(address - CH_BASE) % CH_STRIDE == CH_SYMBOLS) begin
        c = int'(address - CH_BASE) / CH_STRIDE;
        records[c].sym_count = 0;
        records[c].sym_full = 0;
      end
    endfunction

    function int position(int c);
      if (paths[c] == null) return -1;
      return paths[c].position;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Satellite signal
  // ----------------------------------------------------------------
  // A transmitter runs the same code machinery as a channel, started a
  // few samples later, so the channel's prompt tap lines up with it.
  // Its sign per epoch is the data bit times the secondary code chip.
  class satellite;
    code_source  code;
    logic [31:0] code_step;
    int          epoch_chips;
    logic [31:0] doppler;
    logic [31:0] carrier_phase;
    real         amplitude;
    int          start_sample;
    int          period;
    logic [31:0] secondary;
    bit          data [$];
    bit          active;

    function new(int select, logic [31:0] inits [4], logic [31:0] step, int chips,
                 logic [31:0] doppler_word, logic [31:0] phase0, real level,
                 int start, int secondary_period, logic [31:0] secondary_code);
      code = new(select, inits);
      code_step = step;
      epoch_chips = chips;
      doppler = doppler_word;
      carrier_phase = phase0;
      amplitude = level;
      start_sample = start;
      period = secondary_period;
      secondary = secondary_code;
      active = 1;
    endfunction

    function bit data_bit(int symbol);
      return (symbol < data.size()) ? data[symbol] : 1'b0;
    endfunction

    // Adds this satellite's value at sample index n to (re, im).
    function void add(longint n, inout real re, inout real im);
      real angle;
      int  sign;
      int  epoch;
      if (!active || n < start_sample) return;
      epoch = code.epoch;
      sign = (data_bit(epoch / period) ^ secondary[period - 1 - (epoch % period)]) ? -1 : 1;
      angle = 3.14159265358979 / 4.0 * real'(code.phase_index())
            + 2.0 * 3.14159265358979 * real'(carrier_phase) / 4294967296.0;
      re += sign * amplitude * $cos(angle);
      im += sign * amplitude * $sin(angle);
      carrier_phase = carrier_phase + doppler;
      void'(code.advance(code_step, epoch_chips));
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Secondary codes of the data components
  // ----------------------------------------------------------------
  // Galileo OS SIS ICD, secondary codes: E5a-I CS20 842E9 (hex), E5b-I
  // CS4 E (hex), first chip in the most significant bit.
  localparam logic [31:0] E5AI_SECONDARY = 32'h842E9;
  localparam logic [31:0] E5BI_SECONDARY = 32'hE;

  // ----------------------------------------------------------------
  // Noise source
  // ----------------------------------------------------------------
  class noise_source;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h1234_5679 : seed;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // Sum of four uniforms, unit variance.
    function real gaussian();
      real sum;
      sum = 0.0;
      for (int k = 0; k < 4; k++) sum += uniform();
      return (sum - 2.0) * 1.7320508;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction
  endclass

  // ----------------------------------------------------------------
  // SRAM fault injection
  // ----------------------------------------------------------------
  // The bench's SRAM models read these. A macro whose instance name
  // holds sram_fault_site reads bit sram_fault_bit of word
  // sram_fault_address as 1; an empty site injects nothing.
  string sram_fault_site    = "";
  int    sram_fault_address = 0;
  int    sram_fault_bit     = 0;
  int    sram_fault_models  = 0;

  function automatic bit sram_fault_at(string path, int address);
    int length;
    length = sram_fault_site.len();
    if (length == 0 || address != sram_fault_address) return 0;
    for (int k = 0; k + length <= path.len(); k++)
      if (path.substr(k, k + length - 1) == sram_fault_site) return 1;
    return 0;
  endfunction

  function automatic logic [3:0] quantise(real value);
    int level;
    level = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    return 4'(clamp(level, -8, 7));
  endfunction

endpackage
