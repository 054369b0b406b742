// Unit test of the predistorter against the reference model's output, cycle by cycle.
`timescale 1ns/1ps
module dpd_tb;

  localparam int DPD_LATENCY = 13;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_OUTPUTS = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        abort = 1'b0;
  logic        shaped_valid = 1'b0;
  logic [31:0] shaped_data = '0;
  logic        shaped_first = 1'b0;
  logic        shaped_last = 1'b0;
  logic        dpd_enable = 1'b0;
  logic [4:0]  dpd_shift = 5'd22;
  logic        tables_valid = 1'b0;
  logic        table_write = 1'b0;
  logic [1:0]  table_tap = '0;
  logic [7:0]  table_address = '0;
  logic [31:0] table_data = '0;
  logic        pd_valid;
  logic [31:0] pd_data;
  logic        pd_first;
  logic        pd_last;

  always #6.25 clk = ~clk;

  dpd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .abort         (abort),
    .shaped_valid  (shaped_valid),
    .shaped_data   (shaped_data),
    .shaped_first  (shaped_first),
    .shaped_last   (shaped_last),
    .dpd_enable    (dpd_enable),
    .dpd_shift     (dpd_shift),
    .tables_valid  (tables_valid),
    .table_write   (table_write),
    .table_tap     (table_tap),
    .table_address (table_address),
    .table_data    (table_data),
    .pd_valid      (pd_valid),
    .pd_data       (pd_data),
    .pd_first      (pd_first),
    .pd_last       (pd_last)
  );

  logic [63:0] events [MAX_EVENTS];
  logic [71:0] expected [MAX_OUTPUTS];
  int          cycle = 0;
  int          outputs = 0;
  int          errors = 0;
  int          expected_count = 0;
  bit          running = 1'b0;

  always @(posedge clk) begin
    if (running) begin
      cycle <= cycle + 1;
    end
  end

  // The tables are clocked only for writes and for samples that use them.
  logic [31:0] table_edges_expected [1];
  int          table_edges = 0;

  always @(posedge dut.table_clk) begin
    if (running) begin
      table_edges++;
    end
  end

  // OUTPUT CHECK
  always @(negedge clk) begin
    if (running && pd_valid) begin
      if (outputs >= expected_count) begin
        $display("ERROR cycle %0d: unexpected output %08x", cycle, pd_data);
        errors++;
      end else if (expected[outputs][63:34] != 30'(cycle)
                   || expected[outputs][33:0] != {pd_first, pd_last, pd_data}) begin
        $display("ERROR cycle %0d: output %0d is %b%b %08x, expected %b%b %08x at cycle %0d", cycle, outputs,
                 pd_first, pd_last, pd_data, expected[outputs][33], expected[outputs][32],
                 expected[outputs][31:0], expected[outputs][63:34]);
        errors++;
      end
      outputs++;
    end
  end

  // STIMULUS
  task automatic idle();
    shaped_valid = 1'b0;
    table_write  = 1'b0;
    abort        = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    string directory;
    int    index;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors directory");
    end
    for (int i = 0; i < MAX_OUTPUTS; i++) begin
      expected[i] = '1;
    end
    $readmemh({directory, "/dpd_events.hex"}, events);
    $readmemh({directory, "/dpd_expected.hex"}, expected);
    $readmemh({directory, "/dpd_counts.hex"}, table_edges_expected);
    while (expected_count < MAX_OUTPUTS && expected[expected_count] != '1) begin
      expected_count++;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    running = 1'b1;

    index = 0;
    while (events[index][63:60] != 4'd0) begin
      logic [63:0] event_word;
      event_word = events[index];
      repeat (int'(event_word[59:48])) idle();
      case (event_word[63:60])
        4'd1: begin
          shaped_valid = 1'b1;
          shaped_first = event_word[33];
          shaped_last  = event_word[32];
          shaped_data  = event_word[31:0];
          abort        = event_word[34];
          table_write  = 1'b0;
          @(negedge clk);
        end
        4'd2: begin
          table_write   = 1'b1;
          table_tap     = event_word[41:40];
          table_address = event_word[39:32];
          table_data    = event_word[31:0];
          shaped_valid  = 1'b0;
          abort         = 1'b0;
          @(negedge clk);
        end
        4'd3: begin
          dpd_enable   = event_word[6];
          tables_valid = event_word[5];
          dpd_shift    = event_word[4:0];
        end
        default: begin
          abort        = 1'b1;
          shaped_valid = 1'b0;
          table_write  = 1'b0;
          @(negedge clk);
        end
      endcase
      index++;
    end
    repeat (DPD_LATENCY + 10) idle();

    if (outputs != expected_count) begin
      $display("ERROR %0d outputs, expected %0d", outputs, expected_count);
      errors++;
    end
    if (table_edges != int'(table_edges_expected[0])) begin
      $display("ERROR %0d table clock edges, expected %0d", table_edges, table_edges_expected[0]);
      errors++;
    end
    $display("%0d events, %0d outputs and %0d table clock edges checked", index, outputs, table_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
