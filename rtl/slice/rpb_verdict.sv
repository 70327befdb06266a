// Lookup pipeline from the slice input register to the verdict register.
module rpb_verdict #(
  parameter int CONTEXTS = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // PINS
  input  logic                lk_valid,
  input  logic                lk_other,
  input  logic [8:0]          lk_client,
  input  logic                lk_sof,
  input  logic                lk_eof,
  input  logic                lk_mcast,
  input  logic [5:0]          lk_bytes,
  input  logic [255:0]        wr_data,
  output logic                vd_valid,
  output logic                vd_pass,

  // STATE TABLE
  output logic                state_read_enable,
  output logic [5:0]          state_read_addr,
  input  logic [63:0]         state_read_data,
  input  logic                state_write_valid,
  input  logic [8:0]          state_write_client,
  input  logic [6:0]          state_write_entry,
  input  logic                sweeping,

  // ADMISSION
  input  logic [CONTEXTS-1:0] below_quota,
  input  logic                pool_ok,
  output logic                admit_valid,
  output logic [4:0]          admit_ctx,
  output logic                close_valid,
  output logic [4:0]          close_ctx,

  // STORE STAGE
  output logic                store_valid,
  output logic [4:0]          store_ctx,
  output logic                store_eof,
  output logic [4:0]          store_bytes,
  output logic [1:0][255:0]   store_data,  // one copy a pin channel

  // FRAME STATE
  output logic                lookup_valid,
  output logic [8:0]          lookup_client,
  output logic                open_valid,
  output logic [8:0]          open_client,
  output logic                open_has_ctx,
  output logic [4:0]          open_ctx,

  // COUNTER EVENTS
  output logic                quota_drop,
  output logic                pool_drop,
  output logic                cut_cell,
  output logic                mcast_frame
);

  localparam logic [1:0] MODE_PASS  = 2'd0;
  localparam logic [1:0] MODE_HOLD  = 2'd1;
  localparam logic [1:0] MODE_DRAIN = 2'd2;
  localparam logic [1:0] MODE_FLUSH = 2'd3;

  // What the open frame does with its cells, fixed by its first cell
  localparam logic [2:0] KIND_PASS    = 3'd0;
  localparam logic [2:0] KIND_STORE   = 3'd1;
  localparam logic [2:0] KIND_DROP    = 3'd2;
  localparam logic [2:0] KIND_CUT     = 3'd3;
  localparam logic [2:0] KIND_DISCARD = 3'd4;

  localparam logic [6:0] FRAME_CELLS = 7'd80;

  // Stage I3, the slice input register
  logic         a_valid;
  logic         a_other;
  logic [8:0]   a_client;
  logic         a_sof;
  logic         a_eof;
  logic         a_mcast;
  logic [5:0]   a_bytes;

  // Stage I4, state table read data
  logic         b_valid;
  logic         b_other;
  logic [8:0]   b_client;
  logic         b_sof;
  logic         b_eof;
  logic         b_mcast;
  logic [5:0]   b_bytes;
  logic         forward_valid;
  logic [8:0]   forward_client;
  logic [6:0]   forward_entry;

  // Open frame
  logic [2:0]   open_kind;
  logic [6:0]   open_count;

  logic [6:0]   lane_entry;
  logic [6:0]   entry;
  logic [1:0]   mode;
  logic [4:0]   entry_ctx;
  logic         continues;
  logic         first;
  logic         drop_seen;
  logic         held;
  logic         quota_ok;
  logic         admit_first;
  logic [2:0]   first_kind;
  logic [6:0]   frame_cells;
  logic         frame_limit;
  logic [1:0]   data_gated_clk;

  // STAGE I3
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_other <= 1'b0;
    end else begin
      a_valid <= lk_valid;
      a_other <= lk_other;
    end
    a_client <= lk_client;
    a_sof    <= lk_sof;
    a_eof    <= lk_eof;
    a_mcast  <= lk_mcast;
    a_bytes  <= lk_bytes;
  end

  assign state_read_enable = a_valid;
  assign state_read_addr   = a_client[8:3];

  // STAGE I4
  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid       <= 1'b0;
      b_other       <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      b_valid       <= a_valid;
      b_other       <= a_other;
      forward_valid <= state_write_valid;
    end
    b_client       <= a_client;
    b_sof          <= a_sof;
    b_eof          <= a_eof;
    b_mcast        <= a_mcast;
    b_bytes        <= a_bytes;
    forward_client <= state_write_client;
    forward_entry  <= state_write_entry;
  end

  // The table returns the old word for a write made in the cycle of the
  // read, so that one write is forwarded. Later writes are read normally.
  assign lane_entry = state_read_data[{b_client[2:0], 3'b000} +: 7];
  assign entry      = (forward_valid && forward_client == b_client) ? forward_entry : lane_entry;
  assign mode       = sweeping ? MODE_PASS : entry[1:0];
  assign entry_ctx  = entry[6:2];

  // FRAME RULE
  assign continues = b_valid && open_valid && !b_sof && b_client == open_client;
  assign first     = b_valid && !continues;

  // TAIL DROP
  always_comb begin
    quota_ok = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (entry_ctx == 5'(c)) begin
        quota_ok = below_quota[c];
      end
    end
  end

  assign held        = mode == MODE_HOLD || mode == MODE_DRAIN;
  assign admit_first = held && quota_ok && pool_ok;

  always_comb begin
    if (mode == MODE_PASS) begin
      first_kind = KIND_PASS;
    end else if (mode == MODE_FLUSH) begin
      first_kind = KIND_DISCARD;
    end else if (admit_first) begin
      first_kind = KIND_STORE;
    end else begin
      first_kind = KIND_DROP;
    end
  end

  // DROP OF THE OPEN FRAME'S CLIENT
  // The DROP's table write is seen here one cycle later, whether or not a cell
  // of the frame is in I4. The frame ends at its last stored cell, as at a
  // close, and stays open as a discard until it ends on ing_.
  assign drop_seen = forward_valid && forward_entry[1:0] == MODE_FLUSH && forward_client == open_client
                     && open_valid && open_kind == KIND_STORE;

  // VERDICT
  assign admit_valid = first ? admit_first : (continues && open_kind == KIND_STORE && !drop_seen);
  assign admit_ctx   = first ? entry_ctx : open_ctx;
  assign frame_cells = first ? 7'd1 : open_count + 7'd1;
  assign frame_limit = admit_valid && frame_cells == FRAME_CELLS;

  // Any cell that opens a frame, or a cell of another slice, ends the open one
  assign close_valid = open_valid && open_kind == KIND_STORE && (first || b_other || drop_seen);
  assign close_ctx   = open_ctx;

  assign quota_drop  = first && held && !quota_ok;
  assign pool_drop   = first && held && quota_ok && !pool_ok;
  assign cut_cell    = continues && open_kind == KIND_CUT;
  assign mcast_frame = first && admit_first && b_mcast;

  assign lookup_valid  = b_valid;
  assign lookup_client = b_client;
  assign open_has_ctx  = open_kind != KIND_PASS;

  // STAGE I5
  always_ff @(posedge clk) begin
    if (reset) begin
      vd_valid    <= 1'b0;
      vd_pass     <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      vd_valid    <= b_valid;
      vd_pass     <= first ? mode == MODE_PASS : (continues && open_kind == KIND_PASS);
      store_valid <= admit_valid;
    end
    store_ctx   <= admit_ctx;
    store_eof   <= b_eof || frame_limit;
    store_bytes <= b_bytes[5] ? 5'd0 : b_bytes[4:0];
  end

  // OPEN FRAME
  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      open_kind  <= KIND_PASS;
    end else if (b_other) begin
      open_valid <= 1'b0;
    end else if (first) begin
      open_valid  <= !b_eof;
      open_client <= b_client;
      open_kind   <= first_kind;
      open_ctx    <= entry_ctx;
      open_count  <= {6'd0, admit_first};
    end else begin
      if (continues) begin
        open_valid <= !b_eof;
      end
      if (admit_valid) begin
        open_count <= frame_cells;
      end
      if (drop_seen) begin
        open_kind <= KIND_DISCARD;
      end else if (frame_limit) begin
        open_kind <= KIND_CUT;
      end
    end
  end

  // WRITE DATA REGISTERS
  // The banks of each pin channel get a copy of their own, so that no write data net has to join
  // the two channels across the macros. Each copy has its own clock gate, which also keeps
  // synthesis from merging the two.
  for (genvar c = 0; c < 2; c++) begin : g_write_data
    rpb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (b_valid),
      .test_enable (scan_en),
      .gated_clk   (data_gated_clk[c])
    );

    always_ff @(posedge data_gated_clk[c]) begin
      store_data[c] <= wr_data;
    end
  end

endmodule
