// Unit test of the converter crossing: conv_fifo and obs_fifo with both clocks, the loop model and resets.
`timescale 1ns/1ps
module crossing_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real CONV_PERIOD = 62.5;
  localparam int  PREFILL = 8;
  localparam int  WINDOW = 512;
  localparam int  MAX_M = 16384;
  localparam int  STOP_CYCLES = 4;   // converter cycles from an abort to dac_valid low

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_conv = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_conv_n = 1'b0;
  real  phase = 0.0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    int phase_ps;
    if ($value$plusargs("phase=%d", phase_ps)) begin
      phase = real'(phase_ps) / 1000.0;
    end
    #(phase);
    forever begin
      clk_conv = 1'b1;
      #(CONV_PERIOD / 2);
      clk_conv = 1'b0;
      #(CONV_PERIOD / 2);
    end
  end

  logic core_rst_n;
  logic conv_rst_n;
  logic core_running;
  logic conv_running;
  logic core_clear;
  logic conv_clear;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_conv_reset (
    .clk       (clk_conv),
    .rst_n_in  (rst_conv_n),
    .test_mode (1'b0),
    .rst_n_out (conv_rst_n)
  );

  sync_2ff u_core_clear_sync (
    .clk   (clk_conv),
    .rst_n (conv_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sync_2ff u_conv_clear_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (conv_rst_n),
    .q     (conv_running)
  );

  assign core_clear = !core_running;
  assign conv_clear = !conv_running;

  // UNITS
  logic        abort = 1'b0;
  logic        write_valid = 1'b0;
  logic [26:0] write_word = '0;
  logic        fifo_fault;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic        dac_valid;
  logic        capture_begin;
  logic        ppdu_begin;
  logic [11:0] obs_i = '0;
  logic [11:0] obs_q = '0;
  logic        obs_valid = 1'b1;
  logic [9:0]  loop_delay = '0;
  logic [15:0] capture_start = '0;
  logic        obs_word_valid;
  logic [25:0] obs_word;

  conv_fifo u_conv_fifo (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .abort         (abort),
    .conv_clk      (clk_conv),
    .conv_rst_n    (conv_rst_n),
    .core_clear    (core_clear),
    .conv_clear    (conv_clear),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .fifo_fault    (fifo_fault),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
    .capture_begin (capture_begin),
    .ppdu_begin    (ppdu_begin)
  );

  obs_fifo u_obs_fifo (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .abort          (abort),
    .conv_clk       (clk_conv),
    .conv_rst_n     (conv_rst_n),
    .core_clear     (core_clear),
    .conv_clear     (conv_clear),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .obs_valid      (obs_valid),
    .capture_begin  (capture_begin),
    .ppdu_begin     (ppdu_begin),
    .loop_delay     (loop_delay),
    .capture_start  (capture_start),
    .obs_word_valid (obs_word_valid),
    .obs_word       (obs_word)
  );

  // RECORDS
  logic [26:0] words [$];          // every word written, in order
  int          ppdu_start [$];     // index of each PPDU's first word
  int          ppdu_length [$];
  int          ppdu_written [$];
  bit          ppdu_whole [$];     // the whole PPDU must reach the DAC
  bit          ppdu_lossy [$];     // written faster than the converter takes it, so words are lost
  bit          ppdu_seen [$];      // its first sample reached the DAC
  bit          ppdu_done [$];      // its last sample reached the DAC
  realtime     ppdu_prefilled [$]; // time of the write that filled the prefill
  int          errors = 0;
  int          faults = 0;
  int          invalid_m = -1;     // observation sample sent with obs_valid low
  string       scenario = "";

  task automatic error(input string message);
    $display("ERROR %0t: %s%s", $realtime, scenario, message);
    errors++;
  endtask

  // CORE SIDE WRITER
  task automatic core_cycles(input int count);
    repeat (count) begin
      write_valid = 1'b0;
      abort       = 1'b0;
      @(negedge clk_core);
    end
  endtask

  task automatic pulse_abort();
    write_valid = 1'b0;
    abort       = 1'b1;
    @(negedge clk_core);
    abort = 1'b0;
  endtask

  // Writes the first `sent` samples of a PPDU of `length` samples, one every `spacing` core cycles.
  task automatic write_ppdu(input int length, input bit capture, input bit whole, input int sent = -1,
                            input int spacing = 5);
    int number;
    sent   = (sent < 0) ? length : sent;
    number = ppdu_start.size();
    ppdu_start.push_back(words.size());
    ppdu_length.push_back(length);
    ppdu_written.push_back(0);
    ppdu_whole.push_back(whole);
    ppdu_lossy.push_back(spacing < 5);
    ppdu_seen.push_back(1'b0);
    ppdu_done.push_back(1'b0);
    ppdu_prefilled.push_back(0);
    for (int n = 0; n < sent; n++) begin
      logic [26:0] word;
      word = {n == 0, n == length - 1, capture && n == 0, 24'($urandom)};
      write_valid = 1'b1;
      write_word  = word;
      words.push_back(word);
      ppdu_written[number]++;
      if (ppdu_written[number] == PREFILL) begin
        ppdu_prefilled[number] = $realtime;
      end
      @(negedge clk_core);
      write_valid = 1'b0;
      if (n < sent - 1) begin
        core_cycles(spacing - 1);
      end
    end
  endtask

  task automatic write_strays(input int count);
    repeat (count) begin
      write_valid = 1'b1;
      write_word  = {3'b000, 24'($urandom)};
      words.push_back(write_word);
      @(negedge clk_core);
      core_cycles(4);
    end
  endtask

  always @(negedge clk_core) begin
    if (fifo_fault) begin
      faults++;
    end
  end

  // DAC CHECK
  // A run of dac_valid starts with a PPDU's first word and follows that PPDU's words in order.
  bit          in_run = 1'b0;
  int          run_ppdu = -1;
  int          run_index = 0;
  bit          run_reported = 1'b0;  // a wrong sample was reported in this run
  int          next_ppdu = 0;
  int          m = -1;               // observation sample index, counted from the run's first sample
  bit          window_open = 1'b0;
  logic [23:0] dac_history [MAX_M];
  int          run_samples = 0;
  logic [25:0] expected_obs [$];

  function automatic logic [11:0] loop_component(input logic [11:0] d, input logic [11:0] other);
    longint signed di;
    longint signed dq;
    longint signed power;
    longint signed result;
    di     = longint'($signed(d));
    dq     = longint'($signed(other));
    power  = di * di + dq * dq;
    result = di - ((di * power) >>> 20);
    if (result > 2047) begin
      result = 2047;
    end else if (result < -2048) begin
      result = -2048;
    end
    return 12'(result);
  endfunction

  always @(negedge clk_conv) begin
    if (dac_valid) begin
      if (!in_run) begin
        int found;
        found = -1;
        for (int p = next_ppdu; p < ppdu_start.size() && found < 0; p++) begin
          if (ppdu_written[p] > 0 && words[ppdu_start[p]] == {3'b100, dac_i, dac_q} ||
              ppdu_written[p] > 0 && words[ppdu_start[p]] == {3'b101, dac_i, dac_q}) begin
            found = p;
          end
        end
        if (found < 0) begin
          error($sformatf("DAC run starts with %03x %03x, no PPDU's first word", dac_i, dac_q));
        end else begin
          for (int p = next_ppdu; p < found; p++) begin
            if (ppdu_whole[p]) begin
              error($sformatf("PPDU %0d never reached the DAC", p));
            end
          end
          run_ppdu  = found;
          next_ppdu = found + 1;
          run_index = 0;
          run_reported = 1'b0;
          in_run    = 1'b1;
          m         = 0;
          run_samples = 0;
          ppdu_seen[found] = 1'b1;
          if (!ppdu_begin) begin
            error("ppdu_begin missing at a PPDU's first sample");
          end
          if (capture_begin != words[ppdu_start[found]][24]) begin
            error("capture_begin does not follow the capture bit");
          end
          if (ppdu_written[found] < PREFILL && ppdu_written[found] < ppdu_length[found]) begin
            error($sformatf("PPDU %0d started with %0d words written", found, ppdu_written[found]));
          end
          if (ppdu_written[found] >= PREFILL && $realtime - ppdu_prefilled[found] > 4 * CONV_PERIOD) begin
            error($sformatf("PPDU %0d started %0t after its prefill", found, $realtime - ppdu_prefilled[found]));
          end
          window_open = words[ppdu_start[found]][24];
        end
      end else begin
        run_index++;
        m++;
        if (ppdu_begin || capture_begin) begin
          error("begin strobe inside a run");
        end
        if (!run_reported && (run_index >= ppdu_written[run_ppdu]
            || !ppdu_lossy[run_ppdu] && words[ppdu_start[run_ppdu] + run_index]
                                        != {1'b0, words[ppdu_start[run_ppdu] + run_index][25], 1'b0, dac_i, dac_q})) begin
          error($sformatf("PPDU %0d sample %0d is %03x %03x", run_ppdu, run_index, dac_i, dac_q));
          run_reported = 1'b1;
        end
      end
      if (in_run) begin
        dac_history[m] = {dac_i, dac_q};
        run_samples++;
        if (run_index == ppdu_length[run_ppdu] - 1) begin
          ppdu_done[run_ppdu] = 1'b1;
          in_run = 1'b0;
        end
      end
    end else begin
      if (in_run) begin
        if (ppdu_whole[run_ppdu]) begin
          error($sformatf("PPDU %0d stopped at sample %0d", run_ppdu, run_index));
        end
        in_run = 1'b0;
      end
      if (dac_i != '0 || dac_q != '0) begin
        error("DAC registers not zero without dac_valid");
      end
      if (m >= 0) begin
        m++;
      end
    end

    // Loop model: the observation at the edge that ends DAC sample m's cycle is pa(dac(m - D)).
    if (m >= 0 && m < MAX_M) begin
      logic [11:0] source_i;
      logic [11:0] source_q;
      int          delayed;
      delayed  = m - int'(loop_delay);
      source_i = '0;
      source_q = '0;
      if (delayed >= 0 && delayed < run_samples) begin
        source_i = dac_history[delayed][23:12];
        source_q = dac_history[delayed][11:0];
      end
      obs_i     = loop_component(source_i, source_q);
      obs_q     = loop_component(source_q, source_i);
      obs_valid = m != invalid_m;
      if (window_open && m >= int'(capture_start) + int'(loop_delay)
          && m < int'(capture_start) + int'(loop_delay) + WINDOW) begin
        expected_obs.push_back({m == int'(capture_start) + int'(loop_delay), obs_valid, obs_i, obs_q});
      end
    end else begin
      m = -1;
    end
  end

  // FEEDBACK CHECK
  int obs_words = 0;

  always @(negedge clk_core) begin
    if (obs_word_valid) begin
      if (expected_obs.size() == 0) begin
        error($sformatf("unexpected feedback word %07x", obs_word));
      end else begin
        logic [25:0] expected;
        expected = expected_obs.pop_front();
        if (obs_word != expected) begin
          error($sformatf("feedback word %0d is %07x, expected %07x", obs_words, obs_word, expected));
        end
      end
      obs_words++;
    end
  end

  // SCENARIOS
  task automatic expect_faults(input int faults_before, input int low, input int high, input string name);
    if (faults - faults_before < low || faults - faults_before > high) begin
      error($sformatf("%s: %0d fault strobes, expected %0d to %0d", name, faults - faults_before, low, high));
    end
  endtask

  task automatic settle();
    core_cycles(400);
  endtask

  task automatic forget_feedback();
    window_open = 1'b0;
    m           = -1;
    expected_obs.delete();
  endtask

  // Holds a reset for `conv_cycles` converter cycles, starting `offset` core cycles into a PPDU.
  task automatic reset_in_ppdu(input bit core, input bit conv, input int offset, input int conv_cycles);
    int faults_before;
    faults_before = faults;
    write_ppdu(600, 1'b0, 1'b0, offset / 5 + 1);
    core_cycles(offset % 5);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (conv) begin
      rst_conv_n = 1'b0;
    end
    fork
      begin
        // the converter side stops within three converter cycles
        repeat (3) @(posedge clk_conv);
        #1;
        if (dac_valid) begin
          error("dac_valid still high three converter cycles into a reset");
        end
      end
      begin
        // a converter reset alone is seen by the core as conv_clear, which aborts the PPDU
        if (conv && !core) begin
          wait (conv_clear);
          @(negedge clk_core);
          pulse_abort();
        end
      end
    join
    repeat (conv_cycles - 3) @(posedge clk_conv);
    #3;
    rst_core_n = 1'b1;
    rst_conv_n = 1'b1;
    forget_feedback();
    // The core side takes words again in the first cycle with its reset released and conv_clear low.
    wait (core_rst_n && !conv_clear);
    @(negedge clk_core);
    if (core) begin
      faults_before = faults;
    end
    write_ppdu(300, 1'b0, 1'b1);
    settle();
    expect_faults(faults_before, 0, 0, "reset");
  endtask

  // ABORTS CLOSE TOGETHER
  // Raises abort once, and again `gap` cycles later unless `gap` is 0, starting `offset` core cycles after
  // a converter edge. Returns the time of the core edge that takes the first abort.
  task automatic abort_pair(input int gap, input int offset, output realtime abort_edge);
    @(posedge clk_conv);
    @(negedge clk_core);
    core_cycles(offset);
    abort_edge = $realtime + CORE_PERIOD / 2;
    for (int cycle = 0; cycle <= gap; cycle++) begin
      abort = cycle == 0 || cycle == gap;
      @(negedge clk_core);
    end
    abort = 1'b0;
  endtask

  // A flush drops dac_valid in about three converter cycles, and the check allows four.
  task automatic expect_dac_stopped(input realtime abort_edge, input int quiet_cycles);
    int late_samples;
    #(abort_edge + STOP_CYCLES * CONV_PERIOD + 1.0 - $realtime);
    if (dac_valid) begin
      error($sformatf("dac_valid still high %0d converter cycles after the first abort", STOP_CYCLES));
    end
    late_samples = 0;
    repeat (quiet_cycles) begin
      @(negedge clk_conv);
      late_samples += int'(dac_valid);
    end
    if (late_samples != 0) begin
      error($sformatf("%0d samples on the DAC after the flush", late_samples));
    end
    @(negedge clk_core);
  endtask

  function automatic string abort_label(input int gap, input int offset);
    if (gap == 0) begin
      return $sformatf("one abort at offset %0d", offset);
    end
    return $sformatf("two aborts %0d apart at offset %0d", gap, offset);
  endfunction

  task automatic aborts_on_dac(input int gap, input int offset);
    int      faults_before;
    int      aborted;
    realtime abort_edge;
    scenario      = {abort_label(gap, offset), ", PPDU on the DAC: "};
    faults_before = faults;
    aborted       = ppdu_start.size();
    write_ppdu(600, 1'b0, 1'b0, 40);
    abort_pair(gap, offset, abort_edge);
    if (!in_run || run_ppdu != aborted) begin
      error("PPDU not on the DAC at the aborts");
    end
    expect_dac_stopped(abort_edge, 32);
    write_ppdu(40, 1'b0, 1'b1);
    core_cycles(100);
    if (!ppdu_done[aborted + 1]) begin
      error("next PPDU not presented whole");
      ppdu_whole[aborted + 1] = 1'b0;
    end
    expect_faults(faults_before, 0, 0, "aborts");
    scenario = "";
  endtask

  task automatic aborts_in_prefill(input int gap, input int offset);
    int      faults_before;
    int      aborted;
    realtime abort_edge;
    scenario      = {abort_label(gap, offset), ", PPDU in prefill: "};
    faults_before = faults;
    aborted       = ppdu_start.size();
    write_ppdu(300, 1'b0, 1'b0, 5);
    abort_pair(gap, offset, abort_edge);
    expect_dac_stopped(abort_edge, 32);
    write_ppdu(40, 1'b0, 1'b1);
    core_cycles(100);
    if (ppdu_seen[aborted]) begin
      error("words of the aborted PPDU reached the DAC");
    end
    if (!ppdu_done[aborted + 1]) begin
      error("next PPDU not presented whole");
      ppdu_whole[aborted + 1] = 1'b0;
    end
    expect_faults(faults_before, 0, 0, "aborts");
    scenario = "";
  endtask

  // ABORT AFTER A COMPLETE PPDU
  // Stands for the next PPDU refused at its header, which writes no word. Returns the complete PPDU's
  // samples that had not reached the DAC at the abort.
  task automatic abort_after_ppdu(input int delay, output int left);
    int faults_before;
    int complete;
    scenario      = $sformatf("abort %0d cycles after the last write: ", delay);
    faults_before = faults;
    complete      = ppdu_start.size();
    write_ppdu(60, 1'b0, 1'b1);
    core_cycles(delay);
    left = 60;
    if (ppdu_done[complete]) begin
      left = 0;
    end else if (in_run && run_ppdu == complete) begin
      left = 60 - run_index - 1;
    end
    pulse_abort();
    core_cycles(100);
    if (!ppdu_done[complete]) begin
      error($sformatf("PPDU cut with %0d samples left at the abort", left));
      ppdu_whole[complete] = 1'b0;
    end
    expect_faults(faults_before, 0, 0, "abort after a PPDU");
    scenario = "";
  endtask

  initial begin
    int seed;
    int faults_before;
    int offset;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (10) @(posedge clk_conv);
    rst_core_n = 1'b1;
    rst_conv_n = 1'b1;
    wait (core_rst_n && !conv_clear);
    @(negedge clk_core);

    // normal PPDUs and captures
    write_ppdu(600, 1'b0, 1'b1);
    settle();
    capture_start = 16'd100;
    loop_delay    = 10'd7;
    write_ppdu(1200, 1'b1, 1'b1);
    settle();
    capture_start = 16'd0;
    loop_delay    = 10'd0;
    invalid_m     = 5;
    write_ppdu(700, 1'b1, 1'b1);
    settle();
    invalid_m = -1;

    // a window past the end of its PPDU is ended by the next PPDU
    capture_start = 16'd50;
    loop_delay    = 10'd20;
    write_ppdu(400, 1'b1, 1'b1);
    core_cycles(100);
    write_ppdu(300, 1'b0, 1'b1);
    settle();
    if (expected_obs.size() != 0) begin
      error($sformatf("%0d feedback words missing", expected_obs.size()));
      expected_obs.delete();
    end

    // abort while running, then in prefill
    faults_before = faults;
    write_ppdu(500, 1'b0, 1'b0, 200);
    pulse_abort();
    settle();
    write_ppdu(300, 1'b0, 1'b1);
    settle();
    write_ppdu(300, 1'b0, 1'b0, 3);
    pulse_abort();
    core_cycles(60);
    write_ppdu(300, 1'b0, 1'b1);
    settle();
    expect_faults(faults_before, 0, 0, "abort");

    // stray words while waiting are dropped
    write_strays(5);
    write_ppdu(300, 1'b0, 1'b1);
    settle();
    expect_faults(faults_before, 0, 0, "strays");

    // underflow, then overflow, each aborted by the core after the fault
    faults_before = faults;
    write_ppdu(300, 1'b0, 1'b0, 100);
    core_cycles(60);
    expect_faults(faults_before, 1, 1, "underflow");
    pulse_abort();
    settle();
    write_ppdu(300, 1'b0, 1'b1);
    settle();
    faults_before = faults;
    write_ppdu(300, 1'b0, 1'b0, 40, 1);
    core_cycles(5);
    expect_faults(faults_before, 1, 40, "overflow");
    pulse_abort();
    settle();
    write_ppdu(300, 1'b0, 1'b1);
    settle();

    // resets of each domain alone and together, at a random point of the PPDU
    offset = 100 + int'($urandom_range(0, 200));
    reset_in_ppdu(1'b1, 1'b0, offset, 8 + int'($urandom_range(0, 3)));
    offset = 100 + int'($urandom_range(0, 200));
    reset_in_ppdu(1'b0, 1'b1, offset, 8 + int'($urandom_range(0, 3)));
    offset = 100 + int'($urandom_range(0, 200));
    reset_in_ppdu(1'b1, 1'b1, offset, 8 + int'($urandom_range(0, 3)));

    // one abort, then two aborts 1 to 3 core cycles apart, at each core cycle of a converter period
    for (int gap = 0; gap <= 3; gap++) begin
      int dac_failures;
      int prefill_failures;
      int errors_before;
      dac_failures     = 0;
      prefill_failures = 0;
      for (int position = 0; position < 5; position++) begin
        errors_before = errors;
        aborts_on_dac(gap, position);
        dac_failures += int'(errors != errors_before);
        errors_before = errors;
        aborts_in_prefill(gap, position);
        prefill_failures += int'(errors != errors_before);
      end
      $display("sweep: %s, failing offsets of 5: %0d on the DAC, %0d in prefill",
               gap == 0 ? "one abort" : $sformatf("two aborts %0d apart", gap), dac_failures, prefill_failures);
    end

    // an abort after a complete PPDU, over its tail
    // An abort in the cycle after the last write can still belong to that PPDU, so the sweep starts one
    // cycle later and ends when the abort finds the PPDU sent.
    begin
      int left;
      int delay;
      int failures;
      int errors_before;
      delay    = 1;
      failures = 0;
      do begin
        errors_before = errors;
        abort_after_ppdu(delay, left);
        failures += int'(errors != errors_before);
        delay++;
      end while (left > 0 && delay <= 100);
      $display("sweep: abort after a complete PPDU, failing delays of %0d: %0d", delay - 1, failures);
    end

    for (int p = 0; p < ppdu_start.size(); p++) begin
      if (ppdu_whole[p] && !ppdu_done[p]) begin
        error($sformatf("PPDU %0d did not complete at the DAC", p));
      end
    end
    if (expected_obs.size() != 0) begin
      error($sformatf("%0d feedback words missing", expected_obs.size()));
    end
    $display("%0d PPDUs, %0d feedback words, %0d fault strobes", ppdu_start.size(), obs_words, faults);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
