`timescale 1ns/1ps
// Unit test of the accumulator bank's registered lane read under the lanes' read-modify-write schedule.
module accumulator_bank_tb;

  parameter int LANES = 1;

  localparam int TERMS = 90;
  localparam int BASIS = 12;
  localparam int STEPS = (TERMS + LANES - 1) / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int WRITE_DELAY = 4;   // operand stage to low stage in adapt
  localparam int ROUNDS = 6;
  localparam int CYCLES = 1024;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = !clk;

  // DUT
  logic                  write_valid = 1'b0;
  logic [STEP_BITS-1:0]  write_step = '0;
  logic [40*LANES-1:0]   write_real = '0;
  logic [40*LANES-1:0]   write_imag = '0;
  logic                  low_read_valid = 1'b0;
  logic                  high_read_valid = 1'b0;
  logic                  join_valid = 1'b0;
  logic                  read_enable;
  logic                  engine_enable = 1'b1;
  logic                  read_present = 1'b0;
  bit                    narrow = 1'b0;
  bit                    keep_engine = 1'b0;
  logic [STEP_BITS-1:0]  low_read_step = '0;
  logic [STEP_BITS-1:0]  high_read_step = '0;
  logic [20*LANES-1:0]   low_real;
  logic [20*LANES-1:0]   low_imag;
  logic [20*LANES-1:0]   high_real;
  logic [20*LANES-1:0]   high_imag;
  logic [8:0]            term_address = '0;
  logic [31:0]           term_data;

  accumulator_bank #(
    .LANES     (LANES),
    .STEP_BITS (STEP_BITS)
  ) dut (
    .clk             (clk),
    .engine_enable   (engine_enable),
    .term_clk        (clk),
    .scan_en         (1'b0),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_step      (write_step),
    .write_real      (write_real),
    .write_imag      (write_imag),
    .read_enable     (read_enable),
    .low_read_valid  (low_read_valid),
    .high_read_valid (high_read_valid),
    .low_read_step   (low_read_step),
    .high_read_step  (high_read_step),
    .low_real        (low_real),
    .low_imag        (low_imag),
    .high_real       (high_real),
    .high_imag       (high_imag),
    .terms_written   (1'b1),
    .term_address    (term_address),
    .term_data       (term_data)
  );

  // READ GATE
  // As in the engine, the gate is open while a read is presented and in the cycle after a high read, when its
  // group register loads. +narrow=1 leaves that last cycle out, for the damage run. read_present opens it with
  // both read valids low, so that the bank's read checks stay quiet while the engine is off.
  always_ff @(posedge clk) begin
    join_valid <= high_read_valid;
  end

  assign read_enable = low_read_valid || high_read_valid || (join_valid && !narrow) || read_present;

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s", text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  initial begin
    #1ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

  function automatic bit diagonal(input int term);
    int row_start;
    row_start = 0;
    for (int row = 0; row < BASIS; row++) begin
      if (term == row_start) begin
        return 1'b1;
      end
      row_start += BASIS - row;
    end
    return 1'b0;
  endfunction

  // REFERENCE
  // Sums of every delta written, per word half. A read presented in cycle k must return the sum after the
  // writes of cycles up to k, and it reaches the outputs in cycle k + 2.
  logic [19:0] sum_real [STEPS][LANES][2];
  logic [19:0] sum_imag [STEPS][LANES][2];
  bit          written [STEPS];
  logic [19:0] expected_low_real [CYCLES][LANES];
  logic [19:0] expected_low_imag [CYCLES][LANES];
  logic [19:0] expected_high_real [CYCLES][LANES];
  logic [19:0] expected_high_imag [CYCLES][LANES];
  bit          expected_low_valid [CYCLES];
  bit          expected_high_valid [CYCLES];
  logic [20*LANES-1:0] seen_low_real [CYCLES];
  logic [20*LANES-1:0] seen_low_imag [CYCLES];
  logic [20*LANES-1:0] seen_high_real [CYCLES];
  logic [20*LANES-1:0] seen_high_imag [CYCLES];

  function automatic bit real_exists(input int step, input int lane);
    return step * LANES + lane < TERMS;
  endfunction

  function automatic bit imag_exists(input int step, input int lane);
    return real_exists(step, lane) && !diagonal(step * LANES + lane);
  endfunction

  // ENGINE OFF
  // Scan can load a write or a read while the engine gate is closed. The bank must then leave every word, one-hot
  // select and group register as it stands, as it would behind the engine gate. The words are read back through
  // the term port, the group registers at the lane outputs, and the selects by the first read after the engine
  // starts again. +keep_engine=1 leaves the engine on through the phase, for the damage run.
  localparam int OFF_CYCLES = STEPS + 2;

  logic [39:0] word_seen [2][TERMS][2];   // pass, term, imaginary

  // The word of the address presented at one falling edge is on term_data two falling edges later.
  task automatic read_words(input int pass);
    for (int a = 0; a < 4 * TERMS + 2; a++) begin
      @(negedge clk);
      if (a >= 2) begin
        int t;
        int part;
        t = (a - 2) / 4;
        part = ((a - 2) / 2) % 2;
        if ((a - 2) % 2 == 0) begin
          word_seen[pass][t][part][31:0] = term_data;
        end else begin
          word_seen[pass][t][part][39:32] = term_data[7:0];
        end
      end
      term_address = a < 4 * TERMS ? 9'(a) : '0;
    end
  endtask

  function automatic logic [80*LANES-1:0] lane_words(input int pass, input int step);
    logic [20*LANES-1:0] part [4];
    for (int h = 0; h < 4; h++) begin
      part[h] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (real_exists(step, l)) begin
        part[0][20*l +: 20] = word_seen[pass][step * LANES + l][0][19:0];
        part[1][20*l +: 20] = word_seen[pass][step * LANES + l][1][19:0];
        part[2][20*l +: 20] = word_seen[pass][step * LANES + l][0][39:20];
        part[3][20*l +: 20] = word_seen[pass][step * LANES + l][1][39:20];
      end
    end
    return {part[0], part[1], part[2], part[3]};
  endfunction

  task automatic engine_off();
    int                  read_step;
    int                  compared;
    int                  changed;
    bit                  lanes_moved;
    logic [80*LANES-1:0] expected;

    // a read of one step, which the group registers then hold
    read_step = $urandom_range(STEPS - 1);
    repeat (3) @(negedge clk);
    read_words(0);
    expected = lane_words(0, read_step);
    low_read_step = STEP_BITS'(read_step);
    high_read_step = STEP_BITS'(read_step);
    read_present = 1'b1;
    repeat (2) @(negedge clk);
    read_present = 1'b0;
    repeat (3) @(negedge clk);
    if ({low_real, low_imag, high_real, high_imag} !== expected) begin
      fail($sformatf("engine off: step %0d read %h before the engine stopped, expected %h", read_step,
                     {low_real, low_imag, high_real, high_imag}, expected));
    end

    // writes to every step and reads of every other step
    engine_enable = keep_engine;
    lanes_moved = 1'b0;
    for (int j = 0; j < OFF_CYCLES; j++) begin
      write_valid = 1'b1;
      write_step = STEP_BITS'(j % STEPS);
      for (int l = 0; l < LANES; l++) begin
        write_real[40*l +: 40] = 40'({$urandom, $urandom});
        write_imag[40*l +: 40] = 40'({$urandom, $urandom});
      end
      read_present = 1'b1;
      low_read_step = STEP_BITS'((read_step + 1 + j) % STEPS);
      high_read_step = STEP_BITS'((read_step + 2 + j) % STEPS);
      @(negedge clk);
      if (!lanes_moved && {low_real, low_imag, high_real, high_imag} !== expected) begin
        lanes_moved = 1'b1;
        fail($sformatf("engine off: group registers changed in cycle %0d of %0d, lanes read %h, held %h (step %0d)",
                       j + 1, OFF_CYCLES, {low_real, low_imag, high_real, high_imag}, expected, read_step));
      end
    end
    write_valid = 1'b0;
    read_present = 1'b0;

    // every word, still with the engine off
    read_words(1);
    compared = 0;
    changed = 0;
    for (int t = 0; t < TERMS; t++) begin
      for (int part = 0; part < 2; part++) begin
        string kind;
        kind = part == 0 ? "real" : "imaginary";
        if (part == 0 || imag_exists(t / LANES, t % LANES)) begin
          compared++;
        end
        if (word_seen[1][t][part] !== word_seen[0][t][part]) begin
          changed++;
          if (changed == 1) begin
            fail($sformatf("engine off: term %0d %s word changed from %010h to %010h", t, kind,
                           word_seen[0][t][part], word_seen[1][t][part]));
          end
        end
      end
    end
    if (changed > 1) begin
      fail($sformatf("engine off: %0d words changed", changed));
    end

    // The first edge with the engine on loads the group registers from the selects as they stood, so they must
    // still pick the step read before the engine stopped.
    expected = lane_words(1, read_step);
    engine_enable = 1'b1;
    low_read_step = STEP_BITS'(read_step);
    high_read_step = STEP_BITS'(read_step);
    read_present = 1'b1;
    @(negedge clk);
    if ({low_real, low_imag, high_real, high_imag} !== expected) begin
      fail($sformatf("engine off: one-hot selects changed, lanes read %h after the restart, expected %h (step %0d)",
                     {low_real, low_imag, high_real, high_imag}, expected, read_step));
    end
    @(negedge clk);
    read_present = 1'b0;
    $display("LANES=%0d engine off: %0d cycles of writes and reads, %0d words read back, %0d changed", LANES,
             OFF_CYCLES, compared, changed);
  endtask

  // SEQUENCE
  // The low half of step k mod spacing is read in cycle k, its high half one cycle later, and both halves
  // are written back WRITE_DELAY cycles after the low read, as the lanes do. The first round writes the
  // deltas alone. A spacing below STEPS leaves the other steps idle.
  initial begin
    int spacing;
    int last;
    int ahead;
    spacing = STEPS;
    ahead = 0;
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("ahead=%d", ahead));
    void'($value$plusargs("narrow=%d", narrow));
    void'($value$plusargs("keep_engine=%d", keep_engine));
    last = ROUNDS * spacing + WRITE_DELAY;
    for (int s = 0; s < STEPS; s++) begin
      written[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        for (int h = 0; h < 2; h++) begin
          sum_real[s][l][h] = '0;
          sum_imag[s][l][h] = '0;
        end
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int k = 0; k <= last + 2; k++) begin
      @(negedge clk);

      // outputs of the reads presented two cycles ago
      seen_low_real[k] = low_real;
      seen_low_imag[k] = low_imag;
      seen_high_real[k] = high_real;
      seen_high_imag[k] = high_imag;
      if (k >= 2 && expected_low_valid[k - 2]) begin
        checks++;
        for (int l = 0; l < LANES; l++) begin
          if (low_real[20*l +: 20] !== expected_low_real[k - 2][l] || low_imag[20*l +: 20] !== expected_low_imag[k - 2][l]) begin
            fail($sformatf("cycle %0d lane %0d low read %05h %05h, expected %05h %05h", k, l, low_real[20*l +: 20],
                           low_imag[20*l +: 20], expected_low_real[k - 2][l], expected_low_imag[k - 2][l]));
          end
        end
      end
      if (k >= 2 && expected_high_valid[k - 2]) begin
        checks++;
        for (int l = 0; l < LANES; l++) begin
          if (high_real[20*l +: 20] !== expected_high_real[k - 2][l] || high_imag[20*l +: 20] !== expected_high_imag[k - 2][l]) begin
            fail($sformatf("cycle %0d lane %0d high read %05h %05h, expected %05h %05h", k, l, high_real[20*l +: 20],
                           high_imag[20*l +: 20], expected_high_real[k - 2][l], expected_high_imag[k - 2][l]));
          end
        end
      end

      // write back
      write_valid = 1'b0;
      if (k >= WRITE_DELAY && k - WRITE_DELAY < ROUNDS * spacing) begin
        int step;
        bit first;
        step = (k - WRITE_DELAY) % spacing;
        first = k - WRITE_DELAY < spacing;
        write_valid = 1'b1;
        write_step = STEP_BITS'(step);
        for (int l = 0; l < LANES; l++) begin
          logic [19:0] delta [4];
          logic [19:0] base [4];
          for (int h = 0; h < 4; h++) begin
            delta[h] = 20'($urandom);
          end
          base[0] = first ? '0 : seen_low_real[k - 2][20*l +: 20];
          base[1] = first ? '0 : seen_low_imag[k - 2][20*l +: 20];
          base[2] = first ? '0 : seen_high_real[k - 1][20*l +: 20];
          base[3] = first ? '0 : seen_high_imag[k - 1][20*l +: 20];
          write_real[40*l +: 40] = {base[2] + delta[2], base[0] + delta[0]};
          write_imag[40*l +: 40] = {base[3] + delta[3], base[1] + delta[1]};
          if (real_exists(step, l)) begin
            sum_real[step][l][0] += delta[0];
            sum_real[step][l][1] += delta[2];
          end
          if (imag_exists(step, l)) begin
            sum_imag[step][l][0] += delta[1];
            sum_imag[step][l][1] += delta[3];
          end
        end
        written[step] = 1'b1;
      end

      // reads (+ahead=1 moves them a cycle early, for the damage run)
      low_read_step = STEP_BITS'((k + ahead) % spacing);
      high_read_step = STEP_BITS'((k + spacing - 1 + ahead) % spacing);
      low_read_valid = k < last;
      high_read_valid = k >= 1 && k < last;
      expected_low_valid[k] = k < last && written[k % spacing];
      expected_high_valid[k] = k >= 1 && k < last && written[(k + spacing - 1) % spacing];
      for (int l = 0; l < LANES; l++) begin
        expected_low_real[k][l] = sum_real[k % spacing][l][0];
        expected_low_imag[k][l] = sum_imag[k % spacing][l][0];
        expected_high_real[k][l] = sum_real[(k + spacing - 1) % spacing][l][1];
        expected_high_imag[k][l] = sum_imag[(k + spacing - 1) % spacing][l][1];
      end
    end
    write_valid = 1'b0;
    low_read_valid = 1'b0;
    high_read_valid = 1'b0;
    engine_off();

    $display("LANES=%0d spacing %0d: %0d reads checked", LANES, spacing, checks);
    if (checks < 2 * (ROUNDS - 2) * spacing) begin
      fail($sformatf("only %0d reads checked", checks));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
