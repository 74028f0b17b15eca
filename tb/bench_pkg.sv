package bench_pkg;

  // CHECK MODES OF A STROBE
  localparam int OUT_FREE = 0;         // an output is due, its value is not defined
  localparam int OUT_EXACT = 1;
  localparam int OUT_NONE = 2;         // sent in core reset, no output is due
  localparam int OUT_MAYBE = 3;        // sent as a core reset comes, taken or not
  localparam int OUT_DROP = 4;         // sent just after the core reset's release, must be dropped

  // EXPECTED RESPONSES
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_EITHER = 2;
  localparam int RESP_CUT = 3;         // must still be in flight when the fabric reset comes

  // COMMANDS OF THE FABRIC PROGRAM
  typedef enum int {
    CMD_WAIT,                          // until this many strobes are sent
    CMD_DELAY,                         // fabric cycles
    CMD_ACCESS,
    CMD_RESET,
    CMD_IRQ,
    CMD_MARK,
    CMD_CLOCK                          // fabric clock half period, ps
  } command_kind_e;

  class strobe_entry;
    int gap;
    int gate;
    int wbi_i;
    int wbi_q;
    int wbo_i;
    int wbo_q;
    int mode;
    int release_edge;                  // core edge after core_rst_n rises at which the design samples it, or 0
    longint sent;

    function new();
      sent = -1;
      release_edge = 0;
    endfunction
  endclass

  class start_entry;
    int op;
    int strobe;
  endclass

  class alternative;
    int branch;
    int tag;
    int value;
  endclass

  class access;
    int id;
    bit write;
    int size;
    int addr;
    int data;
    int mask;
    int resp;
    string flags;
    string bound;
    int reference;                     // access whose tag or timing this one is held to, or -1
    alternative choices[$];

    // results
    bit issued;
    bit done;
    bit cut;
    int got_resp;
    int got_data;
    longint addr_cycle;
    longint resp_cycle;
    int strobes_at_addr;
    int strobes_at_resp;
    int wait_states;
    int tags[$];                       // tags of the choices that matched

    function new();
      reference = -1;
      issued = 1'b0;
      done = 1'b0;
      cut = 1'b0;
      got_resp = -1;
      got_data = 0;
      addr_cycle = -1;
      resp_cycle = -1;
      strobes_at_addr = -1;
      strobes_at_resp = -1;
      wait_states = 0;
    endfunction

    function bit has(string letter);
      for (int k = 0; k < flags.len(); k++) begin
        if (flags.substr(k, k) == letter) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  class command;
    command_kind_e kind;
    int value;
    int level;
    access op;
  endclass

  class constraint_entry;
    int branch;
    int op;
    int tag;
    string kind;                       // P sample period, T strobe, N no effect
  endclass

  class figure_entry;
    string kind;
    int first;
    int second;
    int count;
    int bin_a;
    int bin_b;
    int predicted_mdb;
    int limit_mdb;
  endclass

  class case_file;
    string name;
    strobe_entry strobes[$];
    command commands[$];
    access ops[int];
    constraint_entry constraints[$];
    bit [31:0] overrides[longint];
    int branches;
    figure_entry figures[$];
    start_entry starts[$];
    string printed[$];
    longint watchdog_ns;
    int errors;

    function new();
      branches = 1;
      watchdog_ns = 0;
      errors = 0;
    endfunction

    static function longint key(int branch, int strobe);
      return (longint'(branch) << 32) | longint'(strobe);
    endfunction

    function void complain(int line_number, string line);
      $display("BENCH FAIL %s line %0d cannot be read: %s", name, line_number, line);
      errors++;
    endfunction

    function void load(string path);
      int file;
      int line_number;
      string line;
      string kind;
      int gate;
      int release_edge;
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("BENCH FAIL cannot open %s", path);
        errors++;
        return;
      end
      name = path;
      gate = -1;
      release_edge = 0;
      line_number = 0;
      while ($fgets(line, file) > 0) begin
        line_number++;
        if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") begin
          continue;
        end
        void'($sscanf(line, "%s", kind));
        case (kind)
          "S": begin
            strobe_entry entry = new();
            if ($sscanf(line, "S %d %d %d %d %d %d", entry.gap, entry.wbi_i, entry.wbi_q,
                        entry.wbo_i, entry.wbo_q, entry.mode) != 6) begin
              complain(line_number, line);
            end
            entry.gate = gate;
            entry.release_edge = release_edge;
            gate = -1;
            release_edge = 0;
            strobes.push_back(entry);
          end
          "H": begin
            if ($sscanf(line, "H %d", release_edge) != 1 || release_edge < 1) begin
              complain(line_number, line);
            end
          end
          "G": begin
            if ($sscanf(line, "G %d", gate) != 1) begin
              complain(line_number, line);
            end
          end
          "W", "D", "K", "Q", "C": begin
            command step = new();
            step.kind = kind == "W" ? CMD_WAIT : kind == "D" ? CMD_DELAY : kind == "K" ? CMD_MARK
                      : kind == "Q" ? CMD_IRQ : CMD_CLOCK;
            if ($sscanf(line, "%s %d", kind, step.value) != 2) begin
              complain(line_number, line);
            end
            commands.push_back(step);
          end
          "R": begin
            command step = new();
            string domain;
            step.kind = CMD_RESET;
            if ($sscanf(line, "R %s %d", domain, step.level) != 2 || !(domain == "core" || domain == "fabric")) begin
              complain(line_number, line);
            end
            step.value = domain == "core" ? 0 : 1;
            commands.push_back(step);
          end
          "A": begin
            command step = new();
            access op = new();
            string direction;
            if ($sscanf(line, "A %d %s %d %h %h %h %d %s %s %d", op.id, direction, op.size, op.addr,
                        op.data, op.mask, op.resp, op.flags, op.bound, op.reference) != 10) begin
              complain(line_number, line);
            end
            op.write = direction == "W";
            step.kind = CMD_ACCESS;
            step.op = op;
            ops[op.id] = op;
            commands.push_back(step);
          end
          "V": begin
            alternative choice = new();
            int id;
            if ($sscanf(line, "V %d %d %d %h", id, choice.branch, choice.tag, choice.value) != 4 || !ops.exists(id)) begin
              complain(line_number, line);
            end else begin
              ops[id].choices.push_back(choice);
            end
          end
          "B": begin
            constraint_entry entry = new();
            if ($sscanf(line, "B %d %d %d %s", entry.branch, entry.op, entry.tag, entry.kind) != 4) begin
              complain(line_number, line);
            end
            constraints.push_back(entry);
            if (entry.branch >= branches) begin
              branches = entry.branch + 1;
            end
          end
          "O": begin
            int branch;
            int strobe;
            int value_i;
            int value_q;
            if ($sscanf(line, "O %d %d %d %d", branch, strobe, value_i, value_q) != 4) begin
              complain(line_number, line);
            end
            overrides[key(branch, strobe)] = {value_i[15:0], value_q[15:0]};
            if (branch >= branches) begin
              branches = branch + 1;
            end
          end
          "T": begin
            figure_entry entry = new();
            if ($sscanf(line, "T %s %d %d %d %d %d %d %d", entry.kind, entry.first, entry.second, entry.count,
                        entry.bin_a, entry.bin_b, entry.predicted_mdb, entry.limit_mdb) != 8) begin
              complain(line_number, line);
            end
            figures.push_back(entry);
          end
          "N": begin
            start_entry entry = new();
            if ($sscanf(line, "N %d %d", entry.op, entry.strobe) != 2) begin
              complain(line_number, line);
            end
            starts.push_back(entry);
          end
          "F": begin
            string figure;
            void'($sscanf(line, "F %s", figure));
            printed.push_back(figure);
          end
          "Z": begin
            if ($sscanf(line, "Z %d", watchdog_ns) != 1) begin
              complain(line_number, line);
            end
          end
          default: complain(line_number, line);
        endcase
      end
      $fclose(file);
      if (strobes.size() == 0 && commands.size() == 0) begin
        $display("BENCH FAIL %s holds no stimulus", path);
        errors++;
      end
      if (watchdog_ns == 0) begin
        $display("BENCH FAIL %s gives no watchdog time", path);
        errors++;
      end
    endfunction
  endclass

endpackage
