// Drain engine that walks one chain at a time, one cell per cycle.
module rpb_drain #(
  parameter int CONTEXTS = 16
) (
  input  logic                clk,
  input  logic                reset,

  // DRAIN ORDER
  input  logic [CONTEXTS-1:0] drainable,
  input  logic [CONTEXTS-1:0] sendable,
  input  logic [CONTEXTS-1:0] in_order,
  input  logic [CONTEXTS-1:0] queue_nonempty,
  output logic                order_push,
  output logic [4:0]          order_push_ctx,
  output logic                order_pop,
  output logic                order_pop_early,
  output logic [4:0]          order_pop_ctx,
  input  logic [9:0]          start_head,

  // ACTIVE CONTEXT
  output logic                drain_active,
  output logic [4:0]          drain_ctx,
  input  logic [1:0]          ctx_mode,
  input  logic [9:0]          ctx_tail,
  input  logic                ctx_tail_eof,
  input  logic [4:0]          ctx_tail_bytes,
  input  logic                ctx_sof_next,
  input  logic [8:0]          ctx_client,
  input  logic [15:0]         ctx_tunnel,
  output logic                take_valid,
  output logic                take_read,
  output logic                take_eof,
  output logic                chain_end,
  output logic                park_valid,
  output logic [9:0]          park_head,

  // STORE PATH
  input  logic                store_valid,
  input  logic [4:0]          store_ctx,
  input  logic                store_queue_nonempty,
  input  logic [9:0]          store_cell,
  input  logic                steal,
  input  logic                last_link_valid,
  input  logic [9:0]          last_link_ptr,
  input  logic [15:0]         last_link_entry,
  output logic                drain_bank_busy,
  output logic [1:0]          drain_bank,

  // LINK AND BANK READS
  input  logic [1:0][63:0]    link_read_data,
  output logic                link_read_valid,
  output logic [9:2]          link_read_ptr,
  output logic [3:0]          bank_read,
  output logic [7:0]          bank_read_row,

  // FREE POOL
  input  logic [3:0][3:0]     recycle_level,
  input  logic                drain_hold,
  output logic                release_valid,
  output logic [9:0]          release_ptr,
  output logic                flush_free,

  // OUTPUT FIFO
  input  logic                output_pop,
  output logic                meta_valid,
  output logic [1:0]          meta_bank,
  output logic [4:0]          meta_ctx,
  output logic [8:0]          meta_client,
  output logic [15:0]         meta_tunnel,
  output logic                meta_sof,
  output logic                meta_eof,
  output logic [5:0]          meta_bytes
);

  localparam logic [1:0] MODE_DRAIN    = 2'd2;
  localparam logic [3:0] RECYCLE_LIMIT = 4'd6;
  localparam logic [3:0] OUTPUT_DEPTH  = 4'd8;

  logic [CONTEXTS-1:0] want;
  logic                order_not_empty;
  logic [4:0]          order_head_ctx;
  logic                start_ok;

  logic                walk_valid;    // link read of walk_ptr issued last cycle
  logic                walk_pending;  // link read of walk_ptr still to issue
  logic [9:0]          walk_ptr;
  logic [3:0]          output_count;  // cells taken for output, not yet popped

  logic                reading;
  logic                is_tail;
  logic                append;
  logic                has_successor;
  logic                cell_ready;
  logic                recycle_ok;
  logic                bank_ok;
  logic                take;
  logic [63:0]         link_word;
  logic [15:0]         link_lane;
  logic                bypass_hit;
  logic [15:0]         link_entry;
  logic                cell_eof;
  logic [4:0]          cell_bytes;
  logic [9:0]          successor;
  logic                room_ok;
  logic                issue_pending;
  logic                issue_next;
  logic                walk_ending;
  logic                start_room;
  logic                start_read;
  logic [9:0]          chase_ptr;
  logic [9:0]          start_ptr;

  // ORDER FIFO
  // A context joins the order whenever it has a cell to send and is
  // neither queued nor being walked, so a parked chain rejoins by itself.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      want[c] = drainable[c] && sendable[c] && !in_order[c] && !(drain_active && drain_ctx == 5'(c));
    end
  end

  always_comb begin
    order_push_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (want[c]) begin
        order_push_ctx = 5'(c);
      end
    end
  end

  assign order_push = want != '0;

  rpb_order_fifo #(
    .CONTEXTS (CONTEXTS)
  ) u_order (
    .clk       (clk),
    .reset     (reset),
    .push      (order_push),
    .push_ctx  (order_push_ctx),
    .pop       (order_pop),
    .head_ctx  (order_head_ctx),
    .not_empty (order_not_empty)
  );

  // The head of the order is popped when the engine is idle, or in the cycle
  // in which its walk ends (the take of its chain's last cell, or a park) if
  // the next walk can read at once. The first link read of the popped context
  // is then issued in the cycle of the pop, so that its first cell is taken in
  // the next cycle, right after the last cell of the walk before.
  assign walk_ending   = walk_valid && (take ? !has_successor : !cell_ready);
  assign start_room    = (output_count + 4'(walk_valid && reading)) < OUTPUT_DEPTH && !drain_hold;
  assign order_pop     = order_not_empty && (!drain_active || (walk_ending && start_room));
  assign order_pop_ctx = order_head_ctx;
  assign start_read    = order_pop && start_ok && start_room;

  // A pop at the end of a walk is decided late in the cycle, too late for a
  // context's clock gate enable, so this early term from registers covers
  // every cycle in which a pop can come.
  assign order_pop_early = order_not_empty && (!drain_active || walk_valid);

  always_comb begin
    start_ok = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (order_head_ctx == 5'(c)) begin
        start_ok = drainable[c] && queue_nonempty[c];
      end
    end
  end

  // CELL AT THE LINK READ DATA
  assign reading    = ctx_mode == MODE_DRAIN;
  assign is_tail    = walk_ptr == ctx_tail;
  assign append     = store_valid && store_ctx == drain_ctx && store_queue_nonempty;

  // The tail is sent only once its frame has ended or a successor is being
  // linked behind it, so its end flag is final when it leaves.
  assign has_successor = !is_tail || append;
  assign cell_ready    = !is_tail || ctx_tail_eof || append;
  assign recycle_ok    = recycle_level[walk_ptr[9:8]] <= RECYCLE_LIMIT;
  assign bank_ok       = !reading || !steal;
  assign take          = walk_valid && cell_ready && recycle_ok && bank_ok && !drain_hold;

  // POINTER CHASE
  // This path from the link read data to the next link read address is the
  // critical loop of the slice. A link entry written in the cycle of its read
  // comes from the last write register; one written in this cycle comes
  // from the store path, as the tail's own registers and the new cell. The
  // link read data passes one select into the read address; every other
  // address (a pending read, the new cell behind the tail, the head of the
  // next context) is chosen from registers and the store path beforehand.
  assign link_word  = walk_ptr[9] ? link_read_data[1] : link_read_data[0];
  assign link_lane  = link_word[{walk_ptr[1:0], 4'd0} +: 16];
  assign bypass_hit = last_link_valid && last_link_ptr == walk_ptr;
  assign link_entry = bypass_hit ? last_link_entry : link_lane;
  assign cell_eof   = is_tail ? ctx_tail_eof : link_entry[5];
  assign cell_bytes = is_tail ? ctx_tail_bytes : link_entry[4:0];
  assign successor  = is_tail ? store_cell : link_entry[15:6];

  assign room_ok       = !reading || (output_count + 4'(walk_valid && reading)) < OUTPUT_DEPTH;
  assign issue_pending = walk_pending && room_ok && !drain_hold;
  assign issue_next    = take && has_successor && room_ok;

  assign chase_ptr = link_entry[15:6];
  assign start_ptr = walk_pending ? walk_ptr : (walk_valid && append) ? store_cell : start_head;

  assign link_read_valid = issue_pending || issue_next || start_read;
  assign link_read_ptr   = walk_valid && !is_tail ? chase_ptr[9:2] : start_ptr[9:2];

  // WALK STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      walk_valid   <= 1'b0;
      walk_pending <= 1'b0;
    end else if (walk_valid) begin
      if (take && has_successor) begin
        walk_ptr     <= successor;
        walk_valid   <= room_ok;
        walk_pending <= !room_ok;
      end else if (start_read) begin
        drain_ctx    <= order_head_ctx;
        walk_ptr     <= start_head;
      end else if (walk_ending) begin
        walk_valid   <= 1'b0;
        drain_active <= 1'b0;
      end else begin
        walk_valid   <= 1'b0;
        walk_pending <= 1'b1;
      end
    end else if (walk_pending) begin
      if (issue_pending) begin
        walk_valid   <= 1'b1;
        walk_pending <= 1'b0;
      end
    end else if (order_pop && start_ok) begin
      drain_active <= 1'b1;
      drain_ctx    <= order_head_ctx;
      walk_ptr     <= start_head;
      walk_valid   <= start_room;
      walk_pending <= !start_room;
    end
  end

  // CONTEXT EVENTS
  assign take_valid = take;
  assign take_read  = take && reading;
  assign take_eof   = cell_eof;
  assign chain_end  = take && !has_successor;
  assign park_valid = walk_valid && !cell_ready;
  assign park_head  = walk_ptr;
  assign flush_free = take && !reading;

  // BANK READ
  assign drain_bank_busy = walk_valid && reading;
  assign drain_bank      = walk_ptr[9:8];
  assign bank_read       = take_read ? 4'(1 << walk_ptr[9:8]) : 4'd0;
  assign bank_read_row   = walk_ptr[7:0];

  // RELEASE TO THE FREE POOL
  // The cell is free once its bank read has been issued
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= take;
    end
    release_ptr <= walk_ptr;
  end

  // OUTPUT METADATA
  always_ff @(posedge clk) begin
    if (reset) begin
      meta_valid   <= 1'b0;
      output_count <= '0;
    end else begin
      meta_valid   <= take_read;
      output_count <= output_count + 4'(take_read) - 4'(output_pop);
    end
    meta_bank   <= walk_ptr[9:8];
    meta_ctx    <= drain_ctx;
    meta_client <= ctx_client;
    meta_tunnel <= ctx_tunnel;
    meta_sof    <= ctx_sof_next;
    meta_eof    <= cell_eof;
    meta_bytes  <= {cell_bytes == 5'd0, cell_bytes};
  end

endmodule
