package rpb_ref_model;

  // SIZES AND RULES
  localparam int SLICES = 8;
  localparam int CLIENTS = 4096;
  localparam int SLICE_CELLS = 1024;
  localparam int ADMIT_FREE = 80;
  localparam int FRAME_LIMIT = 80;
  localparam int OVERTAKE_BOUND = 96;
  localparam int PATH_CELLS = 16;       // slice output FIFO and release FIFO
  localparam int SWEEP_CYCLES = 128;
  localparam int PASS_LATENCY = 7;
  localparam int DISCARD_EDGES = 3;

  // The interface fixes these events but not how soon they follow their cause,
  // so the model allows this many cycles before it insists on the outcome.
  localparam int SWEEP_SLACK = 48;
  localparam int RETURN_SLACK = 16;
  localparam int ACCEPT_SLACK = 8;
  localparam int FREE_SLACK = 16;
  localparam int FLUSH_SETTLE = 256;

  typedef enum logic [1:0] {
    PASS  = 2'd0,
    HOLD  = 2'd1,
    DRAIN = 2'd2,
    FLUSH = 2'd3
  } mode_e;

  localparam logic [3:0] OP_HOLD = 4'd1;
  localparam logic [3:0] OP_RELEASE = 4'd2;
  localparam logic [3:0] OP_DROP = 4'd3;
  localparam logic [3:0] OP_QUERY = 4'd5;
  localparam logic [3:0] OP_COUNTER = 4'd6;

  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_REFUSED = 2'd1;
  localparam logic [1:0] ST_BUSY = 2'd2;
  localparam logic [1:0] ST_UNKNOWN = 2'd3;

  typedef enum int {
    V_PASS,
    V_STORE,
    V_DROP,
    V_DISCARD,
    V_OPTIONAL
  } verdict_e;

  // TRANSACTIONS
  typedef struct {
    int unsigned serial;
    longint      cycle;       // edge that samples the cell
    logic [11:0] client;
    bit          sof;
    bit          eof;
    bit          mcast;
    logic [5:0]  bytes;
    bit          passed;      // seen on pass_ seven edges later
    longint      ready_lows;  // rel_ready low edges up to the pass edge
  } cell_t;

  typedef struct {
    longint       cycle;      // transfer edge
    logic [255:0] data;
    logic [15:0]  tunnel;
    logic [11:0]  client;
    bit           sof;
    bit           eof;
    logic [5:0]   bytes;
    longint       ready_lows;
  } release_t;

  typedef struct {
    int          id;
    logic [3:0]  op;
    logic [11:0] client;
    logic [15:0] arg;
    longint      req_cycle;   // first core edge after cfg_req rose
    longint      ack_cycle;   // first core edge after the reg_clk edge that raised cfg_ack
    bit          complete;
    bit          lost;        // acknowledge withheld by a register-port reset
    logic [1:0]  status;
    logic [15:0] data;
  } command_t;

  typedef struct {
    int unsigned serial;
    int          frame;
    int          ctx;
    bit          flush;       // may be freed by a drop instead of leaving
    bit          maybe;       // may never have been stored
  } entry_t;

  typedef struct {
    bit       may_pass;
    bit       may_hold;
    verdict_e held;
    int       drop_counter;   // 0 quota, 1 pool, 2 either
  } choice_t;

  // PAYLOAD
  function automatic logic [255:0] payload(int unsigned serial);
    logic [255:0] word;
    logic [31:0] mix;
    word[31:0] = serial;
    mix = serial ^ 32'h5bd1_e995;
    for (int i = 1; i < 8; i++) begin
      mix = mix * 32'h9e37_79b1 + 32'h7f4a_7c15;
      mix = mix ^ (mix >> 13);
      mix = mix * 32'hc2b2_ae35;
      mix = mix ^ (mix >> 16);
      word[32*i +: 32] = mix;
    end
    return word;
  endfunction

  class context_rec;
    int          index;
    int          slice;
    int          client;
    int          quota;
    logic [15:0] tunnel;
    bit          released;
    bit          dropped;
    bit          returned;
    bit          maybe;             // from a command whose acknowledge was lost
    int          dut_number;
    int          pending;           // entries still in the client queue
    int          pending_mandatory;
    int          delivered;
    int          flushed_sure;
    int          flushed_maybe;
    int          flushing;          // freed by a flush that may still be running
    longint      released_at;
    longint      released_from;
    longint      returned_at;
    longint      last_accept;

    function new(int index, int slice, int client, int quota);
      this.index = index;
      this.slice = slice;
      this.client = client;
      this.quota = quota;
      tunnel = '0;
      released = 0;
      dropped = 0;
      returned = 0;
      maybe = 0;
      dut_number = -1;
      pending = 0;
      pending_mandatory = 0;
      delivered = 0;
      flushed_sure = 0;
      flushed_maybe = 0;
      flushing = 0;
      released_at = 0;
      released_from = 0;
      returned_at = 0;
      last_accept = -1000;
    endfunction
  endclass

  class frame_rec;
    int          id;
    int          client;
    int          ctx;
    verdict_e    verdict;
    bit          uncertain;     // a drop in flight may have discarded it
    int          drop_counter;
    bit          mcast;
    int          commit;        // 1 seen on rel_, -1 skipped, 0 open question
    int          stored;
    int          cut_open;      // cut cells counted as possible only
    bit          cut;
    bit          ended;         // stored part ended by a DROP, the rest discarded
    int unsigned first_serial;
    int unsigned last_serial;

    function new(int id, int client);
      this.id = id;
      this.client = client;
      ctx = -1;
      verdict = V_PASS;
      uncertain = 0;
      drop_counter = -1;
      mcast = 0;
      commit = 0;
      stored = 0;
      cut_open = 0;
      cut = 0;
      ended = 0;
      first_serial = 0;
      last_serial = 0;
    endfunction
  endclass

  class rpb_model;

    int    contexts;
    int    errors;
    bit    trace;
    string inject;
    bit    injected;

    // CLIENT STATE
    mode_e  mode [CLIENTS];
    int     ctx_of [CLIENTS];
    entry_t queue_of [CLIENTS][$];
    longint last_close [CLIENTS];
    int unsigned overtake_serial [CLIENTS];
    longint overtake_edge [CLIENTS];
    longint overtake_lows [CLIENTS];

    // CONTEXTS, FRAMES AND CELLS
    context_rec ctxs [$];
    frame_rec   frames [$];
    int         cur_frame;
    cell_t      cell_of [int unsigned];
    int         frame_of [int unsigned];
    bit         first_of [int unsigned];
    bit         last_of [int unsigned];
    bit         done_of [int unsigned];

    // EVENT COUNTERS 0 TO 3, AS RANGES
    longint count_lo [SLICES][4];
    longint count_hi [SLICES][4];
    longint recent_accepts [SLICES][$];

    // RESETS
    longint reset_e1 [$];
    longint reset_r1 [$];

    // COMMAND IN PROGRESS
    bit       cmd_active;
    bit       cmd_applied;
    bit       cmd_after_reset;
    command_t cmd;
    int       allowed_start;
    int       query_modes;
    int       query_open;
    int       query_ctx;
    longint   counter_min;
    longint   counter_max;

    // FIGURES
    int overtake_max;
    int overtake_checked;
    int overtake_seen;
    int cells_stored;

    function new(string inject);
      this.inject = inject;
      injected = 0;
      trace = 0;
      contexts = 0;
      errors = 0;
      overtake_max = 0;
      overtake_checked = 0;
      overtake_seen = 0;
      cells_stored = 0;
      cmd_active = 0;
      cmd_applied = 0;
      cmd_after_reset = 0;
      clear_state();
    endfunction

    function void fail(string text);
      errors++;
      $error("model: %s", text);
    endfunction

    function void clear_state();
      for (int c = 0; c < CLIENTS; c++) begin
        mode[c] = PASS;
        ctx_of[c] = -1;
        queue_of[c].delete();
        last_close[c] = -1000;
        overtake_serial[c] = 0;
        overtake_edge[c] = 0;
        overtake_lows[c] = 0;
      end
      ctxs.delete();
      frames.delete();
      cur_frame = -1;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 4; k++) begin
          count_lo[s][k] = 0;
          count_hi[s][k] = 0;
        end
        recent_accepts[s].delete();
      end
    endfunction

    function int slice_of(int client);
      return client >> 9;
    endfunction

    // RESET NOTICES
    // The bench reports each edge as soon as it is known, so that cells in flight
    // across a reset can be judged before the state is cleared.
    function void reset_fall(longint e1);
      reset_e1.push_back(e1);
      reset_r1.push_back(-1);
    endfunction

    function void reset_release(longint r1);
      if (reset_r1.size() > 0)
        reset_r1[reset_r1.size() - 1] = r1;
    endfunction

    function void reset_clear(longint e2);
      clear_state();
      if (cmd_active) begin
        cmd_after_reset = 1;
        cmd_applied = 0;
        allowed_start = -1;
      end
    endfunction

    // 0 normal, 1 discarded, 2 either passed or lost
    function int reset_effect(longint t);
      for (int i = 0; i < reset_e1.size(); i++) begin
        longint e1 = reset_e1[i];
        longint r1 = reset_r1[i];
        if (t >= e1 && (r1 < 0 || t < r1 + DISCARD_EDGES))
          return 1;
        if (t < e1 && t + PASS_LATENCY == e1)
          return 2;
        if (t < e1 && t + PASS_LATENCY > e1)
          return 1;
      end
      return 0;
    endfunction

    // release edge of the reset in force at t
    function longint sweep_start(longint t);
      longint r1 = -1;
      for (int i = 0; i < reset_e1.size(); i++) begin
        if (reset_e1[i] <= t)
          r1 = reset_r1[i] < 0 ? t : reset_r1[i];
      end
      return r1;
    endfunction

    // FRAME STATE
    function bit frame_active(int client);
      if (cur_frame < 0)
        return 0;
      return frames[cur_frame].client == client && frames[cur_frame].verdict != V_PASS;
    endfunction

    function bit frame_open(int client);
      if (!frame_active(client))
        return 0;
      return !frames[cur_frame].cut;
    endfunction

    // A passed frame of the client in progress may or may not count as open, so an
    // empty release or drop then leaves the client waiting for the frame to end.
    function bit passing(int client);
      if (cur_frame < 0)
        return 0;
      return frames[cur_frame].client == client && frames[cur_frame].verdict == V_PASS;
    endfunction

    function bit may_return(int client, longint t);
      int c = ctx_of[client];
      if (mode[client] == DRAIN) begin
        if (frame_open(client))
          return 0;
        // The drain reads at most one cell a cycle from the release on.
        if (c < 0)
          return 1;
        return longint'(ctxs[c].pending_mandatory) <= t - ctxs[c].released_from + 1;
      end
      if (mode[client] == FLUSH)
        return !frame_open(client);
      if (mode[client] == HOLD && c >= 0)
        return ctxs[c].maybe;
      return 0;
    endfunction

    function bit must_return(int client, longint t);
      int c = ctx_of[client];
      if (mode[client] != DRAIN || c < 0)
        return 0;
      return ctxs[c].pending == 0 && !frame_active(client) &&
             last_close[client] < t - RETURN_SLACK &&
             ctxs[c].last_accept < t - ACCEPT_SLACK &&
             ctxs[c].released_at < t - RETURN_SLACK;
    endfunction

    function void settle(int client, longint t);
      if (must_return(client, t))
        do_return(client, t, 0, 0);
    endfunction

    function void do_return(int client, longint t, bit by_pass, longint lows);
      int c = ctx_of[client];
      if (c >= 0) begin
        if (by_pass && ctxs[c].pending_mandatory > 0 && overtake_serial[client] == 0) begin
          for (int i = queue_of[client].size() - 1; i >= 0; i--) begin
            if (queue_of[client][i].ctx == c && !queue_of[client][i].maybe) begin
              overtake_serial[client] = queue_of[client][i].serial;
              break;
            end
          end
          overtake_edge[client] = t + PASS_LATENCY;
          overtake_lows[client] = lows;
          overtake_seen++;
        end
        ctxs[c].returned = 1;
        ctxs[c].returned_at = t;
      end
      mode[client] = PASS;
      ctx_of[client] = -1;
    endfunction

    // CONTEXT ACCOUNTING
    // 0 in use, 1 in use or free, 2 free
    function int ctx_state(int i, longint t);
      context_rec c = ctxs[i];
      if (c.maybe)
        return 1;
      if (!c.released && !c.dropped)
        return 0;
      if (c.returned) begin
        if (c.pending == 0)
          return 2;
        if (c.pending_mandatory == 0)
          return 1;
        return 0;
      end
      if (ctx_of[c.client] == i && c.pending_mandatory == 0 && may_return(c.client, t))
        return 1;
      return 0;
    endfunction

    function void context_use(int s, longint t, output int used_lo, output int used_hi);
      used_lo = 0;
      used_hi = 0;
      foreach (ctxs[i]) begin
        if (ctxs[i].slice == s) begin
          int state = ctx_state(i, t);
          if (state == 0)
            used_lo++;
          if (state != 2)
            used_hi++;
        end
      end
    endfunction

    function void free_cells(int s, longint t, output int free_lo, output int free_hi);
      int possibly = 0;
      int surely = 0;
      foreach (ctxs[i]) begin
        if (ctxs[i].slice == s) begin
          context_rec c = ctxs[i];
          if (!c.released && !c.dropped) begin
            surely += c.pending_mandatory;
            possibly += c.pending;
          end else if (!(c.dropped && c.returned && t > c.returned_at + FLUSH_SETTLE)) begin
            possibly += c.pending;
            if (!c.returned)
              possibly += c.flushing + c.flushed_maybe;
          end
        end
      end
      while (recent_accepts[s].size() > 0 && recent_accepts[s][0] < t - FREE_SLACK)
        void'(recent_accepts[s].pop_front());
      possibly += recent_accepts[s].size();
      free_lo = SLICE_CELLS - possibly;
      free_hi = SLICE_CELLS - surely;
    endfunction

    function void counter_range(int s, int k, longint t, output longint lo, output longint hi);
      int a;
      int b;
      lo = 0;
      hi = 0;
      // Settle the slice's releases first, so that a quiet context counts as free.
      foreach (ctxs[i]) begin
        if (ctxs[i].slice == s && ctx_of[ctxs[i].client] == i)
          settle(ctxs[i].client, t);
      end
      case (k)
        0, 1, 2, 3: begin
          lo = count_lo[s][k];
          hi = count_hi[s][k];
        end
        4: begin
          foreach (ctxs[i]) begin
            if (ctxs[i].slice == s && ctxs[i].released) begin
              int state = ctx_state(i, t);
              if (state == 2 && !ctxs[i].dropped)
                lo++;
              if (state != 0)
                hi++;
            end
          end
        end
        5: begin
          free_cells(s, t, a, b);
          lo = a;
          hi = b;
        end
        6: begin
          context_use(s, t, a, b);
          lo = contexts - b;
          hi = contexts - a;
          if (contexts == 0) begin
            lo = 0;
            hi = 'hffff;
          end
        end
        7: begin
          foreach (ctxs[i]) begin
            if (ctxs[i].slice == s && ctxs[i].dropped) begin
              lo += ctxs[i].flushed_sure;
              if (ctxs[i].returned)
                lo += ctxs[i].flushing;
              hi += ctxs[i].flushed_sure + ctxs[i].flushing + ctxs[i].flushed_maybe + ctxs[i].pending;
            end
          end
        end
        default: ;
      endcase
      if (lo < 0)
        lo = 0;
      if (lo > 'hffff)
        lo = 'hffff;
      if (hi > 'hffff)
        hi = 'hffff;
    endfunction

    function void count(int s, int k, bit sure, int amount);
      count_hi[s][k] += amount;
      if (sure)
        count_lo[s][k] += amount;
    endfunction

    // TAIL DROP
    function void tail(int s, int quota, int count_lo, int count_hi, longint t, inout choice_t choice);
      int free_lo;
      int free_hi;
      bit quota_ok;
      bit quota_bad;
      bit pool_ok;
      bit pool_bad;
      free_cells(s, t, free_lo, free_hi);
      quota_ok = count_hi < quota;
      quota_bad = count_lo >= quota;
      pool_ok = free_lo >= ADMIT_FREE;
      pool_bad = free_hi < ADMIT_FREE;
      if (quota_bad) begin
        choice.held = V_DROP;
        choice.drop_counter = 0;
      end else if (quota_ok && pool_ok) begin
        choice.held = V_STORE;
      end else if (quota_ok && pool_bad) begin
        choice.held = V_DROP;
        choice.drop_counter = 1;
      end else begin
        choice.held = V_OPTIONAL;
        choice.drop_counter = quota_ok ? 1 : 2;
      end
    endfunction

    function void ctx_count(int c, output int lo, output int hi);
      if (!ctxs[c].released) begin
        lo = ctxs[c].pending_mandatory;
        hi = ctxs[c].pending;
      end else begin
        lo = 0;
        hi = ctxs[c].pending;
      end
    endfunction

    function choice_t decide(int client, longint t);
      choice_t choice;
      int c = ctx_of[client];
      int lo;
      int hi;
      choice.may_pass = 0;
      choice.may_hold = 0;
      choice.held = V_DISCARD;
      choice.drop_counter = -1;
      settle(client, t);
      case (mode[client])
        PASS: choice.may_pass = 1;
        HOLD: begin
          choice.may_hold = 1;
          if (ctxs[c].maybe)
            fail($sformatf("cell of client %03h whose hold is not known to have been made", client));
          ctx_count(c, lo, hi);
          tail(slice_of(client), ctxs[c].quota, lo, hi, t, choice);
        end
        DRAIN: begin
          choice.may_pass = may_return(client, t);
          choice.may_hold = !must_return(client, t);
          ctx_count(c, lo, hi);
          tail(slice_of(client), ctxs[c].quota, lo, hi, t, choice);
        end
        FLUSH: begin
          choice.may_pass = !frame_open(client);
          choice.may_hold = 1;
        end
        default: ;
      endcase
      return choice;
    endfunction

    // first-cell decision once the command is made
    function choice_t decide_after(int client, longint t);
      choice_t choice;
      int c = ctx_of[client];
      choice.may_pass = 0;
      choice.may_hold = 0;
      choice.held = V_DISCARD;
      choice.drop_counter = -1;
      case (cmd.op)
        OP_HOLD: begin
          choice.may_hold = 1;
          tail(slice_of(client), int'(cmd.arg[10:0]), 0, 0, t, choice);
        end
        OP_RELEASE: begin
          if (c >= 0) begin
            if (ctxs[c].pending == 0 && !frame_open(client)) begin
              choice.may_pass = 1;
            end else begin
              int lo;
              int hi;
              choice.may_pass = !frame_open(client) && longint'(ctxs[c].pending_mandatory) <= t - cmd.req_cycle + 1;
              choice.may_hold = 1;
              ctx_count(c, lo, hi);
              tail(slice_of(client), ctxs[c].quota, 0, hi, t, choice);
            end
          end
        end
        OP_DROP: begin
          choice.may_pass = !frame_open(client);
          choice.may_hold = 1;
        end
        default: ;
      endcase
      return choice;
    endfunction

    // either tail-drop decision
    function choice_t either(choice_t a, choice_t b);
      choice_t choice = a;
      if (a.held == b.held && a.drop_counter == b.drop_counter)
        return choice;
      choice.held = V_OPTIONAL;
      if (a.held == V_STORE)
        choice.drop_counter = b.drop_counter;
      else if (b.held == V_STORE)
        choice.drop_counter = a.drop_counter;
      else
        choice.drop_counter = 2;
      if (choice.drop_counter < 0)
        choice.drop_counter = 2;
      return choice;
    endfunction

    // CELLS
    function void on_cell(cell_t c);
      int effect;
      int client = c.client;
      bit opens;
      frame_rec frame;
      cell_of[c.serial] = c;
      effect = reset_effect(c.cycle);
      if (effect == 1) begin
        if (c.passed)
          fail($sformatf("cell %0d sampled at edge %0d is lost by the core reset but left pass_", c.serial, c.cycle));
        return;
      end
      if (effect == 2)
        return;
      opens = c.sof || cur_frame < 0 || frames[cur_frame].client != client;
      if (opens) begin
        close_frame(c.cycle);
        open_frame(c);
      end
      frame = frames[cur_frame];
      if (frame.verdict == V_PASS && !c.passed)
        fail($sformatf("cell %0d of client %03h (edge %0d) belongs to a passed frame but did not leave pass_ at edge %0d",
                       c.serial, client, c.cycle, c.cycle + PASS_LATENCY));
      if (frame.verdict != V_PASS && c.passed)
        fail($sformatf("cell %0d of client %03h (edge %0d) left pass_ but its frame was %s",
                       c.serial, client, c.cycle, frame.verdict.name()));
      if ((frame.verdict == V_STORE || frame.verdict == V_OPTIONAL) && !frame.ended)
        store_cell(frame, c);
      if (c.eof)
        close_frame(c.cycle);
    endfunction

    function void open_frame(cell_t c);
      int client = c.client;
      int s = slice_of(client);
      choice_t old_way;
      choice_t new_way;
      bit have_new;
      frame_rec frame = new(frames.size(), client);
      frame.mcast = c.mcast;
      frame.first_serial = c.serial;
      frames.push_back(frame);
      cur_frame = frame.id;
      old_way = decide(client, c.cycle);
      have_new = cmd_active && !cmd_applied && !cmd.lost && cmd.client == client &&
                 cmd.status == ST_OK && c.cycle >= cmd.req_cycle;
      if (have_new)
        new_way = decide_after(client, c.cycle);
      if (c.passed) begin
        // Apply an OK release or drop first, because it found the client still held.
        if (have_new && new_way.may_pass && cmd.op != OP_HOLD) begin
          apply_command(c.cycle);
          frame.verdict = V_PASS;
        end else if (old_way.may_pass) begin
          frame.verdict = V_PASS;
        end else if (have_new && new_way.may_pass) begin
          apply_command(c.cycle);
          frame.verdict = V_PASS;
        end else begin
          fail($sformatf("frame of client %03h from cell %0d (edge %0d) left pass_ while the client is in %s",
                         client, c.serial, c.cycle, mode[client].name()));
          frame.verdict = V_PASS;
        end
        if (mode[client] != PASS)
          do_return(client, c.cycle, 1, c.ready_lows);
        if (trace && c.client >= 0)
          $display("TRACE frame client %03h from cell %0d edge %0d passed", client, c.serial, c.cycle);
        return;
      end
      if (old_way.may_hold) begin
        if (have_new && cmd.op == OP_DROP)
          frame.uncertain = 1;
        if (have_new && new_way.may_hold && cmd.op == OP_RELEASE)
          old_way = either(old_way, new_way);
      end else if (have_new && new_way.may_hold) begin
        apply_command(c.cycle);
        old_way = decide(client, c.cycle);
      end else begin
        fail($sformatf("frame of client %03h from cell %0d (edge %0d) did not leave pass_ although the client is in %s",
                       client, c.serial, c.cycle, mode[client].name()));
        return;
      end
      frame.verdict = old_way.held;
      frame.drop_counter = old_way.drop_counter;
      if (mode[client] == HOLD || mode[client] == DRAIN)
        frame.ctx = ctx_of[client];
      if (trace)
        $display("TRACE frame client %03h from cell %0d edge %0d %s in context %0d, client in %s",
                 client, c.serial, c.cycle, frame.verdict.name(), frame.ctx, mode[client].name());
      if (frame.verdict == V_STORE || frame.verdict == V_OPTIONAL) begin
        if (frame.ctx < 0) begin
          fail($sformatf("frame of client %03h stored with no context", client));
          frame.verdict = V_DISCARD;
          return;
        end
        if (frame.mcast)
          count(s, 3, frame.verdict == V_STORE && !frame.uncertain, 1);
      end
      if (frame.verdict == V_OPTIONAL || frame.verdict == V_DROP) begin
        bit sure = frame.verdict == V_DROP && !frame.uncertain;
        if (frame.drop_counter == 0 || frame.drop_counter == 2)
          count(s, 0, sure, 1);
        if (frame.drop_counter == 1 || frame.drop_counter == 2)
          count(s, 1, sure, 1);
      end
    endfunction

    function void store_cell(frame_rec frame, cell_t c);
      int s = slice_of(frame.client);
      entry_t entry;
      if (frame.cut) begin
        if (frame.verdict == V_STORE && !frame.uncertain) begin
          count(s, 2, 1, 1);
        end else if (frame.commit == 1 && !frame.uncertain) begin
          count(s, 2, 1, 1);
        end else if (frame.commit == 0 || frame.uncertain) begin
          count(s, 2, 0, 1);
          frame.cut_open++;
        end
        return;
      end
      entry.serial = c.serial;
      entry.frame = frame.id;
      entry.ctx = frame.ctx;
      entry.flush = ctxs[frame.ctx].dropped;
      entry.maybe = frame.verdict == V_OPTIONAL || frame.uncertain || dropping(frame.client, c.cycle);
      ctxs[frame.ctx].pending++;
      if (!entry.maybe && !entry.flush)
        ctxs[frame.ctx].pending_mandatory++;
      if (entry.flush && !ctxs[frame.ctx].released) begin
        // A dropped context that was never released cannot send this cell, so count it flushed now.
        ctxs[frame.ctx].pending--;
        flush_unsent(frame.ctx, entry.maybe);
      end else begin
        queue_of[frame.client].push_back(entry);
      end
      first_of[c.serial] = frame.stored == 0;
      last_of[c.serial] = c.eof;
      frame_of[c.serial] = frame.id;
      frame.stored++;
      frame.last_serial = c.serial;
      cells_stored++;
      if (frame.stored == FRAME_LIMIT) begin
        last_of[c.serial] = 1;
        frame.cut = 1;
      end
    endfunction

    // An OK DROP of the client whose window holds t may have ended its frame already
    function bit dropping(int client, longint t);
      return cmd_active && !cmd_applied && !cmd.lost && cmd.op == OP_DROP && cmd.status == ST_OK &&
             cmd.client == client && t >= cmd.req_cycle;
    endfunction

    function void close_frame(longint t);
      frame_rec frame;
      if (cur_frame < 0)
        return;
      frame = frames[cur_frame];
      if ((frame.verdict == V_STORE || frame.verdict == V_OPTIONAL) && frame.stored > 0 && !last_of[frame.last_serial]) begin
        last_of[frame.last_serial] = 1;
        if (done_of.exists(frame.last_serial))
          fail($sformatf("cell %0d of client %03h left rel_ before its frame was closed at edge %0d",
                         frame.last_serial, frame.client, t));
      end
      last_close[frame.client] = t;
      cur_frame = -1;
    endfunction

    // RELEASE CHANNEL
    function bit skippable(entry_t entry);
      if (entry.flush)
        return 1;
      if (frames[entry.frame].verdict == V_OPTIONAL && frames[entry.frame].commit <= 0 && !frames[entry.frame].uncertain)
        return 1;
      if (frames[entry.frame].uncertain && frames[entry.frame].commit <= 0)
        return 1;
      return 0;
    endfunction

    function void retire(entry_t entry);
      context_rec c = ctxs[entry.ctx];
      c.pending--;
      if (!entry.maybe && !entry.flush)
        c.pending_mandatory--;
    endfunction

    function void skip_entry(int client, entry_t entry);
      frame_rec frame = frames[entry.frame];
      int s = slice_of(client);
      retire(entry);
      if (entry.flush) begin
        if (entry.maybe)
          ctxs[entry.ctx].flushed_maybe++;
        else
          ctxs[entry.ctx].flushed_sure++;
      end
      if (frame.commit == 0 && frame.verdict == V_OPTIONAL && !frame.uncertain && !entry.flush) begin
        frame.commit = -1;
        if (frame.mcast)
          count_hi[s][3]--;
        count_hi[s][2] -= frame.cut_open;
        frame.cut_open = 0;
        if (frame.drop_counter == 0 || frame.drop_counter == 1)
          count_lo[s][frame.drop_counter]++;
      end else if (frame.commit == 0) begin
        frame.commit = -1;
      end
      if (overtake_serial[client] == entry.serial)
        overtake_serial[client] = 0;
    endfunction

    function void flush_unsent(int c, bit maybe);
      if (maybe)
        ctxs[c].flushed_maybe++;
      else
        ctxs[c].flushing++;
    endfunction

    function void commit_frame(frame_rec frame);
      int s = slice_of(frame.client);
      if (frame.commit != 0)
        return;
      frame.commit = 1;
      if (frame.verdict != V_OPTIONAL || frame.uncertain)
        return;
      if (frame.mcast)
        count_lo[s][3]++;
      count_lo[s][2] += frame.cut_open;
      frame.cut_open = 0;
      if (frame.drop_counter == 0 || frame.drop_counter == 2)
        count_hi[s][0]--;
      if (frame.drop_counter == 1 || frame.drop_counter == 2)
        count_hi[s][1]--;
    endfunction

    function void on_release(release_t r);
      int unsigned serial = r.data[31:0];
      int client = r.client;
      int s = slice_of(client);
      bit found = 0;
      entry_t entry;
      cell_t c;
      frame_rec frame;
      context_rec record;
      logic [255:0] expected;
      if (!cell_of.exists(serial)) begin
        fail($sformatf("rel_ at edge %0d carries cell %0d, which never entered (client %03h)", r.cycle, serial, client));
        return;
      end
      c = cell_of[serial];
      if (frame_of.exists(serial) && cmd_active && !cmd_applied && !cmd.lost && cmd.status == ST_OK &&
          cmd.op == OP_RELEASE && cmd.client == c.client) begin
        if (!ctxs[frames[frame_of[serial]].ctx].released)
          apply_command(r.cycle);
      end
      if (c.client != r.client) begin
        fail($sformatf("cell %0d of client %03h left rel_ at edge %0d as client %03h", serial, c.client, r.cycle, r.client));
        client = c.client;
      end
      while (queue_of[client].size() > 0) begin
        entry = queue_of[client][0];
        if (entry.serial == serial) begin
          found = 1;
          break;
        end
        if (!skippable(entry))
          break;
        void'(queue_of[client].pop_front());
        skip_entry(client, entry);
      end
      if (!found) begin
        if (done_of.exists(serial))
          fail($sformatf("cell %0d of client %03h left rel_ a second time at edge %0d", serial, client, r.cycle));
        else if (queue_of[client].size() > 0)
          fail($sformatf("cell %0d of client %03h left rel_ at edge %0d out of order: cell %0d was due",
                         serial, client, r.cycle, queue_of[client][0].serial));
        else
          fail($sformatf("cell %0d of client %03h left rel_ at edge %0d but was never stored or was lost",
                         serial, client, r.cycle));
        for (int i = 0; i < queue_of[client].size(); i++) begin
          if (queue_of[client][i].serial == serial) begin
            entry = queue_of[client][i];
            queue_of[client].delete(i);
            retire(entry);
            break;
          end
        end
        done_of[serial] = 1;
        return;
      end
      void'(queue_of[client].pop_front());
      frame = frames[entry.frame];
      record = ctxs[entry.ctx];
      commit_frame(frame);
      retire(entry);
      record.delivered++;
      record.last_accept = r.cycle;
      done_of[serial] = 1;
      recent_accepts[s].push_back(r.cycle);
      expected = payload(serial);
      if (inject == "release" && !injected) begin
        expected[0] = ~expected[0];
        injected = 1;
      end
      if (r.data !== expected)
        fail($sformatf("cell %0d of client %03h: rel_data differs from the payload that entered", serial, client));
      if (r.bytes !== c.bytes)
        fail($sformatf("cell %0d of client %03h: rel_bytes %0d, expected %0d", serial, client, r.bytes, c.bytes));
      if (r.sof !== first_of[serial])
        fail($sformatf("cell %0d of client %03h: rel_sof %0b, expected %0b", serial, client, r.sof, first_of[serial]));
      if (r.eof !== last_of[serial])
        fail($sformatf("cell %0d of client %03h: rel_eof %0b, expected %0b", serial, client, r.eof, last_of[serial]));
      if (!record.released)
        fail($sformatf("cell %0d of client %03h left rel_ from a context that was never released", serial, client));
      else if (r.tunnel !== record.tunnel)
        fail($sformatf("cell %0d of client %03h: rel_tunnel %04h, expected %04h", serial, client, r.tunnel, record.tunnel));
      if (overtake_serial[client] == serial) begin
        longint lead = r.cycle - overtake_edge[client];
        overtake_serial[client] = 0;
        if (lead > 0 && r.ready_lows == overtake_lows[client]) begin
          overtake_checked++;
          if (lead > overtake_max)
            overtake_max = int'(lead);
          if (lead > OVERTAKE_BOUND)
            fail($sformatf("client %03h: a passed cell led its last released cell by %0d cycles with rel_ready high (bound %0d)",
                           client, lead, OVERTAKE_BOUND));
        end
      end
    endfunction

    // COMMANDS
    function bit could_pass(int client, longint t);
      settle(client, t);
      return mode[client] == PASS || may_return(client, t);
    endfunction

    function int status_allowed(longint t);
      int client = cmd.client;
      int s = slice_of(client);
      int mask = 0;
      longint sweep = sweep_start(cmd.ack_cycle);
      longint from = cmd.req_cycle;
      bit busy_possible;
      bit normal_possible;
      bit known;
      int used_lo;
      int used_hi;
      if (sweep >= 0 && from < sweep)
        from = sweep;
      busy_possible = sweep >= 0 && from < sweep + SWEEP_CYCLES + SWEEP_SLACK;
      normal_possible = sweep < 0 || cmd.ack_cycle > sweep + SWEEP_CYCLES;
      known = cmd.op == OP_HOLD || cmd.op == OP_RELEASE || cmd.op == OP_DROP ||
              cmd.op == OP_QUERY || cmd.op == OP_COUNTER;
      if (busy_possible)
        mask |= 1 << ST_BUSY;
      if (!known && (busy_possible || normal_possible))
        mask |= 1 << ST_UNKNOWN;
      if (!normal_possible || !known)
        return mask;
      settle(client, t);
      context_use(s, t, used_lo, used_hi);
      case (cmd.op)
        OP_HOLD: begin
          if (could_pass(client, t) && (contexts == 0 || used_lo < contexts))
            mask |= 1 << ST_OK;
          if (mode[client] != PASS || contexts == 0 || used_hi >= contexts)
            mask |= 1 << ST_REFUSED;
        end
        OP_RELEASE: begin
          if (mode[client] == HOLD)
            mask |= 1 << ST_OK;
          if (mode[client] != HOLD || may_return(client, t))
            mask |= 1 << ST_REFUSED;
        end
        OP_DROP: begin
          if (mode[client] == HOLD || mode[client] == DRAIN)
            mask |= 1 << ST_OK;
          if (mode[client] == PASS || mode[client] == FLUSH || may_return(client, t))
            mask |= 1 << ST_REFUSED;
        end
        default: mask |= 1 << ST_OK;
      endcase
      return mask;
    endfunction

    function void note_window(longint t);
      int client = cmd.client;
      longint lo;
      longint hi;
      if (cmd.op == OP_QUERY) begin
        settle(client, t);
        query_modes |= 1 << mode[client];
        if (may_return(client, t))
          query_modes |= 1 << PASS;
        if (mode[client] != PASS)
          query_ctx = ctx_of[client];
        if (mode[client] == PASS || mode[client] == FLUSH || frame_active(client) != frame_open(client))
          query_open |= 3;
        else if (frame_open(client))
          query_open |= 2;
        else
          query_open |= 1;
        if (cur_frame >= 0) begin
          if (frames[cur_frame].client == client && frames[cur_frame].verdict == V_DROP)
            query_open |= 3;
        end
      end
      if (cmd.op == OP_COUNTER) begin
        counter_range(slice_of(client), int'(cmd.arg[2:0]), t, lo, hi);
        if (lo < counter_min)
          counter_min = lo;
        if (hi > counter_max)
          counter_max = hi;
      end
    endfunction

    function void on_command_start(command_t c);
      cmd = c;
      cmd_active = 1;
      cmd_applied = 0;
      cmd_after_reset = 0;
      query_modes = 0;
      query_open = 0;
      query_ctx = -1;
      counter_min = 64'h7fff_ffff;
      counter_max = -1;
      if (c.lost) begin
        allowed_start = 'hf;
        return;
      end
      allowed_start = status_allowed(c.req_cycle);
      note_window(c.req_cycle);
    endfunction

    function void after_event(longint t);
      if (cmd_active && !cmd.lost)
        note_window(t);
    endfunction

    function void apply_command(longint t);
      int client = cmd.client;
      int s = slice_of(client);
      int allowed;
      int c;
      bit empty;
      cmd_applied = 1;
      if (trace)
        $display("TRACE model applies op %0d client %03h status %0d at edge %0d", cmd.op, client, cmd.status, t);
      // The start of the window is tried first, because judging at its end would
      // apply a return to PASS that the command may have come before.
      allowed = allowed_start >= 0 ? allowed_start : 0;
      if (!allowed[cmd.status])
        allowed |= status_allowed(t);
      if (!allowed[cmd.status]) begin
        fail($sformatf("command op %0d client %03h arg %04h (edges %0d to %0d): status %0d, allowed mask %04b, client in %s",
                       cmd.op, client, cmd.arg, cmd.req_cycle, cmd.ack_cycle, cmd.status, allowed, mode[client].name()));
        return;
      end
      if (!(cmd.status == ST_OK && cmd.op == OP_DROP))
        settle(client, t);
      c = ctx_of[client];
      if (c >= 0 && cmd.op != OP_QUERY && cmd.op != OP_COUNTER) begin
        if (ctxs[c].maybe) begin
          if (cmd.status == ST_REFUSED && cmd.op != OP_HOLD) begin
            cancel_context(client);
            return;
          end
          ctxs[c].maybe = 0;
        end
      end
      if (cmd.status == ST_REFUSED && cmd.op == OP_DROP && mode[client] == DRAIN && may_return(client, t))
        do_return(client, t, 0, 0);
      if (cmd.status != ST_OK)
        return;
      case (cmd.op)
        OP_HOLD: begin
          context_rec record;
          if (mode[client] != PASS)
            do_return(client, t, 0, 0);
          record = new(ctxs.size(), s, client, int'(cmd.arg[10:0]));
          ctxs.push_back(record);
          ctx_of[client] = record.index;
          mode[client] = HOLD;
        end
        OP_RELEASE: begin
          if (mode[client] != HOLD || c < 0) begin
            fail($sformatf("release of client %03h made while the model has it in %s", client, mode[client].name()));
            return;
          end
          ctxs[c].tunnel = cmd.arg;
          ctxs[c].released = 1;
          ctxs[c].released_at = t;
          ctxs[c].released_from = cmd.req_cycle;
          mode[client] = DRAIN;
          if (ctxs[c].pending == 0 && !frame_open(client) && !passing(client))
            do_return(client, t, 0, 0);
        end
        OP_DROP: begin
          if ((mode[client] != HOLD && mode[client] != DRAIN) || c < 0) begin
            fail($sformatf("drop of client %03h made while the model has it in %s", client, mode[client].name()));
            return;
          end
          empty = ctxs[c].pending == 0;
          ctxs[c].dropped = 1;
          mode[client] = FLUSH;
          for (int i = queue_of[client].size() - 1; i >= 0; i--) begin
            entry_t entry = queue_of[client][i];
            if (entry.ctx != c || entry.flush)
              continue;
            if (!entry.maybe)
              ctxs[c].pending_mandatory--;
            queue_of[client][i].flush = 1;
            if (!ctxs[c].released) begin
              queue_of[client].delete(i);
              ctxs[c].pending--;
              flush_unsent(c, entry.maybe);
            end
          end
          if (cur_frame >= 0) begin
            frame_rec frame = frames[cur_frame];
            if (frame.client == client && !frame.cut && (frame.verdict == V_STORE || frame.verdict == V_OPTIONAL)) begin
              frame.ended = 1;
              if (frame.stored > 0)
                last_of[frame.last_serial] = 1;
            end
          end
          if (empty && !frame_open(client) && !passing(client))
            do_return(client, t, 0, 0);
        end
        default: ;
      endcase
    endfunction

    function void on_command_end(longint t);
      int client = cmd.client;
      int s = slice_of(client);
      if (!cmd_active)
        return;
      if (cmd.lost) begin
        finish_lost(t);
        cmd_active = 0;
        return;
      end
      note_window(t);
      if (!cmd_applied)
        apply_command(t);
      if (cmd.status == ST_OK && cmd.op == OP_QUERY)
        check_query(t);
      if (cmd.status == ST_OK && cmd.op == OP_COUNTER)
        check_counter(t);
      if (cmd.status != ST_OK && cmd.data !== 16'h0)
        fail($sformatf("command op %0d client %03h answered status %0d with data %04h", cmd.op, client, cmd.status, cmd.data));
      if (cmd.status == ST_OK && cmd.op != OP_QUERY && cmd.op != OP_COUNTER && cmd.data !== 16'h0)
        fail($sformatf("command op %0d client %03h answered OK with data %04h", cmd.op, client, cmd.data));
      cmd_active = 0;
    endfunction

    // lost hold never made
    function void cancel_context(int client);
      int c = ctx_of[client];
      ctxs[c].maybe = 0;
      ctxs[c].dropped = 1;
      ctxs[c].returned = 1;
      mode[client] = PASS;
      ctx_of[client] = -1;
    endfunction

    function void finish_lost(longint t);
      int client = cmd.client;
      if (cmd_after_reset)
        return;
      if (cmd.op == OP_HOLD) begin
        settle(client, t);
        if (mode[client] == PASS) begin
          context_rec record = new(ctxs.size(), slice_of(client), client, int'(cmd.arg[10:0]));
          record.maybe = 1;
          ctxs.push_back(record);
          ctx_of[client] = record.index;
          mode[client] = HOLD;
        end
      end else if (cmd.op == OP_RELEASE || cmd.op == OP_DROP) begin
        fail($sformatf("the bench lost the acknowledge of op %0d, which the model cannot follow", cmd.op));
      end
    endfunction

    function void check_query(longint t);
      int client = cmd.client;
      int s = slice_of(client);
      mode_e seen = mode_e'(cmd.data[1:0]);
      int number = cmd.data[6:2];
      bit open = cmd.data[7];
      if (!query_modes[seen]) begin
        fail($sformatf("QUERY of client %03h (edges %0d to %0d) says mode %s, model allows mask %04b",
                       client, cmd.req_cycle, cmd.ack_cycle, seen.name(), query_modes));
        return;
      end
      if (cmd.data[15:8] !== 8'h0)
        fail($sformatf("QUERY of client %03h sets unused bits %02h", client, cmd.data[15:8]));
      if (!query_open[open])
        fail($sformatf("QUERY of client %03h says open frame %0b, model allows mask %02b", client, open, query_open));
      if (seen == PASS) begin
        if (number != 0)
          fail($sformatf("QUERY of client %03h in PASS gives context %0d", client, number));
        if (mode[client] != PASS) begin
          int c = ctx_of[client];
          bit cancel = 0;
          if (c >= 0)
            cancel = ctxs[c].maybe;
          if (cancel)
            cancel_context(client);
          else
            do_return(client, t, 0, 0);
        end
        return;
      end
      if (query_ctx < 0) begin
        fail($sformatf("QUERY of client %03h says %s but the model has no context for it", client, seen.name()));
        return;
      end
      if (ctxs[query_ctx].maybe)
        ctxs[query_ctx].maybe = 0;
      if (contexts > 0 && number >= contexts)
        fail($sformatf("QUERY of client %03h gives context %0d of %0d", client, number, contexts));
      if (ctxs[query_ctx].dut_number < 0) begin
        foreach (ctxs[i]) begin
          if (i != query_ctx && ctxs[i].slice == s && ctxs[i].dut_number == number && ctx_state(i, t) == 0)
            fail($sformatf("QUERY of client %03h gives context %0d, still in use by client %03h",
                           client, number, ctxs[i].client));
        end
        ctxs[query_ctx].dut_number = number;
      end else if (ctxs[query_ctx].dut_number != number) begin
        fail($sformatf("QUERY of client %03h gives context %0d, earlier %0d", client, number, ctxs[query_ctx].dut_number));
      end
    endfunction

    function void check_counter(longint t);
      int s = slice_of(cmd.client);
      int k = cmd.arg[2:0];
      longint lo = counter_min;
      longint hi = counter_max;
      if (k == 6 && contexts == 0) begin
        if (cmd.data < 8 || cmd.data > 24)
          fail($sformatf("slice %0d reports %0d free contexts after reset, outside 8 to 24", s, cmd.data));
        contexts = cmd.data;
        return;
      end
      if (inject == "counter" && !injected) begin
        lo++;
        hi++;
        injected = 1;
      end
      if (longint'(cmd.data) < lo || longint'(cmd.data) > hi)
        fail($sformatf("COUNTER %0d of slice %0d (edges %0d to %0d) reads %0d, model expects %0d to %0d",
                       k, s, cmd.req_cycle, cmd.ack_cycle, cmd.data, lo, hi));
    endfunction

    // END OF RUN
    function void final_check(longint t);
      for (int client = 0; client < CLIENTS; client++) begin
        settle(client, t);
        for (int i = 0; i < queue_of[client].size(); i++) begin
          entry_t entry = queue_of[client][i];
          if (skippable(entry))
            continue;
          if (ctxs[entry.ctx].released) begin
            fail($sformatf("cell %0d of released client %03h never left rel_", entry.serial, client));
            break;
          end
        end
      end
    endfunction

    function int pending_cells(int s);
      int total = 0;
      foreach (ctxs[i]) begin
        if (ctxs[i].slice == s)
          total += ctxs[i].pending;
      end
      return total;
    endfunction

    function bit needs_query(int client);
      return mode[client] != PASS;
    endfunction

  endclass

endpackage
