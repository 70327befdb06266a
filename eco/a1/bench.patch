--- a/model/rpb_ref_model.sv
+++ b/model/rpb_ref_model.sv
@@ -30,6 +30,7 @@
   localparam logic [3:0] OP_HOLD = 4'd1;
   localparam logic [3:0] OP_RELEASE = 4'd2;
   localparam logic [3:0] OP_DROP = 4'd3;
+  localparam logic [3:0] OP_MCAST = 4'd4;
   localparam logic [3:0] OP_QUERY = 4'd5;
   localparam logic [3:0] OP_COUNTER = 4'd6;
 
@@ -201,6 +202,7 @@
     bit    trace;
     string inject;
     bit    injected;
+    bit    a1;                // revision A1 rules: return on acceptance, op 4 defined
 
     // CLIENT STATE
     mode_e  mode [CLIENTS];
@@ -230,6 +232,10 @@
     longint reset_e1 [$];
     longint reset_r1 [$];
 
+    // MULTICAST PASS CONTROL
+    bit mcast_on;
+    bit mcast_unsure;         // a lost op 4 may or may not have been made
+
     // COMMAND IN PROGRESS
     bit       cmd_active;
     bit       cmd_applied;
@@ -246,6 +252,7 @@
     int overtake_max;
     int overtake_checked;
     int overtake_seen;
+    int overtake_led;
     int cells_stored;
 
     function new(string inject);
@@ -257,7 +264,9 @@
       overtake_max = 0;
       overtake_checked = 0;
       overtake_seen = 0;
+      overtake_led = 0;
       cells_stored = 0;
+      a1 = 0;
       cmd_active = 0;
       cmd_applied = 0;
       cmd_after_reset = 0;
@@ -282,6 +291,8 @@
       ctxs.delete();
       frames.delete();
       cur_frame = -1;
+      mcast_on = 0;
+      mcast_unsure = 0;
       for (int s = 0; s < SLICES; s++) begin
         for (int k = 0; k < 4; k++) begin
           count_lo[s][k] = 0;
@@ -380,6 +391,40 @@
       return 0;
     endfunction
 
+    // In revision A1 a draining client is in PASS only once rel_ has taken
+    // every cell that it must send. Judged at an answer, which comes after
+    // the transfers that it follows.
+    function bit may_answer_pass(int client, longint t);
+      int c = ctx_of[client];
+      if (!may_return(client, t))
+        return 0;
+      if (!a1 || mode[client] != DRAIN || c < 0)
+        return 1;
+      return ctxs[c].pending_mandatory == 0;
+    endfunction
+
+    // 0 clear, 1 set, 2 either, for a first cell sampled at t
+    function int mcast_rule(longint t);
+      if (mcast_unsure)
+        return 2;
+      if (cmd_active && !cmd_applied && cmd.op == OP_MCAST && (cmd.lost || cmd.status == ST_OK) &&
+          t >= cmd.req_cycle && cmd.arg[0] != mcast_on)
+        return 2;
+      return mcast_on;
+    endfunction
+
+    // A multicast frame of a held client passes while the control is set
+    function void mcast_choice(bit mcast, longint t, inout choice_t choice);
+      int rule;
+      if (!mcast)
+        return;
+      rule = mcast_rule(t);
+      if (rule != 0)
+        choice.may_pass = 1;
+      if (rule == 1)
+        choice.may_hold = 0;
+    endfunction
+
     function bit must_return(int client, longint t);
       int c = ctx_of[client];
       if (mode[client] != DRAIN || c < 0)
@@ -576,7 +621,7 @@
       end
     endfunction
 
-    function choice_t decide(int client, longint t);
+    function choice_t decide(int client, longint t, bit mcast);
       choice_t choice;
       int c = ctx_of[client];
       int lo;
@@ -594,12 +639,14 @@
             fail($sformatf("cell of client %03h whose hold is not known to have been made", client));
           ctx_count(c, lo, hi);
           tail(slice_of(client), ctxs[c].quota, lo, hi, t, choice);
+          mcast_choice(mcast, t, choice);
         end
         DRAIN: begin
           choice.may_pass = may_return(client, t);
           choice.may_hold = !must_return(client, t);
           ctx_count(c, lo, hi);
           tail(slice_of(client), ctxs[c].quota, lo, hi, t, choice);
+          mcast_choice(mcast, t, choice);
         end
         FLUSH: begin
           choice.may_pass = !frame_open(client);
@@ -611,7 +658,7 @@
     endfunction
 
     // first-cell decision once the command is made
-    function choice_t decide_after(int client, longint t);
+    function choice_t decide_after(int client, longint t, bit mcast);
       choice_t choice;
       int c = ctx_of[client];
       choice.may_pass = 0;
@@ -622,6 +669,7 @@
         OP_HOLD: begin
           choice.may_hold = 1;
           tail(slice_of(client), int'(cmd.arg[10:0]), 0, 0, t, choice);
+          mcast_choice(mcast, t, choice);
         end
         OP_RELEASE: begin
           if (c >= 0) begin
@@ -635,6 +683,7 @@
               ctx_count(c, lo, hi);
               tail(slice_of(client), ctxs[c].quota, 0, hi, t, choice);
             end
+            mcast_choice(mcast, t, choice);
           end
         end
         OP_DROP: begin
@@ -707,11 +756,11 @@
       frame.first_serial = c.serial;
       frames.push_back(frame);
       cur_frame = frame.id;
-      old_way = decide(client, c.cycle);
+      old_way = decide(client, c.cycle, c.mcast);
       have_new = cmd_active && !cmd_applied && !cmd.lost && cmd.client == client &&
                  cmd.status == ST_OK && c.cycle >= cmd.req_cycle;
       if (have_new)
-        new_way = decide_after(client, c.cycle);
+        new_way = decide_after(client, c.cycle, c.mcast);
       if (c.passed) begin
         // Apply an OK release or drop first, because it found the client still held.
         if (have_new && new_way.may_pass && cmd.op != OP_HOLD) begin
@@ -727,7 +776,9 @@
                          client, c.serial, c.cycle, mode[client].name()));
           frame.verdict = V_PASS;
         end
-        if (mode[client] != PASS)
+        // A multicast frame that the control lets through says nothing of a return
+        if (mode[client] != PASS &&
+            !(c.mcast && mcast_rule(c.cycle) != 0 && (mode[client] == HOLD || mode[client] == DRAIN)))
           do_return(client, c.cycle, 1, c.ready_lows);
         if (trace && c.client >= 0)
           $display("TRACE frame client %03h from cell %0d edge %0d passed", client, c.serial, c.cycle);
@@ -740,7 +791,7 @@
           old_way = either(old_way, new_way);
       end else if (have_new && new_way.may_hold) begin
         apply_command(c.cycle);
-        old_way = decide(client, c.cycle);
+        old_way = decide(client, c.cycle, c.mcast);
       end else begin
         fail($sformatf("frame of client %03h from cell %0d (edge %0d) did not leave pass_ although the client is in %s",
                        client, c.serial, c.cycle, mode[client].name()));
@@ -984,7 +1035,12 @@
       if (overtake_serial[client] == serial) begin
         longint lead = r.cycle - overtake_edge[client];
         overtake_serial[client] = 0;
-        if (lead > 0 && r.ready_lows == overtake_lows[client]) begin
+        if (lead > 0)
+          overtake_led++;
+        if (a1 && lead > 0) begin
+          fail($sformatf("client %03h: a passed cell left pass_ at edge %0d, %0d cycles before its held cell %0d left rel_",
+                         client, overtake_edge[client], lead, serial));
+        end else if (lead > 0 && r.ready_lows == overtake_lows[client]) begin
           overtake_checked++;
           if (lead > overtake_max)
             overtake_max = int'(lead);
@@ -998,7 +1054,7 @@
     // COMMANDS
     function bit could_pass(int client, longint t);
       settle(client, t);
-      return mode[client] == PASS || may_return(client, t);
+      return mode[client] == PASS || may_answer_pass(client, t);
     endfunction
 
     function int status_allowed(longint t);
@@ -1017,7 +1073,7 @@
       busy_possible = sweep >= 0 && from < sweep + SWEEP_CYCLES + SWEEP_SLACK;
       normal_possible = sweep < 0 || cmd.ack_cycle > sweep + SWEEP_CYCLES;
       known = cmd.op == OP_HOLD || cmd.op == OP_RELEASE || cmd.op == OP_DROP ||
-              cmd.op == OP_QUERY || cmd.op == OP_COUNTER;
+              cmd.op == OP_QUERY || cmd.op == OP_COUNTER || (a1 && cmd.op == OP_MCAST);
       if (busy_possible)
         mask |= 1 << ST_BUSY;
       if (!known && (busy_possible || normal_possible))
@@ -1042,7 +1098,7 @@
         OP_DROP: begin
           if (mode[client] == HOLD || mode[client] == DRAIN)
             mask |= 1 << ST_OK;
-          if (mode[client] == PASS || mode[client] == FLUSH || may_return(client, t))
+          if (mode[client] == PASS || mode[client] == FLUSH || may_answer_pass(client, t))
             mask |= 1 << ST_REFUSED;
         end
         default: mask |= 1 << ST_OK;
@@ -1057,11 +1113,12 @@
       if (cmd.op == OP_QUERY) begin
         settle(client, t);
         query_modes |= 1 << mode[client];
-        if (may_return(client, t))
+        if (may_answer_pass(client, t))
           query_modes |= 1 << PASS;
         if (mode[client] != PASS)
           query_ctx = ctx_of[client];
-        if (mode[client] == PASS || mode[client] == FLUSH || frame_active(client) != frame_open(client))
+        if (mode[client] == PASS || mode[client] == FLUSH || frame_active(client) != frame_open(client) ||
+            passing(client))
           query_open |= 3;
         else if (frame_open(client))
           query_open |= 2;
@@ -1126,7 +1183,7 @@
       if (!(cmd.status == ST_OK && cmd.op == OP_DROP))
         settle(client, t);
       c = ctx_of[client];
-      if (c >= 0 && cmd.op != OP_QUERY && cmd.op != OP_COUNTER) begin
+      if (c >= 0 && cmd.op != OP_QUERY && cmd.op != OP_COUNTER && cmd.op != OP_MCAST) begin
         if (ctxs[c].maybe) begin
           if (cmd.status == ST_REFUSED && cmd.op != OP_HOLD) begin
             cancel_context(client);
@@ -1194,6 +1251,10 @@
           if (empty && !frame_open(client) && !passing(client))
             do_return(client, t, 0, 0);
         end
+        OP_MCAST: begin
+          mcast_on = cmd.arg[0];
+          mcast_unsure = 0;
+        end
         default: ;
       endcase
     endfunction
@@ -1234,6 +1295,8 @@
 
     function void finish_lost(longint t);
       int client = cmd.client;
+      if (a1 && cmd.op == OP_MCAST && cmd.arg[0] != mcast_on)
+        mcast_unsure = 1;
       if (cmd_after_reset)
         return;
       if (cmd.op == OP_HOLD) begin
--- a/tb/rpb_tb.sv
+++ b/tb/rpb_tb.sv
@@ -45,6 +45,7 @@
 
   // SETTINGS
   string test_name;
+  bit rev_a0;
   string next_test;
   int unsigned seed;
   int unsigned next_seed;
@@ -169,6 +170,7 @@
   int latency_min;
   int latency_max;
   int passed_cells;
+  int overtaking_cells;
   bit pass_injected;
 
   realtime test_start;
@@ -278,6 +280,7 @@
       random_length = 12000;
     trace = $test$plusargs("trace");
     reset_edge_start = $test$plusargs("reset_edge_start");
+    rev_a0 = $test$plusargs("rev=a0");
   endfunction
 
   // CLOCKS
@@ -687,6 +690,11 @@
     expect_command(op, client, arg, expected, data);
   endtask
 
+  // Op 4 is defined from revision A1 on
+  function automatic logic [1:0] odd_op_status(input logic [3:0] op);
+    return op == OP_MCAST && !rev_a0 ? ST_OK : ST_UNKNOWN;
+  endfunction
+
   task automatic query(input logic [11:0] client, output logic [15:0] data);
     expect_command(OP_QUERY, client, 16'h0, ST_OK, data);
   endtask
@@ -831,6 +839,50 @@
     end
   endfunction
 
+  // PASSED CELLS AHEAD OF HELD ONES
+  // A passed cell of the client, sampled at or after serial first, overtakes
+  // when an earlier cell of the same client is still to leave rel_ at the
+  // edge that launches the passed cell onto pass_.
+  function automatic int overtakes(input logic [11:0] client, input int first, output int worst);
+    int count = 0;
+    worst = 0;
+    for (int i = first; i < cells.size(); i++) begin
+      longint launch;
+      longint latest = -1;
+      if (cells[i].client != client || !cells[i].passed)
+        continue;
+      launch = cells[i].cycle + PASS_LATENCY;
+      foreach (rels[j]) begin
+        if (rels[j].client == client && rels[j].data[31:0] < i && rels[j].cycle > latest)
+          latest = rels[j].cycle;
+      end
+      if (latest > launch) begin
+        count++;
+        if (int'(latest - launch) > worst)
+          worst = int'(latest - launch);
+      end
+    end
+    return count;
+  endfunction
+
+  // Revision A1 allows no overtake. The lead in A0 is printed only, since its
+  // bound holds only while rel_ready stays high.
+  task automatic judge_overtakes(input string what, input logic [11:0] clients [$], input int first);
+    int total = 0;
+    int worst = 0;
+    foreach (clients[k]) begin
+      int lead;
+      total += overtakes(clients[k], first, lead);
+      if (lead > worst)
+        worst = lead;
+    end
+    overtaking_cells += total;
+    $display("NOTE %s: %0d passed cells ahead of a held cell of their client, longest lead %0d cycles", what, total, worst);
+    if (!rev_a0 && total > 0)
+      bench_fail($sformatf("%s: %0d passed cells left pass_ before a held cell of their client left rel_ (lead up to %0d cycles)",
+                           what, total, worst));
+  endtask
+
   // RETURN AGAINST A STREAM OF FIRST CELLS
   // One-cell frames of the client keep arriving every few cycles while a
   // RELEASE or DROP empties its context, so the return meets a first cell at
@@ -1079,7 +1131,7 @@
     // every command in PASS
     for (int op = 0; op < 16; op++) begin
       if (op != OP_HOLD && op != OP_RELEASE && op != OP_DROP && op != OP_QUERY && op != OP_COUNTER)
-        issue(4'(op), probe, 16'h07ff, ST_UNKNOWN);
+        issue(4'(op), probe, op == OP_MCAST ? 16'h07fe : 16'h07ff, odd_op_status(4'(op)));
     end
     expect_mode(probe, PASS);
     issue(OP_COUNTER, probe, 16'hfff8 | 16'd6, ST_OK);
@@ -1089,7 +1141,7 @@
 
     // every command in HOLD
     foreach (odd_ops[i])
-      issue(odd_ops[i], probe, 16'h0, ST_UNKNOWN);
+      issue(odd_ops[i], probe, 16'h0, odd_op_status(odd_ops[i]));
     expect_mode(probe, HOLD);
     issue(OP_HOLD, probe, 16'd10, ST_REFUSED);
     frame(probe, 2);
@@ -1100,7 +1152,7 @@
     // DRAIN kept by an open frame
     issue(OP_RELEASE, probe, 16'ha0a0, ST_OK);
     for (int i = 0; i < 3; i++)
-      issue(odd_ops[i], probe, 16'h0, ST_UNKNOWN);
+      issue(odd_ops[i], probe, 16'h0, odd_op_status(odd_ops[i]));
     expect_mode(probe, DRAIN);
     issue(OP_HOLD, probe, 16'd10, ST_REFUSED);
     issue(OP_RELEASE, probe, 16'h0b0b, ST_REFUSED);
@@ -1111,7 +1163,7 @@
 
     // FLUSH kept by the same frame
     for (int i = 0; i < 2; i++)
-      issue(odd_ops[i], probe, 16'h0, ST_UNKNOWN);
+      issue(odd_ops[i], probe, 16'h0, odd_op_status(odd_ops[i]));
     expect_mode(probe, FLUSH);
     issue(OP_HOLD, probe, 16'd10, ST_REFUSED);
     issue(OP_RELEASE, probe, 16'h0c0c, ST_REFUSED);
@@ -1379,6 +1431,9 @@
     logic [11:0] parked = client_id(1, 150);
     logic [11:0] reheld = client_id(3, 151);
     logic [11:0] draining [4];
+    logic [11:0] window_clients [$];
+    logic [11:0] short_clients [$];
+    int first_serial;
     startup();
 
     // overtaking window
@@ -1399,11 +1454,21 @@
     for (int s = 0; s < SLICES; s++)
       issue(OP_RELEASE, client_id(s, 41 + s), 16'(16'h4100 + s), ST_OK);
     set_ready(READY_HIGH);
+    first_serial = cells.size();
     probe_traffic(1600, 2);
     wait_plan();
     wait_quiet();
+    for (int s = 0; s < SLICES; s++) begin
+      window_clients.push_back(client_id(s, 40 + s));
+      window_clients.push_back(client_id(s, 41 + s));
+    end
+    judge_overtakes("overtaking window", window_clients, first_serial);
+
+    // short chains behind a stalled release channel
+    short_chains(short_clients);
 
     // random and long-low rel_ready
+    first_serial = cells.size();
     for (int i = 0; i < 4; i++) begin
       draining[i] = client_id(2 * i, 222);
       issue(OP_HOLD, draining[i], 16'd2047, ST_OK);
@@ -1431,8 +1496,13 @@
     wait_cycles(400);
     set_ready(READY_HIGH);
     wait_quiet();
+    short_clients.delete();
+    foreach (draining[i])
+      short_clients.push_back(draining[i]);
+    judge_overtakes("random and long-low rel_ready", short_clients, first_serial);
 
     // last cell parked in the release FIFO
+    first_serial = cells.size();
     issue(OP_HOLD, parked, 16'd2047, ST_OK);
     frame(parked, 1);
     frame(parked, 1);
@@ -1448,6 +1518,9 @@
     frame(parked, 2);
     wait_plan();
     wait_quiet();
+    short_clients.delete();
+    short_clients.push_back(parked);
+    judge_overtakes("last cell parked", short_clients, first_serial);
 
     // late accept after a new hold
     issue(OP_HOLD, reheld, 16'd2047, ST_OK);
@@ -1476,6 +1549,8 @@
       issue(OP_RELEASE, reheld, 16'h0b0b, ST_OK);
     end else begin
       $display("NOTE client %03h still in mode %0d after its cells were read; late-accept case not reached", reheld, data[1:0]);
+      if (!rev_a0 && data[1:0] !== DRAIN)
+        bench_fail($sformatf("client %03h is in mode %0d with its last cell not accepted, expected DRAIN", reheld, data[1:0]));
       set_ready(READY_HIGH);
     end
 
@@ -1486,8 +1561,65 @@
       drop_after_read(client_id(5, 62), delay);
 
     finish_run(8'b0010_1010);
-    $display("FIGURE a0_overtake_window_cycles %0d", model.overtake_max);
-    $display("NOTE a0 overtakes seen %0d, judged with rel_ready high %0d", model.overtake_seen, model.overtake_checked);
+    if (rev_a0) begin
+      $display("FIGURE a0_overtake_window_cycles %0d", model.overtake_max);
+      $display("NOTE a0 overtakes seen %0d, judged with rel_ready high %0d", model.overtake_seen, model.overtake_checked);
+    end else begin
+      $display("FIGURE a1_overtaking_cells %0d", overtaking_cells + model.overtake_led);
+    end
+  endtask
+
+  // SHORT CHAINS BEHIND A STALLED RELEASE CHANNEL
+  // Every chain fits into the slice output FIFO and the release FIFO, so the
+  // drain reads all of it while rel_ready is low. Frames of the released
+  // clients keep coming through long low periods of rel_ready and short high
+  // ones. In A0 they pass as soon as the last cell is read; in A1 they are
+  // stored until rel_ has taken it.
+  task automatic short_chains(output logic [11:0] clients [$]);
+    int first;
+    clients.delete();
+    for (int s = 0; s < SLICES; s++) begin
+      clients.push_back(client_id(s, 260 + s));
+      issue(OP_HOLD, clients[s], 16'd2047, ST_OK);
+      frame(clients[s], 3);
+      frame(clients[s], 2);
+    end
+    wait_plan();
+    wait_cycles(20);
+    first = cells.size();
+    set_ready(READY_LOW);
+    for (int s = 0; s < SLICES; s++)
+      issue(OP_RELEASE, clients[s], 16'(16'h4800 + s), ST_OK);
+    for (int round = 0; round < 3; round++) begin
+      for (int i = 0; i < 300; i++) begin
+        if (i % 3 == 0)
+          frame(clients[(i / 3 + round) % SLICES], 1 + i % 2);
+        else
+          idle(1);
+      end
+      wait_plan();
+      set_ready(READY_HIGH);
+      wait_cycles(4 + 2 * round);
+      set_ready(READY_LOW);
+    end
+    for (int i = 0; i < 200; i++) begin
+      if (i % 4 == 0)
+        frame(clients[i / 4 % SLICES], 1);
+      else
+        idle(1);
+    end
+    wait_plan();
+    wait_cycles(200);
+    set_ready(READY_HIGH);
+    for (int i = 0; i < 400; i++) begin
+      if (i % 4 == 0)
+        frame(clients[i / 4 % SLICES], 1);
+      else
+        idle(1);
+    end
+    wait_plan();
+    wait_quiet();
+    judge_overtakes("short chains with rel_ready low", clients, first);
   endtask
 
   // DROP DURING A DRAIN
@@ -2122,6 +2254,8 @@
         command(OP_QUERY, who, 16'h0, status, data);
       else if (pick < 20)
         command(OP_COUNTER, who, 16'(below(8)), status, data);
+      else if (!rev_a0 && pick < 24)
+        command(OP_MCAST, who, 16'(rand32()), status, data);
       else if (seen == PASS && pick < 55)
         command(OP_HOLD, who, chance(70) ? 16'd2047 : 16'(below(300)), status, data);
       else if (seen == HOLD && pick < 80)
@@ -2307,6 +2441,145 @@
     finish_run(8'hff);
   endtask
 
+  // MULTICAST PASS CONTROL
+  // Op 4 sets or clears the control in every slice, and the answer is the
+  // owning slice's. While the control is set, a multicast frame of a HOLD or
+  // DRAIN client passes, while FLUSH still discards it. A0 answers op 4
+  // UNKNOWN, so there every frame below is judged as with the control clear.
+  bit mcast_works;
+
+  // One group of frames, planned, sent and then judged as passed or not
+  task automatic send_group(input string what, input bit pass_expected, input logic [11:0] client, input int frames,
+                            input bit mcast);
+    int first;
+    int passed = 0;
+    int total;
+    wait_plan();
+    first = cells.size();
+    for (int f = 0; f < frames; f++) begin
+      frame(client, 1 + f % 3, mcast);
+      idle(2);
+    end
+    wait_plan();
+    wait_cycles(PASS_LATENCY + 4);
+    total = cells.size() - first;
+    for (int i = first; i < cells.size(); i++)
+      passed += cells[i].passed;
+    $display("NOTE %s: %0d of %0d cells passed", what, passed, total);
+    if (passed != (pass_expected ? total : 0))
+      bench_fail($sformatf("%s: %0d of %0d cells of client %03h passed, expected %0s", what, passed, total, client,
+                           pass_expected ? "all" : "none"));
+  endtask
+
+  task automatic set_mcast(input logic [11:0] client, input logic [15:0] arg);
+    logic [15:0] data;
+    expect_command(OP_MCAST, client, arg, mcast_works ? ST_OK : ST_UNKNOWN, data);
+    if (data !== 16'h0)
+      bench_fail($sformatf("op 4 answered with data %04h", data));
+  endtask
+
+  task automatic test_mcast();
+    logic [1:0] status;
+    logic [15:0] data;
+    logic [31:0] value;
+    logic [15:0] stored_before;
+    logic [15:0] stored_after;
+    logic [11:0] held_client = client_id(2, 120);
+    logic [11:0] draining = client_id(6, 121);
+    logic [11:0] flushing = client_id(4, 122);
+    logic [11:0] after_reset = client_id(3, 123);
+    mcast_works = !rev_a0;
+
+    // busy during the sweep
+    while (rst_n !== 1'b1)
+      @(posedge clk);
+    command(OP_MCAST, held_client, 16'h0001, status, data, 1'b1);
+    if (status !== (rev_a0 ? ST_UNKNOWN : ST_BUSY))
+      bench_fail($sformatf("op 4 in the first reg_clk cycle after the core reset answered %0d", status));
+    startup();
+
+    // control clear after the reset and after the busy answer: multicast frames of held clients are stored
+    issue(OP_HOLD, held_client, 16'd2047, ST_OK);
+    issue(OP_HOLD, draining, 16'd2047, ST_OK);
+    issue(OP_HOLD, flushing, 16'd2047, ST_OK);
+    read_counter(2, 3, stored_before);
+    send_group("HOLD, control clear, multicast", 0, held_client, 4, 1);
+    send_group("HOLD, control clear, unicast", 0, held_client, 2, 0);
+    read_counter(2, 3, stored_after);
+    if (16'(stored_after - stored_before) !== 16'd4)
+      bench_fail($sformatf("counter 3 of slice 2 grew by %0d over 4 stored multicast frames", 16'(stored_after - stored_before)));
+
+    // answered by every slice, the result register follows
+    for (int s = 0; s < SLICES; s++)
+      set_mcast(client_id(s, 3 + 61 * s), 16'hfffe);
+    cfg_read(ADDR_RESULT, value);
+    if (value !== {16'h0, 14'h0, mcast_works ? ST_OK : ST_UNKNOWN})
+      bench_fail($sformatf("RESULT reads %08h after op 4", value));
+    send_group("HOLD, control cleared by bit 0, multicast", 0, held_client, 2, 1);
+
+    // control set from another slice's client: multicast frames pass
+    set_mcast(client_id(5, 17), 16'h0001);
+    read_counter(2, 3, stored_before);
+    send_group("HOLD, control set, multicast", mcast_works, held_client, 5, 1);
+    send_group("HOLD, control set, unicast", 0, held_client, 3, 0);
+    read_counter(2, 3, stored_after);
+    if (16'(stored_after - stored_before) !== (mcast_works ? 16'd0 : 16'd5))
+      bench_fail($sformatf("counter 3 of slice 2 grew by %0d over 5 multicast frames with the control set",
+                           16'(stored_after - stored_before)));
+    expect_mode(held_client, HOLD);
+
+    // a draining client whose chain is longer than the output FIFO and the release FIFO hold
+    frame(draining, 20);
+    frame(draining, 20, 1);
+    wait_plan();
+    wait_cycles(20);
+    set_ready(READY_LOW);
+    issue(OP_RELEASE, draining, 16'h6c6c, ST_OK);
+    send_group("DRAIN, control set, multicast", mcast_works, draining, 4, 1);
+    send_group("DRAIN, control set, unicast", 0, draining, 2, 0);
+    expect_mode(draining, DRAIN);
+    set_ready(READY_HIGH);
+    wait_quiet(32);
+    wait_cycles(40);
+    expect_mode(draining, PASS);
+
+    // a flushing client: a long queue keeps it in FLUSH, and its frames are discarded
+    for (int f = 0; f < 8; f++)
+      frame(flushing, FRAME_LIMIT);
+    wait_plan();
+    wait_cycles(20);
+    issue(OP_DROP, flushing, 16'h0, ST_OK);
+    send_group("FLUSH, control set, multicast", 0, flushing, 4, 1);
+    expect_mode(flushing, FLUSH);
+    wait_pass(flushing);
+
+    // control cleared by bit 0 alone
+    set_mcast(client_id(0, 400), 16'hfffe);
+    send_group("HOLD, control cleared, multicast", 0, held_client, 3, 1);
+    issue(OP_RELEASE, held_client, 16'h6b6b, ST_OK);
+    wait_quiet(32);
+
+    // a register-port reset leaves the control as it is
+    set_mcast(client_id(1, 401), 16'h8001);
+    reg_reset(reset_length(), 1'b1);
+    issue(OP_HOLD, held_client, 16'd2047, ST_OK);
+    send_group("HOLD, control set before a register-port reset, multicast", mcast_works, held_client, 3, 1);
+    issue(OP_RELEASE, held_client, 16'h6a6a, ST_OK);
+    wait_quiet(32);
+
+    // the core reset clears it
+    core_reset(reset_length(), 1'b1);
+    after_core_reset(0);
+    issue(OP_HOLD, after_reset, 16'd2047, ST_OK);
+    send_group("HOLD, after the core reset, multicast", 0, after_reset, 3, 1);
+    expect_counter(3, 3, 3);
+    set_mcast(client_id(3, 402), 16'h0001);
+    send_group("HOLD, control set after the core reset, multicast", mcast_works, after_reset, 3, 1);
+    set_mcast(client_id(7, 403), 16'h0000);
+    issue(OP_RELEASE, after_reset, 16'h6d6d, ST_OK);
+    finish_run(8'b0111_1100);
+  endtask
+
   // REGISTER-PORT RESET ALONE
   // RESULT is 0 after either reset. The reset falls at the given offset after
   // a rising edge of reg_clk and stays low for exactly the given time.
@@ -2573,6 +2846,7 @@
   function automatic void make_model();
     model = new(inject);
     model.trace = trace;
+    model.a1 = !rev_a0;
   endfunction
 
   task automatic run_test(input string name);
@@ -2586,6 +2860,7 @@
       "sweep": test_sweep();
       "random": test_random(random_length);
       "contexts": test_contexts();
+      "mcast": test_mcast();
       "register_reset": test_register_reset();
       "drop_in_frame": test_drop_in_frame();
       default: bench_fail($sformatf("unknown test %s", name));
@@ -2656,6 +2931,7 @@
     latency_min = 1000;
     latency_max = 0;
     passed_cells = 0;
+    overtaking_cells = 0;
     pass_injected = 0;
     last_result = 32'h0;
     result_known = 1;
