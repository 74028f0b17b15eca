`timescale 1ns/1ps

module lacework_tb;

  import bench_pkg::*;

  // LIMITS
  localparam int MOST_FAILURES = 1;
  localparam int SLOT_WAIT = 91;
  localparam int CLEAR_WAIT = 256;
  localparam int ACCESS_SLACK = 16;    // tap memory read and synchronizer phase, core cycles
  localparam int START_SLACK = 64;     // CHAN_EN register to the partition's clear, core cycles
  localparam int RESPONSE_TIMEOUT = 1000;
  localparam int SLOT_STROBES = 6;     // strobes that can come between a period's input and its slot
  localparam int SLOT_START = 72;      // a period's first slot (T+72) is at least this long after its strobe
  localparam int CTRL_LEAD = 64;       // e(n), at T+71, is due in the upconverter at strobe 4n + 8
  localparam int OTHER_WAITS = 2;      // wait states of the stand-in for a second slave

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  realtime core_half = 0.3448;
  realtime fabric_half = 1.25;

  // DESIGN PORTS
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
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic [35:0] scan_out;

  // Bus multiplexer with a stand-in for a second slave, so that address phases
  // to this slave can be presented while hready is low.
  logic other_phase = 1'b0;
  logic [1:0] other_left = '0;
  assign hready = other_phase ? (other_left == 0) : hreadyout;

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
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // RUN STATE
  case_file cases;
  string test_name = "";
  bit running = 1'b0;
  bit finished = 1'b0;
  int failures = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  task automatic fail(string text);
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, text, core_cycle, $realtime);
    failures++;
    if (failures >= MOST_FAILURES) begin
      finished = 1'b1;
      $finish;
    end
  endtask

  // START
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.6896;
    end
    core_half = period / 2.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no run named: give +test=NAME");
      $finish;
    end
    cases = new();
    cases.load({"tests/cases/", test_name, ".txt"});
    if (cases.errors != 0) begin
      $finish;
    end
    $display("run %s: %0d strobes, %0d commands, %0d branches", test_name, cases.strobes.size(),
             cases.commands.size(), cases.branches);
    alive = new[cases.branches];
    foreach (alive[branch]) begin
      alive[branch] = 1'b1;
    end
    // Both resets fall after time 0, so that flops with an asynchronous reset see an edge
    #(1.0);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(30.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    running = 1'b1;
  end

  initial begin
    #(0.1);
    forever #(fabric_half) fabric_clk = ~fabric_clk;
  end

  initial begin
    forever #(core_half) core_clk = ~core_clk;
  end

  // WATCHDOG
  always @(posedge fabric_clk) begin
    if (running && !finished && cases.watchdog_ns > 0 && $realtime > real'(cases.watchdog_ns)) begin
      fail($sformatf("watchdog: run still going after %0d ns", cases.watchdog_ns));
      finished = 1'b1;
      $finish;
    end
  end

  // STROBES AND OUTPUTS
  int strobe_index = 0;                // next entry of the strobe list
  int strobes_sent = 0;
  longint reference_cycle = 0;
  int since_reset = 0;                 // the design's strobe index t
  int core_low_edges = 0;
  int core_high_edges = 0;             // core edges since core_rst_n rose, this one included
  int expect_queue[$];
  int latency = -1;
  bit alive[];
  int mark = 0;
  longint recent[4];                   // cycles of the last accepted strobes, for the sustained period
  int recent_count = 0;
  longint shortest_span = 0;
  longint last_strobe_cycle = 0;
  bit outputs_failed = 1'b0;
  int outstanding = 0;

  function automatic bit [31:0] expected_output(int branch, int strobe);
    longint key = case_file::key(branch, strobe);
    if (cases.overrides.exists(key)) begin
      return cases.overrides[key];
    end
    return {cases.strobes[strobe].wbo_i[15:0], cases.strobes[strobe].wbo_q[15:0]};
  endfunction

  function automatic int alive_count();
    int count = 0;
    foreach (alive[branch]) begin
      count += alive[branch];
    end
    return count;
  endfunction

  // A strobe tied to the core reset's release is driven in the cycle before
  // the edge named, and at the release itself for the first edge.
  task automatic send_strobe();
    strobe_entry entry = cases.strobes[strobe_index];
    if (entry.gate >= 0 && mark < entry.gate) begin
      reference_cycle = core_cycle;
      return;
    end
    if (entry.release_edge > 0) begin
      if (!core_rst_n || core_high_edges < entry.release_edge - 1) begin
        return;
      end
      if (core_high_edges > entry.release_edge - 1) begin
        fail($sformatf("strobe %0d missed core edge %0d after the core reset", strobe_index, entry.release_edge));
        return;
      end
    end else if (core_cycle - reference_cycle < entry.gap) begin
      return;
    end
    if (entry.mode == OUT_DROP && !core_rst_n) begin
      fail($sformatf("strobe %0d is meant for after the core reset but falls into it", strobe_index));
    end
    if (entry.mode == OUT_NONE && core_rst_n) begin
      fail($sformatf("strobe %0d is meant for core reset but the core is out of reset", strobe_index));
    end
    if ((entry.mode == OUT_EXACT || entry.mode == OUT_FREE) && !core_rst_n) begin
      fail($sformatf("strobe %0d falls into core reset", strobe_index));
    end
    wbi_valid <= 1'b1;
    wbi_i <= entry.wbi_i[15:0];
    wbi_q <= entry.wbi_q[15:0];
    entry.sent = core_cycle;
    reference_cycle = core_cycle;
    last_strobe_cycle = core_cycle;
    if (entry.mode != OUT_NONE && entry.mode != OUT_DROP && core_rst_n) begin
      expect_queue.push_back(strobe_index);
      since_reset++;
      if (recent_count >= 4) begin
        longint span = core_cycle - recent[recent_count % 4];
        if (shortest_span == 0 || span < shortest_span) begin
          shortest_span = span;
        end
      end
      recent[recent_count % 4] = core_cycle;
      recent_count++;
    end
    strobe_index++;
    strobes_sent++;
  endtask

  task automatic take_output();
    int strobe;
    bit [31:0] seen;
    bit [31:0] nominal;
    bit previous_alive[];
    int matched = 0;
    if ($isunknown(wbo_valid) || wbo_valid && $isunknown({wbo_i, wbo_q})) begin
      fail("wbo carries an unknown value");
    end
    if (!wbo_valid) begin
      if (expect_queue.size() > 0) begin
        longint age = core_cycle - cases.strobes[expect_queue[0]].sent;
        if (age > (latency >= 0 ? latency : 2000)) begin
          fail($sformatf("no wbo for strobe %0d after %0d cycles", expect_queue[0], age));
          expect_queue.pop_front();
        end
      end
      return;
    end
    if (expect_queue.size() == 0) begin
      fail("wbo_valid with no strobe outstanding");
      return;
    end
    strobe = expect_queue.pop_front();
    if (latency < 0) begin
      latency = int'(core_cycle - cases.strobes[strobe].sent);
      $display("wbo latency %0d core cycles", latency);
    end else if (core_cycle - cases.strobes[strobe].sent != latency) begin
      fail($sformatf("wbo for strobe %0d after %0d cycles, not %0d", strobe,
                     core_cycle - cases.strobes[strobe].sent, latency));
    end
    if (cases.strobes[strobe].mode != OUT_EXACT || outputs_failed) begin
      return;
    end
    seen = {wbo_i, wbo_q};
    nominal = expected_output(0, strobe);
    previous_alive = alive;
    foreach (alive[branch]) begin
      if (alive[branch]) begin
        if (expected_output(branch, strobe) == seen) begin
          matched++;
        end else begin
          alive[branch] = 1'b0;
          if (cases.branches > 1) begin
            $display("branch %0d left at strobe %0d", branch, strobe);
          end
        end
      end
    end
    if (matched == 0) begin
      fail($sformatf("wbo mismatch at strobe %0d (t = %0d): got (%0d, %0d), model (%0d, %0d)", strobe,
                     since_reset - expect_queue.size() - 1, $signed(seen[31:16]), $signed(seen[15:0]),
                     $signed(nominal[31:16]), $signed(nominal[15:0])));
      alive = previous_alive;
      outputs_failed = 1'b1;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    wbi_valid <= 1'b0;
    wbi_i <= 16'($urandom);
    wbi_q <= 16'($urandom);
    if (running && !finished) begin
      if (!core_rst_n) begin
        core_low_edges++;
        if (core_low_edges == 1) begin
          expect_queue.delete();
          since_reset = 0;
          recent_count = 0;
        end
        if (core_low_edges >= 2 && wbo_valid !== 1'b0) begin
          fail("wbo_valid is not 0 in core reset");
        end
        core_high_edges = 0;
      end else begin
        core_low_edges = 0;
        core_high_edges++;
        take_output();
      end
      if (strobe_index < cases.strobes.size()) begin
        send_strobe();
      end
      if (all_done()) begin
        finish_run();
      end
    end
  end

  // A strobe for the first core edge after the release goes out with the release
  always @(posedge core_rst_n) begin
    if (running && !finished && strobe_index < cases.strobes.size()) begin
      if (cases.strobes[strobe_index].release_edge == 1) begin
        core_high_edges = 0;
        send_strobe();
      end
    end
  end

  // BUS MASTER AND FABRIC PROGRAM
  int pc = 0;
  int delay_left = -1;
  access address_op = null;
  access data_op = null;
  access blocking_op = null;
  int fabric_low_edges = 0;
  bit error_open = 1'b0;
  longint overhead = 0;
  int data_age = 0;
  int mask_quiet = 0;                  // fabric cycles since IRQ_MASK is known to be 0, or -1

  function automatic bit admissible(string kind, int tag, access op);
    int upper = op.cut ? op.strobes_at_resp + 8 : op.strobes_at_resp - 1;
    case (kind)
      "N": return 1'b1;
      // The period's first slot comes SLOT_START cycles after its strobe at the earliest.
      "P": return tag >= op.strobes_at_addr - SLOT_STROBES && tag <= upper
                  && (op.cut || tag >= cases.strobes.size() || cases.strobes[tag].sent + SLOT_START < op.resp_cycle);
      "T": return tag >= op.strobes_at_addr - (latency / 22) - 2 && tag <= op.strobes_at_resp;
      // CTRL write, tagged with the strobe of the first period it affects.
      // That period starts after the address phase and the one before it
      // ahead of the response. A tick lies between its strobe and
      // CTRL_LEAD cycles ahead of strobe tag + 5.
      "C": begin
        if (op.cut || tag < 4 || tag - 4 >= op.strobes_at_resp) begin
          return op.cut;
        end
        if (tag + 5 < cases.strobes.size() && cases.strobes[tag + 5].sent >= 0) begin
          return cases.strobes[tag + 5].sent > op.addr_cycle + CTRL_LEAD;
        end
        return 1'b1;                   // decided when the run ends
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit tag_allowed(access op, int tag);
    if (tag < 0) begin
      return 1'b1;
    end
    if (op.reference >= 0 && cases.ops.exists(op.reference)) begin
      access earlier = cases.ops[op.reference];
      foreach (earlier.tags[k]) begin
        if (earlier.tags[k] == tag) begin
          return 1'b1;
        end
      end
      return 1'b0;
    end
    return admissible("P", tag, op);
  endfunction

  function automatic int ones(bit [31:0] value);
    int count = 0;
    for (int k = 0; k < 32; k++) begin
      count += value[k];
    end
    return count;
  endfunction

  task automatic settle_branches(access op);
    foreach (cases.constraints[k]) begin
      constraint_entry entry = cases.constraints[k];
      if (entry.op == op.id && alive[entry.branch] && !admissible(entry.kind, entry.tag, op)) begin
        alive[entry.branch] = 1'b0;
        $display("branch %0d left: access %0d cannot take effect at strobe %0d", entry.branch, op.id, entry.tag);
      end
    end
    if (alive_count() == 0) begin
      fail($sformatf("no branch of the model fits the timing of access %0d", op.id));
    end
  endtask

  task automatic check_read(access op);
    bit [31:0] mask = op.mask;
    if (op.choices.size() == 0) begin
      bit [31:0] difference = (op.got_data ^ op.data) & mask;
      if (op.has("h") ? ones(difference) > 2 : difference != 0) begin
        fail($sformatf("access %0d read 0x%04x: 0x%08x, expected 0x%08x under mask 0x%08x", op.id, op.addr,
                       op.got_data, op.data, op.mask));
      end
      return;
    end
    begin
      bit fits[] = new[cases.branches];
      bit any_branch = 1'b0;
      int matched = 0;
      foreach (op.choices[k]) begin
        alternative choice = op.choices[k];
        if (((choice.value ^ op.got_data) & mask) == 0 && tag_allowed(op, choice.tag)
            && (choice.branch < 0 || alive[choice.branch])) begin
          matched++;
          op.tags.push_back(choice.tag);
          if (choice.branch < 0) begin
            any_branch = 1'b1;
          end else begin
            fits[choice.branch] = 1'b1;
          end
        end
      end
      if (matched == 0) begin
        fail($sformatf("access %0d read 0x%04x: 0x%08x, none of its %0d model values fits", op.id, op.addr,
                       op.got_data, op.choices.size()));
        return;
      end
      if (!any_branch) begin
        foreach (alive[branch]) begin
          if (alive[branch] && !fits[branch]) begin
            alive[branch] = 1'b0;
            $display("branch %0d left: access %0d read 0x%08x", branch, op.id, op.got_data);
          end
        end
      end
    end
  endtask

  task automatic check_timing(access op);
    longint cycles = op.resp_cycle - op.addr_cycle;
    longint limit = 0;
    case (op.bound)
      "f": begin
        if (op.got_resp == RESP_OKAY && op.wait_states != 1) begin
          fail($sformatf("access %0d to a fabric register took %0d wait states, not 1", op.id, op.wait_states));
        end
      end
      "c": begin
        if (cycles > overhead) begin
          overhead = cycles;
        end
      end
      "i": limit = overhead + ACCESS_SLACK;
      "s": limit = overhead + SLOT_WAIT + ACCESS_SLACK;
      "e": begin
        limit = overhead + CLEAR_WAIT + SLOT_WAIT + ACCESS_SLACK;
        if (op.reference >= 0 && op.resp_cycle - cases.ops[op.reference].addr_cycle < CLEAR_WAIT) begin
          fail($sformatf("access %0d ended %0d cycles after the enable, inside the clear", op.id,
                         op.resp_cycle - cases.ops[op.reference].addr_cycle));
        end
      end
      default: ;
    endcase
    if (limit > 0) begin
      if (overhead == 0) begin
        fail($sformatf("access %0d has a wait bound but no register access was timed before it", op.id));
      end else if (cycles > limit) begin
        fail($sformatf("access %0d to 0x%04x took %0d core cycles, over its bound of %0d", op.id, op.addr,
                       cycles, limit));
      end
    end
  endtask

  task automatic complete(access op, int response, int data);
    op.done = 1'b1;
    outstanding--;
    op.got_resp = response;
    op.got_data = data;
    op.resp_cycle = core_cycle;
    op.strobes_at_resp = strobes_sent;
    if (op.resp == RESP_CUT) begin
      fail($sformatf("access %0d ended before the fabric reset that should cut it", op.id));
    end else if (op.resp != RESP_EITHER && response != op.resp) begin
      fail($sformatf("access %0d %s 0x%04x size %0d ended %s, expected %s", op.id, op.write ? "write" : "read",
                     op.addr, op.size, response ? "ERROR" : "OKAY", op.resp == RESP_ERROR ? "ERROR" : "OKAY"));
    end
    if (op.has("I") || op.has("o")) begin
      if (op.wait_states != (op.has("o") ? OTHER_WAITS : 0)) begin
        fail($sformatf("access %0d took %0d wait states", op.id, op.wait_states));
      end
    end
    if (!op.write && response == RESP_OKAY && !op.has("I") && !op.has("o")) begin
      check_read(op);
    end
    if (op.write && response == RESP_OKAY && !op.has("I") && !op.has("o") && op.addr == 'h44 && op.data == 0) begin
      mask_quiet = 0;
    end
    if (response == RESP_OKAY) begin
      check_timing(op);
    end
    settle_branches(op);
  endtask

  task automatic cut(access op);
    op.cut = 1'b1;
    op.done = 1'b1;
    outstanding--;
    op.resp_cycle = core_cycle;
    op.strobes_at_resp = strobes_sent;
    if (op.resp != RESP_CUT) begin
      fail($sformatf("access %0d was still in flight when the fabric reset came", op.id));
    end
    if (op.addr_cycle < 0) begin
      op.addr_cycle = core_cycle;
      op.strobes_at_addr = strobes_sent;
    end
    settle_branches(op);
  endtask

  function automatic bit bus_idle();
    return outstanding == 0 && address_op == null && data_op == null;
  endfunction

  task automatic drive_address();
    if (address_op == null) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      haddr <= 16'($urandom);
      hwrite <= 1'($urandom);
      hsize <= 3'd2;
      return;
    end
    hsel <= !address_op.has("o");
    htrans <= address_op.has("I") ? 2'b00 : address_op.has("q") ? 2'b11 : 2'b10;
    haddr <= address_op.addr[15:0];
    hwrite <= address_op.write;
    hsize <= address_op.size[2:0];
  endtask

  task automatic run_commands(bit irq_seen);
    while (pc < cases.commands.size()) begin
      command step = cases.commands[pc];
      if (blocking_op != null) begin
        if (!blocking_op.done && !(step.kind == CMD_ACCESS && step.op.has("p"))) begin
          return;
        end
      end
      case (step.kind)
        CMD_WAIT: begin
          if (strobes_sent < step.value) begin
            return;
          end
          pc++;
        end
        CMD_DELAY: begin
          if (delay_left < 0) begin
            delay_left = step.value;
          end
          if (delay_left > 0) begin
            delay_left--;
            return;
          end
          delay_left = -1;
          pc++;
        end
        CMD_MARK: begin
          if (!bus_idle()) begin
            return;
          end
          mark = step.value;
          pc++;
        end
        CMD_IRQ: begin
          if (irq_seen !== step.value[0]) begin
            fail($sformatf("irq is %b, expected %0d", irq_seen, step.value));
          end
          pc++;
        end
        CMD_CLOCK: begin
          fabric_half = real'(step.value) / 1000.0;
          pc++;
        end
        CMD_RESET: begin
          if (step.value == 0) begin
            core_rst_n <= #(0.1) step.level[0];
          end else begin
            fabric_rst_n <= #(0.1) step.level[0];
          end
          pc++;
        end
        CMD_ACCESS: begin
          if (address_op != null || data_op != null && !step.op.has("p")) begin
            return;
          end
          address_op = step.op;
          address_op.issued = 1'b1;
          outstanding++;
          blocking_op = step.op.has("b") ? null : step.op;
          pc++;
          return;
        end
        default: pc++;
      endcase
    end
  endtask

  always @(posedge fabric_clk) begin
    bit ready_seen;
    bit resp_seen;
    bit [31:0] rdata_seen;
    bit slave_busy;
    fabric_cycle++;
    ready_seen = hready;
    resp_seen = other_phase ? 1'b0 : hresp;
    rdata_seen = hrdata;
    if (running && !finished) begin
      slave_busy = 1'b0;
      if (data_op != null) begin
        slave_busy = !data_op.has("o") && !data_op.has("I");
      end

      // reset of the bus
      if (!fabric_rst_n) begin
        fabric_low_edges++;
        if (fabric_low_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)) begin
          fail($sformatf("in fabric reset hreadyout %b, hresp %b, irq %b", hreadyout, hresp, irq));
        end
        if (address_op != null) begin
          cut(address_op);
          address_op = null;
        end
        if (data_op != null) begin
          cut(data_op);
          data_op = null;
        end
        error_open = 1'b0;
        other_phase <= 1'b0;
        mask_quiet = 0;
      end else begin
        fabric_low_edges = 0;

        // irq is registered from the pending bits under IRQ_MASK
        if (mask_quiet >= 0) begin
          mask_quiet++;
          if (mask_quiet > 2 && irq !== 1'b0) begin
            fail("irq is high while IRQ_MASK is 0");
          end
        end

        // slave protocol
        if ($isunknown({hreadyout, hresp, irq})) begin
          fail("hreadyout, hresp or irq is unknown");
        end
        if (!slave_busy && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
          fail($sformatf("slave not idle outside a transfer: hreadyout %b, hresp %b", hreadyout, hresp));
        end
        if (error_open && !(hresp && hreadyout)) begin
          fail("ERROR response does not take its second cycle");
        end
        if (!other_phase && hresp && hreadyout && !error_open) begin
          fail("ERROR response without its first cycle");
        end
        error_open = !other_phase && hresp && !hreadyout;

        // data phase
        if (data_op != null) begin
          if (ready_seen) begin
            complete(data_op, int'(resp_seen), int'(rdata_seen));
            data_op = null;
          end else begin
            data_op.wait_states++;
            data_age++;
            if (data_age > RESPONSE_TIMEOUT) begin
              fail($sformatf("access %0d to 0x%04x has no response after %0d fabric cycles", data_op.id,
                             data_op.addr, data_age));
              data_op.done = 1'b1;
              outstanding--;
              data_op = null;
            end
          end
        end

        // address phase taken
        if (address_op != null && ready_seen) begin
          data_op = address_op;
          address_op = null;
          if (data_op.write && !data_op.has("I") && !data_op.has("o") && data_op.addr == 'h44 && data_op.data != 0) begin
            mask_quiet = -1;
          end
          data_age = 0;
          data_op.addr_cycle = core_cycle;
          data_op.strobes_at_addr = strobes_sent;
          other_phase <= data_op.has("o");
          other_left <= 2'(OTHER_WAITS);
          if (data_op.has("I")) begin
            // An idle transfer ends in its first data cycle
            other_phase <= 1'b0;
          end
        end else if (other_phase && other_left != 0) begin
          other_left <= other_left - 2'd1;
        end else if (data_op == null) begin
          other_phase <= 1'b0;
        end
      end

      run_commands(irq);
      drive_address();
    end

    // Write data is held through the data phase and is noise otherwise
    hwdata <= 32'($urandom);
    if (data_op != null) begin
      if (data_op.write) begin
        hwdata <= data_op.data;
      end
    end
  end

  // END OF RUN
  function automatic bit all_done();
    if (pc < cases.commands.size() || strobe_index < cases.strobes.size() || expect_queue.size() > 0) begin
      return 1'b0;
    end
    if (!bus_idle()) begin
      return 1'b0;
    end
    return core_cycle - last_strobe_cycle > (latency > 0 ? latency : 0) + 100;
  endfunction

  function automatic real power_of(int first, int count, bit imaginary_too);
    real total = 0.0;
    for (int n = 0; n < count; n++) begin
      int word = cases.ops[first + n].got_data;
      real value_i = real'($signed(word[31:16]));
      real value_q = real'($signed(word[15:0]));
      total += value_i * value_i + (imaginary_too ? value_q * value_q : 0.0);
    end
    return total;
  endfunction

  function automatic real bin_power(int first, int count, int bin);
    real sum_i = 0.0;
    real sum_q = 0.0;
    for (int n = 0; n < count; n++) begin
      int word = cases.ops[first + n].got_data;
      real value_i = real'($signed(word[31:16]));
      real value_q = real'($signed(word[15:0]));
      real angle = 2.0 * 3.14159265358979323846 * real'(bin) * real'(n) / real'(count);
      sum_i += value_i * $cos(angle) + value_q * $sin(angle);
      sum_q += value_q * $cos(angle) - value_i * $sin(angle);
    end
    return sum_i * sum_i + sum_q * sum_q;
  endfunction

  task automatic check_figures();
    real rejection = 0.0;
    real depth = 0.0;
    bit have_rejection = 1'b0;
    bit have_depth = 1'b0;
    foreach (cases.figures[k]) begin
      figure_entry entry = cases.figures[k];
      real measured;
      if (entry.kind == "tone") begin
        measured = 10.0 * $log10(bin_power(entry.first, entry.count, entry.bin_a)
                                 / bin_power(entry.first, entry.count, entry.bin_b));
        $display("rejection of bin %0d against bin %0d: %.3f dB (model %.3f dB)", entry.bin_b, entry.bin_a,
                 measured, real'(entry.predicted_mdb) / 1000.0);
        if (!have_rejection || measured < rejection) begin
          rejection = measured;
        end
        have_rejection = 1'b1;
      end else if (entry.kind == "depth") begin
        measured = 10.0 * $log10(power_of(entry.first, entry.count, 1'b1) / power_of(entry.second, entry.count, 1'b1));
        $display("cancellation over %0d samples: %.3f dB (model %.3f dB)", entry.count, measured,
                 real'(entry.predicted_mdb) / 1000.0);
        depth = measured;
        have_depth = 1'b1;
      end else begin
        fail($sformatf("figure kind %s is not known", entry.kind));
        continue;
      end
      if (measured * 1000.0 - real'(entry.predicted_mdb) > 10.0 || real'(entry.predicted_mdb) - measured * 1000.0 > 10.0) begin
        fail($sformatf("%s figure %.3f dB differs from the model's %.3f dB", entry.kind, measured,
                       real'(entry.predicted_mdb) / 1000.0));
      end
      if (measured * 1000.0 < real'(entry.limit_mdb)) begin
        fail($sformatf("%s figure %.3f dB is below %.3f dB", entry.kind, measured, real'(entry.limit_mdb) / 1000.0));
      end
    end
    if (failures == 0 && have_rejection) begin
      $display("FIGURE adjacent_rejection_db %.3f", rejection);
    end
    if (failures == 0 && have_depth) begin
      $display("FIGURE cancellation_db %.3f", depth);
    end
  endtask

  task automatic check_starts();
    foreach (cases.starts[k]) begin
      start_entry entry = cases.starts[k];
      access op = cases.ops[entry.op];
      longint start = cases.strobes[entry.strobe].sent;
      if (start <= op.resp_cycle + CLEAR_WAIT + START_SLACK) begin
        fail($sformatf("channel start at strobe %0d is not determined: it came %0d cycles after the enable ended",
                       entry.strobe, start - op.resp_cycle));
      end
      if (entry.strobe >= 16 && cases.strobes[entry.strobe - 16].sent >= op.addr_cycle + CLEAR_WAIT
          && cases.strobes[entry.strobe - 16].mode != OUT_NONE) begin
        fail($sformatf("channel start is not determined: strobe %0d may follow the clear too", entry.strobe - 16));
      end
    end
  endtask

  task automatic finish_run();
    int undecided = 0;
    finished = 1'b1;
    check_starts();
    foreach (cases.constraints[k]) begin
      constraint_entry entry = cases.constraints[k];
      if (alive[entry.branch] && !cases.ops[entry.op].done) begin
        undecided++;
      end
    end
    if (undecided > 0) begin
      fail("branches depend on accesses that never ended");
    end
    // Windows that needed strobes sent after the response
    foreach (cases.constraints[k]) begin
      constraint_entry entry = cases.constraints[k];
      if (alive[entry.branch] && cases.ops[entry.op].done && !admissible(entry.kind, entry.tag, cases.ops[entry.op])) begin
        alive[entry.branch] = 1'b0;
        $display("branch %0d left: access %0d cannot take effect at strobe %0d", entry.branch, entry.op, entry.tag);
      end
    end
    if (alive_count() == 0) begin
      fail("no branch of the model fits the run");
    end
    check_figures();
    if (cases.branches > 1) begin
      for (int branch = 0; branch < cases.branches; branch++) begin
        if (alive[branch]) begin
          $display("model branch %0d fits the run", branch);
        end
      end
    end
    $display("run %s: %0d strobes, %0d accesses, wbo latency %0d, register access %0d core cycles, shortest period %0d",
             test_name, strobes_sent, cases.ops.num(), latency, overhead, shortest_span);
    if (failures == 0) begin
      foreach (cases.printed[k]) begin
        if (cases.printed[k] == "sample_cycles") begin
          $display("FIGURE sample_cycles %0d", shortest_span);
        end
      end
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
