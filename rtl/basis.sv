// Basis generator for orders one, three and five of each feedback sample, with its delay line over four taps.
module basis #(
  parameter int STEP_BITS = 6
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 engine_enable,
  input  logic                 scan_en,
  input  logic [STEP_BITS-1:0] step,
  input  logic [31:0]          feedback,
  input  logic [4:0]           basis_shift,
  input  logic                 shift,
  input  logic                 load,
  input  logic [383:0]         coef,
  output logic [383:0]         phi
);

  // One multiplier serves the six products of a sample in a fixed schedule over the slot steps.
  localparam int SQUARE_REAL = 3;
  localparam int SQUARE_IMAG = 4;
  localparam int POWER_REAL = 6;
  localparam int POWER_IMAG = 7;
  localparam int ORDER3_REAL_ISSUE = 8;
  localparam int ORDER3_IMAG_ISSUE = 9;
  localparam int ORDER3_REAL = 11;
  localparam int ORDER3_IMAG = 12;
  localparam int ORDER5_REAL = 14;
  localparam int ORDER5_IMAG = 15;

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

  function automatic logic signed [31:0] sum_product(input partial_products_t p);
    return (32'(p.high_high) <<< 16) + (32'(p.high_low) <<< 8) + (32'(p.low_high) <<< 8) + 32'(p.low_low);
  endfunction

  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;
  partial_products_t  partial_products;
  logic signed [31:0] product;
  logic [31:0]        power;
  logic [31:0]        order3;
  logic [31:0]        order5;

  // MULTIPLIER
  // The multiplier maps a product at the width of its wider operand, so the partial products take 8x8
  // operands to keep a stage to one small tree.
  always_ff @(posedge gated_clk) begin
    partial_products <= split_product(multiplicand, multiplier);
    product          <= sum_product(partial_products);
  end

  // MAGNITUDE
  logic [31:0] power_shifted;
  logic [14:0] magnitude;

  assign power_shifted = power >> basis_shift;
  assign magnitude = (power_shifted[31:15] != '0) ? 15'h7FFF : power_shifted[14:0];

  // ROUNDING
  // |y m| and |phi3 m| stay below 2^30, so the rounded product always fits 16 bits unsaturated.
  logic [15:0] rounded;

  assign rounded = product[30:15] + {15'd0, product[14]};

  // SCHEDULE
  always_ff @(posedge gated_clk) begin
    case (step)
      STEP_BITS'(SQUARE_REAL): begin
        multiplicand <= feedback[31:16];
        multiplier <= feedback[31:16];
      end
      STEP_BITS'(SQUARE_IMAG): begin
        multiplicand <= feedback[15:0];
        multiplier <= feedback[15:0];
      end
      STEP_BITS'(POWER_REAL): begin
        power <= product;
      end
      STEP_BITS'(POWER_IMAG): begin
        power <= power + product;
      end
      STEP_BITS'(ORDER3_REAL_ISSUE): begin
        multiplicand <= feedback[31:16];
        multiplier <= {1'b0, magnitude};
      end
      STEP_BITS'(ORDER3_IMAG_ISSUE): begin
        multiplicand <= feedback[15:0];
      end
      STEP_BITS'(ORDER3_REAL): begin
        multiplicand <= rounded;
        order3[31:16] <= rounded;
      end
      STEP_BITS'(ORDER3_IMAG): begin
        multiplicand <= rounded;
        order3[15:0] <= rounded;
      end
      STEP_BITS'(ORDER5_REAL): begin
        order5[31:16] <= rounded;
      end
      STEP_BITS'(ORDER5_IMAG): begin
        order5[15:0] <= rounded;
      end
      default: begin
      end
    endcase
  end

  // DELAY LINE
  // phi holds basis b = 3q + k' in bits 32b+31:32b, and an expansion parks the coefficients there.
  logic phi_clk;

  clock_gate phi_gate (
    .clk         (clk),
    .enable      ((shift | load) & engine_enable),
    .test_enable (scan_en),
    .gclk        (phi_clk)
  );

  always_ff @(posedge phi_clk) begin
    if (load) begin
      phi <= coef;
    end else begin
      phi <= {phi[287:0], order5, order3, feedback};
    end
  end

endmodule
