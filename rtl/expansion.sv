// Expansion schedule: entry count, coefficient selection and the table write port.
module expansion (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         running,
  input  logic [127:0] order1_taps,
  input  logic [127:0] order3_taps,
  input  logic [31:0]  gain,
  output logic         finish,
  output logic [1:0]   tap,
  output logic [7:0]   step1_entry,
  output logic [7:0]   step2_entry,
  output logic [31:0]  order3,
  output logic [31:0]  order1,
  output logic         table_write,
  output logic [1:0]   table_tap,
  output logic [7:0]   table_address,
  output logic [31:0]  table_data
);

  localparam int ENTRIES = 1024;     // 256 entries of four taps
  localparam int STEP2_DELAY = 3;    // step 1 operands to step 2 operands
  localparam int WRITE_DELAY = 6;    // step 1 operands to the table data register

  // Three counters run together, so the coefficient selects and the table address come straight from flops.
  logic [10:0] count;
  logic [9:0]  step2_index;
  logic [9:0]  write_index;

  assign tap = count[9:8];
  assign step1_entry = count[7:0];
  assign step2_entry = step2_index[7:0];
  assign finish = running && count == 11'(ENTRIES + WRITE_DELAY);

  // COEFFICIENTS
  // The coefficients sit in the basis delay line, coefficient b = 3q + k' in word b.
  assign order3 = order3_taps[32*step2_index[9:8] +: 32];
  assign order1 = order1_taps[32*write_index[9:8] +: 32];

  // COUNT
  always_ff @(posedge clk) begin
    if (start) begin
      count <= '0;
      step2_index <= -10'(STEP2_DELAY);
      write_index <= -10'(WRITE_DELAY);
    end else if (running) begin
      count <= count + 11'd1;
      step2_index <= step2_index + 10'd1;
      write_index <= write_index + 10'd1;
    end
  end

  // TABLE WRITE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= running && count >= 11'(WRITE_DELAY) && count < 11'(ENTRIES + WRITE_DELAY);
    end
  end

  always_ff @(posedge clk) begin
    table_tap <= write_index[9:8];
    table_address <= write_index[7:0];
    table_data <= gain;
  end

endmodule
