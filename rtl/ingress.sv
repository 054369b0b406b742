// Encoder stream parser with PPDU control, abort generation, register file and read engine.
module ingress #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         enc_valid,
  output logic         enc_ready,
  input  logic [31:0]  enc_data,
  input  logic         enc_last,

  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [31:0]  sts_data,
  output logic         sts_last,

  output logic         ppdu_start,
  output logic         ppdu_wide,
  output logic [3:0]   ppdu_mcs,
  output logic [11:0]  ppdu_symbols,
  output logic         coded_valid,
  input  logic         coded_ready,
  output logic [31:0]  coded_data,

  input  logic         conv_clear,
  input  logic         fifo_fault,
  input  logic         underrun,
  input  logic         ppdu_done,
  input  logic         ppdu_tail,
  /* verilator lint_off SYMRSVDWORD */
  output logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic         ppdu_window,

  output logic         dpd_enable,
  output logic [4:0]   dpd_shift,
  output logic [9:0]   loop_delay,

  output logic         cmd_arm,
  output logic         cmd_expand,
  output logic         cmd_correlate,
  output logic         auto_corr,
  output logic [4:0]   basis_shift,
  output logic [15:0]  capture_start,
  output logic [383:0] coef,
  output logic         term_reads_pending,
  output logic [8:0]   term_address,
  input  logic [31:0]  term_data,

  input  logic         capture_armed,
  input  logic         capture_done,
  input  logic         capture_cancel,
  input  logic         correlation_busy,
  input  logic         correlation_pending,
  input  logic         terms_ready,
  input  logic         expansion_busy,
  input  logic         expansion_pending,
  input  logic         tables_valid
);

  localparam logic [3:0] TYPE_NULL  = 4'h0;
  localparam logic [3:0] TYPE_WRITE = 4'h1;
  localparam logic [3:0] TYPE_READ  = 4'h2;
  localparam logic [3:0] TYPE_PPDU  = 4'h3;

  // INPUT BUFFER
  // Two entries let enc_ready come from a flop and still take a word every cycle.
  logic [32:0] buffer_word [2];
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_write;
  logic        buffer_read;
  logic        buffer_push;
  logic        buffer_pop;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;

  assign buffer_push       = enc_valid && enc_ready;
  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);
  assign head_valid        = buffer_count != 2'd0;
  assign head_data         = buffer_word[buffer_read][31:0];
  assign head_last         = buffer_word[buffer_read][32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      enc_ready    <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_write <= buffer_write ^ buffer_push;
      buffer_read  <= buffer_read ^ buffer_pop;
      enc_ready    <= buffer_count_next != 2'd2;
    end
  end

  // CLOCK GATE
  // The buffer entries, the payload length, the PPDU fields and the write registers load only on a word pushed
  // into the buffer or taken from it. The gate also opens in reset and on the first edge after it, so the reset
  // values load even where a simulator sees no reset edge. A flop holds the reset state for the gate, because the
  // reset net itself reaches the gate too late. The register file's gate takes the same flop.
  logic reset_open;
  logic parser_open;
  logic parser_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  assign parser_open = buffer_push || head_valid || reset_open;

  clock_gate u_parser_gate (
    .clk         (clk),
    .enable      (parser_open),
    .test_enable (scan_en),
    .gclk        (parser_clk)
  );

  // The entries are reset so that coded_data is known while coded_valid is low.
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_word[0] <= '0;
      buffer_word[1] <= '0;
    end else if (buffer_push) begin
      buffer_word[buffer_write] <= {enc_last, enc_data};
    end
  end

  // HEADER DECODE
  logic [3:0]  header_type;
  logic        header_wide;
  logic [3:0]  header_mcs;
  logic [11:0] header_symbols;
  logic [11:0] header_count;
  logic [15:0] header_address;
  logic        header_malformed;
  logic [3:0]  header_words_minus1;

  assign header_type    = head_data[31:28];
  assign header_wide    = head_data[27];
  assign header_mcs     = head_data[26:23];
  assign header_symbols = head_data[11:0];
  assign header_count   = head_data[27:16];
  assign header_address = head_data[15:0];

  always_comb begin
    case (header_type)
      TYPE_NULL:  header_malformed = !head_last;
      TYPE_WRITE: header_malformed = head_last;
      TYPE_READ:  header_malformed = !head_last || (header_count == 12'd0);
      TYPE_PPDU:  header_malformed = (header_symbols == 12'd0)
                                     || (header_wide ? (header_mcs > 4'd9) : (header_mcs > 4'd10));
      default:    header_malformed = 1'b1;
    endcase
  end

  // Payload words per data symbol, less one
  always_comb begin
    case (header_mcs)
      4'd0:          header_words_minus1 = header_wide ? 4'd1  : 4'd0;
      4'd1, 4'd2:    header_words_minus1 = header_wide ? 4'd3  : 4'd1;
      4'd3, 4'd4:    header_words_minus1 = header_wide ? 4'd6  : 4'd2;
      4'd5, 4'd6,
      4'd7:          header_words_minus1 = header_wide ? 4'd9  : 4'd4;
      4'd8, 4'd9:    header_words_minus1 = header_wide ? 4'd12 : 4'd5;
      default:       header_words_minus1 = 4'd0;
    endcase
  end

  // PARSER STATE
  typedef enum logic [1:0] {
    PARSE_DISCARD,
    PARSE_HEADER,
    PARSE_WRITE,
    PARSE_PAYLOAD
  } parse_state_t;

  parse_state_t parse_state;
  parse_state_t parse_state_next;

  logic [3:0]  segment_left;      // payload words left in the current symbol group, less one
  logic [11:0] symbols_left;      // data symbols after the current group
  logic [3:0]  words_minus1;
  logic        expected_last;
  logic        length_mismatch;
  logic        payload_take;
  logic        header_take;
  logic        header_is_ppdu;
  logic        ppdu_wait;
  logic        ppdu_accept;
  logic        ppdu_begin;
  logic        ppdu_refuse;
  logic        read_request;
  logic        write_take;
  logic        bad_packet;
  logic        external_abort;
  logic        abort_next;
  logic        abort_pair_next;
  logic        abort_pair;
  logic        ppdu_aborted;
  logic [15:0] write_pointer;
  logic        write_valid;
  logic [15:0] write_address;
  logic [31:0] write_data;

  assign expected_last   = (segment_left == 4'd0) && (symbols_left == 12'd0);
  assign length_mismatch = head_last != expected_last;
  assign header_is_ppdu  = (header_type == TYPE_PPDU) && !header_malformed;

  // A PPDU header waits for the previous PPDU's window to close, because the datapath holds one PPDU.
  // It also waits while a register write or an expand strobe is on its way to the adaptation engine,
  // so that an expansion commanded ahead of the header starts before the window opens.
  assign ppdu_wait   = header_is_ppdu && (ppdu_window || write_valid || cmd_expand);
  assign header_take = (parse_state == PARSE_HEADER) && head_valid && !ppdu_wait;
  assign ppdu_accept = header_take && header_is_ppdu;

  // A header seen during a converter reset, or with no payload, is aborted without a start.
  assign ppdu_refuse = ppdu_accept && (conv_clear || head_last);
  assign ppdu_begin  = ppdu_accept && !ppdu_refuse;

  assign read_request = header_take && !header_malformed && (header_type == TYPE_READ);
  assign bad_packet   = header_take && header_malformed;
  assign write_take   = (parse_state == PARSE_WRITE) && head_valid;

  assign coded_valid  = (parse_state == PARSE_PAYLOAD) && head_valid && !length_mismatch;
  assign coded_data   = head_data;
  assign payload_take = (parse_state == PARSE_PAYLOAD) && head_valid && (length_mismatch || coded_ready);

  always_comb begin
    case (parse_state)
      PARSE_DISCARD: buffer_pop = head_valid;
      PARSE_HEADER:  buffer_pop = header_take;
      PARSE_WRITE:   buffer_pop = head_valid;
      default:       buffer_pop = payload_take;
    endcase
  end

  // ABORT SOURCES
  // A PPDU is in flight until its last sample has left the converter FIFO, after its window has closed.
  assign external_abort = (ppdu_window || ppdu_tail) && (conv_clear || fifo_fault || underrun);
  assign abort_next     = external_abort || ppdu_refuse || (payload_take && length_mismatch);
  // ABORTS counts PPDUs: an event that stops the PPDU in its tail also stops the PPDU whose window is open or
  // whose header it refuses, and counts two.
  assign abort_pair_next = ppdu_tail && (conv_clear || fifo_fault || underrun) && (ppdu_window || ppdu_refuse);

  always_comb begin
    parse_state_next = parse_state;
    case (parse_state)
      PARSE_DISCARD: begin
        if (head_valid && head_last) begin
          parse_state_next = PARSE_HEADER;
        end
      end
      PARSE_HEADER: begin
        if (header_take) begin
          if ((header_malformed || ppdu_refuse) && !head_last) begin
            parse_state_next = PARSE_DISCARD;
          end else if (header_malformed || ppdu_refuse) begin
            parse_state_next = PARSE_HEADER;
          end else if (header_type == TYPE_WRITE) begin
            parse_state_next = PARSE_WRITE;
          end else if (header_type == TYPE_PPDU) begin
            parse_state_next = PARSE_PAYLOAD;
          end
        end
      end
      PARSE_WRITE: begin
        if (head_valid && head_last) begin
          parse_state_next = PARSE_HEADER;
        end
      end
      default: begin
        if (payload_take && head_last) begin
          parse_state_next = PARSE_HEADER;
        end else if (payload_take && expected_last) begin
          parse_state_next = PARSE_DISCARD;
        end else if (external_abort) begin
          parse_state_next = PARSE_DISCARD;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= PARSE_DISCARD;
    end else begin
      parse_state <= parse_state_next;
    end
  end

  // PAYLOAD LENGTH
  // The SIG words count as the first group, then each data symbol is one group.
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_left <= '0;
      symbols_left <= '0;
      words_minus1 <= '0;
    end else if (ppdu_begin) begin
      segment_left <= header_wide ? 4'd3 : 4'd5;
      symbols_left <= header_symbols;
      words_minus1 <= header_words_minus1;
    end else if (payload_take) begin
      if (segment_left == 4'd0) begin
        segment_left <= words_minus1;
        symbols_left <= symbols_left - 12'd1;
      end else begin
        segment_left <= segment_left - 4'd1;
      end
    end
  end

  // PPDU CONTROL
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      ppdu_wide    <= 1'b0;
      ppdu_mcs     <= '0;
      ppdu_symbols <= '0;
    end else if (ppdu_begin) begin
      ppdu_wide    <= header_wide;
      ppdu_mcs     <= header_mcs;
      ppdu_symbols <= header_symbols;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ppdu_start   <= 1'b0;
      ppdu_window  <= 1'b0;
      ppdu_aborted <= 1'b1;
      abort        <= 1'b0;
      abort_pair   <= 1'b0;
    end else begin
      ppdu_start <= ppdu_begin;
      abort      <= abort_next;
      abort_pair <= abort_pair_next;
      if (abort_next) begin
        ppdu_window <= 1'b0;
      end else if (ppdu_begin) begin
        ppdu_window <= 1'b1;
      end else if (ppdu_done) begin
        ppdu_window <= 1'b0;
      end
      if (abort_next) begin
        ppdu_aborted <= 1'b1;
      end else if (ppdu_begin) begin
        ppdu_aborted <= 1'b0;
      end
    end
  end

  // REGISTER WRITES

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_take;
    end
  end

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (header_take && (header_type == TYPE_WRITE)) begin
      write_pointer <= header_address;
    end else if (write_take) begin
      write_pointer <= write_pointer + 16'd1;
    end
  end

  always_ff @(posedge parser_clk) begin
    if (write_take) begin
      write_address <= write_pointer;
      write_data    <= head_data;
    end
  end

  // EVENTS
  // A FIFO fault after this PPDU's abort is a consequence of the abort and is not reported again.
  logic event_read_drop;
  logic event_fifo_fault;
  logic event_bad_packet;
  logic event_capture_cancel;
  logic read_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_read_drop      <= 1'b0;
      event_fifo_fault     <= 1'b0;
      event_bad_packet     <= 1'b0;
      event_capture_cancel <= 1'b0;
    end else begin
      event_read_drop      <= read_drop;
      event_fifo_fault     <= fifo_fault && !ppdu_aborted;
      event_bad_packet     <= bad_packet;
      event_capture_cancel <= capture_cancel;
    end
  end

  // REGISTER FILE
  logic [15:0] register_address;
  logic [31:0] register_data;
  logic [9:0]  status;

  assign status = {correlation_pending, expansion_pending, conv_clear, tables_valid, expansion_busy,
                   terms_ready, correlation_busy, capture_done, capture_armed, ppdu_window};

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .reset_open           (reset_open),
    .write_valid          (write_valid),
    .write_address        (write_address),
    .write_data           (write_data),
    .read_address         (register_address),
    .read_data            (register_data),
    .event_read_drop      (event_read_drop),
    .event_fifo_fault     (event_fifo_fault),
    .event_abort          (abort),
    .event_abort_pair     (abort_pair),
    .event_bad_packet     (event_bad_packet),
    .event_capture_cancel (event_capture_cancel),
    .status               (status),
    .capture_locked       (capture_armed || cmd_arm),
    .dpd_enable           (dpd_enable),
    .auto_corr            (auto_corr),
    .dpd_shift            (dpd_shift),
    .basis_shift          (basis_shift),
    .loop_delay           (loop_delay),
    .capture_start        (capture_start),
    .coef                 (coef),
    .cmd_arm              (cmd_arm),
    .cmd_expand           (cmd_expand),
    .cmd_correlate        (cmd_correlate)
  );

  // READ ENGINE
  read_engine u_read_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request_valid      (read_request),
    .request_count      (header_count),
    .request_address    (header_address),
    .request_drop       (read_drop),
    .register_address   (register_address),
    .register_data      (register_data),
    .term_address       (term_address),
    .term_data          (term_data),
    .term_reads_pending (term_reads_pending),
    .sts_valid          (sts_valid),
    .sts_ready          (sts_ready),
    .sts_data           (sts_data),
    .sts_last           (sts_last)
  );

`ifndef SYNTHESIS
  // PARSER GATE CHECK
  // Each gated register's next value on the free clock, as its own block above would load it. At an edge where
  // the gate is closed, every register behind it must already hold that value.
  logic [3:0]  segment_left_next;
  logic [11:0] symbols_left_next;
  logic [3:0]  words_minus1_next;
  logic [15:0] write_pointer_next;
  logic        buffer_changes;
  logic        length_changes;
  logic        ppdu_changes;
  logic        write_changes;

  always_comb begin
    buffer_changes = 1'b0;
    for (int e = 0; e < 2; e++) begin
      buffer_changes = buffer_changes
                       || (buffer_push && (buffer_write == 1'(e)) && (buffer_word[e] != {enc_last, enc_data}));
    end
  end

  always_comb begin
    segment_left_next = segment_left;
    symbols_left_next = symbols_left;
    words_minus1_next = words_minus1;
    if (ppdu_begin) begin
      segment_left_next = header_wide ? 4'd3 : 4'd5;
      symbols_left_next = header_symbols;
      words_minus1_next = header_words_minus1;
    end else if (payload_take) begin
      if (segment_left == 4'd0) begin
        segment_left_next = words_minus1;
        symbols_left_next = symbols_left - 12'd1;
      end else begin
        segment_left_next = segment_left - 4'd1;
      end
    end
  end

  assign length_changes = {segment_left_next, symbols_left_next, words_minus1_next}
                          != {segment_left, symbols_left, words_minus1};
  assign ppdu_changes   = ppdu_begin && ({header_wide, header_mcs, header_symbols}
                                         != {ppdu_wide, ppdu_mcs, ppdu_symbols});

  always_comb begin
    write_pointer_next = write_pointer;
    if (header_take && (header_type == TYPE_WRITE)) begin
      write_pointer_next = header_address;
    end else if (write_take) begin
      write_pointer_next = write_pointer + 16'd1;
    end
  end

  assign write_changes = (write_pointer_next != write_pointer)
                         || (write_take && ({write_pointer, head_data} != {write_address, write_data}));

  parser_gate: assert property (@(posedge clk) disable iff (!rst_n)
    !parser_open |-> !(buffer_changes || length_changes || ppdu_changes || write_changes));
`endif

endmodule
