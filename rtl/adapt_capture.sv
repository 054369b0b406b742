// Capture of predistorter output into CX and of feedback into CY, and their read-out for correlation.
module adapt_capture (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        conv_clear,

  // predistorter output and feedback
  input  logic        pd_valid,
  input  logic [31:0] pd_data,
  input  logic        pd_first,
  input  logic        pd_last,
  input  logic        obs_word_valid,
  input  logic [25:0] obs_word,

  // control
  input  logic        cmd_arm,
  input  logic [15:0] capture_start,
  input  logic        correlation_claim,
  output logic        capture_take,
  output logic        capture_begin,
  output logic        capture_running,
  output logic        capture_armed,
  output logic        capture_done,
  output logic        capture_complete,
  output logic        capture_cancel,

  // correlation read-out
  input  logic        read_output,
  input  logic [8:0]  output_read_address,
  input  logic        read_feedback,
  input  logic [8:0]  feedback_read_address,
  output logic [31:0] output_word,
  output logic [31:0] feedback_word
);

  localparam int SAMPLES = 512;

  logic        armed;
  logic        running;
  logic        done;
  logic [15:0] skip;
  logic [9:0]  output_count;
  logic [9:0]  feedback_count;
  logic        feedback_started;

  // CONDITIONS
  logic [15:0] skip_now;
  logic        sample_open;
  logic        write_output;
  logic        output_filled;
  logic [9:0]  output_base;
  logic        obs_first;
  logic        obs_valid;
  logic        write_feedback;
  logic        complete;
  logic        cancel;

  assign capture_take = armed && !correlation_claim;
  assign capture_begin = capture_take && pd_valid && pd_first;
  assign capture_running = running;
  assign capture_armed = armed || running;
  assign capture_done = done;
  assign capture_complete = complete;

  assign skip_now = capture_begin ? capture_start : skip;
  assign sample_open = (capture_begin || running) && pd_valid;
  assign output_base = capture_begin ? '0 : output_count;
  assign write_output = sample_open && skip_now == '0 && !output_base[9];
  assign output_filled = output_base[9] || (write_output && output_base[8:0] == 9'(SAMPLES - 1));

  assign obs_first = obs_word[25];
  assign obs_valid = obs_word[24];
  assign write_feedback = running && obs_word_valid && !feedback_count[9] && (feedback_started || obs_first);

  assign complete = running && output_count[9] && feedback_count[9];

  // A capture in progress is lost at an abort, at an invalid feedback word, at the end of its PPDU before
  // the last sample, at the first sample of a new PPDU, where the converter side closes its window, and at a
  // converter reset, which empties the observation FIFO. An abort also cancels a capture that is armed but
  // not yet taken.
  logic lost_running;
  logic lost_at_begin;

  assign lost_running = running && !complete
                     && (abort || conv_clear || (write_feedback && !obs_valid)
                         || (pd_valid && pd_last && !output_filled) || (pd_valid && pd_first));
  assign lost_at_begin = capture_begin && (abort || (pd_last && !output_filled));
  assign cancel = lost_running || lost_at_begin || (armed && abort);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      capture_cancel <= 1'b0;
    end else begin
      if (cmd_arm) begin
        armed <= 1'b1;
      end else if (capture_begin || abort) begin
        armed <= 1'b0;
      end

      if (capture_begin) begin
        running <= !lost_at_begin;
      end else if (complete || lost_running) begin
        running <= 1'b0;
      end

      if (cmd_arm) begin
        done <= 1'b0;
      end else if (complete) begin
        done <= 1'b1;
      end

      capture_cancel <= cancel;
    end
  end

  // WRITE COUNTS
  always_ff @(posedge gated_clk) begin
    if (sample_open) begin
      skip <= (skip_now == '0) ? '0 : skip_now - 16'd1;
    end

    if (capture_begin || write_output) begin
      output_count <= output_base + 10'(write_output);
    end

    if (capture_begin) begin
      feedback_count <= '0;
      feedback_started <= 1'b0;
    end else if (write_feedback) begin
      feedback_count <= feedback_count + 10'd1;
      feedback_started <= 1'b1;
    end
  end

  // CX
  logic        output_csb;
  logic        output_web;
  logic [8:0]  output_address;
  logic [31:0] output_din;
  logic [31:0] output_dout;
  logic        output_issued;
  logic        output_arriving;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_csb <= 1'b1;
      output_issued <= 1'b0;
      output_arriving <= 1'b0;
    end else begin
      output_csb <= !(write_output || read_output);
      output_issued <= read_output;
      output_arriving <= output_issued;
    end
  end

  always_ff @(posedge gated_clk) begin
    output_web <= !write_output;
    if (write_output) begin
      output_address <= output_base[8:0];
      output_din <= pd_data;
    end else if (read_output) begin
      output_address <= output_read_address;
    end
  end

  sram_512x32 output_memory (
    .clk  (gated_clk),
    .csb  (output_csb),
    .web  (output_web),
    .addr (output_address),
    .din  (output_din),
    .dout (output_dout)
  );

  always_ff @(posedge gated_clk) begin
    if (output_arriving) begin
      output_word <= output_dout;
    end
  end

  // CY
  logic        feedback_csb;
  logic        feedback_web;
  logic [8:0]  feedback_address;
  logic [31:0] feedback_din;
  logic [31:0] feedback_dout;
  logic        feedback_issued;
  logic        feedback_arriving;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_csb <= 1'b1;
      feedback_issued <= 1'b0;
      feedback_arriving <= 1'b0;
    end else begin
      feedback_csb <= !(write_feedback || read_feedback);
      feedback_issued <= read_feedback;
      feedback_arriving <= feedback_issued;
    end
  end

  always_ff @(posedge gated_clk) begin
    feedback_web <= !write_feedback;
    if (write_feedback) begin
      feedback_address <= feedback_count[8:0];
      feedback_din <= {obs_word[23:12], 4'b0000, obs_word[11:0], 4'b0000};
    end else if (read_feedback) begin
      feedback_address <= feedback_read_address;
    end
  end

  sram_512x32 feedback_memory (
    .clk  (gated_clk),
    .csb  (feedback_csb),
    .web  (feedback_web),
    .addr (feedback_address),
    .din  (feedback_din),
    .dout (feedback_dout)
  );

  always_ff @(posedge gated_clk) begin
    if (feedback_arriving) begin
      feedback_word <= feedback_dout;
    end
  end

endmodule
