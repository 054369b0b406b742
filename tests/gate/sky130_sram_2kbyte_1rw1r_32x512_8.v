// Behavioural stand-in for the OpenRAM macro in gate-level Icarus runs.
`timescale 1ns / 1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  // The kit model's timing: pins taken at the rising edge, output unknown 1 ns later, writes and read data at
  // the falling edge, data 3 ns after it. Contents start unknown, and an uncertain access gives unknowns.
  reg [31:0] memory [0:511];
  reg        csb0_taken;
  reg        web0_taken;
  reg [3:0]  wmask0_taken;
  reg [8:0]  addr0_taken;
  reg [31:0] din0_taken;
  reg        csb1_taken;
  reg [8:0]  addr1_taken;
  integer    byte_index;

  // PORT 0
  always @(posedge clk0) begin
    csb0_taken <= csb0;
    web0_taken <= web0;
    wmask0_taken <= wmask0;
    addr0_taken <= addr0;
    din0_taken <= din0;
    dout0 <= #1 32'bx;
  end

  always @(negedge clk0) begin
    if (csb0_taken !== 1'b1 && web0_taken !== 1'b1) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        // A byte whose write is not certain becomes unknown.
        if (csb0_taken === 1'b0 && web0_taken === 1'b0 && wmask0_taken[byte_index] === 1'b1) begin
          memory[addr0_taken][byte_index*8 +: 8] = din0_taken[byte_index*8 +: 8];
        end else if (wmask0_taken[byte_index] !== 1'b0) begin
          memory[addr0_taken][byte_index*8 +: 8] = 8'bx;
        end
      end
    end
    if (csb0_taken === 1'b0 && web0_taken === 1'b1) begin
      dout0 <= #3 memory[addr0_taken];
    end
  end

  // PORT 1
  always @(posedge clk1) begin
    csb1_taken <= csb1;
    addr1_taken <= addr1;
    dout1 <= #1 32'bx;
  end

  always @(negedge clk1) begin
    if (csb1_taken === 1'b0) begin
      dout1 <= #3 memory[addr1_taken];
    end
  end

endmodule
