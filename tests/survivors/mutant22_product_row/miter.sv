// Miter for survivor 22: bit 12 of row 0 of u_hb_int1's first product stage loaded in every cycle.
module miter (
  input  logic clk,
  input  logic [1:0] enable,
  input  logic [17:0] digits,
  input  logic [18:0] multiplicand
);

  // Parameters of u_product_i in the upconverter's u_hb_int1, as fir_folded derives them
  localparam int DIGITS = 6;
  localparam int MULTIPLICAND_W = 19;
  localparam int PRODUCT_W = 30;
  localparam logic [17:0] FIXED = 18'h24000;
  localparam logic [17:0] FIXED_VALUE = 18'h00000;

  logic [PRODUCT_W-1:0] product_original;
  logic [PRODUCT_W-1:0] product_mutant;

  booth_multiply #(
    .DIGITS(DIGITS),
    .MULTIPLICAND_W(MULTIPLICAND_W),
    .PRODUCT_W(PRODUCT_W),
    .FIXED(FIXED),
    .FIXED_VALUE(FIXED_VALUE)
  ) u_original (
    .clk(clk),
    .enable(enable),
    .digits(digits),
    .multiplicand(multiplicand),
    .product(product_original)
  );

  booth_multiply_mutant #(
    .DIGITS(DIGITS),
    .MULTIPLICAND_W(MULTIPLICAND_W),
    .PRODUCT_W(PRODUCT_W),
    .FIXED(FIXED),
    .FIXED_VALUE(FIXED_VALUE)
  ) u_mutant (
    .clk(clk),
    .enable(enable),
    .digits(digits),
    .multiplicand(multiplicand),
    .product(product_mutant)
  );

  // LEGAL USE
  // fir_folded drives enable[1] from part_valid, which is pair_valid
  // (enable[0]) one cycle later and is cleared by the reset.
  logic first_loaded = 1'b0;

  always_ff @(posedge clk) begin
    first_loaded <= enable[0];
  end

  always_comb begin
    assume (!enable[1] || first_loaded);
  end

  // SAME POWER-UP STATE
  logic powered = 1'b0;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
  end

  always_comb begin
    if (!powered) begin
      assume (u_original.g_middle[0].kept == u_mutant.g_middle[0].kept);
      assume (product_original == product_mutant);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (product_original == product_mutant);
  end

endmodule
