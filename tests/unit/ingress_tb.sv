// Self-checking unit test of the packet parser, register file and read engine.
`timescale 1ns/1ps
module ingress_tb;

  localparam int LANES = 2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  // DUT SIGNALS
  logic         enc_valid = 1'b0;
  logic         enc_ready;
  logic [31:0]  enc_data = '0;
  logic         enc_last = 1'b0;
  logic         sts_valid;
  logic         sts_ready = 1'b1;
  logic [31:0]  sts_data;
  logic         sts_last;
  logic         ppdu_start;
  logic         ppdu_wide;
  logic [3:0]   ppdu_mcs;
  logic [11:0]  ppdu_symbols;
  logic         coded_valid;
  logic         coded_ready = 1'b1;
  logic [31:0]  coded_data;
  logic         conv_clear = 1'b0;
  logic         fifo_fault = 1'b0;
  logic         underrun = 1'b0;
  logic         ppdu_done = 1'b0;
  logic         abort;
  logic         ppdu_window;
  logic         dpd_enable;
  logic [4:0]   dpd_shift;
  logic [9:0]   loop_delay;
  logic         cmd_arm;
  logic         cmd_expand;
  logic         cmd_correlate;
  logic         auto_corr;
  logic [4:0]   basis_shift;
  logic [15:0]  capture_start;
  logic [383:0] coef;
  logic         term_reads_pending;
  logic [8:0]   term_address;
  logic [31:0]  term_data;
  logic         capture_armed = 1'b0;
  logic         capture_done = 1'b0;
  logic         capture_cancel = 1'b0;
  logic         correlation_busy = 1'b0;
  logic         correlation_pending = 1'b0;
  logic         terms_ready = 1'b0;
  logic         expansion_busy = 1'b0;
  logic         expansion_pending = 1'b0;
  logic         tables_valid = 1'b0;

  ingress #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .enc_valid           (enc_valid),
    .enc_ready           (enc_ready),
    .enc_data            (enc_data),
    .enc_last            (enc_last),
    .sts_valid           (sts_valid),
    .sts_ready           (sts_ready),
    .sts_data            (sts_data),
    .sts_last            (sts_last),
    .ppdu_start          (ppdu_start),
    .ppdu_wide           (ppdu_wide),
    .ppdu_mcs            (ppdu_mcs),
    .ppdu_symbols        (ppdu_symbols),
    .coded_valid         (coded_valid),
    .coded_ready         (coded_ready),
    .coded_data          (coded_data),
    .conv_clear          (conv_clear),
    .fifo_fault          (fifo_fault),
    .underrun            (underrun),
    .ppdu_done           (ppdu_done),
    .abort               (abort),
    .ppdu_window         (ppdu_window),
    .dpd_enable          (dpd_enable),
    .dpd_shift           (dpd_shift),
    .loop_delay          (loop_delay),
    .cmd_arm             (cmd_arm),
    .cmd_expand          (cmd_expand),
    .cmd_correlate       (cmd_correlate),
    .auto_corr           (auto_corr),
    .basis_shift         (basis_shift),
    .capture_start       (capture_start),
    .coef                (coef),
    .term_reads_pending  (term_reads_pending),
    .term_address        (term_address),
    .term_data           (term_data),
    .capture_armed       (capture_armed),
    .capture_done        (capture_done),
    .capture_cancel      (capture_cancel),
    .correlation_busy    (correlation_busy),
    .correlation_pending (correlation_pending),
    .terms_ready         (terms_ready),
    .expansion_busy      (expansion_busy),
    .expansion_pending   (expansion_pending),
    .tables_valid        (tables_valid)
  );

  // CHECKING
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // TERM MEMORY
  // Term data follow term_address by two cycles, as the accumulator bank gives them.
  function automatic logic [31:0] term_value(input logic [8:0] index);
    return 32'hA500_0000 ^ (32'(index) * 32'h9E37_79B1);
  endfunction

  logic [31:0] term_stage;

  always @(posedge clk) begin
    term_stage <= term_value(term_address);
    term_data  <= term_stage;
  end

  // CAPTURE ARM
  // With arm_follow set, capture_armed rises one cycle after cmd_arm, as the adaptation engine does it.
  logic arm_follow = 1'b0;

  always @(posedge clk) begin
    if (arm_follow && cmd_arm) begin
      capture_armed <= 1'b1;
    end
  end

  // PENDING TERM READS
  // A term read must stay pending from its address until its data are taken two cycles later.
  logic [8:0] term_address_before;
  int         term_hold = 0;

  always @(posedge clk) begin
    term_address_before <= term_address;
    if (rst_n && (term_address != term_address_before)) begin
      term_hold = 3;
    end
    if (rst_n && term_hold > 0) begin
      check(term_reads_pending, "term read in flight but not pending");
      term_hold--;
    end
  end

  // REGISTER MODEL
  logic        model_dpd_enable;
  logic        model_auto_corr;
  logic [4:0]  model_dpd_shift;
  logic [4:0]  model_basis_shift;
  logic [9:0]  model_loop_delay;
  logic [15:0] model_capture_start;
  logic [31:0] model_coef [12];
  logic [4:0]  model_flags;
  logic [15:0] model_discards;
  logic [15:0] model_aborts;

  task automatic model_reset();
    model_dpd_enable    = 1'b0;
    model_auto_corr     = 1'b0;
    model_dpd_shift     = 5'd22;
    model_basis_shift   = 5'd15;
    model_loop_delay    = '0;
    model_capture_start = '0;
    for (int b = 0; b < 12; b++) begin
      model_coef[b] = '0;
    end
    model_flags    = '0;
    model_discards = '0;
    model_aborts   = '0;
  endtask

  function automatic logic [31:0] model_status();
    return {22'd0, correlation_pending, expansion_pending, conv_clear, tables_valid, expansion_busy,
            terms_ready, correlation_busy, capture_done, capture_armed, ppdu_window};
  endfunction

  function automatic logic [31:0] model_read(input logic [15:0] address);
    if (address >= 16'h100 && address <= 16'h267) begin
      return term_value(9'(address - 16'h100));
    end
    if (address >= 16'h010 && address <= 16'h01B) begin
      return model_coef[4'(address - 16'h010)];
    end
    case (address)
      16'h000: return 32'h4D54_0100;
      16'h001: return {8'd0, 8'd12, 4'd4, 8'd255, 4'(LANES)};
      16'h002: return {30'd0, model_auto_corr, model_dpd_enable};
      16'h003: return model_status();
      16'h004: return {27'd0, model_flags};
      16'h005: return {16'd0, model_discards};
      16'h006: return {16'd0, model_aborts};
      16'h008: return {27'd0, model_dpd_shift};
      16'h009: return {27'd0, model_basis_shift};
      16'h00A: return {22'd0, model_loop_delay};
      16'h00B: return {16'd0, model_capture_start};
      default: return '0;
    endcase
  endfunction

  task automatic model_write(input logic [15:0] address, input logic [31:0] data);
    if (address >= 16'h010 && address <= 16'h01B) begin
      model_coef[4'(address - 16'h010)] = data;
    end
    case (address)
      16'h002: begin
        model_dpd_enable = data[0];
        model_auto_corr  = data[1];
      end
      16'h004: model_flags = model_flags & ~data[4:0];
      16'h008: model_dpd_shift = data[4:0];
      16'h009: model_basis_shift = data[4:0];
      16'h00A: if (!capture_armed) model_loop_delay = data[9:0];
      16'h00B: if (!capture_armed) model_capture_start = data[15:0];
      default: ;
    endcase
  endtask

  // STATUS STREAM MONITOR
  logic [32:0] expected_status [$];
  int          status_words = 0;
  int          sts_ready_mode = 0;  // 0 always ready, 1 random, 2 held low

  always @(posedge clk) begin
    if (rst_n && sts_valid && sts_ready) begin
      status_words++;
      if (expected_status.size() == 0) begin
        check(1'b0, $sformatf("unexpected status word %0d_%08h", sts_last, sts_data));
      end else begin
        check({sts_last, sts_data} == expected_status[0],
              $sformatf("status word %0d_%08h, expected %0d_%08h", sts_last, sts_data,
                        expected_status[0][32], expected_status[0][31:0]));
        void'(expected_status.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    case (sts_ready_mode)
      0:       sts_ready = 1'b1;
      1:       sts_ready = ($urandom_range(0, 99) < 40);
      default: sts_ready = 1'b0;
    endcase
  end

  // MAPPER MONITOR
  logic [31:0] expected_coded [$];
  int          coded_ready_mode = 0;  // 0 always ready, 1 random, 2 held low
  int          starts = 0;
  int          coded_words = 0;
  int          aborts_seen = 0;
  logic        last_wide;
  logic [3:0]  last_mcs;
  logic [11:0] last_symbols;

  always @(posedge clk) begin
    if (rst_n && coded_valid && coded_ready) begin
      coded_words++;
      if (expected_coded.size() == 0) begin
        check(1'b0, $sformatf("unexpected coded word %08h", coded_data));
      end else begin
        check(coded_data == expected_coded[0],
              $sformatf("coded word %08h, expected %08h", coded_data, expected_coded[0]));
        void'(expected_coded.pop_front());
      end
    end
    if (rst_n && ppdu_start) begin
      starts++;
      last_wide    <= ppdu_wide;
      last_mcs     <= ppdu_mcs;
      last_symbols <= ppdu_symbols;
    end
    if (rst_n && abort) begin
      aborts_seen++;
    end
  end

  always @(negedge clk) begin
    case (coded_ready_mode)
      0:       coded_ready = 1'b1;
      1:       coded_ready = ($urandom_range(0, 99) < 30);
      default: coded_ready = 1'b0;
    endcase
  end

  // ENCODER DRIVER
  int gap_percent = 0;
  int stall_cycles = 0;

  // Inputs change on the falling edge, so enc_ready seen there is the value the next rising edge samples.
  task automatic send_word(input logic last, input logic [31:0] data);
    while ($urandom_range(0, 99) < gap_percent) begin
      enc_valid = 1'b0;
      @(negedge clk);
    end
    enc_valid = 1'b1;
    enc_data  = data;
    enc_last  = last;
    while (!enc_ready) begin
      stall_cycles++;
      @(negedge clk);
    end
    @(negedge clk);
    enc_valid = 1'b0;
  endtask

  task automatic send_packet(input logic [31:0] words [$]);
    for (int w = 0; w < words.size(); w++) begin
      send_word(w == words.size() - 1, words[w]);
    end
  endtask

  task automatic write_registers(input logic [15:0] address, input logic [31:0] values [$]);
    logic [31:0] words [$];
    words.push_back({4'h1, 12'h000, address});
    for (int v = 0; v < values.size(); v++) begin
      words.push_back(values[v]);
    end
    send_packet(words);
    for (int v = 0; v < values.size(); v++) begin
      model_write(address + 16'(v), values[v]);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] values [$];
    values.push_back(value);
    write_registers(address, values);
  endtask

  // Expected values are taken when the read is sent, so the model must be settled then.
  task automatic read_expect(input logic [15:0] address, input logic [11:0] count);
    expected_status.push_back({1'b0, 4'h2, count, address});
    for (int w = 0; w < int'(count); w++) begin
      expected_status.push_back({w == int'(count) - 1, model_read(address + 16'(w))});
    end
    send_word(1'b1, {4'h2, count, address});
  endtask

  task automatic wait_status(input int limit);
    int cycles = 0;
    while (expected_status.size() != 0 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(expected_status.size() == 0,
          $sformatf("%0d status words missing", expected_status.size()));
    repeat (8) @(negedge clk);
  endtask

  task automatic wait_coded(input int limit);
    int cycles = 0;
    while (expected_coded.size() != 0 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(expected_coded.size() == 0, $sformatf("%0d coded words missing", expected_coded.size()));
  endtask

  task automatic settle();
    repeat (6) @(negedge clk);
  endtask

  // PPDU TASKS
  function automatic int payload_words(input logic wide, input logic [3:0] mcs, input int symbols);
    int per_symbol;
    case (mcs)
      4'd0:          per_symbol = wide ? 2 : 1;
      4'd1, 4'd2:    per_symbol = wide ? 4 : 2;
      4'd3, 4'd4:    per_symbol = wide ? 7 : 3;
      4'd5, 4'd6,
      4'd7:          per_symbol = wide ? 10 : 5;
      4'd8, 4'd9:    per_symbol = wide ? 13 : 6;
      default:       per_symbol = 1;
    endcase
    return (wide ? 4 : 6) + symbols * per_symbol;
  endfunction

  function automatic logic [31:0] ppdu_header(input logic wide, input logic [3:0] mcs,
                                              input logic [11:0] symbols);
    return {4'h3, wide, mcs, 11'd0, symbols};
  endfunction

  // Sends a PPDU whose enc_last comes at word "sent" of the payload (1-based), and queues the words
  // that the mapper must receive.
  task automatic send_ppdu(input logic wide, input logic [3:0] mcs, input int symbols, input int sent);
    int expected = payload_words(wide, mcs, symbols);
    logic [31:0] word;
    send_word(1'b0, ppdu_header(wide, mcs, 12'(symbols)));
    for (int w = 0; w < sent; w++) begin
      word = $urandom;
      if (sent == expected || w < expected - 1) begin
        if (!(sent < expected && w == sent - 1)) begin
          expected_coded.push_back(word);
        end
      end
      send_word(w == sent - 1, word);
    end
  endtask

  task automatic pulse_ppdu_done();
    ppdu_done = 1'b1;
    @(negedge clk);
    ppdu_done = 1'b0;
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    expected_status.delete();
    expected_coded.delete();
    model_reset();
    repeat (cycles) begin
      @(negedge clk);
      check(!enc_ready, "enc_ready high in reset");
      check(!sts_valid, "sts_valid high in reset");
      check(!coded_valid, "coded_valid high in reset");
    end
    rst_n = 1'b1;
    expected_status.push_back({1'b1, 32'hF000_0000});
  endtask

  // Posts nine reads of `count` words while sts_ready is low, and expects exactly the first four to be
  // answered, behind the reset marker if it is still to be sent.
  task automatic full_queue_reads(input int count, input bit marker);
    int words_before;
    int words;
    sts_ready_mode = 2;
    stall_cycles   = 0;
    @(negedge clk);
    words_before = status_words;
    for (int r = 0; r < 4; r++) begin
      read_expect(16'h010, 12'(count));
    end
    for (int r = 4; r < 9; r++) begin
      send_word(1'b1, {4'h2, 12'(count), 16'h0010});
    end
    settle();
    check(stall_cycles == 0, "enc_ready waited for sts_ready");
    sts_ready_mode = 0;
    wait_status(200);
    repeat (40) @(negedge clk);
    words = status_words - words_before - int'(marker);
    check(words == 4 * (count + 1),
          $sformatf("nine %0d-word reads on a full queue: %0d response words (%0d reads), expected %0d (4 reads)",
                    count, words, words / (count + 1), 4 * (count + 1)));
    model_flags[0] = 1'b1;
    read_expect(16'h004, 12'd1);
    wait_status(100);
    write_register(16'h004, 32'h0000_0001);
  endtask

  // TESTS
  int   abort_count;
  int   start_count;
  int   accepted;
  logic [31:0] values [$];
  int   short_counts [] = '{1, 2, 3, 4, 5, 6, 7, 8, 12};

  initial begin
    model_reset();
    repeat (3) @(negedge clk);
    core_reset(8);

    // Discard after reset: a write that arrives before the first enc_last is not executed.
    $display("test: discard after reset and reset marker");
    send_word(1'b0, {4'h1, 12'h000, 16'h0002});
    send_word(1'b0, 32'h0000_0003);
    send_word(1'b1, 32'h0000_0003);
    send_word(1'b1, 32'h0000_0000);
    settle();
    check(!dpd_enable && !auto_corr, "write executed during reset discard");
    read_expect(16'h002, 12'd1);
    read_expect(16'h000, 12'd7);
    read_expect(16'h008, 12'd4);
    wait_status(200);
    check(status_words == 1 + 2 + 8 + 5, "marker and first responses not all seen");

    // Writes, read-back and reset values
    $display("test: register write and read");
    values = {32'h0000_0003, 32'h0000_0000, 32'hFFFF_FFFF};
    write_registers(16'h002, values);
    values = {32'd5, 32'd9, 32'h3FF, 32'h1234};
    write_registers(16'h008, values);
    values.delete();
    for (int b = 0; b < 12; b++) begin
      values.push_back($urandom);
    end
    write_registers(16'h010, values);
    write_register(16'h007, 32'hFFFF_FFFF);
    write_register(16'h0FF, 32'hFFFF_FFFF);
    settle();
    check(dpd_enable && auto_corr, "CTRL outputs");
    check(dpd_shift == 5'd5 && basis_shift == 5'd9, "shift outputs");
    check(loop_delay == 10'h3FF && capture_start == 16'h1234, "capture outputs");
    for (int b = 0; b < 12; b++) begin
      check(coef[32*b +: 32] == model_coef[b], $sformatf("coefficient %0d", b));
    end
    read_expect(16'h000, 12'd32);
    read_expect(16'hFFFE, 12'd4);
    wait_status(400);

    // Commands are one-cycle strobes and read as 0
    $display("test: command strobes");
    fork
      write_register(16'h00C, 32'h0000_0007);
      begin
        automatic int arm_cycles = 0;
        automatic int expand_cycles = 0;
        automatic int correlate_cycles = 0;
        repeat (12) begin
          @(posedge clk);
          arm_cycles       += int'(cmd_arm);
          expand_cycles    += int'(cmd_expand);
          correlate_cycles += int'(cmd_correlate);
        end
        check(arm_cycles == 1 && expand_cycles == 1 && correlate_cycles == 1, "command strobes");
      end
    join
    fork
      write_register(16'h00C, 32'h0000_0002);
      begin
        automatic int arm_cycles = 0;
        automatic int expand_cycles = 0;
        repeat (12) begin
          @(posedge clk);
          arm_cycles    += int'(cmd_arm);
          expand_cycles += int'(cmd_expand);
        end
        check(arm_cycles == 0 && expand_cycles == 1, "expand strobe alone");
      end
    join

    // Capture settings are locked while a capture is armed or running
    $display("test: capture settings locked");
    capture_armed = 1'b1;
    write_register(16'h00A, 32'd17);
    write_register(16'h00B, 32'd99);
    settle();
    write_register(16'h00A, 32'd18);
    settle();
    capture_armed = 1'b0;
    settle();
    check(loop_delay == 10'h3FF && capture_start == 16'h1234, "capture settings changed while locked");
    arm_follow = 1'b1;
    write_register(16'h00C, 32'h0000_0001);
    write_register(16'h00A, 32'd21);
    settle();
    check(capture_armed, "arm not seen");
    check(loop_delay == 10'h3FF, "LOOP_DELAY write right after an arm was taken");
    arm_follow    = 1'b0;
    capture_armed = 1'b0;
    write_register(16'h00A, 32'd21);
    write_register(16'h00B, 32'd300);
    settle();
    check(loop_delay == 10'd21 && capture_start == 16'd300, "capture settings not written");

    // Status bits
    $display("test: status register");
    capture_armed       = 1'b1;
    terms_ready         = 1'b1;
    tables_valid        = 1'b1;
    correlation_pending = 1'b1;
    read_expect(16'h003, 12'd1);
    wait_status(100);
    capture_armed       = 1'b0;
    correlation_pending = 1'b0;
    conv_clear          = 1'b1;
    expansion_busy      = 1'b1;
    read_expect(16'h003, 12'd1);
    wait_status(100);
    conv_clear     = 1'b0;
    expansion_busy = 1'b0;
    terms_ready    = 1'b0;
    tables_valid   = 1'b0;

    // Terms, with pending reads seen by the correlation
    $display("test: term reads");
    sts_ready_mode = 2;
    check(!term_reads_pending, "term reads pending while idle");
    read_expect(16'h0FE, 12'd8);
    settle();
    check(term_reads_pending, "term read not pending");
    sts_ready_mode = 0;
    wait_status(200);
    check(!term_reads_pending, "term read still pending");
    begin
      automatic int words_before = status_words;
      automatic int cycles = 0;
      read_expect(16'h100, 12'd360);
      while (status_words < words_before + 361 && cycles < 1000) begin
        @(negedge clk);
        cycles++;
      end
      check(cycles <= 361 + 8, $sformatf("360 term words took %0d cycles", cycles));
    end
    read_expect(16'h264, 12'd8);
    wait_status(1000);
    read_expect(16'h000, 12'd4);
    settle();
    check(!term_reads_pending, "register read counted as term read");
    wait_status(100);

    // Full queue: the fifth read is dropped and enc_ready never waits for sts_ready
    $display("test: read queue full");
    sts_ready_mode = 2;
    stall_cycles   = 0;
    for (int r = 0; r < 4; r++) begin
      read_expect(16'h010 + 16'(r), 12'd8);
    end
    settle();
    for (int r = 0; r < 6; r++) begin
      send_word(1'b1, {4'h2, 12'd1, 16'h0008});
    end
    write_register(16'h002, 32'h0000_0001);
    check(stall_cycles == 0, "enc_ready waited for sts_ready");
    settle();
    sts_ready_mode = 0;
    wait_status(200);
    model_flags[0] = 1'b1;
    read_expect(16'h004, 12'd1);
    wait_status(100);
    write_register(16'h004, 32'h0000_0001);
    read_expect(16'h004, 12'd1);
    wait_status(100);

    // Full queue with short reads: a read holds its entry until its last word has been sent
    $display("test: read queue full, short reads");
    foreach (short_counts[c]) begin
      full_queue_reads(short_counts[c], 1'b0);
    end

    // Random back-pressure on both streams
    $display("test: status back-pressure");
    sts_ready_mode = 1;
    gap_percent    = 30;
    for (int r = 0; r < 40; r++) begin
      automatic logic [15:0] address = 16'($urandom_range(0, 31));
      if (r % 5 == 4) begin
        address = 16'h100 + 16'($urandom_range(0, 359));
      end
      read_expect(address, 12'($urandom_range(1, 12)));
      if (r % 3 == 0) begin
        wait_status(2000);
      end
    end
    wait_status(4000);
    gap_percent    = 0;
    sts_ready_mode = 0;

    // Malformed headers
    $display("test: malformed headers");
    send_word(1'b1, 32'h4000_0000);
    send_word(1'b1, 32'hF123_4567);
    send_word(1'b0, 32'h0000_0000);
    send_word(1'b0, {4'h1, 12'h000, 16'h0002});
    send_word(1'b1, 32'h0000_0000);
    send_word(1'b0, {4'h2, 12'd1, 16'h0000});
    send_word(1'b1, {4'h2, 12'd1, 16'h0000});
    send_word(1'b1, {4'h2, 12'd0, 16'h0000});
    send_word(1'b1, {4'h1, 12'h000, 16'h0002});
    send_word(1'b0, ppdu_header(1'b1, 4'd10, 12'd1));
    send_word(1'b1, 32'h0);
    send_word(1'b0, ppdu_header(1'b0, 4'd11, 12'd1));
    send_word(1'b1, 32'h0);
    send_word(1'b0, ppdu_header(1'b0, 4'd3, 12'd0));
    send_word(1'b1, 32'h0);
    send_word(1'b1, 32'hE000_0000);
    settle();
    model_discards = 16'd10;
    model_flags[3] = 1'b1;
    check(starts == 0, "malformed PPDU header started a PPDU");
    check(dpd_enable && !auto_corr, "discarded write executed");
    read_expect(16'h004, 12'd3);
    wait_status(100);
    check(expected_coded.size() == 0 && starts == 0, "malformed packet reached the mapper");
    write_register(16'h004, 32'h0000_0008);
    read_expect(16'h004, 12'd1);
    wait_status(100);

    // Well-formed PPDUs of every bandwidth and modulation, with a stalling mapper
    $display("test: PPDU payloads");
    coded_ready_mode = 1;
    gap_percent      = 20;
    abort_count      = aborts_seen;
    for (int m = 0; m <= 10; m++) begin
      for (int w = 0; w < 2; w++) begin
        if (!(w == 1 && m == 10)) begin
          automatic int symbols = $urandom_range(1, 3);
          start_count = starts;
          check(!ppdu_window, "window open before a header");
          send_ppdu(w == 1, 4'(m), symbols, payload_words(w == 1, 4'(m), symbols));
          wait_coded(200);
          check(starts == start_count + 1, "no ppdu_start");
          check(last_wide == (w == 1) && last_mcs == 4'(m) && last_symbols == 12'(symbols),
                "PPDU parameters");
          check(ppdu_window, "window closed before ppdu_done");
          settle();
          pulse_ppdu_done();
          @(negedge clk);
          check(!ppdu_window, "window open after ppdu_done");
        end
      end
    end
    check(aborts_seen == abort_count, "abort on a well-formed PPDU");
    gap_percent = 0;

    // enc_ready follows the mapper during a payload
    $display("test: enc_ready follows coded_ready");
    coded_ready_mode = 2;
    fork
      send_ppdu(1'b1, 4'd8, 2, payload_words(1'b1, 4'd8, 2));
      begin
        automatic int words_before = coded_words;
        repeat (40) @(negedge clk);
        check(!enc_ready, "enc_ready high while the mapper stalls");
        check(coded_words == words_before, "payload words taken while the mapper stalls");
        coded_ready_mode = 0;
      end
    join
    wait_coded(200);
    pulse_ppdu_done();

    // A second PPDU header waits for the first window to close
    $display("test: PPDU header waits for the window");
    coded_ready_mode = 0;
    send_ppdu(1'b0, 4'd0, 1, payload_words(1'b0, 4'd0, 1));
    wait_coded(100);
    start_count = starts;
    fork
      send_ppdu(1'b0, 4'd0, 1, payload_words(1'b0, 4'd0, 1));
      begin
        repeat (30) @(negedge clk);
        check(starts == start_count, "second PPDU started inside the first window");
        pulse_ppdu_done();
      end
    join
    wait_coded(100);
    check(starts == start_count + 1, "second PPDU not started");
    settle();
    pulse_ppdu_done();
    check(aborts_seen == abort_count, "abort while waiting for the window");

    // An expand command ahead of a header reaches the adaptation engine before the window opens
    $display("test: expand command ahead of a PPDU");
    coded_ready_mode = 0;
    fork
      begin
        write_register(16'h00C, 32'h0000_0002);
        send_ppdu(1'b0, 4'd0, 1, payload_words(1'b0, 4'd0, 1));
      end
      begin
        automatic int cycle = 0;
        automatic int expand_cycle = -1;
        automatic int window_cycle = -1;
        while (window_cycle < 0 && cycle < 100) begin
          @(negedge clk);
          if (cmd_expand && expand_cycle < 0) expand_cycle = cycle;
          if (ppdu_window && window_cycle < 0) window_cycle = cycle;
          cycle++;
        end
        check(expand_cycle >= 0 && window_cycle >= expand_cycle + 2,
              $sformatf("window opened in cycle %0d, expand strobe in cycle %0d", window_cycle, expand_cycle));
      end
    join
    wait_coded(100);
    pulse_ppdu_done();

    // Early enc_last
    $display("test: early enc_last");
    coded_ready_mode = 0;
    abort_count      = aborts_seen;
    send_ppdu(1'b1, 4'd4, 2, payload_words(1'b1, 4'd4, 2) - 3);
    wait_coded(200);
    settle();
    check(aborts_seen == abort_count + 1, "no abort on early enc_last");
    check(!ppdu_window, "window open after abort");
    send_ppdu(1'b0, 4'd10, 1, 1);
    send_word(1'b1, ppdu_header(1'b0, 4'd1, 12'd2));
    settle();
    check(aborts_seen == abort_count + 3, "no abort on a short payload");
    model_aborts   = 16'd3;
    model_flags[2] = 1'b1;
    read_expect(16'h004, 12'd3);
    wait_status(100);

    // Missing enc_last: words up to the next enc_last are discarded
    $display("test: missing enc_last");
    abort_count = aborts_seen;
    start_count = starts;
    send_word(1'b0, ppdu_header(1'b0, 4'd2, 12'd1));
    for (int w = 0; w < payload_words(1'b0, 4'd2, 1) - 1; w++) begin
      expected_coded.push_back(32'h3000_0000 + 32'(w));
      send_word(1'b0, 32'h3000_0000 + 32'(w));
    end
    send_word(1'b0, {4'h1, 12'h000, 16'h0002});
    send_word(1'b0, 32'h0000_0002);
    send_word(1'b1, 32'h0000_0002);
    wait_coded(200);
    settle();
    check(aborts_seen == abort_count + 1, "no abort on missing enc_last");
    check(!auto_corr && dpd_enable, "write inside a discarded payload executed");
    model_aborts = 16'd4;
    read_expect(16'h006, 12'd1);
    wait_status(100);
    send_ppdu(1'b1, 4'd1, 1, payload_words(1'b1, 4'd1, 1));
    wait_coded(200);
    check(starts == start_count + 2, "PPDU after a discard not started");
    pulse_ppdu_done();

    // Converter reset during a payload and at a header
    $display("test: converter reset");
    coded_ready_mode = 0;
    abort_count      = aborts_seen;
    start_count      = starts;
    send_word(1'b0, ppdu_header(1'b1, 4'd0, 12'd4));
    for (int w = 0; w < 5; w++) begin
      expected_coded.push_back(32'h5000_0000 + 32'(w));
      send_word(1'b0, 32'h5000_0000 + 32'(w));
    end
    conv_clear = 1'b1;
    repeat (2) @(negedge clk);
    check(aborts_seen == abort_count + 1, "no abort on converter reset");
    for (int w = 0; w < 6; w++) begin
      send_word(w == 5, 32'h6000_0000 + 32'(w));
    end
    send_word(1'b0, ppdu_header(1'b0, 4'd0, 12'd1));
    for (int w = 0; w < 7; w++) begin
      send_word(w == 6, 32'h7000_0000 + 32'(w));
    end
    send_word(1'b1, ppdu_header(1'b0, 4'd0, 12'd1));
    write_register(16'h002, 32'h0000_0003);
    settle();
    check(starts == start_count + 1, "PPDU started during converter reset");
    check(aborts_seen == abort_count + 3, "PPDU during converter reset not aborted");
    check(!ppdu_window, "window open during converter reset");
    check(auto_corr, "configuration refused during converter reset");
    conv_clear = 1'b0;
    wait_coded(10);
    model_aborts = model_aborts + 16'd3;
    read_expect(16'h006, 12'd1);
    wait_status(100);

    // FIFO fault and underrun
    $display("test: FIFO fault and underrun");
    abort_count = aborts_seen;
    send_ppdu(1'b1, 4'd0, 1, payload_words(1'b1, 4'd0, 1));
    wait_coded(100);
    pulse(fifo_fault);
    settle();
    check(aborts_seen == abort_count + 1, "no abort on FIFO fault");
    model_flags  = model_flags | 5'b00110;
    model_aborts = model_aborts + 16'd1;
    read_expect(16'h004, 12'd3);
    wait_status(100);
    write_register(16'h004, 32'h0000_0002);
    pulse(fifo_fault);
    settle();
    check(aborts_seen == abort_count + 1, "abort on a FIFO fault after the abort");
    read_expect(16'h004, 12'd1);
    wait_status(100);
    write_register(16'h004, 32'h0000_001F);
    start_count      = coded_words;
    coded_ready_mode = 2;
    fork
      send_ppdu(1'b1, 4'd0, 2, payload_words(1'b1, 4'd0, 2));
      begin
        repeat (10) @(negedge clk);
        pulse(underrun);
      end
    join
    settle();
    check(aborts_seen == abort_count + 2, "no abort on underrun");
    check(coded_words == start_count, "payload after an underrun reached the mapper");
    expected_coded.delete();
    coded_ready_mode = 0;
    pulse(underrun);
    pulse(capture_cancel);
    settle();
    check(aborts_seen == abort_count + 2, "abort on underrun outside a PPDU");
    model_flags  = 5'b10100;
    model_aborts = model_aborts + 16'd1;
    read_expect(16'h004, 12'd3);
    wait_status(100);

    // Core reset in the middle of packets
    $display("test: core reset mid-packet");
    sts_ready_mode = 2;
    read_expect(16'h000, 12'd20);
    send_word(1'b0, {4'h1, 12'h000, 16'h0002});
    send_word(1'b0, 32'h0000_0003);
    core_reset(8);
    sts_ready_mode = 0;
    send_word(1'b0, 32'h0000_0000);
    send_word(1'b1, 32'h0000_0003);
    send_word(1'b0, {4'h1, 12'h000, 16'h0009});
    send_word(1'b1, 32'h0000_0004);
    model_write(16'h009, 32'd4);
    read_expect(16'h002, 12'd10);
    wait_status(200);
    check(basis_shift == 5'd4 && !dpd_enable, "state after core reset");

    coded_ready_mode = 0;
    send_word(1'b0, ppdu_header(1'b1, 4'd0, 12'd1));
    expected_coded.push_back(32'h0);
    send_word(1'b0, 32'h0);
    settle();
    check(ppdu_window, "window not open before core reset");
    core_reset(3);
    send_word(1'b0, 32'h0);
    send_word(1'b1, 32'h0);
    send_word(1'b1, 32'h0);
    settle();
    check(!ppdu_window, "window open after core reset");
    wait_status(100);

    // Counters saturate
    $display("test: saturating counters");
    for (int p = 0; p < 65540; p++) begin
      send_word(1'b1, 32'hF000_0000);
      send_word(1'b1, ppdu_header(1'b1, 4'd0, 12'd1));
    end
    settle();
    model_discards = 16'hFFFF;
    model_aborts   = 16'hFFFF;
    model_flags    = 5'b01100;
    read_expect(16'h004, 12'd3);
    wait_status(100);

    // Full queue with the reset marker still to be sent, which is not a read
    $display("test: read queue full behind the reset marker");
    foreach (short_counts[c]) begin
      sts_ready_mode = 2;
      core_reset(8);
      send_word(1'b1, 32'h0000_0000);
      full_queue_reads(short_counts[c], 1'b1);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
