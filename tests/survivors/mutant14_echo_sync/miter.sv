// Miter for survivor 14: stage1 of event 3's echo synchronizer without its reset.
module miter (
  (* gclk *) input logic step,                  // one formal step, faster than either clock
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic source_pulse
);

  // CORE RESET
  logic core_rst_sync;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_rst_sync)
  );

  // SYNCHRONIZERS
  logic pulse_original;
  logic pulse_mutant;

  event_sync u_original (
    .source_clk(core_clk),
    .source_rst_n(core_rst_sync),
    .source_pulse(source_pulse),
    .destination_clk(fabric_clk),
    .destination_rst_n(fabric_rst_n),
    .destination_pulse(pulse_original)
  );

  event_sync_mutant u_mutant (
    .source_clk(core_clk),
    .source_rst_n(core_rst_sync),
    .source_pulse(source_pulse),
    .destination_clk(fabric_clk),
    .destination_rst_n(fabric_rst_n),
    .destination_pulse(pulse_mutant)
  );

  logic powered = 1'b0;

  always_ff @(posedge step) begin
    powered <= 1'b1;
  end

  // LEGAL USE
  // core_rst_n is low at power-up, and every reset is held for at least
  // 4 core and 4 fabric cycles. The core clock is the faster one (1.45 GHz
  // against 400 MHz), so at least one core edge comes between two fabric
  // edges. The reset rule alone is not enough: with the fabric edges
  // bunched ahead of the first core edge, the flag's reset comes too late.
  logic core_clk_last = 1'b0;
  logic fabric_clk_last = 1'b0;
  logic core_rst_n_last = 1'b1;
  logic [2:0] core_edges = 3'd0;                // rising edges while core_rst_n is low, up to 4
  logic core_between = 1'b1;                    // a core edge since the last fabric edge
  logic [2:0] fabric_edges = 3'd0;
  logic core_edge;
  logic fabric_edge;

  assign core_edge = core_clk && !core_clk_last;
  assign fabric_edge = fabric_clk && !fabric_clk_last;

  always_ff @(posedge step) begin
    core_clk_last <= core_clk;
    fabric_clk_last <= fabric_clk;
    core_rst_n_last <= core_rst_n;
    if (fabric_edge) core_between <= 1'b0;
    else if (core_edge) core_between <= 1'b1;
    if (core_rst_n) begin
      core_edges <= 3'd0;
      fabric_edges <= 3'd0;
    end else begin
      if (core_edge && core_edges != 3'd4) core_edges <= core_edges + 3'd1;
      if (fabric_edge && fabric_edges != 3'd4) fabric_edges <= fabric_edges + 3'd1;
    end
  end

  always_comb begin
    if (!powered) begin
      assume (!core_rst_n);
    end
    if (fabric_edge) begin
      assume (core_between || core_edge);
    end
    if (core_rst_n && !core_rst_n_last) begin
      assume (core_edges == 3'd4 && fabric_edges == 3'd4);
    end
  end

  // SAME POWER-UP STATE
  always_comb begin
    if (!powered) begin
      assume (u_original.u_echo_sync.stage1 == u_mutant.u_echo_sync.stage1);
      assume (u_original.u_echo_sync.sync_out == u_mutant.u_echo_sync.sync_out);
      assume (u_original.u_flag_sync.stage1 == u_mutant.u_flag_sync.stage1);
      assume (u_original.u_flag_sync.sync_out == u_mutant.u_flag_sync.sync_out);
      assume (u_original.flag == u_mutant.flag);
      assume (u_original.merged == u_mutant.merged);
      assume (u_original.flag_seen_last == u_mutant.flag_seen_last);
      assume (u_original.settle == u_mutant.settle);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (pulse_original == pulse_mutant);
  end

endmodule
