// Tone mapper that writes every symbol of a PPDU to the IFFT in bin order.
module mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        ppdu_start,
  input  logic        ppdu_wide,
  input  logic [3:0]  ppdu_mcs,
  input  logic [11:0] ppdu_symbols,
  input  logic        coded_valid,
  output logic        coded_ready,
  input  logic [31:0] coded_data,
  output logic        tone_valid,
  input  logic        tone_ready,
  output logic [31:0] tone_data,
  output logic        tone_last,
  output logic        tone_final,
  output logic        tone_wide
);

  // SYMBOL KINDS
  localparam logic [1:0] KIND_STF  = 2'd0;
  localparam logic [1:0] KIND_LTF  = 2'd1;
  localparam logic [1:0] KIND_SIG  = 2'd2;
  localparam logic [1:0] KIND_DATA = 2'd3;

  // MODULATIONS
  localparam logic [2:0] MOD_BPSK   = 3'd0;
  localparam logic [2:0] MOD_QPSK   = 3'd1;
  localparam logic [2:0] MOD_QAM16  = 3'd2;
  localparam logic [2:0] MOD_QAM64  = 3'd3;
  localparam logic [2:0] MOD_QAM256 = 3'd4;

  // TONE CLASSES
  localparam logic [2:0] CLASS_ZERO  = 3'd0;
  localparam logic [2:0] CLASS_DATA  = 3'd1;
  localparam logic [2:0] CLASS_PILOT = 3'd2;
  localparam logic [2:0] CLASS_STF   = 3'd3;
  localparam logic [2:0] CLASS_LTF   = 3'd4;

  // TONE MAPS
  // Bit (k mod 64) of each mask describes tone k.
  localparam logic [63:0] USED_WIDE      = 64'hFFFF_FFF0_1FFF_FFFE;
  localparam logic [63:0] USED_NARROW    = 64'hFFF8_0000_0000_3FFE;
  localparam logic [63:0] PILOT_WIDE     = 64'h0200_0800_0020_0080;
  localparam logic [63:0] PILOT_NARROW   = 64'h0200_0000_0000_0080;
  localparam logic [63:0] STF_WIDE       = 64'h1111_1100_0111_1110;
  localparam logic [63:0] STF_NARROW     = 64'h1110_0000_0000_1110;
  localparam logic [63:0] STF_NEGATIVE   = 64'h0110_1000_0000_0110;
  localparam logic [63:0] LTF_NEGATIVE   = 64'h0A60_5300_1856_7D4C;
  localparam logic [15:0] REPEAT_MASK    = 16'b0000_1110_1010_0001;    // m_11 .. m_0, zero above

  // CONSTELLATION LEVELS
  function automatic logic [15:0] level_magnitude(input logic [2:0] modulation, input logic [2:0] index);
    logic [15:0] magnitude;
    case (modulation)
      MOD_QPSK:  magnitude = 16'd11585;
      MOD_QAM16: magnitude = index[0] ? 16'd15543 : 16'd5181;
      MOD_QAM64: begin
        case (index[1:0])
          2'd0:    magnitude = 16'd2528;
          2'd1:    magnitude = 16'd7584;
          2'd2:    magnitude = 16'd12640;
          default: magnitude = 16'd17696;
        endcase
      end
      MOD_QAM256: begin
        case (index)
          3'd0:    magnitude = 16'd1257;
          3'd1:    magnitude = 16'd3771;
          3'd2:    magnitude = 16'd6285;
          3'd3:    magnitude = 16'd8799;
          3'd4:    magnitude = 16'd11313;
          3'd5:    magnitude = 16'd13827;
          3'd6:    magnitude = 16'd16341;
          default: magnitude = 16'd18855;
        endcase
      end
      default:   magnitude = 16'd16384;
    endcase
    return magnitude;
  endfunction

  // The first bit of an axis is the sign. The level's magnitude index is the inverted binary value of the
  // remaining Gray bits, because level = 2 * gray_to_binary(g) - (M - 1).
  function automatic logic [2:0] level_index(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    return ~binary;
  endfunction

  // PPDU STATE
  logic        active;
  logic        wide;
  logic [2:0]  data_modulation;
  logic        data_repeat;
  logic [11:0] data_symbols;
  logic [1:0]  kind;
  logic [11:0] symbol_index;
  logic        gathering;
  logic [5:0]  bin;
  logic [4:0]  tone_count;
  logic [6:0]  scrambler;                  // x7 .. x1
  logic [5:0]  bit_count;
  logic [39:0] reservoir;
  logic [7:0]  store [26];

  // SYMBOL PARAMETERS
  logic [2:0]  symbol_modulation;
  logic        symbol_repeat;
  logic [3:0]  bits_per_tone;
  logic [4:0]  half_tones;
  logic [11:0] kind_symbols;
  logic        kind_done;
  logic        last_symbol;
  logic        polarity;

  always_comb begin
    if (kind == KIND_SIG) begin
      symbol_modulation = MOD_BPSK;
      symbol_repeat     = !wide;
    end else begin
      symbol_modulation = data_modulation;
      symbol_repeat     = data_repeat;
    end
    case (symbol_modulation)
      MOD_QPSK:   bits_per_tone = 4'd2;
      MOD_QAM16:  bits_per_tone = 4'd4;
      MOD_QAM64:  bits_per_tone = 4'd6;
      MOD_QAM256: bits_per_tone = 4'd8;
      default:    bits_per_tone = 4'd1;
    endcase
    case (kind)
      KIND_SIG:  kind_symbols = wide ? 12'd2 : 12'd6;
      KIND_DATA: kind_symbols = data_symbols;
      default:   kind_symbols = wide ? 12'd2 : 12'd4;
    endcase
  end

  assign half_tones  = wide ? 5'd26 : 5'd12;
  assign kind_done   = symbol_index == kind_symbols - 12'd1;
  assign last_symbol = kind_done && kind == KIND_DATA;
  assign polarity    = scrambler[6] ^ scrambler[3];

  // BIN CLASSIFICATION
  logic [5:0] tone;
  logic       tone_used;
  logic       tone_pilot;
  logic       tone_stf;
  logic       tone_positive;
  logic       bin_data;
  logic [2:0] bin_class;
  logic       bin_negative;
  logic       bin_end;

  assign tone          = wide ? bin : {bin[4], bin[4:0]};
  assign tone_used     = wide ? USED_WIDE[tone] : USED_NARROW[tone];
  assign tone_pilot    = wide ? PILOT_WIDE[tone] : PILOT_NARROW[tone];
  assign tone_stf      = wide ? STF_WIDE[tone] : STF_NARROW[tone];
  assign tone_positive = !tone[5];
  assign bin_end       = wide ? bin == 6'd63 : bin == 6'd31;

  always_comb begin
    bin_class    = CLASS_ZERO;
    bin_negative = 1'b0;
    case (kind)
      KIND_STF: begin
        if (tone_stf) begin
          bin_class    = CLASS_STF;
          bin_negative = STF_NEGATIVE[tone];
        end
      end
      KIND_LTF: begin
        if (tone_used) begin
          bin_class    = CLASS_LTF;
          bin_negative = LTF_NEGATIVE[tone];
        end
      end
      default: begin
        if (tone_used && tone_pilot) begin
          bin_class    = CLASS_PILOT;
          bin_negative = polarity ^ (tone == 6'd21 || (!wide && tone == 6'd7));
        end else if (tone_used) begin
          bin_class = CLASS_DATA;
        end
      end
    endcase
  end

  assign bin_data = bin_class == CLASS_DATA;

  // FRONT CONTROL
  logic       emitting;
  logic       reservoir_short;
  logic       from_reservoir;
  logic       front_ready;
  logic       front_fire;
  logic       symbol_end;
  logic       gather_take;
  logic       word_take;
  logic       m1_valid;
  logic       m1_free;
  logic       m2_load;
  logic [7:0] store_head;
  logic       store_shift;

  assign emitting        = active && !gathering;
  assign reservoir_short = bit_count < {2'b00, bits_per_tone};
  assign from_reservoir  = bin_data && tone_positive && !symbol_repeat;
  assign m2_load         = m1_valid && (!tone_valid || tone_ready);
  assign m1_free         = !m1_valid || m2_load;
  assign front_ready     = !(from_reservoir && reservoir_short);
  assign front_fire      = emitting && m1_free && front_ready;
  assign symbol_end      = front_fire && bin_end;
  assign gather_take     = active && gathering && !reservoir_short;
  assign coded_ready     = active && reservoir_short && (gathering || (emitting && from_reservoir));
  assign word_take       = coded_valid && coded_ready;
  assign store_head       = wide ? store[25] : store[11];
  assign store_shift      = gather_take || (front_fire && bin_data && (!tone_positive || symbol_repeat));

  // CLOCK GATES
  // The output stage still moves tones after the last symbol has left the front.
  logic datapath_clk;
  logic store_clk;
  logic sequence_clk;
  logic sequence_open;
  logic reset_open;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active || ppdu_start || m1_valid),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_shift),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  // The PPDU state and the bit count change only on an abort, a PPDU start, or while a PPDU is active. Their gate
  // is also open in reset and for the first edge after it, so the reset values load where a simulator sees no
  // reset edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  assign sequence_open = active || ppdu_start || abort || reset_open;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_open),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  // SEQUENCE
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      wide            <= 1'b0;
      data_modulation <= MOD_BPSK;
      data_repeat     <= 1'b0;
      data_symbols    <= '0;
      kind            <= KIND_STF;
      symbol_index    <= '0;
      gathering       <= 1'b0;
      bin             <= '0;
      tone_count      <= '0;
      scrambler       <= '1;
    end else if (abort) begin
      active    <= 1'b0;
      gathering <= 1'b0;
    end else if (ppdu_start) begin
      active       <= 1'b1;
      wide         <= ppdu_wide;
      data_repeat  <= ppdu_mcs == 4'd10;
      data_symbols <= ppdu_symbols;
      kind         <= KIND_STF;
      symbol_index <= '0;
      gathering    <= 1'b0;
      bin          <= '0;
      tone_count   <= '0;
      scrambler    <= '1;
      case (ppdu_mcs)
        4'd1, 4'd2:       data_modulation <= MOD_QPSK;
        4'd3, 4'd4:       data_modulation <= MOD_QAM16;
        4'd5, 4'd6, 4'd7: data_modulation <= MOD_QAM64;
        4'd8, 4'd9:       data_modulation <= MOD_QAM256;
        default:          data_modulation <= MOD_BPSK;
      endcase
    end else begin
      if (gather_take) begin
        if (tone_count == half_tones - 5'd1) begin
          gathering  <= 1'b0;
          tone_count <= '0;
        end else begin
          tone_count <= tone_count + 5'd1;
        end
      end

      if (front_fire && bin_data && tone_positive && symbol_repeat) begin
        tone_count <= tone_count + 5'd1;
      end

      if (front_fire) begin
        bin <= bin_end ? 6'd0 : bin + 6'd1;
      end

      if (symbol_end) begin
        tone_count <= '0;
        if (kind == KIND_SIG || kind == KIND_DATA) begin
          scrambler <= {scrambler[5:0], polarity};
        end
        if (last_symbol) begin
          active <= 1'b0;
        end else if (kind_done) begin
          kind         <= kind + 2'd1;
          symbol_index <= '0;
          gathering    <= kind != KIND_STF;
        end else begin
          symbol_index <= symbol_index + 12'd1;
          gathering    <= kind[1];
        end
      end
    end
  end

  // BIT RESERVOIR
  // Each symbol starts on a new word, so the unused bits of its last word are dropped at the symbol end.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
    end else if (abort || ppdu_start || symbol_end) begin
      bit_count <= '0;
    end else if (word_take) begin
      bit_count <= bit_count + 6'd32;
    end else if (gather_take || (front_fire && from_reservoir)) begin
      bit_count <= bit_count - {2'b00, bits_per_tone};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (ppdu_start || symbol_end) begin
      reservoir <= '0;
    end else if (word_take) begin
      reservoir <= reservoir | ({8'd0, coded_data} << bit_count[2:0]);
    end else if (gather_take || (front_fire && from_reservoir)) begin
      reservoir <= reservoir >> bits_per_tone;
    end
  end

  // HALF-SYMBOL STORE
  // The negative data tones come first in the bit stream but last in bin order, so their bits wait here.
  always_ff @(posedge store_clk) begin
    store[0] <= gathering ? reservoir[7:0] : store_head;
    for (int index = 1; index < 26; index++) begin
      store[index] <= store[index - 1];
    end
  end

  // TONE BITS
  logic [7:0] tone_bits;
  logic [2:0] i_gray;
  logic [2:0] q_gray;
  logic       i_sign;
  logic       q_sign;

  always_comb begin
    if (symbol_repeat && tone_positive) begin
      tone_bits = {7'd0, store_head[0] ^ REPEAT_MASK[tone_count[3:0]]};
    end else if (tone_positive) begin
      tone_bits = reservoir[7:0];
    end else begin
      tone_bits = store_head;
    end
    case (symbol_modulation)
      MOD_QPSK: begin
        i_sign = tone_bits[0];
        i_gray = 3'd0;
        q_sign = tone_bits[1];
        q_gray = 3'd0;
      end
      MOD_QAM16: begin
        i_sign = tone_bits[0];
        i_gray = {2'd0, tone_bits[1]};
        q_sign = tone_bits[2];
        q_gray = {2'd0, tone_bits[3]};
      end
      MOD_QAM64: begin
        i_sign = tone_bits[0];
        i_gray = {1'b0, tone_bits[1], tone_bits[2]};
        q_sign = tone_bits[3];
        q_gray = {1'b0, tone_bits[4], tone_bits[5]};
      end
      MOD_QAM256: begin
        i_sign = tone_bits[0];
        i_gray = {tone_bits[1], tone_bits[2], tone_bits[3]};
        q_sign = tone_bits[4];
        q_gray = {tone_bits[5], tone_bits[6], tone_bits[7]};
      end
      default: begin
        i_sign = tone_bits[0];
        i_gray = 3'd0;
        q_sign = 1'b0;
        q_gray = 3'd0;
      end
    endcase
  end

  // TONE PIPELINE
  logic [2:0] m1_class;
  logic [2:0] m1_modulation;
  logic       m1_i_negative;
  logic       m1_q_negative;
  logic [2:0] m1_i_index;
  logic [2:0] m1_q_index;
  logic       m1_last;
  logic       m1_final;
  logic       m1_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid   <= 1'b0;
      tone_valid <= 1'b0;
    end else if (abort) begin
      m1_valid   <= 1'b0;
      tone_valid <= 1'b0;
    end else begin
      if (m1_free) begin
        m1_valid <= front_fire;
      end
      if (!tone_valid || tone_ready) begin
        tone_valid <= m1_valid;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (front_fire) begin
      m1_class      <= bin_class;
      m1_modulation <= symbol_modulation;
      m1_i_negative <= bin_data ? !i_sign : bin_negative;
      m1_q_negative <= bin_data ? !q_sign : bin_negative;
      m1_i_index    <= level_index(i_gray);
      m1_q_index    <= level_index(q_gray);
      m1_last       <= bin_end;
      m1_final      <= bin_end && last_symbol;
      m1_wide       <= wide;
    end
  end

  logic [15:0] i_magnitude;
  logic [15:0] q_magnitude;

  always_comb begin
    case (m1_class)
      CLASS_DATA: begin
        i_magnitude = level_magnitude(m1_modulation, m1_i_index);
        q_magnitude = (m1_modulation == MOD_BPSK) ? 16'd0 : level_magnitude(m1_modulation, m1_q_index);
      end
      CLASS_PILOT, CLASS_LTF: begin
        i_magnitude = 16'd16384;
        q_magnitude = 16'd0;
      end
      CLASS_STF: begin
        i_magnitude = 16'd23170;
        q_magnitude = 16'd23170;
      end
      default: begin
        i_magnitude = 16'd0;
        q_magnitude = 16'd0;
      end
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (m2_load) begin
      tone_data[31:16] <= m1_i_negative ? -i_magnitude : i_magnitude;
      tone_data[15:0]  <= m1_q_negative ? -q_magnitude : q_magnitude;
      tone_last        <= m1_last;
      tone_final       <= m1_final;
      tone_wide        <= m1_wide;
    end
  end

`ifndef SYNTHESIS
  // SEQUENCE GATE CHECK
  // Each gated register's next value on the free clock, as its own block above would load it. At an edge where
  // the gate is closed, every register behind it must already hold that value.
  logic        active_next;
  logic        wide_next;
  logic [2:0]  data_modulation_next;
  logic        data_repeat_next;
  logic [11:0] data_symbols_next;
  logic [1:0]  kind_next;
  logic [11:0] symbol_index_next;
  logic        gathering_next;
  logic [5:0]  bin_next;
  logic [4:0]  tone_count_next;
  logic [6:0]  scrambler_next;
  logic [5:0]  bit_count_next;
  logic        sequence_changes;

  always_comb begin
    active_next          = active;
    wide_next            = wide;
    data_modulation_next = data_modulation;
    data_repeat_next     = data_repeat;
    data_symbols_next    = data_symbols;
    kind_next            = kind;
    symbol_index_next    = symbol_index;
    gathering_next       = gathering;
    bin_next             = bin;
    tone_count_next      = tone_count;
    scrambler_next       = scrambler;
    if (abort) begin
      active_next    = 1'b0;
      gathering_next = 1'b0;
    end else if (ppdu_start) begin
      active_next       = 1'b1;
      wide_next         = ppdu_wide;
      data_repeat_next  = ppdu_mcs == 4'd10;
      data_symbols_next = ppdu_symbols;
      kind_next         = KIND_STF;
      symbol_index_next = '0;
      gathering_next    = 1'b0;
      bin_next          = '0;
      tone_count_next   = '0;
      scrambler_next    = '1;
      case (ppdu_mcs)
        4'd1, 4'd2:       data_modulation_next = MOD_QPSK;
        4'd3, 4'd4:       data_modulation_next = MOD_QAM16;
        4'd5, 4'd6, 4'd7: data_modulation_next = MOD_QAM64;
        4'd8, 4'd9:       data_modulation_next = MOD_QAM256;
        default:          data_modulation_next = MOD_BPSK;
      endcase
    end else begin
      if (gather_take) begin
        if (tone_count == half_tones - 5'd1) begin
          gathering_next  = 1'b0;
          tone_count_next = '0;
        end else begin
          tone_count_next = tone_count + 5'd1;
        end
      end
      if (front_fire && bin_data && tone_positive && symbol_repeat) begin
        tone_count_next = tone_count + 5'd1;
      end
      if (front_fire) begin
        bin_next = bin_end ? 6'd0 : bin + 6'd1;
      end
      if (symbol_end) begin
        tone_count_next = '0;
        if (kind == KIND_SIG || kind == KIND_DATA) begin
          scrambler_next = {scrambler[5:0], polarity};
        end
        if (last_symbol) begin
          active_next = 1'b0;
        end else if (kind_done) begin
          kind_next         = kind + 2'd1;
          symbol_index_next = '0;
          gathering_next    = kind != KIND_STF;
        end else begin
          symbol_index_next = symbol_index + 12'd1;
          gathering_next    = kind[1];
        end
      end
    end
  end

  always_comb begin
    bit_count_next = bit_count;
    if (abort || ppdu_start || symbol_end) begin
      bit_count_next = '0;
    end else if (word_take) begin
      bit_count_next = bit_count + 6'd32;
    end else if (gather_take || (front_fire && from_reservoir)) begin
      bit_count_next = bit_count - {2'b00, bits_per_tone};
    end
  end

  assign sequence_changes = {active_next, wide_next, data_modulation_next, data_repeat_next, data_symbols_next,
                             kind_next, symbol_index_next, gathering_next, bin_next, tone_count_next,
                             scrambler_next, bit_count_next}
                            != {active, wide, data_modulation, data_repeat, data_symbols, kind, symbol_index,
                                gathering, bin, tone_count, scrambler, bit_count};

  sequence_gate: assert property (@(posedge clk) disable iff (!rst_n)
    !sequence_open |-> !sequence_changes);
`endif

endmodule
