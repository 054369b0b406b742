// Four-state run of the gate netlist from a reset of minimum length, checking that no output is unknown after it.
`timescale 1ns / 1ps
module xcheck_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real CONV_PERIOD = 62.5;
  localparam real FIRST_EDGE = 3.125;
  localparam real RESET_LENGTH = 500.0;  // the specification's minimum, 8 clk_conv cycles
  localparam integer SIGNALS = 8;
  localparam integer CONTROLS = 5;

  reg         clk_core = 1'b0;
  reg         clk_conv = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_conv_n = 1'b0;
  wire        enc_ready;
  wire        sts_valid;
  wire [31:0] sts_data;
  wire        sts_last;
  wire [11:0] dac_i;
  wire [11:0] dac_q;
  wire        dac_valid;
  wire [8:0]  scan_out;

  moire_tx dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_conv   (clk_conv),
    .rst_conv_n (rst_conv_n),
    .enc_valid  (1'b0),
    .enc_ready  (enc_ready),
    .enc_data   (32'd0),
    .enc_last   (1'b0),
    .sts_valid  (sts_valid),
    .sts_ready  (1'b1),
    .sts_data   (sts_data),
    .sts_last   (sts_last),
    .dac_i      (dac_i),
    .dac_q      (dac_q),
    .dac_valid  (dac_valid),
    .obs_i      (12'd0),
    .obs_q      (12'd0),
    .obs_valid  (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // Both clocks rise together every fifth core edge, and the reset release falls between core edges.
  initial begin
    #(FIRST_EDGE);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(FIRST_EDGE);
    forever begin
      clk_conv = 1'b1;
      #(CONV_PERIOD / 2) clk_conv = 1'b0;
      #(CONV_PERIOD / 2);
    end
  end

  // CHECKS
  // Outputs are taken at both core edges, before the flops that the rising edge clocks have changed.
  reg [8*10-1:0] names [0:SIGNALS-1];
  integer samples [0:SIGNALS-1];
  integer unknowns [0:SIGNALS-1];
  real first_time [0:SIGNALS-1];
  reg [8*32-1:0] first_value [0:SIGNALS-1];
  reg checking = 1'b0;
  integer cycles;
  integer index;
  integer control_errors;
  integer data_errors;

  function [8*32-1:0] text;
    input [31:0] value;
    input integer width;
    integer bit_index;
    begin
      text = "";
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        case (value[bit_index])
          1'b0: text[8*bit_index +: 8] = "0";
          1'b1: text[8*bit_index +: 8] = "1";
          1'bz: text[8*bit_index +: 8] = "z";
          default: text[8*bit_index +: 8] = "x";
        endcase
      end
    end
  endfunction

  task take;
    input integer signal;
    input [31:0] value;
    input integer width;
    reg [31:0] mask;
    begin
      mask = (width == 32) ? 32'hffffffff : ((32'd1 << width) - 1);
      samples[signal] = samples[signal] + 1;
      if (^(value & mask) === 1'bx) begin
        if (unknowns[signal] == 0) begin
          first_time[signal] = $realtime;
          first_value[signal] = text(value, width);
        end
        unknowns[signal] = unknowns[signal] + 1;
      end
    end
  endtask

  task take_all;
    begin
      take(0, enc_ready, 1);
      take(1, sts_valid, 1);
      take(2, sts_last, 1);
      take(3, dac_valid, 1);
      take(4, scan_out, 9);
      take(5, sts_data, 32);
      take(6, dac_i, 12);
      take(7, dac_q, 12);
    end
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      take_all;
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      take_all;
    end
  end

  // RUN
  initial begin
    names[0] = "enc_ready";
    names[1] = "sts_valid";
    names[2] = "sts_last";
    names[3] = "dac_valid";
    names[4] = "scan_out";
    names[5] = "sts_data";
    names[6] = "dac_i";
    names[7] = "dac_q";
    for (index = 0; index < SIGNALS; index = index + 1) begin
      samples[index] = 0;
      unknowns[index] = 0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end

    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_conv_n = 1'b1;
    @(posedge clk_core);
    checking = 1'b1;
    take_all;
    $display("resets released at %0.3f ns, checked from the core edge at %0.3f ns for %0d core cycles",
             RESET_LENGTH, $realtime, cycles);
    repeat (cycles) @(posedge clk_core);
    checking = 1'b0;

    control_errors = 0;
    data_errors = 0;
    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (unknowns[index] == 0) begin
        $display("%s %0s: %0d samples, all known", index < CONTROLS ? "control" : "data   ", names[index],
                 samples[index]);
      end else begin
        $display("%s %0s: %0d of %0d samples unknown, first at %0.3f ns (%0s)",
                 index < CONTROLS ? "control" : "data   ", names[index], unknowns[index], samples[index],
                 first_time[index], first_value[index]);
        if (index < CONTROLS) begin
          control_errors = control_errors + 1;
        end else begin
          data_errors = data_errors + 1;
        end
      end
    end
    $display("XCHECK CONTROL %s: %0d of %0d control outputs unknown after reset", control_errors == 0 ? "PASS" : "FAIL",
             control_errors, CONTROLS);
    $display("XCHECK DATA %s: %0d of %0d data outputs unknown after reset", data_errors == 0 ? "PASS" : "FAIL",
             data_errors, SIGNALS - CONTROLS);
    $finish;
  end

endmodule
