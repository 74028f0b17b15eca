// Upconverter from the cancelled 16 MS/s samples back to the wideband stream.
module upconverter (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic [1:0] chan_id,
  input  logic strobe,
  input  logic [3:0] phase,
  input  logic tick,
  input  logic tick_parity,
  input  logic e_valid,
  input  logic signed [15:0] e_i,
  input  logic signed [15:0] e_q,
  output logic up_valid,
  output logic signed [15:0] up_i,
  output logic signed [15:0] up_q
);

  import filter_coeffs_pkg::*;

  // Input to output of the channel filter and of each interpolator
  localparam int CHAN_LATENCY = 3;
  localparam int HALF_LATENCY = 3;

  // COEFFICIENTS
  typedef int chan_table_t [CHAN_TAPS];
  typedef int hb_int1_table_t [HB_INT1_TAPS];
  typedef int hb_int2_table_t [HB_INT2_TAPS];

  function automatic chan_table_t chan_table();
    for (int j = 0; j < CHAN_TAPS; j++) chan_table[j] = int'(CHAN_COEF[j]);
  endfunction

  function automatic hb_int1_table_t hb_int1_table();
    for (int j = 0; j < HB_INT1_TAPS; j++) hb_int1_table[j] = int'(HB_INT1_COEF[j]);
  endfunction

  function automatic hb_int2_table_t hb_int2_table();
    for (int j = 0; j < HB_INT2_TAPS; j++) hb_int2_table[j] = int'(HB_INT2_COEF[j]);
  endfunction

  localparam chan_table_t CHAN = chan_table();
  localparam hb_int1_table_t HB_INT1 = hb_int1_table();
  localparam hb_int2_table_t HB_INT2 = hb_int2_table();

  // ERROR BUFFER
  // e(n) is stored by the parity of n, taken from the phase of the strobe
  // that made y(n), and read at strobe 4n + 8, so the mapping holds for
  // any spacing of the strobes.
  logic write_parity;
  logic signed [15:0] even_i;
  logic signed [15:0] even_q;
  logic signed [15:0] odd_i;
  logic signed [15:0] odd_q;

  always_ff @(posedge clk) begin
    if (tick) write_parity <= tick_parity;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      even_i <= '0;
      even_q <= '0;
      odd_i <= '0;
      odd_q <= '0;
    end else if (e_valid && !write_parity) begin
      even_i <= e_i;
      even_q <= e_q;
    end else if (e_valid && write_parity) begin
      odd_i <= e_i;
      odd_q <= e_q;
    end
  end

  // CHANNEL FILTER, e(t/4 - 2) AT STROBES t = 0 MOD 4
  // Each filter input is registered with its zero stuffing, which keeps the
  // selects out of the multiplier paths. The stages count in the fixed
  // latency of up_valid.
  logic chan_strobe;                   // every strobe, one cycle late
  logic chan_step;
  logic [3:0] chan_phase;
  logic signed [15:0] chan_in_i;
  logic signed [15:0] chan_in_q;
  logic chan_valid;
  logic signed [17:0] chan_i;
  logic signed [17:0] chan_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_strobe <= 1'b0;
      chan_step <= 1'b0;
    end else begin
      chan_strobe <= strobe & ~flush;
      chan_step <= strobe & (phase[1:0] == 2'd0) & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      chan_phase <= phase;
      chan_in_i <= phase[2] ? odd_i : even_i;
      chan_in_q <= phase[2] ? odd_q : even_q;
    end
  end

  fir_folded #(
    .TAPS(CHAN_TAPS),
    .COEF(CHAN),
    .SHIFT(CHAN_SHIFT),
    .IN_W(16),
    .ACC_W(CHAN_ACC_W),
    .OUT_W(18),
    .TAG_W(1)
  ) u_chan (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(chan_step),
    .in_tag(1'b0),
    .in_i(chan_in_i),
    .in_q(chan_in_q),
    .out_valid(chan_valid),
    .out_tag(),
    .out_i(chan_i),
    .out_q(chan_q)
  );

  // STROBE DELAY
  // Interpolator steps follow their strobe by the filter latency, whether
  // or not the stage before stepped at that strobe.
  logic first_valid [CHAN_LATENCY+1];
  logic [3:0] first_phase [CHAN_LATENCY+1];

  assign first_valid[0] = chan_strobe;
  assign first_phase[0] = chan_phase;

  for (genvar k = 1; k <= CHAN_LATENCY; k++) begin : first_delay
    always_ff @(posedge clk) begin
      if (!rst_n) first_valid[k] <= 1'b0;
      else first_valid[k] <= first_valid[k - 1] & ~flush;
    end

    always_ff @(posedge clk) begin
      if (first_valid[k - 1]) first_phase[k] <= first_phase[k - 1];
    end
  end

  // HALF-BAND INTERPOLATOR 16 TO 32 MS/S, STEPPED AT EVEN STROBES
  logic half1_strobe;
  logic half1_step;
  logic [3:0] half1_phase;
  logic signed [17:0] half1_in_i;
  logic signed [17:0] half1_in_q;
  logic half1_valid;
  logic signed [17:0] half1_i;
  logic signed [17:0] half1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half1_strobe <= 1'b0;
      half1_step <= 1'b0;
    end else begin
      half1_strobe <= first_valid[CHAN_LATENCY] & ~flush;
      half1_step <= first_valid[CHAN_LATENCY] & ~first_phase[CHAN_LATENCY][0] & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid[CHAN_LATENCY]) begin
      half1_phase <= first_phase[CHAN_LATENCY];
      half1_in_i <= first_phase[CHAN_LATENCY][1] ? '0 : chan_i;
      half1_in_q <= first_phase[CHAN_LATENCY][1] ? '0 : chan_q;
    end
  end

  fir_folded #(
    .TAPS(HB_INT1_TAPS),
    .COEF(HB_INT1),
    .SHIFT(HB_INT1_SHIFT),
    .IN_W(18),
    .ACC_W(HB_INT1_ACC_W),
    .OUT_W(18),
    .TAG_W(1)
  ) u_hb_int1 (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(half1_step),
    .in_tag(1'b0),
    .in_i(half1_in_i),
    .in_q(half1_in_q),
    .out_valid(half1_valid),
    .out_tag(),
    .out_i(half1_i),
    .out_q(half1_q)
  );

  // HALF-BAND INTERPOLATOR 32 TO 64 MS/S, STEPPED AT EVERY STROBE
  logic second_valid [HALF_LATENCY+1];
  logic [3:0] second_phase [HALF_LATENCY+1];

  assign second_valid[0] = half1_strobe;
  assign second_phase[0] = half1_phase;

  for (genvar k = 1; k <= HALF_LATENCY; k++) begin : second_delay
    always_ff @(posedge clk) begin
      if (!rst_n) second_valid[k] <= 1'b0;
      else second_valid[k] <= second_valid[k - 1] & ~flush;
    end

    always_ff @(posedge clk) begin
      if (second_valid[k - 1]) second_phase[k] <= second_phase[k - 1];
    end
  end

  logic half2_step;
  logic [3:0] half2_in_phase;
  logic signed [17:0] half2_in_i;
  logic signed [17:0] half2_in_q;
  logic half2_valid;
  logic [3:0] half2_phase;
  logic signed [17:0] half2_i;
  logic signed [17:0] half2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half2_step <= 1'b0;
    end else begin
      half2_step <= second_valid[HALF_LATENCY] & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid[HALF_LATENCY]) begin
      half2_in_phase <= second_phase[HALF_LATENCY];
      half2_in_i <= second_phase[HALF_LATENCY][0] ? '0 : half1_i;
      half2_in_q <= second_phase[HALF_LATENCY][0] ? '0 : half1_q;
    end
  end

  fir_transposed #(
    .TAPS(HB_INT2_TAPS),
    .COEF(HB_INT2),
    .SHIFT(HB_INT2_SHIFT),
    .IN_W(18),
    .ACC_W(HB_INT2_ACC_W),
    .OUT_W(18),
    .STAGED(1'b1)
  ) u_hb_int2_i (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(half2_step),
    .in_tag(half2_in_phase),
    .in_data(half2_in_i),
    .out_valid(half2_valid),
    .out_tag(half2_phase),
    .out_data(half2_i)
  );

  fir_transposed #(
    .TAPS(HB_INT2_TAPS),
    .COEF(HB_INT2),
    .SHIFT(HB_INT2_SHIFT),
    .IN_W(18),
    .ACC_W(HB_INT2_ACC_W),
    .OUT_W(18),
    .STAGED(1'b1)
  ) u_hb_int2_q (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(half2_step),
    .in_tag(half2_in_phase),
    .in_data(half2_in_q),
    .out_valid(),
    .out_tag(),
    .out_data(half2_q)
  );

  // MIXER
  mixer_up u_mixer (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .chan_id(chan_id),
    .in_valid(half2_valid),
    .in_phase(half2_phase),
    .in_i(half2_i),
    .in_q(half2_q),
    .out_valid(up_valid),
    .out_i(up_i),
    .out_q(up_q)
  );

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

  chan_output_aligned: assert property (
    @(posedge clk) disable iff (!reset_seen || !rst_n)
    first_valid[CHAN_LATENCY] && first_phase[CHAN_LATENCY][1:0] == 2'd0 |-> chan_valid
  );

  half1_output_aligned: assert property (
    @(posedge clk) disable iff (!reset_seen || !rst_n)
    second_valid[HALF_LATENCY] && !second_phase[HALF_LATENCY][0] |-> half1_valid
  );

endmodule
