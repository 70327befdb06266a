// Four-state check that no control output of adularia_rpb is unknown after a reset.
module rpb_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_COMMAND = 8'h04;
  localparam logic [31:0] ID_VALUE     = 32'h5250_4201;
  localparam logic [3:0]  OP_HOLD      = 4'd1;
  localparam logic [3:0]  OP_RELEASE   = 4'd2;
  localparam logic [3:0]  OP_QUERY     = 4'd5;
  localparam logic [1:0]  STATUS_OK    = 2'd0;
  localparam logic [1:0]  STATUS_BUSY  = 2'd2;

  localparam int ACK_TIMEOUT   = 100;  // reg_clk cycles
  localparam int PASS_TIMEOUT  = 12;   // core cycles from the first cell to pass_
  localparam int REL_TIMEOUT   = 400;  // core cycles from a release to the first rel_ cell
  localparam int HOLD_TRIES    = 12;
  localparam int REPORT_LIMIT  = 12;
  localparam int WATCHDOG_NS   = 20000;

  localparam logic [11:0] HELD_CLIENT   = 12'h2a5;  // slice 1
  localparam logic [11:0] STRAY_CLIENT  = 12'h8c1;  // slice 4, held by the command that a register reset cuts
  localparam logic [11:0] STREAM_CLIENT = 12'h613;  // slice 3
  localparam logic [15:0] TUNNEL        = 16'h0b7e;

  // SETTINGS
  real core_period;
  real reg_period;
  real reg_phase;
  real reset_ns;
  int  settle_cycles;
  int  seed;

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
  string  phase;
  int     resets;
  bit     core_armed;     // pass_ and rel_ are promised known
  bit     reg_armed;      // cfg_ is promised known
  bit     slice_armed;    // slice ports, once the first core reset has reached every slice
  bit     core_inputs_legal;  // ingress
  logic   gates_armed;        // clock-gate enables, read by the cell model
  bit     ready_legal;        // rel_ready
  bit     frame_busy;
  bit     receiver_stalled;
  int     unknown_count;
  string  first_unknown;
  int     activity_errors;
  longint core_samples;
  longint reg_samples;
  longint passed_cells;
  longint released_cells;
  int     random_state;
  real    last_reg_rise;

  assign gates_armed = slice_armed && core_inputs_legal;

  // REPORTING
  // Icarus 13 returns 1 from $isunknown for some wide concatenations of known
  // bits, so unknown bits are found by the reduction XOR instead.
  function automatic bit has_unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic unknown(input string signal, input string value);
    unknown_count++;
    if (unknown_count == 1)
      first_unknown = $sformatf("%s at %0.3f ns", signal, $realtime);
    if (unknown_count <= REPORT_LIMIT)
      $display("RESET X: %s is unknown at %0.3f ns, %s (%s)", signal, $realtime, phase, value);
  endtask

  task automatic activity_error(input string text);
    activity_errors++;
    $display("RESET X: %s at %0.3f ns, %s", text, $realtime, phase);
  endtask

  // TOP-LEVEL OUTPUTS
  // Data buses may be unknown while their valid is low, and only then.

  task automatic check_core_outputs();
    if (has_unknown(pass_valid))
      unknown("pass_valid", $sformatf("%b", pass_valid));
    else if (pass_valid && has_unknown({pass_data, pass_client, pass_sof, pass_eof, pass_mcast, pass_bytes}))
      unknown("pass_ fields while pass_valid is high", $sformatf("data %h client %h sof %b eof %b mcast %b bytes %h", pass_data, pass_client, pass_sof, pass_eof, pass_mcast, pass_bytes));

    if (has_unknown(rel_valid))
      unknown("rel_valid", $sformatf("%b", rel_valid));
    else if (rel_valid && has_unknown({rel_data, rel_tunnel, rel_client, rel_sof, rel_eof, rel_bytes}))
      unknown("rel_ fields while rel_valid is high", $sformatf("data %h tunnel %h client %h sof %b eof %b bytes %h", rel_data, rel_tunnel, rel_client, rel_sof, rel_eof, rel_bytes));
  endtask

  task automatic check_register_outputs();
    if (has_unknown(cfg_ack))
      unknown("cfg_ack", $sformatf("%b", cfg_ack));
    else if (cfg_ack && has_unknown(cfg_rdata))
      unknown("cfg_rdata while cfg_ack is high", $sformatf("%h", cfg_rdata));
  endtask

  // SLICE PORTS
  // The slice is a hardened level of its own, so its handshakes with the top
  // are held to the same rule as the top-level outputs.

  task automatic check_slice_ports();
    if (has_unknown(dut.lk_valid))
      unknown("slice lk_valid", $sformatf("%b", dut.lk_valid));
    if (has_unknown(dut.lk_other))
      unknown("slice lk_other", $sformatf("%b", dut.lk_other));
    if (has_unknown(dut.vd_valid))
      unknown("slice vd_valid", $sformatf("%b", dut.vd_valid));
    if (has_unknown(dut.dr_push))
      unknown("slice dr_push", $sformatf("%b", dut.dr_push));
    if (has_unknown(dut.dr_grant))
      unknown("slice dr_grant", $sformatf("%b", dut.dr_grant));
    if (has_unknown(dut.dr_valid))
      unknown("slice dr_valid", $sformatf("%b", dut.dr_valid));
    if (has_unknown(dut.dr_accept))
      unknown("slice dr_accept", $sformatf("%b", dut.dr_accept));
    if (has_unknown(dut.cmd_valid))
      unknown("slice cmd_valid", $sformatf("%b", dut.cmd_valid));
    if (has_unknown(dut.cmd_done))
      unknown("slice cmd_done", $sformatf("%b", dut.cmd_done));

    if (dut.dr_accept !== 8'h00 && has_unknown(dut.dr_accept_ctx))
      unknown("slice dr_accept_ctx while dr_accept is high", $sformatf("%b", dut.dr_accept_ctx));
    if (dut.cmd_valid !== 8'h00 && has_unknown({dut.cmd_op, dut.cmd_client, dut.cmd_arg}))
      unknown("slice cmd_ fields while cmd_valid is high", $sformatf("op %b", dut.cmd_op));

    for (int s = 0; s < 8; s++) begin
      if (dut.vd_valid[s] === 1'b1 && has_unknown(dut.vd_pass[s]))
        unknown($sformatf("u_slice_%0d vd_pass while vd_valid is high", s), $sformatf("%b", dut.vd_pass[s]));
      if (dut.cmd_done[s] === 1'b1 && has_unknown({dut.cmd_status[s], dut.cmd_data[s]}))
        unknown($sformatf("u_slice_%0d cmd_status or cmd_data while cmd_done is high", s), $sformatf("%b", dut.cmd_status[s]));
      if (dut.dr_valid[s] === 1'b1 && has_unknown({dut.dr_data[s], dut.dr_tunnel[s], dut.dr_client[s], dut.dr_ctx[s], dut.dr_sof[s], dut.dr_eof[s], dut.dr_bytes[s]}))
        unknown($sformatf("u_slice_%0d dr_ fields while dr_valid is high", s), $sformatf("data %h tunnel %h client %h ctx %h sof %b eof %b bytes %h", dut.dr_data[s], dut.dr_tunnel[s], dut.dr_client[s], dut.dr_ctx[s], dut.dr_sof[s], dut.dr_eof[s], dut.dr_bytes[s]));
    end
  endtask

  // SAMPLING
  // Outputs are read at the falling edge of their own clock, half a cycle
  // after they launch. The release counter reads at the rising edge, before
  // the design updates, which is the transfer that the edge makes.

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      check_core_outputs();
    end
    if (slice_armed)
      check_slice_ports();
    if (core_armed && pass_valid === 1'b1) begin
      passed_cells++;
      if (pass_data !== payload(pass_client, pass_data[19:16]))
        activity_error($sformatf("pass_ cell of client %h does not carry its payload", pass_client));
    end
  end

  always @(posedge reg_clk) begin
    last_reg_rise = $realtime;
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      reg_samples++;
      check_register_outputs();
    end
  end

  always @(posedge clk) begin
    if (rel_valid === 1'b1 && rel_ready === 1'b1) begin
      released_cells++;
      if (rel_client !== HELD_CLIENT || rel_tunnel !== TUNNEL || rel_data !== payload(HELD_CLIENT, rel_data[19:16]))
        activity_error($sformatf("rel_ cell of client %h on tunnel %h is not the one stored", rel_client, rel_tunnel));
    end
  end

  // READY
  // The receiver takes three cells in four while the core side is legal, so
  // the release FIFO both drains and holds. A stalled receiver keeps the
  // released cells queued until the next reset phase starts.

  always @(negedge clk) begin
    if (!ready_legal)
      rel_ready <= 1'bx;
    else if (receiver_stalled)
      rel_ready <= 1'b0;
    else
      rel_ready <= ($random(random_state) & 3) != 0;
  end

  // INPUT STATES
  // The ingress may be unknown from the moment rst_n falls. rel_ready stays
  // legal until rel_valid is promised low, because a cell can still be taken
  // at the first edge of a core reset.

  task automatic core_inputs_unknown();
    core_inputs_legal = 1'b0;
    ing_valid  = 1'bx;
    ing_data   = 'x;
    ing_client = 'x;
    ing_sof    = 1'bx;
    ing_eof    = 1'bx;
    ing_mcast  = 1'bx;
    ing_bytes  = 'x;
  endtask

  task automatic core_inputs_idle();
    ing_valid  = 1'b0;
    ing_data   = 'x;
    ing_client = 'x;
    ing_sof    = 1'bx;
    ing_eof    = 1'bx;
    ing_mcast  = 1'bx;
    ing_bytes  = 'x;
    core_inputs_legal = 1'b1;
    ready_legal = 1'b1;
  endtask

  task automatic register_inputs_unknown();
    cfg_req   = 1'bx;
    cfg_write = 1'bx;
    cfg_addr  = 'x;
    cfg_wdata = 'x;
  endtask

  task automatic register_inputs_idle();
    cfg_req   = 1'b0;
    cfg_write = 1'bx;
    cfg_addr  = 'x;
    cfg_wdata = 'x;
  endtask

  // RESETS
  // Reset edges are kept at least 0.15 ns from every core edge and 0.2 ns
  // from every register edge, clear of the synchronizers' recovery window.
  // The checks arm at the edges from which the interface promises known
  // outputs: the second core edge for pass_ and rel_, the first register edge
  // for cfg_ack.

  function automatic bit near_edge();
    real core_phase;
    core_phase = $realtime / core_period - $floor($realtime / core_period);
    return (core_phase > 0.35 && core_phase < 0.65) || ($realtime - last_reg_rise < 0.2) || (last_reg_rise + reg_period - $realtime < 0.2);
  endfunction

  task automatic away_from_edges();
    @(negedge clk);
    #0.2;
    while (near_edge()) begin
      @(negedge clk);
      #0.2;
    end
  endtask

  task automatic hold_reset();
    #(reset_ns);
    while (near_edge())
      #0.05;
  endtask

  task automatic assert_resets(input bit core, input bit register);
    resets++;
    if (core) begin
      rst_n = 1'b0;
      core_inputs_unknown();
    end
    if (register) begin
      reg_rst_n = 1'b0;
      register_inputs_unknown();
    end
    fork
      begin
        if (core) begin
          repeat (2) @(posedge clk);
          core_armed = 1'b1;
          ready_legal = 1'b0;
        end
      end
      begin
        if (register) begin
          @(posedge reg_clk);
          reg_armed = 1'b1;
        end
      end
    join_none
  endtask

  // Cells sampled at the first three core edges after the release are
  // discarded, so the ingress stays unknown until the third edge has passed.
  task automatic release_core();
    rst_n = 1'b1;
    slice_armed = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    core_inputs_idle();
  endtask

  // INGRESS

  function automatic logic [255:0] payload(input logic [11:0] client, input logic [3:0] index);
    return {8{client, index, 16'h5a3c}};
  endfunction

  task automatic send_frame(input logic [11:0] client, input int cells);
    frame_busy = 1'b1;
    for (int i = 0; i < cells && core_inputs_legal; i++) begin
      ing_valid  = 1'b1;
      ing_data   = payload(client, i[3:0]);
      ing_client = client;
      ing_sof    = (i == 0);
      ing_eof    = (i == cells - 1);
      ing_mcast  = 1'b0;
      ing_bytes  = 6'd32;
      @(negedge clk);
    end
    if (core_inputs_legal)
      core_inputs_idle();
    frame_busy = 1'b0;
  endtask

  // The cell sampled at the fourth edge after a core reset is handled normally,
  // and every client is in PASS during the sweep.
  task automatic first_cell(input logic [11:0] client);
    bit seen;
    send_frame(client, 1);
    seen = 1'b0;
    for (int i = 0; i < PASS_TIMEOUT && !seen; i++) begin
      @(negedge clk);
      seen = (pass_valid === 1'b1) && (pass_client === client);
    end
    if (!seen)
      activity_error($sformatf("the first cell after the core reset (client %h) did not pass", client));
  endtask

  // REGISTER PORT

  task automatic raise_request(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
  endtask

  task automatic finish_request(output logic [31:0] rdata, output bit answered);
    int waited;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    answered = (cfg_ack === 1'b1);
    rdata = cfg_rdata;
    register_inputs_idle();
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!answered)
      activity_error($sformatf("no cfg_ack for the request to 0x%h", cfg_addr));
    else if (cfg_ack !== 1'b0)
      activity_error("cfg_ack did not fall after cfg_req fell");
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output bit answered);
    @(negedge reg_clk);
    raise_request(write, addr, wdata);
    finish_request(rdata, answered);
  endtask

  task automatic read_id();
    logic [31:0] rdata;
    bit answered;
    finish_request(rdata, answered);
    if (answered && rdata !== ID_VALUE)
      activity_error($sformatf("ID read returned %h", rdata));
  endtask

  task automatic command(input logic [3:0] op, input logic [11:0] client, input logic [15:0] argument, output logic [1:0] status);
    logic [31:0] rdata;
    bit answered;
    cfg_access(1'b1, ADDR_COMMAND, {op, client, argument}, rdata, answered);
    status = answered ? rdata[1:0] : 2'bxx;
  endtask

  // HELD TRAFFIC
  // A client is held, three frames are stored for it and it is released, so
  // that the cell banks, the drain and the release FIFO carry cells when the
  // next reset arrives. HOLD is answered BUSY until the sweep has ended.

  task automatic held_traffic(input bit stall);
    logic [1:0] status;
    int tries;
    tries = 0;
    status = STATUS_BUSY;
    while (status !== STATUS_OK && tries < HOLD_TRIES) begin
      command(OP_HOLD, HELD_CLIENT, 16'd200, status);
      tries++;
      if (status !== STATUS_OK)
        repeat (20) @(negedge clk);
    end
    if (status !== STATUS_OK) begin
      activity_error($sformatf("HOLD was answered with status %b", status));
    end else begin
      for (int f = 0; f < 3; f++) begin
        send_frame(HELD_CLIENT, 6);
        repeat (2) @(negedge clk);
      end
      receiver_stalled = stall;
      command(OP_RELEASE, HELD_CLIENT, TUNNEL, status);
      if (status !== STATUS_OK)
        activity_error($sformatf("RELEASE was answered with status %b", status));
    end
  endtask

  task automatic wait_release_cell();
    int waited;
    waited = 0;
    while (rel_valid !== 1'b1 && waited < REL_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (rel_valid !== 1'b1)
      activity_error("no cell was released");
    receiver_stalled = 1'b0;
  endtask

  task automatic settle();
    repeat (settle_cycles) @(negedge clk);
    wait (!frame_busy);
  endtask

  // SEQUENCE

  initial begin
    logic [31:0] rdata;
    bit answered;

    core_period = 1.0;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 10.0;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase))
      reg_phase = 3.3;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles))
      settle_cycles = 300;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed;
    first_unknown = "none";
    reset_ns = (8.0 * core_period > 4.0 * reg_period) ? 8.0 * core_period : 4.0 * reg_period;

    fork
      begin
        clk = 1'b0;
        forever #(core_period / 2.0) clk = ~clk;
      end
      begin
        reg_clk = 1'b0;
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 'x;
    rst_n     = 1'bx;
    reg_rst_n = 1'bx;
    core_inputs_unknown();
    register_inputs_unknown();

    // POWER-UP, BOTH RESETS
    phase = "power-up reset of both domains";
    away_from_edges();
    assert_resets(1'b1, 1'b1);
    hold_reset();
    reg_rst_n = 1'b1;
    raise_request(1'b0, ADDR_ID, 'x);
    fork
      begin
        release_core();
        first_cell({3'd0, 9'h011});
      end
      read_id();
    join
    held_traffic(1'b1);

    // CORE RESET ALONE DURING RELEASE TRAFFIC
    phase = "core reset alone during release traffic";
    wait_release_cell();
    fork
      send_frame(STREAM_CLIENT, 20);
    join_none
    repeat (10) @(negedge clk);
    away_from_edges();
    assert_resets(1'b1, 1'b0);
    hold_reset();
    release_core();
    first_cell({3'd2, 9'h022});
    held_traffic(1'b0);
    settle();

    // REGISTER RESET ALONE DURING A COMMAND
    // Ingress traffic keeps passing while the register side is in reset.
    phase = "register reset alone during a command";
    fork
      send_frame(STREAM_CLIENT, 70);
    join_none
    @(negedge reg_clk);
    raise_request(1'b1, ADDR_COMMAND, {OP_HOLD, STRAY_CLIENT, 16'd50});
    #(1.5 * reg_period);
    away_from_edges();
    assert_resets(1'b0, 1'b1);
    hold_reset();
    reg_rst_n = 1'b1;
    raise_request(1'b0, ADDR_ID, 'x);
    read_id();
    settle();

    // CORE RESET ALONE DURING A REGISTER TRANSFER
    // The request waits through the reset and is carried out again after it.
    phase = "core reset alone during a register transfer";
    @(negedge reg_clk);
    raise_request(1'b1, ADDR_COMMAND, {OP_QUERY, HELD_CLIENT, 16'd0});
    #(1.5 * reg_period);
    away_from_edges();
    assert_resets(1'b1, 1'b0);
    hold_reset();
    fork
      begin
        release_core();
        first_cell({3'd5, 9'h055});
      end
      finish_request(rdata, answered);
    join
    held_traffic(1'b1);

    // BOTH RESETS DURING RELEASE TRAFFIC
    phase = "both resets together during release traffic";
    wait_release_cell();
    fork
      send_frame(STREAM_CLIENT, 20);
    join_none
    @(negedge reg_clk);
    raise_request(1'b1, ADDR_COMMAND, {OP_QUERY, HELD_CLIENT, 16'd0});
    repeat (10) @(negedge clk);
    away_from_edges();
    assert_resets(1'b1, 1'b1);
    hold_reset();
    reg_rst_n = 1'b1;
    raise_request(1'b0, ADDR_ID, 'x);
    fork
      begin
        release_core();
        first_cell({3'd7, 9'h077});
      end
      read_id();
    join
    settle();

    // RESULT
    if (passed_cells == 0)
      activity_error("no cell left on pass_");
    if (released_cells == 0)
      activity_error("no cell left on rel_");
    if (unknown_count == 0 && activity_errors == 0) begin
      $display("RESET X PASS: %0d resets, %0d core and %0d register cycles checked, %0d cells passed, %0d released",
               resets, core_samples, reg_samples, passed_cells, released_cells);
      $finish;
    end
    $display("RESET X FAIL: %0d unknown samples (first %s), %0d activity errors, %0d resets, %0d core and %0d register cycles checked",
             unknown_count, first_unknown, activity_errors, resets, core_samples, reg_samples);
    $fatal(1, "reset X check failed");
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("RESET X FAIL: watchdog at %0d ns, %s, %0d unknown samples", WATCHDOG_NS, phase, unknown_count);
    $fatal(1, "reset X check hung");
  end

endmodule
