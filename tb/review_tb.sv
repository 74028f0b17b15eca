`timescale 1ns/1ps

module review_tb;

  // ADDRESS MAP
  localparam logic [15:0] CHAN_EN = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] IRQ_PENDING = 16'h0040;
  localparam logic [15:0] IRQ_MASK = 16'h0044;
  localparam logic [15:0] CTRL = 16'h1000;         // channel offsets, word 0x400 on
  localparam logic [15:0] TAP_ECC = 16'h1008;
  localparam logic [15:0] TAP_INJECT = 16'h100C;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int RESPONSE_TIMEOUT = 2000;           // fabric cycles
  localparam int RELOAD_WAIT = 85;                  // core cycles of idle after an upset
  localparam int UPSET_TRIALS = 16;
  localparam int TRAFFIC_STROBES = 1600;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  initial begin
    forever #(0.3448) core_clk = ~core_clk;
  end

  initial begin
    #(0.1);
    forever #(1.25) fabric_clk = ~fabric_clk;
  end

  // DESIGN
  logic [15:0] wbi_i = '0;
  logic [15:0] wbi_q = '0;
  logic wbi_valid = 1'b0;
  logic [15:0] wbo_i;
  logic [15:0] wbo_q;
  logic wbo_valid;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic [35:0] scan_out;

  lacework dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .wbi_i(wbi_i),
    .wbi_q(wbi_q),
    .wbi_valid(wbi_valid),
    .wbo_i(wbo_i),
    .wbo_q(wbo_q),
    .wbo_valid(wbo_valid),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // RESULTS
  string test_name = "";
  int failures = 0;
  int test_failures = 0;

  task automatic check(bit condition, string text);
    if (!condition) begin
      $error("REVIEW FAIL %s: %s", test_name, text);
      failures++;
      test_failures++;
    end
  endtask

  // PROBES
  // The tap-error pulses of channels 0 and 1 are counted at the partitions' ports.
  int tap_error_pulses [2];
  bit counting = 1'b0;

  always @(posedge core_clk) begin
    if (counting && dut.u_channel0.status_tap_error === 1'b1) tap_error_pulses[0]++;
    if (counting && dut.u_channel1.status_tap_error === 1'b1) tap_error_pulses[1]++;
  end

  // BUS
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output int response, output logic [31:0] rdata);
    int waited = 0;
    @(posedge fabric_clk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    @(posedge fabric_clk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write ? wdata : 32'd0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < RESPONSE_TIMEOUT);
    response = (hresp === 1'b1) ? ERROR : OKAY;
    rdata = hrdata;
    check(waited < RESPONSE_TIMEOUT, $sformatf("no response to 0x%04x", address));
    check(!$isunknown({hresp, hrdata}) || write, $sformatf("unknown read data from 0x%04x", address));
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data, int expected = OKAY);
    int response;
    logic [31:0] ignored;
    access(1'b1, address, data, response, ignored);
    check(response == expected, $sformatf("write 0x%08x to 0x%04x ended %s", data, address,
                                          response == ERROR ? "ERROR" : "OKAY"));
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] data, output int response);
    access(1'b0, address, 32'd0, response, data);
  endtask

  task automatic expect_word(logic [15:0] address, logic [31:0] expected, string what);
    int response;
    logic [31:0] data;
    read_word(address, data, response);
    check(response == OKAY, $sformatf("%s (0x%04x) read ended ERROR", what, address));
    check(data === expected, $sformatf("%s (0x%04x) read 0x%08x, expected 0x%08x", what, address, data,
                                       expected));
  endtask

  task automatic expect_error(logic [15:0] address, string what);
    int response;
    logic [31:0] data;
    read_word(address, data, response);
    check(response == ERROR, $sformatf("%s (0x%04x) read ended OKAY with 0x%08x", what, address, data));
  endtask

  function automatic logic [15:0] base(int channel);
    return 16'h8000 + 16'(channel * 16'h2000);
  endfunction

  function automatic logic [15:0] tap_lo(int channel, int lane, int tap);
    return base(channel) + 16'(512 * lane + 8 * tap);
  endfunction

  task automatic commit(int channel, int lane, int tap, logic [31:0] low, logic [31:0] high);
    write_word(tap_lo(channel, lane, tap), low);
    write_word(tap_lo(channel, lane, tap) + 16'd4, high);
  endtask

  task automatic expect_tap(int channel, int lane, int tap, logic [31:0] low, logic [31:0] high);
    string name = $sformatf("channel %0d lane %0d tap %0d", channel, lane, tap);
    expect_word(tap_lo(channel, lane, tap), low, {name, " TAP_LO"});
    expect_word(tap_lo(channel, lane, tap) + 16'd4, high, {name, " TAP_HI"});
  endtask

  // RESET AND ENABLE
  task automatic reset_all();
    wbi_valid <= 1'b0;
    #(1.0);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(30.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (8) @(posedge fabric_clk);
  endtask

  // A channel reports ready only from its first phase-0 strobe, so the
  // enable is given the clear and the tap initialization in time instead.
  task automatic enable(logic [3:0] channels);
    write_word(CHAN_EN, {28'd0, channels});
    repeat (600) @(posedge core_clk);
  endtask

  // TRAFFIC
  // A tone inside channel 0, -11.5 MHz at 64 MS/s, with strobes 22, 23, 22, 23 cycles apart.
  logic [31:0] outputs [$];

  always @(posedge core_clk) begin
    if (wbo_valid === 1'b1) outputs.push_back({wbo_i, wbo_q});
  end

  int strobes_sent = 0;
  longint core_cycle = 0;
  longint first_strobe_cycle = -1;
  longint first_tick_cycle = -1;

  always @(posedge core_clk) begin
    core_cycle++;
    if (first_strobe_cycle >= 0 && first_tick_cycle < 0 && dut.u_channel0.u_canceller.tick === 1'b1) begin
      first_tick_cycle = core_cycle;
    end
  end

  task automatic send_traffic(int strobes);
    real angle;
    strobes_sent = 0;
    first_strobe_cycle = -1;
    first_tick_cycle = -1;
    for (int t = 0; t < strobes; t++) begin
      angle = -2.0 * 3.14159265358979 * 11.5 / 64.0 * real'(t);
      @(posedge core_clk);
      wbi_valid <= 1'b1;
      if (t == 0) first_strobe_cycle = core_cycle;
      wbi_i <= 16'($rtoi(9000.0 * $cos(angle)));
      wbi_q <= 16'($rtoi(9000.0 * $sin(angle)));
      @(posedge core_clk);
      wbi_valid <= 1'b0;
      strobes_sent++;
      repeat ((t % 2 == 0) ? 20 : 21) @(posedge core_clk);
    end
    repeat (3000) @(posedge core_clk);
  endtask

  // IDLE RELOAD OF TAPS 0 TO 4
  // Lane 0 holds five active taps with adapt off, so that an upset that
  // survives reaches wbo. Lane 1 tap 1 holds an inactive word, which only
  // the read-back shows.
  logic [31:0] reload_low [5] = '{32'h8000_C000, 32'h8040_A400, 32'h8080_8800, 32'h80C0_6C00, 32'h8100_5000};
  logic [31:0] reload_high [5] = '{32'h003F_C000, 32'h0000_2000, 32'h003F_E800, 32'h0000_1400, 32'h003F_F000};
  logic [53:0] reload_flip [5] = '{54'd1 << 38, 54'd1 << 17, 54'd1 << 30, 54'd1 << 44, 54'd1 << 53};
  localparam logic [31:0] LANE1_LOW = 32'h0141_2345;
  localparam logic [31:0] LANE1_HIGH = 32'h0005_4321;

  function automatic logic [53:0] tap_word(logic [31:0] low, logic [31:0] high);
    return {low, high[21:0]};
  endfunction

  task automatic upset_buffers();
    logic [53:0] held [5];
    @(negedge core_clk);
    for (int j = 0; j < 5; j++) begin
      held[j] = dut.u_channel0.u_canceller.g_lane[0].u_lane.buffer_data[j];
      dut.u_channel0.u_canceller.g_lane[0].u_lane.buffer_data[j] = held[j] ^ reload_flip[j];
    end
    dut.u_channel0.u_canceller.g_lane[1].u_lane.buffer_data[1] =
      dut.u_channel0.u_canceller.g_lane[1].u_lane.buffer_data[1] ^ (54'd1 << 30);
    #(0.01);
    for (int j = 0; j < 5; j++) begin
      check(dut.u_channel0.u_canceller.g_lane[0].u_lane.buffer_data[j] === (held[j] ^ reload_flip[j]),
            $sformatf("the upset of lane 0 buffer entry %0d did not take", j));
    end
  endtask

  function automatic bit buffers_hold_taps();
    bit same = 1'b1;
    for (int j = 0; j < 5; j++) begin
      same &= dut.u_channel0.u_canceller.g_lane[0].u_lane.buffer_data[j] === tap_word(reload_low[j], reload_high[j]);
    end
    same &= dut.u_channel0.u_canceller.g_lane[1].u_lane.buffer_data[1] === tap_word(LANE1_LOW, LANE1_HIGH);
    return same;
  endfunction

  longint tick_delay = 0;
  longint upset_cycle = 0;

  task automatic reload_pass(bit upset, output logic [31:0] samples [$]);
    reset_all();
    enable(4'b0001);
    write_word(base(0) + CTRL, 32'h0000_0010);
    expect_word(base(0) + CTRL, 32'h0000_0010, "CTRL");
    for (int j = 0; j < 5; j++) begin
      commit(0, 0, j, reload_low[j], reload_high[j]);
    end
    commit(0, 1, 1, LANE1_LOW, LANE1_HIGH);
    expect_word(base(0) + TAP_ECC, 32'd0, "TAP_ECC before traffic");
    repeat (200) @(posedge core_clk);
    check(buffers_hold_taps(), "the buffers do not hold the committed taps before any upset");

    // Upsets at spread phases of the reload, each given the idle time to heal
    for (int trial = 0; trial < UPSET_TRIALS; trial++) begin
      repeat (7 * trial + 1) @(posedge core_clk);
      if (upset) upset_buffers();
      repeat (RELOAD_WAIT) @(posedge core_clk);
      check(buffers_hold_taps(), $sformatf("an upset buffer entry survived %0d idle cycles (trial %0d)",
                                           RELOAD_WAIT, trial));
    end

    // The last upset lands RELOAD_WAIT cycles ahead of the first period,
    // whose delay after the first strobe the clean pass measures.
    outputs.delete();
    fork
      send_traffic(TRAFFIC_STROBES);
      if (upset) begin
        wait (strobes_sent > 0);
        repeat (first_strobe_cycle + tick_delay - RELOAD_WAIT - core_cycle) @(posedge core_clk);
        upset_buffers();
        upset_cycle = core_cycle;
      end
    join
    samples = outputs;
    if (!upset) begin
      tick_delay = first_tick_cycle - first_strobe_cycle;
      $display("first period %0d core cycles after the first strobe", tick_delay);
    end else begin
      $display("last upset %0d core cycles ahead of the first period", first_tick_cycle - upset_cycle);
      check(first_tick_cycle - upset_cycle <= RELOAD_WAIT && first_tick_cycle - upset_cycle > RELOAD_WAIT - 4,
            $sformatf("the last upset came %0d cycles ahead of the first period", first_tick_cycle - upset_cycle));
    end
    check(first_tick_cycle > 0, "no period ran");
    expect_word(STATUS, 32'h0000_0001, "STATUS after traffic");

    for (int j = 0; j < 5; j++) begin
      expect_tap(0, 0, j, reload_low[j], reload_high[j]);
    end
    expect_tap(0, 1, 1, LANE1_LOW, LANE1_HIGH);
    expect_word(base(0) + TAP_ECC, 32'd0, "TAP_ECC after traffic");
  endtask

  task automatic test_idle_reload();
    logic [31:0] clean [$];
    logic [31:0] upset [$];
    int differences = 0;
    int nonzero = 0;
    reload_pass(1'b0, clean);
    reload_pass(1'b1, upset);
    check(clean.size() == TRAFFIC_STROBES && upset.size() == TRAFFIC_STROBES,
          $sformatf("wbo gave %0d and %0d samples for %0d strobes", clean.size(), upset.size(), TRAFFIC_STROBES));
    for (int n = 0; n < clean.size() && n < upset.size(); n++) begin
      if (clean[n] !== upset[n]) begin
        if (differences < 4) begin
          $display("wbo %0d: 0x%08x after the upsets, 0x%08x without", n, upset[n], clean[n]);
        end
        differences++;
      end
      nonzero += (clean[n] != 0);
    end
    check(differences == 0, $sformatf("%0d wbo samples differ from the run without upsets", differences));
    check(nonzero > TRAFFIC_STROBES / 2, $sformatf("only %0d wbo samples are nonzero", nonzero));
  endtask

  // DOUBLE-BIT TAP ERROR
  // Channel 1: lane 0 tap 40 and lane 1 tap 1 (a buffered tap) committed
  // with two flipped code bits, and lane 0 tap 7 with one.
  task automatic test_double_error();
    localparam int CH = 1;
    reset_all();
    enable(4'b0010);
    write_word(base(CH) + CTRL, 32'h0000_0010);
    expect_word(IRQ_PENDING, 32'd0, "IRQ_PENDING at start");

    // Second bit taken only with the arm
    write_word(base(CH) + TAP_INJECT, 32'h0000_4503);
    expect_word(base(CH) + TAP_INJECT, 32'h0000_0003, "TAP_INJECT written without the arm");
    write_word(base(CH) + TAP_INJECT, 32'h0000_4543);
    expect_word(base(CH) + TAP_INJECT, 32'h0000_4543, "TAP_INJECT armed with bit B");
    commit(CH, 0, 40, 32'h8141_2345, 32'h0005_4321);
    expect_word(base(CH) + TAP_INJECT, 32'h0000_0003, "TAP_INJECT after the commit");

    write_word(base(CH) + TAP_INJECT, 32'h0000_7C40);
    expect_word(base(CH) + TAP_INJECT, 32'h0000_7C40, "TAP_INJECT armed with bits 0 and 60");
    commit(CH, 1, 1, 32'hC0C0_1234, 32'h002A_AAAA);
    expect_word(base(CH) + TAP_INJECT, 32'h0000_0000, "TAP_INJECT after the second commit");

    write_word(base(CH) + TAP_INJECT, 32'h0000_0051);
    commit(CH, 0, 7, 32'h2ABC_DEF0, 32'h0013_5790);
    expect_word(base(CH) + TAP_INJECT, 32'h0000_0011, "TAP_INJECT after the single-bit commit");

    // Idle: detection on read, nothing counted yet
    tap_error_pulses = '{0, 0};
    counting = 1'b1;
    expect_error(tap_lo(CH, 0, 40), "uncorrectable lane 0 tap 40 while idle");
    expect_error(tap_lo(CH, 1, 1), "uncorrectable lane 1 tap 1 while idle");
    expect_tap(CH, 0, 7, 32'h2ABC_DEF0, 32'h0013_5790);
    repeat (400) @(posedge core_clk);
    expect_word(base(CH) + TAP_ECC, 32'd0, "TAP_ECC before the period");
    expect_word(IRQ_PENDING, 32'd0, "IRQ_PENDING before the period");
    check(tap_error_pulses[1] == 0, $sformatf("%0d tap-error pulses before the period", tap_error_pulses[1]));

    // One burst of traffic, several periods
    send_traffic(16);
    expect_word(STATUS, 32'h0000_0002, "STATUS after traffic");
    check(tap_error_pulses[1] == 2, $sformatf("%0d tap-error pulses for two uncorrectable words",
                                               tap_error_pulses[1]));
    check(tap_error_pulses[0] == 0, "tap-error pulse from channel 0");
    expect_word(base(CH) + TAP_ECC, 32'h0002_0001, "TAP_ECC after the period");

    // Interrupt: pending, masked, then unmasked and cleared
    expect_word(IRQ_PENDING, 32'h0000_0020, "IRQ_PENDING after the period");
    check(irq === 1'b0, "irq high with IRQ_MASK clear");
    write_word(IRQ_MASK, 32'h0000_0020);
    repeat (3) @(posedge fabric_clk);
    check(irq === 1'b1, "irq low with IRQ_PENDING[5] and IRQ_MASK[5] set");
    write_word(IRQ_PENDING, 32'h0000_0020);
    repeat (3) @(posedge fabric_clk);
    expect_word(IRQ_PENDING, 32'd0, "IRQ_PENDING after write-one-to-clear");
    check(irq === 1'b0, "irq high after the pending bit was cleared");

    // Rewritten words
    expect_tap(CH, 0, 40, 32'd0, 32'd0);
    expect_tap(CH, 1, 1, 32'd0, 32'd0);
    expect_tap(CH, 0, 7, 32'h2ABC_DEF0, 32'h0013_5790);
    write_word(base(CH) + TAP_ECC, 32'd0);
    expect_word(base(CH) + TAP_ECC, 32'd0, "TAP_ECC after its clearing write");

    // A commit to buffered tap 3 in a slot, with periods following at once,
    // so that no idle reload can stand in for the forwarded word
    tap_error_pulses = '{0, 0};
    fork
      send_traffic(64);
      begin
        wait (strobes_sent >= 24);
        write_word(base(CH) + TAP_INJECT, 32'h0000_4543);
        commit(CH, 0, 3, 32'h8141_2345, 32'h0005_4321);
        check(strobes_sent < 48, $sformatf("the commit in traffic ended after strobe %0d", strobes_sent));
      end
    join
    check(tap_error_pulses[1] == 1, $sformatf("%0d tap-error pulses for the word committed in traffic",
                                               tap_error_pulses[1]));
    expect_word(base(CH) + TAP_ECC, 32'h0001_0000, "TAP_ECC after the commit in traffic");
    expect_word(IRQ_PENDING, 32'h0000_0020, "IRQ_PENDING after the commit in traffic");
    check(irq === 1'b1, "irq low after the commit in traffic");
    expect_tap(CH, 0, 3, 32'd0, 32'd0);
    write_word(IRQ_PENDING, 32'h0000_0020);
    counting = 1'b0;
  endtask

  // TAP-ERROR PULSE PER WORD
  // Two uncorrectable words at the same tap index of both lanes are found in
  // the same cycle of the period.
  task automatic test_same_slot_pulses();
    localparam int CH = 1;
    reset_all();
    enable(4'b0010);
    write_word(base(CH) + TAP_INJECT, 32'h0000_4543);
    commit(CH, 0, 9, 32'h8141_2345, 32'h0005_4321);
    write_word(base(CH) + TAP_INJECT, 32'h0000_4543);
    commit(CH, 1, 9, 32'h8141_2345, 32'h0005_4321);
    tap_error_pulses = '{0, 0};
    counting = 1'b1;
    send_traffic(16);
    expect_word(base(CH) + TAP_ECC, 32'h0002_0000, "TAP_ECC after the period");
    check(tap_error_pulses[1] == 2, $sformatf("%0d tap-error pulses for two uncorrectable words in one cycle",
                                               tap_error_pulses[1]));
    expect_tap(CH, 0, 9, 32'd0, 32'd0);
    expect_tap(CH, 1, 9, 32'd0, 32'd0);
    counting = 1'b0;
  endtask

  // RUN
  task automatic run(string name);
    test_name = name;
    test_failures = 0;
    case (name)
      "idle_reload": test_idle_reload();
      "double_error": test_double_error();
      "same_slot_pulses": test_same_slot_pulses();
      default: check(1'b0, "no such test");
    endcase
    $display("REVIEW %s %s", test_failures == 0 ? "PASS" : "FAIL", name);
  endtask

  initial begin
    string only;
    if ($value$plusargs("test=%s", only)) begin
      run(only);
    end else begin
      run("idle_reload");
      run("double_error");
      run("same_slot_pulses");
    end
    $display("review bench: %0d failed checks", failures);
    $finish;
  end

endmodule
