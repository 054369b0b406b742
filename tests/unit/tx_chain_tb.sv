// Self-checking unit test of the mapper, IFFT and shaper chain against the reference model.
`timescale 1ns/1ps
module tx_chain_tb;

  localparam int MAX_PPDUS  = 16;
  localparam int MAX_WORDS  = 4096;
  localparam int MAX_TONES  = 16384;
  localparam int MAX_BASE   = 32768;
  localparam int MAX_SHAPED = 262144;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  // DUT SIGNALS
  logic        abort = 1'b0;
  logic        ppdu_start = 1'b0;
  logic        ppdu_wide = 1'b0;
  logic [3:0]  ppdu_mcs = '0;
  logic [11:0] ppdu_symbols = '0;
  logic        coded_valid = 1'b0;
  logic        coded_ready;
  logic [31:0] coded_data;
  logic        tone_valid;
  logic        tone_ready;
  logic [31:0] tone_data;
  logic        tone_last;
  logic        tone_final;
  logic        tone_wide;
  logic        ifft_tone_valid;
  logic        ifft_tone_ready;
  logic [31:0] ifft_tone_data;
  logic        ifft_tone_last;
  logic        ifft_tone_final;
  logic        ifft_tone_wide;
  logic        sample_valid;
  logic        sample_ready;
  logic [31:0] sample_data;
  logic        sample_symbol;
  logic        sample_final;
  logic        sample_wide;
  logic        hold = 1'b0;
  logic        shaped_valid;
  logic [31:0] shaped_data;
  logic        shaped_first;
  logic        shaped_last;
  logic        underrun;

  mapper u_mapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .abort        (abort),
    .ppdu_start   (ppdu_start),
    .ppdu_wide    (ppdu_wide),
    .ppdu_mcs     (ppdu_mcs),
    .ppdu_symbols (ppdu_symbols),
    .coded_valid  (coded_valid),
    .coded_ready  (coded_ready),
    .coded_data   (coded_data),
    .tone_valid   (tone_valid),
    .tone_ready   (tone_ready),
    .tone_data    (tone_data),
    .tone_last    (tone_last),
    .tone_final   (tone_final),
    .tone_wide    (tone_wide)
  );

  ifft u_ifft (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .abort         (abort),
    .tone_valid    (ifft_tone_valid),
    .tone_ready    (ifft_tone_ready),
    .tone_data     (ifft_tone_data),
    .tone_last     (ifft_tone_last),
    .tone_final    (ifft_tone_final),
    .tone_wide     (ifft_tone_wide),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .sample_symbol (sample_symbol),
    .sample_final  (sample_final),
    .sample_wide   (sample_wide)
  );

  shaper u_shaper (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .abort         (abort),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .sample_symbol (sample_symbol),
    .sample_final  (sample_final),
    .sample_wide   (sample_wide),
    .hold          (hold),
    .shaped_valid  (shaped_valid),
    .shaped_data   (shaped_data),
    .shaped_first  (shaped_first),
    .shaped_last   (shaped_last),
    .underrun      (underrun)
  );

  // DIRECT TONES
  // In the direct run the bench, not the mapper, feeds the IFFT.
  localparam int DIRECT = 15;

  bit          direct = 1'b0;
  logic        direct_valid = 1'b0;
  int          direct_pointer = 0;
  int          direct_end = 0;
  int          direct_size = 64;
  bit          direct_feeding = 1'b0;

  assign ifft_tone_valid = direct ? direct_valid : tone_valid;
  assign ifft_tone_data  = direct ? tones[direct_pointer] : tone_data;
  assign ifft_tone_last  = direct ? (direct_pointer - tone_base[current]) % direct_size == direct_size - 1 : tone_last;
  assign ifft_tone_final = direct ? direct_pointer == direct_end - 1 : tone_final;
  assign ifft_tone_wide  = direct ? direct_size == 64 : tone_wide;
  assign tone_ready      = direct ? 1'b0 : ifft_tone_ready;

  always @(posedge clk) begin
    int next;
    next = direct_pointer + int'(direct_valid && ifft_tone_ready);
    direct_pointer <= next;
    direct_valid   <= direct_feeding && next < direct_end && $urandom_range(3) != 0;
  end

  // VECTORS
  logic [31:0] lengths [1 + 7 * MAX_PPDUS];
  logic [31:0] words [MAX_WORDS];
  logic [31:0] tones [MAX_TONES];
  logic [31:0] samples [MAX_BASE];
  logic [31:0] shaped [MAX_SHAPED];

  int ppdus;
  int word_base [MAX_PPDUS + 1];
  int tone_base [MAX_PPDUS + 1];
  int sample_base [MAX_PPDUS + 1];
  int shaped_base [MAX_PPDUS + 1];
  string vectors;
  string test;

  function automatic int field(int ppdu, int index);
    return int'(lengths[1 + 7 * ppdu + index]);
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "BENCH FAIL: no +vectors=DIR");
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "chain";
    end
    $readmemh({vectors, "/lengths.hex"}, lengths);
    $readmemh({vectors, "/words.hex"}, words);
    $readmemh({vectors, "/tones.hex"}, tones);
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/shaped.hex"}, shaped);
    ppdus = int'(lengths[0]);
    word_base[0]   = 0;
    tone_base[0]   = 0;
    sample_base[0] = 0;
    shaped_base[0] = 0;
    for (int p = 0; p < ppdus; p++) begin
      word_base[p + 1]   = word_base[p] + field(p, 3);
      tone_base[p + 1]   = tone_base[p] + field(p, 4);
      sample_base[p + 1] = sample_base[p] + field(p, 5);
      shaped_base[p + 1] = shaped_base[p] + field(p, 6);
    end
  end

  // CHECKING STATE
  int  errors = 0;
  int  cycle = 0;
  int  current = -1;
  int  tone_index;
  int  sample_index;
  int  shaped_index;
  int  last_shaped_cycle;
  int  start_cycle;
  bit  expect_underrun = 1'b0;
  bit  saw_underrun = 1'b0;
  bit  ppdu_done = 1'b0;
  bit  driver_stop = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d ppdu %0d: %s", cycle, current, message);
    end
  endtask

  // TONE MONITOR
  always @(posedge clk) begin
    if (rst_n && ifft_tone_valid && ifft_tone_ready && current >= 0) begin
      if (tone_index >= tone_base[current + 1]) begin
        fail("tone beyond the PPDU");
      end else begin
        if (ifft_tone_data !== tones[tone_index]) begin
          fail($sformatf("tone %0d is %08x, expected %08x", tone_index - tone_base[current], ifft_tone_data,
                         tones[tone_index]));
        end
        if (ifft_tone_final !== (tone_index == tone_base[current + 1] - 1)) begin
          fail("tone_final misplaced");
        end
      end
      tone_index <= tone_index + 1;
    end
  end

  // SAMPLE MONITOR
  always @(posedge clk) begin
    if (rst_n && sample_valid && sample_ready && current >= 0) begin
      if (sample_index >= sample_base[current + 1]) begin
        fail("IFFT sample beyond the PPDU");
      end else begin
        if (sample_data !== samples[sample_index]) begin
          fail($sformatf("IFFT sample %0d is %08x, expected %08x", sample_index - sample_base[current],
                         sample_data, samples[sample_index]));
        end
        if (sample_final !== (sample_index == sample_base[current + 1] - 1)) begin
          fail("sample_final misplaced");
        end
        if (sample_symbol !== ((sample_index - sample_base[current]) % (field(current, 0) ? 80 : 40) == 0)) begin
          fail("sample_symbol misplaced");
        end
      end
      sample_index <= sample_index + 1;
    end
  end

  // SHAPED MONITOR
  always @(posedge clk) begin
    if (rst_n && underrun) begin
      saw_underrun <= 1'b1;
      if (!expect_underrun) begin
        fail("unexpected underrun");
      end
    end
    if (rst_n && shaped_valid && current >= 0) begin
      if (shaped_index == shaped_base[current]) begin
        if (!direct) begin
          $display("LATENCY ppdu %0d %0s MHz MCS%0d: %0d cycles from ppdu_start to the first shaped sample",
                   current, field(current, 0) ? "2" : "1", field(current, 1), cycle - start_cycle);
        end
      end else if (cycle - last_shaped_cycle != 5) begin
        fail($sformatf("shaped samples %0d cycles apart", cycle - last_shaped_cycle));
      end
      if (shaped_index >= shaped_base[current + 1]) begin
        fail("shaped sample beyond the PPDU");
      end else begin
        if (shaped_data !== shaped[shaped_index]) begin
          fail($sformatf("shaped sample %0d is %08x, expected %08x", shaped_index - shaped_base[current],
                         shaped_data, shaped[shaped_index]));
        end
        if (shaped_first !== (shaped_index == shaped_base[current])) begin
          fail("shaped_first misplaced");
        end
        if (shaped_last !== (shaped_index == shaped_base[current + 1] - 1)) begin
          fail("shaped_last misplaced");
        end
        if (shaped_last) begin
          ppdu_done <= 1'b1;
        end
      end
      last_shaped_cycle <= cycle;
      shaped_index <= shaped_index + 1;
    end
  end

  // DRIVER
  // The coded stream is driven from a clocked process, so that the handshake is seen as the mapper sees it.
  int  word_pointer = 0;
  int  word_end = 0;
  int  stall_word = -1;
  int  stall_left = 0;
  bit  feeding = 1'b0;
  bit  feed_request = 1'b0;
  int  feed_first;
  int  feed_last;

  assign coded_data = words[word_pointer];

  always @(posedge clk) begin
    int next;
    next = word_pointer + int'(coded_valid && coded_ready);
    if (feed_request) begin
      next = feed_first;
      word_end <= feed_last;
    end
    if (next == stall_word && stall_left > 0) begin
      stall_left <= stall_left - 1;
    end
    word_pointer <= next;
    coded_valid  <= (feeding || feed_request) && !driver_stop && next < (feed_request ? feed_last : word_end)
                    && !(next == stall_word && stall_left > 0) && $urandom_range(3) != 0;
  end

  task automatic send_ppdu(int p, int stall_at, int stall_cycles);
    current      = p;
    tone_index   = tone_base[p];
    sample_index = sample_base[p];
    shaped_index = shaped_base[p];
    ppdu_done    = 1'b0;
    driver_stop  = 1'b0;
    @(negedge clk);
    ppdu_start   <= 1'b1;
    ppdu_wide    <= field(p, 0) != 0;
    ppdu_mcs     <= 4'(field(p, 1));
    ppdu_symbols <= 12'(field(p, 2));
    feed_first   = word_base[p];
    feed_last    = word_base[p + 1];
    stall_word   = stall_at < 0 ? -1 : word_base[p] + stall_at;
    stall_left   = stall_cycles;
    feed_request <= 1'b1;
    start_cycle  = cycle;
    @(negedge clk);
    ppdu_start   <= 1'b0;
    feed_request <= 1'b0;
    feeding      <= 1'b1;
  endtask

  task automatic send_direct(int p);
    current      = p;
    tone_index   = tone_base[p];
    sample_index = sample_base[p];
    shaped_index = shaped_base[p];
    ppdu_done    = 1'b0;
    @(negedge clk);
    direct         = 1'b1;
    direct_size    = field(p, 0) != 0 ? 64 : 32;
    direct_end     = tone_base[p + 1];
    direct_pointer <= tone_base[p];
    start_cycle    = cycle;
    @(negedge clk);
    direct_feeding <= 1'b1;
  endtask

  task automatic wait_done();
    int timeout;
    timeout = 0;
    while (!ppdu_done && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    feeding        <= 1'b0;
    direct_feeding <= 1'b0;
    if (!ppdu_done) begin
      fail("PPDU did not end");
    end
    if (tone_index != tone_base[current + 1]) begin
      fail($sformatf("%0d tones seen, expected %0d", tone_index - tone_base[current], field(current, 4)));
    end
    if (sample_index != sample_base[current + 1]) begin
      fail($sformatf("%0d IFFT samples seen, expected %0d", sample_index - sample_base[current],
                     field(current, 5)));
    end
    if (shaped_index != shaped_base[current + 1]) begin
      fail($sformatf("%0d shaped samples seen, expected %0d", shaped_index - shaped_base[current],
                     field(current, 6)));
    end
    repeat (20) @(negedge clk);
  endtask

  // Stimulus from the initial process changes at the falling edge, away from the edge the units sample.
  // The bench stands in for ingress: it aborts in the cycle after an underrun and waits for the
  // datapath to empty before the next header.
  task automatic abort_ppdu();
    driver_stop = 1'b1;
    feeding <= 1'b0;
    abort <= 1'b1;
    @(negedge clk);
    abort <= 1'b0;
    repeat (20) @(negedge clk);
  endtask

  initial begin
    int hold_cycles;
    int abort_at;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    if (test == "chain") begin
      for (int p = 0; p < ppdus; p++) begin
        if (field(p, 1) != DIRECT) begin
          send_ppdu(p, -1, 0);
          wait_done();
        end
      end

    end else if (test == "direct") begin
      for (int p = 0; p < ppdus; p++) begin
        if (field(p, 1) == DIRECT) begin
          send_direct(p);
          wait_done();
        end
      end

    end else if (test == "hold") begin
      // Hold one PPDU of each bandwidth well past its IFFT fill, so that all four regions fill up.
      for (int p = 0; p < 2; p++) begin
        hold <= 1'b1;
        fork
          send_ppdu(p, -1, 0);
          begin
            hold_cycles = 6000;
            repeat (hold_cycles) @(negedge clk);
            if (shaped_index != shaped_base[p]) begin
              fail("output started under hold");
            end
            hold <= 1'b0;
          end
        join
        wait_done();
      end

    end else if (test == "abort") begin
      // Abort a 2 MHz PPDU in its SIG symbols and a 1 MHz one in mid-output, then run two whole PPDUs.
      for (int p = 0; p < 2; p++) begin
        abort_at = p == 0 ? 1500 : 9000;
        fork
          send_ppdu(p, -1, 0);
          begin
            repeat (abort_at) @(negedge clk);
            abort_ppdu();
          end
        join
        repeat (50) @(negedge clk);
        if (tone_valid || sample_valid || shaped_valid) begin
          fail("datapath not idle after abort");
        end
      end
      for (int p = 2; p < 4; p++) begin
        send_ppdu(p, -1, 0);
        wait_done();
      end

    end else if (test == "underrun") begin
      // Starve the mapper in the data symbols of a 1 MHz PPDU, expect an underrun, abort as ingress
      // would, and run the next PPDU.
      expect_underrun = 1'b1;
      fork
        send_ppdu(5, field(5, 3) - 2, 30000);
        begin
          while (!underrun) begin
            @(negedge clk);
          end
          abort_ppdu();
        end
      join
      if (!saw_underrun) begin
        fail("no underrun");
      end
      expect_underrun = 1'b0;
      send_ppdu(6, -1, 0);
      wait_done();

    end else begin
      fail({"unknown test ", test});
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
