// Unit test of the SRAM, clock-gate, synchronizer and reset-synchronizer wrappers.
`timescale 1ns/1ps
module wrappers_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #6.25 clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $realtime, message);
      errors++;
    end
  endtask

  // RESET SYNCHRONIZER
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  // SYNCHRONIZERS
  logic       sync_rst_n = 1'b0;
  logic [4:0] sync_d = 5'h0A;
  logic [4:0] sync_q;
  logic       flag_q;

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (5'h15)
  ) u_sync_wide (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  sync_2ff u_sync_flag (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (1'b1),
    .q     (flag_q)
  );

  // CLOCK GATE
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  // SRAMS
  logic        csb_small = 1'b1;
  logic        web_small = 1'b1;
  logic [7:0]  addr_small = '0;
  logic [31:0] din_small = '0;
  logic [31:0] dout_small;
  logic        csb_large = 1'b1;
  logic        web_large = 1'b1;
  logic [8:0]  addr_large = '0;
  logic [31:0] din_large = '0;
  logic [31:0] dout_large;

  sram_256x32 u_sram_small (
    .clk  (clk),
    .csb  (csb_small),
    .web  (web_small),
    .addr (addr_small),
    .din  (din_small),
    .dout (dout_small)
  );

  sram_512x32 u_sram_large (
    .clk  (clk),
    .csb  (csb_large),
    .web  (web_large),
    .addr (addr_large),
    .din  (din_large),
    .dout (dout_large)
  );

  function automatic logic [31:0] pattern(input int address, input int salt);
    return 32'(address * 32'h9E37_79B9 + salt);
  endfunction

  initial begin
    // reset synchronizer: asynchronous assertion, release after two edges, bypass in test mode
    repeat (3) @(negedge clk);
    check(!rst_n_out, "reset_sync released while its input is low");
    rst_n_in = 1'b1;
    @(negedge clk);
    check(!rst_n_out, "reset_sync released after one edge");
    @(negedge clk);
    check(rst_n_out, "reset_sync not released after two edges");
    #2 rst_n_in = 1'b0;
    #0.1 check(!rst_n_out, "reset_sync assertion waited for a clock");
    @(negedge clk);
    test_mode = 1'b1;
    #0.1 check(!rst_n_out, "test mode does not pass a low reset");
    rst_n_in = 1'b1;
    #0.1 check(rst_n_out, "test mode does not pass the reset input");
    test_mode = 1'b0;

    // synchronizers: reset value, then two edges of latency
    #0.1 check(sync_q == 5'h15 && !flag_q, "sync_2ff reset value");
    @(negedge clk);
    sync_rst_n = 1'b1;
    @(negedge clk);
    check(sync_q == 5'h15 && !flag_q, "sync_2ff passed its input after one edge");
    @(negedge clk);
    check(sync_q == 5'h0A && flag_q, "sync_2ff did not pass its input after two edges");

    // clock gate: edges only while enabled or in test
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "clock gate passed edges while disabled");
    gate_enable = 1'b1;
    repeat (3) @(negedge clk);
    gate_enable = 1'b0;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, $sformatf("clock gate passed %0d edges for three enabled cycles", gated_edges));
    gate_test = 1'b1;
    repeat (2) @(negedge clk);
    gate_test = 1'b0;
    @(negedge clk);
    check(gated_edges == 5, "clock gate test enable");

    // SRAMs: write every word, then read each back one cycle after its address
    for (int address = 0; address < 512; address++) begin
      csb_large  = 1'b0;
      web_large  = 1'b0;
      addr_large = 9'(address);
      din_large  = pattern(address, 7);
      csb_small  = address >= 256;
      web_small  = 1'b0;
      addr_small = 8'(address);
      din_small  = pattern(address, 3);
      @(negedge clk);
    end
    csb_small = 1'b1;
    csb_large = 1'b1;
    web_small = 1'b1;
    web_large = 1'b1;
    @(negedge clk);
    for (int address = 0; address < 512; address++) begin
      csb_large  = 1'b0;
      addr_large = 9'(address);
      csb_small  = address >= 256;
      addr_small = 8'(address);
      @(posedge clk);
      @(posedge clk);
      check(dout_large == pattern(address, 7), $sformatf("sram_512x32 word %0d", address));
      if (address < 256) begin
        check(dout_small == pattern(address, 3), $sformatf("sram_256x32 word %0d", address));
      end
      @(negedge clk);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
