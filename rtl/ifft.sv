// Radix-2 in-place IFFT with one butterfly over four rotating regions of macro F.
module ifft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [31:0] tone_data,
  input  logic        tone_last,
  input  logic        tone_final,
  input  logic        tone_wide,
  output logic        sample_valid,
  input  logic        sample_ready,
  output logic [31:0] sample_data,
  output logic        sample_symbol,
  output logic        sample_final,
  output logic        sample_wide
);

  // PORT TAGS
  localparam logic [1:0] READ_NONE    = 2'd0;
  localparam logic [1:0] READ_SAMPLE  = 2'd1;
  localparam logic [1:0] READ_UPPER   = 2'd2;
  localparam logic [1:0] READ_LOWER   = 2'd3;

  // TWIDDLE ROM
  // W_64(m) for m = 0..31; the 32-point transform uses every second entry.
  function automatic logic [31:0] twiddle_rom(input logic [4:0] index);
    logic [31:0] w;
    case (index)
      5'd0:    w = {16'sd32767,  16'sd0};
      5'd1:    w = {16'sd32609,  16'sd3212};
      5'd2:    w = {16'sd32137,  16'sd6393};
      5'd3:    w = {16'sd31356,  16'sd9512};
      5'd4:    w = {16'sd30273,  16'sd12539};
      5'd5:    w = {16'sd28898,  16'sd15446};
      5'd6:    w = {16'sd27245,  16'sd18204};
      5'd7:    w = {16'sd25329,  16'sd20787};
      5'd8:    w = {16'sd23170,  16'sd23170};
      5'd9:    w = {16'sd20787,  16'sd25329};
      5'd10:   w = {16'sd18204,  16'sd27245};
      5'd11:   w = {16'sd15446,  16'sd28898};
      5'd12:   w = {16'sd12539,  16'sd30273};
      5'd13:   w = {16'sd9512,   16'sd31356};
      5'd14:   w = {16'sd6393,   16'sd32137};
      5'd15:   w = {16'sd3212,   16'sd32609};
      5'd16:   w = {16'sd0,      16'sd32767};
      5'd17:   w = {-16'sd3212,  16'sd32609};
      5'd18:   w = {-16'sd6393,  16'sd32137};
      5'd19:   w = {-16'sd9512,  16'sd31356};
      5'd20:   w = {-16'sd12539, 16'sd30273};
      5'd21:   w = {-16'sd15446, 16'sd28898};
      5'd22:   w = {-16'sd18204, 16'sd27245};
      5'd23:   w = {-16'sd20787, 16'sd25329};
      5'd24:   w = {-16'sd23170, 16'sd23170};
      5'd25:   w = {-16'sd25329, 16'sd20787};
      5'd26:   w = {-16'sd27245, 16'sd18204};
      5'd27:   w = {-16'sd28898, 16'sd15446};
      5'd28:   w = {-16'sd30273, 16'sd12539};
      5'd29:   w = {-16'sd31356, 16'sd9512};
      5'd30:   w = {-16'sd32137, 16'sd6393};
      default: w = {-16'sd32609, 16'sd3212};
    endcase
    return w;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    logic [15:0] result;
    if (value > 18'sd32767) begin
      result = 16'h7FFF;
    end else if (value < -18'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // Butterfly k of a stage pairs bins i and i + h, where i has a zero inserted into k at bit log2(h).
  function automatic logic [5:0] butterfly_address(input logic [4:0] butterfly, input logic [5:0] mask,
                                                   input logic lower);
    logic [5:0] upper;
    upper = (({1'b0, butterfly} & ~mask) << 1) | ({1'b0, butterfly} & mask);
    return lower ? (upper | (mask + 6'd1)) : upper;
  endfunction

  // REGION STATE
  logic [2:0] fill_pointer;
  logic [2:0] compute_pointer;
  logic [2:0] read_pointer;
  logic [3:0] region_wide;
  logic [3:0] region_final;
  logic [5:0] fill_bin;
  logic [2:0] regions_used;
  logic       fill_open;
  logic       compute_open;
  logic       readout_open;

  assign regions_used = fill_pointer - read_pointer;
  assign fill_open    = !regions_used[2];
  assign compute_open = compute_pointer != fill_pointer;
  assign readout_open = read_pointer != compute_pointer;

  // COMPUTE STATE
  logic [2:0] stage;
  logic [4:0] read_butterfly;
  logic       read_lower;
  logic       reads_done;
  logic [4:0] write_butterfly;
  logic       write_lower;
  logic [1:0] outstanding;
  logic [4:0] twiddle_index;                // j << s at N = 64, j << (s + 1) at N = 32
  logic [4:0] twiddle_stride;
  logic       compute_wide;
  logic [5:0] stage_mask;
  logic [4:0] last_butterfly;
  logic       last_stage;
  logic       compute_read;
  logic       compute_write;
  logic       compute_access;

  assign compute_wide   = region_wide[compute_pointer[1:0]];
  assign stage_mask     = (compute_wide ? 6'd31 : 6'd15) >> stage;
  assign last_butterfly = compute_wide ? 5'd31 : 5'd15;
  assign last_stage     = stage == (compute_wide ? 3'd5 : 3'd4);
  assign twiddle_stride = compute_wide ? 5'd1 << stage : 5'd2 << stage;

  // RESULT QUEUE
  // Up to three butterflies are between their reads and their writes. The upper result enters at the
  // operand stage and the lower one three cycles later, each into the entry of its butterfly.
  logic [1:0]  upper_slot;
  logic [1:0]  lower_slot;
  logic [1:0]  head_slot;
  logic [1:0]  results;
  logic [31:0] result_upper [3];
  logic [31:0] result_lower [3];

  assign compute_read   = compute_open && !reads_done && (read_lower || outstanding != 2'd3);
  assign compute_write  = results != 2'd0;
  assign compute_access = compute_read || compute_write;

  // READOUT STATE
  logic [6:0] read_position;
  logic       readout_wide;
  logic [6:0] last_position;
  logic       readout_last;
  logic [5:0] readout_index;
  logic [5:0] readout_address;
  logic       readout_pending;
  logic       readout_issue;
  logic [1:0] presented_read;
  logic [1:0] arriving_read;
  logic [2:0] presented_flags;
  logic [2:0] arriving_flags;

  assign readout_wide    = region_wide[read_pointer[1:0]];
  assign last_position   = readout_wide ? 7'd79 : 7'd39;
  assign readout_last    = read_position == last_position;
  assign readout_pending = presented_read == READ_SAMPLE || arriving_read == READ_SAMPLE;
  assign readout_issue   = readout_open && !readout_pending && !sample_valid;

  // The prefix index N - N/4 + p and the body index p - N/4 are the same value modulo N.
  always_comb begin
    if (readout_wide) begin
      readout_index = read_position[5:0] - 6'd16;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        readout_address[bit_index] = readout_index[5 - bit_index];
      end
    end else begin
      readout_index = {1'b0, read_position[4:0] - 5'd8};
      readout_address[5] = 1'b0;
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        readout_address[bit_index] = readout_index[4 - bit_index];
      end
    end
  end

  // PORT ARBITRATION
  // Readout first, then the butterfly, then the mapper's fill. A readout waits for an empty output register
  // rather than for sample_ready, so that no path runs from the shaper through here into the mapper.
  logic       grant_compute;
  logic       grant_fill;
  logic [7:0] next_address;
  logic [31:0] next_din;

  assign grant_compute = !readout_issue && compute_access;
  assign tone_ready    = fill_open && !readout_issue && !compute_access;
  assign grant_fill    = tone_ready && tone_valid;

  always_comb begin
    if (readout_issue) begin
      next_address = {read_pointer[1:0], readout_address};
    end else if (compute_read) begin
      next_address = {compute_pointer[1:0], butterfly_address(read_butterfly, stage_mask, read_lower)};
    end else if (compute_access) begin
      next_address = {compute_pointer[1:0], butterfly_address(write_butterfly, stage_mask, write_lower)};
    end else begin
      next_address = {fill_pointer[1:0], fill_bin};
    end
    if (compute_access) begin
      next_din = write_lower ? result_lower[head_slot] : result_upper[head_slot];
    end else begin
      next_din = tone_data;
    end
  end

  // CLOCK GATE
  logic       port_csb;
  logic       port_web;
  logic       datapath_clk;
  logic       datapath_enable;

  assign datapath_enable = tone_valid || regions_used != 3'd0 || fill_bin != 6'd0 || !port_csb
                           || arriving_read != READ_NONE;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // The region, compute and port control moves only in the cycles that open the datapath gate, and on an abort.
  // Its gate is also open in reset and for the first edge after it, so the reset values load where a simulator
  // sees no reset edge. The sample output and the read flags stay on the free clock: the output follows
  // sample_ready, and the flags load every cycle from the readout position, which an abort moves.
  logic control_clk;
  logic control_open;
  logic reset_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  assign control_open = datapath_enable || abort || reset_open;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_open),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // MACRO F
  logic [7:0]  port_address;
  logic [31:0] port_din;
  logic [31:0] port_dout;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_csb <= 1'b1;
      port_web <= 1'b1;
    end else if (abort) begin
      port_csb <= 1'b1;
      port_web <= 1'b1;
    end else begin
      port_csb <= !(readout_issue || grant_compute || grant_fill);
      port_web <= !(grant_fill || (grant_compute && !compute_read));
    end
  end

  always_ff @(posedge datapath_clk) begin
    port_address <= next_address;
    port_din     <= next_din;
  end

  sram_256x32 u_fft_ram (
    .clk  (datapath_clk),
    .csb  (port_csb),
    .web  (port_web),
    .addr (port_address),
    .din  (port_din),
    .dout (port_dout)
  );

  // READ TAGS
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      presented_read <= READ_NONE;
      arriving_read  <= READ_NONE;
    end else if (abort) begin
      presented_read <= READ_NONE;
      arriving_read  <= READ_NONE;
    end else begin
      if (readout_issue) begin
        presented_read <= READ_SAMPLE;
      end else if (grant_compute && compute_read) begin
        presented_read <= read_lower ? READ_LOWER : READ_UPPER;
      end else begin
        presented_read <= READ_NONE;
      end
      arriving_read <= presented_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      presented_flags <= '0;
      arriving_flags  <= '0;
    end else if (!abort) begin
      presented_flags <= {read_position == 7'd0, readout_last && region_final[read_pointer[1:0]], readout_wide};
      arriving_flags  <= presented_flags;
    end
  end

  // PIN REGISTERS
  logic [31:0] upper_data;
  logic [31:0] lower_data;

  always_ff @(posedge datapath_clk) begin
    if (arriving_read == READ_SAMPLE) begin
      sample_data <= port_dout;
    end
    if (arriving_read == READ_UPPER) begin
      upper_data <= port_dout;
    end
    if (arriving_read == READ_LOWER) begin
      lower_data <= port_dout;
    end
  end

  // SAMPLE OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample_symbol <= 1'b0;
      sample_final  <= 1'b0;
      sample_wide   <= 1'b0;
    end else if (abort) begin
      sample_valid <= 1'b0;
    end else if (arriving_read == READ_SAMPLE) begin
      sample_valid  <= 1'b1;
      sample_symbol <= arriving_flags[2];
      sample_final  <= arriving_flags[1];
      sample_wide   <= arriving_flags[0];
    end else if (sample_ready) begin
      sample_valid <= 1'b0;
    end
  end

  // BUTTERFLY
  // The rotation d w takes three products, k1 = w_re (d_re + d_im), k2 = d_re (w_im - w_re) and
  // k3 = d_im (w_re + w_im), with re = k1 - k3 and im = k1 + k2. The sums are exact, so the result is
  // the same as with four products.
  logic               operands_valid;
  logic               difference_valid;
  logic               product_valid;
  logic               rotated_valid;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic signed [17:0] difference_sum;
  logic signed [15:0] twiddle_re;
  logic signed [16:0] twiddle_difference;
  logic signed [16:0] twiddle_sum;
  logic signed [16:0] operand_difference_re;
  logic signed [16:0] operand_difference_im;
  logic [31:0]        twiddle;

  // Bit 0 of each sum and the rounded-off bits of each rotation are dropped by the >>> of the butterfly.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [33:0] rotated_re_full;
  logic signed [33:0] rotated_im_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign twiddle       = twiddle_rom(twiddle_index);
  assign sum_re        = $signed(upper_data[31:16]) + $signed(lower_data[31:16]);
  assign sum_im        = $signed(upper_data[15:0]) + $signed(lower_data[15:0]);

  assign operand_difference_re = $signed(upper_data[31:16]) - $signed(lower_data[31:16]);
  assign operand_difference_im = $signed(upper_data[15:0]) - $signed(lower_data[15:0]);

  always_ff @(posedge datapath_clk) begin
    if (operands_valid) begin
      difference_re            <= operand_difference_re;
      difference_im            <= operand_difference_im;
      difference_sum           <= operand_difference_re + operand_difference_im;
      twiddle_re               <= twiddle[31:16];
      twiddle_difference       <= $signed(twiddle[15:0]) - $signed(twiddle[31:16]);
      twiddle_sum              <= $signed(twiddle[31:16]) + $signed(twiddle[15:0]);
      result_upper[upper_slot] <= {sum_re[16:1], sum_im[16:1]};
    end
  end

  // Each product is taken as four partial products, split at bit 9 of its data operand and bit 8 of its
  // twiddle, and joined in the next stage. The multiplier maps every product at the width of its wider
  // operand, so operands of at most ten bits keep a stage to one partial-product tree.
  logic signed [17:0] k1_high_high;
  logic signed [17:0] k1_high_low;
  logic signed [17:0] k1_low_high;
  logic signed [17:0] k1_low_low;
  logic signed [17:0] k2_high_high;
  logic signed [17:0] k2_high_low;
  logic signed [17:0] k2_low_high;
  logic signed [17:0] k2_low_low;
  logic signed [17:0] k3_high_high;
  logic signed [17:0] k3_high_low;
  logic signed [17:0] k3_low_high;
  logic signed [17:0] k3_low_low;

  always_ff @(posedge datapath_clk) begin
    if (difference_valid) begin
      k1_high_high <= $signed(difference_sum[17:9]) * $signed(twiddle_re[15:8]);
      k1_high_low  <= $signed(difference_sum[17:9]) * $signed({1'b0, twiddle_re[7:0]});
      k1_low_high  <= $signed({1'b0, difference_sum[8:0]}) * $signed(twiddle_re[15:8]);
      k1_low_low   <= $signed({1'b0, difference_sum[8:0]}) * $signed({1'b0, twiddle_re[7:0]});
      k2_high_high <= $signed(difference_re[16:9]) * $signed(twiddle_difference[16:8]);
      k2_high_low  <= $signed(difference_re[16:9]) * $signed({1'b0, twiddle_difference[7:0]});
      k2_low_high  <= $signed({1'b0, difference_re[8:0]}) * $signed(twiddle_difference[16:8]);
      k2_low_low   <= $signed({1'b0, difference_re[8:0]}) * $signed({1'b0, twiddle_difference[7:0]});
      k3_high_high <= $signed(difference_im[16:9]) * $signed(twiddle_sum[16:8]);
      k3_high_low  <= $signed(difference_im[16:9]) * $signed({1'b0, twiddle_sum[7:0]});
      k3_low_high  <= $signed({1'b0, difference_im[8:0]}) * $signed(twiddle_sum[16:8]);
      k3_low_low   <= $signed({1'b0, difference_im[8:0]}) * $signed({1'b0, twiddle_sum[7:0]});
    end
  end

  function automatic logic signed [33:0] join_product(input logic signed [17:0] high_high,
                                                      input logic signed [17:0] high_low,
                                                      input logic signed [17:0] low_high,
                                                      input logic signed [17:0] low_low);
    return (34'(high_high) <<< 17) + (34'(high_low) <<< 9) + (34'(low_high) <<< 8) + 34'(low_low);
  endfunction

  // The joined products are registered, and the rotation's sums and rounding follow in the stage that
  // writes the result.
  logic signed [33:0] k1;
  logic signed [33:0] k2;
  logic signed [33:0] k3;

  always_ff @(posedge datapath_clk) begin
    if (product_valid) begin
      k1 <= join_product(k1_high_high, k1_high_low, k1_low_high, k1_low_low);
      k2 <= join_product(k2_high_high, k2_high_low, k2_low_high, k2_low_low);
      k3 <= join_product(k3_high_high, k3_high_low, k3_low_high, k3_low_low);
    end
  end

  assign rotated_re_full = k1 - k3 + 34'sd32768;
  assign rotated_im_full = k1 + k2 + 34'sd32768;

  always_ff @(posedge datapath_clk) begin
    if (rotated_valid) begin
      result_lower[lower_slot] <= {saturate16(rotated_re_full[33:16]), saturate16(rotated_im_full[33:16])};
    end
  end

  // COMPUTE SEQUENCE
  logic write_issue;
  logic lower_write_issue;
  logic stage_end;

  assign write_issue       = grant_compute && !compute_read;
  assign lower_write_issue = write_issue && write_lower;
  assign stage_end         = lower_write_issue && reads_done && write_butterfly == last_butterfly;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage            <= '0;
      read_butterfly   <= '0;
      read_lower       <= 1'b0;
      reads_done       <= 1'b0;
      write_butterfly  <= '0;
      write_lower      <= 1'b0;
      outstanding      <= '0;
      twiddle_index    <= '0;
      operands_valid   <= 1'b0;
      difference_valid <= 1'b0;
      product_valid    <= 1'b0;
      rotated_valid    <= 1'b0;
      upper_slot       <= '0;
      lower_slot       <= '0;
      head_slot        <= '0;
      results          <= '0;
    end else if (abort) begin
      stage            <= '0;
      read_butterfly   <= '0;
      read_lower       <= 1'b0;
      reads_done       <= 1'b0;
      write_butterfly  <= '0;
      write_lower      <= 1'b0;
      outstanding      <= '0;
      twiddle_index    <= '0;
      operands_valid   <= 1'b0;
      difference_valid <= 1'b0;
      product_valid    <= 1'b0;
      rotated_valid    <= 1'b0;
      upper_slot       <= '0;
      lower_slot       <= '0;
      head_slot        <= '0;
      results          <= '0;
    end else begin
      operands_valid   <= arriving_read == READ_LOWER;
      difference_valid <= operands_valid;
      product_valid    <= difference_valid;
      rotated_valid    <= product_valid;

      if (grant_compute && compute_read) begin
        read_lower <= !read_lower;
        if (read_lower) begin
          read_butterfly <= read_butterfly + 5'd1;
          reads_done     <= read_butterfly == last_butterfly;
        end
      end

      if (write_issue) begin
        write_lower <= !write_lower;
        if (write_lower) begin
          write_butterfly <= write_butterfly + 5'd1;
          head_slot       <= next_slot(head_slot);
        end
      end

      case ({grant_compute && compute_read && !read_lower, lower_write_issue})
        2'b10:   outstanding <= outstanding + 2'd1;
        2'b01:   outstanding <= outstanding - 2'd1;
        default: outstanding <= outstanding;
      endcase

      case ({rotated_valid, lower_write_issue})
        2'b10:   results <= results + 2'd1;
        2'b01:   results <= results - 2'd1;
        default: results <= results;
      endcase

      if (operands_valid) begin
        twiddle_index    <= twiddle_index + twiddle_stride;
        upper_slot       <= next_slot(upper_slot);
      end
      if (rotated_valid) begin
        lower_slot <= next_slot(lower_slot);
      end

      if (stage_end) begin
        stage            <= last_stage ? 3'd0 : stage + 3'd1;
        read_butterfly   <= '0;
        reads_done       <= 1'b0;
        write_butterfly  <= '0;
        twiddle_index    <= '0;
      end
    end
  end

  // REGION SEQUENCE
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer    <= '0;
      compute_pointer <= '0;
      read_pointer    <= '0;
      region_wide     <= '0;
      region_final    <= '0;
      fill_bin        <= '0;
      read_position   <= '0;
    end else if (abort) begin
      fill_pointer    <= '0;
      compute_pointer <= '0;
      read_pointer    <= '0;
      fill_bin        <= '0;
      read_position   <= '0;
    end else begin
      if (grant_fill) begin
        if (tone_last) begin
          fill_bin                         <= '0;
          fill_pointer                     <= fill_pointer + 3'd1;
          region_wide[fill_pointer[1:0]]   <= tone_wide;
          region_final[fill_pointer[1:0]]  <= tone_final;
        end else begin
          fill_bin <= fill_bin + 6'd1;
        end
      end

      if (stage_end && last_stage) begin
        compute_pointer <= compute_pointer + 3'd1;
      end

      if (readout_issue) begin
        if (readout_last) begin
          read_position <= '0;
          read_pointer  <= read_pointer + 3'd1;
        end else begin
          read_position <= read_position + 7'd1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // CONTROL GATE CHECK
  // Each gated register's next value on the free clock, as its own block above would load it. At an edge where
  // the gate is closed, every register behind it must already hold that value.
  logic       port_csb_next;
  logic       port_web_next;
  logic [1:0] presented_read_next;
  logic [1:0] arriving_read_next;
  logic [2:0] stage_next;
  logic [4:0] read_butterfly_next;
  logic       read_lower_next;
  logic       reads_done_next;
  logic [4:0] write_butterfly_next;
  logic       write_lower_next;
  logic [1:0] outstanding_next;
  logic [4:0] twiddle_index_next;
  logic       operands_valid_next;
  logic       difference_valid_next;
  logic       product_valid_next;
  logic       rotated_valid_next;
  logic [1:0] upper_slot_next;
  logic [1:0] lower_slot_next;
  logic [1:0] head_slot_next;
  logic [1:0] results_next;
  logic [2:0] fill_pointer_next;
  logic [2:0] compute_pointer_next;
  logic [2:0] read_pointer_next;
  logic [3:0] region_wide_next;
  logic [3:0] region_final_next;
  logic [5:0] fill_bin_next;
  logic [6:0] read_position_next;
  logic       control_changes;

  always_comb begin
    port_csb_next       = !(readout_issue || grant_compute || grant_fill);
    port_web_next       = !(grant_fill || (grant_compute && !compute_read));
    presented_read_next = READ_NONE;
    arriving_read_next  = presented_read;
    if (abort) begin
      port_csb_next      = 1'b1;
      port_web_next      = 1'b1;
      arriving_read_next = READ_NONE;
    end else if (readout_issue) begin
      presented_read_next = READ_SAMPLE;
    end else if (grant_compute && compute_read) begin
      presented_read_next = read_lower ? READ_LOWER : READ_UPPER;
    end
  end

  always_comb begin
    stage_next            = stage;
    read_butterfly_next   = read_butterfly;
    read_lower_next       = read_lower;
    reads_done_next       = reads_done;
    write_butterfly_next  = write_butterfly;
    write_lower_next      = write_lower;
    outstanding_next      = outstanding;
    twiddle_index_next    = twiddle_index;
    operands_valid_next   = arriving_read == READ_LOWER;
    difference_valid_next = operands_valid;
    product_valid_next    = difference_valid;
    rotated_valid_next    = product_valid;
    upper_slot_next       = upper_slot;
    lower_slot_next       = lower_slot;
    head_slot_next        = head_slot;
    results_next          = results;
    if (abort) begin
      stage_next            = '0;
      read_butterfly_next   = '0;
      read_lower_next       = 1'b0;
      reads_done_next       = 1'b0;
      write_butterfly_next  = '0;
      write_lower_next      = 1'b0;
      outstanding_next      = '0;
      twiddle_index_next    = '0;
      operands_valid_next   = 1'b0;
      difference_valid_next = 1'b0;
      product_valid_next    = 1'b0;
      rotated_valid_next    = 1'b0;
      upper_slot_next       = '0;
      lower_slot_next       = '0;
      head_slot_next        = '0;
      results_next          = '0;
    end else begin
      if (grant_compute && compute_read) begin
        read_lower_next = !read_lower;
        if (read_lower) begin
          read_butterfly_next = read_butterfly + 5'd1;
          reads_done_next     = read_butterfly == last_butterfly;
        end
      end
      if (write_issue) begin
        write_lower_next = !write_lower;
        if (write_lower) begin
          write_butterfly_next = write_butterfly + 5'd1;
          head_slot_next       = next_slot(head_slot);
        end
      end
      case ({grant_compute && compute_read && !read_lower, lower_write_issue})
        2'b10:   outstanding_next = outstanding + 2'd1;
        2'b01:   outstanding_next = outstanding - 2'd1;
        default: outstanding_next = outstanding;
      endcase
      case ({rotated_valid, lower_write_issue})
        2'b10:   results_next = results + 2'd1;
        2'b01:   results_next = results - 2'd1;
        default: results_next = results;
      endcase
      if (operands_valid) begin
        twiddle_index_next = twiddle_index + twiddle_stride;
        upper_slot_next    = next_slot(upper_slot);
      end
      if (rotated_valid) begin
        lower_slot_next = next_slot(lower_slot);
      end
      if (stage_end) begin
        stage_next           = last_stage ? 3'd0 : stage + 3'd1;
        read_butterfly_next  = '0;
        reads_done_next      = 1'b0;
        write_butterfly_next = '0;
        twiddle_index_next   = '0;
      end
    end
  end

  always_comb begin
    fill_pointer_next    = fill_pointer;
    compute_pointer_next = compute_pointer;
    read_pointer_next    = read_pointer;
    region_wide_next     = region_wide;
    region_final_next    = region_final;
    fill_bin_next        = fill_bin;
    read_position_next   = read_position;
    if (abort) begin
      fill_pointer_next    = '0;
      compute_pointer_next = '0;
      read_pointer_next    = '0;
      fill_bin_next        = '0;
      read_position_next   = '0;
    end else begin
      if (grant_fill) begin
        if (tone_last) begin
          fill_bin_next                        = '0;
          fill_pointer_next                    = fill_pointer + 3'd1;
          region_wide_next[fill_pointer[1:0]]  = tone_wide;
          region_final_next[fill_pointer[1:0]] = tone_final;
        end else begin
          fill_bin_next = fill_bin + 6'd1;
        end
      end
      if (stage_end && last_stage) begin
        compute_pointer_next = compute_pointer + 3'd1;
      end
      if (readout_issue) begin
        if (readout_last) begin
          read_position_next = '0;
          read_pointer_next  = read_pointer + 3'd1;
        end else begin
          read_position_next = read_position + 7'd1;
        end
      end
    end
  end

  assign control_changes = {port_csb_next, port_web_next, presented_read_next, arriving_read_next, stage_next,
                            read_butterfly_next, read_lower_next, reads_done_next, write_butterfly_next,
                            write_lower_next, outstanding_next, twiddle_index_next, operands_valid_next,
                            difference_valid_next, product_valid_next, rotated_valid_next, upper_slot_next,
                            lower_slot_next, head_slot_next, results_next, fill_pointer_next, compute_pointer_next,
                            read_pointer_next, region_wide_next, region_final_next, fill_bin_next,
                            read_position_next}
                           != {port_csb, port_web, presented_read, arriving_read, stage, read_butterfly, read_lower,
                               reads_done, write_butterfly, write_lower, outstanding, twiddle_index, operands_valid,
                               difference_valid, product_valid, rotated_valid, upper_slot, lower_slot, head_slot,
                               results, fill_pointer, compute_pointer, read_pointer, region_wide, region_final,
                               fill_bin, read_position};

  control_gate: assert property (@(posedge clk) disable iff (!rst_n)
    !control_open |-> !control_changes);
`endif

endmodule
