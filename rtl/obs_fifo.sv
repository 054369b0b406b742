// Feedback capture window in the converter domain and its asynchronous FIFO to the core.
module obs_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        abort,          // capture cancel is handled by adapt
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        conv_clk,
  input  logic        conv_rst_n,
  input  logic        core_clear,     // clk_conv domain
  input  logic        conv_clear,

  input  logic [11:0] obs_i,          // clk_conv domain
  input  logic [11:0] obs_q,          // clk_conv domain
  input  logic        obs_valid,      // clk_conv domain
  input  logic        capture_begin,  // clk_conv domain
  input  logic        ppdu_begin,     // clk_conv domain
  input  logic [9:0]  loop_delay,     // static while a capture is armed or running
  input  logic [15:0] capture_start,  // static while a capture is armed or running

  output logic        obs_word_valid,
  output logic [25:0] obs_word        // {first, valid, i[11:0], q[11:0]}
);

  localparam int DEPTH = 8;
  localparam logic [16:0] WINDOW = 17'd512;

  logic [25:0] storage [DEPTH];

  function automatic logic [3:0] gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // CAPTURE WINDOW
  // The count is the number of observation samples left until the end of the window plus one,
  // so a sample is in the window while the count is 1 to 512 and is the first one at 512.
  // Observation sample 0 is taken at the edge that ends the cycle of capture_begin.
  logic [16:0] remaining;
  logic [16:0] remaining_now;
  logic        in_window;
  logic        window_first;
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;

  always_comb begin
    if (capture_begin) begin
      remaining_now = 17'(capture_start) + 17'(loop_delay) + WINDOW;
    end else if (ppdu_begin) begin
      remaining_now = '0;
    end else begin
      remaining_now = remaining;
    end
  end

  assign in_window    = remaining_now != 17'd0 && remaining_now <= WINDOW;
  assign window_first = remaining_now == WINDOW;

  always_ff @(posedge conv_clk or negedge conv_rst_n) begin
    if (!conv_rst_n) begin
      remaining     <= '0;
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (core_clear) begin
      remaining     <= '0;
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      remaining <= (remaining_now == 17'd0) ? 17'd0 : remaining_now - 17'd1;
      if (in_window) begin
        write_pointer <= write_pointer + 4'd1;
        write_gray    <= gray(write_pointer + 4'd1);
      end
    end
  end

  // Storage words take the observation pins directly. The core drains one word a cycle and a word
  // arrives at most every fifth core cycle, so the FIFO cannot fill and has no full check.
  for (genvar word = 0; word < DEPTH; word++) begin : g_storage
    logic        word_clk;
    logic [25:0] stored;

    clock_gate u_word_gate (
      .clk         (conv_clk),
      .enable      (in_window && !core_clear && write_pointer[2:0] == 3'(word)),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= {window_first, obs_valid, obs_i, obs_q};
    end

    assign storage[word] = stored;
  end

  // CORE SIDE
  logic [3:0] write_gray_core;
  logic [3:0] read_pointer;
  logic       word_ready;
  logic       word_clk_core;

  sync_2ff #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign word_ready = write_gray_core != gray(read_pointer) && !conv_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      obs_word_valid <= 1'b0;
    end else if (conv_clear) begin
      read_pointer   <= '0;
      obs_word_valid <= 1'b0;
    end else begin
      obs_word_valid <= word_ready;
      if (word_ready) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_ready),
    .test_enable (scan_en),
    .gclk        (word_clk_core)
  );

  always_ff @(posedge word_clk_core) begin
    obs_word <= storage[read_pointer[2:0]];
  end

endmodule
