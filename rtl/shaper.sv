// Symbol windowing and halfband interpolation to 16 Msps at one sample every five cycles.
module shaper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [31:0] sample_data,
  input  logic        sample_symbol,
  input  logic        sample_final,
  input  logic        sample_wide,
  input  logic        hold,
  output logic        shaped_valid,
  output logic [31:0] shaped_data,
  output logic        shaped_first,
  output logic        shaped_last,
  output logic        underrun
);

  // Stage 3 gives the 16 Msps output. Stage 0 runs only for 1 MHz PPDUs, whose base rate is half.
  localparam int STAGES = 4;

  function automatic logic [15:0] saturate16(input logic signed [16:0] value);
    logic [15:0] result;
    if (value > 17'sd32767) begin
      result = 16'h7FFF;
    end else if (value < -17'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // PPDU STATE
  logic       active;
  logic       wide;
  logic       started;
  logic [2:0] slot;
  logic       start_ppdu;

  // STAGE STATE
  // A stage holds one pair: the even output, which is the centre of its window, and the odd output
  // from the filter engine. It shifts its window only after both have been taken.
  logic [STAGES-1:0] stage_used;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] held;
  logic [STAGES-1:0] even_taken;
  logic [STAGES-1:0] odd_ready;
  logic [STAGES-1:0] request;
  logic [STAGES-1:0] ended;
  logic [STAGES-1:0] final_pair;
  logic [1:0]        primed [STAGES];
  logic [1:0]        tail [STAGES];
  logic [191:0]      stage_taps [STAGES];
  logic [31:0]       odd_result [STAGES];

  logic [STAGES-1:0] output_available;
  logic [STAGES-1:0] output_final;
  logic [31:0]       output_value [STAGES];
  logic [STAGES-1:0] input_available;
  logic [STAGES-1:0] input_final;
  logic [31:0]       input_value [STAGES];
  logic [STAGES-1:0] shift;
  logic [STAGES-1:0] take_input;
  logic [STAGES-1:0] consumed;

  // WINDOWING
  logic [31:0] previous_x0;
  logic [6:0]  position;
  logic [6:0]  sample_index;
  logic        base_take;
  // Bit 0 of each sum falls to the >>> 1 of the average.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] average_re;
  logic [16:0] average_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] base_value;

  assign sample_index = sample_symbol ? 7'd0 : position;
  assign average_re   = {sample_data[31], sample_data[31:16]} + {previous_x0[31], previous_x0[31:16]};
  assign average_im   = {sample_data[15], sample_data[15:0]} + {previous_x0[15], previous_x0[15:0]};
  assign base_value   = sample_symbol ? {average_re[16:1], average_im[16:1]} : sample_data;

  // STAGE LINKS
  logic output_slot;
  logic output_give;

  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      stage_used[k]       = (k != 0) || !wide;
      stage_first[k]      = (k == 0) || (k == 1 && wide);
      output_available[k] = held[k] && (!even_taken[k] || odd_ready[k]);
      output_final[k]     = even_taken[k] && final_pair[k];
      output_value[k]     = even_taken[k] ? odd_result[k] : stage_taps[k][95:64];
    end
  end

  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      if (stage_first[k]) begin
        input_available[k] = sample_valid;
        input_final[k]     = sample_final;
        input_value[k]     = base_value;
      end else begin
        input_available[k] = output_available[k - 1];
        input_final[k]     = output_final[k - 1];
        input_value[k]     = output_value[k - 1];
      end
      shift[k]      = active && stage_used[k] && !held[k] && (ended[k] ? tail[k] != 2'd3 : input_available[k]);
      take_input[k] = shift[k] && !ended[k];
    end
  end

  always_comb begin
    for (int k = 0; k < STAGES - 1; k++) begin
      consumed[k] = take_input[k + 1] && !stage_first[k + 1];
    end
    consumed[STAGES - 1] = output_give;
  end

  assign base_take    = wide ? take_input[1] : take_input[0];
  assign sample_ready = active && (wide ? !held[1] && !ended[1] : !held[0] && !ended[0]);
  assign start_ppdu   = !active && sample_valid && !hold;

  // CLOCK GATES
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active || start_ppdu),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // WINDOWS
  // Each window is x[n-2] .. x[n+3] of its stage, oldest first, behind its own gate that opens on a shift.
  for (genvar k = 0; k < STAGES; k++) begin : g_window
    logic        window_clk;
    logic [31:0] window [6];

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (shift[k] || start_ppdu),
      .test_enable (scan_en),
      .gclk        (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (start_ppdu) begin
        for (int i = 0; i < 6; i++) begin
          window[i] <= '0;
        end
      end else begin
        for (int i = 0; i < 5; i++) begin
          window[i] <= window[i + 1];
        end
        window[5] <= ended[k] ? 32'd0 : input_value[k];
      end
    end

    assign stage_taps[k] = {window[5], window[4], window[3], window[2], window[1], window[0]};
  end

  // FILTER ENGINE
  // Odd outputs are (25 (6a - b) + 3c + 128) >>> 8 with a = x[n] + x[n+1], b = x[n-1] + x[n+2] and
  // c = x[n-2] + x[n+3], which is 150a - 25b + 3c + 128 from shifts and adds.
  logic              issue;
  logic [1:0]        issue_stage;
  logic [191:0]      taps;
  logic              e1_valid;
  logic              e2_valid;
  logic              e3_valid;
  logic [1:0]        e1_stage;
  logic [1:0]        e2_stage;
  logic [1:0]        e3_stage;
  logic signed [16:0] e1_a [2];
  logic signed [16:0] e1_b [2];
  logic signed [16:0] e1_c [2];
  logic signed [19:0] e2_t [2];
  logic signed [18:0] e2_c [2];
  logic signed [16:0] e3_y [2];

  always_comb begin
    issue       = request != '0;
    issue_stage = 2'd0;
    for (int k = 0; k < STAGES; k++) begin
      if (request[k]) begin
        issue_stage = 2'(k);
      end
    end
  end

  assign taps = stage_taps[issue_stage];

  // The low 8 bits of each sum fall to the final >>> 8.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] e3_sum [2];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      e3_sum[c] = (25'(e2_t[c]) <<< 4) + (25'(e2_t[c]) <<< 3) + 25'(e2_t[c]) + 25'(e2_c[c]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (issue) begin
        e1_a[c] <= $signed(taps[64 + 16 * (1 - c) +: 16]) + $signed(taps[96 + 16 * (1 - c) +: 16]);
        e1_b[c] <= $signed(taps[32 + 16 * (1 - c) +: 16]) + $signed(taps[128 + 16 * (1 - c) +: 16]);
        e1_c[c] <= $signed(taps[0 + 16 * (1 - c) +: 16]) + $signed(taps[160 + 16 * (1 - c) +: 16]);
      end
      if (e1_valid) begin
        e2_t[c] <= (20'(e1_a[c]) <<< 2) + (20'(e1_a[c]) <<< 1) - 20'(e1_b[c]);
        e2_c[c] <= (19'(e1_c[c]) <<< 1) + 19'(e1_c[c]) + 19'sd128;
      end
      if (e2_valid) begin
        e3_y[c] <= e3_sum[c][24:8];
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < STAGES; k++) begin
      if (e3_valid && e3_stage == 2'(k)) begin
        odd_result[k] <= {saturate16(e3_y[0]), saturate16(e3_y[1])};
      end
    end
  end

  // CONTROL GATE
  // The stage control, the filter engine's control and the PPDU state change only at a PPDU's start, on an
  // abort, while the PPDU is active, or while a filter request, a result or a stage tag is still moving after
  // the PPDU has ended. An abort clears the valid bits but not the tags, which then shift out to 0. The gate is
  // also open in reset and for the first edge after it, so the reset values load where a simulator sees no reset
  // edge. The output strobes stay on the free clock, since each falls in the cycle after it rises.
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

  assign control_open = active || start_ppdu || abort || e1_valid || e2_valid || e3_valid || (request != '0)
                        || ({e1_stage, e2_stage, e3_stage} != '0) || reset_open;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_open),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e1_stage <= '0;
      e2_stage <= '0;
      e3_stage <= '0;
    end else if (abort || start_ppdu) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else begin
      e1_valid <= issue;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e1_stage <= issue_stage;
      e2_stage <= e1_stage;
      e3_stage <= e2_stage;
    end
  end

  // STAGE CONTROL
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= '0;
      even_taken <= '0;
      odd_ready  <= '0;
      request    <= '0;
      ended      <= '0;
      final_pair <= '0;
      for (int k = 0; k < STAGES; k++) begin
        primed[k] <= '0;
        tail[k]   <= '0;
      end
    end else if (abort || start_ppdu) begin
      held       <= '0;
      even_taken <= '0;
      odd_ready  <= '0;
      request    <= '0;
      ended      <= '0;
      final_pair <= '0;
      for (int k = 0; k < STAGES; k++) begin
        primed[k] <= '0;
        tail[k]   <= '0;
      end
    end else begin
      for (int k = 0; k < STAGES; k++) begin
        if (shift[k]) begin
          if (ended[k]) begin
            tail[k] <= tail[k] + 2'd1;
          end
          if (take_input[k] && input_final[k]) begin
            ended[k] <= 1'b1;
          end
          if (primed[k] != 2'd3) begin
            primed[k] <= primed[k] + 2'd1;
          end else begin
            held[k]       <= 1'b1;
            even_taken[k] <= 1'b0;
            odd_ready[k]  <= 1'b0;
            request[k]    <= 1'b1;
            final_pair[k] <= ended[k] && tail[k] == 2'd2;
          end
        end
        if (consumed[k]) begin
          if (even_taken[k]) begin
            held[k] <= 1'b0;
          end else begin
            even_taken[k] <= 1'b1;
          end
        end
        if (issue && issue_stage == 2'(k)) begin
          request[k] <= 1'b0;
        end
        if (e3_valid && e3_stage == 2'(k)) begin
          odd_ready[k] <= 1'b1;
        end
      end
    end
  end

  // BASE INPUT
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (start_ppdu) begin
      position <= '0;
    end else if (base_take) begin
      position <= sample_index + 7'd1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (start_ppdu) begin
      previous_x0 <= '0;
    end else if (base_take && sample_index == (wide ? 7'd16 : 7'd8)) begin
      previous_x0 <= sample_data;
    end
  end

  // OUTPUT
  // Output starts once every stage holds a full pair, and from then on each stage refills well before
  // its next pair is due, so the five-cycle strobe has no gap unless the IFFT falls behind.
  logic all_full;
  logic launch;

  always_comb begin
    all_full = 1'b1;
    for (int k = 0; k < STAGES; k++) begin
      if (stage_used[k] && !(held[k] && odd_ready[k])) begin
        all_full = 1'b0;
      end
    end
  end

  assign launch      = active && !started && all_full;
  assign output_slot = launch || (started && slot == 3'd4);
  assign output_give = output_slot && output_available[STAGES - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shaped_valid <= 1'b0;
      shaped_first <= 1'b0;
      shaped_last  <= 1'b0;
      underrun     <= 1'b0;
    end else if (abort) begin
      shaped_valid <= 1'b0;
      underrun     <= 1'b0;
    end else begin
      shaped_valid <= output_give;
      shaped_first <= launch;
      shaped_last  <= output_give && output_final[STAGES - 1];
      underrun     <= output_slot && !output_give;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      wide    <= 1'b0;
      started <= 1'b0;
      slot    <= '0;
    end else if (abort) begin
      active  <= 1'b0;
      started <= 1'b0;
    end else begin
      if (start_ppdu) begin
        active <= 1'b1;
        wide   <= sample_wide;
      end
      if (launch) begin
        started <= 1'b1;
        slot    <= '0;
      end else if (started) begin
        slot <= (slot == 3'd4) ? 3'd0 : slot + 3'd1;
      end
      if ((output_give && output_final[STAGES - 1]) || (output_slot && !output_give)) begin
        active  <= 1'b0;
        started <= 1'b0;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (output_give) begin
      shaped_data <= output_value[STAGES - 1];
    end
  end

`ifndef SYNTHESIS
  // CONTROL GATE CHECK
  // Each gated register's next value on the free clock, as its own block above would load it. At an edge where
  // the gate is closed, every register behind it must already hold that value.
  logic              e1_valid_next;
  logic              e2_valid_next;
  logic              e3_valid_next;
  logic [1:0]        e1_stage_next;
  logic [1:0]        e2_stage_next;
  logic [1:0]        e3_stage_next;
  logic [STAGES-1:0] held_next;
  logic [STAGES-1:0] even_taken_next;
  logic [STAGES-1:0] odd_ready_next;
  logic [STAGES-1:0] request_next;
  logic [STAGES-1:0] ended_next;
  logic [STAGES-1:0] final_pair_next;
  logic [1:0]        primed_next [STAGES];
  logic [1:0]        tail_next [STAGES];
  logic [6:0]        position_next;
  logic              active_next;
  logic              wide_next;
  logic              started_next;
  logic [2:0]        slot_next;
  logic              control_changes;

  always_comb begin
    e1_valid_next = e1_valid;
    e2_valid_next = e2_valid;
    e3_valid_next = e3_valid;
    e1_stage_next = e1_stage;
    e2_stage_next = e2_stage;
    e3_stage_next = e3_stage;
    if (abort || start_ppdu) begin
      e1_valid_next = 1'b0;
      e2_valid_next = 1'b0;
      e3_valid_next = 1'b0;
    end else begin
      e1_valid_next = issue;
      e2_valid_next = e1_valid;
      e3_valid_next = e2_valid;
      e1_stage_next = issue_stage;
      e2_stage_next = e1_stage;
      e3_stage_next = e2_stage;
    end
  end

  always_comb begin
    held_next       = held;
    even_taken_next = even_taken;
    odd_ready_next  = odd_ready;
    request_next    = request;
    ended_next      = ended;
    final_pair_next = final_pair;
    for (int k = 0; k < STAGES; k++) begin
      primed_next[k] = primed[k];
      tail_next[k]   = tail[k];
    end
    if (abort || start_ppdu) begin
      held_next       = '0;
      even_taken_next = '0;
      odd_ready_next  = '0;
      request_next    = '0;
      ended_next      = '0;
      final_pair_next = '0;
      for (int k = 0; k < STAGES; k++) begin
        primed_next[k] = '0;
        tail_next[k]   = '0;
      end
    end else begin
      for (int k = 0; k < STAGES; k++) begin
        if (shift[k]) begin
          if (ended[k]) begin
            tail_next[k] = tail[k] + 2'd1;
          end
          if (take_input[k] && input_final[k]) begin
            ended_next[k] = 1'b1;
          end
          if (primed[k] != 2'd3) begin
            primed_next[k] = primed[k] + 2'd1;
          end else begin
            held_next[k]       = 1'b1;
            even_taken_next[k] = 1'b0;
            odd_ready_next[k]  = 1'b0;
            request_next[k]    = 1'b1;
            final_pair_next[k] = ended[k] && tail[k] == 2'd2;
          end
        end
        if (consumed[k]) begin
          if (even_taken[k]) begin
            held_next[k] = 1'b0;
          end else begin
            even_taken_next[k] = 1'b1;
          end
        end
        if (issue && issue_stage == 2'(k)) begin
          request_next[k] = 1'b0;
        end
        if (e3_valid && e3_stage == 2'(k)) begin
          odd_ready_next[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    position_next = position;
    if (start_ppdu) begin
      position_next = '0;
    end else if (base_take) begin
      position_next = sample_index + 7'd1;
    end
  end

  always_comb begin
    active_next  = active;
    wide_next    = wide;
    started_next = started;
    slot_next    = slot;
    if (abort) begin
      active_next  = 1'b0;
      started_next = 1'b0;
    end else begin
      if (start_ppdu) begin
        active_next = 1'b1;
        wide_next   = sample_wide;
      end
      if (launch) begin
        started_next = 1'b1;
        slot_next    = '0;
      end else if (started) begin
        slot_next = (slot == 3'd4) ? 3'd0 : slot + 3'd1;
      end
      if ((output_give && output_final[STAGES - 1]) || (output_slot && !output_give)) begin
        active_next  = 1'b0;
        started_next = 1'b0;
      end
    end
  end

  always_comb begin
    control_changes = {e1_valid_next, e2_valid_next, e3_valid_next, e1_stage_next, e2_stage_next, e3_stage_next,
                       held_next, even_taken_next, odd_ready_next, request_next, ended_next, final_pair_next,
                       position_next, active_next, wide_next, started_next, slot_next}
                      != {e1_valid, e2_valid, e3_valid, e1_stage, e2_stage, e3_stage, held, even_taken, odd_ready,
                          request, ended, final_pair, position, active, wide, started, slot};
    for (int k = 0; k < STAGES; k++) begin
      control_changes = control_changes || ({primed_next[k], tail_next[k]} != {primed[k], tail[k]});
    end
  end

  control_gate: assert property (@(posedge clk) disable iff (!rst_n)
    !control_open |-> !control_changes);
`endif

endmodule
