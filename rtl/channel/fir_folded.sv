// Complex symmetric FIR filter that shares one multiplier per rail among its taps.
module fir_folded #(
  parameter int TAPS = 3,
  parameter int COEF [TAPS] = '{default: 0},
  parameter int SHIFT = 1,
  parameter int IN_W = 18,
  parameter int ACC_W = 40,
  parameter int OUT_W = 18,
  parameter longint OUT_MIN = -(longint'(1) <<< (OUT_W - 1)),
  parameter longint OUT_MAX = (longint'(1) <<< (OUT_W - 1)) - 1,
  parameter int GROUP_ROWS = 3,        // signed digits summed in one register of the first tap
  parameter int TAG_W = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic signed [IN_W-1:0] in_i,
  input  logic signed [IN_W-1:0] in_q,
  output logic out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic signed [OUT_W-1:0] out_i,
  output logic signed [OUT_W-1:0] out_q
);

  import filter_sizing_pkg::*;

  // ELABORATION
  // The sum over all taps but the first is formed in the cycles after each
  // input, one term a cycle, so the output only waits for the first tap.
  // line[k] holds the input of k + 1 steps back, which tap k + 1 weighs.
  // Taps of equal weight are paired into one term through a pre-adder.
  localparam int LINE = TAPS - 1;

  function automatic int term_count();
    bit used [TAPS];
    int count;
    int partner;
    count = 0;
    for (int j = 0; j < TAPS; j++) used[j] = 1'b0;
    for (int j = 1; j < TAPS; j++) begin
      partner = TAPS - 1 - j;
      if (COEF[j] != 0 && !used[j]) begin
        used[j] = 1'b1;
        if (partner > j && COEF[partner] == COEF[j]) used[partner] = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  localparam int TERMS = term_count();

  typedef int term_table_t [TERMS];

  // Field 0 is the weight, 1 the first line index and 2 the paired index (-1 for none)
  function automatic term_table_t term_table(int field);
    bit used [TAPS];
    int count;
    int partner;
    count = 0;
    for (int j = 0; j < TAPS; j++) used[j] = 1'b0;
    for (int j = 1; j < TAPS; j++) begin
      partner = TAPS - 1 - j;
      if (COEF[j] != 0 && !used[j]) begin
        used[j] = 1'b1;
        if (field == 0) term_table[count] = COEF[j];
        else if (field == 1) term_table[count] = j - 1;
        else term_table[count] = -1;
        if (partner > j && COEF[partner] == COEF[j]) begin
          used[partner] = 1'b1;
          if (field == 2) term_table[count] = partner - 1;
        end
        count++;
      end
    end
  endfunction

  localparam term_table_t TERM_COEF = term_table(0);
  localparam term_table_t TERM_A = term_table(1);
  localparam term_table_t TERM_B = term_table(2);

  function automatic int weight_width();
    int width;
    int widest;
    widest = 2;
    for (int t = 0; t < TERMS; t++) begin
      width = width_of(longint'(TERM_COEF[t]), longint'(TERM_COEF[t]));
      if (width > widest) widest = width;
    end
    return widest;
  endfunction

  function automatic int sum_width(int first);
    longint low;
    longint high;
    int width;
    low = 0;
    high = 0;
    for (int j = first; j < TAPS; j++) begin
      low += product_min(longint'(COEF[j]), IN_W);
      high += product_max(longint'(COEF[j]), IN_W);
    end
    width = width_of(low, high);
    return (width < ACC_W) ? width : ACC_W;
  endfunction

  localparam int COEF_W = weight_width();
  localparam int DIGITS = (COEF_W > 2) ? (COEF_W + 1) / 2 : 2;
  localparam int PAIR_W = IN_W + 1;
  localparam int REST_W = sum_width(1);
  localparam int SUM_W = sum_width(0);
  localparam longint HEAD = magnitude(longint'(COEF[0]));
  localparam bit HEAD_NEGATE = COEF[0] < 0;
  localparam int HEAD_GROUPS = group_count(HEAD, GROUP_ROWS);

  // Radix-4 Booth digits of a weight, packed as {two, one, negative}
  function automatic logic [3*DIGITS-1:0] booth_digits(longint weight);
    logic [2*DIGITS:0] padded;
    logic [3*DIGITS-1:0] digits;
    padded = {(2 * DIGITS)'(weight), 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      digits[k] = padded[2 * k + 2];
      digits[DIGITS + k] = padded[2 * k + 1] ^ padded[2 * k];
      digits[2 * DIGITS + k] = (padded[2 * k + 2] & ~padded[2 * k + 1] & ~padded[2 * k]) | (~padded[2 * k + 2] & padded[2 * k + 1] & padded[2 * k]);
    end
    return digits;
  endfunction

  // Digit bits that are the same in every term (field 0), and their values
  // (field 1). They are tied rather than registered.
  function automatic logic [3*DIGITS-1:0] fixed_digits(bit field);
    logic [3*DIGITS-1:0] first;
    logic [3*DIGITS-1:0] same;
    first = booth_digits(longint'(TERM_COEF[0]));
    same = '1;
    for (int t = 1; t < TERMS; t++) begin
      same &= ~(booth_digits(longint'(TERM_COEF[t])) ^ first);
    end
    return field ? (first & same) : same;
  endfunction

  localparam logic [3*DIGITS-1:0] DIGITS_FIXED = fixed_digits(1'b0);
  localparam logic [3*DIGITS-1:0] DIGITS_VALUE = fixed_digits(1'b1);

  // INPUT
  // The line shifts one cycle after the input, from a register, so that its
  // many clock gates take their enable from a flop.
  logic shift;                         // the line steps this cycle
  logic shift_real;                    // with an input rather than a flush
  logic signed [IN_W-1:0] entry_i;
  logic signed [IN_W-1:0] entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= 1'b0;
      shift_real <= 1'b0;
    end else begin
      shift <= in_valid | flush;
      shift_real <= in_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      entry_i <= '0;
      entry_q <= '0;
    end else if (in_valid) begin
      entry_i <= in_i;
      entry_q <= in_q;
    end
  end

  // DELAY LINE
  // Odd entries hold the complement. The kit's flops have only an inverted
  // output, so each entry then loads the output of the one before as it is,
  // and the line needs no inverters. The lines are packed arrays: every
  // entry is read at a fixed index, and a packed line is plain registers to
  // any tool, where an unpacked one may be taken for a memory and mapped
  // into multiplexers.
  logic [LINE-1:0][IN_W-1:0] line_i;
  logic [LINE-1:0][IN_W-1:0] line_q;

  always_ff @(posedge clk) begin
    if (shift) begin
      line_i[0] <= entry_i;
      line_q[0] <= entry_q;
      for (int k = 1; k < LINE; k++) begin
        line_i[k] <= ~line_i[k - 1];
        line_q[k] <= ~line_q[k - 1];
      end
    end
  end

  // TERM SEQUENCE
  // A one-hot token selects the term, so the operand read is a flat and-or.
  logic [TERMS-1:0] token;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      token <= '0;
    end else begin
      token <= TERMS'({token, shift_real});
    end
  end

  // OPERAND READ
  // The weights are Booth-coded at elaboration, so the multipliers take
  // their digits from registers.
  logic [3*DIGITS-1:0] term_digits [TERMS];
  logic signed [IN_W-1:0] term_a_i [TERMS];
  logic signed [IN_W-1:0] term_a_q [TERMS];
  logic signed [IN_W-1:0] term_b_i [TERMS];
  logic signed [IN_W-1:0] term_b_q [TERMS];

  for (genvar t = 0; t < TERMS; t++) begin : term
    localparam logic [IN_W-1:0] FLIP_A = (TERM_A[t] % 2 == 1) ? '1 : '0;
    localparam logic [IN_W-1:0] FLIP_B = (TERM_B[t] % 2 == 1) ? '1 : '0;

    assign term_digits[t] = booth_digits(longint'(TERM_COEF[t]));
    assign term_a_i[t] = line_i[TERM_A[t]] ^ FLIP_A;
    assign term_a_q[t] = line_q[TERM_A[t]] ^ FLIP_A;
    if (TERM_B[t] >= 0) begin : paired
      assign term_b_i[t] = line_i[TERM_B[t]] ^ FLIP_B;
      assign term_b_q[t] = line_q[TERM_B[t]] ^ FLIP_B;
    end else begin : single
      assign term_b_i[t] = '0;
      assign term_b_q[t] = '0;
    end
  end

  logic signed [IN_W-1:0] pick_a_i;
  logic signed [IN_W-1:0] pick_a_q;
  logic signed [IN_W-1:0] pick_b_i;
  logic signed [IN_W-1:0] pick_b_q;
  logic [3*DIGITS-1:0] pick_digits;

  always_comb begin
    pick_a_i = '0;
    pick_a_q = '0;
    pick_b_i = '0;
    pick_b_q = '0;
    pick_digits = '0;
    for (int t = 0; t < TERMS; t++) begin
      pick_a_i |= term_a_i[t] & {IN_W{token[t]}};
      pick_a_q |= term_a_q[t] & {IN_W{token[t]}};
      pick_b_i |= term_b_i[t] & {IN_W{token[t]}};
      pick_b_q |= term_b_q[t] & {IN_W{token[t]}};
      pick_digits |= term_digits[t] & {(3 * DIGITS){token[t]}};
    end
  end

  logic read_valid;
  logic signed [IN_W-1:0] read_a_i;
  logic signed [IN_W-1:0] read_a_q;
  logic signed [IN_W-1:0] read_b_i;
  logic signed [IN_W-1:0] read_b_q;
  logic [3*DIGITS-1:0] read_digits;

  always_ff @(posedge clk) begin
    if (|token) begin
      read_a_i <= pick_a_i;
      read_a_q <= pick_a_q;
      read_b_i <= pick_b_i;
      read_b_q <= pick_b_q;
    end
  end

  // PRE-ADD
  logic pair_valid;
  logic signed [PAIR_W-1:0] pair_i;
  logic signed [PAIR_W-1:0] pair_q;
  logic [3*DIGITS-1:0] pair_digits;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pair_i <= PAIR_W'(read_a_i) + PAIR_W'(read_b_i);
      pair_q <= PAIR_W'(read_a_q) + PAIR_W'(read_b_q);
    end
  end

  for (genvar b = 0; b < 3 * DIGITS; b++) begin : digit
    if (DIGITS_FIXED[b]) begin : fixed
      assign read_digits[b] = DIGITS_VALUE[b];
      assign pair_digits[b] = DIGITS_VALUE[b];
    end else begin : stored
      always_ff @(posedge clk) begin
        if (|token) read_digits[b] <= pick_digits[b];
        if (read_valid) pair_digits[b] <= read_digits[b];
      end
    end
  end

  // PRODUCTS
  logic part_valid;
  logic product_valid;
  logic signed [REST_W-1:0] product_i;
  logic signed [REST_W-1:0] product_q;

  booth_multiply #(
    .DIGITS(DIGITS),
    .MULTIPLICAND_W(PAIR_W),
    .PRODUCT_W(REST_W),
    .FIXED(DIGITS_FIXED),
    .FIXED_VALUE(DIGITS_VALUE)
  ) u_product_i (
    .clk(clk),
    .enable({part_valid, pair_valid}),
    .digits(pair_digits),
    .multiplicand(pair_i),
    .product(product_i)
  );

  booth_multiply #(
    .DIGITS(DIGITS),
    .MULTIPLICAND_W(PAIR_W),
    .PRODUCT_W(REST_W),
    .FIXED(DIGITS_FIXED),
    .FIXED_VALUE(DIGITS_VALUE)
  ) u_product_q (
    .clk(clk),
    .enable({part_valid, pair_valid}),
    .digits(pair_digits),
    .multiplicand(pair_q),
    .product(product_q)
  );

  // ACCUMULATE
  // rest holds the sum over the line, which the next input's output needs.
  // It is taken and cleared in the cycle after that input, before the first
  // product of the new terms arrives.
  logic head_valid;
  logic signed [REST_W-1:0] rest_i;
  logic signed [REST_W-1:0] rest_q;

  always_ff @(posedge clk) begin
    if (flush || head_valid) begin
      rest_i <= '0;
      rest_q <= '0;
    end else if (product_valid) begin
      rest_i <= rest_i + product_i;
      rest_q <= rest_q + product_q;
    end
  end

  // FIRST TAP
  // Each group product is registered without its trailing zero bits.
  logic [TAG_W-1:0] head_tag;
  logic signed [SUM_W-1:0] head_i [HEAD_GROUPS+1];
  logic signed [SUM_W-1:0] head_q [HEAD_GROUPS+1];

  assign head_i[HEAD_GROUPS] = '0;
  assign head_q[HEAD_GROUPS] = '0;

  for (genvar g = 0; g < HEAD_GROUPS; g++) begin : head
    localparam longint VALUE = group_value(HEAD, g, GROUP_ROWS);
    localparam int ZEROS = trailing_zeros(VALUE);
    localparam longint ODD = VALUE >>> ZEROS;
    localparam int WIDTH = width_of(product_min(ODD, IN_W), product_max(ODD, IN_W));

    logic signed [WIDTH-1:0] value_i;
    logic signed [WIDTH-1:0] value_q;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        value_i <= WIDTH'(in_i * ODD);
        value_q <= WIDTH'(in_q * ODD);
      end
    end

    assign head_i[g] = SUM_W'(value_i) <<< ZEROS;
    assign head_q[g] = SUM_W'(value_q) <<< ZEROS;
  end

  always_ff @(posedge clk) begin
    if (in_valid) head_tag <= in_tag;
  end

  // SUM
  logic sum_valid;
  logic [TAG_W-1:0] sum_tag;
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic signed [SUM_W-1:0] total_i;
  logic signed [SUM_W-1:0] total_q;

  always_comb begin
    total_i = SUM_W'(rest_i);
    total_q = SUM_W'(rest_q);
    for (int g = 0; g < HEAD_GROUPS; g++) begin
      if (HEAD_NEGATE) begin
        total_i = total_i - head_i[g];
        total_q = total_q - head_q[g];
      end else begin
        total_i = total_i + head_i[g];
        total_q = total_q + head_q[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      sum_tag <= head_tag;
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // ROUND AND SATURATE
  logic signed [OUT_W-1:0] clamped_i;
  logic signed [OUT_W-1:0] clamped_q;

  fir_round #(
    .ACC_W(SUM_W),
    .SHIFT(SHIFT),
    .OUT_W(OUT_W),
    .OUT_MIN(OUT_MIN),
    .OUT_MAX(OUT_MAX)
  ) u_round_i (
    .acc(sum_i),
    .result(clamped_i)
  );

  fir_round #(
    .ACC_W(SUM_W),
    .SHIFT(SHIFT),
    .OUT_W(OUT_W),
    .OUT_MIN(OUT_MIN),
    .OUT_MAX(OUT_MAX)
  ) u_round_q (
    .acc(sum_q),
    .result(clamped_q)
  );

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      out_tag <= sum_tag;
      out_i <= clamped_i;
      out_q <= clamped_q;
    end
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      pair_valid <= 1'b0;
      part_valid <= 1'b0;
      product_valid <= 1'b0;
      head_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_valid <= |token & ~flush;
      pair_valid <= read_valid & ~flush;
      part_valid <= pair_valid & ~flush;
      product_valid <= part_valid & ~flush;
      head_valid <= in_valid & ~flush;
      sum_valid <= head_valid & ~flush;
      out_valid <= sum_valid & ~flush;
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

  // Inputs must be further apart than the TERMS + 5 cycles that the terms
  // take. The strobe rules leave 90 cycles at the channel filters.
  input_while_idle: assert property (
    @(posedge clk) disable iff (!reset_seen || !rst_n || flush)
    in_valid |-> !(shift_real || |token || read_valid || pair_valid || part_valid || product_valid)
  );

endmodule
