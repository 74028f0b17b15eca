// Transposed-form FIR filter that takes one step per valid input.
module fir_transposed #(
  parameter int TAPS = 3,
  parameter int COEF [TAPS] = '{default: 0},
  parameter int SHIFT = 1,
  parameter int IN_W = 18,
  parameter int ACC_W = 40,
  parameter int OUT_W = 18,
  parameter longint OUT_MIN = -(longint'(1) <<< (OUT_W - 1)),
  parameter longint OUT_MAX = (longint'(1) <<< (OUT_W - 1)) - 1,
  parameter int GROUP_ROWS = 3,        // signed digits summed in one product register
  parameter bit STAGED = 1'b0,         // latency 3 (4 if tap 0 has several groups) in place of 2
  parameter int TAG_W = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic signed [IN_W-1:0] in_data,
  output logic out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic signed [OUT_W-1:0] out_data
);

  import filter_sizing_pkg::*;

  // ELABORATION
  // The output of a step is tap 0's product added to the partial sum of
  // tap 1. The partial sums of the other taps are only needed at the next
  // step, so their products are registered first and the chain adds them
  // one cycle later. Unstaged, tap 0's product is formed straight from the
  // input, for the least latency. Staged, it comes from a register like the
  // others, and a product of several groups is summed in a register of its
  // own before the chain takes it, so no adder has more than two inputs.
  typedef int tap_table_t [TAPS];

  // First tap from 1 up with the same magnitude, whose product registers a
  // tap reuses. Tap 0 has its own only when staged and no other tap matches.
  function automatic tap_table_t source_table();
    for (int j = 0; j < TAPS; j++) begin
      source_table[j] = j;
      for (int k = TAPS - 1; k >= 1; k--) begin
        if (k < j || j == 0) begin
          if (magnitude(longint'(COEF[k])) == magnitude(longint'(COEF[j]))) source_table[j] = k;
        end
      end
    end
  endfunction

  function automatic tap_table_t groups_table();
    for (int j = 0; j < TAPS; j++) begin
      groups_table[j] = group_count(magnitude(longint'(COEF[j])), GROUP_ROWS);
    end
  endfunction

  // Exact range of each partial sum, clamped to the package's accumulator
  function automatic tap_table_t width_table();
    longint low;
    longint high;
    int width;
    low = 0;
    high = 0;
    for (int j = TAPS - 1; j >= 0; j--) begin
      low += product_min(longint'(COEF[j]), IN_W);
      high += product_max(longint'(COEF[j]), IN_W);
      width = width_of(low, high);
      width_table[j] = (width < ACC_W) ? width : ACC_W;
    end
  endfunction

  // Trailing zero bits that every partial sum from tap j on has in common
  function automatic tap_table_t chain_zeros_table();
    int least;
    least = -1;
    for (int j = TAPS - 1; j >= 0; j--) begin
      if (COEF[j] != 0 && (least < 0 || trailing_zeros(longint'(COEF[j])) < least)) begin
        least = trailing_zeros(longint'(COEF[j]));
      end
      chain_zeros_table[j] = (least < 0) ? 0 : least;
    end
  endfunction

  localparam tap_table_t SOURCE = source_table();
  localparam tap_table_t CHAIN_ZEROS = chain_zeros_table();
  localparam tap_table_t GROUPS = groups_table();
  localparam tap_table_t ACC_WIDTH = width_table();

  function automatic int most_groups();
    int most;
    most = 1;
    for (int j = 1; j < TAPS; j++) begin
      if (GROUPS[j] > most) most = GROUPS[j];
    end
    return most;
  endfunction

  localparam int MAX_GROUPS = most_groups();
  localparam int W0 = ACC_WIDTH[0];
  localparam int S0 = SOURCE[0];
  localparam bit HEAD_LATE = STAGED && GROUPS[0] > 1;   // tap 0 waits for a summed product

  // STEP CONTROL
  logic step;                          // the products of an input are in their registers
  logic step_late;                     // and summed, when staged
  logic advance;                       // the chain adds the products
  logic input_seen;
  logic input_summed;
  logic head_load;
  logic head_valid;
  logic [TAG_W-1:0] input_tag;
  logic [TAG_W-1:0] head_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      step_late <= 1'b0;
      input_seen <= 1'b0;
      input_summed <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      step <= in_valid | flush;
      step_late <= step | flush;
      input_seen <= in_valid & ~flush;
      input_summed <= input_seen & ~flush;
      head_valid <= head_load & ~flush;
    end
  end

  assign advance = STAGED ? step_late : step;
  assign head_load = !STAGED ? in_valid : (HEAD_LATE ? input_summed : input_seen);

  always_ff @(posedge clk) begin
    if (in_valid) input_tag <= in_tag;
    if (head_load) head_tag <= STAGED ? input_tag : in_tag;
  end

  // PRODUCT REGISTERS
  // The flush clears the products rather than the input, which keeps the
  // clear out of the path through the multipliers. Each group is registered
  // without its trailing zero bits.
  for (genvar j = 0; j < TAPS; j++) begin : product
    if (SOURCE[j] == j && COEF[j] != 0 && (j > 0 || STAGED)) begin : bank
      localparam longint WHOLE = magnitude(longint'(COEF[j]));
      localparam int WHOLE_W = width_of(product_min(WHOLE, IN_W), product_max(WHOLE, IN_W));

      logic signed [WHOLE_W-1:0] values [GROUPS[j]];
      logic signed [WHOLE_W-1:0] term;             // the whole product, as the staged chain takes it

      for (genvar g = 0; g < GROUPS[j]; g++) begin : group
        localparam longint VALUE = group_value(WHOLE, g, GROUP_ROWS);
        localparam int ZEROS = trailing_zeros(VALUE);
        localparam longint ODD = VALUE >>> ZEROS;
        localparam int WIDTH = width_of(product_min(ODD, IN_W), product_max(ODD, IN_W));

        logic signed [WIDTH-1:0] odd;

        always_ff @(posedge clk) begin
          if (flush) odd <= '0;
          else if (in_valid) odd <= WIDTH'(in_data * ODD);
        end

        assign values[g] = WHOLE_W'(odd) <<< ZEROS;
      end

      if (STAGED && GROUPS[j] > 1) begin : summed
        logic signed [WHOLE_W-1:0] whole;
        logic signed [WHOLE_W-1:0] total;

        always_comb begin
          total = '0;
          for (int g = 0; g < GROUPS[j]; g++) begin
            total = total + values[g];
          end
        end

        always_ff @(posedge clk) begin
          if (flush) whole <= '0;
          else if (step) whole <= total;
        end

        assign term = whole;
      end else begin : single
        assign term = values[0];
      end
    end
  end

  // CHAIN
  for (genvar j = 1; j < TAPS; j++) begin : tap
    localparam int W = ACC_WIDTH[j];
    localparam int S = SOURCE[j];
    localparam bit NEGATE = COEF[j] < 0;
    localparam int TERMS = STAGED ? 1 : MAX_GROUPS;
    localparam int Z = (CHAIN_ZEROS[j] < W) ? CHAIN_ZEROS[j] : 0;

    logic signed [W-Z-1:0] stored;     // the partial sum without its trailing zeros
    logic signed [W-1:0] acc;
    logic signed [W-1:0] carry;
    logic signed [W-1:0] term [TERMS];
    logic signed [W-1:0] sum;

    if (j == TAPS - 1) begin : last
      assign carry = '0;
    end else begin : inner
      assign carry = W'(tap[j + 1].acc);
    end

    for (genvar g = 0; g < TERMS; g++) begin : resize
      if (COEF[j] != 0 && STAGED) begin : staged
        assign term[g] = W'(product[S].bank.term);
      end else if (COEF[j] != 0 && g < GROUPS[S]) begin : grouped
        assign term[g] = W'(product[S].bank.values[g]);
      end else begin : none
        assign term[g] = '0;
      end
    end

    always_comb begin
      sum = carry;
      for (int g = 0; g < TERMS; g++) begin
        if (NEGATE) sum = sum - term[g];
        else sum = sum + term[g];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) stored <= sum[W-1:Z];
    end

    assign acc = W'(stored) <<< Z;
  end

  // HEAD
  // Inputs come at most every other cycle, so tap 1 still holds the sum of
  // the previous step when the head is formed.
  logic signed [W0-1:0] head_carry;
  logic signed [W0-1:0] head_term;
  logic signed [W0-1:0] head;

  if (TAPS > 1) begin : chained
    assign head_carry = W0'(tap[1].acc);
  end else begin : alone
    assign head_carry = '0;
  end

  if (!STAGED) begin : direct
    assign head_term = W0'(in_data * longint'(COEF[0]));
  end else if (COEF[0] == 0) begin : none
    assign head_term = '0;
  end else if (COEF[0] < 0) begin : negative
    assign head_term = -W0'(product[S0].bank.term);
  end else begin : positive
    assign head_term = W0'(product[S0].bank.term);
  end

  always_ff @(posedge clk) begin
    if (head_load) head <= head_carry + head_term;
  end

  // ROUND AND SATURATE
  logic signed [OUT_W-1:0] clamped;

  fir_round #(
    .ACC_W(W0),
    .SHIFT(SHIFT),
    .OUT_W(OUT_W),
    .OUT_MIN(OUT_MIN),
    .OUT_MAX(OUT_MAX)
  ) u_round (
    .acc(head),
    .result(clamped)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= head_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      out_tag <= head_tag;
      out_data <= clamped;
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

  input_apart: assert property (
    @(posedge clk) disable iff (!reset_seen || !rst_n || flush)
    in_valid |=> !in_valid
  );

endmodule
