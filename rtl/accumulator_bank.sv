// Accumulator bank of 168 clock-gated 40-bit words with lane read ports and the term read port.
module accumulator_bank #(
  parameter int LANES = 2,
  parameter int STEP_BITS = 6
) (
  input  logic                   clk,
  input  logic                   term_clk,
  input  logic                   scan_en,

  // lane write and read-ahead
  input  logic                   write_valid,
  input  logic [STEP_BITS-1:0]   write_step,
  input  logic [40*LANES-1:0]    write_real,
  input  logic [40*LANES-1:0]    write_imag,
  input  logic [STEP_BITS-1:0]   low_step,
  input  logic [STEP_BITS-1:0]   high_step,
  output logic [20*LANES-1:0]    low_real,
  output logic [20*LANES-1:0]    low_imag,
  output logic [20*LANES-1:0]    high_real,
  output logic [20*LANES-1:0]    high_imag,

  // term read port
  input  logic                   terms_written,
  input  logic [8:0]             term_address,
  output logic [31:0]            term_data
);

  localparam int TERMS = 90;
  localparam int BASIS = 12;
  localparam int STEPS = (TERMS + LANES - 1) / LANES;
  localparam int BLOCKS = 3;

  function automatic bit diagonal(input int term);
    int row_start;
    bit result;
    row_start = 0;
    result = 1'b0;
    for (int row = 0; row < BASIS; row++) begin
      if (term == row_start) begin
        result = 1'b1;
      end
      row_start += BASIS - row;
    end
    return result;
  endfunction

  // WORDS
  logic [39:0]      real_word [TERMS];
  logic [39:0]      imag_word [TERMS];
  logic [STEPS-1:0] write_select;

  always_comb begin
    for (int s = 0; s < STEPS; s++) begin
      write_select[s] = write_valid && write_step == STEP_BITS'(s);
    end
  end

  for (genvar t = 0; t < TERMS; t++) begin : term
    logic        real_clk;
    logic [39:0] real_value;

    clock_gate real_gate (
      .clk         (clk),
      .enable      (write_select[t / LANES]),
      .test_enable (scan_en),
      .gclk        (real_clk)
    );

    always_ff @(posedge real_clk) begin
      real_value <= write_real[40*(t % LANES) +: 40];
    end

    assign real_word[t] = real_value;

    // Diagonal terms are real, so their imaginary words do not exist and read as 0.
    if (diagonal(t)) begin : real_only
      assign imag_word[t] = '0;
    end else begin : complex
      logic        imag_clk;
      logic [39:0] imag_value;

      clock_gate imag_gate (
        .clk         (clk),
        .enable      (write_select[t / LANES]),
        .test_enable (scan_en),
        .gclk        (imag_clk)
      );

      always_ff @(posedge imag_clk) begin
        imag_value <= write_imag[40*(t % LANES) +: 40];
      end

      assign imag_word[t] = imag_value;
    end
  end

  // LANE READ
  logic [STEPS-1:0] low_select;
  logic [STEPS-1:0] high_select;

  always_comb begin
    for (int s = 0; s < STEPS; s++) begin
      low_select[s] = low_step == STEP_BITS'(s);
      high_select[s] = high_step == STEP_BITS'(s);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    always_comb begin
      low_real[20*l +: 20] = '0;
      low_imag[20*l +: 20] = '0;
      high_real[20*l +: 20] = '0;
      high_imag[20*l +: 20] = '0;
      for (int s = 0; s * LANES + l < TERMS; s++) begin
        low_real[20*l +: 20] |= real_word[s*LANES + l][19:0] & {20{low_select[s]}};
        low_imag[20*l +: 20] |= imag_word[s*LANES + l][19:0] & {20{low_select[s]}};
        high_real[20*l +: 20] |= real_word[s*LANES + l][39:20] & {20{high_select[s]}};
        high_imag[20*l +: 20] |= imag_word[s*LANES + l][39:20] & {20{high_select[s]}};
      end
    end
  end

  // TERM READ
  // The first stage picks one 32-bit part in each block of 32 terms, the second picks the block.
  logic [63:0] term_select;
  logic [39:0] selected [BLOCKS];
  logic [31:0] candidate [BLOCKS];
  logic [1:0]  block;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      term_select[k] = {term_address[1], term_address[6:2]} == 6'(k);
    end
    for (int b = 0; b < BLOCKS; b++) begin
      selected[b] = '0;
      for (int k = 0; k < 32 && 32 * b + k < TERMS; k++) begin
        selected[b] |= real_word[32*b + k] & {40{term_select[k]}};
        selected[b] |= imag_word[32*b + k] & {40{term_select[32 + k]}};
      end
    end
  end

  always_ff @(posedge term_clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      candidate[b] <= term_address[0] ? {{24{selected[b][39]}}, selected[b][39:32]} : selected[b][31:0];
    end
    block <= term_address[8:7];
  end

  // The words hold no reset, so the port reads 0 until a correlation has written them all.
  always_ff @(posedge term_clk) begin
    case (block)
      2'd0: term_data <= candidate[0] & {32{terms_written}};
      2'd1: term_data <= candidate[1] & {32{terms_written}};
      2'd2: term_data <= candidate[2] & {32{terms_written}};
      default: term_data <= '0;
    endcase
  end

endmodule
