// Accumulator bank of 168 clock-gated 40-bit words with lane read ports and the term read port.
module accumulator_bank #(
  parameter int LANES = 2,
  parameter int STEP_BITS = 6
) (
  input  logic                   clk,
  input  logic                   engine_enable,  // the engine gate's enable
  input  logic                   term_clk,
  input  logic                   scan_en,
  input  logic                   rst_n,          // read checks only

  // lane write and read-ahead
  input  logic                   write_valid,
  input  logic [STEP_BITS-1:0]   write_step,
  input  logic [40*LANES-1:0]    write_real,
  input  logic [40*LANES-1:0]    write_imag,
  input  logic                   read_enable,    // a term in the operand, product or join stage
  input  logic                   low_read_valid, // read checks only
  input  logic                   high_read_valid,
  input  logic [STEP_BITS-1:0]   low_read_step,  // two cycles ahead of the lane's read register
  input  logic [STEP_BITS-1:0]   high_read_step,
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
  logic             write_open;
  logic [STEPS-1:0] write_select;

  assign write_open = write_valid && engine_enable;

  always_comb begin
    for (int s = 0; s < STEPS; s++) begin
      write_select[s] = write_open && write_step == STEP_BITS'(s);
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
  // A read is decoded into one-hot registers beside each group of words, and each group's AND-OR is registered
  // before the OR across the groups. A step presented on low_read_step or high_read_step therefore reaches the
  // lane's read register two cycles later, with the words as they stood one cycle after it was presented.
  localparam int GROUP_STEPS = 10;
  localparam int GROUPS = (STEPS + GROUP_STEPS - 1) / GROUP_STEPS;

  // A select loads at the end of the operand or product stage that presents its step, and a group register at
  // the end of the next stage, so their gate is open while a term is in the operand, product or join stage.
  // Both hold through captures, expansions and the basis-only samples.
  logic read_open;
  logic read_clk;

  assign read_open = read_enable && engine_enable;

  clock_gate lane_read_gate (
    .clk         (clk),
    .enable      (read_open),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  logic [20*LANES-1:0] low_real_part [GROUPS];
  logic [20*LANES-1:0] low_imag_part [GROUPS];
  logic [20*LANES-1:0] high_real_part [GROUPS];
  logic [20*LANES-1:0] high_imag_part [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * GROUP_STEPS;
    localparam int COUNT = STEPS - FIRST < GROUP_STEPS ? STEPS - FIRST : GROUP_STEPS;

    // one-hot selects
    logic [COUNT-1:0] low_select;
    logic [COUNT-1:0] high_select;

    always_ff @(posedge read_clk) begin
      for (int k = 0; k < COUNT; k++) begin
        low_select[k] <= low_read_step == STEP_BITS'(FIRST + k);
        high_select[k] <= high_read_step == STEP_BITS'(FIRST + k);
      end
    end

    // group AND-OR
    logic [20*LANES-1:0] low_real_sum;
    logic [20*LANES-1:0] low_imag_sum;
    logic [20*LANES-1:0] high_real_sum;
    logic [20*LANES-1:0] high_imag_sum;

    always_comb begin
      low_real_sum = '0;
      low_imag_sum = '0;
      high_real_sum = '0;
      high_imag_sum = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < COUNT && (FIRST + k) * LANES + l < TERMS; k++) begin
          low_real_sum[20*l +: 20] |= real_word[(FIRST + k) * LANES + l][19:0] & {20{low_select[k]}};
          low_imag_sum[20*l +: 20] |= imag_word[(FIRST + k) * LANES + l][19:0] & {20{low_select[k]}};
          high_real_sum[20*l +: 20] |= real_word[(FIRST + k) * LANES + l][39:20] & {20{high_select[k]}};
          high_imag_sum[20*l +: 20] |= imag_word[(FIRST + k) * LANES + l][39:20] & {20{high_select[k]}};
        end
      end
    end

    // group registers
    always_ff @(posedge read_clk) begin
      low_real_part[g] <= low_real_sum;
      low_imag_part[g] <= low_imag_sum;
      high_real_part[g] <= high_real_sum;
      high_imag_part[g] <= high_imag_sum;
    end
  end

  // OR across the groups, into the lanes' read registers
  always_comb begin
    low_real = '0;
    low_imag = '0;
    high_real = '0;
    high_imag = '0;
    for (int g = 0; g < GROUPS; g++) begin
      low_real |= low_real_part[g];
      low_imag |= low_imag_part[g];
      high_real |= high_real_part[g];
      high_imag |= high_imag_part[g];
    end
  end

`ifndef SYNTHESIS
  // READ CHECKS
  // A read sits in the one-hot registers in the engine cycle after its step was presented, and in the group
  // registers in the cycle after that.
  logic [STEPS-1:0]           low_selected;
  logic [STEPS-1:0]           high_selected;
  logic [STEPS-1:0]           low_held;
  logic [STEPS-1:0]           high_held;
  logic [STEPS-1:0]           low_decoded;
  logic [STEPS-1:0]           high_decoded;
  logic [40*LANES*GROUPS-1:0] low_parts;
  logic [40*LANES*GROUPS-1:0] high_parts;
  logic [40*LANES*GROUPS-1:0] low_sums;
  logic [40*LANES*GROUPS-1:0] high_sums;
  logic                       low_select_live;
  logic                       low_group_live;
  logic                       high_select_live;
  logic                       high_group_live;

  for (genvar g = 0; g < GROUPS; g++) begin : check_group
    localparam int FIRST = g * GROUP_STEPS;
    localparam int COUNT = STEPS - FIRST < GROUP_STEPS ? STEPS - FIRST : GROUP_STEPS;

    assign low_selected[FIRST +: COUNT] = group[g].low_select;
    assign high_selected[FIRST +: COUNT] = group[g].high_select;
    assign low_parts[40*LANES*g +: 40*LANES] = {low_real_part[g], low_imag_part[g]};
    assign high_parts[40*LANES*g +: 40*LANES] = {high_real_part[g], high_imag_part[g]};
    assign low_sums[40*LANES*g +: 40*LANES] = {group[g].low_real_sum, group[g].low_imag_sum};
    assign high_sums[40*LANES*g +: 40*LANES] = {group[g].high_real_sum, group[g].high_imag_sum};
  end

  always_comb begin
    for (int s = 0; s < STEPS; s++) begin
      low_decoded[s] = low_read_step == STEP_BITS'(s);
      high_decoded[s] = high_read_step == STEP_BITS'(s);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_select_live <= 1'b0;
      low_group_live <= 1'b0;
      high_select_live <= 1'b0;
      high_group_live <= 1'b0;
    end else if (engine_enable) begin
      low_select_live <= low_read_valid;
      low_group_live <= low_select_live;
      high_select_live <= high_read_valid;
      high_group_live <= high_select_live;
    end
  end

  always_ff @(posedge read_clk) begin
    low_held <= low_selected;
    high_held <= high_selected;
  end

  // The read path has no bypass. A word written while its read sits in a one-hot or group register would reach
  // the lane without that write, so the term spacing must keep every write out of those two cycles.
  read_hazard: assert property (@(posedge clk) disable iff (!rst_n)
    (write_select & (({STEPS{low_select_live}} & low_selected) | ({STEPS{low_group_live}} & low_held)
                     | ({STEPS{high_select_live}} & high_selected) | ({STEPS{high_group_live}} & high_held))) == '0);

  // The read gate drops edges of the engine's clock. A register that would have changed at a dropped edge is
  // stale until it loads again, and a group register loaded from a stale select is stale as well. No read may
  // find its register stale, so the lane takes exactly what it took with the registers on the engine's clock.
  logic low_select_stale;
  logic high_select_stale;
  logic low_group_stale;
  logic high_group_stale;

  always_ff @(posedge clk) begin
    if (read_open) begin
      low_select_stale <= 1'b0;
      high_select_stale <= 1'b0;
      low_group_stale <= low_select_stale;
      high_group_stale <= high_select_stale;
    end else if (engine_enable) begin
      low_select_stale <= low_select_stale || low_decoded != low_selected;
      high_select_stale <= high_select_stale || high_decoded != high_selected;
      low_group_stale <= low_group_stale || low_sums != low_parts;
      high_group_stale <= high_group_stale || high_sums != high_parts;
    end
  end

  read_gate: assert property (@(posedge clk) disable iff (!rst_n)
    engine_enable |-> !((low_select_live && low_select_stale) || (low_group_live && low_group_stale)
                        || (high_select_live && high_select_stale) || (high_group_live && high_group_stale)));
`endif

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
