// Sample-period sequencer: tick acceptance, stage strobes, clear and tap initialization.
module canceller_schedule #(
  parameter int LANES = lacework_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic y_valid,
  input  logic hold,                   // a firmware request is up
  output logic tick,                   // accepted tick, this cycle
  output logic overrun,
  output logic init_done,
  output logic busy,                   // a period is in progress
  output logic window,                 // a firmware access may start this cycle
  output logic read_prep,              // strobes named _prep act in the next cycle
  output logic [5:0] tap_read_address,
  output logic evict_prep,
  output logic cascade_prep,
  output logic count_flags,
  output logic error_load,
  output logic clear_write,
  output logic [7:0] clear_address,
  output logic init_write,
  output logic [5:0] init_address,
  // Copies for each lane, to keep their fan-out local
  output logic [LANES-1:0] buffer_use,
  output logic [LANES*3-1:0] buffer_index,
  output logic [LANES-1:0] prefetch_load,      // taps 0 to 4 in turn, at buffer_index
  output logic [LANES-1:0] accumulate_start,
  output logic [LANES-1:0] update_prep,
  output logic [LANES*6-1:0] update_address,
  output logic refresh_read,           // idle reread of a buffered tap, in the next cycle
  output logic [2:0] refresh_tap,
  output logic [4:0] refresh_load      // its decoded word into buffer entry j
);

  localparam int PERIOD = 90;

  // Cycle k of a period is the k-th cycle after its tick. Taps 0 to 4 come
  // from the lanes' prefetch buffers at k = 0 to 4 and the others are read
  // at k = i - 4, so history read i is at k = i + 1. Taps 0 to 4 are read
  // again for the next period at k = 60 to 64. Update write i is at
  // k = i + 9, e(n) is registered at k = 74 and the slots are k = 75 to 88.
  // The lanes hold their own copy of the buffer depth.
  localparam logic [6:0] LAST_READ = 7'd63;
  localparam logic [6:0] BUFFERED = 7'd5;
  localparam logic [6:0] FIRST_PREFETCH = 7'd64;
  localparam logic [6:0] LAST_PREFETCH = 7'd68;
  localparam logic [6:0] EVICT = 7'd66;
  localparam logic [6:0] CASCADE = 7'd69;
  localparam logic [6:0] ACCUMULATOR_START = 7'd6;
  localparam logic [6:0] FIRST_UPDATE = 7'd8;
  localparam logic [6:0] LAST_UPDATE = 7'd71;
  localparam logic [6:0] LAST_FLAGS = 7'd64;
  localparam logic [6:0] ERROR_READY = 7'd73;
  localparam logic [6:0] FIRST_SLOT = 7'd75;
  localparam logic [6:0] LAST_SLOT = 7'd88;

  logic [6:0] count;
  logic [6:0] count_next;
  logic slot_open;

  // PERIOD COUNTER
  assign busy = (count != 7'd0);
  // The clear's last write goes out in the cycle after clear falls, where a
  // tick's first history read would meet it, so a tick there is ignored.
  assign tick = y_valid && !busy && !clear && !clear_write && init_done;

  always_comb begin
    if (clear) begin
      count_next = 7'd0;
    end else if (tick) begin
      count_next = 7'd1;
    end else if (busy && count != 7'(PERIOD - 1)) begin
      count_next = count + 7'd1;
    end else begin
      count_next = 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 7'd0;
      overrun <= 1'b0;
    end else begin
      count <= count_next;
      overrun <= y_valid && busy && !clear;
    end
  end

  // STAGE STROBES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_prep <= 1'b0;
      evict_prep <= 1'b0;
      cascade_prep <= 1'b0;
      count_flags <= 1'b0;
      error_load <= 1'b0;
      slot_open <= 1'b0;
      prefetch_load <= '0;
      accumulate_start <= '0;
      update_prep <= '0;
    end else begin
      read_prep <= (count_next != 7'd0) && (count_next <= LAST_READ);
      evict_prep <= (count_next == EVICT);
      cascade_prep <= (count_next == CASCADE);
      count_flags <= (count_next != 7'd0) && (count_next <= LAST_FLAGS);
      error_load <= (count_next == ERROR_READY);
      slot_open <= (count_next >= FIRST_SLOT) && (count_next <= LAST_SLOT);
      prefetch_load <= {LANES{(count_next >= FIRST_PREFETCH) && (count_next <= LAST_PREFETCH)}};
      accumulate_start <= {LANES{count_next == ACCUMULATOR_START}};
      update_prep <= {LANES{(count_next >= FIRST_UPDATE) && (count_next <= LAST_UPDATE)}};
    end
  end

  // Reads at k + 1 fetch tap k + 5, which wraps to the prefetch of taps 0 to 4.
  always_ff @(posedge clk) begin
    tap_read_address <= 6'(count_next + BUFFERED);
    buffer_use <= {LANES{count_next < BUFFERED}};
    buffer_index <= {LANES{count_next[2:0]}};
    update_address <= {LANES{6'(count_next - FIRST_UPDATE)}};
  end

  assign window = init_done && !clear && (slot_open || (!busy && !y_valid));

  // IDLE REFRESH
  // Taps 0 to 4 are reloaded at k = 60 to 64 of every period, but with no
  // period in progress the buffer would hold its words for as long as the
  // input stays idle, and it has no check bits. So with no period running
  // one of them is read again every 16 cycles and decoded into its entry,
  // from the tap memory, which has. A reread is issued like a firmware read,
  // never in a cycle that may hold a tick, and not while a firmware request
  // is up. A request that comes up while a reread is on its way drops the
  // reload, so that no reload lands after a commit. A tick may follow the
  // reread: its own reads start a cycle later, and the reload lands by
  // k = 4, in its own entry, with the word that the period takes.
  logic [3:0] refresh_wait;
  logic refresh_due;
  logic [3:0] refresh_pipe;            // bit s: a reread's memory read was s cycles ago

  assign refresh_read = refresh_due && !busy && !y_valid && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_wait <= 4'd0;
      refresh_due <= 1'b0;
      refresh_tap <= 3'd0;
      refresh_pipe <= '0;
      refresh_load <= '0;
    end else begin
      refresh_wait <= refresh_wait + 4'd1;
      refresh_due <= init_done && (refresh_wait == 4'd15);
      refresh_pipe <= {refresh_pipe[2:0] & {3{!hold}}, refresh_read};
      for (int j = 0; j < 5; j++) begin
        refresh_load[j] <= refresh_pipe[3] && !hold && (refresh_tap == 3'(j));
      end
      if (refresh_pipe[3] && !hold) begin
        refresh_tap <= (refresh_tap == 3'd4) ? 3'd0 : refresh_tap + 3'd1;
      end
    end
  end

  // HISTORY CLEAR
  logic [7:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 8'd0;
      clear_write <= 1'b0;
    end else begin
      clear_count <= clear ? clear_count + 8'd1 : 8'd0;
      clear_write <= clear;
    end
  end

  always_ff @(posedge clk) begin
    clear_address <= clear_count;
  end

  // TAP INITIALIZATION
  logic [6:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 7'd0;
      init_write <= 1'b0;
      init_done <= 1'b0;
    end else begin
      if (!init_count[6]) begin
        init_count <= init_count + 7'd1;
      end
      init_write <= !init_count[6];
      init_done <= init_count[6] && !init_write;
    end
  end

  always_ff @(posedge clk) begin
    init_address <= init_count[5:0];
  end

endmodule
