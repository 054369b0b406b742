// Shifts a pattern through every scan chain of the gate netlist and compares each scan_out with it.
`timescale 1ns / 1ps
module scan_flush_tb;

  localparam integer CHAINS = 9;
  localparam integer MARGIN = 80;
  localparam integer MAX_CYCLES = 65536;
  localparam real PERIOD = 40.0;

  reg        clk_core = 1'b0;
  reg        clk_conv = 1'b0;
  reg  [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  wire        enc_ready;
  wire        sts_valid;
  wire [31:0] sts_data;
  wire        sts_last;
  wire [11:0] dac_i;
  wire [11:0] dac_q;
  wire        dac_valid;

  moire_tx dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_conv   (clk_conv),
    .rst_conv_n (1'b1),
    .enc_valid  (1'b0),
    .enc_ready  (enc_ready),
    .enc_data   (32'd0),
    .enc_last   (1'b0),
    .sts_valid  (sts_valid),
    .sts_ready  (1'b0),
    .sts_data   (sts_data),
    .sts_last   (sts_last),
    .dac_i      (dac_i),
    .dac_q      (dac_q),
    .dac_valid  (dac_valid),
    .obs_i      (12'd0),
    .obs_q      (12'd0),
    .obs_valid  (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN
  // 0011 repeated finds the length modulo four, and the lone 1 in a run of zeros fixes it.
  function pattern;
    input integer index;
    begin
      if (index >= 32 && index < 48) begin
        pattern = (index == 39);
      end else begin
        pattern = (index % 4) >= 2;
      end
    end
  endfunction

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  reg [CHAINS-1:0] seen [0:MAX_CYCLES];
  integer given_length;
  integer given_invert;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer errors;
  integer wrong;
  integer first_wrong;
  integer delay;
  integer fitting;
  reg     expected;
  reg     fits;

  // CHAIN LENGTHS
  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN FLUSH FAIL: no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // SHIFT
    // Inputs change and outputs are taken at the falling edge. After n rising edges, scan_out[i] holds the bit
    // that went in length[i] edges earlier.
    scan_in = {CHAINS{pattern(0)}};
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      #(PERIOD / 2) clk_core = 1'b1;
      clk_conv = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
      clk_conv = 1'b0;
      seen[cycle] = scan_out;
      scan_in = {CHAINS{pattern(cycle)}};
    end

    // COMPARE
    errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      wrong = 0;
      first_wrong = -1;
      for (cycle = length[chain]; cycle <= cycles; cycle = cycle + 1) begin
        expected = pattern(cycle - length[chain]) ^ invert[chain][0];
        if (seen[cycle][chain] !== expected) begin
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
          wrong = wrong + 1;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0d bits compared, PASS", chain, length[chain], cycles - length[chain] + 1);
      end else begin
        errors = errors + 1;
        fitting = -1;
        for (delay = 1; delay <= cycles - MARGIN / 2 && fitting < 0; delay = delay + 1) begin
          fits = 1'b1;
          for (cycle = delay; cycle <= cycles; cycle = cycle + 1) begin
            if (seen[cycle][chain] !== (pattern(cycle - delay) ^ invert[chain][0])) begin
              fits = 1'b0;
            end
          end
          if (fits) begin
            fitting = delay;
          end
        end
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d (expected %b, seen %b)",
                 chain, length[chain], wrong, cycles - length[chain] + 1, first_wrong,
                 pattern(first_wrong - length[chain]) ^ invert[chain][0], seen[first_wrong][chain]);
        if (fitting < 0) begin
          $display("chain %0d: no delay fits the output", chain);
        end else begin
          $display("chain %0d: the output fits a delay of %0d edges", chain, fitting);
        end
      end
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS: %0d chains flushed in %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains wrong", errors, CHAINS);
    end
    $finish;
  end

endmodule
