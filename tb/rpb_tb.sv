module rpb_tb;

  import rpb_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h04;
  localparam logic [7:0] ADDR_RESULT = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h5250_4201;
  localparam int CFG_TIMEOUT = 400;
  localparam int MODEL_LAG = 9;

  localparam int EV_CMD_END = 0;
  localparam int EV_CMD_START = 1;
  localparam int EV_CELL = 2;
  localparam int EV_RELEASE = 3;
  localparam int EV_RESET = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_FOLLOW = 3;

  typedef struct {
    bit          valid;
    logic [11:0] client;
    bit          sof;
    bit          eof;
    bit          mcast;
    logic [5:0]  bytes;
  } slot_t;

  typedef struct {
    int     kind;
    longint cycle;
    int     index;
  } event_t;

  typedef struct {
    longint e1;
    longint r1;
  } reset_rec_t;

  // SETTINGS
  string test_name;
  string next_test;
  int unsigned seed;
  int unsigned next_seed;
  string inject;
  bit trace;
  bit reset_edge_start;
  int random_length;
  real core_period;
  real reg_period;
  real reg_phase;

  // CLOCKS AND RESETS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // DUT PORTS
  logic         ing_valid;
  logic [255:0] ing_data;
  logic [11:0]  ing_client;
  logic         ing_sof;
  logic         ing_eof;
  logic         ing_mcast;
  logic [5:0]   ing_bytes;
  logic         pass_valid;
  logic [255:0] pass_data;
  logic [11:0]  pass_client;
  logic         pass_sof;
  logic         pass_eof;
  logic         pass_mcast;
  logic [5:0]   pass_bytes;
  logic         rel_valid;
  logic         rel_ready;
  logic [255:0] rel_data;
  logic [15:0]  rel_tunnel;
  logic [11:0]  rel_client;
  logic         rel_sof;
  logic         rel_eof;
  logic [5:0]   rel_bytes;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [119:0] scan_in;
  logic [119:0] scan_out;

  adularia_rpb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_client  (ing_client),
    .ing_sof     (ing_sof),
    .ing_eof     (ing_eof),
    .ing_mcast   (ing_mcast),
    .ing_bytes   (ing_bytes),
    .pass_valid  (pass_valid),
    .pass_data   (pass_data),
    .pass_client (pass_client),
    .pass_sof    (pass_sof),
    .pass_eof    (pass_eof),
    .pass_mcast  (pass_mcast),
    .pass_bytes  (pass_bytes),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready),
    .rel_data    (rel_data),
    .rel_tunnel  (rel_tunnel),
    .rel_client  (rel_client),
    .rel_sof     (rel_sof),
    .rel_eof     (rel_eof),
    .rel_bytes   (rel_bytes),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata)
  );

  // BENCH STATE
  rpb_model model;
  int errors;
  int model_errors;
  longint unsigned rng;
  longint cycle;
  longint judge_from;
  longint burst_until;
  realtime last_reg_rise;
  int contexts;

  slot_t plan [$];
  cell_t cells [$];
  bit delivered [$];
  int cell_at [longint];
  release_t rels [$];
  command_t cmds [$];
  event_t events [$];
  reset_rec_t core_resets [$];

  int ready_mode;
  int ready_percent;
  longint ready_lows;
  bit rel_last_valid;
  bit rel_last_ready;
  logic [255:0] rel_last_data;
  logic [15:0] rel_last_tunnel;
  logic [11:0] rel_last_client;
  logic [8:0] rel_last_flags;
  longint transfers;

  int latency_min;
  int latency_max;
  int passed_cells;
  bit pass_injected;

  realtime test_start;
  longint cycle_base;
  int cell_base;
  int passed_base;
  longint transfer_base;
  int command_base;

  logic [31:0] last_result;
  bit result_known;
  realtime last_ack_time;
  realtime core_fall_time;

  // cfg_ack monitor
  int reg_edges;
  bit ack_last;
  logic req_last;
  logic [31:0] rdata_last;
  bit reg_low_last;
  bit core_low_last;
  int core_low_edges;

  // REPORTING
  function automatic void bench_fail(string text);
    errors++;
    $error("bench: %s", text);
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned rand32();
    rng ^= rng >> 12;
    rng ^= rng << 25;
    rng ^= rng >> 27;
    return 32'((rng * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int below(int n);
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // TIME TO CORE EDGES
  // Core edge k falls at (k - 0.5) periods, and cycle counts the edges seen so far.
  function automatic longint edge_after(realtime t);
    return longint'($rtoi(t / core_period + 0.5)) + 1;
  endfunction

  function automatic void push_event(int kind, longint at, int index);
    event_t ev;
    int i;
    ev.kind = kind;
    ev.cycle = at;
    ev.index = index;
    i = events.size();
    while (i > 0 && (events[i-1].cycle > at || (events[i-1].cycle == at && events[i-1].kind > kind)))
      i--;
    events.insert(i, ev);
  endfunction

  function automatic bit pass_quiet(longint k);
    foreach (core_resets[i]) begin
      if (k > core_resets[i].e1 && (core_resets[i].r1 < 0 || k < core_resets[i].r1 + DISCARD_EDGES + PASS_LATENCY))
        return 1;
    end
    return 0;
  endfunction

  function automatic bit rel_quiet(longint k);
    foreach (core_resets[i]) begin
      if (k > core_resets[i].e1 && (core_resets[i].r1 < 0 || k < core_resets[i].r1 + DISCARD_EDGES))
        return 1;
    end
    return 0;
  endfunction

  function automatic bit reset_near(longint k);
    foreach (core_resets[i]) begin
      if (core_resets[i].e1 >= k - 1 && core_resets[i].e1 <= k + 1)
        return 1;
    end
    return 0;
  endfunction

  // Every initial block reads the settings itself, so none depends on another's order.
  function automatic void load_settings();
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 10.0;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase))
      reg_phase = 2.35;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("next=%s", next_test))
      next_test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("next_seed=%d", next_seed))
      next_seed = seed + 1;
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    if (!$value$plusargs("length=%d", random_length))
      random_length = 12000;
    trace = $test$plusargs("trace");
    reset_edge_start = $test$plusargs("reset_edge_start");
  endfunction

  // CLOCKS
  initial begin
    load_settings();
    clk = 1'b0;
    forever #(core_period / 2.0) clk = ~clk;
  end

  initial begin
    load_settings();
    reg_clk = 1'b0;
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // CORE-SIDE MONITORS AND DRIVERS
  // Everything on core_clk happens at the falling edge, so outputs are read half a
  // cycle after they launch and inputs settle half a cycle before they are sampled.
  always @(negedge clk) begin
    cycle = longint'($rtoi($realtime / core_period + 0.25));
    if (cycle > 0) begin
      monitor_pass();
      monitor_release();
      feed_model();
      drive_ingress();
    end
  end

  function automatic void monitor_pass();
    longint k = cycle;
    int expected = 0;
    bit matched = 0;
    if (cell_at.exists(k - PASS_LATENCY))
      expected = cell_at[k - PASS_LATENCY];
    if (k >= judge_from && pass_valid !== 1'b0 && pass_valid !== 1'b1)
      bench_fail($sformatf("pass_valid is unknown at edge %0d", k));
    if (k >= judge_from && pass_valid === 1'b1) begin
      int unsigned serial = pass_data[31:0];
      if (serial > 0 && serial < cells.size()) begin
        int latency = int'(k - cells[serial].cycle);
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
      if (pass_quiet(k)) begin
        bench_fail($sformatf("pass_valid high at edge %0d during or just after a core reset", k));
      end else if (expected == 0 || serial != expected) begin
        bench_fail($sformatf("pass_ at edge %0d carries cell %0d, expected %0d (sampled seven edges earlier)",
                             k, serial, expected));
      end else begin
        cell_t c = cells[expected];
        logic [5:0] bytes = c.bytes;
        if (inject == "pass" && !pass_injected) begin
          bytes = bytes ^ 6'd1;
          pass_injected = 1;
        end
        matched = 1;
        passed_cells++;
        if (pass_data !== payload(serial) || pass_client !== c.client || pass_sof !== c.sof ||
            pass_eof !== c.eof || pass_mcast !== c.mcast || pass_bytes !== bytes)
          bench_fail($sformatf("pass_ at edge %0d: cell %0d of client %03h changed on its way", k, serial, c.client));
      end
    end
    if (expected != 0) begin
      cells[expected].passed = matched || (pass_valid === 1'b1 && pass_data[31:0] == expected);
      cells[expected].ready_lows = ready_lows;
      cell_at.delete(k - PASS_LATENCY);
    end
  endfunction

  function automatic void monitor_release();
    longint k = cycle;
    bit ready;
    bit valid = rel_valid === 1'b1;
    if (k >= judge_from) begin
      if (rel_valid !== 1'b0 && rel_valid !== 1'b1)
        bench_fail($sformatf("rel_valid is unknown at edge %0d", k));
      if (valid && rel_quiet(k))
        bench_fail($sformatf("rel_valid high at edge %0d during a core reset", k));
      if (rel_last_valid && !rel_last_ready && !reset_near(k)) begin
        if (!valid)
          bench_fail($sformatf("rel_valid fell at edge %0d without a transfer", k));
        else if (rel_data !== rel_last_data || rel_tunnel !== rel_last_tunnel || rel_client !== rel_last_client ||
                 {rel_sof, rel_eof, 1'b0, rel_bytes} !== rel_last_flags)
          bench_fail($sformatf("rel_ outputs changed at edge %0d while rel_ready was low", k));
      end
    end
    case (ready_mode)
      READY_HIGH: ready = 1;
      READY_LOW: ready = 0;
      READY_RANDOM: ready = chance(ready_percent);
      default: ready = valid && chance(ready_percent);
    endcase
    if (k < judge_from)
      ready = 0;
    rel_ready = ready;
    if (!ready)
      ready_lows++;
    if (k >= judge_from && valid && ready) begin
      release_t r;
      int unsigned serial = rel_data[31:0];
      r.cycle = k + 1;
      r.data = rel_data;
      r.tunnel = rel_tunnel;
      r.client = rel_client;
      r.sof = rel_sof;
      r.eof = rel_eof;
      r.bytes = rel_bytes;
      r.ready_lows = ready_lows;
      rels.push_back(r);
      if (trace)
        $display("TRACE release edge %0d cell %0d client %03h tunnel %04h sof %0b eof %0b", k + 1, serial,
                 rel_client, rel_tunnel, rel_sof, rel_eof);
      push_event(EV_RELEASE, k + 1, rels.size() - 1);
      if (serial > 0 && serial < cells.size())
        delivered[serial] = 1;
      transfers++;
    end
    rel_last_valid = valid;
    rel_last_ready = ready;
    rel_last_data = rel_data;
    rel_last_tunnel = rel_tunnel;
    rel_last_client = rel_client;
    rel_last_flags = {rel_sof, rel_eof, 1'b0, rel_bytes};
  endfunction

  function automatic void feed_model();
    while (events.size() > 0) begin
      event_t ev = events[0];
      if (ev.cycle > cycle - MODEL_LAG)
        break;
      if (ev.kind == EV_CMD_START && !cmds[ev.index].complete)
        break;
      void'(events.pop_front());
      case (ev.kind)
        EV_CELL: model.on_cell(cells[ev.index]);
        EV_RELEASE: model.on_release(rels[ev.index]);
        EV_CMD_START: model.on_command_start(cmds[ev.index]);
        EV_CMD_END: model.on_command_end(ev.cycle);
        default: model.reset_clear(ev.cycle);
      endcase
      if (ev.kind != EV_CMD_END)
        model.after_event(ev.cycle);
    end
  endfunction

  function automatic void drive_ingress();
    slot_t s;
    s.valid = 0;
    // Skip idle slots right after a core reset, so that its first sampling edges carry cells.
    while (plan.size() > 0 && !plan[0].valid && cycle + 1 <= burst_until)
      void'(plan.pop_front());
    if (plan.size() > 0)
      s = plan.pop_front();
    if (s.valid) begin
      cell_t c;
      c.serial = cells.size();
      c.cycle = cycle + 1;
      c.client = s.client;
      c.sof = s.sof;
      c.eof = s.eof;
      c.mcast = s.mcast;
      c.bytes = s.bytes;
      c.passed = 0;
      c.ready_lows = 0;
      cells.push_back(c);
      delivered.push_back(0);
      cell_at[c.cycle] = c.serial;
      push_event(EV_CELL, c.cycle, c.serial);
      ing_valid = 1'b1;
      ing_data = payload(c.serial);
      ing_client = s.client;
      ing_sof = s.sof;
      ing_eof = s.eof;
      ing_mcast = s.mcast;
      ing_bytes = s.bytes;
    end else begin
      ing_valid = 1'b0;
      ing_data = {8{rand32()}};
      ing_client = 12'(rand32());
      ing_sof = rand32() & 1;
      ing_eof = rand32() & 1;
      ing_mcast = rand32() & 1;
      ing_bytes = 6'(rand32());
    end
  endfunction

  // REGISTER-SIDE MONITOR
  // Values read at a reg_clk rising edge are the ones launched at the edge before.
  always @(posedge reg_clk) begin
    bit ack_now = cfg_ack === 1'b1;
    last_reg_rise = $realtime;
    reg_edges++;
    if (reg_edges >= 2) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        bench_fail("cfg_ack is unknown");
      if (reg_low_last && ack_now)
        bench_fail("cfg_ack high after the first reg_clk edge of a register-port reset");
      if (ack_now && !ack_last) begin
        if (req_last !== 1'b1)
          bench_fail("cfg_ack rose with no request pending");
        if (core_low_last)
          bench_fail("cfg_ack rose while the core was in reset");
      end
      if (!ack_now && ack_last && req_last === 1'b1 && !reg_low_last && core_low_edges == 0)
        bench_fail("cfg_ack fell while cfg_req was still high");
      if (ack_now && ack_last && cfg_rdata !== rdata_last)
        bench_fail("cfg_rdata changed while cfg_ack was high");
      if (ack_now && core_low_edges >= 3)
        bench_fail("cfg_ack still high three reg_clk edges into a core reset");
    end
    ack_last = ack_now;
    req_last = cfg_req;
    rdata_last = cfg_rdata;
    reg_low_last = reg_rst_n !== 1'b1;
    core_low_last = rst_n !== 1'b1;
    core_low_edges = rst_n === 1'b1 ? 0 : core_low_edges + 1;
  end

  // RESETS
  task automatic core_reset_on();
    realtime now = $realtime;
    reset_rec_t r;
    rst_n = 1'b0;
    core_fall_time = now;
    r.e1 = edge_after(now);
    r.r1 = -1;
    core_resets.push_back(r);
    model.reset_fall(r.e1);
    push_event(EV_RESET, r.e1 + 1, 0);
    if (trace)
      $display("TRACE core reset falls at %0.3f ns, first edge %0d", now, r.e1);
    result_known = 1;
    last_result = 32'h0;
  endtask

  task automatic core_reset_off();
    rst_n = 1'b1;
    core_resets[core_resets.size() - 1].r1 = edge_after($realtime);
    model.reset_release(core_resets[core_resets.size() - 1].r1);
    burst_until = core_resets[core_resets.size() - 1].r1 + DISCARD_EDGES + 4;
    if (trace)
      $display("TRACE core reset rises at %0.3f ns, first edge %0d", $realtime, core_resets[core_resets.size() - 1].r1);
  endtask

  // Assert at a falling clock edge and hold for exactly the given time, or assert
  // between edges and release at the next falling edge after that time.
  task automatic core_reset(input real length, input bit aligned);
    if (aligned) begin
      @(negedge clk);
    end else begin
      @(posedge clk);
      #(core_period * 0.3);
    end
    core_reset_on();
    #(length);
    if (!aligned)
      @(negedge clk);
    core_reset_off();
  endtask

  task automatic reg_reset(input real length, input bit aligned);
    if (aligned) begin
      @(negedge reg_clk);
    end else begin
      @(posedge reg_clk);
      #(reg_period * 0.37);
    end
    reg_rst_n = 1'b0;
    if (trace)
      $display("TRACE register reset falls at %0.3f ns", $realtime);
    #(length);
    if (!aligned)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (trace)
      $display("TRACE register reset rises at %0.3f ns", $realtime);
  endtask

  function automatic real reset_length();
    real core_min = 8.0 * core_period;
    real reg_min = 4.0 * reg_period;
    return core_min > reg_min ? core_min : reg_min;
  endfunction

  task automatic wait_core_ready();
    while (rst_n !== 1'b1)
      @(posedge clk);
    repeat (DISCARD_EDGES + 1) @(posedge clk);
  endtask

  // REGISTER PORT
  task automatic cfg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              input bit at_once, input int command, output logic [31:0] rdata, output bit acked);
    int waited = 0;
    realtime ack_time = 0;
    acked = 0;
    rdata = '0;
    if (!at_once)
      @(negedge reg_clk);
    while (reg_rst_n !== 1'b1)
      @(negedge reg_clk);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    if (trace)
      $display("TRACE cfg_req rises at %0.3f ns, write %0b address %02h data %08h", $realtime, write, addr, wdata);
    if (command >= 0) begin
      cmds[command].req_cycle = edge_after($realtime);
      push_event(EV_CMD_START, cmds[command].req_cycle, command);
    end
    while (!acked) begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1)
        break;
      if (cfg_ack === 1'b1) begin
        acked = 1;
        rdata = cfg_rdata;
        ack_time = last_reg_rise;
        last_ack_time = ack_time;
        if (trace)
          $display("TRACE cfg_ack seen high, raised at %0.3f ns, rdata %08h", ack_time, rdata);
      end else if (++waited > CFG_TIMEOUT) begin
        bench_fail($sformatf("no cfg_ack for %0d reg_clk cycles (address %02h)", CFG_TIMEOUT, addr));
        break;
      end
    end
    cfg_req = 1'b0;
    if (!acked) begin
      while (reg_rst_n !== 1'b1)
        @(reg_rst_n);
      if (command >= 0) begin
        cmds[command].lost = 1;
        cmds[command].ack_cycle = edge_after($realtime);
        cmds[command].complete = 1;
        push_event(EV_CMD_END, cmds[command].ack_cycle, command);
      end
      return;
    end
    if (command >= 0) begin
      cmds[command].ack_cycle = edge_after(ack_time);
      cmds[command].status = rdata[1:0];
      cmds[command].data = rdata[31:16];
      cmds[command].complete = 1;
      push_event(EV_CMD_END, cmds[command].ack_cycle, command);
      if (trace)
        $display("TRACE command op %0d client %03h arg %04h edges %0d to %0d status %0d data %04h",
                 cmds[command].op, cmds[command].client, cmds[command].arg, cmds[command].req_cycle,
                 cmds[command].ack_cycle, rdata[1:0], rdata[31:16]);
    end
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1)
        break;
      if (++waited > CFG_TIMEOUT) begin
        bench_fail("cfg_ack stays high after cfg_req fell");
        break;
      end
    end while (cfg_ack === 1'b1);
  endtask

  task automatic command(input logic [3:0] op, input logic [11:0] client, input logic [15:0] arg,
                         output logic [1:0] status, output logic [15:0] data, input bit at_once = 0);
    command_t c;
    logic [31:0] rdata;
    bit acked;
    c.id = cmds.size();
    c.op = op;
    c.client = client;
    c.arg = arg;
    c.req_cycle = 0;
    c.ack_cycle = 0;
    c.complete = 0;
    c.lost = 0;
    c.status = 0;
    c.data = 0;
    cmds.push_back(c);
    cfg_transfer(1'b1, ADDR_COMMAND, {op, client, arg}, at_once, c.id, rdata, acked);
    status = rdata[1:0];
    data = rdata[31:16];
    if (acked) begin
      if (rdata[15:2] !== 14'h0)
        bench_fail($sformatf("RESULT bits [15:2] set: %08h", rdata));
      // RESULT is cleared by a core reset that falls after the acknowledge rose
      last_result = core_fall_time > last_ack_time ? 32'h0 : rdata;
      result_known = 1;
    end else begin
      status = 2'bxx;
      result_known = 0;
    end
  endtask

  task automatic expect_command(input logic [3:0] op, input logic [11:0] client, input logic [15:0] arg,
                                input logic [1:0] expected, output logic [15:0] data);
    logic [1:0] status;
    command(op, client, arg, status, data);
    if (status !== expected)
      bench_fail($sformatf("op %0d on client %03h (arg %04h): status %0d, expected %0d", op, client, arg, status, expected));
  endtask

  task automatic issue(input logic [3:0] op, input logic [11:0] client, input logic [15:0] arg, input logic [1:0] expected);
    logic [15:0] data;
    expect_command(op, client, arg, expected, data);
  endtask

  task automatic query(input logic [11:0] client, output logic [15:0] data);
    expect_command(OP_QUERY, client, 16'h0, ST_OK, data);
  endtask

  task automatic expect_mode(input logic [11:0] client, input mode_e expected);
    logic [15:0] data;
    mode_e seen;
    query(client, data);
    seen = mode_e'(data[1:0]);
    if (seen !== expected)
      bench_fail($sformatf("client %03h is in %s, expected %s", client, seen.name(), expected.name()));
  endtask

  // A flush has no stated rate, so poll until the client is back in PASS.
  task automatic wait_pass(input logic [11:0] client);
    logic [15:0] data;
    for (int i = 0; i < 40; i++) begin
      query(client, data);
      if (data[1:0] == PASS)
        return;
      wait_cycles(100);
    end
    bench_fail($sformatf("client %03h did not return to PASS", client));
  endtask

  task automatic read_counter(input int slice, input int k, output logic [15:0] value);
    expect_command(OP_COUNTER, {3'(slice), 9'h0}, 16'(k), ST_OK, value);
  endtask

  task automatic expect_counter(input int slice, input int k, input int expected);
    logic [15:0] value;
    read_counter(slice, k, value);
    if (value !== 16'(expected))
      bench_fail($sformatf("counter %0d of slice %0d reads %0d, expected %0d", k, slice, value, expected));
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] data);
    bit acked;
    cfg_transfer(1'b0, addr, 32'h0, 1'b0, -1, data, acked);
  endtask

  task automatic cfg_write_reg(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    bit acked;
    cfg_transfer(1'b1, addr, value, 1'b0, -1, data, acked);
  endtask

  // TRAFFIC
  function automatic logic [11:0] client_id(int slice, int index);
    return {3'(slice), 9'(index)};
  endfunction

  function automatic void add_cell(input logic [11:0] client, input bit sof, input bit eof, input bit mcast, input int bytes);
    slot_t s;
    s.valid = 1;
    s.client = client;
    s.sof = sof;
    s.eof = eof;
    s.mcast = mcast;
    s.bytes = 6'(bytes);
    plan.push_back(s);
  endfunction

  function automatic void frame(input logic [11:0] client, input int length, input bit mcast = 0,
                                input bit sof = 1, input bit eof = 1);
    for (int i = 0; i < length; i++)
      add_cell(client, sof && i == 0, eof && i == length - 1, mcast, i == length - 1 ? 1 + below(32) : 32);
  endfunction

  function automatic void idle(input int cycles);
    slot_t s;
    s.valid = 0;
    s.client = 0;
    s.sof = 0;
    s.eof = 0;
    s.mcast = 0;
    s.bytes = 0;
    repeat (cycles) plan.push_back(s);
  endfunction

  // a frame with idle cycles between its cells
  function automatic void sparse_frame(input logic [11:0] client, input int length, input int gap, input bit eof);
    for (int i = 0; i < length; i++) begin
      add_cell(client, i == 0, eof && i == length - 1, 0, i == length - 1 ? 1 + below(32) : 32);
      idle(gap);
    end
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_plan();
    while (plan.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_quiet(input int quiet_cycles = 64);
    int quiet = 0;
    wait_plan();
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      quiet = (rel_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  task automatic set_ready(input int mode, input int percent = 50);
    @(posedge clk);
    ready_mode = mode;
    ready_percent = percent;
  endtask

  // release rate from record first on, for one client or all (-1)
  function automatic int release_rate(input int first, input int client);
    longint from = -1;
    longint to = -1;
    int count = 0;
    for (int i = first; i < rels.size(); i++) begin
      if (client >= 0 && rels[i].client != 12'(client))
        continue;
      if (from < 0)
        from = rels[i].cycle;
      to = rels[i].cycle;
      count++;
    end
    if (count < 2)
      return 0;
    return int'(count * 1000 / (to - from + 1));
  endfunction

  // cells of one client on rel_ from record first on, and those from edge from on
  function automatic void client_releases(input int first, input logic [11:0] client, input longint from,
                                          output int total, output int late);
    total = 0;
    late = 0;
    for (int i = first; i < rels.size(); i++) begin
      if (rels[i].client == client) begin
        total++;
        if (rels[i].cycle >= from)
          late++;
      end
    end
  endfunction

  // RETURN AGAINST A STREAM OF FIRST CELLS
  // One-cell frames of the client keep arriving every few cycles while a
  // RELEASE or DROP empties its context, so the return meets a first cell at
  // each stage of the lookup pipeline in turn.
  task automatic stream_case(input logic [11:0] client, input logic [3:0] op, input int quota, input int period);
    set_ready(READY_HIGH);
    issue(OP_HOLD, client, 16'(quota), ST_OK);
    for (int i = 0; i < 200 / period; i++) begin
      frame(client, 1);
      idle(period - 1);
    end
    wait_cycles(30);
    issue(op, client, 16'(16'h5e00 + period), ST_OK);
    wait_plan();
    wait_cycles(30);
    wait_pass(client);
  endtask

  // START AND END OF A RUN
  task automatic startup();
    logic [1:0] status;
    logic [15:0] data;
    wait_core_ready();
    do begin
      command(OP_COUNTER, 12'h000, 16'd6, status, data);
    end while (status == ST_BUSY);
    if (status != ST_OK)
      bench_fail($sformatf("COUNTER 6 after the sweep answered status %0d", status));
    contexts = data;
  endtask

  task automatic finish_run(input int slices_mask);
    logic [15:0] data;
    set_ready(READY_HIGH);
    wait_quiet(96);
    wait_cycles(MODEL_LAG + 4);
    for (int client = 0; client < CLIENTS; client++) begin
      if (model.needs_query(client))
        query(12'(client), data);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (slices_mask[s]) begin
        for (int k = 0; k < 8; k++)
          read_counter(s, k, data);
      end
    end
    wait_cycles(MODEL_LAG + 4);
    feed_all();
    model.final_check(cycle);
  endtask

  task automatic feed_all();
    while (events.size() > 0) begin
      @(posedge clk);
      if (events.size() > 0 && events[0].kind == EV_CMD_START && !cmds[events[0].index].complete)
        break;
    end
  endtask

  function automatic void summary();
    if (events.size() > 0)
      bench_fail($sformatf("%0d events left unjudged at the end of test %s", events.size(), test_name));
    $display("RUN test=%s seed=%0d cycles=%0d cells=%0d passed=%0d stored=%0d released=%0d commands=%0d",
             test_name, seed, cycle - cycle_base, cells.size() - 1 - cell_base, passed_cells - passed_base,
             model.cells_stored, transfers - transfer_base, cmds.size() - command_base);
  endfunction

  function automatic void report();
    summary();
    model_errors += model.errors;
    if (errors + model_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: bench %0d, model %0d", errors, model_errors);
      $display("BENCH FAIL");
    end
  endfunction

  // WORKLOAD
  logic [11:0] held [SLICES][2];
  int traffic_phase;
  bit traffic_on;

  task automatic workload_traffic();
    while (traffic_on) begin
      if (plan.size() < 48) begin
        int pick = below(100);
        int slice = below(SLICES);
        int length = 1 + below(16);
        case (traffic_phase)
          0: frame(client_id(slice, 100 + below(200)), length, chance(10));
          1: begin
            if (pick < 30)
              frame(held[3][below(2)], length, chance(10));
            else if (pick < 60)
              frame(held[slice == 3 ? 4 : slice][below(2)], length, chance(10));
            else
              frame(client_id(slice, 100 + below(200)), length, chance(10));
          end
          2: begin
            if (pick < 25)
              frame(held[3][below(2)], length);
            else if (pick < 65)
              frame(held[slice == 3 ? 5 : slice][below(2)], length, chance(10));
            else
              frame(client_id(slice, 100 + below(200)), length);
          end
          3: frame(held[3][1], 1 + below(24), chance(5));
          default: begin
            if (pick < 50)
              frame(held[slice][below(2)], length);
            else
              frame(client_id(slice, 100 + below(200)), length);
          end
        endcase
      end
      @(posedge clk);
    end
  endtask

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint drain_start;
    longint transfers_start;
    int handled;
    int first_serial;
    int last_serial;
    int release_figure;
    int backlog_start;
    int backlog_end;
    startup();
    for (int s = 0; s < SLICES; s++) begin
      held[s][0] = client_id(s, 7 + 61 * s);
      held[s][1] = client_id(s, 300 + 11 * s);
    end
    traffic_on = 1;
    traffic_phase = 0;
    fork
      workload_traffic();
    join_none
    for (int s = 0; s < SLICES; s++) begin
      issue(OP_HOLD, held[s][0], 16'd2047, ST_OK);
      issue(OP_HOLD, held[s][1], 16'd2047, ST_OK);
    end

    // ingress window
    @(posedge clk);
    traffic_phase = 1;
    wait_cycles(60);
    window_start = cycle + 1;
    first_serial = cells.size();
    wait_cycles(1200);
    window_end = cycle + 1;
    last_serial = cells.size();

    // releases under traffic, slice 3 last
    traffic_phase = 2;
    for (int s = 0; s < SLICES; s++) begin
      if (s != 3) begin
        issue(OP_RELEASE, held[s][0], 16'(16'h1000 + s), ST_OK);
        issue(OP_RELEASE, held[s][1], 16'(16'h2000 + s), ST_OK);
      end
    end
    issue(OP_RELEASE, held[3][0], 16'hc300, ST_OK);
    issue(OP_RELEASE, held[3][1], 16'hc301, ST_OK);

    // stores and drain in slice 3
    traffic_phase = 3;
    wait_cycles(200);
    drain_start = cycle + 1;
    transfers_start = transfers;
    backlog_start = model.pending_cells(3);
    wait_cycles(1000);
    release_figure = int'(transfers - transfers_start);
    backlog_end = model.pending_cells(3);
    $display("NOTE slice 3 backlog %0d cells at the start of the release window, %0d at its end", backlog_start, backlog_end);
    if (backlog_start < 32 || backlog_end < 32)
      bench_fail("the release window ran without a backlog, so its figure means nothing");

    traffic_phase = 4;
    wait_cycles(600);
    traffic_on = 0;
    wait_plan();
    finish_run(8'b0000_1001);

    handled = 0;
    for (int i = first_serial; i < last_serial; i++) begin
      if (cells[i].passed || delivered[i])
        handled++;
    end
    $display("FIGURE ingress_cells_per_kcycle %0d", handled * 1000 / int'(window_end - window_start));
    $display("FIGURE release_cells_per_kcycle %0d", release_figure * 1000 / 1000);
    $display("FIGURE pass_latency_max_cycles %0d", latency_max);
    $display("FIGURE pass_latency_spread_cycles %0d", latency_max - latency_min);
  endtask

  // MODES AND COMMANDS
  task automatic test_modes();
    logic [31:0] value;
    logic [15:0] data;
    logic [1:0] status;
    logic [11:0] probe = client_id(2, 77);
    logic [11:0] cycler = client_id(5, 0);
    logic [11:0] long_client = client_id(5, 511);
    logic [11:0] quota_client = client_id(1, 260);
    logic [7:0] empty_addresses [4] = '{8'h0c, 8'h10, 8'h40, 8'hfc};
    logic [3:0] odd_ops [5] = '{4'd0, 4'd4, 4'd9, 4'd7, 4'd13};

    // commands during the sweep
    while (rst_n !== 1'b1)
      @(posedge clk);
    command(OP_HOLD, probe, 16'd100, status, data, 1'b1);
    if (status !== ST_BUSY)
      bench_fail($sformatf("HOLD right after the core reset answered %0d, expected BUSY", status));
    command(4'd4, probe, 16'd0, status, data);
    if (status !== ST_BUSY && status !== ST_UNKNOWN)
      bench_fail($sformatf("op 4 during the sweep answered %0d", status));
    cfg_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      bench_fail($sformatf("ID reads %08h", value));
    startup();
    for (int s = 1; s < SLICES; s++)
      expect_counter(s, 6, contexts);

    // registers
    cfg_read(ADDR_RESULT, value);
    if (result_known && value !== last_result)
      bench_fail($sformatf("RESULT reads %08h, last command gave %08h", value, last_result));
    foreach (empty_addresses[i]) begin
      cfg_read(empty_addresses[i], value);
      if (value !== 32'h0)
        bench_fail($sformatf("address %02h reads %08h", empty_addresses[i], value));
    end
    cfg_write_reg(ADDR_ID, 32'hffff_ffff);
    cfg_write_reg(ADDR_RESULT, 32'hffff_ffff);
    cfg_write_reg(8'h0c, {OP_HOLD, probe, 16'd5});
    cfg_write_reg(8'h80, {OP_HOLD, probe, 16'd5});
    cfg_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      bench_fail($sformatf("ID reads %08h after a write", value));
    cfg_read(ADDR_RESULT, value);
    if (result_known && value !== last_result)
      bench_fail($sformatf("RESULT reads %08h after writes elsewhere", value));

    // every command in PASS
    for (int op = 0; op < 16; op++) begin
      if (op != OP_HOLD && op != OP_RELEASE && op != OP_DROP && op != OP_QUERY && op != OP_COUNTER)
        issue(4'(op), probe, 16'h07ff, ST_UNKNOWN);
    end
    expect_mode(probe, PASS);
    issue(OP_COUNTER, probe, 16'hfff8 | 16'd6, ST_OK);
    issue(OP_RELEASE, probe, 16'h1234, ST_REFUSED);
    issue(OP_DROP, probe, 16'h0, ST_REFUSED);
    issue(OP_HOLD, probe, 16'hf800 | 16'd2047, ST_OK);

    // every command in HOLD
    foreach (odd_ops[i])
      issue(odd_ops[i], probe, 16'h0, ST_UNKNOWN);
    expect_mode(probe, HOLD);
    issue(OP_HOLD, probe, 16'd10, ST_REFUSED);
    frame(probe, 2);
    frame(probe, 3, 0, 1, 0);
    wait_plan();
    wait_cycles(20);

    // DRAIN kept by an open frame
    issue(OP_RELEASE, probe, 16'ha0a0, ST_OK);
    for (int i = 0; i < 3; i++)
      issue(odd_ops[i], probe, 16'h0, ST_UNKNOWN);
    expect_mode(probe, DRAIN);
    issue(OP_HOLD, probe, 16'd10, ST_REFUSED);
    issue(OP_RELEASE, probe, 16'h0b0b, ST_REFUSED);
    issue(OP_COUNTER, probe, 16'd4, ST_OK);
    add_cell(probe, 0, 0, 0, 32);
    wait_plan();
    issue(OP_DROP, probe, 16'h0, ST_OK);

    // FLUSH kept by the same frame
    for (int i = 0; i < 2; i++)
      issue(odd_ops[i], probe, 16'h0, ST_UNKNOWN);
    expect_mode(probe, FLUSH);
    issue(OP_HOLD, probe, 16'd10, ST_REFUSED);
    issue(OP_RELEASE, probe, 16'h0c0c, ST_REFUSED);
    issue(OP_DROP, probe, 16'h0, ST_REFUSED);
    issue(OP_COUNTER, probe, 16'd7, ST_OK);
    add_cell(probe, 0, 1, 0, 9);
    wait_plan();
    wait_cycles(40);
    expect_mode(probe, PASS);

    // HOLD straight to DROP
    issue(OP_HOLD, probe, 16'd2047, ST_OK);
    frame(probe, 4);
    frame(probe, 1, 1);
    wait_plan();
    wait_cycles(10);
    issue(OP_DROP, probe, 16'h0, ST_OK);
    wait_cycles(40);
    expect_mode(probe, PASS);

    // mode change on probe first cell
    for (int i = 0; i < 400; i++)
      frame(cycler, 1, i % 7 == 0);
    wait_cycles(30);
    issue(OP_HOLD, cycler, 16'd2047, ST_OK);
    wait_plan();
    for (int i = 0; i < 300; i++)
      frame(cycler, 1 + (i % 3));
    wait_cycles(20);
    issue(OP_RELEASE, cycler, 16'hbeef, ST_OK);
    wait_quiet();
    wait_cycles(40);
    issue(OP_HOLD, cycler, 16'd2047, ST_OK);
    for (int i = 0; i < 300; i++)
      frame(cycler, 1 + (i % 2));
    wait_cycles(20);
    issue(OP_DROP, cycler, 16'h0, ST_OK);
    wait_plan();
    wait_cycles(40);
    expect_mode(cycler, PASS);

    // mode changes mid-frame
    frame(long_client, 160);
    wait_cycles(20);
    issue(OP_HOLD, long_client, 16'd2047, ST_OK);
    frame(long_client, 3);
    frame(long_client, 70);
    wait_cycles(30);
    issue(OP_RELEASE, long_client, 16'hc0de, ST_OK);
    wait_plan();
    wait_cycles(150);
    expect_mode(long_client, PASS);
    issue(OP_HOLD, long_client, 16'd2047, ST_OK);
    frame(long_client, 75);
    wait_cycles(10);
    issue(OP_DROP, long_client, 16'h0, ST_OK);
    wait_plan();
    wait_cycles(40);

    // quota field with high bits
    issue(OP_HOLD, quota_client, 16'hf803, ST_OK);
    frame(quota_client, 2);
    frame(quota_client, 2);
    frame(quota_client, 1);
    wait_plan();
    wait_cycles(20);
    issue(OP_RELEASE, quota_client, 16'h0d0d, ST_OK);

    finish_run(8'b0010_0110);
  endtask

  // QUOTA, POOL AND MALFORMED FRAMES
  task automatic test_limits();
    logic [15:0] data;
    logic [11:0] quota_client = client_id(1, 3);
    logic [11:0] zero_client = client_id(1, 400);
    logic [11:0] pool_client = client_id(4, 129);
    logic [11:0] long_client = client_id(5, 45);
    logic [11:0] draining = client_id(5, 46);
    logic [11:0] malformed = client_id(6, 8);
    logic [11:0] neighbour = client_id(6, 9);
    logic [11:0] malformed_draining = client_id(6, 10);
    logic [11:0] tail_client = client_id(7, 200);
    logic [11:0] open_client = client_id(2, 333);
    logic [11:0] far_client = client_id(0, 55);
    startup();

    // quota, including zero
    issue(OP_HOLD, quota_client, 16'd3, ST_OK);
    issue(OP_HOLD, zero_client, 16'd0, ST_OK);
    frame(quota_client, 2);
    frame(quota_client, 2, 1);
    frame(quota_client, 1);
    frame(quota_client, 2, 1);
    frame(zero_client, 3);
    frame(zero_client, 1, 1);
    wait_plan();
    wait_cycles(20);
    expect_counter(1, 0, 4);
    expect_counter(1, 3, 1);
    expect_counter(1, 5, SLICE_CELLS - 4);
    issue(OP_RELEASE, quota_client, 16'h0001, ST_OK);
    issue(OP_RELEASE, zero_client, 16'h0002, ST_OK);

    // pool exhaustion
    issue(OP_HOLD, pool_client, 16'd2047, ST_OK);
    for (int i = 0; i < 11; i++)
      frame(pool_client, 80, i == 3);
    for (int i = 0; i < 70; i++)
      frame(pool_client, 1);
    wait_plan();
    wait_cycles(20);
    expect_counter(4, 1, 5);
    expect_counter(4, 5, 79);
    expect_counter(4, 3, 1);
    expect_counter(4, 6, contexts - 1);
    pool_dropped_release(4, far_client);
    issue(OP_DROP, pool_client, 16'h0, ST_OK);
    wait_pass(pool_client);
    expect_counter(4, 5, SLICE_CELLS);
    expect_counter(4, 7, SLICE_CELLS - 79);

    // frames past 80 cells, held and draining
    issue(OP_HOLD, long_client, 16'd2047, ST_OK);
    frame(long_client, 85);
    frame(long_client, 3);
    frame(long_client, 200);
    frame(long_client, 80);
    issue(OP_HOLD, draining, 16'd2047, ST_OK);
    frame(draining, 5, 0, 1, 0);
    wait_plan();
    wait_cycles(20);
    expect_counter(5, 2, 125);
    issue(OP_RELEASE, draining, 16'hd5d5, ST_OK);
    for (int i = 0; i < 90; i++)
      add_cell(draining, 0, i == 89, 0, 32);
    frame(client_id(3, 1), 90);
    wait_plan();
    wait_cycles(20);
    issue(OP_RELEASE, long_client, 16'h0505, ST_OK);
    wait_cycles(100);
    expect_counter(5, 2, 140);

    // frames missing eof or sof
    issue(OP_HOLD, malformed, 16'd2047, ST_OK);
    frame(malformed, 5, 0, 1, 0);
    frame(neighbour, 2);
    frame(malformed, 4, 0, 1, 0);
    frame(far_client, 1);
    frame(malformed, 3, 0, 0, 1);
    frame(malformed, 3, 0, 0, 0);
    add_cell(malformed, 1, 0, 0, 32);
    add_cell(malformed, 0, 1, 0, 12);
    frame(malformed, 2, 0, 1, 0);
    frame(neighbour, 1, 0, 0, 0);
    wait_plan();
    wait_cycles(20);
    issue(OP_HOLD, malformed_draining, 16'd2047, ST_OK);
    frame(malformed_draining, 2);
    frame(malformed_draining, 3, 0, 1, 0);
    wait_plan();
    issue(OP_RELEASE, malformed_draining, 16'h6363, ST_OK);
    wait_cycles(100);
    frame(far_client, 1);
    wait_plan();
    wait_cycles(50);
    issue(OP_RELEASE, malformed, 16'h6161, ST_OK);

    // dropped frame outlasting the queue
    issue(OP_HOLD, tail_client, 16'd2, ST_OK);
    frame(tail_client, 60);
    frame(tail_client, 400);
    wait_cycles(100);
    issue(OP_RELEASE, tail_client, 16'h7777, ST_OK);
    wait_plan();
    idle(30);
    frame(tail_client, 4);
    wait_plan();
    wait_cycles(20);
    expect_mode(tail_client, PASS);
    expect_counter(7, 0, 1);

    // open frame closed from elsewhere
    issue(OP_HOLD, open_client, 16'd2047, ST_OK);
    frame(open_client, 3, 0, 1, 0);
    wait_plan();
    issue(OP_RELEASE, open_client, 16'h2222, ST_OK);
    wait_cycles(150);
    expect_mode(open_client, DRAIN);
    frame(far_client, 2);
    wait_plan();
    wait_cycles(60);
    expect_mode(open_client, PASS);
    issue(OP_HOLD, open_client, 16'd2047, ST_OK);
    frame(open_client, 2, 0, 1, 0);
    wait_plan();
    issue(OP_RELEASE, open_client, 16'h2323, ST_OK);
    wait_cycles(150);
    frame(client_id(2, 334), 1);
    wait_plan();
    wait_cycles(60);
    expect_mode(open_client, PASS);
    issue(OP_HOLD, open_client, 16'd2047, ST_OK);
    frame(open_client, 2, 0, 1, 0);
    wait_plan();
    issue(OP_RELEASE, open_client, 16'h2424, ST_OK);
    wait_cycles(150);
    frame(open_client, 2);
    wait_plan();
    wait_cycles(60);
    expect_mode(open_client, PASS);

    finish_run(8'b1111_0110);
  endtask

  // POOL-DROPPED FRAMES OF RELEASED CLIENTS
  // The slice has under 80 free cells, so every frame of these clients is
  // dropped. A RELEASE that finds the queue empty must wait for the open
  // frame and return the client when that frame closes, by its own last
  // cell or by a first cell of another slice. Every free context of the
  // slice takes a turn. The frames have idle cycles between their cells, so
  // that the open frame alone holds the return.
  task automatic pool_dropped_release(input int slice, input logic [11:0] elsewhere);
    logic [11:0] member [32];
    logic [15:0] free;
    read_counter(slice, 6, free);
    for (int i = 0; i < int'(free); i++) begin
      member[i] = client_id(slice, 300 + i);
      issue(OP_HOLD, member[i], 16'd2047, ST_OK);
    end
    for (int i = 0; i < int'(free); i++) begin
      sparse_frame(member[i], 60, 3, i % 2 == 0);
      wait_cycles(40);
      issue(OP_RELEASE, member[i], 16'(16'h4d00 + i), ST_OK);
      expect_mode(member[i], DRAIN);
      wait_plan();
      wait_cycles(20);
      if (i % 2 == 1) begin
        expect_mode(member[i], DRAIN);
        frame(elsewhere, 1);
        wait_plan();
        wait_cycles(20);
      end
      expect_mode(member[i], PASS);
    end

    // released around a dropped first cell
    for (int period = 3; period <= 6; period++)
      stream_case(member[0], OP_RELEASE, 2047, period);
  endtask

  // RELEASE BACKPRESSURE
  task automatic probe_traffic(input int cycles, input int period);
    for (int i = 0; i < cycles; i++) begin
      if (i % period == 0)
        frame(client_id(i / period % SLICES, 41 + i / period % SLICES), 1);
      else
        idle(1);
    end
  endtask

  task automatic test_ready();
    logic [15:0] data;
    logic [15:0] first_context;
    logic [11:0] parked = client_id(1, 150);
    logic [11:0] reheld = client_id(3, 151);
    logic [11:0] draining [4];
    startup();

    // overtaking window
    for (int s = 0; s < SLICES; s++) begin
      issue(OP_HOLD, client_id(s, 40 + s), 16'd2047, ST_OK);
      issue(OP_HOLD, client_id(s, 41 + s), 16'd2047, ST_OK);
    end
    for (int i = 0; i < 9; i++) begin
      for (int s = 0; s < SLICES; s++)
        frame(client_id(s, 40 + s), 10);
    end
    for (int s = 0; s < SLICES; s++)
      frame(client_id(s, 41 + s), 1);
    wait_plan();
    set_ready(READY_LOW);
    for (int s = 0; s < SLICES; s++)
      issue(OP_RELEASE, client_id(s, 40 + s), 16'(16'h4000 + s), ST_OK);
    for (int s = 0; s < SLICES; s++)
      issue(OP_RELEASE, client_id(s, 41 + s), 16'(16'h4100 + s), ST_OK);
    set_ready(READY_HIGH);
    probe_traffic(1600, 2);
    wait_plan();
    wait_quiet();

    // random and long-low rel_ready
    for (int i = 0; i < 4; i++) begin
      draining[i] = client_id(2 * i, 222);
      issue(OP_HOLD, draining[i], 16'd2047, ST_OK);
      for (int j = 0; j < 4; j++)
        frame(draining[i], 10);
    end
    wait_plan();
    for (int i = 0; i < 4; i++)
      issue(OP_RELEASE, draining[i], 16'(16'h5000 + i), ST_OK);
    set_ready(READY_RANDOM, 50);
    for (int i = 0; i < 60; i++)
      frame(draining[i % 4], 1 + below(12));
    wait_plan();
    set_ready(READY_LOW);
    for (int i = 0; i < 30; i++)
      frame(draining[i % 4], 1 + below(12));
    wait_plan();
    wait_cycles(300);
    set_ready(READY_FOLLOW, 40);
    for (int i = 0; i < 60; i++)
      frame(draining[i % 4], 1 + below(12));
    wait_plan();
    wait_cycles(200);
    set_ready(READY_RANDOM, 10);
    wait_cycles(400);
    set_ready(READY_HIGH);
    wait_quiet();

    // last cell parked in the release FIFO
    issue(OP_HOLD, parked, 16'd2047, ST_OK);
    frame(parked, 1);
    frame(parked, 1);
    frame(parked, 1);
    wait_plan();
    set_ready(READY_LOW);
    issue(OP_RELEASE, parked, 16'h0c0c, ST_OK);
    wait_cycles(60);
    frame(parked, 1);
    wait_plan();
    wait_cycles(20);
    set_ready(READY_HIGH);
    frame(parked, 2);
    wait_plan();
    wait_quiet();

    // late accept after a new hold
    issue(OP_HOLD, reheld, 16'd2047, ST_OK);
    frame(reheld, 1);
    frame(reheld, 1);
    wait_plan();
    set_ready(READY_LOW);
    issue(OP_RELEASE, reheld, 16'h0a0a, ST_OK);
    wait_cycles(60);
    query(reheld, data);
    if (data[1:0] == PASS) begin
      issue(OP_HOLD, reheld, 16'd2047, ST_OK);
      query(reheld, data);
      first_context = data;
      frame(reheld, 2);
      frame(reheld, 1);
      wait_plan();
      wait_cycles(20);
      expect_counter(3, 6, contexts - 2);
      set_ready(READY_HIGH);
      wait_quiet();
      expect_counter(3, 6, contexts - 1);
      query(reheld, data);
      if (data !== first_context)
        bench_fail($sformatf("client %03h reads %04h after the late accept, %04h before", reheld, data, first_context));
      issue(OP_RELEASE, reheld, 16'h0b0b, ST_OK);
    end else begin
      $display("NOTE client %03h still in mode %0d after its cells were read; late-accept case not reached", reheld, data[1:0]);
      set_ready(READY_HIGH);
    end

    // drop during a drain
    drop_in_drain(client_id(5, 60), 40, 1);
    drop_in_drain(client_id(5, 61), 80, 0);
    for (int delay = 0; delay <= 40; delay += 20)
      drop_after_read(client_id(5, 62), delay);

    finish_run(8'b0010_1010);
    $display("FIGURE a0_overtake_window_cycles %0d", model.overtake_max);
    $display("NOTE a0 overtakes seen %0d, judged with rel_ready high %0d", model.overtake_seen, model.overtake_checked);
  endtask

  // DROP DURING A DRAIN
  // Only the cells that the drain has read before a DROP still leave rel_,
  // and the slice output FIFO and the release FIFO hold at most PATH_CELLS of
  // them, so a release can end inside a frame. The rest of the queue is
  // freed and counted, and the client's next release starts a new frame.
  task automatic drop_in_drain(input logic [11:0] client, input int length, input bit ready_low);
    int slice = client[11:9];
    int first;
    int total;
    int late;
    longint ack;
    logic [1:0] status;
    logic [15:0] data;
    logic [15:0] flushed_before;
    logic [15:0] flushed_after;
    logic [15:0] done_before;
    logic [15:0] done_after;
    read_counter(slice, 7, flushed_before);
    read_counter(slice, 4, done_before);
    issue(OP_HOLD, client, 16'd2047, ST_OK);
    frame(client, length);
    frame(client, 3);
    wait_plan();
    wait_cycles(20);
    first = rels.size();
    set_ready(ready_low ? READY_LOW : READY_HIGH);
    issue(OP_RELEASE, client, 16'h6d6d, ST_OK);
    if (ready_low)
      wait_cycles(60);
    command(OP_DROP, client, 16'h0, status, data);
    ack = cmds[cmds.size() - 1].ack_cycle;
    if (status !== ST_OK && (ready_low || status !== ST_REFUSED))
      bench_fail($sformatf("DROP of draining client %03h answered %0d", client, status));
    set_ready(READY_HIGH);
    wait_quiet(32);
    client_releases(first, client, ack, total, late);
    $display("NOTE DROP of client %03h status %0d: %0d of %0d cells sent, %0d after the acknowledge",
             client, status, total, length + 3, late);
    if (late > PATH_CELLS)
      bench_fail($sformatf("%0d cells of client %03h left rel_ after its DROP was acknowledged, at most %0d can have been read",
                           late, client, PATH_CELLS));
    if (ready_low && late == 0)
      bench_fail($sformatf("no cell of client %03h read before its DROP left rel_", client));
    wait_pass(client);
    read_counter(slice, 7, flushed_after);
    read_counter(slice, 4, done_after);
    if (16'(flushed_after - flushed_before) !== 16'(length + 3 - total))
      bench_fail($sformatf("counter 7 of slice %0d grew by %0d for client %03h, which stored %0d cells and sent %0d",
                           slice, 16'(flushed_after - flushed_before), client, length + 3, total));
    if (16'(done_after - done_before) !== 16'(status === ST_OK ? 0 : 1))
      bench_fail($sformatf("counter 4 of slice %0d grew by %0d over a release ended by DROP status %0d",
                           slice, 16'(done_after - done_before), status));

    // next release from a new frame
    issue(OP_HOLD, client, 16'd2047, ST_OK);
    frame(client, 2);
    frame(client, 1);
    wait_plan();
    issue(OP_RELEASE, client, 16'h6e6e, ST_OK);
    wait_quiet(32);
  endtask

  // DROP BETWEEN THE LAST READ AND ITS ACCEPT
  task automatic drop_after_read(input logic [11:0] client, input int delay);
    logic [1:0] status;
    logic [15:0] data;
    issue(OP_HOLD, client, 16'd2047, ST_OK);
    frame(client, 1);
    wait_plan();
    wait_cycles(10);
    set_ready(READY_LOW);
    issue(OP_RELEASE, client, 16'(16'h6f00 + delay), ST_OK);
    wait_cycles(delay);
    command(OP_DROP, client, 16'h0, status, data);
    if (status !== ST_OK && status !== ST_REFUSED)
      bench_fail($sformatf("DROP of client %03h after its last read answered %0d", client, status));
    frame(client, 2);
    wait_plan();
    wait_cycles(20);
    set_ready(READY_HIGH);
    wait_quiet(32);
    wait_pass(client);
  endtask

  // ONE-CELL CHAINS BEHIND A STREAMING DRAIN
  // A chain that keeps growing at the ingress rate holds the drain while the
  // one-cell chains are released with rel_ready high. They wait in the drain
  // order and then leave back to back, with no output backlog to cover the
  // switch from one context to the next.
  task automatic ready_high_chains(input int slice, input int lead_frames);
    logic [11:0] lead = client_id(slice, 250);
    logic [11:0] chain [8];
    logic [15:0] done_before;
    longint from = -1;
    longint to = -1;
    int count = 0;
    int first;
    read_counter(slice, 4, done_before);
    set_ready(READY_HIGH);
    issue(OP_HOLD, lead, 16'd2047, ST_OK);
    for (int i = 0; i < 8; i++) begin
      chain[i] = client_id(slice, 16 * i + 5);
      issue(OP_HOLD, chain[i], 16'd2047, ST_OK);
      frame(chain[i], 1);
    end
    for (int i = 0; i < 4; i++)
      frame(lead, 16);
    wait_plan();
    first = rels.size();
    issue(OP_RELEASE, lead, 16'h5700, ST_OK);
    for (int i = 0; i < lead_frames; i++)
      frame(lead, 16);
    for (int i = 0; i < 8; i++)
      issue(OP_RELEASE, chain[i], 16'(16'h5800 + i), ST_OK);
    if (plan.size() == 0)
      bench_fail("the streaming chain ended before the last one-cell chain was released, so the chains did not wait for the drain");
    wait_plan();
    wait_quiet();
    for (int i = first; i < rels.size(); i++) begin
      for (int j = 0; j < 8; j++) begin
        if (rels[i].client == chain[j]) begin
          if (from < 0)
            from = rels[i].cycle;
          to = rels[i].cycle;
          count++;
        end
      end
    end
    $display("FIGURE dr2_ready_high_release_cells_per_kcycle %0d", count < 2 ? 0 : int'(count * 1000 / (to - from + 1)));
    expect_counter(slice, 4, int'(done_before) + 9);
    expect_counter(slice, 6, contexts);
  endtask

  // DRAIN HEAD STORED AGAIN BY ITS OWN CLIENT
  // The slice is filled close to the admission limit, so the cells that the
  // drain frees are soon stored again. A cell of the drained client's next
  // frame can then land in the first cell of the walk, and the queue's head
  // and tail are one cell while the drain still reads the chain ahead of it.
  // The chain is made of two-cell frames, so every cell read changes the start
  // flag of the next. Seven fillers hold the lower contexts, and the drained
  // client owns context 7.
  task automatic head_reuse_case(input int slice, input int chain_cells, input int spare, input int gap,
                                 input int late_cells, input int percent);
    logic [11:0] filler [7];
    logic [11:0] owner = client_id(slice, 270);
    logic [15:0] data;
    logic [15:0] free;
    int fill;
    set_ready(READY_HIGH);
    for (int i = 0; i < 7; i++) begin
      filler[i] = client_id(slice, 271 + i);
      issue(OP_HOLD, filler[i], 16'd2047, ST_OK);
    end
    issue(OP_HOLD, owner, 16'd2047, ST_OK);
    query(owner, data);
    if (data[6:2] != 5'd7)
      $display("NOTE client %03h holds context %0d, not 7", owner, data[6:2]);
    for (int i = 0; i < chain_cells / 2; i++)
      frame(owner, 2);
    wait_plan();
    wait_cycles(20);

    // fill to the spare count
    read_counter(slice, 5, free);
    fill = int'(free) - spare;
    for (int i = 0; fill > 0; i++) begin
      frame(filler[i % 7], fill < FRAME_LIMIT ? fill : FRAME_LIMIT);
      fill -= FRAME_LIMIT;
    end
    wait_plan();
    wait_cycles(20);

    // drain under a sparse frame of the same client
    set_ready(READY_RANDOM, percent);
    issue(OP_RELEASE, owner, 16'h4e00, ST_OK);
    sparse_frame(owner, late_cells, gap, 1);
    wait_plan();
    set_ready(READY_HIGH);
    wait_quiet(32);

    // flush the fillers
    for (int i = 0; i < 7; i++)
      issue(OP_DROP, filler[i], 16'h0, ST_OK);
    for (int i = 0; i < 7; i++)
      wait_pass(filler[i]);
    wait_cycles(MODEL_LAG + 4);
    expect_counter(slice, 6, contexts);
  endtask

  // CHAINS, TAILS AND CONTEXT REUSE
  task automatic test_chains();
    logic [15:0] data;
    int first;
    logic [11:0] tail_client = client_id(0, 9);
    logic [11:0] rotation [8];
    int backlog;
    startup();

    // back-to-back one-cell chains
    for (int i = 0; i < 8; i++) begin
      issue(OP_HOLD, client_id(5, 16 * i + 3), 16'd2047, ST_OK);
      frame(client_id(5, 16 * i + 3), 1);
    end
    wait_plan();
    set_ready(READY_LOW);
    for (int i = 0; i < 8; i++)
      issue(OP_RELEASE, client_id(5, 16 * i + 3), 16'(16'h5500 + i), ST_OK);
    wait_cycles(40);
    first = rels.size();
    set_ready(READY_HIGH);
    wait_quiet();
    $display("FIGURE dr2_release_cells_per_kcycle %0d", release_rate(first, -1));
    expect_counter(5, 4, 8);
    expect_counter(5, 6, contexts);
    for (int i = 0; i < 8; i++) begin
      issue(OP_HOLD, client_id(5, 16 * i + 3), 16'd2047, ST_OK);
      frame(client_id(5, 16 * i + 3), 1);
    end
    wait_plan();
    for (int i = 0; i < 8; i++)
      issue(OP_RELEASE, client_id(5, 16 * i + 3), 16'(16'h5600 + i), ST_OK);
    wait_quiet();
    expect_counter(5, 4, 16);
    ready_high_chains(5, 150);

    // drain head stored again
    head_reuse_case(4, 300, 90, 8, 40, 50);

    // lone drain
    issue(OP_HOLD, client_id(7, 70), 16'd2047, ST_OK);
    for (int i = 0; i < 10; i++)
      frame(client_id(7, 70), 40);
    wait_plan();
    first = rels.size();
    issue(OP_RELEASE, client_id(7, 70), 16'h7070, ST_OK);
    wait_quiet();
    $display("FIGURE lone_drain_release_cells_per_kcycle %0d", release_rate(first, -1));

    // tail read at every offset
    for (int round = 0; round < 2; round++) begin
      issue(OP_HOLD, tail_client, 16'd2047, ST_OK);
      add_cell(tail_client, 1, 0, 0, 32);
      wait_plan();
      issue(OP_RELEASE, tail_client, 16'(16'hd700 + round), ST_OK);
      for (int gap = 0; gap < 16; gap++) begin
        add_cell(tail_client, 0, 0, 0, 32);
        if (round == 1)
          add_cell(tail_client, 0, 0, 0, 32);
        idle(gap);
      end
      add_cell(tail_client, 0, 1, 0, 7);
      for (int gap = 0; gap < 12; gap++) begin
        frame(tail_client, 1);
        idle(gap);
      end
      wait_plan();
      wait_quiet();
    end

    // empty contexts until all reused
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < contexts; i++)
        issue(OP_HOLD, client_id(6, 20 + i), 16'd2047, ST_OK);
      issue(OP_HOLD, client_id(6, 99), 16'd2047, ST_REFUSED);
      expect_counter(6, 6, 0);
      query(client_id(6, 20 + round), data);
      for (int i = 0; i < contexts; i++)
        issue(i % 2 == round ? OP_RELEASE : OP_DROP, client_id(6, 20 + i), 16'(i), ST_OK);
      expect_counter(6, 6, contexts);
    end
    expect_counter(6, 4, contexts);

    // nearly full slice
    for (int i = 0; i < 8; i++) begin
      rotation[i] = client_id(2, 50 + i);
      issue(OP_HOLD, rotation[i], 16'd2047, ST_OK);
    end
    backlog = SLICE_CELLS - ADMIT_FREE - 24;
    for (int i = 0; i < backlog; i++)
      frame(rotation[i % 8], 1);
    wait_plan();
    wait_cycles(20);
    expect_counter(2, 5, SLICE_CELLS - backlog);
    first = rels.size();
    issue(OP_RELEASE, rotation[0], 16'h2200, ST_OK);
    for (int i = 0; i < 300; i++)
      frame(rotation[1], 1);
    wait_plan();
    wait_quiet();
    $display("FIGURE case5_release_cells_per_kcycle %0d", release_rate(first, rotation[0]));
    read_counter(2, 1, data);
    $display("FIGURE case5_pool_drops %0d", data);
    for (int i = 1; i < 8; i++)
      issue(OP_RELEASE, rotation[i], 16'(16'h2200 + i), ST_OK);
    wait_quiet();

    // stalled drain at a tail
    for (int ahead = 12; ahead <= 19; ahead++)
      stalled_tail_case(ahead, ahead % 4);

    // return against first cells
    for (int period = 2; period <= 5; period++)
      stream_case(client_id(3, 90), OP_RELEASE, 0, period);
    for (int period = 3; period <= 5; period++)
      stream_case(client_id(3, 91), OP_RELEASE, 2047, period);
    for (int period = 3; period <= 4; period++) begin
      stream_case(client_id(3, 92), OP_DROP, 0, period);
      stream_case(client_id(3, 93), OP_DROP, 2047, period);
    end

    // contexts reused after their cells moved on
    reuse_case(3);

    // drain order behind slow chains
    order_case();

    // store into the bank the drain reads
    bank_yield_case(0, 20);
    if ($test$plusargs("pool_starve"))
      bank_yield_case(6, 60);

    finish_run(8'b0111_1111);
  endtask

  // STORE INTO THE BANK THE DRAIN READS
  // The stimulus aims at the case where only the bank that the drain reads
  // has a free cell, so the store must take it. Bank ties are free in the
  // specification, and the sequence is shaped for the present tie rule
  // (lower bank first). A fill of one-cell frames in the pattern a, a, b, a
  // then leaves the cells of b in banks 0 and 1, so dropping b after a final
  // full frame leaves banks 2 and 3 full. A chain in banks 0 and 1 drains
  // while two clients store in turn, which puts each of them in one bank.
  // The drain of one of those keeps the read port of the first link macro
  // busy, so the other bank of that macro cannot refill and the stores
  // behind it take the drained bank. Whatever the banks, every check is the
  // usual one on order, data and counters.
  task automatic bank_yield_case(input int slice, input int stores);
    logic [11:0] filler = client_id(slice, 400);
    logic [11:0] spread = client_id(slice, 401);
    logic [11:0] pair = client_id(slice, 402);
    logic [11:0] even = client_id(slice, 403);
    logic [11:0] odd = client_id(slice, 404);
    logic [11:0] late = client_id(slice, 405);
    logic [15:0] free;
    set_ready(READY_HIGH);
    read_counter(slice, 5, free);
    issue(OP_HOLD, filler, 16'd2047, ST_OK);
    issue(OP_HOLD, spread, 16'd2047, ST_OK);
    for (int i = 0; i < (int'(free) - ADMIT_FREE) / 4; i++) begin
      frame(filler, 1);
      frame(filler, 1);
      frame(spread, 1);
      frame(filler, 1);
    end
    frame(filler, FRAME_LIMIT);
    wait_plan();
    wait_cycles(30);
    issue(OP_DROP, spread, 16'h0, ST_OK);
    wait_pass(spread);

    // chain in banks 0 and 1
    issue(OP_HOLD, pair, 16'd2047, ST_OK);
    frame(pair, FRAME_LIMIT);
    frame(pair, 70);
    wait_plan();
    wait_cycles(30);

    // two clients in turn behind its drain
    issue(OP_HOLD, even, 16'd2047, ST_OK);
    issue(OP_HOLD, odd, 16'd2047, ST_OK);
    issue(OP_RELEASE, pair, 16'hc0c0, ST_OK);
    for (int i = 0; i < 60; i++) begin
      frame(even, 1);
      frame(odd, 1);
    end
    wait_plan();
    wait_quiet(16);

    // stores behind a one-bank drain
    issue(OP_HOLD, late, 16'd2047, ST_OK);
    issue(OP_RELEASE, even, 16'h5151, ST_OK);
    for (int i = 0; i < stores; i++)
      frame(late, 1);
    wait_plan();
    wait_quiet(16);

    // stores while that drain waits for output room
    set_ready(READY_LOW);
    issue(OP_RELEASE, odd, 16'h5252, ST_OK);
    wait_cycles(40);
    for (int i = 0; i < 40; i++)
      frame(late, 1);
    wait_plan();
    wait_cycles(20);
    set_ready(READY_HIGH);
    issue(OP_RELEASE, late, 16'h5353, ST_OK);
    issue(OP_DROP, filler, 16'h0, ST_OK);
    wait_quiet(16);
    wait_pass(filler);
  endtask

  // STALLED DRAIN AT A TAIL
  // With rel_ready low the drain runs out of output room in or just after
  // the chain ahead, and waits at the one-cell queue behind it while cells
  // are linked behind that queue's tail.
  task automatic stalled_tail_case(input int ahead, input int gap);
    logic [11:0] front = client_id(1, 200);
    logic [11:0] behind = client_id(1, 201);
    issue(OP_HOLD, front, 16'd2047, ST_OK);
    issue(OP_HOLD, behind, 16'd2047, ST_OK);
    frame(front, ahead);
    frame(behind, 1);
    wait_plan();
    wait_cycles(10);
    set_ready(READY_LOW);
    issue(OP_RELEASE, front, 16'(16'h1a00 + ahead), ST_OK);
    issue(OP_RELEASE, behind, 16'(16'h1b00 + ahead), ST_OK);
    idle(gap);
    frame(behind, 1);
    idle(7);
    frame(behind, 2);
    idle(19);
    frame(behind, 1);
    wait_plan();
    wait_cycles(30);
    set_ready(READY_HIGH);
    wait_quiet(32);
  endtask

  // CONTEXTS REUSED AFTER THEIR CELLS MOVED ON
  // The tails of released chains go back to the pool and are taken by a long
  // chain of another client, and then the same contexts are held again and
  // each receives a first cell into its empty queue.
  task automatic reuse_case(input int slice);
    logic [11:0] carrier = client_id(slice, 150);
    logic [11:0] user [8];
    for (int i = 0; i < 8; i++) begin
      user[i] = client_id(slice, 151 + i);
      issue(OP_HOLD, user[i], 16'd2047, ST_OK);
      frame(user[i], 2);
    end
    wait_plan();
    for (int i = 0; i < 8; i++)
      issue(OP_RELEASE, user[i], 16'(16'h3100 + i), ST_OK);
    wait_quiet(32);
    issue(OP_HOLD, carrier, 16'd2047, ST_OK);
    frame(carrier, 70);
    frame(carrier, 30);
    wait_plan();
    for (int i = 0; i < 8; i++) begin
      issue(OP_HOLD, user[i], 16'd2047, ST_OK);
      frame(user[i], 1);
    end
    wait_plan();
    issue(OP_RELEASE, carrier, 16'h3200, ST_OK);
    for (int i = 0; i < 8; i++)
      issue(OP_RELEASE, user[i], 16'(16'h3300 + i), ST_OK);
    wait_quiet(32);
  endtask

  // DRAIN ORDER BEHIND SLOW CHAINS
  // Every context of every slice is held and released with rel_ready low, in
  // an order rotated by slice. Each context then waits at the head of its
  // slice's drain order while the chain ahead drains slowly, and some take
  // more cells meanwhile. The lowest and highest client of each slice are
  // among them.
  function automatic logic [11:0] order_client(int slice, int i);
    if (i == 0)
      return client_id(slice, 0);
    if (i == 1)
      return client_id(slice, 511);
    return client_id(slice, (130 + 23 * i) % 512);
  endfunction

  task automatic order_case();
    logic [15:0] done_before [SLICES];
    logic [15:0] data;
    for (int s = 0; s < SLICES; s++)
      read_counter(s, 4, done_before[s]);
    set_ready(READY_HIGH);
    for (int k = 0; k < contexts; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        issue(OP_HOLD, order_client(s, k), 16'd2047, ST_OK);
        frame(order_client(s, k), 4 + (k + s) % 9);
      end
    end
    wait_plan();
    set_ready(READY_LOW);
    for (int k = 0; k < contexts; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        issue(OP_RELEASE, order_client(s, (k + 3 * s) % contexts), 16'(16'h7000 + 32 * s + k), ST_OK);
        if (k % 3 == 2)
          frame(order_client(s, (k - 1 + 3 * s) % contexts), 2);
      end
    end
    set_ready(READY_RANDOM, 30);
    wait_cycles(2500);
    set_ready(READY_HIGH);
    wait_quiet();
    wait_cycles(MODEL_LAG + 4);
    for (int s = 0; s < SLICES; s++) begin
      expect_counter(s, 6, contexts);
      read_counter(s, 4, data);
      if (16'(data - done_before[s]) !== 16'(contexts))
        bench_fail($sformatf("counter 4 of slice %0d grew by %0d over %0d releases", s, 16'(data - done_before[s]), contexts));
    end
  endtask

  // RESETS IN TRAFFIC
  bit background_on;

  task automatic background_traffic(input logic [11:0] first, input logic [11:0] second);
    while (background_on) begin
      if (plan.size() < 16) begin
        int pick = below(10);
        if (pick < 3)
          frame(first, 1 + below(10));
        else if (pick < 5)
          frame(second, 1 + below(10));
        else if (pick < 9)
          frame(client_id(below(SLICES), 500), 1 + below(6));
        else
          idle(1 + below(4));
      end
      @(posedge clk);
    end
  endtask

  task automatic hold_pair(input logic [11:0] first, input logic [11:0] second);
    issue(OP_HOLD, first, 16'd2047, ST_OK);
    issue(OP_HOLD, second, 16'd2047, ST_OK);
    wait_cycles(100);
    issue(OP_RELEASE, first, 16'h0a0a, ST_OK);
  endtask

  task automatic after_core_reset(input bit first_cycle);
    logic [1:0] status;
    logic [15:0] data;
    while (rst_n !== 1'b1)
      @(posedge clk);
    command(OP_QUERY, 12'h000, 16'h0, status, data);
    if (first_cycle && status !== ST_BUSY)
      bench_fail($sformatf("QUERY in the first reg_clk cycle after a core reset answered %0d, expected BUSY", status));
    startup();
  endtask

  task automatic test_resets();
    logic [15:0] data;
    logic [1:0] status;
    logic [11:0] first = client_id(0, 17);
    logic [11:0] second = client_id(1, 18);
    logic [11:0] spare = client_id(4, 19);
    startup();
    background_on = 1;
    set_ready(READY_RANDOM, 70);
    fork
      background_traffic(first, second);
    join_none
    hold_pair(first, second);
    wait_cycles(200);

    // core reset alone
    core_reset(reset_length() + 3.3, 1'b0);
    after_core_reset(1);
    for (int k = 0; k < 8; k++)
      read_counter(0, k, data);
    hold_pair(first, second);
    wait_cycles(300);

    // register reset during first command
    fork
      command(OP_HOLD, spare, 16'd2047, status, data);
      begin
        wait_cycles(15);
        reg_reset(reset_length() + 2.0, 1'b0);
      end
    join
    command(OP_QUERY, spare, 16'h0, status, data, 1'b1);
    if (status !== ST_OK)
      bench_fail($sformatf("QUERY in the first reg_clk cycle after a register reset answered %0d", status));
    if (data[1:0] == HOLD)
      issue(OP_DROP, spare, 16'h0, ST_OK);
    wait_cycles(300);

    // both resets at minimum length
    fork
      core_reset(reset_length(), 1'b1);
      reg_reset(reset_length(), 1'b1);
    join
    after_core_reset(1);
    hold_pair(first, second);
    wait_cycles(300);

    // each alone at minimum length
    core_reset(reset_length(), 1'b1);
    after_core_reset(1);
    hold_pair(first, second);
    wait_cycles(200);
    fork
      command(OP_COUNTER, first, 16'd4, status, data);
      reg_reset(reset_length(), 1'b1);
    join
    command(OP_QUERY, first, 16'h0, status, data, 1'b1);
    wait_cycles(300);

    background_on = 0;
    wait_plan();
    finish_run(8'b0000_0011);
  endtask

  // RESETS SWEPT ACROSS A REGISTER TRANSFER
  task automatic sweep_one(input int kind, input int position, input logic [11:0] target);
    logic [1:0] status;
    logic [15:0] data;
    logic [31:0] value;
    realtime start;
    real offset;
    bit hold = position % 2 == 0;
    @(negedge reg_clk);
    start = $realtime;
    offset = position * reg_period + (position * 3 + seed) % 10 * core_period;
    fork
      command(hold ? OP_HOLD : OP_COUNTER, target, hold ? 16'd2047 : 16'd6, status, data, 1'b1);
      begin
        #(offset);
        case (kind)
          0: core_reset(reset_length(), 1'b1);
          1: reg_reset(reset_length(), 1'b1);
          default: fork
            core_reset(reset_length(), 1'b1);
            reg_reset(reset_length(), 1'b1);
          join
        endcase
      end
    join
    if (kind == 0) begin
      cfg_read(ADDR_RESULT, value);
      if (result_known && value !== last_result)
        bench_fail($sformatf("RESULT reads %08h after a core reset, the last acknowledge gave %08h", value, last_result));
    end
    if (kind == 1) begin
      command(OP_QUERY, target, 16'h0, status, data, 1'b1);
      if (status !== ST_OK)
        bench_fail($sformatf("QUERY in the first reg_clk cycle after a register reset answered %0d", status));
      if (data[1:0] == HOLD)
        issue(OP_DROP, target, 16'h0, ST_OK);
    end else begin
      if (reg_rst_n === 1'b1 && kind == 2)
        command(OP_QUERY, target, 16'h0, status, data, 1'b1);
      after_core_reset(0);
    end
  endtask

  task automatic test_sweep();
    logic [1:0] status;
    logic [15:0] data;
    realtime start;
    int span;
    startup();
    background_on = 1;
    fork
      background_traffic(client_id(2, 5), client_id(3, 6));
    join_none
    @(negedge reg_clk);
    start = $realtime;
    command(OP_QUERY, client_id(2, 5), 16'h0, status, data, 1'b1);
    span = int'(($realtime - start) / reg_period) + 2;
    $display("NOTE a register transfer spans %0d reg_clk cycles", span);
    for (int kind = 0; kind < 3; kind++) begin
      for (int position = 0; position <= span; position++) begin
        sweep_one(kind, position, client_id(position % SLICES, 64 + kind));
        wait_cycles(20);
      end
    end
    background_on = 0;
    wait_plan();
    finish_run(8'b0000_0001);
  endtask

  // RANDOM TRAFFIC AND COMMANDS
  logic [11:0] pool [24];
  bit random_on;

  task automatic random_traffic();
    while (random_on) begin
      if (plan.size() < 32) begin
        int pick = below(100);
        logic [11:0] who = chance(60) ? pool[below(24)] : client_id(below(SLICES), below(512));
        if (pick < 8)
          idle(1 + below(20));
        else if (pick < 11)
          frame(who, 70 + below(30), chance(20));
        else if (pick < 14)
          frame(who, 1 + below(10), chance(20), 1, 0);
        else if (pick < 16)
          frame(who, 1 + below(6), 0, 0, 1);
        else
          frame(who, 1 + below(12), chance(15));
      end
      @(posedge clk);
    end
  endtask

  task automatic random_ready();
    while (random_on) begin
      int pick = below(10);
      if (pick < 5)
        set_ready(READY_HIGH);
      else if (pick < 7)
        set_ready(READY_LOW);
      else if (pick < 9)
        set_ready(READY_RANDOM, 20 + below(70));
      else
        set_ready(READY_FOLLOW, 30 + below(60));
      wait_cycles(50 + below(500));
    end
  endtask

  task automatic test_random(input int length);
    logic [1:0] status;
    logic [15:0] data;
    longint stop;
    startup();
    for (int i = 0; i < 24; i++)
      pool[i] = client_id(i % SLICES, below(512));
    random_on = 1;
    fork
      random_traffic();
      random_ready();
    join_none
    stop = cycle + length;
    while (cycle < stop) begin
      logic [11:0] who = pool[below(24)];
      mode_e seen = model.mode[who];
      int pick = below(100);
      if (pick < 4)
        command(4'(below(16)), who, 16'(rand32()), status, data);
      else if (pick < 14)
        command(OP_QUERY, who, 16'h0, status, data);
      else if (pick < 20)
        command(OP_COUNTER, who, 16'(below(8)), status, data);
      else if (seen == PASS && pick < 55)
        command(OP_HOLD, who, chance(70) ? 16'd2047 : 16'(below(300)), status, data);
      else if (seen == HOLD && pick < 80)
        command(OP_RELEASE, who, 16'(rand32()), status, data);
      else if (seen == HOLD || seen == DRAIN)
        command(OP_DROP, who, 16'h0, status, data);
      else
        command(OP_QUERY, who, 16'h0, status, data);
      wait_cycles(below(150));
    end
    random_on = 0;
    wait_plan();
    for (int i = 0; i < 24; i++) begin
      command(OP_QUERY, pool[i], 16'h0, status, data);
      if (status == ST_OK && data[1:0] == HOLD)
        command(OP_RELEASE, pool[i], 16'hffff, status, data);
    end
    frame(client_id(0, 0), 1);
    finish_run(8'hff);
  endtask

  // EVERY CONTEXT OF EVERY SLICE
  logic [11:0] member [SLICES][32];
  logic [15:0] member_tunnel [SLICES][32];
  bit member_on;
  int member_count;

  // The hold order is the same in every seed, so each context serves the same
  // client in every run and the two seeds give it complementary tunnels.
  function automatic logic [11:0] member_client(int slice, int i);
    return client_id(slice, (5 + 67 * slice + 29 * i) % 512);
  endfunction

  function automatic logic [15:0] member_pattern(int slice, int i);
    logic [15:0] pattern = 16'((slice + 1) * 16'h9e37) ^ 16'(i * 16'h3c5b) ^ 16'h5aa5;
    return seed % 2 == 1 ? pattern : ~pattern;
  endfunction

  function automatic int member_quota(int slice, int i);
    case (i % 4)
      0: return 2047;
      1: return 1 + (7 * i + slice) % 9;
      2: return 12 + (13 * i + 5 * slice) % 50;
      default: return (i + slice) % 8 == 3 ? 0 : 150 + 11 * i;
    endcase
  endfunction

  task automatic member_traffic();
    while (member_on) begin
      if (plan.size() < 24) begin
        int pick = below(100);
        logic [11:0] who = member[below(SLICES)][below(member_count)];
        if (pick < 6)
          idle(1 + below(6));
        else if (pick < 16)
          frame(client_id(below(SLICES), below(512)), 1 + below(4), chance(20));
        else if (pick < 20)
          frame(who, 2 + below(5), chance(20), 1, 0);
        else
          frame(who, 1 + below(8), chance(15));
      end
      @(posedge clk);
    end
  endtask

  task automatic test_contexts();
    logic [1:0] status;
    logic [15:0] data;
    int order [SLICES][32];
    logic [11:0] bulk [SLICES];
    logic [11:0] follower [SLICES];

    // busy during each sweep
    for (int s = 0; s < SLICES; s++) begin
      if (s > 0)
        core_reset(reset_length(), 1'b1);
      while (rst_n !== 1'b1)
        @(posedge clk);
      command(OP_HOLD, member_client(s, s), 16'd2047, status, data, 1'b1);
      if (status !== ST_BUSY)
        bench_fail($sformatf("HOLD to slice %0d during its sweep answered %0d, expected BUSY", s, status));
    end
    startup();
    member_count = contexts;

    // every client in PASS
    for (int i = 0; i < CLIENTS; i++)
      add_cell(12'(i), 1, 1, chance(50), 1 + below(32));
    wait_plan();

    // hold every context
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < member_count; i++) begin
        member[s][i] = member_client(s, i);
        member_tunnel[s][i] = member_pattern(s, i);
        order[s][i] = i;
      end
      for (int i = member_count - 1; i > 0; i--) begin
        int j = below(i + 1);
        int swap = order[s][i];
        order[s][i] = order[s][j];
        order[s][j] = swap;
      end
    end
    member_on = 1;
    set_ready(READY_RANDOM, 70);
    fork
      member_traffic();
    join_none
    for (int i = 0; i < member_count; i++) begin
      for (int s = 0; s < SLICES; s++)
        issue(OP_HOLD, member[s][i], 16'(member_quota(s, i)), ST_OK);
    end
    for (int s = 0; s < SLICES; s++)
      issue(OP_HOLD, client_id(s, 511 - s), 16'd2047, ST_REFUSED);
    query(member[0][member_count - 1], data);
    query(member[7][0], data);
    wait_cycles(400);

    // release and drop in shuffled order
    for (int p = 0; p < member_count; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        int i = order[s][p];
        if ((i + p + seed) % 5 == 0)
          issue(OP_DROP, member[s][i], 16'h0, ST_OK);
        else
          issue(OP_RELEASE, member[s][i], member_tunnel[s][i], ST_OK);
      end
      if (p == member_count / 2)
        set_ready(READY_FOLLOW, 60);
    end
    for (int s = 0; s < SLICES; s++)
      command(OP_DROP, member[s][order[s][1]], 16'h0, status, data);
    member_on = 0;
    wait_plan();
    set_ready(READY_HIGH);
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < member_count; i++) begin
        if ((order[s][i] + i + seed) % 5 == 0 || i == 1)
          wait_pass(member[s][order[s][i]]);
      end
    end
    wait_cycles(MODEL_LAG + 4);
    for (int s = 0; s < SLICES; s++) begin
      expect_counter(s, 6, contexts);
      read_counter(s, 4, data);
    end

    // slices filled to the last cell
    for (int s = 0; s < SLICES; s++) begin
      bulk[s] = client_id(s, 460 + s);
      follower[s] = client_id(s, 476 + s);
      issue(OP_HOLD, bulk[s], 16'd2047, ST_OK);
      issue(OP_HOLD, follower[s], 16'd2047, ST_OK);
    end
    for (int f = 0; f < 14; f++) begin
      for (int s = 0; s < SLICES; s++)
        frame(bulk[s], f < 11 ? FRAME_LIMIT : f == 11 ? SLICE_CELLS - 12 * FRAME_LIMIT : f == 12 ? FRAME_LIMIT : 5,
              f == 12);
    end
    wait_plan();
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++)
      expect_counter(s, 1, 1);

    // drain against full-rate stores
    for (int s = 0; s < SLICES; s++) begin
      issue(OP_RELEASE, bulk[s], member_pattern(s, 20), ST_OK);
      for (int i = 0; i < 450; i++)
        frame(follower[s], 1 + i % 3, i % 37 == 0);
      wait_plan();
      wait_quiet(8);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (s % 2 == 0)
        issue(OP_RELEASE, follower[s], member_pattern(s, 21), ST_OK);
      else
        issue(OP_DROP, follower[s], 16'h0, ST_OK);
    end
    set_ready(READY_RANDOM, 80);
    wait_cycles(600);
    finish_run(8'hff);
  endtask

  // REGISTER-PORT RESET ALONE
  // RESULT is 0 after either reset. The reset falls at the given offset after
  // a rising edge of reg_clk and stays low for exactly the given time.
  task automatic register_reset_pulse(input real offset, input real length);
    @(posedge reg_clk);
    #(offset);
    reg_rst_n = 1'b0;
    last_result = 32'h0;
    result_known = 1;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  task automatic expect_result(input string what);
    logic [31:0] value;
    cfg_read(ADDR_RESULT, value);
    if (value !== last_result)
      bench_fail($sformatf("RESULT reads %08h %s, expected %08h", value, what, last_result));
  endtask

  task automatic test_register_reset();
    logic [1:0] status;
    logic [15:0] data;
    logic [11:0] passing = client_id(0, 21);
    logic [11:0] held = client_id(0, 22);
    real lengths [4] = '{42.0, 49.0, 52.0, 200.0};
    real offsets [3] = '{1.1, 4.6, 8.3};
    logic [31:0] held_result;
    logic [31:0] counter_result;
    realtime start;
    int span;
    startup();
    issue(OP_HOLD, held, 16'd2047, ST_OK);
    query(held, data);
    held_result = {data, 16'h0};
    if (data[1:0] !== HOLD)
      bench_fail($sformatf("QUERY of held client %03h answers %04h", held, data));

    // idle port, after a refused RELEASE and after a QUERY of a held client
    foreach (lengths[i]) begin
      foreach (offsets[j]) begin
        issue(OP_RELEASE, passing, 16'h1357, ST_REFUSED);
        if (last_result !== 32'h0000_0001)
          bench_fail($sformatf("refused RELEASE acknowledged with %08h", last_result));
        register_reset_pulse(offsets[j], lengths[i]);
        expect_result($sformatf("after a register-port reset of %0.0f ns that followed a refused RELEASE", lengths[i]));
        query(held, data);
        if (last_result !== held_result)
          bench_fail($sformatf("QUERY of client %03h acknowledged with %08h, expected %08h", held, last_result, held_result));
        register_reset_pulse(offsets[j], lengths[i]);
        expect_result($sformatf("after a register-port reset of %0.0f ns that followed a QUERY", lengths[i]));
      end
    end

    // reset across a command waiting for its slice
    @(negedge reg_clk);
    start = $realtime;
    command(OP_QUERY, held, 16'h0, status, data, 1'b1);
    span = int'(($realtime - start) / core_period) + 20;
    counter_result = {16'(contexts - 1), 16'h0};
    for (int delay = 0; delay < span; delay++) begin
      bit by_query = delay % 2 == 0;
      logic [31:0] cut_result = by_query ? held_result : counter_result;
      logic [31:0] value;
      issue(OP_RELEASE, passing, 16'h1357, ST_REFUSED);
      @(negedge reg_clk);
      fork
        if (by_query)
          command(OP_QUERY, held, 16'h0, status, data, 1'b1);
        else
          command(OP_COUNTER, held, 16'd6, status, data, 1'b1);
        begin
          #(delay * core_period + 0.3);
          reg_rst_n = 1'b0;
          #(lengths[delay % 3]);
          reg_rst_n = 1'b1;
        end
      join
      last_result = 32'h0;
      result_known = 1;
      cfg_read(ADDR_RESULT, value);
      if (value === cut_result)
        bench_fail($sformatf("RESULT reads %08h, the answer of the command cut by a register-port reset %0d ns after its request",
                             value, delay));
      else if (value !== 32'h0)
        bench_fail($sformatf("RESULT reads %08h after a register-port reset %0d ns into a command, expected 00000000",
                             value, delay));

      // the next command answers for itself
      if (by_query)
        command(OP_COUNTER, held, 16'd6, status, data);
      else
        query(held, data);
      if (last_result !== (by_query ? counter_result : held_result))
        bench_fail($sformatf("%s after a register-port reset cut a %s is acknowledged with %08h, expected %08h",
                             by_query ? "COUNTER 6" : "QUERY", by_query ? "QUERY" : "COUNTER 6", last_result,
                             by_query ? counter_result : held_result));
      expect_result("after the next command");
    end

    issue(OP_RELEASE, held, 16'h2468, ST_OK);
    finish_run(8'b0000_0001);
  endtask

  // DROP DURING AN ARRIVING STORED FRAME
  // A DROP ends the frame at its last stored cell and the rest of the frame is
  // discarded. The DROP takes effect between the rise of cfg_req and the edge
  // that raises cfg_ack, so the stored part is bounded by the cells sampled
  // before each of them.
  task automatic drop_frame_case(input logic [11:0] client, input int length, input int gap, input bit late_eof,
                                 input int drop_at, input bit release_first);
    int slice = client[11:9];
    int first;
    int last;
    int released;
    int stored_min;
    int stored_max;
    int command_index;
    longint request;
    longint ack;
    bit emptied;
    int reads;
    logic [1:0] status;
    logic [15:0] data;
    logic [15:0] flushed_before;
    logic [15:0] cut_before;
    logic [15:0] free_before;
    logic [15:0] contexts_before;
    logic [15:0] flushed_after;
    logic [15:0] cut_after;
    logic [15:0] value;
    set_ready(READY_HIGH);
    read_counter(slice, 7, flushed_before);
    read_counter(slice, 2, cut_before);
    read_counter(slice, 5, free_before);
    read_counter(slice, 6, contexts_before);
    issue(OP_HOLD, client, 16'd2047, ST_OK);
    first = cells.size();
    for (int i = 0; i < length; i++) begin
      add_cell(client, i == 0, !late_eof && i == length - 1, 0, i == length - 1 ? 9 : 32);
      idle(gap);
    end
    if (late_eof)
      add_cell(client, 0, 1, 0, 5);
    last = first + length + late_eof - 1;

    // released while the frame is stored
    if (release_first) begin
      while (cells.size() - first < 4)
        @(posedge clk);
      issue(OP_RELEASE, client, 16'(16'h7a00 + drop_at), ST_OK);
    end

    // DROP once drop_at cells are sampled
    while (cells.size() - first < drop_at)
      @(posedge clk);
    @(posedge clk);
    #(core_period * 0.2);
    command(OP_DROP, client, 16'h0, status, data, 1'b1);
    command_index = cmds.size() - 1;
    request = cmds[command_index].req_cycle;
    ack = cmds[command_index].ack_cycle;
    if (status !== ST_OK)
      bench_fail($sformatf("DROP of client %03h in a stored frame answered %0d", client, status));
    stored_min = 0;
    stored_max = 0;
    for (int i = first; i < first + length && i < cells.size(); i++) begin
      if (cells[i].cycle < request)
        stored_min++;
      if (cells[i].cycle < ack)
        stored_max++;
    end

    // no cell left allocated while the discarded part arrives
    // The freeing has no stated bound, but no other context of the slice is
    // released or dropped, so the drain engine turns to this one at once and
    // frees a cell a cycle.
    emptied = 0;
    reads = 0;
    while (!emptied && cells.size() <= last) begin
      read_counter(slice, 5, value);
      emptied = value == free_before;
      reads++;
    end
    if (reads == 0)
      bench_fail($sformatf("the frame of client %03h ended before counter 5 could be read after its DROP", client));
    else if (!emptied)
      bench_fail($sformatf("slice %0d kept cells allocated until the dropped frame of client %03h ended (%0d free, %0d before)",
                           slice, client, value, free_before));

    // still in FLUSH while the frame is open
    if (late_eof) begin
      expect_mode(client, FLUSH);
      if (cells.size() > last)
        bench_fail($sformatf("the frame of client %03h ended before its mode was read after the DROP", client));
    end

    // after the frame has ended on ing_
    wait_plan();
    wait_quiet(32);
    wait_pass(client);
    released = 0;
    foreach (rels[i]) begin
      int unsigned serial = rels[i].data[31:0];
      if (serial >= first && serial <= last) begin
        released++;
        if (cells[serial].cycle >= ack)
          bench_fail($sformatf("cell %0d of client %03h, sampled at edge %0d after the DROP, left rel_", serial, client,
                               cells[serial].cycle));
      end
    end
    read_counter(slice, 7, flushed_after);
    read_counter(slice, 2, cut_after);
    $display("NOTE DROP of client %03h at cell %0d: %0d to %0d cells stored before it, %0d released, counter 7 grew by %0d",
             client, drop_at, stored_min, stored_max, released, 16'(flushed_after - flushed_before));
    if (int'(16'(flushed_after - flushed_before)) + released < stored_min ||
        int'(16'(flushed_after - flushed_before)) + released > stored_max)
      bench_fail($sformatf("counter 7 of slice %0d grew by %0d and %0d cells left rel_ for client %03h, while %0d to %0d were stored before its DROP",
                           slice, 16'(flushed_after - flushed_before), released, client, stored_min, stored_max));
    if (cut_after !== cut_before)
      bench_fail($sformatf("counter 2 of slice %0d grew by %0d over a frame of client %03h cut short by a DROP",
                           slice, 16'(cut_after - cut_before), client));
    expect_counter(slice, 5, free_before);
    expect_counter(slice, 6, contexts_before);

    // the next frame passes
    first = cells.size();
    frame(client, 2);
    wait_plan();
    wait_cycles(PASS_LATENCY + 4);
    for (int i = first; i < cells.size(); i++) begin
      if (!cells[i].passed)
        bench_fail($sformatf("cell %0d of client %03h did not pass after its dropped frame ended", i, client));
    end
  endtask

  // CHANGE OF CONTEXT IN THE DRAIN
  // Sixteen clients of one slice are held, so that every context is in use.
  // Fifteen get one closed frame each, of chain_min to chain_max cells, and the
  // sixteenth a closed frame of 40 cells and then one-cell frames at one per
  // cycle. The sixteenth is released first and the fifteen after it while the
  // stream still runs, so that its chain leaves at the input rate and the
  // fifteen wait in the drain order. With rel_ready high a cell must then leave
  // rel_ in every cycle, whichever context it comes from: 1,000 cells in the
  // 1,000 cycles up to the last released cell, and no empty cycle between the
  // last cell of one context and the first of the next.
  task automatic drain_switch_case(input int slice, input int base, input int chain_min, input int chain_max);
    logic [11:0] stream = client_id(slice, base + 15);
    logic [11:0] chain [15];
    longint last = -1;
    longint previous = -1;
    int first;
    int window = 0;
    int switches = 0;
    int empty = 0;
    int released = 0;
    set_ready(READY_HIGH);
    for (int i = 0; i < 15; i++) begin
      chain[i] = client_id(slice, base + i);
      issue(OP_HOLD, chain[i], 16'd2047, ST_OK);
    end
    issue(OP_HOLD, stream, 16'd2047, ST_OK);
    expect_counter(slice, 6, contexts - 16);
    for (int i = 0; i < 15; i++)
      frame(chain[i], chain_min + below(chain_max - chain_min + 1));
    frame(stream, 40);
    wait_plan();
    wait_cycles(20);
    first = rels.size();
    for (int i = 0; i < 2600; i++)
      frame(stream, 1);
    issue(OP_RELEASE, stream, 16'h3300, ST_OK);
    for (int i = 0; i < 15; i++)
      issue(OP_RELEASE, chain[i], 16'(16'h3310 + i), ST_OK);
    if (plan.size() == 0)
      bench_fail("the stream ended before the last chain was released, so the chains did not wait for the drain");
    wait_plan();
    wait_quiet();
    for (int i = first; i < rels.size(); i++) begin
      if (rels[i].client[11:9] == 3'(slice))
        last = rels[i].cycle;
    end
    for (int i = first; i < rels.size(); i++) begin
      if (rels[i].client[11:9] != 3'(slice))
        continue;
      released++;
      if (rels[i].cycle > last - 1000)
        window++;
      if (previous >= 0 && rels[i].client != rels[i - 1].client) begin
        switches++;
        empty += int'(rels[i].cycle - previous - 1);
      end
      previous = rels[i].cycle;
    end
    $display("FIGURE drain_switch_%0d_%0d_release_cells_per_kcycle %0d", chain_min, chain_max, window);
    $display("NOTE drain switch, chains of %0d to %0d cells: %0d cells released, %0d changes of context, %0d empty cycles at them",
             chain_min, chain_max, released, switches, empty);
    if (window < 1000)
      bench_fail($sformatf("rel_ carried %0d cells in the 1000 cycles up to the last released cell of slice %0d, expected 1000",
                           window, slice));
    if (empty != 0)
      bench_fail($sformatf("%0d empty cycles on rel_ at %0d changes of context in slice %0d, expected none",
                           empty, switches, slice));
    expect_counter(slice, 6, contexts);
  endtask

  task automatic test_drain_switch();
    startup();
    drain_switch_case(2, 40, 1, 1);
    drain_switch_case(5, 80, 30, 50);
    finish_run(8'b0010_0100);
  endtask

  task automatic test_drop_in_frame();
    startup();
    for (int at = 17; at <= 21; at++) begin
      drop_frame_case(client_id(0, 30 + at), 40, 9, 0, at, 0);
      drop_frame_case(client_id(at % 2 == 0 ? 0 : 6, 60 + at), 40, 9, 0, at, 1);
    end
    for (int at = 13; at <= 26; at++)
      drop_frame_case(client_id(at % 3 == 0 ? 4 : 0, 90 + at), 300, 2, 1, at, 0);
    finish_run(8'b0101_0001);
  endtask

  // WATCHDOG
  // The limit holds for each test of the run, counted from its start. It is
  // checked every microsecond, because a gate-level run starts the bench's
  // variables at random values, test_start included.
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 100.0;
    do
      #1000.0;
    while ($realtime < test_start + limit_us * 1000.0);
    bench_fail($sformatf("watchdog: test %s not finished after %0.0f us", test_name, limit_us));
    report();
    $finish;
  end

  function automatic void make_model();
    model = new(inject);
    model.trace = trace;
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "modes": test_modes();
      "limits": test_limits();
      "ready": test_ready();
      "chains": test_chains();
      "drain_switch": test_drain_switch();
      "resets": test_resets();
      "sweep": test_sweep();
      "random": test_random(random_length);
      "contexts": test_contexts();
      "register_reset": test_register_reset();
      "drop_in_frame": test_drop_in_frame();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // SECOND TEST OF A RUN
  // It starts from both resets, as at power-up, at a multiple of the register
  // clock period, so that both clocks keep the phases that they have at time
  // zero. The random numbers restart from its own seed a quarter cycle later,
  // because at time zero the core-side block draws none. The stimulus is then
  // that of the test in a run of its own.
  task automatic next_test_start();
    realtime start = ($floor($realtime / reg_period) + 1.0) * reg_period;
    summary();
    model_errors += model.errors;
    #(start - $realtime);
    test_name = next_test;
    test_start = start;
    cycle_base = longint'($rtoi(start / core_period));
    cell_base = cells.size() - 1;
    passed_base = passed_cells;
    transfer_base = transfers;
    command_base = cmds.size();
    make_model();
    reg_rst_n = 1'b0;
    core_reset_on();
    #(core_period / 4.0);
    seed = next_seed;
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
    fork
      begin
        #(reset_length() - core_period / 4.0);
        @(negedge clk);
        core_reset_off();
      end
      begin
        #(reset_length() - core_period / 4.0);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // MAIN
  initial begin
    load_settings();
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
    make_model();
    errors = 0;
    model_errors = 0;
    test_start = 0;
    cycle_base = 0;
    cell_base = 0;
    passed_base = 0;
    transfer_base = 0;
    command_base = 0;
    cycle = 0;
    judge_from = 2;
    burst_until = 0;
    contexts = 0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    ready_lows = 0;
    rel_last_valid = 0;
    rel_last_ready = 0;
    transfers = 0;
    latency_min = 1000;
    latency_max = 0;
    passed_cells = 0;
    pass_injected = 0;
    last_result = 32'h0;
    result_known = 1;
    last_ack_time = 0;
    core_fall_time = 0;
    reg_edges = 0;
    ack_last = 0;
    req_last = 1'b0;
    reg_low_last = 1;
    core_low_last = 1;
    core_low_edges = 0;
    traffic_on = 0;
    background_on = 0;
    random_on = 0;
    member_on = 0;
    member_count = 0;
    cells.push_back('{default: 0});
    delivered.push_back(0);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    rel_ready = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_client = '0;
    ing_sof = 1'b0;
    ing_eof = 1'b0;
    ing_mcast = 1'b0;
    ing_bytes = '0;
    // With +reset_edge_start both resets start high and fall 1 ps later. A
    // two-state simulator sees no falling edge on a reset that starts low, so
    // the asynchronous clear of the synchronizers would wait for the first edge
    // of their clock, where silicon clears them on the level.
    if (reset_edge_start) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      fork
        begin
          #0.001;
          rst_n = 1'b0;
          reg_rst_n = 1'b0;
        end
      join_none
    end else begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    core_resets.push_back('{e1: 1, r1: -1});
    model.reset_fall(1);
    push_event(EV_RESET, 2, 0);

    // both resets from time zero
    fork
      begin
        #(reset_length());
        @(negedge clk);
        core_reset_off();
      end
      begin
        #(reset_length());
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    run_test(test_name);
    if (next_test != "") begin
      next_test_start();
      run_test(next_test);
    end
    report();
    $finish;
  end

endmodule
