// Configuration, status and event registers seen on the encoder and status streams.
module register_file #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reset_open,     // set in reset and for the first edge after it

  input  logic         write_valid,
  input  logic [15:0]  write_address,
  input  logic [31:0]  write_data,

  input  logic [15:0]  read_address,
  output logic [31:0]  read_data,

  input  logic         event_read_drop,
  input  logic         event_fifo_fault,
  input  logic         event_abort,
  input  logic         event_abort_pair,     // with event_abort: the event stopped two PPDUs
  input  logic         event_bad_packet,
  input  logic         event_capture_cancel,
  input  logic [9:0]   status,
  input  logic         capture_locked,

  output logic         dpd_enable,
  output logic         auto_corr,
  output logic [4:0]   dpd_shift,
  output logic [4:0]   basis_shift,
  output logic [9:0]   loop_delay,
  output logic [15:0]  capture_start,
  output logic [383:0] coef,
  output logic         cmd_arm,
  output logic         cmd_expand,
  output logic         cmd_correlate
);

  // ADDRESS MAP
  localparam logic [15:0] ADDRESS_ID            = 16'h000;
  localparam logic [15:0] ADDRESS_CAPS          = 16'h001;
  localparam logic [15:0] ADDRESS_CTRL          = 16'h002;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h003;
  localparam logic [15:0] ADDRESS_FLAGS         = 16'h004;
  localparam logic [15:0] ADDRESS_DISCARDS      = 16'h005;
  localparam logic [15:0] ADDRESS_ABORTS        = 16'h006;
  localparam logic [15:0] ADDRESS_DPD_SHIFT     = 16'h008;
  localparam logic [15:0] ADDRESS_BASIS_SHIFT   = 16'h009;
  localparam logic [15:0] ADDRESS_LOOP_DELAY    = 16'h00A;
  localparam logic [15:0] ADDRESS_CAPTURE_START = 16'h00B;
  localparam logic [15:0] ADDRESS_COMMAND       = 16'h00C;
  localparam logic [15:0] ADDRESS_COEF          = 16'h010;
  localparam int          COEF_COUNT            = 12;

  localparam logic [31:0] ID_VALUE   = 32'h4D54_0100;
  localparam logic [31:0] CAPS_VALUE = {8'd0, 8'd12, 4'd4, 8'd255, 4'(LANES)};

  // WRITE DECODE
  logic write_ctrl;
  logic write_flags;
  logic write_dpd_shift;
  logic write_basis_shift;
  logic write_loop_delay;
  logic write_capture_start;
  logic write_command;
  logic [COEF_COUNT-1:0] write_coef;

  assign write_ctrl          = write_valid && (write_address == ADDRESS_CTRL);
  assign write_flags         = write_valid && (write_address == ADDRESS_FLAGS);
  assign write_dpd_shift     = write_valid && (write_address == ADDRESS_DPD_SHIFT);
  assign write_basis_shift   = write_valid && (write_address == ADDRESS_BASIS_SHIFT);
  assign write_loop_delay    = write_valid && (write_address == ADDRESS_LOOP_DELAY) && !capture_locked;
  assign write_capture_start = write_valid && (write_address == ADDRESS_CAPTURE_START) && !capture_locked;
  assign write_command       = write_valid && (write_address == ADDRESS_COMMAND);

  always_comb begin
    for (int b = 0; b < COEF_COUNT; b++) begin
      write_coef[b] = write_valid && (write_address == ADDRESS_COEF + 16'(b));
    end
  end

  // GATED CLOCK
  // The gate also opens in reset and on the first edge after it, so the reset values load even where a
  // simulator sees no reset edge. The extra edge loads nothing, since no write is valid then.
  logic register_clk;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write_valid || reset_open),
    .test_enable (scan_en),
    .gclk        (register_clk)
  );

  // CONFIGURATION REGISTERS
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      dpd_enable    <= 1'b0;
      auto_corr     <= 1'b0;
      dpd_shift     <= 5'd22;
      basis_shift   <= 5'd15;
      loop_delay    <= '0;
      capture_start <= '0;
    end else begin
      if (write_ctrl) begin
        dpd_enable <= write_data[0];
        auto_corr  <= write_data[1];
      end
      if (write_dpd_shift) begin
        dpd_shift <= write_data[4:0];
      end
      if (write_basis_shift) begin
        basis_shift <= write_data[4:0];
      end
      if (write_loop_delay) begin
        loop_delay <= write_data[9:0];
      end
      if (write_capture_start) begin
        capture_start <= write_data[15:0];
      end
    end
  end

  // COEFFICIENTS
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef <= '0;
    end else begin
      for (int b = 0; b < COEF_COUNT; b++) begin
        if (write_coef[b]) begin
          coef[32*b +: 32] <= write_data;
        end
      end
    end
  end

  // COMMAND STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_arm       <= 1'b0;
      cmd_expand    <= 1'b0;
      cmd_correlate <= 1'b0;
    end else begin
      cmd_arm       <= write_command && write_data[0];
      cmd_expand    <= write_command && write_data[1];
      cmd_correlate <= write_command && write_data[2];
    end
  end

  // FLAGS
  logic [4:0] flags;
  logic [4:0] flags_set;
  logic [4:0] flags_clear;

  assign flags_set   = {event_capture_cancel, event_bad_packet, event_abort, event_fifo_fault, event_read_drop};
  assign flags_clear = write_flags ? write_data[4:0] : 5'd0;

  // An event in the cycle of a clearing write stays set, so that no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // EVENT COUNTERS
  logic [15:0] discards;
  logic [15:0] aborts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discards <= '0;
    end else if (event_bad_packet && (discards != 16'hFFFF)) begin
      discards <= discards + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborts <= '0;
    end else if (event_abort && (aborts != 16'hFFFF)) begin
      aborts <= (event_abort_pair && (aborts != 16'hFFFE)) ? aborts + 16'd2 : aborts + 16'd1;
    end
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    case (read_address)
      ADDRESS_ID:            read_data = ID_VALUE;
      ADDRESS_CAPS:          read_data = CAPS_VALUE;
      ADDRESS_CTRL:          read_data = {30'd0, auto_corr, dpd_enable};
      ADDRESS_STATUS:        read_data = {22'd0, status};
      ADDRESS_FLAGS:         read_data = {27'd0, flags};
      ADDRESS_DISCARDS:      read_data = {16'd0, discards};
      ADDRESS_ABORTS:        read_data = {16'd0, aborts};
      ADDRESS_DPD_SHIFT:     read_data = {27'd0, dpd_shift};
      ADDRESS_BASIS_SHIFT:   read_data = {27'd0, basis_shift};
      ADDRESS_LOOP_DELAY:    read_data = {22'd0, loop_delay};
      ADDRESS_CAPTURE_START: read_data = {16'd0, capture_start};
      default:               read_data = '0;
    endcase
    for (int b = 0; b < COEF_COUNT; b++) begin
      if (read_address == ADDRESS_COEF + 16'(b)) begin
        read_data = coef[32*b +: 32];
      end
    end
  end

endmodule
