`timescale 1ns/1ps
// Unit test of the adaptation engine against a reference computed from the specification.
module adapt_tb;

  parameter int LANES = 2;

  localparam int TERMS = 90;
  localparam int SAMPLES = 512;
  localparam int TERM_STEPS = (TERMS + LANES - 1) / LANES;
  localparam int CAPTURE_OFFSET = 37;
  localparam int LOOP_SAMPLES = 3;
  localparam int CORRELATION_PIPELINE = 70;   // basis of samples 0 to 3 and the lane pipeline

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #6.25 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic         abort = 1'b0;
  logic         pd_valid = 1'b0;
  logic [31:0]  pd_data = '0;
  logic         pd_first = 1'b0;
  logic         pd_last = 1'b0;
  logic         obs_word_valid = 1'b0;
  logic [25:0]  obs_word = '0;
  logic         cmd_arm = 1'b0;
  logic         cmd_expand = 1'b0;
  logic         cmd_correlate = 1'b0;
  logic         auto_corr = 1'b0;
  logic [4:0]   basis_shift = 5'd15;
  logic [15:0]  capture_start = 16'(CAPTURE_OFFSET);
  logic [383:0] coef = '0;
  logic         ppdu_window = 1'b0;
  logic         term_reads_pending = 1'b0;
  logic [8:0]   term_address = '0;
  logic [31:0]  term_data;
  logic         table_write;
  logic [1:0]   table_tap;
  logic [7:0]   table_address;
  logic [31:0]  table_data;
  logic         tables_valid;
  logic         capture_take;
  logic         capture_cancel;
  logic         capture_armed;
  logic         capture_done;
  logic         corr_pending;
  logic         corr_busy;
  logic         terms_ready;
  logic         expand_pending;
  logic         expand_busy;

  adapt #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .abort              (abort),
    .conv_clear         (1'b0),
    .pd_valid           (pd_valid),
    .pd_data            (pd_data),
    .pd_first           (pd_first),
    .pd_last            (pd_last),
    .obs_word_valid     (obs_word_valid),
    .obs_word           (obs_word),
    .cmd_arm            (cmd_arm),
    .cmd_expand         (cmd_expand),
    .cmd_correlate      (cmd_correlate),
    .auto_corr          (auto_corr),
    .basis_shift        (basis_shift),
    .capture_start      (capture_start),
    .coef               (coef),
    .ppdu_window        (ppdu_window),
    .term_reads_pending (term_reads_pending),
    .term_address       (term_address),
    .term_data          (term_data),
    .table_write        (table_write),
    .table_tap          (table_tap),
    .table_address      (table_address),
    .table_data         (table_data),
    .tables_valid       (tables_valid),
    .capture_take       (capture_take),
    .capture_cancel     (capture_cancel),
    .capture_armed      (capture_armed),
    .capture_done       (capture_done),
    .corr_pending       (corr_pending),
    .corr_busy          (corr_busy),
    .terms_ready        (terms_ready),
    .expand_pending     (expand_pending),
    .expand_busy        (expand_busy)
  );

  // CHECKING
  int errors = 0;
  bit dump = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  initial begin
    #5ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

  // STIMULUS GENERATOR
  // xorshift32, repeated by the cross-check script
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // REFERENCE
  function automatic longint saturate(input longint value, input int bits);
    longint top;
    longint bottom;
    top = (64'sd1 <<< (bits - 1)) - 1;
    bottom = -(64'sd1 <<< (bits - 1));
    if (value > top) begin
      return top;
    end
    if (value < bottom) begin
      return bottom;
    end
    return value;
  endfunction

  function automatic longint round15(input longint value);
    return (value + 16384) >>> 15;
  endfunction

  function automatic longint upper(input logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint lower(input logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  longint expected_table [4][256];

  task automatic compute_tables();
    if (dump) begin
      for (int b = 0; b < 12; b++) begin
        $display("COEF %0d %08h", b, coef[32*b +: 32]);
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < 256; e++) begin
        longint r;
        longint a1_re, a1_im, a3_re, a3_im, a5_re, a5_im, s_re, s_im, g_re, g_im;
        r = longint'((2 * e + 1) << 6);
        a1_re = upper(coef[32*(3*q) +: 32]);
        a1_im = lower(coef[32*(3*q) +: 32]);
        a3_re = upper(coef[32*(3*q+1) +: 32]);
        a3_im = lower(coef[32*(3*q+1) +: 32]);
        a5_re = upper(coef[32*(3*q+2) +: 32]);
        a5_im = lower(coef[32*(3*q+2) +: 32]);
        s_re = saturate(a3_re + round15(r * a5_re), 16);
        s_im = saturate(a3_im + round15(r * a5_im), 16);
        g_re = saturate(a1_re + round15(r * s_re), 16);
        g_im = saturate(a1_im + round15(r * s_im), 16);
        expected_table[q][e] = ((g_re & 'hFFFF) << 16) | (g_im & 'hFFFF);
      end
    end
  endtask

  logic [31:0] captured_output [SAMPLES];
  logic [31:0] captured_feedback [SAMPLES];
  longint      expected_real [TERMS];
  longint      expected_imag [TERMS];
  int          term_left [TERMS];
  int          term_right [TERMS];

  initial begin
    int t;
    t = 0;
    for (int i = 0; i < 12; i++) begin
      for (int j = i; j < 12; j++) begin
        term_left[t] = i;
        term_right[t] = j;
        t++;
      end
    end
    for (int i = 0; i < 12; i++) begin
      term_left[t] = i;
      term_right[t] = 12;
      t++;
    end
  end

  task automatic compute_terms(input int shift);
    longint basis_real [SAMPLES][3];
    longint basis_imag [SAMPLES][3];
    if (dump) begin
      $display("SHIFT %0d", shift);
      for (int n = 0; n < SAMPLES; n++) begin
        $display("CAPTURE %0d %08h %08h", n, captured_output[n], captured_feedback[n]);
      end
    end
    for (int n = 0; n < SAMPLES; n++) begin
      longint y_re, y_im, p, m;
      y_re = upper(captured_feedback[n]);
      y_im = lower(captured_feedback[n]);
      p = y_re * y_re + y_im * y_im;
      m = p >> shift;
      if (m > 32767) begin
        m = 32767;
      end
      basis_real[n][0] = y_re;
      basis_imag[n][0] = y_im;
      basis_real[n][1] = saturate(round15(y_re * m), 16);
      basis_imag[n][1] = saturate(round15(y_im * m), 16);
      basis_real[n][2] = saturate(round15(basis_real[n][1] * m), 16);
      basis_imag[n][2] = saturate(round15(basis_imag[n][1] * m), 16);
    end
    for (int t = 0; t < TERMS; t++) begin
      expected_real[t] = 0;
      expected_imag[t] = 0;
    end
    for (int n = 3; n < SAMPLES; n++) begin
      longint phi_real [13];
      longint phi_imag [13];
      for (int b = 0; b < 12; b++) begin
        phi_real[b] = basis_real[n - b / 3][b % 3];
        phi_imag[b] = basis_imag[n - b / 3][b % 3];
      end
      phi_real[12] = upper(captured_output[n]);
      phi_imag[12] = lower(captured_output[n]);
      for (int t = 0; t < TERMS; t++) begin
        longint ar, ai, br, bi;
        ar = phi_real[term_left[t]];
        ai = phi_imag[term_left[t]];
        br = phi_real[term_right[t]];
        bi = phi_imag[term_right[t]];
        expected_real[t] += saturate((ar * br + ai * bi + 1) >>> 1, 31);
        if (term_left[t] != term_right[t]) begin
          expected_imag[t] += saturate((ar * bi - ai * br + 1) >>> 1, 31);
        end
      end
    end
  endtask

  function automatic logic [31:0] expected_word(input int address);
    longint value;
    value = address[1] ? expected_imag[address / 4] : expected_real[address / 4];
    if (address[0]) begin
      return 32'(value >>> 32);
    end
    return value[31:0];
  endfunction

  // TABLE MONITOR
  int table_writes [4][256];
  int writes_seen = 0;

  always @(posedge clk) begin
    if (rst_n && table_write) begin
      if (!expand_busy) begin
        fail("table write outside an expansion");
      end
      table_writes[table_tap][table_address]++;
      writes_seen++;
      if (longint'(table_data) != expected_table[table_tap][table_address]) begin
        fail($sformatf("table %0d entry %0d: %08h, expected %08h", table_tap, table_address, table_data,
                       32'(expected_table[table_tap][table_address])));
      end
      if (dump) begin
        $display("TABLE %0d %0d %08h", table_tap, table_address, table_data);
      end
    end
  end

  // BUSY TIMES
  longint corr_started = 0;
  longint corr_cycles = 0;
  longint expand_started = 0;
  longint expand_cycles = 0;
  logic   corr_busy_last = 1'b0;
  logic   expand_busy_last = 1'b0;
  int     cancels = 0;

  always @(posedge clk) begin
    corr_busy_last <= corr_busy;
    expand_busy_last <= expand_busy;
    if (corr_busy && !corr_busy_last) begin
      corr_started = cycle;
    end
    if (!corr_busy && corr_busy_last) begin
      corr_cycles = cycle - corr_started;
    end
    if (expand_busy && !expand_busy_last) begin
      expand_started = cycle;
    end
    if (!expand_busy && expand_busy_last) begin
      expand_cycles = cycle - expand_started;
    end
    if (rst_n && corr_busy && expand_busy) begin
      fail("correlation and expansion together");
    end
    if (rst_n && capture_cancel) begin
      cancels++;
    end
  end

  // DRIVERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic command(ref logic strobe);
    strobe = 1'b1;
    @(negedge clk);
    strobe = 1'b0;
  endtask

  task automatic wait_for(ref logic flag, input int limit, input string what);
    int waited;
    waited = 0;
    while (!flag) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for %s", what));
        return;
      end
    end
  endtask

  // One PPDU of length predistorter samples. The feedback window follows capture_start + LOOP_SAMPLES
  // samples later with a crossing delay. bad_feedback marks a word invalid, abort_sample aborts there.
  task automatic run_ppdu(input int length, input bit send_feedback, input int bad_feedback, input int abort_sample,
                          input bit remember);
    int offset;
    offset = int'(capture_start);
    fork
      begin
        for (int n = 0; n < length; n++) begin
          logic [31:0] sample;
          sample = next_random();
          if (n == abort_sample) begin
            abort = 1'b1;
            @(negedge clk);
            abort = 1'b0;
            break;
          end
          if (n == 0 && remember && !capture_take) begin
            fail("capture_take low at the first sample");
          end
          pd_valid = 1'b1;
          pd_first = n == 0;
          pd_last = n == length - 1;
          pd_data = sample;
          if (remember && n >= offset && n < offset + SAMPLES) begin
            captured_output[n - offset] = sample;
          end
          @(negedge clk);
          pd_valid = 1'b0;
          pd_first = 1'b0;
          pd_last = 1'b0;
          wait_cycles(4);
        end
      end
      begin
        if (send_feedback) begin
          wait_cycles(5 * (offset + LOOP_SAMPLES) + 23);
          for (int k = -2; k < SAMPLES; k++) begin
            logic [11:0] obs_i;
            logic [11:0] obs_q;
            obs_i = 12'(next_random());
            obs_q = 12'(next_random());
            if (k == 5) begin
              obs_i = 12'h800;
              obs_q = 12'h800;
            end
            if (k == 6) begin
              obs_i = 12'h7FF;
              obs_q = 12'h800;
            end
            if (k >= 0 && remember) begin
              captured_feedback[k] = {obs_i, 4'b0000, obs_q, 4'b0000};
            end
            obs_word_valid = 1'b1;
            obs_word = {k == 0, k != bad_feedback, obs_i, obs_q};
            @(negedge clk);
            obs_word_valid = 1'b0;
            wait_cycles(4);
          end
        end
      end
    join
  endtask

  // Reads every term word back to back. term_reads_pending is high only in the address cycles, and the
  // word of the address presented in cycle k is checked in cycle k + 2.
  task automatic read_terms(input bit compare, input string label);
    logic [31:0] expected [360];
    for (int a = 0; a < 360; a++) begin
      expected[a] = expected_word(a);
    end
    for (int a = 0; a <= 360; a++) begin
      if (a < 360) begin
        term_reads_pending = 1'b1;
        term_address = 9'(a);
      end else begin
        term_reads_pending = 1'b0;
        term_address = 9'h1FF;
      end
      @(posedge clk);
      #1;
      if (a >= 1) begin
        if (dump) begin
          $display("TERM %s %0d %08h", label, a - 1, term_data);
        end
        if (compare && term_data !== expected[a - 1]) begin
          fail($sformatf("%s term word %0d: %08h, expected %08h", label, a - 1, term_data, expected[a - 1]));
        end
      end
      @(negedge clk);
    end
    term_reads_pending = 1'b0;
  endtask

  task automatic expand_and_check(input string label);
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < 256; e++) begin
        table_writes[q][e] = 0;
      end
    end
    writes_seen = 0;
    compute_tables();
    command(cmd_expand);
    wait_for(expand_busy, 100, "expansion start");
    while (expand_busy) begin
      @(negedge clk);
    end
    if (writes_seen != 1024) begin
      fail($sformatf("%s: %0d table writes", label, writes_seen));
    end
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < 256; e++) begin
        if (table_writes[q][e] != 1) begin
          fail($sformatf("%s: table %0d entry %0d written %0d times", label, q, e, table_writes[q][e]));
        end
      end
    end
    if (!tables_valid) begin
      fail("tables_valid low after an expansion");
    end
    wait_cycles(2);
    $display("%s: expansion busy for %0d cycles", label, expand_cycles);
  endtask

  // Scan can load a slot opening while the engine gate is closed, and the basis delay line must then hold, as it
  // would behind the engine gate. Every register that opens a slot returns to 0 before the gate closes, so the
  // bench forces the shift request itself. A first cycle with the engine enable forced on as well must shift the
  // line, to show that the check can see a shift.
  localparam int OFF_CYCLES = 2;

  task automatic delay_line_engine_off();
    logic [383:0] held;
    int           moved;
    wait_cycles(2);
    held = dut.phi;
    if (held[383:96] === held[287:0]) begin
      fail("delay line holds one basis sample repeated, so a shift cannot be seen");
    end
    force dut.basis_shift_now = 1'b1;
    force dut.engine_enable = 1'b1;
    @(negedge clk);
    release dut.engine_enable;
    if (dut.phi[383:96] !== held[287:0]) begin
      fail("delay line did not shift with the engine enable forced on");
    end

    held = dut.phi;
    moved = 0;
    for (int j = 0; j < OFF_CYCLES; j++) begin
      if (dut.engine_enable !== 1'b0) begin
        fail("engine enable high at the delay-line check");
      end
      @(negedge clk);
      if (dut.phi !== held) begin
        moved++;
        if (moved == 1) begin
          fail($sformatf("delay line shifted with the engine off, cycle %0d of %0d", j + 1, OFF_CYCLES));
        end
      end
      held = dut.phi;
    end
    release dut.basis_shift_now;
    $display("delay line: shifted with the engine on, moved in %0d of %0d cycles with the engine off", moved,
             OFF_CYCLES);
  endtask

  // SEQUENCE
  initial begin
    if ($test$plusargs("dump")) begin
      dump = 1'b1;
    end
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);

    // idle after reset
    if (capture_armed || capture_done || corr_pending || corr_busy || terms_ready || expand_pending || expand_busy
        || tables_valid || capture_take || table_write) begin
      fail("status not clear after reset");
    end
    read_terms(1'b1, "reset");

    // EXPANSION BEHIND THE PPDU WINDOW
    for (int b = 0; b < 12; b++) begin
      coef[32*b +: 32] = next_random();
    end
    ppdu_window = 1'b1;
    compute_tables();
    command(cmd_expand);
    wait_cycles(50);
    if (!expand_pending || expand_busy) begin
      fail("expansion started inside the PPDU window");
    end
    ppdu_window = 1'b0;
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < 256; e++) begin
        table_writes[q][e] = 0;
      end
    end
    writes_seen = 0;
    wait_for(expand_busy, 5, "expansion after the window");
    // coefficients are taken at the start
    coef = ~coef;
    while (expand_busy) begin
      @(negedge clk);
    end
    coef = ~coef;
    if (writes_seen != 1024 || !tables_valid || expand_pending) begin
      fail("first expansion incomplete");
    end
    wait_cycles(2);
    $display("first set: expansion busy for %0d cycles", expand_cycles);

    for (int b = 0; b < 12; b++) begin
      coef[32*b +: 32] = next_random() & 32'h0FFF_0FFF;
    end
    expand_and_check("second set");

    // CAPTURE WITH AUTOMATIC CORRELATION
    auto_corr = 1'b1;
    command(cmd_arm);
    if (!capture_armed || !capture_take) begin
      fail("arm not taken");
    end
    run_ppdu(CAPTURE_OFFSET + SAMPLES + 12, 1'b1, -100, -1, 1'b1);
    wait_for(corr_busy, 200, "automatic correlation");
    if (!capture_done || capture_armed) begin
      fail("capture not done");
    end
    compute_terms(15);

    // an expansion and a capture arm during the correlation wait for it
    wait_cycles(100);
    command(cmd_expand);
    command(cmd_arm);
    if (capture_take) begin
      fail("capture offered during a correlation");
    end
    run_ppdu(40, 1'b0, -100, -1, 1'b0);
    if (!capture_armed || capture_done) begin
      fail("arm lost or capture taken during the correlation");
    end
    while (corr_busy) begin
      if (expand_busy) begin
        fail("expansion during the correlation");
      end
      @(negedge clk);
    end
    wait_cycles(2);
    $display("correlation busy for %0d cycles (%0d x %0d = %0d plus pipeline)", corr_cycles, SAMPLES - 3,
             TERM_STEPS, (SAMPLES - 3) * TERM_STEPS);
    if (corr_cycles != longint'((SAMPLES - 3) * TERM_STEPS + CORRELATION_PIPELINE)) begin
      fail($sformatf("correlation busy for %0d cycles, expected %0d", corr_cycles,
                     (SAMPLES - 3) * TERM_STEPS + CORRELATION_PIPELINE));
    end
    if (!terms_ready) begin
      fail("terms not ready");
    end
    wait_for(expand_busy, 5, "expansion after the correlation");
    read_terms(1'b1, "first");
    while (expand_busy) begin
      @(negedge clk);
    end

    // REPEATED CORRELATION ON THE SAME CAPTURE
    // Held by pending term reads; an expansion held by the PPDU window is released in the same cycle
    // and goes first.
    term_reads_pending = 1'b1;
    ppdu_window = 1'b1;
    command(cmd_correlate);
    command(cmd_expand);
    wait_cycles(30);
    if (!corr_pending || corr_busy || !expand_pending || expand_busy) begin
      fail("correlation or expansion started while held");
    end
    term_reads_pending = 1'b0;
    ppdu_window = 1'b0;
    wait_cycles(2);
    if (!expand_busy || corr_busy || !corr_pending) begin
      fail("expansion did not go first");
    end
    wait_for(corr_busy, 1200, "correlation after the expansion");
    if (terms_ready) begin
      fail("terms ready during a new correlation");
    end
    while (corr_busy) begin
      @(negedge clk);
    end
    read_terms(1'b1, "repeat");

    // The capture armed during the first correlation is taken now and cancelled by an abort.
    run_ppdu(200, 1'b0, -100, 120, 1'b0);
    wait_cycles(2);
    if (capture_armed || capture_done || cancels != 1) begin
      fail($sformatf("abort did not cancel the capture: armed %b done %b cancels %0d", capture_armed, capture_done, cancels));
    end
    auto_corr = 1'b0;

    // CAPTURE CANCELS
    command(cmd_arm);
    run_ppdu(CAPTURE_OFFSET + SAMPLES + 12, 1'b1, 200, -1, 1'b0);
    if (cancels != 2 || capture_armed || capture_done) begin
      fail("invalid feedback did not cancel the capture");
    end
    command(cmd_arm);
    run_ppdu(CAPTURE_OFFSET + 300, 1'b0, -100, -1, 1'b0);
    if (cancels != 3 || capture_armed) begin
      fail("a short PPDU did not cancel the capture");
    end

    // an abort cancels an armed capture before its PPDU
    command(cmd_arm);
    wait_cycles(10);
    command(abort);
    wait_cycles(2);
    if (cancels != 4 || capture_armed) begin
      fail("abort did not cancel an armed capture");
    end

    // A capture whose feedback never arrives is lost at the first sample of the next PPDU, which an arm
    // given during the first one takes.
    command(cmd_arm);
    run_ppdu(CAPTURE_OFFSET + SAMPLES + 12, 1'b0, -100, -1, 1'b0);
    wait_cycles(20);
    if (!capture_armed || capture_done || cancels != 4) begin
      fail("capture without feedback not held");
    end
    capture_start = '0;
    command(cmd_arm);

    // SECOND CAPTURE WITH ANOTHER BASIS SHIFT
    // The capture starts at the first sample, the PPDU ends with the last captured sample, and a correlation
    // command during the capture waits.
    basis_shift = 5'd11;
    fork
      run_ppdu(SAMPLES, 1'b1, -100, -1, 1'b1);
      begin
        wait_cycles(1000);
        command(cmd_correlate);
        wait_cycles(10);
        if (corr_busy || !corr_pending) begin
          fail("correlation started during a capture");
        end
      end
    join
    wait_for(corr_busy, 200, "correlation after the capture");
    if (cancels != 5 || !capture_done || capture_armed) begin
      fail("second capture not complete");
    end
    compute_terms(11);
    while (corr_busy) begin
      @(negedge clk);
    end
    read_terms(1'b1, "shift11");

    // CORRELATION CUT BY A RESET
    // A reset in the middle of a sample leaves partial sums in the bank and stale steps in the read selects.
    // The next correlation on the same capture must replace them from its first sample, and an abort while it
    // runs must not touch it.
    command(cmd_correlate);
    wait_for(corr_busy, 20, "correlation to cut");
    wait_cycles(4 * 16 + 200 * TERM_STEPS + TERM_STEPS / 2 + 1);
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(2);
    if (corr_busy || corr_pending || terms_ready || expand_busy) begin
      fail("status not clear after a reset during a correlation");
    end
    begin
      longint saved_real [TERMS];
      longint saved_imag [TERMS];
      bit     saved_dump;
      saved_real = expected_real;
      saved_imag = expected_imag;
      saved_dump = dump;
      dump = 1'b0;
      for (int t = 0; t < TERMS; t++) begin
        expected_real[t] = 0;
        expected_imag[t] = 0;
      end
      read_terms(1'b1, "cut");
      expected_real = saved_real;
      expected_imag = saved_imag;
      dump = saved_dump;
    end
    command(cmd_correlate);
    wait_for(corr_busy, 20, "correlation after the reset");
    wait_cycles(1000 * TERM_STEPS / 45 + 7);
    command(abort);
    while (corr_busy) begin
      @(negedge clk);
    end
    wait_cycles(2);
    if (corr_cycles != longint'((SAMPLES - 3) * TERM_STEPS + CORRELATION_PIPELINE)) begin
      fail($sformatf("correlation after the reset busy for %0d cycles", corr_cycles));
    end
    read_terms(1'b1, "restart");

    // DELAY LINE WITH THE ENGINE OFF
    delay_line_engine_off();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
