// Behavioural model of the 256-word OpenRAM macro for gate-level activity runs.
`timescale 1ns / 1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  // The pins are taken at the rising edge, writes land at the falling edge and read data follow it by 3 ns, as
  // in the kit's model. Read data hold between reads, so that an idle macro adds no activity to its loads.
  logic [31:0] memory [0:255];
  logic        csb0_taken;
  logic        web0_taken;
  logic [3:0]  wmask0_taken;
  logic [7:0]  addr0_taken;
  logic [31:0] din0_taken;
  logic        csb1_taken;
  logic [7:0]  addr1_taken;

  // PORT 0
  always @(posedge clk0) begin
    csb0_taken <= csb0;
    web0_taken <= web0;
    wmask0_taken <= wmask0;
    addr0_taken <= addr0;
    din0_taken <= din0;
  end

  always @(negedge clk0) begin
    if (!csb0_taken && !web0_taken) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (wmask0_taken[byte_index]) memory[addr0_taken][byte_index*8 +: 8] <= din0_taken[byte_index*8 +: 8];
      end
    end
    if (!csb0_taken && web0_taken) dout0 <= #3 memory[addr0_taken];
  end

  // PORT 1
  always @(posedge clk1) begin
    csb1_taken <= csb1;
    addr1_taken <= addr1;
  end

  always @(negedge clk1) begin
    if (!csb1_taken) dout1 <= #3 memory[addr1_taken];
  end

endmodule
