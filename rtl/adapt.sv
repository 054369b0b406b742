// Adaptation engine: capture, basis, correlation lanes, accumulator bank and table expansion.
module adapt #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         abort,
  input  logic         conv_clear,

  // predistorter output and feedback
  input  logic         pd_valid,
  input  logic [31:0]  pd_data,
  input  logic         pd_first,
  input  logic         pd_last,
  input  logic         obs_word_valid,
  input  logic [25:0]  obs_word,

  // commands and settings
  input  logic         cmd_arm,
  input  logic         cmd_expand,
  input  logic         cmd_correlate,
  input  logic         auto_corr,
  input  logic [4:0]   basis_shift,
  input  logic [15:0]  capture_start,
  input  logic [383:0] coef,
  input  logic         ppdu_window,

  // term read port
  input  logic         term_reads_pending,
  input  logic [8:0]   term_address,
  output logic [31:0]  term_data,

  // tables
  output logic         table_write,
  output logic [1:0]   table_tap,
  output logic [7:0]   table_address,
  output logic [31:0]  table_data,
  output logic         tables_valid,

  // capture and status
  output logic         capture_take,
  output logic         capture_cancel,
  output logic         capture_armed,
  output logic         capture_done,
  output logic         corr_pending,
  output logic         corr_busy,
  output logic         terms_ready,
  output logic         expand_pending,
  output logic         expand_busy
);

  localparam int TERMS = 90;
  localparam int TERM_STEPS = (TERMS + LANES - 1) / LANES;
  localparam int STEP_BITS = $clog2(TERM_STEPS);
  localparam int BASIS_STEPS = 16;
  localparam int LAST_SLOT = 512;      // slot s loads basis y(s) and accumulates sample s - 1
  localparam int FIRST_SUM_SLOT = 4;   // samples 0 to 2 only fill the delay line

  // CONTROL
  logic capture_running;
  logic capture_begin;
  logic capture_complete;
  logic expand_start;
  logic expansion_finish;
  logic corr_start;
  logic correlation_finish;
  logic activity;
  logic activity_tail;
  logic term_tail;
  logic terms_written;

  assign expand_start = expand_pending && !expand_busy && !corr_busy && !ppdu_window;
  assign corr_start = corr_pending && !corr_busy && !expand_busy && !expand_start && !term_reads_pending
                   && !capture_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expand_pending <= 1'b0;
      expand_busy <= 1'b0;
      tables_valid <= 1'b0;
      corr_pending <= 1'b0;
      corr_busy <= 1'b0;
      terms_ready <= 1'b0;
      activity_tail <= 1'b0;
      term_tail <= 1'b0;
      terms_written <= 1'b0;
    end else begin
      expand_pending <= (expand_pending && !expand_start) || cmd_expand;
      expand_busy <= expand_start || (expand_busy && !expansion_finish);
      tables_valid <= tables_valid || expansion_finish;
      corr_pending <= (corr_pending && !corr_start) || cmd_correlate || (capture_complete && auto_corr);
      corr_busy <= corr_start || (corr_busy && !correlation_finish);
      terms_ready <= (terms_ready && !corr_start) || correlation_finish;
      activity_tail <= activity;
      term_tail <= term_reads_pending;
      terms_written <= terms_written || correlation_finish;
    end
  end

  // CLOCK GATES
  // The tail keeps the clock one cycle past the last access, so the SRAMs see their last request. The bank's
  // word gates and the basis delay-line gate take the free clock with engine_enable in their own enables, so
  // that no register's clock passes two gates.
  logic engine_enable;
  logic gated_clk;
  logic term_clk;

  assign activity = capture_running || capture_begin || corr_start || corr_busy || expand_start || expand_busy;
  assign engine_enable = activity || activity_tail;

  clock_gate adapt_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  clock_gate term_gate (
    .clk         (clk),
    .enable      (term_reads_pending || term_tail),
    .test_enable (scan_en),
    .gclk        (term_clk)
  );

  // SAMPLE SEQUENCE
  logic                 sequence_running;
  logic [9:0]           slot;
  logic [STEP_BITS-1:0] step;
  logic                 slot_sums;
  logic                 last_step;

  assign slot_sums = slot >= 10'(FIRST_SUM_SLOT);
  assign last_step = slot_sums ? step == STEP_BITS'(TERM_STEPS - 1) : step == STEP_BITS'(BASIS_STEPS - 1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_running <= 1'b0;
    end else if (corr_start) begin
      sequence_running <= 1'b1;
    end else if (last_step && slot == 10'(LAST_SLOT)) begin
      sequence_running <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (corr_start) begin
      slot <= '0;
      step <= '0;
    end else if (sequence_running) begin
      if (last_step) begin
        slot <= slot + 10'd1;
        step <= '0;
      end else begin
        step <= step + STEP_BITS'(1);
      end
    end
  end

  logic slot_opening;
  logic read_feedback;
  logic read_output;
  logic basis_shift_now;

  assign slot_opening = sequence_running && step == '0;
  assign read_feedback = slot_opening && slot < 10'(LAST_SLOT);
  assign read_output = slot_opening && slot_sums;
  assign basis_shift_now = slot_opening && slot != '0;

  // TERM PIPELINE TAGS
  // A term passes the issue, operand, product, join, sum and low stages of the lanes, and its bank word is
  // written from the low stage. The bank's registered read takes two cycles, so the low half is requested
  // with the operand step and the high half with the product step, to reach the lanes at the join and sum
  // stages.
  logic                 issue_valid;
  logic                 operand_valid;
  logic                 product_valid;
  logic                 join_valid;
  logic                 sum_valid;
  logic                 low_valid;
  logic [STEP_BITS-1:0] operand_step;
  logic [STEP_BITS-1:0] product_step;
  logic [STEP_BITS-1:0] join_step;
  logic [STEP_BITS-1:0] sum_step;
  logic [STEP_BITS-1:0] low_step;
  logic [STEP_BITS-1:0] issue_step;
  logic                 issue_first;
  logic                 operand_first;
  logic                 product_first;
  logic                 join_first;
  logic                 sum_first;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      join_valid <= 1'b0;
      sum_valid <= 1'b0;
      low_valid <= 1'b0;
    end else begin
      issue_valid <= sequence_running && slot_sums;
      operand_valid <= issue_valid;
      product_valid <= operand_valid;
      join_valid <= product_valid;
      sum_valid <= join_valid;
      low_valid <= sum_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_step <= step;
    operand_step <= issue_step;
    product_step <= operand_step;
    join_step <= product_step;
    sum_step <= join_step;
    low_step <= sum_step;
    issue_first <= slot == 10'(FIRST_SUM_SLOT);
    operand_first <= issue_first;
    product_first <= operand_first;
    join_first <= product_first;
    sum_first <= join_first;
  end

  // The bank's lane read registers load while a term is in the operand, product or join stage.
  logic bank_read;

  assign bank_read = operand_valid || product_valid || join_valid;

  // The correlation ends in the cycle of the last bank write, so the terms are ready as that word lands.
  assign correlation_finish = corr_busy && !sequence_running
                           && !(issue_valid || operand_valid || product_valid || join_valid || sum_valid);

  // CAPTURE
  logic [31:0] output_word;
  logic [31:0] feedback_word;

  adapt_capture capture (
    .clk                   (clk),
    .gated_clk             (gated_clk),
    .rst_n                 (rst_n),
    .abort                 (abort),
    .conv_clear            (conv_clear),
    .pd_valid              (pd_valid),
    .pd_data               (pd_data),
    .pd_first              (pd_first),
    .pd_last               (pd_last),
    .obs_word_valid        (obs_word_valid),
    .obs_word              (obs_word),
    .cmd_arm               (cmd_arm),
    .capture_start         (capture_start),
    .correlation_claim     (corr_pending || corr_busy),
    .capture_take          (capture_take),
    .capture_begin         (capture_begin),
    .capture_running       (capture_running),
    .capture_armed         (capture_armed),
    .capture_done          (capture_done),
    .capture_complete      (capture_complete),
    .capture_cancel        (capture_cancel),
    .read_output           (read_output),
    .output_read_address   (slot[8:0] - 9'd1),
    .read_feedback         (read_feedback),
    .feedback_read_address (slot[8:0]),
    .output_word           (output_word),
    .feedback_word         (feedback_word)
  );

  // BASIS
  logic [383:0] phi;

  basis #(
    .STEP_BITS (STEP_BITS)
  ) basis_unit (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .engine_enable (engine_enable),
    .scan_en       (scan_en),
    .step          (step),
    .feedback      (feedback_word),
    .basis_shift   (basis_shift),
    .shift         (basis_shift_now),
    .load          (expand_start),
    .coef          (coef),
    .phi           (phi)
  );

  // EXPANSION
  logic [1:0]  expansion_tap;
  logic [7:0]  step1_entry;
  logic [7:0]  step2_entry;
  logic [31:0] order3;
  logic [31:0] order1;
  logic [31:0] gain;

  expansion expansion_unit (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .start         (expand_start),
    .running       (expand_busy),
    .order1_taps   ({phi[32*9 +: 32], phi[32*6 +: 32], phi[32*3 +: 32], phi[32*0 +: 32]}),
    .order3_taps   ({phi[32*10 +: 32], phi[32*7 +: 32], phi[32*4 +: 32], phi[32*1 +: 32]}),
    .gain          (gain),
    .finish        (expansion_finish),
    .tap           (expansion_tap),
    .step1_entry   (step1_entry),
    .step2_entry   (step2_entry),
    .order3        (order3),
    .order1        (order1),
    .table_write   (table_write),
    .table_tap     (table_tap),
    .table_address (table_address),
    .table_data    (table_data)
  );

  // LANES
  logic [40*LANES-1:0] write_real;
  logic [40*LANES-1:0] write_imag;
  logic [20*LANES-1:0] low_real;
  logic [20*LANES-1:0] low_imag;
  logic [20*LANES-1:0] high_real;
  logic [20*LANES-1:0] high_imag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32*LANES-1:0] lane_gain;    // only lane 0 expands
  /* verilator lint_on UNUSEDSIGNAL */

  assign gain = lane_gain[31:0];

  for (genvar l = 0; l < LANES; l++) begin : lane
    correlation_lane #(
      .LANES     (LANES),
      .LANE      (l),
      .STEP_BITS (STEP_BITS)
    ) correlation (
      .clk            (gated_clk),
      .step           (step),
      .phi            (phi),
      .output_sample          (output_word),
      .first_low      (join_first),
      .first_high     (sum_first),
      .read_low_real  (low_real[20*l +: 20]),
      .read_low_imag  (low_imag[20*l +: 20]),
      .read_high_real (high_real[20*l +: 20]),
      .read_high_imag (high_imag[20*l +: 20]),
      .write_real     (write_real[40*l +: 40]),
      .write_imag     (write_imag[40*l +: 40]),
      .expanding      (expand_busy),
      .expansion_tap  (expansion_tap),
      .step1_entry    (step1_entry),
      .step2_entry    (step2_entry),
      .order3         (order3),
      .order1         (order1),
      .gain           (lane_gain[32*l +: 32])
    );
  end

  // ACCUMULATOR BANK
  accumulator_bank #(
    .LANES           (LANES),
    .STEP_BITS       (STEP_BITS)
  ) bank (
    .clk             (clk),
    .engine_enable   (engine_enable),
    .term_clk        (term_clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .write_valid     (low_valid),
    .write_step      (low_step),
    .write_real      (write_real),
    .write_imag      (write_imag),
    .read_enable     (bank_read),
    .low_read_valid  (operand_valid),
    .high_read_valid (product_valid),
    .low_read_step   (operand_step),
    .high_read_step  (product_step),
    .low_real        (low_real),
    .low_imag        (low_imag),
    .high_real       (high_real),
    .high_imag       (high_imag),
    .terms_written   (terms_written),
    .term_address    (term_address),
    .term_data       (term_data)
  );

endmodule
