// Channel partition: downconverter, canceller, cross-term band filter and upconverter.
module channel (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [1:0] chan_id,
  input  logic chan_en,
  input  logic [15:0] wb_i,
  input  logic [15:0] wb_q,
  input  logic wb_valid,
  input  logic [3:0] wb_phase,
  output logic [15:0] up_i,
  output logic [15:0] up_q,
  output logic up_valid,
  output logic [11:0] tx_i,
  output logic [11:0] tx_q,
  output logic tx_valid,
  input  logic [11:0] xterm_i,
  input  logic [11:0] xterm_q,
  input  logic xterm_valid,
  output logic [15:0] cap_rx_i,
  output logic [15:0] cap_rx_q,
  output logic [15:0] cap_tx_i,
  output logic [15:0] cap_tx_q,
  output logic cap_valid,
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [10:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_ready,
  output logic reg_error,
  output logic status_ready,
  output logic status_overrun,
  output logic status_tap_error,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  import lacework_pkg::*;

  // UNGATED SLICE
  logic rst_n;
  logic enabled;
  logic clear;
  logic tap_busy;
  logic strobe;
  logic gate_open;
  logic gate_passed;
  logic clk;                           // gated core clock

  logic wb_valid_q;
  logic [3:0] wb_phase_q;
  logic init_done;

  channel_sequencer u_sequencer (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .chan_en(chan_en),
    .init_done(init_done),
    .wb_valid(wb_valid_q),
    .wb_phase(wb_phase_q),
    .rst_n(rst_n),
    .enabled(enabled),
    .clear(clear),
    .tap_busy(tap_busy),
    .strobe(strobe),
    .gate_open(gate_open),
    .gate_passed(gate_passed),
    .status_ready(status_ready)
  );

  clock_gate u_root_gate (
    .clk(core_clk),
    .enable(gate_open),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  logic [4:0] mu;
  logic adapt;
  logic fw_valid;
  logic fw_write;
  logic [2:0] fw_lane;
  logic [5:0] fw_tap;
  logic [53:0] fw_wdata;
  logic fw_inject;
  logic [5:0] fw_inject_bit;
  logic fw_inject_second;
  logic [5:0] fw_inject_second_bit;
  logic fw_ready;
  logic fw_error;
  logic [53:0] fw_rdata;
  logic overrun;
  logic [2:0] tap_corrected;
  logic [2:0] tap_uncorrectable;

  channel_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ready(reg_ready),
    .reg_error(reg_error),
    .enabled(enabled),
    .tap_busy(tap_busy),
    .gate_passed(gate_passed),
    .mu(mu),
    .adapt(adapt),
    .fw_valid(fw_valid),
    .fw_write(fw_write),
    .fw_lane(fw_lane),
    .fw_tap(fw_tap),
    .fw_wdata(fw_wdata),
    .fw_inject(fw_inject),
    .fw_inject_bit(fw_inject_bit),
    .fw_inject_second(fw_inject_second),
    .fw_inject_second_bit(fw_inject_second_bit),
    .fw_ready(fw_ready),
    .fw_error(fw_error),
    .fw_rdata(fw_rdata),
    .overrun(overrun),
    .tap_corrected(tap_corrected),
    .tap_uncorrectable(tap_uncorrectable),
    .status_overrun(status_overrun),
    .status_tap_error(status_tap_error)
  );

  assign scan_out = '0;

  // INPUT REGISTERS
  logic [1:0] chan_id_q;
  logic signed [15:0] wb_i_q;
  logic signed [15:0] wb_q_q;
  logic xterm_valid_q;
  logic signed [11:0] xterm_i_q;
  logic signed [11:0] xterm_q_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid_q <= 1'b0;
      xterm_valid_q <= 1'b0;
    end else begin
      wb_valid_q <= wb_valid;
      xterm_valid_q <= xterm_valid;
    end
  end

  always_ff @(posedge clk) begin
    chan_id_q <= chan_id;
    wb_phase_q <= wb_phase;
    wb_i_q <= wb_i;
    wb_q_q <= wb_q;
    xterm_i_q <= xterm_i;
    xterm_q_q <= xterm_q;
  end

  // DOWNCONVERTER
  logic tick;
  logic [3:0] tick_phase;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  downconverter u_down (
    .clk(clk),
    .rst_n(rst_n),
    .flush(clear),
    .chan_id(chan_id_q),
    .strobe(strobe),
    .phase(wb_phase_q),
    .wb_i(wb_i_q),
    .wb_q(wb_q_q),
    .tick(tick),
    .tick_phase(tick_phase),
    .y_i(y_i),
    .y_q(y_q)
  );

  // CROSS-TERM BAND FILTER
  // Cross-terms are taken from the first tick after the start on, so that
  // c(n) of samples before the start never enters the filter.
  logic cross_enable;
  logic cf_valid;
  logic signed [11:0] cf_i;
  logic signed [11:0] cf_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cross_enable <= 1'b0;
    end else if (tick) begin
      cross_enable <= 1'b1;
    end
  end

  xterm_band u_xband (
    .clk(clk),
    .rst_n(rst_n),
    .flush(clear),
    .in_valid(xterm_valid_q & cross_enable),
    .in_i(xterm_i_q),
    .in_q(xterm_q_q),
    .out_valid(cf_valid),
    .out_i(cf_i),
    .out_q(cf_q)
  );

  // CANCELLER
  // Valids are masked by the clear, because after a stop the gated
  // registers resume with the values they held.
  logic e_valid;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic signed [15:0] rx_i;
  logic signed [15:0] rx_q;

  canceller #(
    .LANES(LANES)
  ) u_canceller (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .clear(clear),
    .mu(mu),
    .adapt(adapt),
    .y_valid(tick & ~clear),
    .y_i(y_i),
    .y_q(y_q),
    .e_valid(e_valid),
    .e_i(e_i),
    .e_q(e_q),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .x_valid(tx_valid),
    .x_i(tx_i),
    .x_q(tx_q),
    .cf_valid(cf_valid & ~clear),
    .cf_i(cf_i),
    .cf_q(cf_q),
    .fw_valid(fw_valid),
    .fw_write(fw_write),
    .fw_lane(fw_lane),
    .fw_tap(fw_tap),
    .fw_wdata(fw_wdata),
    .fw_inject(fw_inject),
    .fw_inject_bit(fw_inject_bit),
    .fw_inject_second(fw_inject_second),
    .fw_inject_second_bit(fw_inject_second_bit),
    .fw_ready(fw_ready),
    .fw_error(fw_error),
    .fw_rdata(fw_rdata),
    .init_done(init_done),
    .overrun(overrun),
    .tap_corrected(tap_corrected),
    .tap_uncorrectable(tap_uncorrectable)
  );

  // CAPTURE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= e_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid) begin
      cap_rx_i <= rx_i;
      cap_rx_q <= rx_q;
      cap_tx_i <= e_i;
      cap_tx_q <= e_q;
    end
  end

  // UPCONVERTER
  upconverter u_up (
    .clk(clk),
    .rst_n(rst_n),
    .flush(clear),
    .chan_id(chan_id_q),
    .strobe(strobe),
    .phase(wb_phase_q),
    .tick(tick),
    .tick_parity(tick_phase[2]),
    .e_valid(e_valid),
    .e_i(e_i),
    .e_q(e_q),
    .up_valid(up_valid),
    .up_i(up_i),
    .up_q(up_q)
  );

endmodule
