// Miter for survivor 2: u_hb_int2_q's out_data loaded in every cycle, read through the up mixer.
module miter (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic [1:0] chan_id,
  input  logic in_valid,
  input  logic [3:0] in_tag,
  input  logic signed [17:0] in_q,
  input  logic signed [17:0] half2_i           // output of u_hb_int2_i, the same in both copies
);

  import filter_coeffs_pkg::*;

  typedef int hb_int2_table_t [HB_INT2_TAPS];

  function automatic hb_int2_table_t hb_int2_table();
    for (int j = 0; j < HB_INT2_TAPS; j++) hb_int2_table[j] = int'(HB_INT2_COEF[j]);
  endfunction

  localparam hb_int2_table_t HB_INT2 = hb_int2_table();

  // FILTERS
  // u_hb_int2_i takes the same rst_n, flush and in_valid, so after a reset
  // its out_valid and out_tag, which the mixer reads, equal those of the
  // q filter, which stand in for them here.
  logic half2_valid;
  logic [3:0] half2_phase;
  logic signed [17:0] half2_q_original;
  logic signed [17:0] half2_q_mutant;

  fir_transposed #(
    .TAPS(HB_INT2_TAPS),
    .COEF(HB_INT2),
    .SHIFT(HB_INT2_SHIFT),
    .IN_W(18),
    .ACC_W(HB_INT2_ACC_W),
    .OUT_W(18),
    .STAGED(1'b1)
  ) u_original (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_data(in_q),
    .out_valid(half2_valid),
    .out_tag(half2_phase),
    .out_data(half2_q_original)
  );

  fir_transposed_mutant #(
    .TAPS(HB_INT2_TAPS),
    .COEF(HB_INT2),
    .SHIFT(HB_INT2_SHIFT),
    .IN_W(18),
    .ACC_W(HB_INT2_ACC_W),
    .OUT_W(18),
    .STAGED(1'b1)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_data(in_q),
    .out_valid(),
    .out_tag(),
    .out_data(half2_q_mutant)
  );

  // MIXERS
  mixer_up u_mixer_original (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .chan_id(chan_id),
    .in_valid(half2_valid),
    .in_phase(half2_phase),
    .in_i(half2_i),
    .in_q(half2_q_original),
    .out_valid(),
    .out_i(),
    .out_q()
  );

  mixer_up u_mixer_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .chan_id(chan_id),
    .in_valid(half2_valid),
    .in_phase(half2_phase),
    .in_i(half2_i),
    .in_q(half2_q_mutant),
    .out_valid(),
    .out_i(),
    .out_q()
  );

  // SAME POWER-UP STATE
  logic powered = 1'b0;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
  end

  always_comb begin
    if (!powered) begin
      assume (half2_q_original == half2_q_mutant);
      assume (u_mixer_original.b == u_mixer_mutant.b);
    end
  end

  // READ REGISTERS
  // The mixer reads q only with the valid, through its operand register b.
  // Everything after b is the same logic in both copies.
  always_comb begin
    assert (!half2_valid || half2_q_original == half2_q_mutant);
    assert (u_mixer_original.b == u_mixer_mutant.b);
  end

endmodule
