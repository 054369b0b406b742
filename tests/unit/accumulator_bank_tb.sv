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
  bit                    narrow = 1'b0;
  logic [STEP_BITS-1:0]  low_read_step = '0;
  logic [STEP_BITS-1:0]  high_read_step = '0;
  logic [20*LANES-1:0]   low_real;
  logic [20*LANES-1:0]   low_imag;
  logic [20*LANES-1:0]   high_real;
  logic [20*LANES-1:0]   high_imag;
  logic [31:0]           term_data;

  accumulator_bank #(
    .LANES     (LANES),
    .STEP_BITS (STEP_BITS)
  ) dut (
    .clk             (clk),
    .engine_enable   (1'b1),
    .term_clk        (1'b0),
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
    .terms_written   (1'b0),
    .term_address    ('0),
    .term_data       (term_data)
  );

  // READ GATE
  // As in the engine, the gate is open while a read is presented and in the cycle after a high read, when its
  // group register loads. +narrow=1 leaves that last cycle out, for the damage run.
  always_ff @(posedge clk) begin
    join_valid <= high_read_valid;
  end

  assign read_enable = low_read_valid || high_read_valid || (join_valid && !narrow);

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
