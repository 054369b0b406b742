// Complex correlation lane with four split multipliers, rounding and a two-stage 40-bit accumulate.
module correlation_lane #(
  parameter int LANES = 2,
  parameter int LANE = 0,
  parameter int STEP_BITS = 6
) (
  input  logic                 clk,
  input  logic [STEP_BITS-1:0] step,
  input  logic [383:0]         phi,
  input  logic [31:0]          output_sample,
  input  logic                 first_low,
  input  logic                 first_high,
  input  logic [19:0]          read_low_real,
  input  logic [19:0]          read_low_imag,
  input  logic [19:0]          read_high_real,
  input  logic [19:0]          read_high_imag,
  output logic [39:0]          write_real,
  output logic [39:0]          write_imag,

  // Expansion inputs, used by lane 0 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 expanding,
  input  logic [1:0]           expansion_tap,
  input  logic [7:0]           step1_entry,
  input  logic [7:0]           step2_entry,
  input  logic [31:0]          order3,
  input  logic [31:0]          order1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          gain
);

  localparam int TERMS = 90;
  localparam int GRAM_TERMS = 78;
  localparam int BASIS = 12;

  // One-hot operand selects {j, i} of a term, j = 12 for the captured sample
  function automatic logic [24:0] term_operands(input int term);
    int row_start;
    logic [11:0] left;
    logic [12:0] right;
    left = '0;
    right = '0;
    row_start = 0;
    for (int row = 0; row < BASIS; row++) begin
      if (term >= row_start && term < row_start + BASIS - row) begin
        left[row] = 1'b1;
        right[row + term - row_start] = 1'b1;
      end
      row_start += BASIS - row;
    end
    if (term >= GRAM_TERMS && term < TERMS) begin
      left[term - GRAM_TERMS] = 1'b1;
      right[BASIS] = 1'b1;
    end
    return {right, left};
  endfunction

  // A 16x16 product as four 8x8 partial products, each operand split into a signed high and an unsigned low byte
  typedef struct packed {
    logic signed [16:0] high_high;
    logic signed [16:0] high_low;
    logic signed [16:0] low_high;
    logic signed [16:0] low_low;
  } partial_products_t;

  function automatic partial_products_t split_product(input logic signed [15:0] x, input logic signed [15:0] y);
    partial_products_t p;
    p.high_high = $signed(x[15:8]) * $signed(y[15:8]);
    p.high_low  = $signed(x[15:8]) * $signed({1'b0, y[7:0]});
    p.low_high  = $signed({1'b0, x[7:0]}) * $signed(y[15:8]);
    p.low_low   = $signed({1'b0, x[7:0]}) * $signed({1'b0, y[7:0]});
    return p;
  endfunction

  // The high-high and low-low products occupy separate bits, since the low-low one is never negative.
  function automatic logic signed [31:0] join_product(input partial_products_t p);
    return {p.high_high[15:0], p.low_low[15:0]} + (32'(p.high_low) <<< 8) + (32'(p.low_high) <<< 8);
  endfunction

  // sat16((a + product + 2^14) >>> 15) with the coefficient a taken at 2^15
  function automatic logic [15:0] polynomial_step(input logic signed [31:0] product, input logic [15:0] coefficient);
    logic signed [18:0] scaled;
    scaled = 19'((33'(product) + (33'($signed(coefficient)) <<< 15) + 33'sd16384) >>> 15);
    if (scaled > 19'sd32767) begin
      return 16'h7FFF;
    end else if (scaled < -19'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // TERM SCHEDULE
  logic [11:0] select_a;
  logic [12:0] select_b;

  always_ff @(posedge clk) begin
    {select_b, select_a} <= term_operands(int'(step) * LANES + LANE);
  end

  // OPERAND SELECT
  logic [12:0] index_b;
  logic [31:0] word_a;
  logic [31:0] word_b;

  always_comb begin
    word_a = '0;
    word_b = output_sample & {32{index_b[BASIS]}};
    for (int b = 0; b < BASIS; b++) begin
      word_a |= phi[32*b +: 32] & {32{select_a[b]}};
      word_b |= phi[32*b +: 32] & {32{index_b[b]}};
    end
  end

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [15:0] c_real;   // second operand of the a_imag products
  logic signed [15:0] c_imag;

  always_ff @(posedge clk) begin
    b_real <= word_b[31:16];
    b_imag <= word_b[15:0];
  end

  // PRODUCTS
  // Each 16x16 product is formed as four registered 8x8 partial products, which are joined and registered
  // in the next stage. The multiplier maps a product at the width of its wider operand, so a 16x8 half
  // would still take a full 16x16 tree.
  partial_products_t rr;
  partial_products_t ri;
  partial_products_t ii;
  partial_products_t ir;

  always_ff @(posedge clk) begin
    rr <= split_product(a_real, b_real);
    ri <= split_product(a_real, b_imag);
    ii <= split_product(a_imag, c_imag);
    ir <= split_product(a_imag, c_real);
  end

  // JOINED PRODUCTS
  logic signed [31:0] rr_product;
  logic signed [31:0] ri_product;
  logic signed [31:0] ii_product;
  logic signed [31:0] ir_product;

  always_ff @(posedge clk) begin
    rr_product <= join_product(rr);
    ri_product <= join_product(ri);
    ii_product <= join_product(ii);
    ir_product <= join_product(ir);
  end

  // EXPANSION OPERANDS
  // Step 1 runs r(e) times a5 on the rr and ri products, step 2 runs r(e) times s on the ii and ir products.
  if (LANE == 0) begin : expansion_unit
    logic [15:0] slope_real;
    logic [15:0] slope_imag;

    assign index_b = expanding ? 13'(1 << (3 * expansion_tap + 2)) : select_b;
    assign slope_real = polynomial_step(rr_product, order3[31:16]);
    assign slope_imag = polynomial_step(ri_product, order3[15:0]);
    assign gain = {polynomial_step(ir_product, order1[31:16]), polynomial_step(ii_product, order1[15:0])};

    always_ff @(posedge clk) begin
      if (expanding) begin
        a_real <= {1'b0, step1_entry, 7'b1000000};
        a_imag <= {1'b0, step2_entry, 7'b1000000};
        c_real <= slope_real;
        c_imag <= slope_imag;
      end else begin
        a_real <= word_a[31:16];
        a_imag <= word_a[15:0];
        c_real <= word_b[31:16];
        c_imag <= word_b[15:0];
      end
    end
  end else begin : correlation_only
    assign index_b = select_b;
    assign gain = '0;
    assign c_real = b_real;
    assign c_imag = b_imag;

    always_ff @(posedge clk) begin
      a_real <= word_a[31:16];
      a_imag <= word_a[15:0];
    end
  end

  // CONJUGATE PRODUCT SUM
  logic signed [31:0] real_half;
  logic signed [30:0] imag_half;
  logic [30:0]        real_value;
  logic [30:0]        imag_value;

  assign real_half = 32'((33'(rr_product) + 33'(ii_product) + 33'sd1) >>> 1);
  assign imag_half = 31'((33'(ri_product) - 33'(ir_product) + 33'sd1) >>> 1);

  // The rounded real sum reaches 2^30 only when all four operands are -32768, and the imaginary sum
  // never leaves 31 bits, so only the upper bound of the real part is saturated.
  always_ff @(posedge clk) begin
    real_value <= (real_half[31:30] == 2'b01) ? 31'h3FFF_FFFF : real_half[30:0];
    imag_value <= imag_half;
  end

  // LOW HALF
  logic [19:0] real_low_read;
  logic [19:0] imag_low_read;
  logic [19:0] real_low;
  logic [19:0] imag_low;
  logic        real_carry;
  logic        imag_carry;
  logic [10:0] real_high_value;
  logic [10:0] imag_high_value;
  logic [19:0] real_high_read;
  logic [19:0] imag_high_read;

  always_ff @(posedge clk) begin
    real_low_read <= first_low ? '0 : read_low_real;
    imag_low_read <= first_low ? '0 : read_low_imag;
  end

  always_ff @(posedge clk) begin
    {real_carry, real_low} <= {1'b0, real_low_read} + {1'b0, real_value[19:0]};
    {imag_carry, imag_low} <= {1'b0, imag_low_read} + {1'b0, imag_value[19:0]};
    real_high_value <= real_value[30:20];
    imag_high_value <= imag_value[30:20];
    real_high_read <= first_high ? '0 : read_high_real;
    imag_high_read <= first_high ? '0 : read_high_imag;
  end

  // HIGH HALF
  assign write_real = {real_high_read + {{9{real_high_value[10]}}, real_high_value} + {19'd0, real_carry}, real_low};
  assign write_imag = {imag_high_read + {{9{imag_high_value[10]}}, imag_high_value} + {19'd0, imag_carry}, imag_low};

endmodule
