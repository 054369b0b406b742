// S1G transmit baseband with memory-polynomial predistortion and its adaptation engine.
module moire_tx #(
  parameter int LANES = 1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_conv,
  input  logic        rst_conv_n,

  input  logic        enc_valid,
  output logic        enc_ready,
  input  logic [31:0] enc_data,
  input  logic        enc_last,

  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data,
  output logic        sts_last,

  output logic [11:0] dac_i,
  output logic [11:0] dac_q,
  output logic        dac_valid,

  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,
  input  logic        obs_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // RESETS
  // The released resets also cross to the other domain as data, through sync_2ff.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic conv_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_running;  // clk_conv domain
  logic conv_running;  // clk_core domain
  logic core_clear;
  logic conv_clear;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_conv_reset (
    .clk       (clk_conv),
    .rst_n_in  (rst_conv_n),
    .test_mode (test_mode),
    .rst_n_out (conv_rst_n)
  );

  // Each domain takes the other's released reset through two flops and uses it as a synchronous clear.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_clear_sync (
    .clk   (clk_conv),
    .rst_n (conv_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_conv_clear_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (conv_rst_n),
    .q     (conv_running)
  );

  assign core_clear = !core_running;
  assign conv_clear = !conv_running;

  // SCAN
  // Chains are stitched by the flow, so the outputs are tied low here.
  assign scan_out = '0;

  // INGRESS
  logic         abort;
  logic         ppdu_start;
  logic         ppdu_wide;
  logic [3:0]   ppdu_mcs;
  logic [11:0]  ppdu_symbols;
  logic         coded_valid;
  logic         coded_ready;
  logic [31:0]  coded_data;
  logic         ppdu_window;
  logic         ppdu_done;
  logic         ppdu_tail;
  logic         fifo_fault;
  logic         underrun;
  logic         dpd_enable;
  logic [4:0]   dpd_shift;
  logic [9:0]   loop_delay;
  logic         cmd_arm;
  logic         cmd_expand;
  logic         cmd_correlate;
  logic         auto_corr;
  logic [4:0]   basis_shift;
  logic [15:0]  capture_start;
  logic [383:0] coef;
  logic         term_reads_pending;
  logic [8:0]   term_address;
  logic [31:0]  term_data;
  logic         capture_armed;
  logic         capture_done;
  logic         capture_cancel;
  logic         corr_busy;
  logic         corr_pending;
  logic         terms_ready;
  logic         expand_busy;
  logic         expand_pending;
  logic         tables_valid;

  ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .enc_valid           (enc_valid),
    .enc_ready           (enc_ready),
    .enc_data            (enc_data),
    .enc_last            (enc_last),
    .sts_valid           (sts_valid),
    .sts_ready           (sts_ready),
    .sts_data            (sts_data),
    .sts_last            (sts_last),
    .ppdu_start          (ppdu_start),
    .ppdu_wide           (ppdu_wide),
    .ppdu_mcs            (ppdu_mcs),
    .ppdu_symbols        (ppdu_symbols),
    .coded_valid         (coded_valid),
    .coded_ready         (coded_ready),
    .coded_data          (coded_data),
    .conv_clear          (conv_clear),
    .fifo_fault          (fifo_fault),
    .underrun            (underrun),
    .ppdu_done           (ppdu_done),
    .ppdu_tail           (ppdu_tail),
    .abort               (abort),
    .ppdu_window         (ppdu_window),
    .dpd_enable          (dpd_enable),
    .dpd_shift           (dpd_shift),
    .loop_delay          (loop_delay),
    .cmd_arm             (cmd_arm),
    .cmd_expand          (cmd_expand),
    .cmd_correlate       (cmd_correlate),
    .auto_corr           (auto_corr),
    .basis_shift         (basis_shift),
    .capture_start       (capture_start),
    .coef                (coef),
    .term_reads_pending  (term_reads_pending),
    .term_address        (term_address),
    .term_data           (term_data),
    .capture_armed       (capture_armed),
    .capture_done        (capture_done),
    .capture_cancel      (capture_cancel),
    .correlation_busy    (corr_busy),
    .correlation_pending (corr_pending),
    .terms_ready         (terms_ready),
    .expansion_busy      (expand_busy),
    .expansion_pending   (expand_pending),
    .tables_valid        (tables_valid)
  );

  // MAPPER
  logic        tone_valid;
  logic        tone_ready;
  logic [31:0] tone_data;
  logic        tone_last;
  logic        tone_final;
  logic        tone_wide;

  mapper u_mapper (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .abort        (abort),
    .ppdu_start   (ppdu_start),
    .ppdu_wide    (ppdu_wide),
    .ppdu_mcs     (ppdu_mcs),
    .ppdu_symbols (ppdu_symbols),
    .coded_valid  (coded_valid),
    .coded_ready  (coded_ready),
    .coded_data   (coded_data),
    .tone_valid   (tone_valid),
    .tone_ready   (tone_ready),
    .tone_data    (tone_data),
    .tone_last    (tone_last),
    .tone_final   (tone_final),
    .tone_wide    (tone_wide)
  );

  // IFFT
  logic        sample_valid;
  logic        sample_ready;
  logic [31:0] sample_data;
  logic        sample_symbol;
  logic        sample_final;
  logic        sample_wide;

  ifft u_ifft (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .abort         (abort),
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_data     (tone_data),
    .tone_last     (tone_last),
    .tone_final    (tone_final),
    .tone_wide     (tone_wide),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .sample_symbol (sample_symbol),
    .sample_final  (sample_final),
    .sample_wide   (sample_wide)
  );

  // SHAPER
  logic        shaped_valid;
  logic [31:0] shaped_data;
  logic        shaped_first;
  logic        shaped_last;

  // The shaper holds a PPDU's first sample while an expansion writes the tables.
  shaper u_shaper (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .abort         (abort),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .sample_symbol (sample_symbol),
    .sample_final  (sample_final),
    .sample_wide   (sample_wide),
    .hold          (expand_busy),
    .shaped_valid  (shaped_valid),
    .shaped_data   (shaped_data),
    .shaped_first  (shaped_first),
    .shaped_last   (shaped_last),
    .underrun      (underrun)
  );

  // PREDISTORTER
  logic        table_write;
  logic [1:0]  table_tap;
  logic [7:0]  table_address;
  logic [31:0] table_data;
  logic        pd_valid;
  logic [31:0] pd_data;
  logic        pd_first;
  logic        pd_last;

  dpd u_dpd (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .abort         (abort),
    .shaped_valid  (shaped_valid),
    .shaped_data   (shaped_data),
    .shaped_first  (shaped_first),
    .shaped_last   (shaped_last),
    .dpd_enable    (dpd_enable),
    .dpd_shift     (dpd_shift),
    .tables_valid  (tables_valid),
    .table_write   (table_write),
    .table_tap     (table_tap),
    .table_address (table_address),
    .table_data    (table_data),
    .pd_valid      (pd_valid),
    .pd_data       (pd_data),
    .pd_first      (pd_first),
    .pd_last       (pd_last)
  );

  assign ppdu_done = pd_valid && pd_last;

  // CONVERTER WORDS
  // Adding 8 and shifting right by 4 equals the upper 12 bits plus bit 3, which is then saturated.
  logic [12:0] i_rounded;
  logic [12:0] q_rounded;
  logic [11:0] i_converter;
  logic [11:0] q_converter;
  logic [26:0] fifo_word;
  logic        capture_take;

  assign i_rounded = {pd_data[31], pd_data[31:20]} + {12'd0, pd_data[19]};
  assign q_rounded = {pd_data[15], pd_data[15:4]} + {12'd0, pd_data[3]};

  always_comb begin
    if (i_rounded[12] != i_rounded[11]) begin
      i_converter = i_rounded[12] ? 12'h800 : 12'h7FF;
    end else begin
      i_converter = i_rounded[11:0];
    end
    if (q_rounded[12] != q_rounded[11]) begin
      q_converter = q_rounded[12] ? 12'h800 : 12'h7FF;
    end else begin
      q_converter = q_rounded[11:0];
    end
  end

  assign fifo_word = {pd_first, pd_last, pd_first && capture_take, i_converter, q_converter};

  // CONVERTER FIFO
  logic capture_begin;  // clk_conv domain
  logic ppdu_begin;     // clk_conv domain

  conv_fifo u_conv_fifo (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .abort         (abort),
    .conv_clk      (clk_conv),
    .conv_rst_n    (conv_rst_n),
    .core_clear    (core_clear),
    .conv_clear    (conv_clear),
    .write_valid   (pd_valid),
    .write_word    (fifo_word),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
    .capture_begin (capture_begin),
    .ppdu_begin    (ppdu_begin),
    .fifo_fault    (fifo_fault),
    .tail_pending  (ppdu_tail)
  );

  // OBSERVATION FIFO
  logic        obs_word_valid;
  logic [25:0] obs_word;

  obs_fifo u_obs_fifo (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .abort          (abort),
    .conv_clk       (clk_conv),
    .conv_rst_n     (conv_rst_n),
    .core_clear     (core_clear),
    .conv_clear     (conv_clear),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .obs_valid      (obs_valid),
    .capture_begin  (capture_begin),
    .ppdu_begin     (ppdu_begin),
    .loop_delay     (loop_delay),
    .capture_start  (capture_start),
    .obs_word_valid (obs_word_valid),
    .obs_word       (obs_word)
  );

  // ADAPTATION
  adapt #(
    .LANES (LANES)
  ) u_adapt (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .abort              (abort),
    .conv_clear         (conv_clear),
    .pd_valid           (pd_valid),
    .pd_data            (pd_data),
    .pd_first           (pd_first),
    .pd_last            (pd_last),
    .obs_word_valid     (obs_word_valid),
    .obs_word           (obs_word),
    .cmd_arm            (cmd_arm),
    .cmd_expand         (cmd_expand),
    .cmd_correlate      (cmd_correlate),
    .auto_corr          (auto_corr),
    .basis_shift        (basis_shift),
    .capture_start      (capture_start),
    .coef               (coef),
    .ppdu_window        (ppdu_window),
    .term_reads_pending (term_reads_pending),
    .term_address       (term_address),
    .term_data          (term_data),
    .table_write        (table_write),
    .table_tap          (table_tap),
    .table_address      (table_address),
    .table_data         (table_data),
    .tables_valid       (tables_valid),
    .capture_take       (capture_take),
    .capture_cancel     (capture_cancel),
    .capture_armed      (capture_armed),
    .capture_done       (capture_done),
    .corr_pending       (corr_pending),
    .corr_busy          (corr_busy),
    .terms_ready        (terms_ready),
    .expand_pending     (expand_pending),
    .expand_busy        (expand_busy)
  );

endmodule
