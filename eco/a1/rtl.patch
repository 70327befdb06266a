--- a/rtl/slice/rpb_command.sv
+++ b/rtl/slice/rpb_command.sv
@@ -55,12 +55,16 @@
   output logic [63:0]               state_write_mask,
   output logic                      forward_valid,
   output logic [8:0]                forward_client,
-  output logic [6:0]                forward_entry
+  output logic [6:0]                forward_entry,
+
+  // MULTICAST PASS CONTROL
+  output logic                      mcast_pass
 );
 
   localparam logic [2:0] OP_HOLD    = 3'd1;
   localparam logic [2:0] OP_RELEASE = 3'd2;
   localparam logic [2:0] OP_DROP    = 3'd3;
+  localparam logic [2:0] OP_MCAST   = 3'd4;
   localparam logic [2:0] OP_QUERY   = 3'd5;
   localparam logic [2:0] OP_COUNTER = 3'd6;
 
@@ -94,6 +98,7 @@
   logic [1:0]           new_mode;
   logic [4:0]           new_ctx;
   logic                 command_write;
+  logic                 mcast_write;
 
   logic [CONTEXTS-1:0]  pass_request;
   logic [CONTEXTS-1:0]  free_ready;
@@ -194,6 +199,8 @@
       OP_COUNTER: begin
         result = counter_value;
       end
+      OP_MCAST: begin
+      end
       default: begin
         known = 1'b0;
       end
@@ -237,11 +244,21 @@
     end
   end
 
+  // MULTICAST PASS CONTROL
+  assign mcast_write = valid_q && op_q == OP_MCAST && !sweeping;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      mcast_pass <= 1'b0;
+    end else if (mcast_write) begin
+      mcast_pass <= arg_q[0];
+    end
+  end
+
   // RETURN TO PASS
-  // Revision A0 writes PASS once the drain has read the last cell. Revision
-  // A1 gates the same request with outstanding_zero, which moves the write
-  // to the accept of that cell.
-  assign pass_request = return_ready;
+  // The request waits for outstanding_zero as well, so PASS is written only
+  // once rel_ has accepted every cell read from the context.
+  assign pass_request = return_ready & outstanding_zero;
 
   always_comb begin
     pass_pick   = '0;
--- a/rtl/slice/rpb_slice.sv
+++ b/rtl/slice/rpb_slice.sv
@@ -91,6 +91,7 @@
   logic                      pool_drop;
   logic                      cut_cell;
   logic                      mcast_frame;
+  logic                      mcast_pass;
 
   logic                      store_valid;
   logic [4:0]                store_ctx;
@@ -216,6 +217,7 @@
     .state_write_client (forward_client),
     .state_write_entry  (forward_entry),
     .sweeping           (sweeping),
+    .mcast_pass         (mcast_pass),
     .below_quota        (below_quota),
     .pool_ok            (pool_ok),
     .admit_valid        (admit_valid),
@@ -298,7 +300,8 @@
     .state_write_mask   (state_write_mask),
     .forward_valid      (forward_valid),
     .forward_client     (forward_client),
-    .forward_entry      (forward_entry)
+    .forward_entry      (forward_entry),
+    .mcast_pass         (mcast_pass)
   );
 
   // CONTEXTS
--- a/rtl/slice/rpb_verdict.sv
+++ b/rtl/slice/rpb_verdict.sv
@@ -26,6 +26,7 @@
   input  logic [8:0]          state_write_client,
   input  logic [6:0]          state_write_entry,
   input  logic                sweeping,
+  input  logic                mcast_pass,
 
   // ADMISSION
   input  logic [CONTEXTS-1:0] below_quota,
@@ -103,6 +104,9 @@
   logic         continues;
   logic         first;
   logic         drop_seen;
+  logic         held_mode;
+  logic         mcast_through;
+  logic         pass_first;
   logic         held;
   logic         quota_ok;
   logic         admit_first;
@@ -171,11 +175,15 @@
     end
   end
 
-  assign held        = mode == MODE_HOLD || mode == MODE_DRAIN;
-  assign admit_first = held && quota_ok && pool_ok;
+  // A multicast frame of a held client passes while the control bit is set
+  assign held_mode     = mode == MODE_HOLD || mode == MODE_DRAIN;
+  assign mcast_through = held_mode && b_mcast && mcast_pass;
+  assign held          = held_mode && !mcast_through;
+  assign pass_first    = mode == MODE_PASS || mcast_through;
+  assign admit_first   = held && quota_ok && pool_ok;
 
   always_comb begin
-    if (mode == MODE_PASS) begin
+    if (pass_first) begin
       first_kind = KIND_PASS;
     end else if (mode == MODE_FLUSH) begin
       first_kind = KIND_DISCARD;
@@ -220,7 +228,7 @@
       store_valid <= 1'b0;
     end else begin
       vd_valid    <= b_valid;
-      vd_pass     <= first ? mode == MODE_PASS : (continues && open_kind == KIND_PASS);
+      vd_pass     <= first ? pass_first : (continues && open_kind == KIND_PASS);
       store_valid <= admit_valid;
     end
     store_ctx   <= admit_ctx;
--- a/rtl/top/rpb_cfg_core.sv
+++ b/rtl/top/rpb_cfg_core.sv
@@ -29,6 +29,7 @@
   localparam logic [3:0]  OP_HOLD      = 4'd1;
   localparam logic [3:0]  OP_RELEASE   = 4'd2;
   localparam logic [3:0]  OP_DROP      = 4'd3;
+  localparam logic [3:0]  OP_MCAST     = 4'd4;
   localparam logic [3:0]  OP_QUERY     = 4'd5;
   localparam logic [3:0]  OP_COUNTER   = 4'd6;
 
@@ -59,6 +60,7 @@
   logic [11:0]      command_client;
   logic             is_command;
   logic             op_to_owner;
+  logic             op_to_all;
   logic [7:0]       target;
   logic             issue;
   logic [31:0]      read_value;
@@ -171,19 +173,22 @@
   end
 
   // OP DECODE
-  // Revision A1 sends op 4 to every slice. It then only has to set every bit
-  // of target, because the wait and the merge below already serve a mask.
+  // Op 4 is launched to every slice, and only the owner's answer is awaited
+  // and kept. All slices take a command in the same cycle and answer it after
+  // the same number of cycles, so no other slice's answer is left over for the
+  // next command.
 
   always_comb begin
     case (command_op)
-      OP_HOLD, OP_RELEASE, OP_DROP, OP_QUERY, OP_COUNTER:
+      OP_HOLD, OP_RELEASE, OP_DROP, OP_MCAST, OP_QUERY, OP_COUNTER:
         op_to_owner = 1'b1;
       default:
         op_to_owner = 1'b0;
     endcase
   end
 
-  assign target = op_to_owner ? 8'b1 << command_client[11:9] : 8'h00;
+  assign op_to_all = command_op == OP_MCAST;
+  assign target    = op_to_owner ? 8'b1 << command_client[11:9] : 8'h00;
 
   // COMMAND LAUNCH AND CHANNEL
 
@@ -191,7 +196,7 @@
     if (!rst_n)
       launch_valid <= '0;
     else
-      launch_valid <= issue ? target : 8'h00;
+      launch_valid <= issue ? target | {8{op_to_all}} : 8'h00;
   end
 
   always_ff @(posedge clk) begin
