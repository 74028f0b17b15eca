// Lane memories cut down for the proof: one tap word held exactly, the other words and the history free.
module regfile_64x64 (
  input  logic clk,
  input  logic test_enable,
  input  logic read_enable,
  input  logic [5:0] read_addr,
  output logic [63:0] rdata,
  input  logic write_enable,
  input  logic [5:0] write_addr,
  input  logic [63:0] wdata
);

  // The word at miter.watch_address, any constant, is stored. Reads of the
  // other words return miter.other_word, the same in both copies.
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (write_enable && write_addr == miter.watch_address) begin
      word <= wdata;
    end
    if (read_enable) begin
      rdata <= (read_addr == miter.watch_address) ? word : miter.other_word;
    end
  end

endmodule

module sram_256x128 (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  (* anyseq *) logic [127:0] free_data;

  assign rdata = free_data;

endmodule
