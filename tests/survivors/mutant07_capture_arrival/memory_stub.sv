// Capture memory cut out of the proof: its read data is free and the miter ties the copies' together.
module sram_2048x39 (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  (* anyseq *) logic [38:0] free_data;

  assign rdata = free_data;

endmodule
