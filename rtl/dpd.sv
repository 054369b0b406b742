// Four-tap memory-polynomial predistorter with one time-shared complex multiply-accumulate.
module dpd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,

  input  logic        shaped_valid,
  input  logic [31:0] shaped_data,
  input  logic        shaped_first,
  input  logic        shaped_last,

  input  logic        dpd_enable,
  input  logic [4:0]  dpd_shift,
  input  logic        tables_valid,

  input  logic        table_write,
  input  logic [1:0]  table_tap,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_data,

  output logic        pd_valid,
  output logic [31:0] pd_data,
  output logic        pd_first,
  output logic        pd_last
);

  localparam int DPD_LATENCY = 13;

  localparam logic [31:0] UNITY_GAIN = 32'h4000_0000;  // 1.0 + 0j in Q2.14
  localparam logic signed [34:0] ROUNDING = 35'sd8192;

  // A 16x16 product as nine 6x6 partial products. Each operand is split into a signed top part x[15:10] and
  // unsigned parts x[9:5] and x[4:0].
  typedef struct packed {
    logic signed [11:0] high_high;
    logic signed [11:0] high_middle;
    logic signed [11:0] high_low;
    logic signed [11:0] middle_high;
    logic signed [11:0] middle_middle;
    logic signed [11:0] middle_low;
    logic signed [11:0] low_high;
    logic signed [11:0] low_middle;
    logic signed [11:0] low_low;
  } partial_products_t;

  function automatic partial_products_t split_product(input logic signed [15:0] x, input logic signed [15:0] y);
    logic signed [5:0] x_part [3];
    logic signed [5:0] y_part [3];
    partial_products_t p;
    x_part[0]       = x[15:10];
    x_part[1]       = {1'b0, x[9:5]};
    x_part[2]       = {1'b0, x[4:0]};
    y_part[0]       = y[15:10];
    y_part[1]       = {1'b0, y[9:5]};
    y_part[2]       = {1'b0, y[4:0]};
    p.high_high     = x_part[0] * y_part[0];
    p.high_middle   = x_part[0] * y_part[1];
    p.high_low      = x_part[0] * y_part[2];
    p.middle_high   = x_part[1] * y_part[0];
    p.middle_middle = x_part[1] * y_part[1];
    p.middle_low    = x_part[1] * y_part[2];
    p.low_high      = x_part[2] * y_part[0];
    p.low_middle    = x_part[2] * y_part[1];
    p.low_low       = x_part[2] * y_part[2];
    return p;
  endfunction

  function automatic logic signed [31:0] sum_product(input partial_products_t p);
    return (32'(p.high_high) <<< 20)
         + (32'(p.high_middle) <<< 15) + (32'(p.middle_high) <<< 15)
         + (32'(p.high_low) <<< 10) + (32'(p.middle_middle) <<< 10) + (32'(p.low_high) <<< 10)
         + (32'(p.middle_low) <<< 5) + (32'(p.low_middle) <<< 5)
         + 32'(p.low_low);
  endfunction

  // SAMPLE SCHEDULE
  // Bit k is high k cycles after the sample's shaped_valid. Samples arrive five cycles apart, so
  // every step below belongs to exactly one sample.
  logic [DPD_LATENCY:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (abort) begin
      stage <= '0;
    end else begin
      stage <= {stage[DPD_LATENCY-1:1], shaped_valid};
    end
  end

  assign pd_valid = stage[DPD_LATENCY];

  logic use_tables;      // tables apply to the sample in the input stage
  logic mac_use_tables;  // tables apply to the sample in the multiply-accumulate

  logic square_step;
  logic power_step;
  logic index_step;
  logic read_step;
  logic capture_step;
  logic tap1_step;
  logic tap2_step;
  logic tap0_step;
  logic tap3_step;
  logic accumulate_start;
  logic output_step;

  assign square_step      = stage[1];
  assign power_step       = stage[2];
  assign index_step       = stage[3] & use_tables;
  assign read_step        = stage[4];
  assign capture_step     = stage[5];
  assign tap1_step        = stage[6];
  assign tap2_step        = stage[7];
  assign tap0_step        = stage[8];
  assign tap3_step        = stage[9];
  assign accumulate_start = stage[9];
  assign output_step      = stage[12];

  // CLOCK GATES
  logic input_clk;
  logic index_clk;
  logic port_clk;
  logic table_clk;
  logic line_clk;
  logic mac_clk;
  logic output_clk;
  logic write_pending;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (shaped_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      ((square_step | power_step) & use_tables),
    .test_enable (scan_en),
    .gclk        (index_clk)
  );

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (table_write | index_step),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  // The macros and their read registers share one branch: a read edge, the capture edge after it,
  // and write edges.
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (write_pending | ((read_step | capture_step) & use_tables)),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (capture_step),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (|stage[11:6]),
    .test_enable (scan_en),
    .gclk        (mac_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_step),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // INPUT STAGE
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic               sample_first;
  logic               sample_last;
  logic [4:0]         index_shift;

  always_ff @(posedge input_clk) begin
    sample_re    <= shaped_data[31:16];
    sample_im    <= shaped_data[15:0];
    sample_first <= shaped_first;
    sample_last  <= shaped_last;
    if (shaped_first) begin
      index_shift <= dpd_shift;
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      use_tables <= 1'b0;
    end else if (shaped_first) begin
      use_tables <= dpd_enable & tables_valid;
    end
  end

  // TABLE INDEX
  // Each square is taken from six signed products of at most six bits, since the multiplier maps a
  // product at the width of its wider operand. With h = x[15:10], m = x[9:5] - 16 and l = x[4:0] - 16,
  // x^2 = (h^2 << 20) + (h m << 16) + (h l << 11) + (m^2 << 10) + (m l << 6) + l^2 + (x << 10) + (x << 5) - 278784.
  typedef struct packed {
    logic signed [11:0] high_high;
    logic signed [10:0] high_middle;
    logic signed [10:0] high_low;
    logic signed [9:0]  middle_middle;
    logic signed [9:0]  middle_low;
    logic signed [9:0]  low_low;
  } square_products_t;

  function automatic square_products_t square_products(input logic signed [15:0] x);
    logic signed [5:0] high;
    logic signed [4:0] middle;
    logic signed [4:0] low;
    square_products_t p;
    high            = x[15:10];
    middle          = {~x[9], x[8:5]};
    low             = {~x[4], x[3:0]};
    p.high_high     = high * high;
    p.high_middle   = high * middle;
    p.high_low      = high * low;
    p.middle_middle = middle * middle;
    p.middle_low    = middle * low;
    p.low_low       = low * low;
    return p;
  endfunction

  function automatic logic [31:0] square_sum(input square_products_t p, input logic signed [15:0] x);
    return (32'(p.high_high) <<< 20) + (32'(p.high_middle) <<< 16) + (32'(p.high_low) <<< 11)
         + (32'(p.middle_middle) <<< 10) + (32'(p.middle_low) <<< 6) + 32'(p.low_low)
         + (32'(x) <<< 10) + (32'(x) <<< 5) - 32'sd278784;
  endfunction

  square_products_t products_re;
  square_products_t products_im;
  logic [31:0]      square_re;
  logic [31:0]      square_im;
  logic [31:0]      power;
  logic [31:0]      power_shifted;
  logic [7:0]       index;

  // The gate opens for two edges. The products load the same sample twice, and the squares are used
  // only after the second edge.
  always_ff @(posedge index_clk) begin
    products_re <= square_products(sample_re);
    products_im <= square_products(sample_im);
    square_re   <= square_sum(products_re, sample_re);
    square_im   <= square_sum(products_im, sample_im);
  end

  assign power = square_re + square_im;

  assign power_shifted = power >> index_shift;
  assign index         = (|power_shifted[31:8]) ? 8'hFF : power_shifted[7:0];

  // TABLE PORTS
  // The address registers sit at the macros and double as the index delay line.
  logic [7:0]  macro_address [4];
  logic [31:0] table_data_west;  // T0 and T1
  logic [31:0] table_data_east;  // T2 and T3
  logic        table_web_west;
  logic        table_web_east;
  logic [3:0]  table_csb;
  logic [31:0] table_dout [4];

  always_ff @(posedge port_clk) begin
    if (table_write) begin
      for (int tap = 0; tap < 4; tap++) begin
        macro_address[tap] <= table_address;
      end
    end else begin
      macro_address[0] <= index;
      for (int tap = 1; tap < 4; tap++) begin
        macro_address[tap] <= sample_first ? 8'd0 : macro_address[tap-1];
      end
    end
    table_data_west <= table_data;
    table_data_east <= table_data;
    table_web_west  <= ~table_write;
    table_web_east  <= ~table_write;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_csb     <= 4'hF;
      write_pending <= 1'b0;
    end else begin
      for (int tap = 0; tap < 4; tap++) begin
        table_csb[tap] <= table_write ? (table_tap != 2'(tap)) : ~index_step;
      end
      write_pending <= table_write;
    end
  end

  sram_256x32 u_t0 (
    .clk  (table_clk),
    .csb  (table_csb[0]),
    .web  (table_web_west),
    .addr (macro_address[0]),
    .din  (table_data_west),
    .dout (table_dout[0])
  );

  sram_256x32 u_t1 (
    .clk  (table_clk),
    .csb  (table_csb[1]),
    .web  (table_web_west),
    .addr (macro_address[1]),
    .din  (table_data_west),
    .dout (table_dout[1])
  );

  sram_256x32 u_t2 (
    .clk  (table_clk),
    .csb  (table_csb[2]),
    .web  (table_web_east),
    .addr (macro_address[2]),
    .din  (table_data_east),
    .dout (table_dout[2])
  );

  sram_256x32 u_t3 (
    .clk  (table_clk),
    .csb  (table_csb[3]),
    .web  (table_web_east),
    .addr (macro_address[3]),
    .din  (table_data_east),
    .dout (table_dout[3])
  );

  // TABLE READ REGISTERS
  // These registers sit at the macro pins. They also load on read and write edges, when the
  // macro output is not yet valid, and are used only after the capture edge.
  logic [31:0] gain [4];
  logic [31:0] gain0_relay;
  logic [31:0] gain3_relay;

  always_ff @(posedge table_clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      gain[tap] <= table_dout[tap];
    end
  end

  // SAMPLE DELAY LINE
  logic [31:0] line [4];
  logic        line_first;
  logic        line_last;

  always_ff @(posedge line_clk) begin
    line[0] <= {sample_re, sample_im};
    for (int tap = 1; tap < 4; tap++) begin
      line[tap] <= sample_first ? 32'd0 : line[tap-1];
    end
    line_first <= sample_first;
    line_last  <= sample_last;
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_use_tables <= 1'b0;
    end else begin
      mac_use_tables <= use_tables;
    end
  end

  // MULTIPLY-ACCUMULATE
  // Taps run in the order 1, 2, 0, 3, so that T0 and T3 have their relay stage. In bypass, tap 0
  // takes unity gain and the others zero, which keeps the latency.
  logic [31:0]        operand_gain;
  logic [31:0]        operand_sample;
  logic [31:0]        gain_select;
  logic [31:0]        sample_select;
  logic signed [15:0] gain_re;
  logic signed [15:0] gain_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  assign gain_select = ({32{tap1_step & mac_use_tables}} & gain[1])
                     | ({32{tap2_step & mac_use_tables}} & gain[2])
                     | ({32{tap0_step & mac_use_tables}} & gain0_relay)
                     | ({32{tap0_step & ~mac_use_tables}} & UNITY_GAIN)
                     | ({32{tap3_step & mac_use_tables}} & gain3_relay);

  always_comb begin
    if (tap1_step) begin
      sample_select = line[1];
    end else if (tap2_step) begin
      sample_select = line[2];
    end else if (tap0_step) begin
      sample_select = line[0];
    end else begin
      sample_select = line[3];
    end
  end

  assign gain_re = operand_gain[31:16];
  assign gain_im = operand_gain[15:0];
  assign x_re    = operand_sample[31:16];
  assign x_im    = operand_sample[15:0];

  // Each 16x16 product is taken as nine 6x6 partial products, since the multiplier maps a product at
  // the width of its wider operand. The next stage joins the partial products of each product, and the
  // stage after adds them into the accumulator. The last tap's products join the accumulator in the
  // output stage, which keeps the latency.
  partial_products_t  product_rr;
  partial_products_t  product_ii;
  partial_products_t  product_ri;
  partial_products_t  product_ir;
  logic signed [31:0] joined_rr;
  logic signed [31:0] joined_ii;
  logic signed [31:0] joined_ri;
  logic signed [31:0] joined_ir;
  logic signed [34:0] accumulator_re;
  logic signed [34:0] accumulator_im;
  logic signed [34:0] accumulator_base_re;
  logic signed [34:0] accumulator_base_im;
  logic [1:0]         operand_flags;
  logic [1:0]         product_flags;
  logic [1:0]         accumulator_flags;

  assign accumulator_base_re = accumulate_start ? ROUNDING : accumulator_re;
  assign accumulator_base_im = accumulate_start ? ROUNDING : accumulator_im;

  always_ff @(posedge mac_clk) begin
    gain0_relay <= gain[0];
    gain3_relay <= gain[3];

    operand_gain   <= gain_select;
    operand_sample <= sample_select;

    product_rr <= split_product(gain_re, x_re);
    product_ii <= split_product(gain_im, x_im);
    product_ri <= split_product(gain_re, x_im);
    product_ir <= split_product(gain_im, x_re);

    joined_rr <= sum_product(product_rr);
    joined_ii <= sum_product(product_ii);
    joined_ri <= sum_product(product_ri);
    joined_ir <= sum_product(product_ir);

    accumulator_re <= accumulator_base_re + 35'(joined_rr) - 35'(joined_ii);
    accumulator_im <= accumulator_base_im + 35'(joined_ri) + 35'(joined_ir);

    operand_flags     <= {line_first, line_last};
    product_flags     <= operand_flags;
    accumulator_flags <= product_flags;
  end

  // OUTPUT
  // The bits below the rounding point are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] total_re;
  logic signed [34:0] total_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        result_re;
  logic [15:0]        result_im;

  assign total_re = accumulator_re + 35'(joined_rr) - 35'(joined_ii);
  assign total_im = accumulator_im + 35'(joined_ri) + 35'(joined_ir);

  assign result_re = (total_re[34:29] == {6{total_re[29]}}) ? total_re[29:14]
                   : {total_re[34], {15{~total_re[34]}}};
  assign result_im = (total_im[34:29] == {6{total_im[29]}}) ? total_im[29:14]
                   : {total_im[34], {15{~total_im[34]}}};

  always_ff @(posedge output_clk) begin
    pd_data <= {result_re, result_im};
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_first <= 1'b0;
      pd_last  <= 1'b0;
    end else begin
      pd_first <= accumulator_flags[1];
      pd_last  <= accumulator_flags[0];
    end
  end

  // LATENCY CHECKS
  if (DPD_LATENCY > 16) begin : g_latency_limit
    $error("DPD_LATENCY is above 16 cycles");
  end

  logic [DPD_LATENCY-1:0] abort_history;  // aborts of the last DPD_LATENCY cycles, for the check only

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_history <= '0;
    end else begin
      abort_history <= {abort_history[DPD_LATENCY-2:0], abort};
    end
  end

  // An abort removes the samples in flight, so the strobe is held to its input unless one came between.
  assert property (@(posedge clk) disable iff (!rst_n)
    pd_valid == ($past(shaped_valid, DPD_LATENCY) && !(|abort_history)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(shaped_valid && (|stage[4:1])));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(table_write && (|stage[5:3]) && use_tables));

endmodule
