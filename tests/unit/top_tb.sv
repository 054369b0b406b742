`timescale 1ns/1ps
module top_tb #(
  parameter int LANES = 1
);

  localparam real CORE_PERIOD = 12.5;
  localparam real CONV_PERIOD = 62.5;
  localparam int  PPDU_SAMPLES = 4480;                                      // 2 MHz, one data symbol
  localparam int  SUM_CYCLES = 509 * ((90 + LANES - 1) / LANES);
  localparam int  CORRELATION_CYCLES = SUM_CYCLES + 70;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CAPS          = 16'h001;
  localparam logic [15:0] ADDR_CTRL          = 16'h002;
  localparam logic [15:0] ADDR_STATUS        = 16'h003;
  localparam logic [15:0] ADDR_FLAGS         = 16'h004;
  localparam logic [15:0] ADDR_ABORTS        = 16'h006;
  localparam logic [15:0] ADDR_LOOP_DELAY    = 16'h00A;
  localparam logic [15:0] ADDR_CAPTURE_START = 16'h00B;
  localparam logic [15:0] ADDR_COMMAND       = 16'h00C;

  localparam int STATUS_ACTIVE   = 0;
  localparam int STATUS_ARMED    = 1;
  localparam int STATUS_DONE     = 2;
  localparam int STATUS_BUSY     = 3;
  localparam int STATUS_READY    = 4;
  localparam int STATUS_WAITING  = 9;

  localparam logic [31:0] FLAG_FIFO_FAULT     = 32'h02;
  localparam logic [31:0] FLAG_PPDU_ABORT     = 32'h04;
  localparam logic [31:0] FLAG_CAPTURE_CANCEL = 32'h10;
  localparam logic [31:0] FLAGS_ALL           = 32'h1F;

  localparam logic [31:0] COMMAND_ARM       = 32'h1;
  localparam logic [31:0] COMMAND_CORRELATE = 32'h4;
  localparam logic [31:0] MARKER            = 32'hF000_0000;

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
  logic        sts_ready  = 1'b1;
  logic [31:0] sts_data;
  logic        sts_last;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic        dac_valid;
  logic [11:0] obs_i      = '0;
  logic [11:0] obs_q      = '0;
  logic        obs_valid  = 1'b1;
  logic [8:0]  scan_out;

  moire_tx #(
    .LANES (LANES)
  ) dut (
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string       test_name = "";
  int          errors = 0;
  longint      core_cycle = 0;
  int unsigned random_state = 32'h2545_F491;

  task automatic error(input string message);
    errors++;
    $display("ERROR [%s] core cycle %0d: %s", test_name, core_cycle, message);
  endtask

  task automatic note(input string message);
    $display("[%s] core cycle %0d: %s", test_name, core_cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic fatal(input string message);
    error(message);
    finish_run();
  endtask

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CLOCKS
  real conv_phase = 3.1;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    int phase_ps;
    if ($value$plusargs("phase=%d", phase_ps)) begin
      conv_phase = real'(phase_ps) / 1000.0;
    end
    #(conv_phase);
    forever begin
      clk_conv = 1'b1;
      #(CONV_PERIOD / 2);
      clk_conv = 1'b0;
      #(CONV_PERIOD / 2);
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic conv_cycles(input int count);
    repeat (count) @(posedge clk_conv);
  endtask

  // ENCODER DRIVER
  // Words go out back to back, so packets follow each other with nothing between them.
  logic [32:0] encoder_queue [$];
  longint      words_pushed = 0;
  longint      words_taken = 0;

  always @(posedge clk_core) begin
    bit transfer;
    transfer = enc_valid && enc_ready;
    if (transfer) begin
      void'(encoder_queue.pop_front());
      words_taken++;
    end
    if (!enc_valid || transfer) begin
      if (encoder_queue.size() > 0) begin
        enc_valid <= 1'b1;
        enc_data  <= encoder_queue[0][31:0];
        enc_last  <= encoder_queue[0][32];
      end else begin
        enc_valid <= 1'b0;
      end
    end
  end

  function automatic longint push_word(input logic last, input logic [31:0] data);
    encoder_queue.push_back({last, data});
    words_pushed++;
    return words_pushed;
  endfunction

  task automatic wait_taken(input longint word, input int limit, input string what);
    longint start = core_cycle;
    while (words_taken < word) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fatal($sformatf("%s: encoder word %0d not taken within %0d cycles", what, word, limit));
      end
    end
  endtask

  function automatic void push_null();
    void'(push_word(1'b1, 32'h0000_0000));
  endfunction

  function automatic longint write_register(input logic [15:0] address, input logic [31:0] value);
    void'(push_word(1'b0, {4'h1, 12'h000, address}));
    return push_word(1'b1, value);
  endfunction

  // A 2 MHz MCS 0 PPDU of one data symbol: four SIG words and two data words.
  logic [31:0] ppdu_payload [6];

  function automatic longint push_ppdu();
    void'(push_word(1'b0, 32'h3800_0001));
    for (int i = 0; i < 5; i++) begin
      void'(push_word(1'b0, ppdu_payload[i]));
    end
    return push_word(1'b1, ppdu_payload[5]);
  endfunction

  // STATUS MONITOR
  logic [31:0] status_words [$];
  longint      status_cycles [$];
  int          reply_end [$];       // index of each reply's last word
  int          replies_posted = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && sts_valid && sts_ready) begin
      status_words.push_back(sts_data);
      status_cycles.push_back(core_cycle);
      if (sts_last) begin
        reply_end.push_back(status_words.size() - 1);
      end
    end
  end

  bit status_held = 1'b0;

  always @(posedge clk_core) sts_ready <= !status_held;

  task automatic status_hold(input bit hold);
    status_held = hold;
    core_cycles(1);
  endtask

  function automatic int post_read(input logic [15:0] address, input int count);
    void'(push_word(1'b1, {4'h2, 12'(count), address}));
    replies_posted++;
    return replies_posted - 1;
  endfunction

  function automatic int reply_first(input int reply);
    return (reply == 0) ? 0 : reply_end[reply - 1] + 1;
  endfunction

  task automatic wait_reply(input int reply, input int limit);
    longint start = core_cycle;
    while (reply_end.size() <= reply) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fatal($sformatf("reply %0d not received within %0d cycles", reply, limit));
      end
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    int reply;
    int first;
    reply = post_read(address, 1);
    wait_reply(reply, 100000);
    first = reply_first(reply);
    if (reply_end[reply] != first + 1 || status_words[first] !== {4'h2, 12'd1, address}) begin
      fatal($sformatf("read of %03x answered by %0d words starting %08x", address, reply_end[reply] - first + 1,
                      status_words[first]));
    end
    value = status_words[first + 1];
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] seen;
    read_register(address, seen);
    if ((seen & mask) !== (value & mask)) begin
      error($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, address, seen, value,
                      mask));
    end
  endtask

  task automatic clear_flags();
    void'(write_register(ADDR_FLAGS, FLAGS_ALL));
    expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL, "flags cleared");
  endtask

  // STATUS PROBE
  // While sts_ready holds the status stream back, STATUS cannot be read, so its value is also taken inside
  // the design. The probe records the first rise of the correlation busy bit after it is rearmed.
  logic [9:0] status_probe;
  longint     busy_rise = -1;
  bit         busy_previous = 1'b0;

  assign status_probe = dut.u_ingress.status;

  always @(posedge clk_core) begin
    if (status_probe[STATUS_BUSY] && !busy_previous && busy_rise < 0) begin
      busy_rise = core_cycle;
    end
    busy_previous = status_probe[STATUS_BUSY];
  end

  // DAC MONITOR
  // A sample counts once its whole converter cycle has passed, at the edge that ends it.
  logic [23:0] dac_words [$];
  int          run_first [$];
  int          run_length [$];
  bit          run_open = 1'b0;
  int          run_samples = 0;

  always @(posedge clk_conv) begin
    if (dac_valid) begin
      if (!run_open) begin
        run_open = 1'b1;
        run_samples = 0;
        run_first.push_back(dac_words.size());
      end
      dac_words.push_back({dac_i, dac_q});
      run_samples++;
    end else if (run_open) begin
      run_open = 1'b0;
      run_length.push_back(run_samples);
    end
  end

  // Waits for the edge at which a PPDU on the DAC has presented `count` samples.
  task automatic wait_samples(input int count, input int limit, input string what);
    longint start = core_cycle;
    forever begin
      @(posedge clk_conv);
      #1;
      if (run_open && run_samples >= count) begin
        return;
      end
      if (core_cycle - start > limit) begin
        fatal($sformatf("%s: %0d DAC samples not reached within %0d cycles", what, count, limit));
      end
    end
  endtask

  // LOOP
  // The observation receiver returns the DAC sample itself, which fits a loop delay of 0.
  always @(negedge clk_conv) begin
    obs_i <= dac_i;
    obs_q <= dac_q;
  end

  // RESETS
  longint conv_reset_cycle = 0;

  task automatic boot();
    logic [31:0] caps;
    rst_core_n = 1'b0;
    rst_conv_n = 1'b0;
    #(CONV_PERIOD * 10);
    rst_core_n = 1'b1;
    rst_conv_n = 1'b1;

    // Traffic starts at a fixed core cycle, so that the converter phase alone moves the converter edges
    // against the core's events.
    while (core_cycle < 150) begin
      @(posedge clk_core);
    end
    replies_posted = 1;
    wait_reply(0, 1000);
    if (status_words[0] !== MARKER) begin
      error($sformatf("first status word %08x is not the reset marker", status_words[0]));
    end
    push_null();
    read_register(ADDR_CAPS, caps);
    if (caps[3:0] != 4'(LANES)) begin
      error($sformatf("CAPS reads %08x, expected %0d lanes", caps, LANES));
    end
  endtask

  // Asserted between clock edges, held for the minimum length of 8 converter cycles.
  task automatic conv_reset();
    #24;
    rst_conv_n = 1'b0;
    conv_reset_cycle = core_cycle;
    #(CONV_PERIOD * 8);
    rst_conv_n = 1'b1;
    conv_cycles(10);
  endtask

  // Waits until every word is taken, no PPDU window is open and the FIFO has drained.
  task automatic wait_quiet(input string what);
    logic [31:0] status;
    longint start;
    wait_taken(words_pushed, 200000, what);
    start = core_cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if (!status[STATUS_ACTIVE]) begin
        break;
      end
      if (core_cycle - start > 200000) begin
        fatal($sformatf("%s: PPDU window still open", what));
      end
      core_cycles(200);
    end
    conv_cycles(40);
    while (dac_valid) begin
      @(posedge clk_conv);
    end
    conv_cycles(4);
  endtask

  // Polls STATUS until the terms are ready and no correlation runs or waits. Returns the transfer cycle of the
  // STATUS word that first shows it.
  task automatic wait_terms(input int limit, input int spacing, input string what, output longint ready_cycle);
    logic [31:0] status;
    longint start = core_cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[STATUS_READY] && !status[STATUS_BUSY] && !status[STATUS_WAITING]) begin
        ready_cycle = status_cycles[status_cycles.size() - 1];
        return;
      end
      if (core_cycle - start > limit) begin
        error($sformatf("%s: terms not ready after %0d cycles, STATUS %08x", what, core_cycle - start, status));
        ready_cycle = -1;
        return;
      end
      core_cycles(spacing);
    end
  endtask

  // Commands a correlation and checks that it runs at once and ends within its normal time.
  task automatic timed_correlation(input string what);
    longint command_taken;
    longint ready_cycle;
    command_taken = write_register(ADDR_COMMAND, COMMAND_CORRELATE);
    wait_taken(command_taken, 1000, {what, ": COMMAND correlate"});
    command_taken = core_cycle;
    core_cycles(200);
    expect_register(ADDR_STATUS, 32'd1 << STATUS_BUSY, (32'd1 << STATUS_BUSY) | (32'd1 << STATUS_WAITING),
                    {what, ": correlation running 200 cycles after the command"});
    wait_terms(CORRELATION_CYCLES + 2000, 100, what, ready_cycle);
    if (ready_cycle >= 0) begin
      note($sformatf("%s: terms ready %0d cycles after the command", what, ready_cycle - command_taken));
      if (ready_cycle - command_taken > CORRELATION_CYCLES + 500) begin
        error($sformatf("%s: correlation ended %0d cycles after the command, expected at most %0d", what,
                        ready_cycle - command_taken, CORRELATION_CYCLES + 500));
      end
    end
  endtask

  // TWO ABORTS CLOSE TOGETHER
  // Packet 1 loses its enc_last while its samples are on the DAC, packet 2 is discarded as its rest, and
  // packet 3 aborts again a few core cycles later. Packets 4 and 5 are well formed and alike.
  task automatic test_abort_pair(input bit early);
    int first_run;
    int runs;
    boot();
    first_run = run_length.size();

    void'(push_word(1'b0, 32'h3B00_0001));
    for (int i = 0; i < 14; i++) begin
      void'(push_word(1'b0, random_word()));
    end
    void'(push_word(1'b0, 32'h1000_0002));
    void'(push_word(1'b1, 32'h0000_0003));
    if (early) begin
      void'(push_word(1'b0, 32'h3000_0001));
      void'(push_word(1'b1, random_word()));
    end else begin
      void'(push_word(1'b1, 32'h3800_0001));
    end
    void'(push_ppdu());
    void'(push_ppdu());
    wait_quiet("five packets");

    runs = run_length.size() - first_run;
    for (int r = first_run; r < run_length.size(); r++) begin
      note($sformatf("DAC run %0d: %0d samples", r - first_run, run_length[r]));
    end
    if (runs != 3) begin
      error($sformatf("%0d PPDUs on the DAC, expected 3 (packet 1 cut, packets 4 and 5 whole)", runs));
    end else begin
      if (run_length[first_run] >= PPDU_SAMPLES) begin
        error($sformatf("packet 1 sent %0d samples, expected it cut", run_length[first_run]));
      end
      for (int r = first_run + 1; r < first_run + 3; r++) begin
        if (run_length[r] != PPDU_SAMPLES) begin
          error($sformatf("packet %0d sent %0d of %0d samples", r - first_run + 3, run_length[r], PPDU_SAMPLES));
        end
      end
      if (run_length[first_run + 1] == PPDU_SAMPLES && run_length[first_run + 2] == PPDU_SAMPLES) begin
        for (int n = 0; n < PPDU_SAMPLES; n++) begin
          if (dac_words[run_first[first_run + 1] + n] !== dac_words[run_first[first_run + 2] + n]) begin
            error($sformatf("packets 4 and 5 differ at sample %0d", n));
            break;
          end
        end
      end
    end
    expect_register(ADDR_ABORTS, 32'd2, 32'hFFFF, "ABORTS after two aborts close together");
    expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT, FLAGS_ALL, "FLAGS after two aborts close together");
  endtask

  // ABORT BEHIND A COMPLETE PPDU
  task automatic test_tail(input bit early);
    int first_run;
    boot();
    first_run = run_length.size();

    void'(push_ppdu());
    if (early) begin
      void'(push_word(1'b0, 32'h3080_0001));
      void'(push_word(1'b1, random_word()));
    end else begin
      void'(push_word(1'b1, 32'h3800_0001));
    end
    wait_quiet("PPDU and an aborted one behind it");

    for (int r = first_run; r < run_length.size(); r++) begin
      note($sformatf("DAC run %0d: %0d samples", r - first_run, run_length[r]));
    end
    if (run_length.size() - first_run != 1) begin
      error($sformatf("%0d PPDUs on the DAC, expected 1", run_length.size() - first_run));
    end else if (run_length[first_run] != PPDU_SAMPLES) begin
      error($sformatf("the complete PPDU sent %0d of %0d samples", run_length[first_run], PPDU_SAMPLES));
    end
    expect_register(ADDR_ABORTS, 32'd1, 32'hFFFF, "ABORTS after the aborted PPDU");
    expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT, FLAGS_ALL, "FLAGS after the aborted PPDU");
  endtask

  // CONVERTER RESET IN A PPDU'S LAST SAMPLES
  task automatic test_conv_reset_tail();
    logic [31:0] aborts;
    int margins[$];
    boot();

    // Reset when k samples are still to be presented
    for (int k = 1; k <= 12; k++) begin
      int first_run = run_length.size();
      read_register(ADDR_ABORTS, aborts);
      void'(push_ppdu());
      wait_samples(PPDU_SAMPLES - k, 100000, $sformatf("%0d of %0d samples left", k, PPDU_SAMPLES));
      conv_reset();
      wait_quiet($sformatf("reset with %0d of %0d samples left", k, PPDU_SAMPLES));
      if (run_length.size() - first_run != 1 || run_length[first_run] != PPDU_SAMPLES - k) begin
        error($sformatf("reset with %0d of %0d samples left: DAC runs %p, expected one of %0d samples", k,
                        PPDU_SAMPLES, run_length[first_run:$], PPDU_SAMPLES - k));
      end
      expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT, FLAGS_ALL,
                      $sformatf("FLAGS, reset with %0d of %0d samples left", k, PPDU_SAMPLES));
      expect_register(ADDR_ABORTS, aborts + 1, 32'hFFFF,
                      $sformatf("ABORTS, reset with %0d of %0d samples left", k, PPDU_SAMPLES));
      clear_flags();
    end

    // Reset 4 and 200 converter cycles after the last sample's cycle has ended
    margins = '{4, 200};
    foreach (margins[m]) begin
      int first_run = run_length.size();
      read_register(ADDR_ABORTS, aborts);
      void'(push_ppdu());
      wait_samples(PPDU_SAMPLES, 100000, "last sample");
      while (run_open) begin
        @(posedge clk_conv);
        #1;
      end
      conv_cycles(margins[m] - 1);
      conv_reset();
      wait_quiet($sformatf("reset %0d converter cycles after the PPDU", margins[m]));
      if (run_length[first_run] != PPDU_SAMPLES) begin
        error($sformatf("PPDU before a later reset sent %0d samples", run_length[first_run]));
      end
      expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL,
                      $sformatf("FLAGS, reset %0d converter cycles after the PPDU", margins[m]));
      expect_register(ADDR_ABORTS, aborts, 32'hFFFF,
                      $sformatf("ABORTS, reset %0d converter cycles after the PPDU", margins[m]));
      clear_flags();
    end
  endtask

  // CONVERTER RESET IN A PPDU'S LAST SAMPLES WITH A SECOND PPDU ACCEPTED BEHIND IT
  // The second header waits in ingress's input buffer and is taken the cycle after the first PPDU's window
  // closes, while the first PPDU's last samples are still in the converter FIFO. The reset then stops both
  // PPDUs in flight, and ABORTS counts both.
  task automatic test_conv_reset_tail_pair();
    logic [31:0] aborts;
    boot();

    for (int k = 1; k <= 6; k++) begin
      int first_run = run_length.size();
      read_register(ADDR_ABORTS, aborts);
      void'(push_ppdu());
      void'(push_ppdu());
      wait_samples(PPDU_SAMPLES - k, 100000, $sformatf("%0d of %0d samples left", k, PPDU_SAMPLES));
      if (!(dut.u_ingress.ppdu_window && dut.u_ingress.ppdu_tail)) begin
        error($sformatf("%0d of %0d samples left: window %0b, tail %0b, expected two PPDUs in flight", k,
                        PPDU_SAMPLES, dut.u_ingress.ppdu_window, dut.u_ingress.ppdu_tail));
      end
      conv_reset();
      wait_quiet($sformatf("reset with %0d of %0d samples left and a PPDU behind", k, PPDU_SAMPLES));
      if (run_length.size() - first_run != 1 || run_length[first_run] != PPDU_SAMPLES - k) begin
        error($sformatf("reset with %0d of %0d samples left and a PPDU behind: DAC runs %p, expected one of %0d",
                        k, PPDU_SAMPLES, run_length[first_run:$], PPDU_SAMPLES - k));
      end
      expect_register(ADDR_FLAGS, FLAG_PPDU_ABORT, FLAGS_ALL,
                      $sformatf("FLAGS, reset with %0d of %0d samples left and a PPDU behind", k, PPDU_SAMPLES));
      expect_register(ADDR_ABORTS, aborts + 2, 32'hFFFF,
                      $sformatf("ABORTS, reset with %0d of %0d samples left and a PPDU behind", k, PPDU_SAMPLES));
      clear_flags();
    end
  endtask

  // CAPTURE STILL TAKING FEEDBACK AT A CONVERTER RESET
  // With LOOP_DELAY 0 and CAPTURE_START 3965 the feedback window is samples 3965 to 4476.
  task automatic test_capture_reset();
    boot();
    void'(write_register(ADDR_LOOP_DELAY, 32'd0));
    void'(write_register(ADDR_CAPTURE_START, 32'd3965));
    void'(write_register(ADDR_COMMAND, COMMAND_ARM));
    expect_register(ADDR_STATUS, 32'd1 << STATUS_ARMED, 32'h3FF, "capture armed");

    void'(push_ppdu());
    wait_samples(PPDU_SAMPLES - 8, 100000, "8 samples left");
    conv_reset();
    while (core_cycle < conv_reset_cycle + 250) begin
      @(posedge clk_core);
    end
    expect_register(ADDR_FLAGS, FLAG_CAPTURE_CANCEL, FLAG_CAPTURE_CANCEL, "CAPTURE_CANCEL after the reset");
    expect_register(ADDR_STATUS, 32'h0, (32'd1 << STATUS_ARMED) | (32'd1 << STATUS_DONE),
                    "capture disarmed by the reset");
    wait_quiet("PPDU cut by the reset");

    timed_correlation("correlation after the reset");
  endtask

  // ACCUMULATOR READ AGAINST A NEW CORRELATION
  // A short TERM read fits the output buffer whole while sts_ready holds it. The correlation commanded behind
  // it must wait until its last word has been transferred.
  task automatic capture(input string what);
    void'(write_register(ADDR_COMMAND, COMMAND_ARM));
    void'(push_ppdu());
    wait_quiet(what);
    expect_register(ADDR_STATUS, 32'd1 << STATUS_DONE, (32'd1 << STATUS_DONE) | (32'd1 << STATUS_BUSY),
                    {what, ": capture done"});
  endtask

  task automatic check_held_read(input int reply, input int words, input string what);
    longint last_cycle;
    longint ready_cycle;
    if (!status_probe[STATUS_WAITING] || status_probe[STATUS_BUSY]) begin
      error($sformatf("%s: STATUS is %03x while the read is held, expected bit 9 set and bit 3 clear", what,
                      status_probe));
    end
    status_hold(1'b0);
    wait_reply(reply, 20000);
    if (reply_end[reply] - reply_first(reply) != words) begin
      error($sformatf("%s: the read returned %0d words, expected %0d", what,
                      reply_end[reply] - reply_first(reply) + 1, words + 1));
    end
    last_cycle = status_cycles[reply_end[reply]];
    if (busy_rise >= 0 && busy_rise < last_cycle) begin
      error($sformatf("%s: correlation busy %0d cycles before the read's sts_last transfer", what,
                      last_cycle - busy_rise));
    end
    wait_terms(CORRELATION_CYCLES + 2000, 20, what, ready_cycle);
    if (ready_cycle >= 0) begin
      note($sformatf("%s: terms ready %0d cycles after the read's sts_last, a correlation sums for %0d", what,
                     ready_cycle - last_cycle, SUM_CYCLES));
      if (ready_cycle - last_cycle < SUM_CYCLES) begin
        error($sformatf("%s: terms ready %0d cycles after the read's sts_last, so the correlation started before it",
                        what, ready_cycle - last_cycle));
      end
    end
  endtask

  task automatic test_read_hold(input bit automatic_start);
    longint command_taken;
    int reply;
    boot();
    void'(write_register(ADDR_LOOP_DELAY, 32'd0));
    void'(write_register(ADDR_CAPTURE_START, 32'd64));

    // An earlier correlation
    capture("first capture");
    timed_correlation("first correlation");

    if (!automatic_start) begin
      for (int words = 1; words <= 3; words++) begin
        string what = $sformatf("TERM read of %0d words", words);
        capture({what, ", new capture"});
        busy_rise = -1;
        status_hold(1'b1);
        reply = post_read(16'h0100, words);
        command_taken = write_register(ADDR_COMMAND, COMMAND_CORRELATE);
        wait_taken(command_taken, 1000, "COMMAND correlate");
        core_cycles(4000);
        check_held_read(reply, words, what);
      end
    end else begin
      // AUTO_CORR: the correlation is requested when the capture of samples 64 to 575 completes
      void'(write_register(ADDR_CTRL, 32'h2));
      wait_quiet("AUTO_CORR set");
      busy_rise = -1;
      status_hold(1'b1);
      reply = post_read(16'h0100, 1);
      void'(write_register(ADDR_COMMAND, COMMAND_ARM));
      void'(push_ppdu());
      wait_samples(600, 100000, "capture window passed");
      core_cycles(4000);
      check_held_read(reply, 1, "TERM read before an automatic correlation");
      wait_quiet("captured PPDU");
    end
    expect_register(ADDR_FLAGS, 32'h0, FLAGS_ALL, "FLAGS after the held reads");
  endtask

  // MAIN
  initial begin
    int watchdog_us = 20000;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    for (int i = 0; i < 6; i++) begin
      ppdu_payload[i] = random_word();
    end
    note($sformatf("LANES %0d, converter phase %0.3f ns", LANES, conv_phase));

    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fatal($sformatf("watchdog: %0d us of simulated time", watchdog_us));
      end
    join_none

    case (test_name)
      "abort_pair":        test_abort_pair(1'b0);
      "abort_pair_early":  test_abort_pair(1'b1);
      "tail_refused":      test_tail(1'b0);
      "tail_early":        test_tail(1'b1);
      "conv_reset_tail":   test_conv_reset_tail();
      "conv_reset_tail_pair": test_conv_reset_tail_pair();
      "capture_reset":     test_capture_reset();
      "read_hold":         test_read_hold(1'b0);
      "read_hold_auto":    test_read_hold(1'b1);
      default:             error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
