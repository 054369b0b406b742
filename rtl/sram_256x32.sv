// Single-port 256x32 SRAM on port 0 of the sky130 1 KB macro.
module sram_256x32 (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  // Port 1 stays deselected and shares the port-0 clock so that no macro pin floats.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout1  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
