// Sparse adaptive echo canceller with LANES lanes of 64 taps.
module canceller #(
  parameter int LANES = lacework_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic clear,
  input  logic [4:0] mu,
  input  logic adapt,
  input  logic y_valid,
  input  logic signed [15:0] y_i,
  input  logic signed [15:0] y_q,
  output logic e_valid,
  output logic signed [15:0] e_i,
  output logic signed [15:0] e_q,
  output logic signed [15:0] rx_i,
  output logic signed [15:0] rx_q,
  output logic x_valid,
  output logic signed [11:0] x_i,
  output logic signed [11:0] x_q,
  input  logic cf_valid,
  input  logic signed [11:0] cf_i,
  input  logic signed [11:0] cf_q,
  input  logic fw_valid,
  input  logic fw_write,
  input  logic [2:0] fw_lane,
  input  logic [5:0] fw_tap,
  input  logic [53:0] fw_wdata,
  input  logic fw_inject,
  input  logic [5:0] fw_inject_bit,
  input  logic fw_inject_second,
  input  logic [5:0] fw_inject_second_bit,
  output logic fw_ready,
  output logic fw_error,
  output logic [53:0] fw_rdata,
  output logic init_done,
  output logic overrun,
  output logic [2:0] tap_corrected,
  output logic [2:0] tap_uncorrectable
);

  localparam int ACC_W = 41;
  localparam int SUM_W = 44;

  // SCHEDULE
  logic tick;
  logic busy;
  logic window;
  logic read_prep;
  logic [5:0] tap_read_address;
  logic evict_prep;
  logic cascade_prep;
  logic count_flags;
  logic [LANES-1:0] buffer_use;
  logic [LANES*3-1:0] buffer_index;
  logic [LANES-1:0] prefetch_load;
  logic [LANES-1:0] accumulate_start;
  logic [LANES-1:0] update_prep;
  logic [LANES*6-1:0] update_address;
  logic error_load;
  logic clear_write;
  logic [7:0] clear_address;
  logic init_write;
  logic [5:0] init_address;
  logic refresh_read;
  logic [2:0] refresh_tap;
  logic [4:0] refresh_load;

  canceller_schedule #(
    .LANES(LANES)
  ) u_schedule (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .y_valid(y_valid),
    .hold(fw_valid),
    .tick(tick),
    .overrun(overrun),
    .init_done(init_done),
    .busy(busy),
    .window(window),
    .read_prep(read_prep),
    .tap_read_address(tap_read_address),
    .evict_prep(evict_prep),
    .cascade_prep(cascade_prep),
    .count_flags(count_flags),
    .error_load(error_load),
    .clear_write(clear_write),
    .clear_address(clear_address),
    .init_write(init_write),
    .init_address(init_address),
    .buffer_use(buffer_use),
    .buffer_index(buffer_index),
    .prefetch_load(prefetch_load),
    .accumulate_start(accumulate_start),
    .update_prep(update_prep),
    .update_address(update_address),
    .refresh_read(refresh_read),
    .refresh_tap(refresh_tap),
    .refresh_load(refresh_load)
  );

  // PERIOD CONSTANTS
  // Taken in the cycle after the tick, from copies of the inputs, so that
  // the tick itself drives only the period counter and the memory enables.
  // A register write in mid-period changes nothing until the next period.
  logic tick_seen;
  logic signed [15:0] y_last_i;
  logic signed [15:0] y_last_q;
  logic signed [15:0] y_held_i;
  logic signed [15:0] y_held_q;
  logic adapt_held;
  logic [4:0] mu_used;
  logic [4:0] shift;
  logic [30:0] round_row;
  logic error_known;                   // e(n-1) exists since the last clear
  logic [15:0] error_re;               // e(n-1)
  logic [15:0] error_im;

  assign mu_used = (mu == 5'd0) ? 5'd1 : mu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
    end else begin
      tick_seen <= tick;
    end
  end

  always_ff @(posedge clk) begin
    y_last_i <= y_i;
    y_last_q <= y_q;
    if (tick_seen) begin
      y_held_i <= y_last_i;
      y_held_q <= y_last_q;
      adapt_held <= adapt;
      shift <= mu_used;
      round_row <= 31'd1 << (mu_used - 5'd1);
      error_re <= error_known ? e_i : '0;
      error_im <= error_known ? e_q : '0;
    end
  end

  // Lane 0 starts from y(n) 2^14 + 2^13 - 1, so the negated sum of products
  // shifted right by 14 is y(n) minus the rounded estimate.
  logic [ACC_W-1:0] start_re;
  logic [ACC_W-1:0] start_im;

  assign start_re = {{(ACC_W - 30){y_held_i[15]}}, y_held_i, 1'b0, 13'h1FFF};
  assign start_im = {{(ACC_W - 30){y_held_q[15]}}, y_held_q, 1'b0, 13'h1FFF};

  // LOOP STATE
  logic loop_pending;
  logic loop_write;
  logic [7:0] pointer;
  logic signed [11:0] previous_x_i;
  logic signed [11:0] previous_x_q;
  logic signed [11:0] previous_c_i;
  logic signed [11:0] previous_c_q;
  logic [95:0] loop_word;

  // Lane 0 writes its word when c_f(n) arrives, with x(n) held in x_i and x_q
  assign loop_write = loop_pending && cf_valid;
  assign loop_word = {x_i, x_q, cf_i, cf_q, previous_x_i, previous_x_q, previous_c_i, previous_c_q};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      loop_pending <= 1'b0;
      pointer <= 8'd0;
      error_known <= 1'b0;
      previous_x_i <= 12'sd0;
      previous_x_q <= 12'sd0;
      previous_c_i <= 12'sd0;
      previous_c_q <= 12'sd0;
    end else begin
      if (e_valid) begin
        loop_pending <= 1'b1;
        error_known <= 1'b1;
      end else if (loop_write) begin
        loop_pending <= 1'b0;
      end
      if (loop_write) begin
        pointer <= pointer + 8'd1;
        previous_x_i <= x_i;
        previous_x_q <= x_q;
        previous_c_i <= cf_i;
        previous_c_q <= cf_q;
      end
    end
  end

  // LANES
  logic [LANES*ACC_W-1:0] accumulators_re;
  logic [LANES*ACC_W-1:0] accumulators_im;
  logic [LANES*61-1:0] tap_words;
  logic [LANES*96-1:0] evicted;
  logic [LANES-1:0] found_corrected;
  logic [LANES-1:0] found_uncorrectable;
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0] lane_write;
  logic [5:0] fw_request_tap;
  logic [4:0] fw_buffered;
  logic [63:0] fw_code;
  logic [53:0] fw_data;
  logic fw_corrected;
  logic fw_uncorrectable;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    canceller_lane #(
      .LANE(l),
      .LANES(LANES)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .pointer(pointer),
      .adapt(adapt_held),
      .accumulate_init_re((l == 0) ? start_re : '0),
      .accumulate_init_im((l == 0) ? start_im : '0),
      .error_re(error_re),
      .error_im(error_im),
      .round_row(round_row),
      .shift(shift),
      .tick(tick),
      .busy(busy),
      .read_prep(read_prep),
      .tap_read_address(tap_read_address),
      .buffer_use(buffer_use[l]),
      .buffer_index(buffer_index[l * 3 +: 3]),
      .evict_prep(evict_prep),
      .cascade_prep(cascade_prep),
      .accumulate_start(accumulate_start[l]),
      .update_prep(update_prep[l]),
      .update_address(update_address[l * 6 +: 6]),
      .prefetch_load(prefetch_load[l]),
      .count_flags(count_flags),
      .clear_write(clear_write),
      .clear_address(clear_address),
      .init_write(init_write),
      .init_address(init_address),
      .loop_write(loop_write),
      .loop_word(loop_word),
      .refresh_read(refresh_read),
      .refresh_tap(refresh_tap),
      .refresh_load(refresh_load),
      .fw_read(lane_read[l]),
      .fw_write(lane_write[l]),
      .fw_tap(fw_request_tap),
      .fw_buffered(fw_buffered),
      .fw_code(fw_code),
      .fw_data(fw_data),
      .fw_corrected(fw_corrected),
      .fw_uncorrectable(fw_uncorrectable),
      .cascade_in((l == 0) ? 96'd0 : evicted[(l - 1) * 96 +: 96]),
      .cascade_out(evicted[l * 96 +: 96]),
      .accumulator_re(accumulators_re[l * ACC_W +: ACC_W]),
      .accumulator_im(accumulators_im[l * ACC_W +: ACC_W]),
      .tap_word(tap_words[l * 61 +: 61]),
      .found_corrected(found_corrected[l]),
      .found_uncorrectable(found_uncorrectable[l])
    );
  end

  // LANE SUM
  logic [SUM_W-1:0] total_re;
  logic [SUM_W-1:0] total_im;

  lane_sum #(
    .LANES(LANES),
    .IN_W(ACC_W),
    .OUT_W(SUM_W)
  ) u_sum_re (
    .clk(clk),
    .accumulators(accumulators_re),
    .total(total_re)
  );

  lane_sum #(
    .LANES(LANES),
    .IN_W(ACC_W),
    .OUT_W(SUM_W)
  ) u_sum_im (
    .clk(clk),
    .accumulators(accumulators_im),
    .total(total_im)
  );

  // ERROR AND REGRESSOR
  function automatic logic [15:0] saturate_error(input logic [SUM_W-1:0] total);
    if (!total[SUM_W-1] && total[SUM_W-2:29] != '0) begin
      return 16'h7FFF;
    end else if (total[SUM_W-1] && total[SUM_W-2:29] != '1) begin
      return 16'h8000;
    end else begin
      return total[29:14];
    end
  endfunction

  function automatic logic [11:0] saturate_regressor(input logic [15:0] error);
    logic [12:0] rounded;
    rounded = 13'(signed'(error[15:4])) + 13'(error[3]);
    if (rounded == 13'h0800) begin
      return 12'h7FF;
    end else if (rounded == 13'h1800) begin
      return 12'h801;
    end else begin
      return rounded[11:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (error_load) begin
      e_i <= saturate_error(total_re);
      e_q <= saturate_error(total_im);
      rx_i <= y_held_i;
      rx_q <= y_held_q;
    end
    if (e_valid) begin
      x_i <= saturate_regressor(e_i);
      x_q <= saturate_regressor(e_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      e_valid <= error_load && !clear;
      x_valid <= e_valid && !clear;
    end
  end

  // FIRMWARE
  canceller_firmware #(
    .LANES(LANES)
  ) u_firmware (
    .clk(clk),
    .rst_n(rst_n),
    .window(window),
    .fw_valid(fw_valid),
    .fw_write(fw_write),
    .fw_lane(fw_lane),
    .fw_tap(fw_tap),
    .fw_wdata(fw_wdata),
    .fw_inject(fw_inject),
    .fw_inject_bit(fw_inject_bit),
    .fw_inject_second(fw_inject_second),
    .fw_inject_second_bit(fw_inject_second_bit),
    .tap_words(tap_words),
    .lane_read(lane_read),
    .lane_write(lane_write),
    .tap(fw_request_tap),
    .buffered(fw_buffered),
    .code(fw_code),
    .data(fw_data),
    .stored_corrected(fw_corrected),
    .stored_uncorrectable(fw_uncorrectable),
    .fw_ready(fw_ready),
    .fw_error(fw_error),
    .fw_rdata(fw_rdata)
  );

  // TAP ERROR COUNTS
  // The counts are held in as few bits as LANES needs.
  function automatic int count_width();
    int width;
    width = 1;
    while ((1 << width) <= LANES) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_W = count_width();

  function automatic logic [COUNT_W-1:0] count_lanes(input logic [LANES-1:0] found);
    logic [COUNT_W-1:0] count;
    count = '0;
    for (int l = 0; l < LANES; l++) begin
      count = count + COUNT_W'(found[l]);
    end
    return count;
  endfunction

  logic [COUNT_W-1:0] corrected_count;
  logic [COUNT_W-1:0] uncorrectable_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      corrected_count <= count_lanes(found_corrected);
      uncorrectable_count <= count_lanes(found_uncorrectable);
    end
  end

  assign tap_corrected = 3'(corrected_count);
  assign tap_uncorrectable = 3'(uncorrectable_count);

  // LOOP TIMING CHECK
  // Lane 0's write must come within the specification's 16 cycles of e(n),
  // and it follows c_f(n) by two, so c_f(n) is due 14 cycles after e(n).
  // The age count feeds the assertion alone, so synthesis removes it.
  logic [4:0] loop_age;

  always_ff @(posedge clk) begin
    if (e_valid) begin
      loop_age <= 5'd1;
    end else if (loop_pending && loop_age != 5'd31) begin
      loop_age <= loop_age + 5'd1;
    end
  end

  // CHECKS
  // The checks hold from the first reset on: before it, the registers
  // that they read keep their power-up values. Synthesis sweeps this
  // register, which nothing but the checks reads.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  loop_in_time : assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear) (loop_pending && !cf_valid) |-> (loop_age < 5'd14));

endmodule
