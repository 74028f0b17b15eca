// Miter for survivor 10: channel 2's initialization write without its reset, read by a lane.
module miter (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic y_valid,
  input  logic hold,
  input  logic [7:0] pointer,
  input  logic adapt,
  input  logic [40:0] accumulate_init_re,
  input  logic [40:0] accumulate_init_im,
  input  logic [15:0] error_re,
  input  logic [15:0] error_im,
  input  logic [30:0] round_row,
  input  logic [4:0] shift,
  input  logic loop_write,
  input  logic [95:0] loop_word,
  input  logic fw_read,
  input  logic fw_write,
  input  logic [5:0] fw_tap,
  input  logic [4:0] fw_buffered,
  input  logic [63:0] fw_code,
  input  logic [53:0] fw_data,
  input  logic fw_corrected,
  input  logic fw_uncorrectable,
  input  logic [95:0] cascade_in,
  input  logic [63:0] other_word              // tap words other than the watched one
);

  (* anyconst *) logic [5:0] watch_address;

  copy #(.MUTANT(1'b0)) u_original (.*);
  copy #(.MUTANT(1'b1)) u_mutant (.*);

  // LEGAL USE
  // The schedule is reset after power-up, and the firmware port reaches
  // the taps only once they are initialized.
  logic powered = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
    if (!rst_n) reset_done <= 1'b1;
  end

  always_comb begin
    if (!powered) assume (!rst_n);
    if (!u_original.init_done) assume (!fw_read && !fw_write);
  end

  // SAME POWER-UP STATE
  always_comb begin
    if (!powered) begin
      assume (u_original.u_lane.u_taps.word == u_mutant.u_lane.u_taps.word);
    end
  end

  // CUTS
  // The update word comes from the gradient and estimate products, which
  // take only signals checked below. The proof cuts it and ties the
  // copies' together where the lane uses it.
  always_comb begin
    if (u_original.update_prep[0]) begin
      assume (u_original.u_lane.update_data == u_mutant.u_lane.update_data);
      assume (u_original.u_lane.update_code == u_mutant.u_lane.update_code);
    end
  end

  // History words match in both copies where the lane reads them
  always_comb begin
    if (u_original.u_lane.history_read_done || u_mutant.u_lane.history_read_done) begin
      assume (u_original.u_lane.history_rdata == u_mutant.u_lane.history_rdata);
    end
  end

  // READS
  // The lane takes the tap memory's word after a read, and the prefetch
  // buffer's entry at k = 0 to 4 of a period, through source_data.
  always_comb begin
    if (reset_done) begin
      assert (u_original.init_done == u_mutant.init_done);
      assert (u_original.window == u_mutant.window);
      if (u_original.u_lane.tap_read_done) begin
        assert (u_original.u_lane.tap_rdata == u_mutant.u_lane.tap_rdata);
      end
      if (u_original.tick || u_original.busy) begin
        assert (u_original.u_lane.source_data == u_mutant.u_lane.source_data);
        assert (u_original.u_lane.source_corrected == u_mutant.u_lane.source_corrected);
        assert (u_original.u_lane.source_uncorrectable == u_mutant.u_lane.source_uncorrectable);
      end
      assert (u_original.u_lane.history_enable == u_mutant.u_lane.history_enable);
      if (u_original.u_lane.history_enable) begin
        assert (u_original.u_lane.history_write == u_mutant.u_lane.history_write);
        assert (u_original.u_lane.history_addr == u_mutant.u_lane.history_addr);
        if (u_original.u_lane.history_write) begin
          assert (u_original.u_lane.history_wdata == u_mutant.u_lane.history_wdata);
        end
      end
    end
  end

endmodule
