// Miter for survivor 7: bit 29 of channel 2's arrival_tx word set while no sample arrives.
module miter (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [3:0] mask,
  input  logic [3:0][15:0] cap_rx_i,
  input  logic [3:0][15:0] cap_rx_q,
  input  logic [3:0][15:0] cap_tx_i,
  input  logic [3:0][15:0] cap_tx_q,
  input  logic [3:0] cap_valid,
  input  logic request,
  input  logic write,
  input  logic [14:2] addr,
  input  logic [31:0] wdata
);

  // ORIGINAL
  logic clock_original;
  logic active_original;
  logic ready_original;
  logic [31:0] rdata_original;
  logic busy_original;
  logic done_original;
  logic done_pulse_original;

  clock_gate u_gate_original (
    .clk(core_clk),
    .enable(active_original),
    .test_enable(test_enable),
    .gated_clk(clock_original)
  );

  capture u_original (
    .core_clk(core_clk),
    .datapath_clk(clock_original),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .mask(mask),
    .cap_rx_i(cap_rx_i),
    .cap_rx_q(cap_rx_q),
    .cap_tx_i(cap_tx_i),
    .cap_tx_q(cap_tx_q),
    .cap_valid(cap_valid),
    .request(request),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .ready(ready_original),
    .rdata(rdata_original),
    .busy(busy_original),
    .done(done_original),
    .done_pulse(done_pulse_original),
    .active(active_original)
  );

  // MUTANT
  logic clock_mutant;
  logic active_mutant;
  logic ready_mutant;
  logic [31:0] rdata_mutant;
  logic busy_mutant;
  logic done_mutant;
  logic done_pulse_mutant;

  clock_gate u_gate_mutant (
    .clk(core_clk),
    .enable(active_mutant),
    .test_enable(test_enable),
    .gated_clk(clock_mutant)
  );

  capture_mutant u_mutant (
    .core_clk(core_clk),
    .datapath_clk(clock_mutant),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .mask(mask),
    .cap_rx_i(cap_rx_i),
    .cap_rx_q(cap_rx_q),
    .cap_tx_i(cap_tx_i),
    .cap_tx_q(cap_tx_q),
    .cap_valid(cap_valid),
    .request(request),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .ready(ready_mutant),
    .rdata(rdata_mutant),
    .busy(busy_mutant),
    .done(done_mutant),
    .done_pulse(done_pulse_mutant),
    .active(active_mutant)
  );

  // LEGAL USE
  // The capture is reset after power-up.
  logic powered = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge core_clk) begin
    powered <= 1'b1;
    if (!rst_n) reset_done <= 1'b1;
  end

  always_comb begin
    if (!powered) assume (!rst_n);
  end

  // SAME POWER-UP STATE
  always_comb begin
    if (!powered) begin
      assume (u_original.arrival_tx == u_mutant.arrival_tx);
      assume (u_original.memory_wdata_tx == u_mutant.memory_wdata_tx);
    end
  end

  // MEMORIES
  // A memory whose inputs match in both copies returns the same words, so
  // the miter checks the inputs and ties the read data in the cycle that
  // the capture takes it.
  always_comb begin
    if (u_original.read_stage[1] || u_mutant.read_stage[1]) begin
      assume (u_original.memory_rdata_rx == u_mutant.memory_rdata_rx);
      assume (u_original.memory_rdata_tx == u_mutant.memory_rdata_tx);
    end
  end

  always_comb begin
    if (reset_done) begin
      assert (u_original.memory_enable_rx == u_mutant.memory_enable_rx);
      assert (u_original.memory_enable_tx == u_mutant.memory_enable_tx);
      if (u_original.memory_enable_rx || u_original.memory_enable_tx) begin
        assert (u_original.memory_write == u_mutant.memory_write);
        assert (u_original.memory_addr == u_mutant.memory_addr);
      end
      if (u_original.memory_enable_rx && u_original.memory_write) begin
        assert (u_original.memory_wdata_rx == u_mutant.memory_wdata_rx);
      end
      if (u_original.memory_enable_tx && u_original.memory_write) begin
        assert (u_original.memory_wdata_tx == u_mutant.memory_wdata_tx);
      end
    end
  end

  // OUTPUTS
  // core_regs takes rdata only with ready.
  always_comb begin
    if (reset_done) begin
      assert (active_original == active_mutant);
      assert (ready_original == ready_mutant);
      assert (!ready_original || rdata_original == rdata_mutant);
      assert (busy_original == busy_mutant);
      assert (done_original == done_mutant);
      assert (done_pulse_original == done_pulse_mutant);
    end
  end

endmodule
