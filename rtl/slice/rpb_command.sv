// Command unit with the client lookup by context, the counters and the state table write port.
module rpb_command #(
  parameter int CONTEXTS = 16
) (
  input  logic                      clk,
  input  logic                      reset,

  // PINS
  input  logic                      cmd_valid,
  input  logic [2:0]                cmd_op,
  input  logic [8:0]                cmd_client,
  input  logic [15:0]               cmd_arg,
  output logic                      cmd_done,
  output logic [1:0]                cmd_status,
  output logic [15:0]               cmd_data,

  // CONTEXT STATE
  input  logic                      sweeping,
  input  logic [5:0]                sweep_addr,
  input  logic [CONTEXTS-1:0]       ctx_used,
  input  logic [CONTEXTS-1:0]       ctx_returned,
  input  logic [CONTEXTS-1:0][1:0]  ctx_mode,
  input  logic [CONTEXTS-1:0][8:0]  ctx_client,
  input  logic [CONTEXTS-1:0]       return_ready,
  input  logic [CONTEXTS-1:0]       outstanding_zero,
  input  logic                      open_valid,
  input  logic [8:0]                open_client,
  input  logic [10:0]               free_cells,

  // COUNTER EVENTS
  input  logic                      quota_drop,
  input  logic                      pool_drop,
  input  logic                      cut_cell,
  input  logic                      mcast_frame,
  input  logic                      flush_free,

  // CONTEXT UPDATES
  output logic                      command_cycle,
  output logic                      hold_valid,
  output logic                      release_valid,
  output logic                      drop_valid,
  output logic [4:0]                command_ctx,
  output logic [8:0]                hold_client,
  output logic [10:0]               hold_quota,
  output logic [15:0]               release_tunnel,
  output logic                      pass_valid,
  output logic [4:0]                pass_ctx,
  output logic                      free_valid,
  output logic [4:0]                free_ctx,

  // STATE TABLE WRITE PORT
  output logic                      state_write_enable,
  output logic [5:0]                state_write_addr,
  output logic [63:0]               state_write_data,
  output logic [63:0]               state_write_mask,
  output logic                      forward_valid,
  output logic [8:0]                forward_client,
  output logic [6:0]                forward_entry
);

  localparam logic [2:0] OP_HOLD    = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd2;
  localparam logic [2:0] OP_DROP    = 3'd3;
  localparam logic [2:0] OP_QUERY   = 3'd5;
  localparam logic [2:0] OP_COUNTER = 3'd6;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BUSY    = 2'd2;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd3;

  localparam logic [1:0] MODE_PASS  = 2'd0;
  localparam logic [1:0] MODE_HOLD  = 2'd1;
  localparam logic [1:0] MODE_DRAIN = 2'd2;
  localparam logic [1:0] MODE_FLUSH = 2'd3;

  logic                 valid_q;
  logic [2:0]           op_q;
  logic [8:0]           client_q;
  logic [15:0]          arg_q;

  logic [CONTEXTS-1:0]  match;
  logic                 matched;
  logic [4:0]           match_ctx;
  logic [1:0]           client_mode;
  logic                 alloc_any;
  logic [4:0]           alloc_ctx;
  logic [4:0]           free_contexts;
  logic                 client_open;
  logic                 allowed;
  logic                 known;
  logic [1:0]           status;
  logic [15:0]          result;
  logic [1:0]           new_mode;
  logic [4:0]           new_ctx;
  logic                 command_write;

  logic [CONTEXTS-1:0]  pass_request;
  logic [CONTEXTS-1:0]  free_ready;
  logic                 release_done;
  logic                 pass_any;
  logic [4:0]           pass_pick;
  logic [8:0]           pass_client;
  logic                 write_valid;
  logic [8:0]           write_client;
  logic [6:0]           write_entry;

  logic [15:0]          quota_drops;
  logic [15:0]          pool_drops;
  logic [15:0]          cut_cells;
  logic [15:0]          mcast_frames;
  logic [15:0]          releases_done;
  logic [15:0]          flush_cells;
  logic [15:0]          counter_value;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cmd_valid;
    end
    op_q     <= cmd_op;
    client_q <= cmd_client;
    arg_q    <= cmd_arg;
  end

  // CLIENT LOOKUP
  // A client outside PASS owns exactly one live context, so the contexts
  // give its mode without a read of the state table.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      match[c] = ctx_used[c] && !ctx_returned[c] && ctx_client[c] == client_q;
    end
  end

  always_comb begin
    match_ctx   = '0;
    client_mode = MODE_PASS;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (match[c]) begin
        match_ctx   = 5'(c);
        client_mode = ctx_mode[c];
      end
    end
  end

  assign matched = match != '0;

  always_comb begin
    alloc_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!ctx_used[c]) begin
        alloc_ctx = 5'(c);
      end
    end
  end

  assign alloc_any = ctx_used != '1;

  always_comb begin
    free_contexts = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      free_contexts = free_contexts + 5'(!ctx_used[c]);
    end
  end

  assign client_open = open_valid && open_client == client_q;

  // DECODE
  always_comb begin
    known    = 1'b1;
    allowed  = 1'b1;
    new_mode = MODE_PASS;
    new_ctx  = match_ctx;
    result   = '0;
    case (op_q)
      OP_HOLD: begin
        allowed  = client_mode == MODE_PASS && alloc_any;
        new_mode = MODE_HOLD;
        new_ctx  = alloc_ctx;
      end
      OP_RELEASE: begin
        allowed  = client_mode == MODE_HOLD;
        new_mode = MODE_DRAIN;
      end
      OP_DROP: begin
        allowed  = client_mode == MODE_HOLD || client_mode == MODE_DRAIN;
        new_mode = MODE_FLUSH;
      end
      OP_QUERY: begin
        result = {8'd0, client_open, matched ? match_ctx : 5'd0, client_mode};
      end
      OP_COUNTER: begin
        result = counter_value;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (sweeping) begin
      status = STATUS_BUSY;
    end else if (!known) begin
      status = STATUS_UNKNOWN;
    end else if (!allowed) begin
      status = STATUS_REFUSED;
    end else begin
      status = STATUS_OK;
    end
  end

  assign command_write  = valid_q && status == STATUS_OK && (op_q == OP_HOLD || op_q == OP_RELEASE || op_q == OP_DROP);
  assign command_cycle  = valid_q;
  assign hold_valid     = command_write && op_q == OP_HOLD;
  assign release_valid  = command_write && op_q == OP_RELEASE;
  assign drop_valid     = command_write && op_q == OP_DROP;
  assign command_ctx    = new_ctx;
  assign hold_client    = client_q;
  assign hold_quota     = arg_q[10:0];
  assign release_tunnel = arg_q;

  // ANSWER
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_done   <= 1'b0;
      cmd_status <= STATUS_OK;
      cmd_data   <= '0;
    end else begin
      cmd_done <= valid_q;
      if (valid_q) begin
        cmd_status <= status;
        cmd_data   <= status == STATUS_OK ? result : 16'd0;
      end
    end
  end

  // RETURN TO PASS
  // Revision A0 writes PASS once the drain has read the last cell. Revision
  // A1 gates the same request with outstanding_zero, which moves the write
  // to the accept of that cell.
  assign pass_request = return_ready;

  always_comb begin
    pass_pick   = '0;
    pass_client = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (pass_request[c]) begin
        pass_pick   = 5'(c);
        pass_client = ctx_client[c];
      end
    end
  end

  assign pass_any   = pass_request != '0;
  assign pass_valid = pass_any && !sweeping && !command_write;
  assign pass_ctx   = pass_pick;

  // FREE A RETURNED CONTEXT
  // One context a cycle, once every cell read from it has been accepted
  assign free_ready = ctx_used & ctx_returned & outstanding_zero;

  always_comb begin
    free_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (free_ready[c]) begin
        free_ctx = 5'(c);
      end
    end
  end

  assign free_valid   = free_ready != '0;
  assign release_done = free_valid && ctx_mode[free_ctx] == MODE_DRAIN;

  // STATE TABLE WRITE
  // Lane client[2:0] of word client[8:3] holds {spare, context, mode}.
  // Commands take the port first; a return waits a cycle, as it is
  // evaluated again in every cycle.
  assign write_valid  = command_write || pass_valid;
  assign write_client = command_write ? client_q : pass_client;
  assign write_entry  = command_write ? {new_ctx, new_mode} : 7'd0;

  always_comb begin
    if (sweeping) begin
      state_write_enable = 1'b1;
      state_write_addr   = sweep_addr;
      state_write_data   = '0;
      state_write_mask   = '1;
    end else begin
      state_write_enable = write_valid;
      state_write_addr   = write_client[8:3];
      state_write_data   = {8{1'b0, write_entry}};
      state_write_mask   = 64'hFF << {write_client[2:0], 3'd0};
    end
  end

  assign forward_valid  = write_valid && !sweeping;
  assign forward_client = write_client;
  assign forward_entry  = write_entry;

  // COUNTERS
  rpb_sat_counter u_quota_drops (
    .clk       (clk),
    .reset     (reset),
    .increment (quota_drop),
    .value     (quota_drops)
  );

  rpb_sat_counter u_pool_drops (
    .clk       (clk),
    .reset     (reset),
    .increment (pool_drop),
    .value     (pool_drops)
  );

  rpb_sat_counter u_cut_cells (
    .clk       (clk),
    .reset     (reset),
    .increment (cut_cell),
    .value     (cut_cells)
  );

  rpb_sat_counter u_mcast_frames (
    .clk       (clk),
    .reset     (reset),
    .increment (mcast_frame),
    .value     (mcast_frames)
  );

  rpb_sat_counter u_releases_done (
    .clk       (clk),
    .reset     (reset),
    .increment (release_done),
    .value     (releases_done)
  );

  rpb_sat_counter u_flush_cells (
    .clk       (clk),
    .reset     (reset),
    .increment (flush_free),
    .value     (flush_cells)
  );

  always_comb begin
    case (arg_q[2:0])
      3'd0:    counter_value = quota_drops;
      3'd1:    counter_value = pool_drops;
      3'd2:    counter_value = cut_cells;
      3'd3:    counter_value = mcast_frames;
      3'd4:    counter_value = releases_done;
      3'd5:    counter_value = {5'd0, free_cells};
      3'd6:    counter_value = {11'd0, free_contexts};
      default: counter_value = flush_cells;
    endcase
  end

endmodule
