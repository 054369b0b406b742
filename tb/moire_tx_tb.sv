module moire_tx_tb;

  // PORTS
  logic        clk_core   = 1'b0;
  logic        clk_conv   = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_conv_n = 1'b1;
  logic        enc_valid  = 1'b0;
  logic        enc_ready;
  logic [31:0] enc_data   = '0;
  logic        enc_last   = 1'b0;
  logic        sts_valid;
  logic        sts_ready  = 1'b0;
  logic [31:0] sts_data;
  logic        sts_last;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic        dac_valid;
  logic [11:0] obs_i      = '0;
  logic [11:0] obs_q      = '0;
  logic        obs_valid  = 1'b1;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [8:0]  scan_in    = '0;
  logic [8:0]  scan_out;

  moire_tx dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_conv   (clk_conv),
    .rst_conv_n (rst_conv_n),
    .enc_valid  (enc_valid),
    .enc_ready  (enc_ready),
    .enc_data   (enc_data),
    .enc_last   (enc_last),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data),
    .sts_last   (sts_last),
    .dac_i      (dac_i),
    .dac_q      (dac_q),
    .dac_valid  (dac_valid),
    .obs_i      (obs_i),
    .obs_q      (obs_q),
    .obs_valid  (obs_valid),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID            = 16'h000;
  localparam logic [15:0] ADDR_CAPS          = 16'h001;
  localparam logic [15:0] ADDR_CTRL          = 16'h002;
  localparam logic [15:0] ADDR_STATUS        = 16'h003;
  localparam logic [15:0] ADDR_FLAGS         = 16'h004;
  localparam logic [15:0] ADDR_DISCARDS      = 16'h005;
  localparam logic [15:0] ADDR_ABORTS        = 16'h006;
  localparam logic [15:0] ADDR_DPD_SHIFT     = 16'h008;
  localparam logic [15:0] ADDR_BASIS_SHIFT   = 16'h009;
  localparam logic [15:0] ADDR_LOOP_DELAY    = 16'h00A;
  localparam logic [15:0] ADDR_CAPTURE_START = 16'h00B;
  localparam logic [15:0] ADDR_COMMAND       = 16'h00C;
  localparam logic [15:0] ADDR_COEF          = 16'h010;
  localparam logic [15:0] ADDR_TERM          = 16'h100;

  localparam logic [31:0] ID_VALUE    = 32'h4D54_0100;
  localparam logic [31:0] MARKER      = 32'hF000_0000;
  localparam int          TERM_WORDS  = 360;
  localparam int          SYMBOL_SAMPLES = 640;

  localparam int STATUS_ACTIVE     = 0;
  localparam int STATUS_ARMED      = 1;
  localparam int STATUS_DONE       = 2;
  localparam int STATUS_BUSY       = 3;
  localparam int STATUS_READY      = 4;
  localparam int STATUS_EXPANDING  = 5;
  localparam int STATUS_TABLES     = 6;
  localparam int STATUS_CONV_RESET = 7;
  localparam int STATUS_EXPAND_WAIT = 8;
  localparam int STATUS_CORR_WAIT  = 9;

  localparam logic [31:0] FLAG_READ_DROP      = 32'h01;
  localparam logic [31:0] FLAG_FIFO_FAULT     = 32'h02;
  localparam logic [31:0] FLAG_PPDU_ABORT     = 32'h04;
  localparam logic [31:0] FLAG_BAD_PACKET     = 32'h08;
  localparam logic [31:0] FLAG_CAPTURE_CANCEL = 32'h10;
  localparam logic [31:0] FLAGS_ALL           = 32'h1F;

  localparam logic [31:0] COMMAND_ARM       = 32'h1;
  localparam logic [31:0] COMMAND_EXPAND    = 32'h2;
  localparam logic [31:0] COMMAND_CORRELATE = 32'h4;

  // Words that do visible harm if ingress ever parses them as headers.
  localparam logic [31:0] TRAP_WRITE = 32'h1000_0008;
  localparam logic [31:0] TRAP_DATA  = 32'h0000_0003;
  localparam logic [31:0] TRAP_READ  = 32'h2001_0003;
  localparam logic [31:0] TRAP_PPDU  = 32'h3800_0001;

  // RUN SETTINGS
  string       test_name    = "workload";
  real         core_period  = 12.5;
  real         conv_nominal = 62.5;
  real         conv_period  = 62.5;
  real         conv_phase   = 0.0;
  int          seed         = 1;
  bit          trace        = 1'b0;   // +trace prints encoder words and PPDU starts and ends
  int          errors       = 0;
  int          lanes        = 0;
  logic [31:0] caps_value   = '0;
  int unsigned random_state = 32'h2545_F491;
  longint      core_cycle   = 0;

  // VECTOR MEMORIES
  localparam int ENC_DEPTH = 1 << 14;
  localparam int DAC_DEPTH = 1 << 18;
  localparam int STS_DEPTH = 1 << 13;
  localparam int AUX_DEPTH = 1 << 14;

  logic [35:0] enc_memory    [ENC_DEPTH];
  logic [23:0] dac_memory    [DAC_DEPTH];
  logic [35:0] sts_memory    [STS_DEPTH];
  logic [31:0] shaped_memory [AUX_DEPTH];
  logic [31:0] table_memory  [AUX_DEPTH];
  logic [31:0] pd_memory     [AUX_DEPTH];
  logic [31:0] count_memory  [256];
  int          enc_fill = 0;
  int          dac_fill = 0;
  int          sts_fill = 0;

  class ExpectedPpdu;
    int      seq;
    int      base;
    int      count;
    int      compare;
    bit      partial;
    bit      started;
    bit      done;
    bit      overlong;
    int      received;
    int      mismatches;
    realtime first_time;
    realtime last_time;
    string   what;
  endclass

  class ExpectedReply;
    int          seq;
    bit          capture;
    bit          may_drop;
    int          count;
    logic [31:0] words[$];
    logic [31:0] masks[$];
    logic [31:0] got[$];
    realtime     times[$];
    bit          done;
    bit          dropped;
    bit          lost;
    string       what;
  endclass

  class VectorCase;
    string    name;
    int       enc_base;
    int       enc_words;
    int       dac_base;
    int       dac_samples;
    int       sts_base;
    int       sts_words;
    int       ppdus;
    int       shaped_base;
    int       table_base;
    longint   dac_origin;
    int       ppdu_samples[$];
    int       gate_word[$];
    int       gate_dac[$];
    int       gate_cycles[$];
    int       packet_first[$];
    int       packet_words[$];
    int       packet_dac[$];
    int       packet_dac_count[$];
    int       packet_sts[$];
    int       packet_sts_count[$];
    int       ppdu_packet[$];
    ExpectedPpdu played[$];
  endclass

  // ENCODER DRIVER
  logic [32:0] enc_queue[$];
  int          enc_queue_seq[$];
  int          next_seq = 0;
  int          enc_gap_percent = 0;
  bit          enc_junk = 1'b0;
  bit          enc_paused = 1'b0;
  int          enc_pause_seq = -1;
  int          enc_pause_word = -1;
  int          enc_word_index = 0;
  longint      packet_start_cycle[int];
  longint      packet_done_cycle[int];

  // STATUS CHECKER
  ExpectedReply sts_expected[$];
  ExpectedReply sts_current = null;
  bit       sts_active = 1'b0;    // sts_current holds a response in progress
  int       sts_index = 0;
  int       sts_ready_mode = 1;
  int       sts_ready_percent = 50;
  longint   sts_words_seen = 0;
  bit       reset_port_error = 1'b0;
  bit       checks_on = 1'b0;

  // DAC CHECKER
  ExpectedPpdu dac_expected[$];
  ExpectedPpdu dac_current = null;
  bit       dac_active = 1'b0;    // dac_current holds a PPDU in progress
  longint   dac_total = 0;
  bit       dac_stray = 1'b0;
  bit       dac_quiet = 1'b0;
  bit       dac_quiet_error = 1'b0;
  int       dac_quiet_edges = 0;
  int       dac_quiet_allowance = 0;
  bit       conv_reset_error = 1'b0;
  bit       fb_mark = 1'b0;
  realtime  fb_last_time = 0.0;

  // LOOP MODEL
  int          pa_delay = 7;
  logic [23:0] loop_history [1024];
  bit          loop_in_ppdu = 1'b0;
  bit          loop_previous = 1'b0;
  int          loop_m = 0;
  int          obs_invalid_m = -1;
  int          fb_last_index = -1;

  // SHADOW OF WRITTEN REGISTERS
  logic [31:0] shadow [32];

  // VECTOR PLAYER
  realtime terms_ready_time = 0.0;
  int      reads_sent = 0;        // read packets sent since the last core reset

  // BENCH PROCEDURES
  // Static class methods keep each procedure one routine in the simulator instead of a copy per call.
  class Bench;

    // RANDOM NUMBERS AND MESSAGES
    static function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random_word() % unsigned'(high - low + 1));
    endfunction

    static function void fail(string message);
      errors++;
      $display("ERROR [%s] %0.1f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
      if (errors >= 25) begin
        $display("BENCH FAIL: %0d errors, stopped at the limit", errors);
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("[%s] %0.1f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
    endfunction

    static function logic [11:0] saturate12(longint value);
      if (value > 2047) return 12'h7FF;
      if (value < -2048) return 12'h800;
      return value[11:0];
    endfunction

    static function longint saturate16(longint value);
      if (value > 32767) return 32767;
      if (value < -32768) return -32768;
      return value;
    endfunction

    // CLOCKS
    static task core_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    static task conv_cycles(int count);
      repeat (count) @(posedge clk_conv);
    endtask

    // Asynchronous events happen at 35% of a core cycle, where the converter clock never has an edge.
    static task core_quarter();
      @(posedge clk_core);
      #(core_period * 0.35);
    endtask

    // PACKET ARITHMETIC
    static function int data_words_per_symbol(bit wide, int mcs);
      int wide_words[5]   = '{2, 4, 7, 10, 13};
      int narrow_words[5] = '{1, 2, 3, 5, 6};
      int modulation;
      if (!wide && mcs == 10) return 1;
      modulation = (mcs == 0) ? 0 : (mcs <= 2) ? 1 : (mcs <= 4) ? 2 : (mcs <= 7) ? 3 : 4;
      return wide ? wide_words[modulation] : narrow_words[modulation];
    endfunction

    static function int payload_words(logic [31:0] header);
      bit wide = header[27];
      int mcs = header[26:23];
      int symbols = header[11:0];
      return (wide ? 4 : 6) + symbols * data_words_per_symbol(wide, mcs);
    endfunction

    static function int ppdu_samples(logic [31:0] header);
      bit wide = header[27];
      int symbols = header[11:0];
      return ((wide ? 6 : 14) + symbols) * SYMBOL_SAMPLES;
    endfunction

    // VECTOR LOADING
    static function VectorCase load_case(string name);
      VectorCase set = new;
      string prefix = {"tests/cases/", name};
      int gates;
      int start;
      int sts_next;
      int dac_next;
      int ppdu_index;

      set.name = name;
      foreach (count_memory[i]) count_memory[i] = '0;
      $readmemh({prefix, ".len.hex"}, count_memory);
      set.enc_words   = count_memory[0];
      set.dac_samples = count_memory[1];
      set.sts_words   = count_memory[2];
      set.ppdus       = count_memory[3];
      gates           = count_memory[4];
      for (int k = 0; k < set.ppdus; k++) set.ppdu_samples.push_back(count_memory[5 + k]);
      for (int g = 0; g < gates; g++) begin
        set.gate_word.push_back(count_memory[5 + set.ppdus + 3 * g]);
        set.gate_dac.push_back(count_memory[6 + set.ppdus + 3 * g]);
        set.gate_cycles.push_back(count_memory[7 + set.ppdus + 3 * g]);
      end
      if (set.enc_words == 0 || enc_fill + set.enc_words > ENC_DEPTH || dac_fill + set.dac_samples > DAC_DEPTH
          || sts_fill + set.sts_words > STS_DEPTH) begin
        fail($sformatf("vector case %s: counts %0d/%0d/%0d do not fit the bench memories", name, set.enc_words,
                       set.dac_samples, set.sts_words));
        return set;
      end

      set.enc_base = enc_fill;
      set.dac_base = dac_fill;
      set.sts_base = sts_fill;
      $readmemh({prefix, ".enc.hex"}, enc_memory, enc_fill);
      $readmemh({prefix, ".dac.hex"}, dac_memory, dac_fill);
      $readmemh({prefix, ".sts.hex"}, sts_memory, sts_fill);
      enc_fill += set.enc_words;
      dac_fill += set.dac_samples;
      sts_fill += set.sts_words;

      if (sts_memory[set.sts_base] !== {4'h1, MARKER})
        fail($sformatf("vector case %s: first status word %09h is not the reset marker", name,
                       sts_memory[set.sts_base]));

      // Split the encoder stream into packets and pair reads and PPDUs with their expected words.
      start = 0;
      sts_next = set.sts_base + 1;
      dac_next = set.dac_base;
      ppdu_index = 0;
      for (int w = 0; w < set.enc_words; w++) begin
        if (enc_memory[set.enc_base + w][32]) begin
          logic [31:0] header = enc_memory[set.enc_base + start][31:0];
          int dac = -1;
          int dac_count = 0;
          int sts = -1;
          int sts_count = 0;
          if (header[31:28] == 4'h3) begin
            dac = dac_next;
            dac_count = set.ppdu_samples[ppdu_index];
            if (dac_count != ppdu_samples(header))
              fail($sformatf("vector case %s: PPDU %0d has %0d samples, its header gives %0d", name, ppdu_index,
                             dac_count, ppdu_samples(header)));
            if (w - start != payload_words(header))
              fail($sformatf("vector case %s: PPDU %0d has %0d payload words, its header gives %0d", name,
                             ppdu_index, w - start, payload_words(header)));
            set.ppdu_packet.push_back(set.packet_first.size());
            dac_next += dac_count;
            ppdu_index++;
          end
          if (header[31:28] == 4'h2) begin
            sts = sts_next;
            sts_count = int'(header[27:16]) + 1;
            if (sts_memory[sts][31:0] !== header)
              fail($sformatf("vector case %s: status header %08x does not answer read %08x", name,
                             sts_memory[sts][31:0], header));
            sts_next += sts_count;
          end
          set.packet_first.push_back(set.enc_base + start);
          set.packet_words.push_back(w - start + 1);
          set.packet_dac.push_back(dac);
          set.packet_dac_count.push_back(dac_count);
          set.packet_sts.push_back(sts);
          set.packet_sts_count.push_back(sts_count);
          start = w + 1;
        end
      end
      if (dac_next != set.dac_base + set.dac_samples || sts_next != set.sts_base + set.sts_words)
        fail($sformatf("vector case %s: packets use %0d DAC samples and %0d status words of %0d and %0d", name,
                       dac_next - set.dac_base, sts_next - set.sts_base, set.dac_samples, set.sts_words));
      return set;
    endfunction

    static function void load_extras(VectorCase set);
      set.shaped_base = 0;
      set.table_base = 0;
      $readmemh({"tests/cases/", set.name, ".shp.hex"}, shaped_memory);
      $readmemh({"tests/cases/", set.name, ".pd.hex"}, pd_memory);
      $readmemh({"tests/cases/", set.name, ".tab.hex"}, table_memory);
    endfunction

    // Checks the bench expansion against the model's tables of every set in the workload and coef cases.
    static function void check_expansion(VectorCase workload);
      VectorCase coef_case = load_case("coef");
      logic [31:0] coef[$];
      int sets = 0;
      $readmemh("tests/cases/coef.tab.hex", table_memory, 1024);
      vector_coef(workload, find_packet(workload, 4'h1, ADDR_COEF), coef);
      expand(coef, 4096);
      for (int i = 0; i < 1024; i++)
        if (table_memory[4096 + i] !== table_memory[i]) begin
          fail($sformatf("bench expansion differs from the workload tables at word %0d", i));
          break;
        end
      for (int p = 0; p < coef_case.packet_first.size(); p++) begin
        logic [31:0] header = enc_memory[coef_case.packet_first[p]][31:0];
        if (header[31:28] == 4'h1 && header[15:0] == ADDR_COEF) begin
          vector_coef(coef_case, p, coef);
          expand(coef, 4096);
          for (int i = 0; i < 1024; i++)
            if (table_memory[4096 + i] !== table_memory[1024 + 1024 * sets + i]) begin
              fail($sformatf("bench expansion differs from coefficient set %0d at word %0d", sets, i));
              break;
            end
          sets++;
        end
      end
      if (sets != 2) fail($sformatf("coef case has %0d coefficient sets, expected 2", sets));
    endfunction

    // Polls STATUS until no expansion is running or waiting.
    static task wait_expansion();
      logic [31:0] status;
      longint start = core_cycle;
      forever begin
        read_register(ADDR_STATUS, status);
        if (!status[STATUS_EXPANDING] && !status[STATUS_EXPAND_WAIT] && status[STATUS_TABLES]) return;
        if (core_cycle - start > 20000) begin
          fail($sformatf("expansion not finished, STATUS %08x", status));
          return;
        end
      end
    endtask

    // ENCODER DRIVER
    static function int open_packet();
      return next_seq++;
    endfunction

    static function void push_word(int seq, logic last, logic [31:0] data);
      enc_queue.push_back({last, data});
      enc_queue_seq.push_back(seq);
    endfunction

    static function int head_seq();
      return (enc_queue.size() > 0) ? enc_queue_seq[0] : next_seq;
    endfunction

    static function bit packet_done(int seq);
      return packet_done_cycle.exists(seq);
    endfunction

    static task wait_packet(int seq, int limit, string what);
      longint start = core_cycle;
      while (!packet_done(seq)) begin
        @(posedge clk_core);
        if (core_cycle - start > limit) begin
          fail($sformatf("%s: encoder packet not taken within %0d cycles", what, limit));
          return;
        end
      end
    endtask

    static task wait_header(int seq, string what);
      longint start = core_cycle;
      while (!packet_start_cycle.exists(seq)) begin
        @(posedge clk_core);
        if (core_cycle - start > 100000) begin
          fail($sformatf("%s: header not taken", what));
          return;
        end
      end
    endtask

    // STATUS CHECKER
    static function void status_word(logic [31:0] data, logic last);
      logic [31:0] expected;
      logic [31:0] mask;
      bit          expect_last;
      sts_words_seen++;
      if (!sts_active) begin
        while (sts_expected.size() > 0 && sts_expected[0].may_drop && data !== sts_expected[0].words[0]) begin
          sts_expected[0].dropped = 1'b1;
          void'(sts_expected.pop_front());
        end
        if (sts_expected.size() == 0) begin
          fail($sformatf("status word %08x (last %0d) with no response expected", data, last));
          return;
        end
        sts_current = sts_expected.pop_front();
        sts_active = 1'b1;
        sts_index = 0;
      end
      if (sts_index == 0 || !sts_current.capture) begin
        expected = sts_current.words[sts_index];
        mask = sts_current.masks[sts_index];
        if ((data & mask) !== (expected & mask))
          fail($sformatf("%s: status word %0d is %08x, expected %08x under mask %08x", sts_current.what, sts_index,
                         data, expected, mask));
      end
      sts_current.got.push_back(data);
      sts_current.times.push_back($realtime);
      expect_last = (sts_index == sts_current.count - 1);
      if (last !== expect_last)
        fail($sformatf("%s: sts_last is %0d on word %0d of %0d", sts_current.what, last, sts_index,
                       sts_current.count));
      sts_index++;
      if (sts_index >= sts_current.count || last) begin
        sts_current.done = 1'b1;
        sts_active = 1'b0;
      end
    endfunction

    static function ExpectedReply expect_words(int seq, string what);
      ExpectedReply reply = new;
      reply.seq = seq;
      reply.what = what;
      sts_expected.push_back(reply);
      return reply;
    endfunction

    // DAC CHECKER
    static function ExpectedPpdu expect_ppdu(int seq, int base, int count, int compare, bit partial, string what);
      ExpectedPpdu expected_ppdu = new;
      expected_ppdu.seq = seq;
      expected_ppdu.base = base;
      expected_ppdu.count = count;
      expected_ppdu.compare = compare;
      expected_ppdu.partial = partial;
      expected_ppdu.what = what;
      dac_expected.push_back(expected_ppdu);
      dac_quiet = 1'b0;
      return expected_ppdu;
    endfunction

    // An aborted PPDU that never reached the converter leaves its expectation behind.
    static function void retire_partial();
      ExpectedPpdu kept[$];
      foreach (dac_expected[i])
        if (!(dac_expected[i].partial && !dac_expected[i].started)) kept.push_back(dac_expected[i]);
      dac_expected = kept;
    endfunction

    static function void start_quiet(int allowance);
      if (!dac_quiet || allowance < dac_quiet_allowance - dac_quiet_edges) begin
        dac_quiet_edges = 0;
        dac_quiet_allowance = allowance;
      end
      dac_quiet = 1'b1;
      dac_quiet_error = 1'b0;
    endfunction

    static task wait_dac(ExpectedPpdu expected_ppdu, int samples, string what);
      longint start = core_cycle;
      while (expected_ppdu.received < samples && !expected_ppdu.done) begin
        @(posedge clk_conv);
        if (core_cycle - start > 400000) begin
          fail($sformatf("%s: %s reached %0d of %0d DAC samples", what, expected_ppdu.what,
                         expected_ppdu.received, samples));
          return;
        end
      end
      if (expected_ppdu.received < samples)
        fail($sformatf("%s: %s ended after %0d DAC samples", what, expected_ppdu.what, expected_ppdu.received));
    endtask

    static task wait_dac_done(ExpectedPpdu expected_ppdu, string what);
      longint start = core_cycle;
      while (!expected_ppdu.done) begin
        @(posedge clk_conv);
        if (core_cycle - start > 400000) begin
          fail($sformatf("%s: %s not finished, %0d DAC samples", what, expected_ppdu.what, expected_ppdu.received));
          return;
        end
      end
    endtask

    static task wait_dac_total(longint total);
      longint start = core_cycle;
      while (dac_total < total) begin
        @(posedge clk_conv);
        if (core_cycle - start > 800000) begin
          fail($sformatf("%0d DAC samples received, waiting for %0d", dac_total, total));
          return;
        end
      end
    endtask

    // LOOP MODEL
    static function logic [23:0] pa(logic [23:0] sample);
      longint di;
      longint dq;
      longint power;
      di = longint'($signed(sample[23:12]));
      dq = longint'($signed(sample[11:0]));
      power = di * di + dq * dq;
      return {saturate12(di - ((di * power) >>> 20)), saturate12(dq - ((dq * power) >>> 20))};
    endfunction

    // SHADOW OF WRITTEN REGISTERS
    static function void shadow_reset();
      foreach (shadow[i]) shadow[i] = '0;
      shadow[ADDR_DPD_SHIFT] = 32'd22;
      shadow[ADDR_BASIS_SHIFT] = 32'd15;
    endfunction

    static function void shadow_write(int address, logic [31:0] value);
      if (address < 32) shadow[address] = value;
    endfunction

    // RESET CONTROL
    // A core reset loses every response not yet sent and the packet that the sender is in or starts next.
    static function void core_reset_bookkeeping();
      int discarded = head_seq();
      ExpectedReply kept[$];
      ExpectedReply marker;
      if (sts_active) sts_current.lost = 1'b1;
      sts_active = 1'b0;
      foreach (sts_expected[i]) begin
        if (sts_expected[i].seq <= discarded) sts_expected[i].lost = 1'b1;
        else kept.push_back(sts_expected[i]);
      end
      marker = new;
      marker.seq = -1;
      marker.count = 1;
      marker.words.push_back(MARKER);
      marker.masks.push_back('1);
      marker.what = "reset marker";
      sts_expected = {marker};
      reads_sent = 0;
      foreach (kept[i]) sts_expected.push_back(kept[i]);
      if (dac_active) dac_current.partial = 1'b1;
      foreach (dac_expected[i])
        if (dac_expected[i].seq <= discarded) dac_expected[i].partial = 1'b1;
      shadow_reset();
    endfunction

    // A converter reset aborts the PPDU whose header has been taken.
    static function void conv_reset_bookkeeping();
      int taken = (enc_queue.size() > 0 && enc_word_index == 0) ? enc_queue_seq[0] - 1 : head_seq();
      if (dac_active) dac_current.partial = 1'b1;
      foreach (dac_expected[i])
        if (dac_expected[i].seq <= taken) dac_expected[i].partial = 1'b1;
    endfunction

    static task assert_resets(bit core, bit conv);
      if (core) begin
        core_reset_bookkeeping();
        rst_core_n = 1'b0;
        reset_port_error = 1'b0;
        start_quiet(3);
      end
      if (conv) begin
        conv_reset_bookkeeping();
        rst_conv_n = 1'b0;
        conv_reset_error = 1'b0;
        start_quiet(0);
      end
    endtask

    static task release_resets(bit core, bit conv);
      if (core) rst_core_n = 1'b1;
      if (conv) rst_conv_n = 1'b1;
    endtask

    // The minimum reset length is exactly eight converter cycles.
    static task hold_reset(int conv_count);
      #(conv_period * conv_count);
    endtask

    // Outputs are judged only once both resets have acted on a state that may start anywhere.
    static task boot();
      shadow_reset();
      sts_ready_mode = 1;
      void'(expect_marker());
      core_quarter();
      rst_core_n = 1'b0;
      rst_conv_n = 1'b0;
      conv_cycles(4);
      checks_on = 1'b1;
      hold_reset(8);
      core_quarter();
      release_resets(1'b1, 1'b1);
      settle_conv_release();
    endtask

    // The core sees a converter reset until its release has passed both synchronizers, and a PPDU header
    // taken before then is aborted, so traffic waits out that window.
    static task settle_conv_release();
      conv_cycles(10);
    endtask

    static function ExpectedReply expect_marker();
      ExpectedReply reply = expect_words(-1, "reset marker");
      reply.count = 1;
      reply.words.push_back(MARKER);
      reply.masks.push_back('1);
      return reply;
    endfunction

    // REGISTER ACCESS
    static function void push_null();
      push_word(open_packet(), 1'b1, 32'h0000_0000);
    endfunction

    static function int write_registers(logic [15:0] address, logic [31:0] values[$]);
      int seq = open_packet();
      push_word(seq, 1'b0, {4'h1, 12'h000, address});
      foreach (values[i]) begin
        push_word(seq, i == values.size() - 1, values[i]);
        shadow_write(int'(address) + i, values[i]);
      end
      return seq;
    endfunction

    static function void write_register(logic [15:0] address, logic [31:0] value);
      logic [31:0] values[$];
      values.push_back(value);
      void'(write_registers(address, values));
    endfunction

    static function ExpectedReply post_read(logic [15:0] address, int count, string what);
      logic [31:0] header = {4'h2, count[11:0], address};
      ExpectedReply reply = expect_words(open_packet(), what);
      reads_sent++;
      reply.capture = 1'b1;
      reply.count = count + 1;
      reply.words.push_back(header);
      reply.masks.push_back('1);
      push_word(reply.seq, 1'b1, header);
      return reply;
    endfunction

    static task wait_reply(ExpectedReply reply);
      longint start = core_cycle;
      while (!reply.done && !reply.lost && !reply.dropped) begin
        @(posedge clk_core);
        if (core_cycle - start > 300000) begin
          fail($sformatf("%s: no reply within 300000 cycles", reply.what));
          return;
        end
      end
      if (reply.lost || reply.dropped) fail($sformatf("%s: the reply was lost", reply.what));
    endtask

    static task read_register(input logic [15:0] address, output logic [31:0] value);
      ExpectedReply reply = post_read(address, 1, $sformatf("read of %03x", address));
      wait_reply(reply);
      value = (reply.got.size() > 1) ? reply.got[1] : 32'hDEAD_BEEF;
    endtask

    static task expect_register(logic [15:0] address, logic [31:0] value, logic [31:0] mask, string what);
      logic [31:0] seen;
      read_register(address, seen);
      if ((seen & mask) !== (value & mask))
        fail($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, address, seen, value,
                       mask));
    endtask

    static task expect_status(int bit_index, bit value, string what);
      expect_register(ADDR_STATUS, 32'(value) << bit_index, 32'd1 << bit_index, what);
    endtask

    static task clear_flags();
      write_register(ADDR_FLAGS, FLAGS_ALL);
      expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL, "flags cleared by writing ones");
    endtask

    static task wait_streams(string what);
      longint start = core_cycle;
      while (enc_queue.size() > 0 || enc_valid || sts_expected.size() > 0 || sts_active
             || dac_expected.size() > 0 || dac_active) begin
        @(posedge clk_core);
        if (core_cycle - start > 800000) begin
          fail($sformatf("%s: streams not idle (%0d encoder words, %0d responses, %0d PPDUs left)", what,
                         enc_queue.size(), sts_expected.size(), dac_expected.size()));
          return;
        end
      end
    endtask

    // Polls STATUS until a correlation has been seen waiting or running (or no terms are ready) and then the
    // terms are ready.
    static task wait_terms(output realtime ready_time);
      longint start = core_cycle;
      logic [31:0] status;
      bit started = 1'b0;
      ready_time = 0.0;
      forever begin
        ExpectedReply reply = post_read(ADDR_STATUS, 1, "STATUS poll");
        wait_reply(reply);
        status = (reply.got.size() > 1) ? reply.got[1] : '0;
        if (status[STATUS_BUSY] || status[STATUS_CORR_WAIT] || !status[STATUS_READY]) started = 1'b1;
        if (started && status[STATUS_READY] && !status[STATUS_BUSY] && !status[STATUS_CORR_WAIT]) begin
          ready_time = reply.times[1];
          return;
        end
        if (core_cycle - start > 200000) begin
          fail($sformatf("terms not ready after %0d cycles, STATUS %08x", core_cycle - start, status));
          return;
        end
      end
    endtask

    // VECTOR PLAYER
    static function bit reads_terms(logic [31:0] header);
      int first = header[15:0];
      int last = first + int'(header[27:16]) - 1;
      return header[31:28] == 4'h2 && last >= ADDR_TERM && first < ADDR_TERM + TERM_WORDS;
    endfunction

    static function ExpectedPpdu push_vector_packet(VectorCase set, int packet, bit partial = 1'b0);
      int first = set.packet_first[packet];
      int words = set.packet_words[packet];
      logic [31:0] header = enc_memory[first][31:0];
      int seq = open_packet();
      ExpectedPpdu expected_ppdu = null;
      if (header[31:28] == 4'h2) begin
        ExpectedReply reply = expect_words(seq, $sformatf("%s read %08x", set.name, header));
        reads_sent++;
        reply.count = set.packet_sts_count[packet];
        for (int i = 0; i < reply.count; i++) begin
          reply.words.push_back(sts_memory[set.packet_sts[packet] + i][31:0]);
          reply.masks.push_back('1);
        end
      end
      if (header[31:28] == 4'h3) begin
        expected_ppdu = expect_ppdu(seq, set.packet_dac[packet], set.packet_dac_count[packet],
                                    set.packet_dac_count[packet], partial, $sformatf("%s PPDU %08x", set.name, header));
        set.played.push_back(expected_ppdu);
      end
      if (header[31:28] == 4'h1)
        for (int i = 1; i < words; i++) shadow_write(int'(header[15:0]) + i - 1, enc_memory[first + i][31:0]);
      for (int i = 0; i < words; i++) push_word(seq, enc_memory[first + i][32], enc_memory[first + i][31:0]);
      return expected_ppdu;
    endfunction

    static task play(VectorCase set, int first, int last, bit poll_terms);
      for (int p = first; p <= last; p++) begin
        int word = set.packet_first[p] - set.enc_base;
        for (int g = 0; g < set.gate_word.size(); g++) begin
          if (set.gate_word[g] == word) begin
            wait_dac_total(set.dac_origin + set.gate_dac[g]);
            if (poll_terms && reads_terms(enc_memory[set.packet_first[p]][31:0])) wait_terms(terms_ready_time);
            else core_cycles(set.gate_cycles[g]);
          end
        end
        void'(push_vector_packet(set, p));
      end
    endtask

    static function int find_packet(VectorCase set, logic [3:0] kind, logic [15:0] address);
      for (int p = 0; p < set.packet_first.size(); p++) begin
        logic [31:0] header = enc_memory[set.packet_first[p]][31:0];
        if (header[31:28] == kind && (kind == 4'h3 || header[15:0] == address)) return p;
      end
      fail($sformatf("vector case %s has no packet of type %0d at %03x", set.name, kind, address));
      return 0;
    endfunction

    // Pushes a vector PPDU with optional changes: another symbol count (random words after the vector's),
    // enc_last on word last_at (-1 where it belongs, -2 nowhere), trap words after word traps_after, and
    // trap_words more words after the payload.
    static function int push_ppdu_words(VectorCase set, int ppdu, int symbols, int last_at, int traps_after,
                                           int trap_words);
      int packet = set.ppdu_packet[ppdu];
      int first = set.packet_first[packet];
      logic [31:0] header = enc_memory[first][31:0];
      int total;
      int seq = open_packet();
      if (symbols > 0) header[11:0] = symbols[11:0];
      total = 1 + payload_words(header);
      for (int i = 0; i < total; i++) begin
        logic [31:0] data;
        logic last;
        if (i == 0) data = header;
        else if (i < set.packet_words[packet] && (traps_after < 0 || i <= traps_after))
          data = enc_memory[first + i][31:0];
        else if (traps_after >= 0) data = trap_word(i);
        else data = random_word();
        last = (last_at == -1) ? (i == total - 1) : (i == last_at);
        push_word(seq, last, data);
        if (last_at >= 0 && i == last_at) break;
      end
      for (int t = 0; t < trap_words; t++) push_word(seq, t == trap_words - 1, trap_word(t));
      return seq;
    endfunction

    static function logic [31:0] trap_word(int index);
      case (index % 4)
        0:       return TRAP_WRITE;
        1:       return TRAP_DATA;
        2:       return TRAP_READ;
        default: return TRAP_PPDU;
      endcase
    endfunction

    // Expects the samples of vector PPDU k; count 0 keeps its length, compare -1 compares all of them.
    static function ExpectedPpdu expect_vector_ppdu(VectorCase set, int ppdu, int seq, int count, int compare,
                                                    bit partial);
      int packet = set.ppdu_packet[ppdu];
      int length = (count > 0) ? count : set.packet_dac_count[packet];
      return expect_ppdu(seq, set.packet_dac[packet], length, (compare >= 0) ? compare : length, partial,
                         $sformatf("%s PPDU %0d", set.name, ppdu));
    endfunction

    // Replays vector PPDU k as it stands.
    static function ExpectedPpdu push_ppdu(VectorCase set, int ppdu, bit partial);
      return push_vector_packet(set, set.ppdu_packet[ppdu], partial);
    endfunction

    // FINAL CHECKS
    static task expect_clean(string what);
      expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL, {what, ": no flag set"});
      expect_register(ADDR_ABORTS, 32'h0, 32'hFFFF, {what, ": no PPDU aborted"});
    endtask

    static task read_caps();
      read_register(ADDR_CAPS, caps_value);
      lanes = caps_value[3:0];
      if (lanes < 1 || lanes > 4 || caps_value[23:4] != {8'd12, 4'd4, 8'd255})
        fail($sformatf("CAPS reads %08x, expected 1 to 4 lanes, 255, 4 taps and 12 basis terms", caps_value));
    endtask

    // TEST CASES
    static task test_workload();
      VectorCase set = load_case("workload");
      int ppdu_packet;
      int read_packet;
      ExpectedPpdu ppdu;
      real sample_cycles;
      int update_cycles;

      boot();
      set.dac_origin = dac_total;
      play(set, 0, 0, 1'b0);
      read_caps();
      ppdu_packet = set.ppdu_packet[0];
      read_packet = set.packet_first.size() - 1;
      play(set, 1, ppdu_packet, 1'b0);
      fb_last_index = int'(shadow[ADDR_CAPTURE_START]) + int'(shadow[ADDR_LOOP_DELAY]) + 511;
      ppdu = set.played[0];
      play(set, ppdu_packet + 1, read_packet, 1'b1);
      wait_streams("workload");

      // Update time runs from the edge that samples the last captured feedback sample to the
      // first STATUS word that shows the terms ready.
      sample_cycles = 0.0;
      if (ppdu.received > 1) sample_cycles = (ppdu.last_time - ppdu.first_time) / core_period / (ppdu.received - 1);
      update_cycles = $rtoi((terms_ready_time - fb_last_time) / core_period + 0.5);
      if (fb_last_time == 0.0 || terms_ready_time <= fb_last_time)
        fail($sformatf("no update time: feedback end %0.1f ns, terms ready %0.1f ns", fb_last_time,
                       terms_ready_time));
      $display("FIGURE sample_cycles %0.3f", sample_cycles);
      $display("FIGURE update_cycles %0d", update_cycles);
      $display("FIGURE lanes %0d", lanes);

      expect_clean("workload");
      expect_register(ADDR_STATUS, (32'd1 << STATUS_READY) | (32'd1 << STATUS_TABLES), 32'h3FB,
                      "STATUS after the update");
    endtask

    static task test_idle();
      longint words_before;
      longint samples_before;
      boot();
      push_null();
      expect_register(ADDR_ID, ID_VALUE, '1, "ID");
      read_caps();
      wait_streams("idle set-up");
      core_cycles(8);
      words_before = sts_words_seen;
      samples_before = dac_total;
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      #(20000.0);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      if (sts_words_seen != words_before || dac_total != samples_before) fail("port traffic while idle");
      expect_register(ADDR_STATUS, 32'h0, 32'h3FF, "STATUS while idle");
      expect_clean("idle");
    endtask

    static task test_vectors(string name, int gap_percent, int ready_mode);
      VectorCase set = load_case(name);
      boot();
      enc_gap_percent = gap_percent;
      sts_ready_mode = ready_mode;
      void'($value$plusargs("gaps=%d", enc_gap_percent));
      set.dac_origin = dac_total;
      play(set, 0, set.packet_first.size() - 1, 1'b0);
      wait_streams(name);
      enc_gap_percent = 0;
      sts_ready_mode = 1;
      expect_clean(name);
    endtask

    // Both sets go in right before their PPDUs, so each PPDU waits for its expansion.
    static task test_coef();
      test_vectors("coef", 0, 1);
      expect_register(ADDR_STATUS, 32'd1 << STATUS_TABLES, 32'h3FF & ~(32'd1 << STATUS_DONE),
                      "STATUS after both sets");
    endtask

    // Expected register values after the workload, for one long read of the register space.
    // Bits that a register defines; the others are not checked.
    static function logic [31:0] field_mask(int address);
      case (address)
        ADDR_CAPS:                       return 32'h00FF_FFFF;
        ADDR_CTRL:                       return 32'h0000_0003;
        ADDR_FLAGS:                      return FLAGS_ALL;
        ADDR_DISCARDS, ADDR_ABORTS:      return 32'h0000_FFFF;
        ADDR_DPD_SHIFT, ADDR_BASIS_SHIFT: return 32'h0000_001F;
        ADDR_LOOP_DELAY:                 return 32'h0000_03FF;
        ADDR_CAPTURE_START:              return 32'h0000_FFFF;
        ADDR_COMMAND:                    return 32'h0000_0000;
        default:                         return 32'hFFFF_FFFF;
      endcase
    endfunction

    static function void expect_map(ExpectedReply reply, VectorCase set, int read_packet);
      for (int address = 0; address < reply.count - 1; address++) begin
        logic [31:0] value = '0;
        logic [31:0] mask = field_mask(address);
        if (address == ADDR_ID) value = ID_VALUE;
        if (address == ADDR_CAPS) value = caps_value;
        if (address == ADDR_STATUS) begin
          value = (32'd1 << STATUS_READY) | (32'd1 << STATUS_TABLES);
          mask = 32'h3FF & ~(32'd1 << STATUS_DONE);
        end
        if (address == ADDR_CTRL || (address >= ADDR_DPD_SHIFT && address <= ADDR_CAPTURE_START)
            || (address >= ADDR_COEF && address < ADDR_COEF + 12))
          value = shadow[address];
        if (address >= ADDR_TERM && address < ADDR_TERM + TERM_WORDS)
          value = sts_memory[set.packet_sts[read_packet] + 1 + address - ADDR_TERM][31:0];
        reply.words.push_back(value);
        reply.masks.push_back(mask);
      end
    endfunction

    static task test_backpressure();
      VectorCase set = load_case("workload");
      int ppdu_packet;
      int read_packet;
      realtime ready_time;
      ExpectedPpdu ppdu;
      ExpectedReply terms;
      ExpectedReply stalled;
      ExpectedReply space;
      ExpectedReply reads[$];
      logic [15:0] addresses[$];
      int answered;
      bit gap;
      int last_seq;

      // Workload with encoder gaps and a random sts_ready
      boot();
      set.dac_origin = dac_total;
      enc_gap_percent = 20;
      sts_ready_mode = 2;
      play(set, 0, set.packet_first.size() - 1, 1'b1);
      wait_streams("workload under back-pressure");
      enc_gap_percent = 0;
      sts_ready_mode = 1;
      read_caps();
      ppdu_packet = set.ppdu_packet[0];
      read_packet = set.packet_first.size() - 1;

      // Correlations repeated on the same capture give the same terms. Each is commanded while a term read
      // waits in the queue behind a stalled register read, so it starts only once that read has been sent.
      // Answered reads first move the queue on by one place a round, so that over four rounds the term read
      // waits in every entry of a four-entry ring.
      for (int round = 0; round < 4; round++) begin
        while ((reads_sent + 1) % 4 != round) expect_register(ADDR_ID, ID_VALUE, '1, "read that moves the queue on");
        sts_ready_mode = 0;
        core_cycles(2);
        stalled = post_read(ADDR_ID, 1, "register read ahead of a queued term read");
        stalled.capture = 1'b0;
        stalled.words.push_back(ID_VALUE);
        stalled.masks.push_back('1);
        void'(push_vector_packet(set, read_packet));
        terms = sts_expected[sts_expected.size() - 1];
        terms.what = $sformatf("term read queued before correlation command %0d", round);
        write_register(ADDR_COMMAND, COMMAND_CORRELATE);
        core_cycles(1000);
        sts_ready_mode = 1;
        wait_reply(terms);
        wait_terms(ready_time);
      end
      void'(push_vector_packet(set, read_packet));
      wait_streams("correlations on one capture");

      // Term read, arm and a whole PPDU with sts_ready low: the read keeps the old terms, and the reads
      // beyond the queue are dropped without stalling the encoder stream.
      sts_ready_mode = 0;
      core_cycles(2);
      void'(push_vector_packet(set, read_packet));
      terms = sts_expected[sts_expected.size() - 1];
      terms.what = "term read held by sts_ready";
      write_register(ADDR_COMMAND, COMMAND_ARM);
      addresses = '{ADDR_ID, ADDR_CAPS, ADDR_DPD_SHIFT, ADDR_BASIS_SHIFT, ADDR_LOOP_DELAY, ADDR_CAPTURE_START,
                    ADDR_COEF};
      foreach (addresses[i]) begin
        ExpectedReply reply;
        if (i == 2) ppdu = push_vector_packet(set, ppdu_packet);
        reply = post_read(addresses[i], 1, $sformatf("queued read %0d of %03x", i, addresses[i]));
        reply.may_drop = 1'b1;
        reply.capture = 1'b0;
        reply.count = 2;
        if (addresses[i] == ADDR_ID) reply.words.push_back(ID_VALUE);
        else if (addresses[i] == ADDR_CAPS) reply.words.push_back(caps_value);
        else reply.words.push_back(shadow[addresses[i]]);
        reply.masks.push_back('1);
        reads.push_back(reply);
        last_seq = reply.seq;
      end
      wait_dac_done(ppdu, "PPDU with sts_ready low");
      if (!packet_done(last_seq)) fail("encoder stream stalled behind sts_ready during the PPDU");
      core_cycles(2000);
      sts_ready_mode = 2;
      wait_reply(terms);
      core_cycles(200);
      expect_register(ADDR_FLAGS, FLAG_READ_DROP, FLAGS_ALL, "READ_DROP after reads beyond the queue");
      answered = 0;
      gap = 1'b0;
      foreach (reads[i]) begin
        if (reads[i].done) begin
          answered++;
          if (gap) fail($sformatf("queued read %0d answered after an earlier one was dropped", i));
        end else begin
          gap = 1'b1;
        end
      end
      note($sformatf("%0d of 7 reads behind the held term read answered", answered));
      if (answered < 3 || answered > 4)
        fail($sformatf("%0d of 7 reads behind the term read answered, expected the queue to hold 3 or 4",
                       answered));
      expect_register(ADDR_ABORTS, 32'h0, 32'hFFFF, "no abort with sts_ready low");
      clear_flags();

      // The correlation waited for the term read, and the repeated PPDU gives the same terms
      sts_ready_mode = 1;
      wait_terms(ready_time);
      void'(push_vector_packet(set, read_packet));
      wait_streams("correlation after the held term read");

      // The whole register space under a random sts_ready
      sts_ready_mode = 2;
      space = post_read(16'h0000, 4095, "read of the register space");
      space.capture = 1'b0;
      expect_map(space, set, read_packet);
      wait_reply(space);
      sts_ready_mode = 1;
      expect_clean("backpressure");
    endtask

    static function int count_beyond_top(int count, int shift);
      int beyond = 0;
      for (int n = 0; n < count; n++) begin
        longint x_re = longint'($signed(shaped_memory[n][31:16]));
        longint x_im = longint'($signed(shaped_memory[n][15:0]));
        if (((x_re * x_re + x_im * x_im) >> shift) > 255) beyond++;
      end
      return beyond;
    endfunction

    static function longint component(logic [31:0] word, int part);
      return (part == 0) ? longint'($signed(word[31:16])) : longint'($signed(word[15:0]));
    endfunction

    // Expansion of a coefficient set into four tables at table_memory[base].
    static function void expand(logic [31:0] coef[$], int base);
      for (int q = 0; q < 4; q++) begin
        for (int e = 0; e < 256; e++) begin
          longint r = longint'(2 * e + 1) << 6;
          logic [15:0] gain[2];
          for (int part = 0; part < 2; part++) begin
            longint a1 = component(coef[3 * q], part);
            longint a3 = component(coef[3 * q + 1], part);
            longint a5 = component(coef[3 * q + 2], part);
            longint shaped_term = saturate16(a3 + ((r * a5 + 16384) >>> 15));
            gain[part] = 16'(saturate16(a1 + ((r * shaped_term + 16384) >>> 15)));
          end
          table_memory[base + q * 256 + e] = {gain[0], gain[1]};
        end
      end
    endfunction

    // Coefficient words of the write packet at COEF in a vector case.
    static function void vector_coef(VectorCase set, int packet, ref logic [31:0] coef[$]);
      coef.delete();
      for (int b = 0; b < 12; b++) coef.push_back(enc_memory[set.packet_first[packet] + 1 + b][31:0]);
    endfunction

    // Predistorter of the workload's shaped samples into DAC words from out_base.
    static function void predistort(int count, int shift, bit enabled, int out_base, bit check, int table_base = 0);
      longint x_re[4];
      longint x_im[4];
      int index[4];
      int differences = 0;
      for (int q = 0; q < 4; q++) begin
        x_re[q] = 0;
        x_im[q] = 0;
        index[q] = 0;
      end
      for (int n = 0; n < count; n++) begin
        longint power;
        longint a_re;
        longint a_im;
        longint y_re;
        longint y_im;
        for (int q = 3; q > 0; q--) begin
          x_re[q] = x_re[q - 1];
          x_im[q] = x_im[q - 1];
          index[q] = index[q - 1];
        end
        x_re[0] = longint'($signed(shaped_memory[n][31:16]));
        x_im[0] = longint'($signed(shaped_memory[n][15:0]));
        power = x_re[0] * x_re[0] + x_im[0] * x_im[0];
        index[0] = ((power >> shift) > 255) ? 255 : int'(power >> shift);
        a_re = 0;
        a_im = 0;
        for (int q = 0; q < 4; q++) begin
          logic [31:0] gain = table_memory[table_base + q * 256 + index[q]];
          longint g_re = longint'($signed(gain[31:16]));
          longint g_im = longint'($signed(gain[15:0]));
          a_re += g_re * x_re[q] - g_im * x_im[q];
          a_im += g_re * x_im[q] + g_im * x_re[q];
        end
        y_re = enabled ? saturate16((a_re + 8192) >>> 14) : x_re[0];
        y_im = enabled ? saturate16((a_im + 8192) >>> 14) : x_im[0];
        if (check && {y_re[15:0], y_im[15:0]} !== pd_memory[n]) differences++;
        dac_memory[out_base + n] = {saturate12((y_re + 8) >>> 4), saturate12((y_im + 8) >>> 4)};
      end
      if (check && differences > 0)
        fail($sformatf("bench predistorter differs from the model's output in %0d of %0d samples", differences,
                       count));
    endfunction

    static task test_dpd();
      VectorCase set = load_case("workload");
      int packet;
      int base;
      int count;
      int seq;
      int top_entries;
      logic [31:0] coef[$];
      int shift;
      ExpectedPpdu expected_ppdu;

      load_extras(set);
      check_expansion(set);
      count = set.ppdu_samples[0];
      packet = find_packet(set, 4'h1, ADDR_DPD_SHIFT);
      shift = enc_memory[set.packet_first[packet] + 1][4:0];
      if (dac_fill + 3 * count > DAC_DEPTH) fail("no room for computed samples");
      base = dac_fill;
      predistort(count, shift, 1'b1, base, 1'b1);
      for (int n = 0; n < count; n++)
        if (dac_memory[base + n] !== dac_memory[set.dac_base + n]) begin
          fail($sformatf("bench predistorter differs from the DAC vector at sample %0d", n));
          break;
        end

      boot();
      push_null();

      // DPD_EN before any expansion leaves the predistorter in bypass
      write_register(ADDR_CTRL, 32'h1);
      base = dac_fill;
      predistort(count, shift, 1'b0, base, 1'b0);
      dac_fill += count;
      seq = push_ppdu_words(set, 0, 0, -1, -1, 0);
      expected_ppdu = expect_ppdu(seq, base, count, count, 1'b0, "PPDU with DPD_EN and no tables");
      wait_dac_done(expected_ppdu, "bypass");
      expect_status(STATUS_TABLES, 1'b0, "no tables before the first expansion");

      // A small index shift sends most samples to the saturated top entry
      void'(push_vector_packet(set, find_packet(set, 4'h1, ADDR_COEF)));
      write_register(ADDR_COMMAND, COMMAND_EXPAND);
      write_register(ADDR_DPD_SHIFT, 32'd12);
      base = dac_fill;
      predistort(count, 12, 1'b1, base, 1'b0);
      top_entries = count_beyond_top(count, 12);
      dac_fill += count;
      note($sformatf("index shift 12: %0d of %0d samples beyond the top entry", top_entries, count));
      if (top_entries < count / 4) fail("too few saturated samples for the full-scale case");
      seq = push_ppdu_words(set, 0, 0, -1, -1, 0);
      expected_ppdu = expect_ppdu(seq, base, count, count, 1'b0, "PPDU at index shift 12");

      // DPD_EN and DPD_SHIFT written inside a PPDU wait for the next one
      wait_dac(expected_ppdu, 1000, "settings inside a PPDU");
      write_register(ADDR_DPD_SHIFT, 32'd16);
      write_register(ADDR_CTRL, 32'h0);
      wait_dac_done(expected_ppdu, "index shift 12");
      wait_streams("dpd");
      expect_status(STATUS_TABLES, 1'b1, "tables valid after the expansion");

      // Gains near 2 on every tap drive the sum and the converter word into saturation
      coef.delete();
      for (int q = 0; q < 4; q++) begin
        coef.push_back(q == 0 ? 32'h4000_4000 : 32'h7FFF_7FFF);
        coef.push_back(q == 0 ? 32'h4000_4000 : 32'h0000_0000);
        coef.push_back(q == 2 ? 32'hC000_2000 : 32'h0000_0000);
      end
      expand(coef, 4096);
      void'(write_registers(ADDR_COEF, coef));
      write_register(ADDR_CTRL, 32'h1);
      write_register(ADDR_COMMAND, COMMAND_EXPAND);
      wait_expansion();
      base = dac_fill;
      predistort(count, 16, 1'b1, base, 1'b0, 4096);
      dac_fill += count;
      top_entries = 0;
      for (int n = 0; n < count; n++)
        if (dac_memory[base + n][23:12] == 12'h7FF || dac_memory[base + n][11:0] == 12'h7FF) top_entries++;
      note($sformatf("large gains: %0d of %0d samples at the converter's positive limit", top_entries, count));
      if (top_entries == 0) fail("the large-gain case reaches no saturation");
      seq = push_ppdu_words(set, 0, 0, -1, -1, 0);
      expected_ppdu = expect_ppdu(seq, base, count, count, 1'b0, "PPDU with large gains");
      wait_streams("large gains");
      expect_clean("dpd");

      test_limits();
    endtask

    // Slopes a_3 + rnd(r a_5) saturated both ways at every table entry, then the capture of that PPDU
    // correlated with the basis magnitude clamped on part of it, against the model's DAC samples and terms.
    static task test_limits();
      VectorCase set = load_case("limits");
      boot();
      set.dac_origin = dac_total;
      play(set, 0, set.packet_first.size() - 1, 1'b1);
      wait_streams("limits");
      expect_clean("limits");
      expect_register(ADDR_STATUS, (32'd1 << STATUS_READY) | (32'd1 << STATUS_TABLES), 32'h3FB,
                      "STATUS after the limits case");
    endtask

    static task wait_paused(string what);
      longint start = core_cycle;
      while (!enc_paused) begin
        @(posedge clk_core);
        if (core_cycle - start > 100000) begin
          fail($sformatf("%s: the encoder never reached the pause point", what));
          return;
        end
      end
    endtask

    static task after_core_reset(string what);
      expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL, {what, ": flags after a core reset"});
      expect_register(ADDR_DISCARDS, 32'h0, 32'hFFFF, {what, ": the discard after a core reset is not counted"});
      expect_register(ADDR_STATUS, 32'h0, 32'h3FF, {what, ": STATUS after a core reset"});
      expect_register(ADDR_DPD_SHIFT, 32'd22, 32'h1F, {what, ": no trap word written"});
    endtask

    static task test_reset_core();
      VectorCase set = load_case("mcs2");
      logic [31:0] values[$];
      int ks[$];
      int seq;
      ExpectedPpdu expected_ppdu;
      ExpectedReply reply;

      boot();
      enc_junk = 1'b1;
      push_null();
      wait_streams("start");

      // Reset between packets: the configuration sent first after it is discarded
      core_quarter();
      assert_resets(1'b1, 1'b0);
      hold_reset(8);
      values = '{32'd5};
      void'(write_registers(ADDR_DPD_SHIFT, values));
      shadow[ADDR_DPD_SHIFT] = 32'd22;
      release_resets(1'b1, 1'b0);
      after_core_reset("write after a reset between packets");
      wait_streams("reset between packets");

      // With a null packet first the configuration is taken
      core_quarter();
      assert_resets(1'b1, 1'b0);
      hold_reset(8);
      push_null();
      write_register(ADDR_DPD_SHIFT, 32'd5);
      release_resets(1'b1, 1'b0);
      expect_register(ADDR_DPD_SHIFT, 32'd5, 32'h1F, "write after the null packet");
      wait_streams("null packet after a reset");

      // Reset at word k of a register packet
      ks = '{0, 1, 6, 11};
      foreach (ks[j]) begin
        values.delete();
        for (int i = 0; i < 12; i++) values.push_back(trap_word(i));
        seq = write_registers(ADDR_COEF, values);
        enc_pause_seq = seq;
        enc_pause_word = ks[j];
        wait_paused("register packet");
        core_quarter();
        assert_resets(1'b1, 1'b0);
        enc_pause_seq = -1;
        enc_paused = 1'b0;
        hold_reset(8);
        push_null();
        release_resets(1'b1, 1'b0);
        reply = post_read(ADDR_COEF, 12, $sformatf("COEF after a reset at word %0d", ks[j]));
        reply.capture = 1'b0;
        for (int i = 0; i < 12; i++) begin
          reply.words.push_back('0);
          reply.masks.push_back('1);
        end
        after_core_reset($sformatf("register packet cut at word %0d", ks[j]));
        wait_streams("register packet cut by a reset");
      end

      // Reset at word k of a PPDU payload
      ks = '{0, 3, 12};
      foreach (ks[j]) begin
        seq = push_ppdu_words(set, 9, 0, -1, ks[j], 0);
        expected_ppdu = expect_vector_ppdu(set, 9, seq, 0, -1, 1'b1);
        enc_pause_seq = seq;
        enc_pause_word = ks[j];
        wait_paused("PPDU packet");
        core_quarter();
        assert_resets(1'b1, 1'b0);
        enc_pause_seq = -1;
        enc_paused = 1'b0;
        hold_reset(8);
        push_null();
        release_resets(1'b1, 1'b0);
        after_core_reset($sformatf("PPDU packet cut at word %0d", ks[j]));
        conv_cycles(20);
        retire_partial();
        wait_streams("PPDU packet cut by a reset");
      end

      // Reset while a PPDU is on the converter; each following PPDU shows the recovery
      expected_ppdu = push_ppdu(set, 0, 1'b1);
      wait_dac(expected_ppdu, 300, "core reset in a PPDU");
      core_quarter();
      assert_resets(1'b1, 1'b0);
      hold_reset(8);
      push_null();
      release_resets(1'b1, 1'b0);
      after_core_reset("core reset in a PPDU");
      retire_partial();

      // Reset while a long response is on the status stream
      expected_ppdu = push_ppdu(set, 1, 1'b1);
      wait_dac(expected_ppdu, 500, "PPDU after a core reset");
      reply = post_read(ADDR_ID, 400, "long read cut by a reset");
      while (reply.got.size() < 40 && !reply.done) @(posedge clk_core);
      core_quarter();
      assert_resets(1'b1, 1'b0);
      hold_reset(8);
      push_null();
      release_resets(1'b1, 1'b0);
      expect_register(ADDR_ID, ID_VALUE, '1, "read after a response cut by a reset");
      after_core_reset("core reset in a response");
      retire_partial();

      // Both resets together at the minimum length
      expected_ppdu = push_ppdu(set, 2, 1'b1);
      wait_dac(expected_ppdu, 700, "PPDU after a cut response");
      core_quarter();
      assert_resets(1'b1, 1'b1);
      hold_reset(8);
      push_null();
      release_resets(1'b1, 1'b1);
      settle_conv_release();
      after_core_reset("both resets");
      expect_register(ADDR_ABORTS, 32'h0, 32'hFFFF, "both resets: ABORTS");
      retire_partial();

      // Converter reset first, core reset released last
      expected_ppdu = push_ppdu(set, 3, 1'b1);
      wait_dac(expected_ppdu, 900, "PPDU after both resets");
      core_quarter();
      assert_resets(1'b0, 1'b1);
      hold_reset(2);
      assert_resets(1'b1, 1'b0);
      hold_reset(6);
      release_resets(1'b0, 1'b1);
      hold_reset(2);
      push_null();
      release_resets(1'b1, 1'b0);
      settle_conv_release();
      after_core_reset("overlapping resets");
      expect_register(ADDR_ABORTS, 32'h0, 32'hFFFF, "overlapping resets: ABORTS");
      retire_partial();

      // With test_mode set the reset pins reach the logic without the synchronizers
      test_mode = 1'b1;
      core_quarter();
      assert_resets(1'b1, 1'b1);
      hold_reset(8);
      push_null();
      release_resets(1'b1, 1'b1);
      settle_conv_release();
      after_core_reset("resets in test mode");
      test_mode = 1'b0;

      // The last PPDU plays in full
      expected_ppdu = push_ppdu(set, 4, 1'b0);
      wait_streams("PPDU after the resets");
      expect_clean("reset_core");
    endtask

    static task test_reset_conv();
      VectorCase set = load_case("mcs2");
      int seq;
      int remaining;
      longint release_cycle;
      ExpectedPpdu expected_ppdu;

      boot();
      enc_junk = 1'b1;
      push_null();
      write_register(ADDR_LOOP_DELAY, 32'd7);
      write_register(ADDR_CAPTURE_START, 32'd64);
      wait_streams("start");

      // Converter reset in a captured PPDU whose payload is still arriving
      write_register(ADDR_COMMAND, COMMAND_ARM);
      seq = push_ppdu_words(set, 9, 30, -1, -1, 0);
      expected_ppdu = expect_vector_ppdu(set, 9, seq, 36 * SYMBOL_SAMPLES, set.ppdu_samples[9] - 64, 1'b1);
      wait_dac(expected_ppdu, 300, "captured PPDU");
      core_quarter();
      assert_resets(1'b0, 1'b1);
      remaining = enc_queue.size();
      wait_packet(seq, 2 * remaining + 100, "payload discarded during a converter reset");
      expect_status(STATUS_CONV_RESET, 1'b1, "converter reset seen");
      expect_status(STATUS_ARMED, 1'b0, "capture disarmed by a converter reset");
      write_register(ADDR_BASIS_SHIFT, 32'd9);
      expect_register(ADDR_BASIS_SHIFT, 32'd9, 32'h1F, "register write during a converter reset");
      core_quarter();
      release_resets(1'b0, 1'b1);
      conv_cycles(200);
      expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT | FLAG_CAPTURE_CANCEL, FLAGS_ALL, "converter reset in a PPDU");
      expect_register(ADDR_ABORTS, 32'd1, 32'hFFFF, "converter reset in a PPDU");
      expect_register(ADDR_STATUS, 32'h0, 32'h87, "STATUS after a converter reset");
      retire_partial();
      clear_flags();

      // PPDU sent during a converter reset: discarded, counted, enc_ready working
      core_quarter();
      assert_resets(1'b0, 1'b1);
      core_cycles(5);
      seq = push_ppdu_words(set, 1, 0, -1, -1, 0);
      wait_packet(seq, 2 * enc_queue.size() + 64, "PPDU during a converter reset");
      write_register(ADDR_LOOP_DELAY, 32'd9);
      expect_register(ADDR_LOOP_DELAY, 32'd9, 32'h3FF, "configuration during a converter reset");
      expect_status(STATUS_CONV_RESET, 1'b1, "converter reset seen while idle");
      write_register(ADDR_LOOP_DELAY, 32'd7);
      core_quarter();
      release_resets(1'b0, 1'b1);
      conv_cycles(50);
      expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT, FLAGS_ALL, "PPDU during a converter reset");
      expect_register(ADDR_ABORTS, 32'd2, 32'hFFFF, "PPDU during a converter reset");
      expect_status(STATUS_CONV_RESET, 1'b0, "converter reset no longer seen");
      clear_flags();

      // PPDU header in the first cycle after a converter reset ends, while the core still sees it
      core_quarter();
      assert_resets(1'b0, 1'b1);
      hold_reset(8);
      enc_paused = 1'b1;
      seq = push_ppdu_words(set, 2, 0, -1, -1, 0);
      release_resets(1'b0, 1'b1);
      release_cycle = core_cycle;
      enc_paused = 1'b0;
      wait_packet(seq, 200, "PPDU right after a converter reset");
      if (packet_start_cycle[seq] != release_cycle + 1)
        fail($sformatf("PPDU header taken %0d cycles after the converter reset ended, expected the first",
                       packet_start_cycle[seq] - release_cycle));
      conv_cycles(50);
      expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT, FLAGS_ALL, "PPDU in the first cycle after a converter reset");
      expect_register(ADDR_ABORTS, 32'd3, 32'hFFFF, "PPDU in the first cycle after a converter reset");
      clear_flags();

      // Converter reset in a PPDU's lead, before its first sample
      expected_ppdu = push_ppdu(set, 3, 1'b1);
      wait_header(expected_ppdu.seq, "PPDU lead");
      core_cycles(100);
      core_quarter();
      assert_resets(1'b0, 1'b1);
      hold_reset(8);
      release_resets(1'b0, 1'b1);
      conv_cycles(100);
      expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT, FLAGS_ALL, "converter reset in a PPDU lead");
      expect_register(ADDR_ABORTS, 32'd4, 32'hFFFF, "converter reset in a PPDU lead");
      retire_partial();
      clear_flags();

      // The next PPDU plays in full and its capture completes
      write_register(ADDR_COMMAND, COMMAND_ARM);
      expected_ppdu = push_ppdu(set, 4, 1'b0);
      wait_streams("PPDU after the converter resets");
      core_cycles(50);
      expect_register(ADDR_STATUS, 32'd1 << STATUS_DONE, 32'h87, "capture after the converter resets");
      expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL, "no flag after the converter resets");
    endtask

    static task test_reset_sweep();
      VectorCase narrow = load_case("mcs1");
      VectorCase wide = load_case("mcs2");
      ExpectedPpdu expected_ppdu;
      int kind;
      int offset;
      int sample;
      int length;
      int aborts;
      bit core;
      bit conv;
      logic [31:0] flags;

      boot();
      enc_junk = 1'b1;
      push_null();
      write_register(ADDR_LOOP_DELAY, 32'd7);
      wait_streams("start");
      aborts = 0;

      // Every reset kind at each core cycle across three converter cycles, then random starts and lengths
      for (int i = 0; i < 54; i++) begin
        if (i < 45) begin
          kind = i % 3;
          offset = i / 3;
          sample = 16;
          length = 8;
        end else begin
          kind = random_range(0, 2);
          offset = random_range(0, 14);
          sample = random_range(0, 1) ? random_range(0, 400) : random_range(700, 3000);
          length = random_range(8, 20);
        end
        core = kind != 1;
        conv = kind != 0;
        write_register(ADDR_COMMAND, COMMAND_ARM);
        expected_ppdu = push_ppdu(narrow, i % 11, 1'b1);
        wait_dac(expected_ppdu, sample + 1, $sformatf("sweep step %0d", i));
        repeat (offset + 1) @(posedge clk_core);
        #(core_period * 0.35);
        assert_resets(core, conv);
        hold_reset(length);
        if (core) push_null();
        release_resets(core, conv);
        if (!core) expect_register(ADDR_ID, ID_VALUE, '1, "read right after a converter reset");
        settle_conv_release();
        if (core) begin
          aborts = 0;
          after_core_reset($sformatf("sweep step %0d", i));
          expect_register(ADDR_ABORTS, 32'h0, 32'hFFFF, $sformatf("sweep step %0d", i));
          write_register(ADDR_LOOP_DELAY, 32'd7);
        end else begin
          aborts++;
          flags = FLAG_PPDU_ABORT | (sample <= 400 ? FLAG_CAPTURE_CANCEL : 32'h0);
          expect_register(ADDR_FLAGS, flags, FLAGS_ALL,
                          $sformatf("sweep step %0d, converter reset at sample %0d", i, sample));
          expect_register(ADDR_ABORTS, aborts, 32'hFFFF, $sformatf("sweep step %0d", i));
          expect_status(STATUS_ARMED, 1'b0, $sformatf("sweep step %0d", i));
          clear_flags();
        end
        conv_cycles(5);
        retire_partial();
        wait_streams($sformatf("sweep step %0d", i));
      end

      // Both crossings still work: a full PPDU with a completed capture
      write_register(ADDR_COMMAND, COMMAND_ARM);
      expected_ppdu = push_ppdu(wide, 0, 1'b0);
      wait_streams("PPDU after the sweep");
      core_cycles(50);
      expect_register(ADDR_STATUS, 32'd1 << STATUS_DONE, 32'h87, "capture after the sweep");
      expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL, "no flag after the sweep");
    endtask

    static task test_errors();
      VectorCase set = load_case("mcs2");
      logic [31:0] headers[$];
      int traps[$];
      logic [31:0] values[$];
      ExpectedReply reply;
      ExpectedReply reads[$];
      ExpectedPpdu expected_ppdu;
      int discards;
      int aborts;
      int seq;
      int answered;
      bit gap;

      boot();
      enc_junk = 1'b1;
      push_null();

      // Reset values of the register space
      reply = post_read(16'h0000, 32, "registers after reset");
      reply.capture = 1'b0;
      for (int address = 0; address < 32; address++) begin
        logic [31:0] value = '0;
        logic [31:0] mask = '1;
        if (address == ADDR_ID) value = ID_VALUE;
        if (address == ADDR_CAPS) mask = '0;
        if (address == ADDR_DPD_SHIFT) value = 32'd22;
        if (address == ADDR_BASIS_SHIFT) value = 32'd15;
        if (address == ADDR_COMMAND) mask = '0;
        reply.words.push_back(value);
        reply.masks.push_back(mask);
      end
      read_caps();
      reply = post_read(ADDR_TERM, TERM_WORDS + 8, "terms after reset and the addresses above them");
      reply.capture = 1'b0;
      for (int i = 0; i < TERM_WORDS + 8; i++) begin
        reply.words.push_back('0);
        reply.masks.push_back('1);
      end
      reply = post_read(16'hFFF0, 15, "top of the address space");
      reply.capture = 1'b0;
      for (int i = 0; i < 15; i++) begin
        reply.words.push_back('0);
        reply.masks.push_back('1);
      end
      wait_streams("reset values");

      // Field widths, read-only and unmapped addresses, consecutive writes
      write_register(ADDR_CTRL, '1);
      write_register(ADDR_DPD_SHIFT, '1);
      write_register(ADDR_BASIS_SHIFT, '1);
      write_register(ADDR_LOOP_DELAY, '1);
      write_register(ADDR_CAPTURE_START, '1);
      expect_register(ADDR_CTRL, 32'h3, 32'h3, "CTRL fields");
      expect_register(ADDR_DPD_SHIFT, 32'h1F, 32'h1F, "DPD_SHIFT field");
      expect_register(ADDR_BASIS_SHIFT, 32'h1F, 32'h1F, "BASIS_SHIFT field");
      expect_register(ADDR_LOOP_DELAY, 32'h3FF, 32'h3FF, "LOOP_DELAY field");
      expect_register(ADDR_CAPTURE_START, 32'hFFFF, 32'hFFFF, "CAPTURE_START field");
      values.delete();
      for (int b = 0; b < 12; b++) values.push_back(32'h1357_9BDF * (b + 1) ^ 32'hA5A5_0F0F);
      void'(write_registers(ADDR_COEF, values));
      reply = post_read(ADDR_COEF, 12, "COEF written in one packet");
      reply.capture = 1'b0;
      foreach (values[b]) begin
        reply.words.push_back(values[b]);
        reply.masks.push_back('1);
      end
      write_register(ADDR_ID, 32'h0);
      write_register(ADDR_CAPS, 32'h0);
      write_register(ADDR_STATUS, '1);
      write_register(ADDR_DISCARDS, 32'h5);
      write_register(ADDR_ABORTS, 32'h5);
      write_register(ADDR_TERM, 32'h5);
      write_register(16'h007, '1);
      write_register(16'h00D, '1);
      write_register(16'h0FF, '1);
      write_register(ADDR_TERM + TERM_WORDS, '1);
      write_register(16'h2000, '1);
      expect_register(ADDR_ID, ID_VALUE, '1, "ID after a write");
      expect_register(ADDR_CAPS, caps_value, '1, "CAPS after a write");
      expect_register(ADDR_STATUS, 32'h0, 32'h3FF, "STATUS after a write");
      expect_register(ADDR_DISCARDS, 32'h0, 32'hFFFF, "DISCARDS after a write");
      expect_register(ADDR_ABORTS, 32'h0, 32'hFFFF, "ABORTS after a write");
      expect_register(ADDR_TERM, 32'h0, '1, "TERM after a write");
      expect_register(16'h007, 32'h0, '1, "unmapped 007 after a write");
      expect_register(16'h00D, 32'h0, '1, "unmapped 00D after a write");
      expect_register(16'h0FF, 32'h0, '1, "unmapped 0FF after a write");
      expect_register(ADDR_TERM + TERM_WORDS, 32'h0, '1, "unmapped 168 after a write");
      expect_register(16'h2000, 32'h0, '1, "unmapped 2000 after a write");
      values = '{32'h0, 32'h5, 32'h5, 32'h5, 32'd3, 32'd4, 32'd5, 32'd6};
      void'(write_registers(ADDR_FLAGS, values));
      reply = post_read(ADDR_FLAGS, 8, "write across read-only and unmapped addresses");
      reply.capture = 1'b0;
      reply.words = '{reply.words[0], 32'h0, 32'h0, 32'h0, 32'h0, 32'd3, 32'd4, 32'd5, 32'd6};
      reply.masks = '{32'hFFFF_FFFF, FLAGS_ALL, 32'hFFFF, 32'hFFFF, '1, 32'h1F, 32'h1F, 32'h3FF, 32'hFFFF};
      wait_reply(reply);
      write_register(ADDR_CTRL, 32'h0);
      write_register(ADDR_DPD_SHIFT, 32'd22);
      write_register(ADDR_BASIS_SHIFT, 32'd15);
      wait_streams("register fields");

      // Malformed headers: each is discarded with the words up to the next enc_last, and counted
      headers = '{32'h4000_0000, 32'hF123_4567, 32'h0000_0000, 32'h2001_0000, 32'h1000_0008, 32'h2000_0000,
                  32'h3800_0001 | (32'd10 << 23), 32'h3000_0001 | (32'd11 << 23), 32'h3800_0000,
                  32'h3000_0003 | (32'd15 << 23)};
      traps = '{0, 3, 3, 3, 0, 0, 6, 6, 6, 6};
      discards = 0;
      foreach (headers[i]) begin
        seq = open_packet();
        push_word(seq, traps[i] == 0, headers[i]);
        for (int t = 0; t < traps[i]; t++) push_word(seq, t == traps[i] - 1, trap_word(t));
        discards++;
        expect_register(ADDR_FLAGS, FLAG_BAD_PACKET, FLAGS_ALL, $sformatf("malformed header %08x", headers[i]));
        expect_register(ADDR_DISCARDS, discards, 32'hFFFF, $sformatf("malformed header %08x", headers[i]));
      end
      expect_register(ADDR_DPD_SHIFT, 32'd22, 32'h1F, "no discarded word taken as a write");

      // FLAGS clear only where ones are written
      write_register(ADDR_FLAGS, 32'h0);
      expect_register(ADDR_FLAGS, FLAG_BAD_PACKET, FLAGS_ALL, "FLAGS after writing zero");
      write_register(ADDR_FLAGS, FLAGS_ALL & ~FLAG_BAD_PACKET);
      expect_register(ADDR_FLAGS, FLAG_BAD_PACKET, FLAGS_ALL, "FLAGS after writing the other bits");
      write_register(ADDR_FLAGS, FLAG_BAD_PACKET);
      expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL, "FLAGS after writing its bit");
      wait_streams("malformed headers");

      // Early enc_last in the payload: aborted, and the next packet is parsed
      aborts = 0;
      seq = push_ppdu_words(set, 0, 0, 3, -1, 0);
      expected_ppdu = expect_vector_ppdu(set, 0, seq, 0, -1, 1'b1);
      expect_register(ADDR_ID, ID_VALUE, '1, "packet after an early enc_last");
      conv_cycles(1200);
      retire_partial();
      aborts++;
      expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT, FLAGS_ALL, "early enc_last");
      expect_register(ADDR_ABORTS, aborts, 32'hFFFF, "early enc_last");
      clear_flags();

      // enc_last on the PPDU header itself
      seq = push_ppdu_words(set, 0, 0, 0, -1, 0);
      expected_ppdu = expect_vector_ppdu(set, 0, seq, 0, -1, 1'b1);
      expect_register(ADDR_ID, ID_VALUE, '1, "packet after a header with enc_last");
      conv_cycles(300);
      retire_partial();
      aborts++;
      expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT, FLAGS_ALL, "PPDU header with enc_last");
      expect_register(ADDR_ABORTS, aborts, 32'hFFFF, "PPDU header with enc_last");
      clear_flags();

      // Missing enc_last: aborted, and the following words are discarded up to the next enc_last
      seq = push_ppdu_words(set, 1, 0, -2, -1, 4);
      expected_ppdu = expect_vector_ppdu(set, 1, seq, 0, -1, 1'b1);
      wait_packet(seq, 100000, "PPDU without enc_last");
      conv_cycles(100);
      retire_partial();
      aborts++;
      expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT, FLAGS_ALL, "missing enc_last");
      expect_register(ADDR_ABORTS, aborts, 32'hFFFF, "missing enc_last");
      expect_register(ADDR_DISCARDS, discards, 32'hFFFF, "aborts are not discards");
      expect_register(ADDR_DPD_SHIFT, 32'd22, 32'h1F, "words after a missing enc_last are discarded");
      clear_flags();
      wait_streams("enc_last errors");

      // Read queue full with sts_ready high
      for (int i = 0; i < 7; i++) begin
        reply = post_read(i, 100, $sformatf("long read %0d", i));
        reply.may_drop = 1'b1;
        reads.push_back(reply);
      end
      core_cycles(1200);
      expect_register(ADDR_FLAGS, FLAG_READ_DROP, FLAGS_ALL, "READ_DROP from long reads");
      answered = 0;
      gap = 1'b0;
      foreach (reads[i]) begin
        if (reads[i].done) begin
          answered++;
          if (gap) fail($sformatf("long read %0d answered after an earlier one was dropped", i));
        end else begin
          gap = 1'b1;
        end
      end
      note($sformatf("%0d of 7 back-to-back long reads answered", answered));
      if (answered < 4 || answered > 5)
        fail($sformatf("%0d of 7 back-to-back long reads answered, expected 4 or 5", answered));
      clear_flags();

      // Feedback word with obs_valid low cancels the capture; capture parameters are fixed while armed
      write_register(ADDR_LOOP_DELAY, 32'd7);
      write_register(ADDR_CAPTURE_START, 32'd100);
      write_register(ADDR_COMMAND, COMMAND_ARM);
      write_register(ADDR_LOOP_DELAY, 32'd9);
      write_register(ADDR_CAPTURE_START, 32'd5);
      expect_register(ADDR_LOOP_DELAY, 32'd7, 32'h3FF, "LOOP_DELAY held while armed");
      expect_register(ADDR_CAPTURE_START, 32'd100, 32'hFFFF, "CAPTURE_START held while armed");
      shadow[ADDR_LOOP_DELAY] = 32'd7;
      shadow[ADDR_CAPTURE_START] = 32'd100;
      expect_status(STATUS_ARMED, 1'b1, "armed");
      obs_invalid_m = 400;
      expected_ppdu = push_ppdu(set, 2, 1'b1);
      wait_dac(expected_ppdu, 700, "invalid feedback word");
      core_cycles(100);
      expect_register(ADDR_FLAGS, FLAG_CAPTURE_CANCEL, FLAGS_ALL, "invalid feedback word");
      expect_register(ADDR_STATUS, 32'h0, 32'h6, "capture cancelled by an invalid feedback word");
      obs_invalid_m = -1;
      core_quarter();
      assert_resets(1'b0, 1'b1);
      hold_reset(8);
      release_resets(1'b0, 1'b1);
      conv_cycles(20);
      retire_partial();
      aborts++;
      expect_register(ADDR_ABORTS, aborts, 32'hFFFF, "PPDU cut short");
      clear_flags();

      // An arm inside a PPDU applies to the next, and a PPDU that ends inside the window cancels
      write_register(ADDR_CAPTURE_START, 32'd4180);
      expect_register(ADDR_CAPTURE_START, 32'd4180, 32'hFFFF, "CAPTURE_START written while disarmed");
      expected_ppdu = push_ppdu(set, 3, 1'b0);
      wait_dac(expected_ppdu, 100, "arm inside a PPDU");
      write_register(ADDR_COMMAND, COMMAND_ARM);
      wait_dac_done(expected_ppdu, "arm inside a PPDU");
      core_cycles(100);
      expect_register(ADDR_STATUS, 32'd1 << STATUS_ARMED, 32'h7, "arm inside a PPDU waits for the next");
      expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL, "arm inside a PPDU");
      expected_ppdu = push_ppdu(set, 4, 1'b0);
      wait_dac_done(expected_ppdu, "PPDU shorter than the window");
      core_cycles(200);
      expect_register(ADDR_FLAGS, FLAG_CAPTURE_CANCEL, FLAGS_ALL, "PPDU shorter than the window");
      expect_register(ADDR_STATUS, 32'h0, 32'h7, "PPDU shorter than the window");
      clear_flags();

      // DISCARDS saturates
      for (int i = discards; i < 32'hFFFF + 4; i++) begin
        push_word(open_packet(), 1'b1, 32'h4000_0000);
        if (enc_queue.size() > 4096) while (enc_queue.size() > 256) @(posedge clk_core);
      end
      expect_register(ADDR_DISCARDS, 32'hFFFF, 32'hFFFF, "DISCARDS saturated");
      wait_streams("errors");
      expect_register(ADDR_ABORTS, aborts, 32'hFFFF, "errors: ABORTS");
    endtask

    static task clock_step(VectorCase set, int ppdu, real scale, string what);
      int seq;
      ExpectedPpdu expected_ppdu;
      longint start;
      write_register(ADDR_COMMAND, COMMAND_ARM);
      seq = push_ppdu_words(set, ppdu, 0, -1, -1, 0);
      expected_ppdu = expect_vector_ppdu(set, ppdu, seq, 0, 100, 1'b1);
      wait_dac(expected_ppdu, 20, what);
      conv_period = conv_nominal * scale;
      start = core_cycle;
      while (!expected_ppdu.done && core_cycle - start < 20000) @(posedge clk_core);
      conv_period = conv_nominal;
      if (!expected_ppdu.done) fail($sformatf("%s: no FIFO fault after %0d samples", what, expected_ppdu.received));
      else note($sformatf("%s: dac_valid fell after %0d samples", what, expected_ppdu.received));
      core_cycles(100);
      expect_register(ADDR_FLAGS, FLAG_FIFO_FAULT | FLAG_CAPTURE_CANCEL, FLAGS_ALL & ~FLAG_PPDU_ABORT, what);
      expect_register(ADDR_STATUS, 32'h0, 32'h7, {what, ": PPDU stopped, capture cancelled"});
      retire_partial();
      clear_flags();
    endtask

    static task test_clock_fault();
      VectorCase set = load_case("mcs2");
      ExpectedPpdu expected_ppdu;
      boot();
      push_null();
      write_register(ADDR_LOOP_DELAY, 32'd7);
      write_register(ADDR_CAPTURE_START, 32'd64);
      wait_streams("start");
      clock_step(set, 4, 1.04, "converter clock 4% slow");
      clock_step(set, 5, 0.96, "converter clock 4% fast");
      expected_ppdu = push_ppdu(set, 6, 1'b0);
      wait_streams("PPDU with the clocks locked again");
      expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL, "no flag with the clocks locked");
    endtask

    // Simulated time allowed for each run, about twice what it needs.
    static function int watchdog_default(string name);
      case (name)
        "idle":         return 200;
        "mcs1":         return 14000;
        "mcs2":         return 6000;
        "backpressure": return 8000;
        "errors":       return 5000;
        "coef":         return 3000;
        "reset_sweep":  return 3000;
        "dpd":          return 4000;
        default:        return 2000;
      endcase
    endfunction

    static task run_test();
      case (test_name)
        "workload":     test_workload();
        "idle":         test_idle();
        "mcs2":         test_vectors("mcs2", 25, 2);
        "mcs1":         test_vectors("mcs1", 25, 2);
        "coef":         test_coef();
        "backpressure": test_backpressure();
        "dpd":          test_dpd();
        "reset_core":   test_reset_core();
        "reset_conv":   test_reset_conv();
        "reset_sweep":  test_reset_sweep();
        "errors":       test_errors();
        "clock_fault":  test_clock_fault();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  // CYCLE COUNT
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ENCODER DRIVER
  always @(posedge clk_core) begin
    bit transfer;
    transfer = enc_valid && enc_ready;
    if (transfer) begin
      if (enc_queue.size() == 0) begin
        Bench::fail("encoder transfer with nothing presented");
      end else begin
        int seq;
        seq = enc_queue_seq[0];
        if (enc_word_index == 0) packet_start_cycle[seq] = core_cycle;
        if (trace) Bench::note($sformatf("enc word %0d of packet %0d: %09h", enc_word_index, seq, enc_queue[0]));
        if (seq == enc_pause_seq && enc_word_index == enc_pause_word) enc_paused = 1'b1;
        if (enc_queue[0][32]) begin
          packet_done_cycle[seq] = core_cycle;
          enc_word_index = 0;
        end else begin
          enc_word_index++;
        end
        void'(enc_queue.pop_front());
        void'(enc_queue_seq.pop_front());
      end
    end
    if (!enc_valid || transfer) begin
      if (enc_queue.size() > 0 && !enc_paused && Bench::random_range(0, 99) >= enc_gap_percent) begin
        enc_valid <= 1'b1;
        enc_data  <= enc_queue[0][31:0];
        enc_last  <= enc_queue[0][32];
      end else begin
        enc_valid <= 1'b0;
        if (enc_junk) begin
          enc_data <= Bench::random_word();
          enc_last <= Bench::random_word() % 2 == 1;
        end
      end
    end
  end

  // STATUS CHECKER
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if ((enc_ready || sts_valid) && !reset_port_error && checks_on) begin
        Bench::fail($sformatf("enc_ready %0d, sts_valid %0d while rst_core_n is low", enc_ready, sts_valid));
        reset_port_error = 1'b1;
      end
    end else if (sts_valid && sts_ready && checks_on) begin
      Bench::status_word(sts_data, sts_last);
    end
    case (sts_ready_mode)
      0:       sts_ready <= 1'b0;
      1:       sts_ready <= 1'b1;
      default: sts_ready <= Bench::random_range(0, 99) < sts_ready_percent;
    endcase
  end

  // DAC CHECKER
  always @(posedge clk_conv) begin
    if (fb_mark) begin
      fb_last_time = $realtime;
      fb_mark = 1'b0;
    end
    if (dac_quiet) dac_quiet_edges++;
    if (dac_valid && checks_on) begin
      if (!rst_conv_n && !conv_reset_error) begin
        Bench::fail("dac_valid high while rst_conv_n is low");
        conv_reset_error = 1'b1;
      end
      if (dac_quiet && dac_quiet_edges > dac_quiet_allowance && !dac_quiet_error) begin
        Bench::fail($sformatf("dac_valid high %0d converter cycles after a reset, before the next PPDU was sent",
                       dac_quiet_edges));
        dac_quiet_error = 1'b1;
      end
      if (!dac_active && !dac_stray) begin
        if (dac_expected.size() == 0) begin
          Bench::fail($sformatf("dac_valid rose with no PPDU expected, sample %03x %03x", dac_i, dac_q));
          dac_stray = 1'b1;
        end else begin
          dac_current = dac_expected.pop_front();
          dac_active = 1'b1;
          dac_current.started = 1'b1;
          dac_current.first_time = $realtime;
          if (trace) Bench::note($sformatf("%s starts", dac_current.what));
        end
      end
      if (dac_active) begin
        if (dac_current.received >= dac_current.count) begin
          if (!dac_current.overlong)
            Bench::fail($sformatf("%s: dac_valid still high after all %0d samples", dac_current.what,
                                  dac_current.count));
          dac_current.overlong = 1'b1;
        end else if (dac_current.received < dac_current.compare) begin
          logic [23:0] expected;
          expected = dac_memory[dac_current.base + dac_current.received];
          if ({dac_i, dac_q} !== expected) begin
            dac_current.mismatches++;
            if (dac_current.mismatches <= 3)
              Bench::fail($sformatf("%s: DAC sample %0d is %03x %03x, expected %03x %03x", dac_current.what,
                             dac_current.received, dac_i, dac_q, expected[23:12], expected[11:0]));
          end
        end
        dac_current.received++;
        dac_current.last_time = $realtime;
        dac_total++;
      end
    end else if (checks_on) begin
      dac_stray = 1'b0;
      if (dac_active) begin
        if (dac_current.received < dac_current.count && !dac_current.partial)
          Bench::fail($sformatf("%s: dac_valid fell after %0d of %0d samples", dac_current.what, dac_current.received,
                         dac_current.count));
        if (dac_current.mismatches > 3)
          Bench::fail($sformatf("%s: %0d DAC samples differ in all", dac_current.what, dac_current.mismatches));
        dac_current.done = 1'b1;
        if (trace) Bench::note($sformatf("%s ends after %0d", dac_current.what, dac_current.received));
        dac_active = 1'b0;
      end
    end
  end

  // LOOP MODEL
  // The observation receiver returns pa(dac(m - D)) at the edge that ends the cycle of DAC sample m.
  always @(negedge clk_conv) begin
    logic [23:0] source;
    if (dac_valid && !loop_previous) begin
      loop_in_ppdu = 1'b1;
      loop_m = 0;
    end else if (loop_in_ppdu && loop_m < 32'h4000_0000) begin
      loop_m++;
    end
    loop_previous = dac_valid;
    loop_history[loop_m % 1024] = (loop_in_ppdu && dac_valid) ? {dac_i, dac_q} : 24'd0;
    source = (loop_in_ppdu && loop_m >= pa_delay) ? loop_history[(loop_m - pa_delay) % 1024] : 24'd0;
    {obs_i, obs_q} <= Bench::pa(source);
    obs_valid <= !(loop_in_ppdu && loop_m == obs_invalid_m);
    if (loop_in_ppdu && loop_m == fb_last_index) fb_mark = 1'b1;
  end

  // MAIN
  initial begin
    int phase_step;
    int watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    foreach (test_name[i]) random_state = random_state * 33 + test_name[i];
    if (random_state == 0) random_state = 1;
    conv_nominal = core_period * 5.0;
    conv_period = conv_nominal;

    // The converter phase is arbitrary: any of ten half-cycle slots, never on a core edge or event point.
    phase_step = Bench::random_range(0, 9);
    conv_phase = phase_step * core_period / 2.0 + core_period * (0.08 + 0.16 * Bench::random_range(0, 100) / 100.0);
    void'($value$plusargs("conv_phase_ns=%f", conv_phase));
    watchdog_us = Bench::watchdog_default(test_name);
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    Bench::note($sformatf("seed %0d, core period %0.3f ns, converter phase %0.3f ns", seed, core_period, conv_phase));

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(conv_phase);
        forever #(conv_period / 2.0) clk_conv = ~clk_conv;
      end
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR [%s] watchdog: %0d us of simulated time", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    Bench::run_test();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
