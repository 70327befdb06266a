// Queue manager that holds the contexts and decides when each one completes.
module rpb_queue #(
  parameter int CONTEXTS = 16
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // COMMANDS
  input  logic                      command_cycle,
  input  logic                      hold_valid,
  input  logic                      release_valid,
  input  logic                      drop_valid,
  input  logic [4:0]                command_ctx,
  input  logic [8:0]                hold_client,
  input  logic [10:0]               hold_quota,
  input  logic [15:0]               release_tunnel,
  input  logic                      pass_valid,
  input  logic [4:0]                pass_ctx,
  input  logic                      free_valid,
  input  logic [4:0]                free_ctx,

  // LOOKUP
  input  logic                      lookup_valid,
  input  logic [8:0]                lookup_client,
  input  logic                      admit_valid,
  input  logic [4:0]                admit_ctx,
  input  logic                      close_valid,
  input  logic [4:0]                close_ctx,
  input  logic                      open_valid,
  input  logic                      open_has_ctx,
  input  logic [4:0]                open_ctx,
  output logic [CONTEXTS-1:0]       below_quota,

  // STORE
  input  logic                      store_valid,
  input  logic [4:0]                store_ctx,
  input  logic [9:0]                store_cell,
  input  logic                      store_eof,
  input  logic [4:0]                store_bytes,
  output logic                      store_queue_nonempty,
  output logic [9:0]                store_tail,
  output logic                      store_tail_eof,
  output logic [4:0]                store_tail_bytes,

  // DRAIN
  input  logic                      drain_active,
  input  logic [4:0]                drain_ctx,
  input  logic                      take_valid,
  input  logic                      take_read,
  input  logic                      take_eof,
  input  logic                      chain_end,
  input  logic                      park_valid,
  input  logic [9:0]                park_head,
  input  logic                      order_push,
  input  logic [4:0]                order_push_ctx,
  input  logic                      order_pop,
  input  logic                      order_pop_early,
  input  logic [4:0]                order_pop_ctx,
  output logic [1:0]                drain_mode,
  output logic [9:0]                drain_tail,
  output logic                      drain_tail_eof,
  output logic [4:0]                drain_tail_bytes,
  output logic                      drain_sof_next,
  output logic [8:0]                drain_client,
  output logic [15:0]               drain_tunnel,
  output logic [9:0]                start_head,
  output logic [CONTEXTS-1:0]       drainable,
  output logic [CONTEXTS-1:0]       sendable,
  output logic [CONTEXTS-1:0]       in_order,
  output logic [CONTEXTS-1:0]       queue_nonempty,

  // ACCEPT PINS
  input  logic                      dr_accept,
  input  logic [4:0]                dr_accept_ctx,

  // COMPLETION
  output logic [CONTEXTS-1:0]       ctx_used,
  output logic [CONTEXTS-1:0]       ctx_returned,
  output logic [CONTEXTS-1:0][1:0]  ctx_mode,
  output logic [CONTEXTS-1:0][8:0]  ctx_client,
  output logic [CONTEXTS-1:0]       return_ready,
  output logic [CONTEXTS-1:0]       outstanding_zero
);

  localparam logic [1:0] MODE_DRAIN = 2'd2;
  localparam logic [1:0] MODE_FLUSH = 2'd3;

  logic                      accept_q;
  logic [4:0]                accept_ctx_q;
  logic [CONTEXTS-1:0][15:0] ctx_tunnel;
  logic [CONTEXTS-1:0][9:0]  ctx_head;
  logic [CONTEXTS-1:0][9:0]  ctx_tail;
  logic [CONTEXTS-1:0]       ctx_tail_eof;
  logic [CONTEXTS-1:0][4:0]  ctx_tail_bytes;
  logic [CONTEXTS-1:0]       ctx_sof_next;
  logic [CONTEXTS-1:0]       count_zero;
  logic [CONTEXTS-1:0]       frame_open;
  logic [CONTEXTS-1:0]       lookup_here;
  logic [CONTEXTS-1:0]       drain_here;

  // ACCEPT INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= dr_accept;
    end
    accept_ctx_q <= dr_accept_ctx;
  end

  // CONTEXTS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic command_here;
    logic admit_here;
    logic close_here;
    logic store_here;
    logic take_here;
    logic accept_here;
    logic pass_here;
    logic free_here;
    logic push_here;
    logic pop_here;
    logic pop_may_here;
    logic clock_enable;

    assign command_here = command_ctx == 5'(c);
    assign admit_here   = admit_ctx == 5'(c);
    assign close_here   = close_valid && close_ctx == 5'(c);
    assign store_here   = store_valid && store_ctx == 5'(c);
    assign take_here    = drain_ctx == 5'(c);
    assign accept_here  = accept_q && accept_ctx_q == 5'(c);
    assign pass_here    = pass_valid && pass_ctx == 5'(c);
    assign free_here    = free_valid && free_ctx == 5'(c);
    assign push_here    = order_push && order_push_ctx == 5'(c);
    assign pop_here     = order_pop && order_pop_ctx == 5'(c);
    assign pop_may_here = order_pop_early && order_pop_ctx == 5'(c);
    assign drain_here[c] = drain_active && take_here;

    // The admit decision comes from the state table read too late for a clock
    // gate's enable, so the cell count, the only register it changes, runs on
    // the free clock. The order push, the return to PASS and the free each come
    // out of a priority pick over all contexts, so the gate opens for every
    // context that the pick could choose. The pop at the end of a walk is
    // decided late, so the gate opens for the head of the drain order in
    // every cycle in which a pop can come.
    assign clock_enable = command_cycle | close_here | store_here | drain_here[c] | accept_here
                        | pop_may_here | (sendable[c] && !in_order[c]) | (drainable[c] && count_zero[c])
                        | (ctx_used[c] && ctx_returned[c] && outstanding_zero[c]);

    rpb_context u_context (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .clock_enable     (clock_enable),
      .hold_init        (hold_valid && command_here),
      .hold_client      (hold_client),
      .hold_quota       (hold_quota),
      .release_cmd      (release_valid && command_here),
      .release_tunnel   (release_tunnel),
      .drop_cmd         (drop_valid && command_here),
      .pass_written     (pass_here),
      .free_ctx         (free_here),
      .admit            (admit_valid && admit_here),
      .close_frame      (close_here),
      .store            (store_here),
      .store_cell       (store_cell),
      .store_eof        (store_eof),
      .store_bytes      (store_bytes),
      .take             (take_valid && take_here),
      .take_read        (take_read && take_here),
      .take_eof         (take_eof),
      .chain_end        (chain_end && take_here),
      .park             (park_valid && take_here),
      .park_head        (park_head),
      .accept           (accept_here),
      .order_push       (push_here),
      .order_pop        (pop_here),
      .used             (ctx_used[c]),
      .returned         (ctx_returned[c]),
      .mode             (ctx_mode[c]),
      .client           (ctx_client[c]),
      .tunnel           (ctx_tunnel[c]),
      .head             (ctx_head[c]),
      .tail             (ctx_tail[c]),
      .tail_eof         (ctx_tail_eof[c]),
      .tail_bytes       (ctx_tail_bytes[c]),
      .sof_next         (ctx_sof_next[c]),
      .queue_nonempty   (queue_nonempty[c]),
      .in_order         (in_order[c]),
      .below_quota      (below_quota[c]),
      .count_zero       (count_zero[c]),
      .outstanding_zero (outstanding_zero[c]),
      .sendable         (sendable[c])
    );

    // COMPLETION TERMS
    assign drainable[c]   = ctx_used[c] && !ctx_returned[c] && (ctx_mode[c] == MODE_DRAIN || ctx_mode[c] == MODE_FLUSH);
    assign frame_open[c]  = open_valid && open_has_ctx && open_ctx == 5'(c);
    assign lookup_here[c] = lookup_valid && lookup_client == ctx_client[c];

    // A cell at the verdict stage sees no state write of its own cycle, so
    // one of this client there holds the return for a cycle.
    assign return_ready[c] = drainable[c] && count_zero[c] && !frame_open[c] && !lookup_here[c] && !drain_here[c];
  end

  // SELECTED CONTEXT VIEWS
  always_comb begin
    store_queue_nonempty = 1'b0;
    store_tail           = '0;
    store_tail_eof       = 1'b0;
    store_tail_bytes     = '0;
    drain_mode           = '0;
    drain_tail           = '0;
    drain_tail_eof       = 1'b0;
    drain_tail_bytes     = '0;
    drain_sof_next       = 1'b0;
    drain_client         = '0;
    drain_tunnel         = '0;
    start_head           = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (store_ctx == 5'(c)) begin
        store_queue_nonempty = queue_nonempty[c];
        store_tail           = ctx_tail[c];
        store_tail_eof       = ctx_tail_eof[c];
        store_tail_bytes     = ctx_tail_bytes[c];
      end

      if (drain_ctx == 5'(c)) begin
        drain_mode       = ctx_mode[c];
        drain_tail       = ctx_tail[c];
        drain_tail_eof   = ctx_tail_eof[c];
        drain_tail_bytes = ctx_tail_bytes[c];
        drain_sof_next   = ctx_sof_next[c];
        drain_client     = ctx_client[c];
        drain_tunnel     = ctx_tunnel[c];
      end

      if (order_pop_ctx == 5'(c)) begin
        start_head = ctx_head[c];
      end
    end
  end

endmodule
