// Register-port handshake against either reset falling at any instant near a clock edge, on the gate netlist.
module rpb_reset_skew_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD  = 1.0;
  localparam real REG_PERIOD   = 10.0;
  localparam real RESET_NS     = 60.0;
  localparam int  SPREAD_PS    = 300;  // largest delay on a flop's D
  localparam int  SETTLE_NS    = 300;  // after power-up, past the slices' sweep
  localparam int  ACK_TIMEOUT  = 150;  // reg_clk cycles
  localparam int  QUIET_CYCLES = 40;   // reg_clk cycles without a request after the reset
  localparam int  REPORT_LIMIT = 4;    // misses printed for each scenario
  localparam int  ACK_EDGES    = 9;    // rising reg_clk edges from cfg_req to cfg_ack

  localparam real REGISTER_RESET_NS     = 40.0;  // minimum length of a reset
  localparam int  REGISTER_QUIET_CYCLES = 10;    // reg_clk cycles after the last request

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_COMMAND = 8'h04;
  localparam logic [7:0]  ADDR_RESULT  = 8'h08;
  localparam logic [7:0]  ADDR_NONE    = 8'h0c;
  localparam logic [31:0] ID_VALUE     = 32'h5250_4201;
  localparam logic [3:0]  OP_HOLD      = 4'd1;
  localparam logic [3:0]  OP_QUERY     = 4'd5;
  localparam logic [1:0]  STATUS_UNKNOWN = 2'd3;

  // SETTINGS
  int    seed;
  real   phase;
  int    offset_first;
  int    offset_last;
  int    offset_step;
  string skew_table;
  string sweep;
  string vcd_file;  // waveform of a repeated scenario

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // REGISTER PORT
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  adularia_rpb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (120'b0),
    .ing_valid  (1'b0),
    .ing_data   (256'b0),
    .ing_client (12'b0),
    .ing_sof    (1'b0),
    .ing_eof    (1'b0),
    .ing_mcast  (1'b0),
    .ing_bytes  (6'b0),
    .rel_ready  (1'b0),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata)
  );

  // FLOP DELAYS
  // Each flop model asks for its delay at time 0. The delay is a hash of the
  // instance name and the seed, so a run can be repeated flop for flop.

  string flop_names[$];
  int    flop_delays[$];

  function automatic int flop_skew(string path);
    int unsigned hash;
    int          run_seed;
    string       name;
    string       prefix;

    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    prefix = "rpb_reset_skew_tb.dut.";
    name = path;
    if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix)
      name = path.substr(prefix.len(), path.len() - 1);

    hash = 32'h811c_9dc5 ^ (run_seed * 32'h9e37_79b9);
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ name[i]) * 32'h0100_0193;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b_3c6d;
    hash = hash ^ (hash >> 12);

    flop_names.push_back(name);
    flop_delays.push_back(hash % (SPREAD_PS + 1));
    return hash % (SPREAD_PS + 1);
  endfunction

  function automatic bit starts_with(string name, string prefix);
    return name.len() >= prefix.len() && name.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // Every flop goes to the table file, and the register side's and the reset
  // controller's to the log as well.
  function automatic void report_skews();
    int file;

    file = 0;
    if (skew_table != "") begin
      file = $fopen(skew_table, "w");
      if (file == 0)
        $display("cannot write %s", skew_table);
    end
    for (int i = 0; i < flop_names.size(); i++) begin
      if (file != 0)
        $fdisplay(file, "%0d %s", flop_delays[i], flop_names[i]);
      if (starts_with(flop_names[i], "u_cfg_port.") || starts_with(flop_names[i], "u_reset."))
        $display("SKEW FLOP %4d ps  %s", flop_delays[i], flop_names[i]);
    end
    if (file != 0)
      $fclose(file);
  endfunction

  // SCENARIO RECORD
  string scenario;
  bit    armed;
  int    misses;
  int    next_tag = 16'h0100;

  function automatic void miss(string text);
    misses++;
    if (misses <= REPORT_LIMIT)
      $display("SKEW MISS %s at %0.3f ns: %s", scenario, $realtime, text);
  endfunction

  // Core reset times of the scenario, 0 when none
  real reset_fall;
  real reset_rise;

  always @(negedge rst_n) reset_fall = $realtime;
  always @(posedge rst_n) reset_rise = $realtime;

  // REQUEST IN PROGRESS
  // A request is open from the rise of cfg_req to the rise of cfg_ack. Each
  // command that a slice takes in that time must be the one it asks for.

  string       request_name;
  bit          request_open;
  bit          request_cut;    // given up at a register-port reset, its command may still be made
  real         request_time;
  real         ack_time;
  int          reg_edges;       // rising reg_clk edges since time 0
  int          request_edges;   // reg_edges when cfg_req rose
  int          ack_edges;       // rising reg_clk edges after cfg_req up to the one that raised cfg_ack
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  int          run_count;
  real         run_time [8];
  int          run_tag [8];
  bit          run_answered [8];
  real         run_answer_time [8];
  logic [1:0]  run_status [8];
  logic [31:0] result_value;   // RESULT as the initiator knows it

  // Register-port reset times of the scenario, 0 when none
  real register_fall;
  real register_rise;

  always @(negedge reg_rst_n) register_fall = $realtime;
  always @(posedge reg_rst_n) begin
    register_rise = $realtime;
    request_cut = 1'b0;
  end

  always @(posedge rst_n or posedge reg_rst_n) result_value = '0;

  function automatic bit sends_command(logic write, logic [7:0] addr, logic [31:0] wdata);
    logic [3:0] op;

    op = wdata[31:28];
    return write && addr == ADDR_COMMAND && (op == 4'd1 || op == 4'd2 || op == 4'd3 || op == 4'd5 || op == 4'd6);
  endfunction

  function automatic int slice_command(int slice, logic [2:0] op, logic [8:0] client, logic [15:0] arg, logic in_progress);
    int  tag;
    bit  asked;
    real previous;

    tag = next_tag;
    next_tag = next_tag == 16'hffff ? 16'h0100 : next_tag + 1;
    if (!armed)
      return tag;

    if (in_progress)
      miss($sformatf("slice %0d took a command before answering its previous one", slice));
    asked = (request_open || request_cut) && sends_command(request_write, request_addr, request_wdata)
            && slice == request_wdata[27:25] && op == request_wdata[30:28]
            && client == request_wdata[24:16] && arg == request_wdata[15:0];
    if (!asked) begin
      if (request_open)
        miss($sformatf("slice %0d took op %0d client %0d arg 0x%04h (tag 0x%04h) while %s was open",
                       slice, op, client, arg, tag[15:0], request_name));
      else
        miss($sformatf("slice %0d took op %0d client %0d arg 0x%04h (tag 0x%04h) with no request open, after %s",
                       slice, op, client, arg, tag[15:0], request_name));
      return tag;
    end

    if (run_count > 0) begin
      previous = run_time[run_count - 1];
      if (!(reset_rise > previous))
        miss($sformatf("%s reached the slices again at %0.3f ns with no core reset since %0.3f ns",
                       request_name, $realtime, previous));
    end
    if (run_count < 8) begin
      run_time[run_count]     = $realtime;
      run_tag[run_count]      = tag;
      run_answered[run_count] = 1'b0;
      run_count++;
    end
    return tag;
  endfunction

  function automatic void slice_answer(int slice, logic [15:0] tag, logic [1:0] status);
    for (int i = 0; i < run_count; i++) begin
      if (run_tag[i] == tag) begin
        run_answered[i]    = 1'b1;
        run_answer_time[i] = $realtime;
        run_status[i]      = status;
      end
    end
  endfunction

  // ACKNOWLEDGE MONITOR
  // cfg_ack changes in the nonblocking update of its flop, after the count
  // below has taken the edge that raised it.

  always @(posedge reg_clk) reg_edges++;

  always @(posedge cfg_ack) begin
    if (armed) begin
      if (!request_open)
        miss($sformatf("cfg_ack rose with no request open (last %s)", request_name));
      else if (cfg_req !== 1'b1)
        miss("cfg_ack rose while cfg_req was low");
      request_open = 1'b0;
      ack_time = $realtime;
      ack_edges = reg_edges - request_edges;
    end
  end

  always @(negedge cfg_ack) begin
    if (armed && cfg_req === 1'b1)
      miss($sformatf("cfg_ack fell while cfg_req of %s was high", request_name));
  end

  always @(cfg_rdata) begin
    if (armed && cfg_ack === 1'b1 && $realtime > ack_time)
      miss("cfg_rdata changed while cfg_ack was high");
  end

  always @(negedge reg_clk) begin
    if (armed && cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
      miss($sformatf("cfg_ack is %b", cfg_ack));
  end

  // cfg_ack must be low after the first reg_clk edge that comes later than the
  // flop delay spread after reg_rst_n falls, until the reset ends. It can only
  // rise again for a request made after the reset.
  real reg_edge;

  always @(posedge reg_clk) reg_edge = $realtime;

  always @(negedge reg_clk) begin
    if (armed && reg_rst_n === 1'b0 && register_fall > 0.0 && reg_edge > register_fall + SPREAD_PS / 1000.0
        && cfg_ack !== 1'b0)
      miss($sformatf("cfg_ack is %b after the reg_clk edge %0.3f ns after reg_rst_n fell", cfg_ack, reg_edge - register_fall));
  end

  // ACKNOWLEDGE CONTENTS
  // An acknowledge that rises within the flop delay spread after rst_n falls
  // counts as given before the reset. Any later one must carry the answer of a
  // command taken after the reset.

  task automatic check_answer();
    logic [31:0] expected;
    bit          known;
    int          last;
    bit          in_reset;
    bit          in_register_reset;

    known = 1'b1;
    if (sends_command(request_write, request_addr, request_wdata)) begin
      last = -1;
      for (int i = 0; i < run_count; i++)
        if (run_answered[i])
          last = i;
      if (last < 0) begin
        miss($sformatf("%s acknowledged with cfg_rdata 0x%08h, but no slice answered it", request_name, cfg_rdata));
        known = 1'b0;
      end else begin
        expected = {run_tag[last][15:0], 14'b0, run_status[last]};
        if (reset_rise > request_time && reset_rise < ack_time && run_time[last] < reset_rise)
          miss($sformatf("%s met a core reset and was acknowledged with the answer it had before it", request_name));
      end
    end else if (request_write && request_addr == ADDR_COMMAND) begin
      expected = {30'b0, STATUS_UNKNOWN};
    end else if (request_write) begin
      expected = 32'h0;
    end else if (request_addr == ADDR_ID) begin
      expected = ID_VALUE;
    end else if (request_addr == ADDR_RESULT) begin
      expected = result_value;
    end else begin
      expected = 32'h0;
    end

    in_reset = reset_fall > 0.0 && ack_time > reset_fall && (reset_rise < reset_fall || reset_rise > ack_time);
    if (in_reset && ack_time > reset_fall + SPREAD_PS / 1000.0)
      miss($sformatf("cfg_ack of %s rose %0.3f ns after rst_n fell, during the core reset", request_name, ack_time - reset_fall));
    if (known && cfg_rdata !== expected)
      miss($sformatf("%s acknowledged with cfg_rdata 0x%08h, expected 0x%08h", request_name, cfg_rdata, expected));
    if (known && request_write && request_addr == ADDR_COMMAND)
      result_value = expected;

    // An acknowledge within the spread after reg_rst_n falls counts as given
    // before the reset, as for rst_n.
    in_register_reset = register_fall > 0.0 && ack_time > register_fall
                        && (register_rise < register_fall || register_rise > ack_time);
    if (in_register_reset && ack_time > register_fall + SPREAD_PS / 1000.0)
      miss($sformatf("cfg_ack of %s rose %0.3f ns after reg_rst_n fell, during the register-port reset",
                     request_name, ack_time - register_fall));
  endtask

  // INITIATOR
  // Requests rise at a falling edge of reg_clk, so the next rising edge samples
  // them. The acknowledge is also looked at on falling edges.

  task automatic request(string name, logic write, logic [7:0] addr, logic [31:0] wdata);
    int cycles;

    request_name  = name;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_time  = $realtime;
    request_edges = reg_edges;
    request_open  = 1'b1;
    request_cut   = 1'b0;
    run_count     = 0;
    ack_time      = 0.0;
    ack_edges     = 0;
    cfg_write     = write;
    cfg_addr      = addr;
    cfg_wdata     = wdata;
    cfg_req       = 1'b1;

    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && reg_rst_n !== 1'b0 && cycles < ACK_TIMEOUT);

    // The initiator shares the register-port reset and gives its request up.
    if (cfg_ack !== 1'b1 && reg_rst_n === 1'b0) begin
      request_open = 1'b0;
      request_cut  = 1'b1;
      cfg_req      = 1'b0;
      cfg_write    = 1'b0;
      cfg_addr     = '0;
      cfg_wdata    = '0;
      return;
    end
    if (cfg_ack !== 1'b1) begin
      miss($sformatf("%s not acknowledged within %0d reg_clk cycles", name, ACK_TIMEOUT));
      request_open = 1'b0;
      cfg_req = 1'b0;
      return;
    end

    check_answer();
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;

    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < ACK_TIMEOUT);
    if (cfg_ack !== 1'b0)
      miss($sformatf("cfg_ack of %s still high %0d reg_clk cycles after cfg_req fell", name, ACK_TIMEOUT));
  endtask

  function automatic logic [31:0] command_word(logic [3:0] op, logic [11:0] client, logic [15:0] arg);
    return {op, client, arg};
  endfunction

  // RESETS

  task automatic power_up();
    armed     = 1'b0;
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #(SETTLE_NS);
    reset_fall = 0.0;
    reset_rise = 0.0;
    register_fall = 0.0;
    register_rise = 0.0;
    request_name = "none";
    request_open = 1'b0;
    request_cut = 1'b0;
    run_count = 0;
    misses = 0;
    @(negedge reg_clk);
    armed = 1'b1;
  endtask

  task automatic core_reset_at(real at);
    #(at - $realtime);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // SCENARIOS

  // A core reset near the edge that samples a new request: the read of an
  // empty address after a HOLD.
  task automatic request_edge(int offset);
    real sample_edge;

    request("HOLD client 7", 1'b1, ADDR_COMMAND, command_word(OP_HOLD, 12'd7, 16'd64));
    @(negedge reg_clk);
    sample_edge = $realtime + REG_PERIOD / 2;
    fork
      core_reset_at(sample_edge + offset / 1000.0);
    join_none
    request("read of 0x0c", 1'b0, ADDR_NONE, 32'h0);
  endtask

  // A core reset near the edge at which the acknowledge of a HOLD is due. Two
  // HOLDs without reset first find that edge. Across the sweep the HOLD must be
  // acknowledged before the reset in some scenarios and carried out again in
  // others, or the sweep has missed that edge.
  int acknowledged_before;  // scenarios of each outcome
  int carried_again;

  task automatic acknowledge_edge(int offset);
    real sample_edge;
    int  latency [2];

    for (int i = 0; i < 2; i++) begin
      @(negedge reg_clk);
      sample_edge = $realtime + REG_PERIOD / 2;
      request($sformatf("HOLD client %0d", 5 + i), 1'b1, ADDR_COMMAND, command_word(OP_HOLD, 12'(5 + i), 16'd64));
      latency[i] = $rtoi((ack_time - sample_edge) / REG_PERIOD + 0.5);
    end
    if (latency[0] != latency[1] || latency[0] < 1)
      miss($sformatf("acknowledge came %0d and %0d reg_clk cycles after the request, not the same", latency[0], latency[1]));

    @(negedge reg_clk);
    sample_edge = $realtime + REG_PERIOD / 2;
    fork
      core_reset_at(sample_edge + latency[0] * REG_PERIOD + offset / 1000.0);
    join_none
    request("HOLD client 9", 1'b1, ADDR_COMMAND, command_word(OP_HOLD, 12'd9, 16'd64));

    if (ack_time > 0.0 && ack_time <= reset_fall + SPREAD_PS / 1000.0)
      acknowledged_before++;
    else if (ack_time > 0.0)
      carried_again++;
  endtask

  // After the reset the port is left quiet for a while, so that a command sent
  // again for an acknowledged request shows, and then serves a QUERY and a
  // read of ID.
  task automatic follow_up();
    wait (rst_n === 1'b1);
    repeat (QUIET_CYCLES) @(negedge reg_clk);
    request("QUERY client 0x423", 1'b1, ADDR_COMMAND, command_word(OP_QUERY, 12'h423, 16'd0));
    @(negedge reg_clk);
    request("read of ID", 1'b0, ADDR_ID, 32'h0);
    repeat (QUIET_CYCLES) @(negedge reg_clk);
  endtask

  // REGISTER-PORT RESET SCENARIOS
  // rst_n stays high. reg_rst_n falls near one edge of a HOLD in flight: the
  // edge that samples the request, a clk edge before the command reaches its
  // slice, a clk edge after the slice answers, or a reg_clk edge of the
  // acknowledge. The reset lasts its minimum length, a whole number of both
  // clock periods, so it also rises at that offset from an edge of each clock.

  localparam int REGISTER_KINDS = 4;

  function automatic string kind_name(int kind);
    case (kind)
      0:       return "request edge";
      1:       return "command edge";
      2:       return "answer edge";
      default: return "acknowledge edge";
    endcase
  endfunction

  function automatic int kind_edges(int kind);
    case (kind)
      0:       return 1;
      1:       return 5;
      default: return 3;
    endcase
  endfunction

  // Time of an edge in ps from the request edge, counted from the measured
  // times of the command, the answer and the acknowledge
  function automatic int edge_from_request(int kind, int index, int command_ps, int answer_ps, int acknowledge_ps);
    case (kind)
      0:       return 0;
      1:       return command_ps - (index + 1) * $rtoi(CORE_PERIOD * 1000.0);
      2:       return answer_ps + (index + 1) * $rtoi(CORE_PERIOD * 1000.0);
      default: return acknowledge_ps - index * $rtoi(REG_PERIOD * 1000.0);
    endcase
  endfunction

  task automatic register_reset_at(real at);
    #(at - $realtime);
    reg_rst_n = 1'b0;
    #(REGISTER_RESET_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic check_latency();
    if (ack_time > 0.0 && ack_edges > ACK_EDGES)
      miss($sformatf("cfg_ack of %s rose at rising reg_clk edge %0d after cfg_req, later than edge %0d",
                     request_name, ack_edges, ACK_EDGES));
  endtask

  // A HOLD without reset, with its times in ps from the edge that samples it
  task automatic timed_hold(string name, logic [11:0] client, output int command_ps, output int answer_ps,
                            output int acknowledge_ps);
    real sample_edge;

    @(negedge reg_clk);
    sample_edge = $realtime + REG_PERIOD / 2;
    request(name, 1'b1, ADDR_COMMAND, command_word(OP_HOLD, client, 16'd64));
    check_latency();
    command_ps     = run_count == 1 ? $rtoi((run_time[0] - sample_edge) * 1000.0 + 0.5) : -1;
    answer_ps      = run_count == 1 && run_answered[0] ? $rtoi((run_answer_time[0] - sample_edge) * 1000.0 + 0.5) : -1;
    acknowledge_ps = ack_time > 0.0 ? $rtoi((ack_time - sample_edge) * 1000.0 + 0.5) : -1;
  endtask

  int acknowledged_early;  // scenarios of each outcome for the HOLD met by the reset
  int made_and_cut;
  int never_made;

  task automatic register_edge(int kind, int index, int offset);
    int  command_ps [2];
    int  answer_ps [2];
    int  acknowledge_ps [2];
    real sample_edge;
    int  reset_ps;

    timed_hold("HOLD client 5", 12'd5, command_ps[0], answer_ps[0], acknowledge_ps[0]);
    timed_hold("HOLD client 6", 12'd6, command_ps[1], answer_ps[1], acknowledge_ps[1]);
    if (command_ps[0] < 0 || answer_ps[0] < 0 || acknowledge_ps[0] < 0 || command_ps[0] != command_ps[1]
        || answer_ps[0] != answer_ps[1] || acknowledge_ps[0] != acknowledge_ps[1]) begin
      miss($sformatf("two HOLDs without reset differ: command %0d and %0d ps, answer %0d and %0d ps, acknowledge %0d and %0d ps from the request edge",
                     command_ps[0], command_ps[1], answer_ps[0], answer_ps[1], acknowledge_ps[0], acknowledge_ps[1]));
      return;
    end

    @(negedge reg_clk);
    sample_edge = $realtime + REG_PERIOD / 2;
    reset_ps = edge_from_request(kind, index, command_ps[0], answer_ps[0], acknowledge_ps[0]);
    scenario = $sformatf("[%s %0d at %0d ps from the request edge, reg_rst_n %0d ps from it, seed %0d, phase %0.0f ps]",
                         kind_name(kind), index, reset_ps, offset, seed, phase);
    reset_ps += offset;
    fork
      register_reset_at(sample_edge + reset_ps / 1000.0);
    join_none
    request("HOLD client 9", 1'b1, ADDR_COMMAND, command_word(OP_HOLD, 12'd9, 16'd64));
    wait (register_fall > 0.0 && register_rise > register_fall);

    if (ack_time > 0.0 && ack_time <= register_fall + SPREAD_PS / 1000.0)
      acknowledged_early++;
    else if (run_count > 0)
      made_and_cut++;
    else
      never_made++;

    // The first request comes in the first reg_clk cycle after the reset, and
    // RESULT must read 0 whatever became of the HOLD.
    @(negedge reg_clk);
    request("read of RESULT after the reset", 1'b0, ADDR_RESULT, 32'h0);
    check_latency();
    @(negedge reg_clk);
    request("QUERY client 0x423", 1'b1, ADDR_COMMAND, command_word(OP_QUERY, 12'h423, 16'd0));
    check_latency();
    @(negedge reg_clk);
    request("read of RESULT", 1'b0, ADDR_RESULT, 32'h0);
    @(negedge reg_clk);
    request("read of ID", 1'b0, ADDR_ID, 32'h0);
    repeat (REGISTER_QUIET_CYCLES) @(negedge reg_clk);

    // The slowest first request after a reset is a slice command raised just
    // after reg_rst_n rises, because the register side then waits for its own
    // view of the core reset as well. A second reset rises 100 ps before a
    // falling edge, and a QUERY rises at that edge.
    @(negedge reg_clk);
    register_reset_at($realtime + REG_PERIOD - 0.1);
    #0.1;
    request("QUERY client 0x423 first after the reset", 1'b1, ADDR_COMMAND, command_word(OP_QUERY, 12'h423, 16'd0));
    check_latency();
    repeat (REGISTER_QUIET_CYCLES) @(negedge reg_clk);
  endtask

  task automatic register_sweep();
    int  kind_first;
    int  kind_last;
    int  index_first;
    int  index_last;
    int  scenarios;
    int  failed;
    int  failed_kind [REGISTER_KINDS];
    bit  skews_shown;
    int  step;

    // Twelve edges are swept, so the step is a little coarser than for rst_n.
    if (!$value$plusargs("offset_step=%d", step))
      step = 25;

    // One kind or one edge index can be chosen to repeat a scenario.
    kind_first = 0;
    kind_last = REGISTER_KINDS - 1;
    if ($value$plusargs("register_kind=%d", kind_first))
      kind_last = kind_first;
    scenarios = 0;
    failed = 0;
    skews_shown = 1'b0;
    acknowledged_early = 0;
    made_and_cut = 0;
    never_made = 0;
    for (int kind = 0; kind < REGISTER_KINDS; kind++)
      failed_kind[kind] = 0;

    for (int kind = kind_first; kind <= kind_last; kind++) begin
      index_first = 0;
      index_last = kind_edges(kind) - 1;
      if ($value$plusargs("register_edge=%d", index_first))
        index_last = index_first;
      for (int index = index_first; index <= index_last; index++) begin
        for (int offset = offset_first; offset <= offset_last; offset += step) begin
          power_up();
          scenario = $sformatf("[%s %0d, reg_rst_n %0d ps from it, seed %0d, phase %0.0f ps]",
                               kind_name(kind), index, offset, seed, phase);
          register_edge(kind, index, offset);

          scenarios++;
          if (misses > 0) begin
            failed++;
            failed_kind[kind]++;
            if (failed <= REPORT_LIMIT)
              $display("SKEW REPEAT +sweep=register +seed=%0d +phase_ps=%0.0f +register_kind=%0d +register_edge=%0d +offset_first=%0d +offset_last=%0d",
                       seed, phase, kind, index, offset, offset);
            if (!skews_shown) begin
              report_skews();
              skews_shown = 1'b1;
            end
          end
        end
      end
    end

    if (failed == 0 && kind_first != kind_last && (acknowledged_early == 0 || made_and_cut == 0 || never_made == 0))
      $display("REGISTER RESET SKEW FAIL: the sweep missed an outcome (HOLD acknowledged before the reset in %0d, made and cut in %0d, never made in %0d), seed %0d, phase %0.0f ps",
               acknowledged_early, made_and_cut, never_made, seed, phase);
    else if (failed == 0)
      $display("REGISTER RESET SKEW PASS: %0d scenarios (HOLD acknowledged before the reset in %0d, made and cut in %0d, never made in %0d), seed %0d, phase %0.0f ps",
               scenarios, acknowledged_early, made_and_cut, never_made, seed, phase);
    else if (skew_table == "")
      $display("REGISTER RESET SKEW FAIL: %0d of %0d scenarios missed (request edge %0d, command edges %0d, answer edges %0d, acknowledge edges %0d), seed %0d, phase %0.0f ps",
               failed, scenarios, failed_kind[0], failed_kind[1], failed_kind[2], failed_kind[3], seed, phase);
    else
      $display("REGISTER RESET SKEW FAIL: %0d of %0d scenarios missed (request edge %0d, command edges %0d, answer edges %0d, acknowledge edges %0d), seed %0d, phase %0.0f ps, flop delays in %s",
               failed, scenarios, failed_kind[0], failed_kind[1], failed_kind[2], failed_kind[3], seed, phase, skew_table);
  endtask

  // CLOCKS
  // clk rises at 0.5 ns and every 1 ns after, reg_clk phase ns after a rise of clk.

  initial begin
    forever begin
      #(CORE_PERIOD / 2) clk = 1'b1;
      #(CORE_PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("phase_ps=%f", phase))
      phase = 0.0;
    #(CORE_PERIOD / 2 + phase / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2) reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // SWEEP

  initial begin
    int    scenarios;
    int    failed;
    int    failed_request;
    int    failed_acknowledge;
    bit    skews_shown;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("offset_first=%d", offset_first))
      offset_first = -400;
    if (!$value$plusargs("offset_last=%d", offset_last))
      offset_last = 100;
    if (!$value$plusargs("offset_step=%d", offset_step))
      offset_step = 20;
    if (!$value$plusargs("skew_table=%s", skew_table))
      skew_table = "";
    if (!$value$plusargs("sweep=%s", sweep))
      sweep = "core";
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, rpb_reset_skew_tb);
      $dumpvars(1, rpb_reset_skew_tb.dut);
    end
    if (offset_step <= 0) begin
      $display("RESET SKEW FAIL: offset_step must be positive");
      $finish;
    end

    // SWEEP OF reg_rst_n
    if (sweep == "register") begin
      register_sweep();
      $finish;
    end else if (sweep != "core") begin
      $display("RESET SKEW FAIL: unknown sweep %s", sweep);
      $finish;
    end

    // SWEEP OF rst_n
    scenarios = 0;
    failed = 0;
    failed_request = 0;
    failed_acknowledge = 0;
    skews_shown = 1'b0;

    for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
      for (int offset = offset_first; offset <= offset_last; offset += offset_step) begin
        power_up();
        if (edge_kind == 0)
          scenario = $sformatf("[request edge, rst_n %0d ps from it, seed %0d, phase %0.0f ps]", offset, seed, phase);
        else
          scenario = $sformatf("[acknowledge edge, rst_n %0d ps from it, seed %0d, phase %0.0f ps]", offset, seed, phase);
        if (edge_kind == 0)
          request_edge(offset);
        else
          acknowledge_edge(offset);
        follow_up();

        scenarios++;
        if (misses > 0) begin
          failed++;
          if (edge_kind == 0)
            failed_request++;
          else
            failed_acknowledge++;
          if (!skews_shown) begin
            report_skews();
            skews_shown = 1'b1;
          end
        end
      end
    end

    if (failed == 0 && (acknowledged_before == 0 || carried_again == 0))
      $display("RESET SKEW FAIL: the acknowledge edge sweep gave one outcome only (%0d acknowledged before the reset, %0d carried out again), seed %0d, phase %0.0f ps",
               acknowledged_before, carried_again, seed, phase);
    else if (failed == 0)
      $display("RESET SKEW PASS: %0d scenarios (HOLD acknowledged before the reset in %0d, carried out again in %0d), seed %0d, phase %0.0f ps",
               scenarios, acknowledged_before, carried_again, seed, phase);
    else if (skew_table == "")
      $display("RESET SKEW FAIL: %0d of %0d scenarios missed (request edge %0d, acknowledge edge %0d), seed %0d, phase %0.0f ps",
               failed, scenarios, failed_request, failed_acknowledge, seed, phase);
    else
      $display("RESET SKEW FAIL: %0d of %0d scenarios missed (request edge %0d, acknowledge edge %0d), seed %0d, phase %0.0f ps, flop delays in %s",
               failed, scenarios, failed_request, failed_acknowledge, seed, phase, skew_table);
    $finish;
  end

endmodule
