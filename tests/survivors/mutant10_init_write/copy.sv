// Schedule and lane 0 of one canceller, with the original or the mutated schedule.
module copy #(
  parameter bit MUTANT = 1'b0
) (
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
  input  logic [95:0] cascade_in
);

  localparam int LANES = lacework_pkg::LANES;

  // SCHEDULE
  logic tick;
  logic overrun;
  logic init_done;
  logic busy;
  logic window;
  logic read_prep;
  logic [5:0] tap_read_address;
  logic evict_prep;
  logic cascade_prep;
  logic count_flags;
  logic error_load;
  logic clear_write;
  logic [7:0] clear_address;
  logic init_write;
  logic [5:0] init_address;
  logic [LANES-1:0] buffer_use;
  logic [LANES*3-1:0] buffer_index;
  logic [LANES-1:0] prefetch_load;
  logic [LANES-1:0] accumulate_start;
  logic [LANES-1:0] update_prep;
  logic [LANES*6-1:0] update_address;
  logic refresh_read;
  logic [2:0] refresh_tap;
  logic [4:0] refresh_load;

  if (MUTANT) begin : g_schedule
    canceller_schedule_mutant #(.LANES(LANES)) u_schedule (.*);
  end else begin : g_schedule
    canceller_schedule #(.LANES(LANES)) u_schedule (.*);
  end

  // LANE
  canceller_lane #(
    .LANE(0),
    .LANES(LANES)
  ) u_lane (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .pointer(pointer),
    .adapt(adapt),
    .accumulate_init_re(accumulate_init_re),
    .accumulate_init_im(accumulate_init_im),
    .error_re(error_re),
    .error_im(error_im),
    .round_row(round_row),
    .shift(shift),
    .tick(tick),
    .busy(busy),
    .read_prep(read_prep),
    .tap_read_address(tap_read_address),
    .buffer_use(buffer_use[0]),
    .buffer_index(buffer_index[2:0]),
    .evict_prep(evict_prep),
    .cascade_prep(cascade_prep),
    .accumulate_start(accumulate_start[0]),
    .update_prep(update_prep[0]),
    .update_address(update_address[5:0]),
    .prefetch_load(prefetch_load[0]),
    .count_flags(count_flags),
    .clear_write(clear_write),
    .clear_address(clear_address),
    .init_write(init_write),
    .init_address(init_address),
    .loop_write(loop_write),
    .loop_word(loop_word),
    .refresh_read(refresh_read),
    .refresh_tap(refresh_tap),
    .refresh_load(refresh_load),
    .fw_read(fw_read),
    .fw_write(fw_write),
    .fw_tap(fw_tap),
    .fw_buffered(fw_buffered),
    .fw_code(fw_code),
    .fw_data(fw_data),
    .fw_corrected(fw_corrected),
    .fw_uncorrectable(fw_uncorrectable),
    .cascade_in(cascade_in),
    .cascade_out(),
    .accumulator_re(),
    .accumulator_im(),
    .tap_word(),
    .found_corrected(),
    .found_uncorrectable()
  );

endmodule
