// Asynchronous FIFO from the predistorter to the converter, with prefill and the DAC registers.
module conv_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        conv_clk,
  input  logic        conv_rst_n,
  input  logic        core_clear,     // clk_conv domain
  input  logic        conv_clear,

  input  logic        write_valid,
  input  logic [26:0] write_word,     // {first, last, capture, i[11:0], q[11:0]}
  output logic        fifo_fault,
  output logic        tail_pending,   // a complete PPDU's last sample is not yet presented

  output logic [11:0] dac_i,          // clk_conv domain from here on
  output logic [11:0] dac_q,
  output logic        dac_valid,
  output logic        capture_begin,
  output logic        ppdu_begin
);

  localparam int DEPTH = 16;
  localparam int PREFILL = 8;

  logic [26:0] storage [DEPTH];
  logic [4:0]  read_gray;         // clk_conv domain
  logic        underflow_toggle;  // clk_conv domain
  logic        tail_toggle;       // clk_conv domain
  logic        abort_seen;        // clk_conv domain

  function automatic logic [4:0] gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] binary(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // CORE SIDE
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] read_gray_core;
  logic       full;
  logic       write_enable;
  logic       overflow;
  logic       abort_toggle;
  logic       abort_ack;
  logic       open_words;     // words written since the last PPDU's last word
  logic       flush_request;
  logic       flush_held;
  logic       flush_send;
  logic       underflow_core;
  logic       underflow_seen;
  logic       fault_event;
  logic       tail_core;
  logic       tail_seen;
  logic       tail_event;

  assign full         = write_gray == {~read_gray_core[4:3], read_gray_core[2:0]};
  assign write_enable = write_valid & ~full & ~conv_clear;
  assign overflow     = write_valid & full & ~conv_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (conv_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray    <= gray(write_pointer + 5'd1);
    end
  end

  for (genvar word = 0; word < DEPTH; word++) begin : g_storage
    logic        word_clk;
    logic [26:0] stored;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write_enable && write_pointer[3:0] == 4'(word)),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= write_word;
    end

    assign storage[word] = stored;
  end

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_underflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (underflow_toggle),
    .q     (underflow_core)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_tail_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tail_toggle),
    .q     (tail_core)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_abort_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort_seen),
    .q     (abort_ack)
  );

  // A converter reset can flip the underflow and tail toggles a cycle before conv_clear rises, so each
  // event is registered once and then masked by conv_clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_seen <= 1'b0;
      fault_event    <= 1'b0;
      fifo_fault     <= 1'b0;
      tail_seen      <= 1'b0;
      tail_event     <= 1'b0;
    end else begin
      underflow_seen <= underflow_core;
      fault_event    <= overflow | (underflow_core ^ underflow_seen);
      fifo_fault     <= fault_event & ~conv_clear;
      tail_seen      <= tail_core;
      tail_event     <= tail_core ^ tail_seen;
    end
  end

  // PPDU TAIL
  // A PPDU stays in flight after its last word is written until the converter side has presented it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else if (conv_clear || flush_send) begin
      tail_pending <= 1'b0;
    end else if (write_enable && write_word[25]) begin
      tail_pending <= 1'b1;
    end else if (tail_event) begin
      tail_pending <= 1'b0;
    end
  end

  // FLUSH REQUEST
  // Only an abort whose PPDU has written words needs a flush, so a complete PPDU ahead of it keeps its tail.
  // The toggle changes again only once the converter side has acknowledged the last change, and aborts in
  // between are held as one more request, so no change is too short for the converter clock to see.
  assign flush_request = abort && (open_words || write_enable);
  assign flush_send    = (flush_request || flush_held) && (abort_toggle == abort_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_words   <= 1'b0;
      flush_held   <= 1'b0;
      abort_toggle <= 1'b0;
    end else if (conv_clear) begin
      open_words   <= 1'b0;
      flush_held   <= 1'b0;
      abort_toggle <= 1'b0;
    end else begin
      if (abort) begin
        open_words <= 1'b0;
      end else if (write_enable) begin
        open_words <= ~write_word[25];
      end
      flush_held   <= (flush_request || flush_held) && !flush_send;
      abort_toggle <= abort_toggle ^ flush_send;
    end
  end

`ifndef SYNTHESIS
  // FLUSH AGAINST A TAIL
  // The next PPDU's first word reaches the FIFO long after the previous PPDU's last sample has left it, so a
  // flush never meets a complete PPDU's tail.
  flush_keeps_tail: assert property (@(posedge clk) disable iff (!rst_n)
    (flush_send && !conv_clear) |-> !tail_pending);
`endif

  // CONVERTER SIDE
  logic [4:0]  read_pointer;
  logic [4:0]  write_gray_conv;
  logic [4:0]  write_pointer_conv;
  logic [4:0]  level;
  logic        empty;
  logic [26:0] head;
  logic        head_first;
  logic        head_last;
  logic        head_capture;
  logic        running;
  logic        flushing;
  logic        flush_empty;  // the FIFO was empty in the previous flush cycle
  logic        abort_conv;
  logic        abort_edge;
  logic        last_presented;
  logic        present;
  logic        discard;
  logic        underflow;
  logic        dac_clk;

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (5'd0)
  ) u_write_pointer_sync (
    .clk   (conv_clk),
    .rst_n (conv_rst_n),
    .d     (write_gray),
    .q     (write_gray_conv)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_abort_sync (
    .clk   (conv_clk),
    .rst_n (conv_rst_n),
    .d     (abort_toggle),
    .q     (abort_conv)
  );

  assign write_pointer_conv = binary(write_gray_conv);
  assign level        = write_pointer_conv - read_pointer;
  assign empty        = level == 5'd0;
  assign head         = storage[read_pointer[3:0]];
  assign head_first   = head[26];
  assign head_last    = head[25];
  assign head_capture = head[24];
  assign abort_edge   = abort_conv ^ abort_seen;

  // An abort drops everything the core wrote before it, including a PPDU still in prefill. The
  // flush waits for a second empty cycle because the write pointer can cross one cycle after the
  // abort toggle.
  always_comb begin
    present   = 1'b0;
    discard   = 1'b0;
    underflow = 1'b0;
    if (core_clear) begin
      present = 1'b0;
    end else if (abort_edge || flushing) begin
      discard = ~empty;
    end else if (running) begin
      present   = ~empty;
      underflow = empty;
    end else if (!empty) begin
      present = head_first && level >= 5'(PREFILL);
      discard = ~head_first;
    end
  end

  always_ff @(posedge conv_clk or negedge conv_rst_n) begin
    if (!conv_rst_n) begin
      read_pointer     <= '0;
      read_gray        <= '0;
      running          <= 1'b0;
      flushing         <= 1'b0;
      flush_empty      <= 1'b0;
      abort_seen       <= 1'b0;
      underflow_toggle <= 1'b0;
      tail_toggle      <= 1'b0;
      last_presented   <= 1'b0;
      dac_valid        <= 1'b0;
      capture_begin    <= 1'b0;
      ppdu_begin       <= 1'b0;
    end else begin
      abort_seen <= abort_conv;
      if (core_clear) begin
        read_pointer     <= '0;
        read_gray        <= '0;
        running          <= 1'b0;
        flushing         <= 1'b0;
        flush_empty      <= 1'b0;
        underflow_toggle <= 1'b0;
        tail_toggle      <= 1'b0;
        last_presented   <= 1'b0;
        dac_valid        <= 1'b0;
        capture_begin    <= 1'b0;
        ppdu_begin       <= 1'b0;
      end else begin
        if (present || discard) begin
          read_pointer <= read_pointer + 5'd1;
          read_gray    <= gray(read_pointer + 5'd1);
        end

        if (abort_edge) begin
          flushing    <= 1'b1;
          flush_empty <= 1'b0;
        end else if (flushing) begin
          flush_empty <= empty;
          flushing    <= ~(flush_empty & empty);
        end

        if (abort_edge || underflow) begin
          running <= 1'b0;
        end else if (present) begin
          running <= ~head_last;
        end

        underflow_toggle <= underflow_toggle ^ underflow;
        last_presented   <= present & head_last;
        tail_toggle      <= tail_toggle ^ last_presented;
        dac_valid        <= present;
        ppdu_begin       <= present & head_first;
        capture_begin    <= present & head_first & head_capture;
      end
    end
  end

  // DAC REGISTERS
  // The registers return to zero after the last sample, so the gate opens for one edge more.
  clock_gate u_dac_gate (
    .clk         (conv_clk),
    .enable      (present | dac_valid),
    .test_enable (scan_en),
    .gclk        (dac_clk)
  );

  always_ff @(posedge dac_clk or negedge conv_rst_n) begin
    if (!conv_rst_n) begin
      dac_i <= '0;
      dac_q <= '0;
    end else if (present) begin
      dac_i <= head[23:12];
      dac_q <= head[11:0];
    end else begin
      dac_i <= '0;
      dac_q <= '0;
    end
  end

endmodule
