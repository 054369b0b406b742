// Switching activity of the design under test over one window of a bench run, bound into the bench.
`timescale 1ns / 1ps
module power_window;

  string file;
  real   from_ns;
  real   after_feedback_ns;
  real   length_ns;
  bit    open;
  int    converter_edges;
  int    samples;

  initial begin : trace
    // Without +power_vcd the bench runs as it stands.
    if (!$value$plusargs("power_vcd=%s", file)) disable trace;
    if (!$value$plusargs("power_ns=%f", length_ns)) begin
      $display("ERROR [power window] +power_ns is required with +power_vcd");
      $finish;
    end

    // A window starts at a fixed time, or after the last captured feedback sample, when correlation starts.
    if ($value$plusargs("power_from_ns=%f", from_ns)) begin
      #(from_ns);
    end else if ($value$plusargs("power_after_feedback_ns=%f", after_feedback_ns)) begin
      wait (moire_tx_tb.fb_last_time > 0.0);
      $display("POWER FEEDBACK END %0.1f", moire_tx_tb.fb_last_time);
      #(after_feedback_ns);
    end else begin
      $display("ERROR [power window] +power_from_ns or +power_after_feedback_ns is required");
      $finish;
    end

    $display("POWER WINDOW START %0.1f", $realtime);
    $dumpfile(file);
    $dumpvars(0, moire_tx_tb.dut);
    open = 1'b1;
    #(length_ns);
    $display("POWER WINDOW END %0.1f", $realtime);
    $display("POWER DAC SAMPLES %0d OF %0d", samples, converter_edges);
    $dumpflush;
    $finish;
  end

  // PPDU IN THE WINDOW
  always @(posedge moire_tx_tb.clk_conv) begin
    if (open) begin
      converter_edges++;
      if (moire_tx_tb.dac_valid) samples++;
    end
  end

endmodule

bind moire_tx_tb power_window u_power_window();
