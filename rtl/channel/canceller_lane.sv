// One canceller lane: tap memory, history slice, estimate and delayed LMS update.
module canceller_lane #(
  parameter int LANE = 0,
  parameter int LANES = lacework_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // PERIOD CONSTANTS
  input  logic [7:0] pointer,
  input  logic adapt,
  input  logic [40:0] accumulate_init_re,
  input  logic [40:0] accumulate_init_im,
  input  logic [15:0] error_re,             // e(n-1), zero in the first period after a clear
  input  logic [15:0] error_im,
  input  logic [30:0] round_row,            // 2^(mu-1)
  input  logic [4:0] shift,                 // mu

  // SCHEDULE
  input  logic tick,
  input  logic busy,
  input  logic read_prep,
  input  logic [5:0] tap_read_address,
  input  logic buffer_use,
  input  logic [2:0] buffer_index,
  input  logic evict_prep,
  input  logic cascade_prep,
  input  logic accumulate_start,
  input  logic update_prep,
  input  logic [5:0] update_address,
  input  logic prefetch_load,
  input  logic count_flags,
  input  logic clear_write,
  input  logic [7:0] clear_address,
  input  logic init_write,
  input  logic [5:0] init_address,
  input  logic loop_write,
  input  logic [95:0] loop_word,
  input  logic refresh_read,
  input  logic [2:0] refresh_tap,
  input  logic [4:0] refresh_load,

  // FIRMWARE
  input  logic fw_read,
  input  logic fw_write,
  input  logic [5:0] fw_tap,
  input  logic [4:0] fw_buffered,           // fw_tap is buffered tap j
  input  logic [63:0] fw_code,
  input  logic [53:0] fw_data,
  input  logic fw_corrected,
  input  logic fw_uncorrectable,

  // CASCADE
  input  logic [95:0] cascade_in,
  output logic [95:0] cascade_out,

  output logic [40:0] accumulator_re,
  output logic [40:0] accumulator_im,
  output logic [60:0] tap_word,
  output logic found_corrected,
  output logic found_uncorrectable
);

  // Tap word fields
  localparam int ACTIVE = 53;
  localparam int SELECT = 52;
  localparam int BUFFERED = 5;

  // TAP MEMORY
  logic tap_read_enable;
  logic [5:0] tap_read_addr;
  logic [63:0] tap_rdata;
  logic tap_write_enable;
  logic [5:0] tap_write_addr;
  logic [60:0] tap_wdata;
  logic tap_write_next;
  logic [53:0] update_data;
  logic [60:0] update_code;

  regfile_64x64 u_taps (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(tap_read_enable),
    .read_addr(tap_read_addr),
    .rdata(tap_rdata),
    .write_enable(tap_write_enable),
    .write_addr(tap_write_addr),
    .wdata({3'b000, tap_wdata})
  );

  assign tap_write_next = init_write || fw_write || update_prep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_read_enable <= 1'b0;
      tap_write_enable <= 1'b0;
    end else begin
      tap_read_enable <= tick || read_prep || fw_read || refresh_read;
      tap_write_enable <= tap_write_next;
    end
  end

  always_ff @(posedge clk) begin
    tap_read_addr <= fw_read ? fw_tap : (refresh_read ? 6'(refresh_tap) : tap_read_address);
    if (tap_write_next) begin
      if (init_write) begin
        tap_write_addr <= init_address;
        tap_wdata <= '0;
      end else if (fw_write) begin
        tap_write_addr <= fw_tap;
        tap_wdata <= fw_code[60:0];
      end else begin
        tap_write_addr <= update_address;
        tap_wdata <= update_code;
      end
    end
  end

  // TAP DECODE
  logic tap_read_done;
  logic tap_word_valid;
  logic syndrome_valid;
  logic [53:0] decoded_data;
  logic decoded_corrected;
  logic decoded_uncorrectable;
  logic [53:0] decode_data;
  logic decode_corrected;
  logic decode_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_read_done <= 1'b0;
      tap_word_valid <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      tap_read_done <= tap_read_enable;
      tap_word_valid <= tap_read_done;
      syndrome_valid <= tap_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_read_done) begin
      tap_word <= tap_rdata[60:0];
    end
  end

  // The word is read again in the next cycle, so the checked copy is held
  // beside its syndrome.
  logic [5:0] syndrome_next;
  logic parity_next;
  logic [60:0] checked_word;
  logic [5:0] syndrome;
  logic parity;

  tap_secded_syndrome u_syndrome (
    .code(tap_word),
    .syndrome(syndrome_next),
    .parity(parity_next)
  );

  always_ff @(posedge clk) begin
    if (tap_word_valid) begin
      checked_word <= tap_word;
      syndrome <= syndrome_next;
      parity <= parity_next;
    end
  end

  tap_secded_correct u_correct (
    .code(checked_word),
    .syndrome(syndrome),
    .parity(parity),
    .data(decoded_data),
    .corrected(decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      decode_data <= decoded_data;
      decode_corrected <= decoded_corrected;
      decode_uncorrectable <= decoded_uncorrectable;
    end
  end

  // PREFETCH BUFFER
  // Taps 0 to 4 are held decoded, so that the first history reads can follow
  // the tick at once. Every write of these taps also lands here in the cycle
  // the write is registered, which keeps the copy exact when firmware writes
  // just ahead of a tick. A commit with two flipped bits lands as the decoder
  // would give it: inactive, zero and uncorrectable. With no period running
  // the schedule's rereads reload the entries one by one from the tap
  // memory, each one every 80 cycles, so that an upset here is overwritten.
  logic [53:0] buffer_data [BUFFERED];
  logic buffer_corrected [BUFFERED];
  logic buffer_uncorrectable [BUFFERED];

  always_ff @(posedge clk) begin
    for (int j = 0; j < BUFFERED; j++) begin
      if (init_write && init_address == 6'(j)) begin
        buffer_data[j] <= '0;
        buffer_corrected[j] <= 1'b0;
        buffer_uncorrectable[j] <= 1'b0;
      end else if (fw_write && fw_buffered[j]) begin
        buffer_data[j] <= fw_uncorrectable ? '0 : fw_data;
        buffer_corrected[j] <= fw_corrected;
        buffer_uncorrectable[j] <= fw_uncorrectable;
      end else if (update_prep && update_address == 6'(j)) begin
        buffer_data[j] <= update_data;
        buffer_corrected[j] <= 1'b0;
        buffer_uncorrectable[j] <= 1'b0;
      end else if ((prefetch_load && buffer_index == 3'(j)) || refresh_load[j]) begin
        buffer_data[j] <= decode_data;
        buffer_corrected[j] <= decode_corrected;
        buffer_uncorrectable[j] <= decode_uncorrectable;
      end
    end
  end

  // ADDRESS STAGE
  logic [53:0] buffered_data;
  logic buffered_corrected;
  logic buffered_uncorrectable;
  logic [53:0] source_data;
  logic source_corrected;
  logic source_uncorrectable;
  logic [7:0] tap_history_address;

  always_comb begin
    buffered_data = '0;
    buffered_corrected = 1'b0;
    buffered_uncorrectable = 1'b0;
    for (int j = 0; j < BUFFERED; j++) begin
      if (buffer_index == 3'(j)) begin
        buffered_data = buffer_data[j];
        buffered_corrected = buffer_corrected[j];
        buffered_uncorrectable = buffer_uncorrectable[j];
      end
    end
  end

  assign source_data = buffer_use ? buffered_data : decode_data;
  assign source_corrected = buffer_use ? buffered_corrected : decode_corrected;
  assign source_uncorrectable = buffer_use ? buffered_uncorrectable : decode_uncorrectable;

  // Address p - 1 - D of a tap with delay field D
  assign tap_history_address = pointer + ~source_data[51:44];

  // TAP PIPELINE
  // Stage s holds the tap whose history read was s cycles ago.
  logic [43:0] coef_pipe [7];
  logic [9:0] control_pipe [8];          // active, select, delay
  logic flag_corrected;
  logic flag_uncorrectable;

  always_ff @(posedge clk) begin
    coef_pipe[0] <= source_data[43:0];
    control_pipe[0] <= source_data[53:44];
    flag_corrected <= source_corrected;
    flag_uncorrectable <= source_uncorrectable;
    for (int s = 1; s < 7; s++) begin
      coef_pipe[s] <= coef_pipe[s - 1];
    end
    for (int s = 1; s < 8; s++) begin
      control_pipe[s] <= control_pipe[s - 1];
    end
  end

  assign found_corrected = count_flags && flag_corrected;
  assign found_uncorrectable = count_flags && flag_uncorrectable;

  // HISTORY MEMORY
  logic history_enable;
  logic history_write;
  logic [7:0] history_addr;
  logic [95:0] history_wdata;
  logic [127:0] history_rdata;
  logic history_read_done;
  logic [95:0] history_word;
  logic evict_now;
  logic cascade_now;
  logic loop_now;

  sram_256x128 u_history (
    .clk(clk),
    .test_enable(test_enable),
    .enable(history_enable),
    .write(history_write),
    .addr(history_addr),
    .wdata({32'd0, history_wdata}),
    .rdata(history_rdata)
  );

  assign evict_now = evict_prep && (LANE < LANES - 1);
  assign cascade_now = cascade_prep && (LANE > 0);
  assign loop_now = loop_write && (LANE == 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_enable <= 1'b0;
      history_write <= 1'b0;
      history_read_done <= 1'b0;
    end else begin
      history_enable <= clear_write || tick || read_prep || evict_now || cascade_now || loop_now;
      history_write <= clear_write || cascade_now || loop_now;
      history_read_done <= history_enable && !history_write;
    end
  end

  // The address register follows the tap stream whenever no other access
  // is due, so the tick only has to raise the enable.
  always_ff @(posedge clk) begin
    if (clear_write) begin
      history_addr <= clear_address;
    end else if ((busy && !read_prep) || loop_now) begin
      history_addr <= pointer;
    end else begin
      history_addr <= tap_history_address;
    end
    if (clear_write || cascade_now || loop_now) begin
      if (clear_write) begin
        history_wdata <= '0;
      end else if (LANE == 0) begin
        history_wdata <= loop_word;
      end else begin
        history_wdata <= cascade_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (history_read_done) begin
      history_word <= history_rdata[95:0];
    end
  end

  assign cascade_out = history_word;

  // REGRESSOR SELECT
  // Word m holds {x(m), c(m), x(m-1), c(m-1)}, 24 bits each, I above Q. The
  // selects are one-hot, or both low for a tap that adds nothing, so the
  // zero comes with the select. The older half is selected and Booth-coded
  // straight from the macro output, which has time to spare, so that the
  // gradient's first stage starts from a register.
  logic current_use_x;
  logic current_use_c;
  logic older_use_x;
  logic older_use_c;
  logic [23:0] current;
  logic [23:0] older;
  logic [17:0] older_digits_re;
  logic [17:0] older_digits_im;
  logic [17:0] gradient_digits_re;
  logic [17:0] gradient_digits_im;

  always_ff @(posedge clk) begin
    current_use_x <= control_pipe[1][ACTIVE - 44] && !control_pipe[1][SELECT - 44];
    current_use_c <= control_pipe[1][ACTIVE - 44] && control_pipe[1][SELECT - 44];
  end

  assign current = ({24{current_use_c}} & history_word[71:48]) | ({24{current_use_x}} & history_word[95:72]);

  assign older_use_x = control_pipe[1][ACTIVE - 44] && adapt && !control_pipe[1][SELECT - 44];
  assign older_use_c = control_pipe[1][ACTIVE - 44] && adapt && control_pipe[1][SELECT - 44];
  assign older = ({24{older_use_c}} & history_rdata[23:0]) | ({24{older_use_x}} & history_rdata[47:24]);

  booth_encode #(.WIDTH(12)) u_older_re (
    .value(older[23:12]),
    .digits(older_digits_re)
  );

  booth_encode #(.WIDTH(12)) u_older_im (
    .value(older[11:0]),
    .digits(older_digits_im)
  );

  always_ff @(posedge clk) begin
    if (history_read_done) begin
      gradient_digits_re <= older_digits_re;
      gradient_digits_im <= older_digits_im;
    end
  end

  // ESTIMATE
  // Products are accumulated negated, so that lane 0 can start from
  // y(n) 2^14 + 2^13 - 1 and the lane sum gives e(n) 2^14 directly.
  logic [17:0] current_digits_re;
  logic [17:0] current_digits_im;
  logic [17:0] estimate_digits_re;
  logic [17:0] estimate_digits_im;
  logic [34:0] estimate_re;
  logic [34:0] estimate_im;

  booth_encode #(.WIDTH(12)) u_current_re (
    .value(current[23:12]),
    .digits(current_digits_re)
  );

  booth_encode #(.WIDTH(12)) u_current_im (
    .value(current[11:0]),
    .digits(current_digits_im)
  );

  // The coefficient of the tap whose digits are registered here is in
  // coef_pipe[3] at the same time.
  always_ff @(posedge clk) begin
    estimate_digits_re <= current_digits_re;
    estimate_digits_im <= current_digits_im;
  end

  complex_multiply #(
    .DIGITS(6),
    .MULTIPLICAND_W(22),
    .PRODUCT_W(35),
    .FIRST_LEVELS(2),
    .EXTRA_ROW(1'b0),
    .NEGATE_RE_A(1'b1),
    .NEGATE_RE_B(1'b0),
    .NEGATE_IM_A(1'b1),
    .NEGATE_IM_B(1'b1)
  ) u_estimate (
    .clk(clk),
    .enable(3'b111),
    .re_digits_a(estimate_digits_re),
    .re_digits_b(estimate_digits_im),
    .im_digits_a(estimate_digits_re),
    .im_digits_b(estimate_digits_im),
    .re_multiplicand_a(coef_pipe[3][43:22]),
    .re_multiplicand_b(coef_pipe[3][21:0]),
    .im_multiplicand_a(coef_pipe[3][43:22]),
    .im_multiplicand_b(coef_pipe[3][21:0]),
    .extra('0),
    .product_re(estimate_re),
    .product_im(estimate_im)
  );

  // ACCUMULATORS
  // Loaded with the start value the cycle before the first product, so that
  // the select stays off the adder's inputs.
  always_ff @(posedge clk) begin
    if (accumulate_start) begin
      accumulator_re <= accumulate_init_re;
      accumulator_im <= accumulate_init_im;
    end else begin
      accumulator_re <= accumulator_re + 41'(signed'(estimate_re));
      accumulator_im <= accumulator_im + 41'(signed'(estimate_im));
    end
  end

  // GRADIENT
  // g = e(n-1) conj(r(n-1-d)) plus the rounding term, with the regressor as
  // the Booth-coded operand. A tap that keeps its coefficient gets a zero
  // regressor, so its step is zero. The period's e(n-1) is copied into the
  // lane, since it fans out to every row.
  logic [15:0] gradient_error_re;
  logic [15:0] gradient_error_im;
  logic [30:0] gradient_round;
  logic [4:0] gradient_shift;
  logic [31:0] gradient_re;
  logic [31:0] gradient_im;

  always_ff @(posedge clk) begin
    gradient_error_re <= error_re;
    gradient_error_im <= error_im;
    gradient_round <= round_row;
    gradient_shift <= shift;
  end

  complex_multiply #(
    .DIGITS(6),
    .MULTIPLICAND_W(16),
    .PRODUCT_W(32),
    .FIRST_LEVELS(2),
    .EXTRA_ROW(1'b1),
    .NEGATE_RE_A(1'b0),
    .NEGATE_RE_B(1'b0),
    .NEGATE_IM_A(1'b1),
    .NEGATE_IM_B(1'b0)
  ) u_gradient (
    .clk(clk),
    .enable(3'b111),
    .re_digits_a(gradient_digits_re),
    .re_digits_b(gradient_digits_im),
    .im_digits_a(gradient_digits_re),
    .im_digits_b(gradient_digits_im),
    .re_multiplicand_a(gradient_error_re),
    .re_multiplicand_b(gradient_error_im),
    .im_multiplicand_a(gradient_error_re),
    .im_multiplicand_b(gradient_error_im),
    .extra({1'b0, gradient_round}),
    .product_re(gradient_re),
    .product_im(gradient_im)
  );

  // STEP AND SUM
  logic [28:0] step_re;
  logic [28:0] step_im;
  logic [29:0] total_re;
  logic [29:0] total_im;

  always_ff @(posedge clk) begin
    step_re <= 29'(signed'(gradient_re) >>> gradient_shift);
    step_im <= 29'(signed'(gradient_im) >>> gradient_shift);
    total_re <= 30'(signed'(coef_pipe[6][43:22])) + 30'(signed'(step_re));
    total_im <= 30'(signed'(coef_pipe[6][21:0])) + 30'(signed'(step_im));
  end

  // SATURATE AND ENCODE
  // The code is linear, so the check bits of each coefficient are formed
  // beside its saturation test and the fields' codes are added at the end.
  localparam logic [21:0] COEF_MAX = 22'h1F_FFFF;
  localparam logic [21:0] COEF_MIN = 22'h20_0001;

  logic [60:0] code_control;
  logic [60:0] code_total_re;
  logic [60:0] code_total_im;
  logic [60:0] code_max_re;
  logic [60:0] code_min_re;
  logic [60:0] code_max_im;
  logic [60:0] code_min_im;
  logic update_keep;
  logic high_re;
  logic low_re;
  logic high_im;
  logic low_im;
  logic [21:0] updated_re;
  logic [21:0] updated_im;

  tap_secded_encode u_encode_control (
    .data({control_pipe[7], 44'd0}),
    .code(code_control)
  );

  tap_secded_encode u_encode_re (
    .data({10'd0, total_re[21:0], 22'd0}),
    .code(code_total_re)
  );

  tap_secded_encode u_encode_im (
    .data({32'd0, total_im[21:0]}),
    .code(code_total_im)
  );

  tap_secded_encode u_encode_max_re (
    .data({10'd0, COEF_MAX, 22'd0}),
    .code(code_max_re)
  );

  tap_secded_encode u_encode_min_re (
    .data({10'd0, COEF_MIN, 22'd0}),
    .code(code_min_re)
  );

  tap_secded_encode u_encode_max_im (
    .data({32'd0, COEF_MAX}),
    .code(code_max_im)
  );

  tap_secded_encode u_encode_min_im (
    .data({32'd0, COEF_MIN}),
    .code(code_min_im)
  );

  // Kept coefficients pass unsaturated, since firmware may have written
  // -2^21. A kept coefficient is never above the range, so only the low
  // side looks at the keep flag.
  assign update_keep = !(control_pipe[7][ACTIVE - 44] && adapt);
  assign high_re = !total_re[29] && (total_re[28:21] != 8'd0);
  assign low_re = !update_keep && total_re[29] && (total_re[28:21] != 8'hFF || total_re[20:0] == 21'd0);
  assign high_im = !total_im[29] && (total_im[28:21] != 8'd0);
  assign low_im = !update_keep && total_im[29] && (total_im[28:21] != 8'hFF || total_im[20:0] == 21'd0);

  assign updated_re = high_re ? COEF_MAX : (low_re ? COEF_MIN : total_re[21:0]);
  assign updated_im = high_im ? COEF_MAX : (low_im ? COEF_MIN : total_im[21:0]);
  assign update_data = {control_pipe[7], updated_re, updated_im};
  assign update_code = code_control
                     ^ (high_re ? code_max_re : (low_re ? code_min_re : code_total_re))
                     ^ (high_im ? code_max_im : (low_im ? code_min_im : code_total_im));

endmodule
