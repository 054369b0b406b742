// Read request queue and status stream sender.
module read_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [11:0] request_count,
  input  logic [15:0] request_address,
  output logic        request_drop,

  output logic [15:0] register_address,
  input  logic [31:0] register_data,
  output logic [8:0]  term_address,
  input  logic [31:0] term_data,
  output logic        term_reads_pending,

  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data,
  output logic        sts_last
);

  localparam int          QUEUE_DEPTH  = 4;
  localparam int          OUTPUT_DEPTH = 4;
  localparam logic [15:0] TERM_FIRST   = 16'h100;
  localparam logic [15:0] TERM_LAST    = 16'h267;
  localparam logic [31:0] RESET_MARKER = 32'hF000_0000;

  // REQUEST QUEUE
  logic [15:0] queue_address [QUEUE_DEPTH];
  logic [11:0] queue_count   [QUEUE_DEPTH];
  logic        queue_terms   [QUEUE_DEPTH];
  logic        queue_valid   [QUEUE_DEPTH];
  logic        queue_issued  [QUEUE_DEPTH];  // every word issued, not yet all sent
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  issue_head;
  logic        queue_full;
  logic        queue_push;
  logic        queue_release;
  logic        issue_done;
  logic        marker_unsent;
  logic [16:0] request_end;
  logic        request_terms;
  logic        engine_clk;

  assign queue_full   = queue_valid[queue_tail];
  assign queue_push   = request_valid && !queue_full;
  assign request_drop = request_valid && queue_full;

  // A range that wraps past 0xFFFF is taken as touching the terms.
  assign request_end   = {1'b0, request_address} + {5'd0, request_count} - 17'd1;
  assign request_terms = request_end[16]
                         || ((request_address <= TERM_LAST) && (request_end[15:0] >= TERM_FIRST));

  // A read keeps its entry until its last word has left the status port, so the queue counts the read being
  // sent. The reset marker is the first word to leave with sts_last and belongs to no entry.
  assign queue_release = sts_valid && sts_ready && sts_last && !marker_unsent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      issue_head    <= '0;
      marker_unsent <= 1'b1;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_valid[e]  <= 1'b0;
        queue_issued[e] <= 1'b0;
      end
    end else begin
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail              <= queue_tail + 2'd1;
      end
      if (issue_done) begin
        queue_issued[issue_head] <= 1'b1;
        issue_head               <= issue_head + 2'd1;
      end
      if (queue_release) begin
        queue_valid[queue_head]  <= 1'b0;
        queue_issued[queue_head] <= 1'b0;
        queue_head               <= queue_head + 2'd1;
      end
      if (sts_valid && sts_ready && sts_last) begin
        marker_unsent <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (queue_push) begin
      queue_address[queue_tail] <= request_address;
      queue_count[queue_tail]   <= request_count;
      queue_terms[queue_tail]   <= request_terms;
    end
  end

  // ISSUE CONTROL
  logic        marker_pending;
  logic        header_sent;
  logic [15:0] send_address;
  logic [11:0] send_remaining;
  logic [2:0]  output_count;
  logic        output_pop;
  logic [2:0]  in_flight;
  logic        issue_allowed;
  logic        issue_marker_now;
  logic        issue_header_now;
  logic        issue_data_now;
  logic        send_term;

  logic        issue_valid;
  logic        issue_marker;
  logic        issue_header;
  logic        issue_term;
  logic        issue_last;
  logic [11:0] issue_count;

  logic        stage1_valid;
  logic        stage1_term;
  logic        stage1_last;
  logic [31:0] stage1_data;

  logic        stage2_valid;
  logic        stage2_term;
  logic        stage2_last;
  logic [31:0] stage2_data;

  // CLOCK GATE
  // The queue's valid bits and pointers and the marker flag stay on the free clock. Every other register loads
  // only on a request, or while the marker, a queued request or a word is on its way out. The marker flag is set
  // in reset and clears when the marker issues, so the gate is also open for the reset values to load.
  logic queue_busy;
  logic engine_open;

  always_comb begin
    queue_busy = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_busy = queue_busy || queue_valid[e];
    end
  end

  assign engine_open = request_valid || marker_pending || queue_busy || issue_valid || stage1_valid || stage2_valid
                       || (output_count != 3'd0);

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_open),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // Every word issued holds an output slot until it leaves, so the pipeline never overruns the buffer.
  assign output_pop    = sts_valid && sts_ready;
  assign in_flight     = 3'(issue_valid) + 3'(stage1_valid) + 3'(stage2_valid);
  assign issue_allowed = ((output_count + in_flight) < 3'(OUTPUT_DEPTH)) || output_pop;

  assign issue_marker_now = issue_allowed && marker_pending;
  assign issue_header_now = issue_allowed && !marker_pending && queue_valid[issue_head] && !queue_issued[issue_head]
                            && !header_sent;
  assign issue_data_now   = issue_allowed && !marker_pending && header_sent;
  assign issue_done       = issue_data_now && (send_remaining == 12'd1);
  assign send_term        = (send_address >= TERM_FIRST) && (send_address <= TERM_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending <= 1'b1;
    end else if (issue_marker_now) begin
      marker_pending <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_sent    <= 1'b0;
      send_address   <= '0;
      send_remaining <= '0;
    end else begin
      if (issue_header_now) begin
        header_sent    <= 1'b1;
        send_address   <= queue_address[issue_head];
        send_remaining <= queue_count[issue_head];
      end
      if (issue_data_now) begin
        send_address   <= send_address + 16'd1;
        send_remaining <= send_remaining - 12'd1;
        if (send_remaining == 12'd1) begin
          header_sent <= 1'b0;
        end
      end
    end
  end

  // ISSUE STAGE
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      issue_marker     <= 1'b0;
      issue_header     <= 1'b0;
      issue_term       <= 1'b0;
      issue_last       <= 1'b0;
      issue_count      <= '0;
      register_address <= '0;
      term_address     <= '0;
    end else begin
      issue_valid  <= issue_marker_now || issue_header_now || issue_data_now;
      issue_marker <= issue_marker_now;
      issue_header <= issue_header_now;
      issue_term   <= issue_data_now && send_term;
      issue_last   <= issue_marker_now || (issue_data_now && (send_remaining == 12'd1));
      if (issue_header_now) begin
        issue_count      <= queue_count[issue_head];
        register_address <= queue_address[issue_head];
      end
      if (issue_data_now) begin
        register_address <= send_address;
      end
      if (issue_data_now && send_term) begin
        term_address <= 9'(send_address - TERM_FIRST);
      end
    end
  end

  // READ STAGES
  logic [31:0] issue_data;

  always_comb begin
    if (issue_marker) begin
      issue_data = RESET_MARKER;
    end else if (issue_header) begin
      issue_data = {4'h2, issue_count, register_address};
    end else if (issue_term) begin
      issue_data = '0;
    end else begin
      issue_data = register_data;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_term  <= 1'b0;
      stage1_last  <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_term  <= 1'b0;
      stage2_last  <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage1_term  <= issue_valid && issue_term;
      stage1_last  <= issue_valid && issue_last;
      stage2_valid <= stage1_valid;
      stage2_term  <= stage1_term;
      stage2_last  <= stage1_last;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (issue_valid) begin
      stage1_data <= issue_data;
    end
    if (stage1_valid) begin
      stage2_data <= stage1_data;
    end
  end

  // OUTPUT BUFFER
  // Entry 0 drives the status port, so sts_data and sts_last come straight from flops.
  logic [32:0] output_word [OUTPUT_DEPTH];
  logic [32:0] output_in;
  logic        output_push;
  logic [2:0]  output_slot;

  assign output_push = stage2_valid;
  assign output_in   = {stage2_last, stage2_term ? term_data : stage2_data};
  assign output_slot = output_count - 3'(output_pop);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
    end else begin
      output_count <= output_count + 3'(output_push) - 3'(output_pop);
    end
  end

  // The entries are reset so that sts_data and sts_last are known while sts_valid is low.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < OUTPUT_DEPTH; e++) begin
        output_word[e] <= '0;
      end
    end else begin
      for (int e = 0; e < OUTPUT_DEPTH; e++) begin
        if (output_push && (output_slot == 3'(e))) begin
          output_word[e] <= output_in;
        end else if (output_pop && (e < OUTPUT_DEPTH - 1)) begin
          output_word[e] <= output_word[(e + 1) % OUTPUT_DEPTH];
        end
      end
    end
  end

  assign sts_valid = output_count != 3'd0;
  assign sts_data  = output_word[0][31:0];
  assign sts_last  = output_word[0][32];

  // PENDING ACCUMULATOR READS
  always_comb begin
    term_reads_pending = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      term_reads_pending = term_reads_pending || (queue_valid[e] && queue_terms[e]);
    end
  end

`ifndef SYNTHESIS
  // ENGINE GATE CHECK
  // Each register's next value on the free clock, as its own block above would load it. At an edge where the
  // gate is closed, every register behind it must already hold that value.
  logic        header_sent_next;
  logic [15:0] send_address_next;
  logic [11:0] send_remaining_next;
  logic [11:0] issue_count_next;
  logic [15:0] register_address_next;
  logic [8:0]  term_address_next;
  logic [31:0] stage1_data_next;
  logic [31:0] stage2_data_next;
  logic [2:0]  output_count_next;
  logic [32:0] output_word_next [OUTPUT_DEPTH];
  logic        queue_changes;
  logic        send_changes;
  logic        issue_changes;
  logic        stage_changes;
  logic        output_changes;

  always_comb begin
    queue_changes = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_changes = queue_changes
                      || (queue_push && (queue_tail == 2'(e))
                          && ({queue_address[e], queue_count[e], queue_terms[e]}
                              != {request_address, request_count, request_terms}));
    end
  end

  always_comb begin
    header_sent_next    = header_sent;
    send_address_next   = send_address;
    send_remaining_next = send_remaining;
    if (issue_header_now) begin
      header_sent_next    = 1'b1;
      send_address_next   = queue_address[issue_head];
      send_remaining_next = queue_count[issue_head];
    end
    if (issue_data_now) begin
      send_address_next   = send_address + 16'd1;
      send_remaining_next = send_remaining - 12'd1;
      if (send_remaining == 12'd1) begin
        header_sent_next = 1'b0;
      end
    end
  end

  assign send_changes = {header_sent_next, send_address_next, send_remaining_next}
                        != {header_sent, send_address, send_remaining};

  always_comb begin
    issue_count_next      = issue_count;
    register_address_next = register_address;
    term_address_next     = term_address;
    if (issue_header_now) begin
      issue_count_next      = queue_count[issue_head];
      register_address_next = queue_address[issue_head];
    end
    if (issue_data_now) begin
      register_address_next = send_address;
    end
    if (issue_data_now && send_term) begin
      term_address_next = 9'(send_address - TERM_FIRST);
    end
  end

  assign issue_changes = {issue_marker_now || issue_header_now || issue_data_now, issue_marker_now,
                          issue_header_now, issue_data_now && send_term,
                          issue_marker_now || (issue_data_now && (send_remaining == 12'd1)),
                          issue_count_next, register_address_next, term_address_next}
                         != {issue_valid, issue_marker, issue_header, issue_term, issue_last, issue_count,
                             register_address, term_address};

  assign stage1_data_next = issue_valid ? issue_data : stage1_data;
  assign stage2_data_next = stage1_valid ? stage1_data : stage2_data;
  assign stage_changes    = {issue_valid, issue_valid && issue_term, issue_valid && issue_last, stage1_valid,
                             stage1_term, stage1_last, stage1_data_next, stage2_data_next}
                            != {stage1_valid, stage1_term, stage1_last, stage2_valid, stage2_term, stage2_last,
                                stage1_data, stage2_data};

  always_comb begin
    output_count_next = output_count + 3'(output_push) - 3'(output_pop);
    output_changes    = output_count_next != output_count;
    for (int e = 0; e < OUTPUT_DEPTH; e++) begin
      output_word_next[e] = output_word[e];
      if (output_push && (output_slot == 3'(e))) begin
        output_word_next[e] = output_in;
      end else if (output_pop && (e < OUTPUT_DEPTH - 1)) begin
        output_word_next[e] = output_word[(e + 1) % OUTPUT_DEPTH];
      end
      output_changes = output_changes || (output_word_next[e] != output_word[e]);
    end
  end

  engine_gate: assert property (@(posedge clk) disable iff (!rst_n)
    !engine_open |-> !(queue_changes || send_changes || issue_changes || stage_changes || output_changes));
`endif

endmodule
