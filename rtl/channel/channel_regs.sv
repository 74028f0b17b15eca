// Register port of a channel with its control registers and tap staging.
module channel_regs #(
  parameter int LANES = lacework_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [10:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_ready,
  output logic reg_error,
  input  logic enabled,
  input  logic tap_busy,
  input  logic gate_passed,
  output logic [4:0] mu,
  output logic adapt,
  output logic fw_valid,
  output logic fw_write,
  output logic [2:0] fw_lane,
  output logic [5:0] fw_tap,
  output logic [53:0] fw_wdata,
  output logic fw_inject,
  output logic [5:0] fw_inject_bit,
  output logic fw_inject_second,
  output logic [5:0] fw_inject_second_bit,
  input  logic fw_ready,
  input  logic fw_error,
  input  logic [53:0] fw_rdata,
  input  logic overrun,
  input  logic [2:0] tap_corrected,
  input  logic [2:0] tap_uncorrectable,
  output logic status_overrun,
  output logic status_tap_error
);

  import lacework_pkg::*;

  // INPUT REGISTERS
  logic request_valid;
  logic request_write;
  logic [10:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_valid <= reg_valid;
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // DECODE
  logic is_control;
  logic is_ctrl;
  logic is_drops;
  logic is_tap_ecc;
  logic is_tap_inject;
  logic [2:0] lane;
  logic [5:0] tap;
  logic is_high;
  logic lane_exists;

  assign is_control = request_addr[10];
  assign is_ctrl = request_addr == CH_CTRL;
  assign is_drops = request_addr == CH_DROPS;
  assign is_tap_ecc = request_addr == CH_TAP_ECC;
  assign is_tap_inject = request_addr == CH_TAP_INJECT;
  assign lane = request_addr[9:7];
  assign tap = request_addr[6:1];
  assign is_high = request_addr[0];
  assign lane_exists = 32'(lane) < LANES;

  // SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    TAP_WAIT,
    TAP_FIRMWARE
  } state_t;

  state_t state;
  logic seen_low;                      // the last response has been followed by a low request
  logic accept;
  logic tap_go;
  logic latch_hit;
  logic firmware_done;

  logic [31:0] staging;                // TAP_LO word for the next TAP_HI commit
  logic latch_valid;
  logic [2:0] latch_lane;
  logic [5:0] latch_tap;
  logic [21:0] latch_coef;

  assign accept = state == IDLE & request_valid & seen_low;
  assign tap_go = state == TAP_WAIT & enabled & ~tap_busy;
  assign latch_hit = latch_valid & latch_lane == lane & latch_tap == tap;
  assign firmware_done = state == TAP_FIRMWARE & fw_ready;

  // RESPONSE
  logic respond;
  logic respond_error;
  logic [31:0] respond_data;
  logic control_error;
  logic [31:0] control_data;

  logic [15:0] drops;
  logic [15:0] corrected;
  logic [15:0] uncorrectable;
  logic [5:0] inject_bit;
  logic inject_arm;
  logic [5:0] inject_second_bit;
  logic inject_second;

  always_comb begin
    control_error = 1'b0;
    control_data = '0;
    if (is_ctrl) control_data = {23'd0, adapt, 3'd0, mu};
    else if (is_drops) control_data = {16'd0, drops};
    else if (is_tap_ecc) control_data = {uncorrectable, corrected};
    else if (is_tap_inject) control_data = {17'd0, inject_second, inject_second_bit, 1'b0, inject_arm, inject_bit};
    else control_error = 1'b1;
  end

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    if (accept && is_control) begin
      respond = 1'b1;
      respond_error = control_error;
      respond_data = (control_error || request_write) ? '0 : control_data;
    end else if (accept && (!lane_exists || !enabled)) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end else if (state == TAP_WAIT && !enabled) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end else if (tap_go && request_write && !is_high) begin
      respond = 1'b1;
    end else if (tap_go && !request_write && is_high && latch_hit) begin
      respond = 1'b1;
      respond_data = {10'd0, latch_coef};
    end else if (firmware_done) begin
      respond = 1'b1;
      respond_error = ~request_write & fw_error;
      if (request_write || fw_error) respond_data = '0;
      else if (is_high) respond_data = {10'd0, fw_rdata[21:0]};
      else respond_data = fw_rdata[53:22];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ready <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= respond;
      reg_error <= respond & respond_error;
      if (respond) reg_rdata <= respond_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
    end else if (respond) begin
      seen_low <= 1'b0;
    end else if (!request_valid) begin
      seen_low <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (accept && !is_control && lane_exists && enabled) state <= TAP_WAIT;
        TAP_WAIT: if (respond) state <= IDLE;
          else if (tap_go) state <= TAP_FIRMWARE;
        default: if (firmware_done) state <= IDLE;
      endcase
    end
  end

  // FIRMWARE REQUEST
  // The request registers hold the access until reg_ready, so the fields
  // are taken from them directly.
  assign fw_valid = state == TAP_FIRMWARE;
  assign fw_write = request_write;
  assign fw_lane = lane;
  assign fw_tap = tap;
  assign fw_wdata = {staging, request_wdata[21:0]};
  assign fw_inject = inject_arm;
  assign fw_inject_bit = inject_bit;
  assign fw_inject_second = inject_second;
  assign fw_inject_second_bit = inject_second_bit;

  // TAP STAGING AND READ LATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (tap_go && request_write && !is_high) begin
      staging <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latch_valid <= 1'b0;
    end else if (firmware_done && !request_write && !is_high) begin
      latch_valid <= ~fw_error;
    end
  end

  always_ff @(posedge clk) begin
    if (firmware_done && !request_write && !is_high) begin
      latch_lane <= lane;
      latch_tap <= tap;
      latch_coef <= fw_rdata[21:0];
    end
  end

  // CONTROL REGISTERS
  logic write_control;

  assign write_control = accept & is_control & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mu <= 5'd16;
      adapt <= 1'b1;
    end else if (write_control && is_ctrl) begin
      mu <= request_wdata[4:0];
      adapt <= request_wdata[8];
    end
  end

  // The second bit belongs to one armed commit: it is taken only from a
  // write that arms, and the commit clears it with the arm.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_bit <= '0;
      inject_arm <= 1'b0;
      inject_second_bit <= '0;
      inject_second <= 1'b0;
    end else if (write_control && is_tap_inject) begin
      inject_bit <= request_wdata[5:0];
      inject_arm <= request_wdata[6];
      inject_second_bit <= request_wdata[6] ? request_wdata[13:8] : 6'd0;
      inject_second <= request_wdata[6] && request_wdata[14];
    end else if (firmware_done && request_write) begin
      inject_arm <= 1'b0;
      inject_second_bit <= 6'd0;
      inject_second <= 1'b0;
    end
  end

  // EVENT COUNTERS
  // Canceller outputs are events only after an edge that passed the root
  // gate. An event in the cycle of a clearing write counts after the clear.
  logic overrun_event;
  logic [2:0] corrected_events;
  logic [2:0] uncorrectable_events;

  assign overrun_event = overrun & gate_passed;
  assign corrected_events = tap_corrected & {3{gate_passed}};
  assign uncorrectable_events = tap_uncorrectable & {3{gate_passed}};

  function automatic logic [15:0] count_up(logic [15:0] count, logic [2:0] events);
    logic [16:0] sum;
    sum = 17'(count) + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= count_up((write_control && is_drops) ? 16'd0 : drops, {2'd0, overrun_event});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected <= '0;
      uncorrectable <= '0;
    end else begin
      corrected <= count_up((write_control && is_tap_ecc) ? 16'd0 : corrected, corrected_events);
      uncorrectable <= count_up((write_control && is_tap_ecc) ? 16'd0 : uncorrectable, uncorrectable_events);
    end
  end

  // Uncorrectable words found in one cycle beyond the first wait for
  // pulses of their own in the cycles after.
  logic [2:0] pending_errors;
  logic [3:0] errors_due;

  assign errors_due = 4'(pending_errors) + 4'(uncorrectable_events);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_overrun <= 1'b0;
      status_tap_error <= 1'b0;
      pending_errors <= '0;
    end else begin
      status_overrun <= overrun_event;
      status_tap_error <= errors_due != 4'd0;
      pending_errors <= (errors_due == 4'd0) ? 3'd0 : (errors_due > 4'd8) ? 3'd7 : 3'(errors_due - 4'd1);
    end
  end

endmodule
