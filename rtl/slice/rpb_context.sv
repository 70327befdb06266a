// Registers of one queue context behind its own clock gate.
module rpb_context (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clock_enable,

  // COMMANDS
  input  logic        hold_init,
  input  logic [8:0]  hold_client,
  input  logic [10:0] hold_quota,
  input  logic        release_cmd,
  input  logic [15:0] release_tunnel,
  input  logic        drop_cmd,
  input  logic        pass_written,
  input  logic        free_ctx,

  // LOOKUP
  input  logic        admit,
  input  logic        close_frame,

  // STORE
  input  logic        store,
  input  logic [9:0]  store_cell,
  input  logic        store_eof,
  input  logic [4:0]  store_bytes,

  // DRAIN
  input  logic        take,
  input  logic        take_read,
  input  logic        take_eof,
  input  logic        chain_end,
  input  logic        park,
  input  logic [9:0]  park_head,
  input  logic        accept,
  input  logic        order_push,
  input  logic        order_pop,

  // STATE
  output logic        used,
  output logic        returned,
  output logic [1:0]  mode,
  output logic [8:0]  client,
  output logic [15:0] tunnel,
  output logic [9:0]  head,
  output logic [9:0]  tail,
  output logic        tail_eof,
  output logic [4:0]  tail_bytes,
  output logic        sof_next,
  output logic        queue_nonempty,
  output logic        in_order,
  output logic        below_quota,
  output logic        count_zero,
  output logic        outstanding_zero,
  output logic        sendable
);

  localparam logic [1:0] MODE_HOLD  = 2'd1;
  localparam logic [1:0] MODE_DRAIN = 2'd2;
  localparam logic [1:0] MODE_FLUSH = 2'd3;

  logic        gated_clk;
  logic [10:0] quota;
  logic [10:0] count;       // cells stored or allocated, not yet taken
  logic [5:0]  outstanding; // cells read from the banks, not yet accepted

  rpb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign below_quota      = count < quota;
  assign count_zero       = count == '0;
  assign outstanding_zero = outstanding == '0;
  assign sendable         = queue_nonempty && (head != tail || tail_eof);

  // OWNERSHIP AND MODE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      used     <= 1'b0;
      returned <= 1'b0;
      mode     <= 2'd0;
    end else if (hold_init) begin
      used     <= 1'b1;
      returned <= 1'b0;
      mode     <= MODE_HOLD;
    end else begin
      if (release_cmd) begin
        mode <= MODE_DRAIN;
      end

      if (drop_cmd) begin
        mode <= MODE_FLUSH;
      end

      if (pass_written) begin
        returned <= 1'b1;
      end

      if (free_ctx) begin
        used <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hold_init) begin
      client <= hold_client;
      quota  <= hold_quota;
    end

    if (release_cmd) begin
      tunnel <= release_tunnel;
    end
  end

  // CELL COUNTS
  // The admit decision arrives late, so it only selects between sums
  // formed from the registers, and the count is clocked ungated.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (admit && !take) begin
      count <= count + 11'd1;
    end else if (take && !admit) begin
      count <= count - 11'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (take_read && !accept) begin
      outstanding <= outstanding + 6'd1;
    end else if (accept && !take_read) begin
      outstanding <= outstanding - 6'd1;
    end
  end

  // QUEUE POINTERS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_nonempty <= 1'b0;
    end else if (store) begin
      queue_nonempty <= 1'b1;
    end else if (chain_end) begin
      queue_nonempty <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store) begin
      tail       <= store_cell;
      tail_bytes <= store_bytes;
    end

    if (store && !queue_nonempty) begin
      head <= store_cell;
    end else if (park) begin
      head <= park_head;
    end
  end

  // A close and the store of the frame's last cell can meet at one edge, and
  // the close must win because it speaks for that same cell.
  always_ff @(posedge gated_clk) begin
    if (close_frame) begin
      tail_eof <= 1'b1;
    end else if (store) begin
      tail_eof <= store_eof;
    end
  end

  // DRAIN ORDER AND FRAME START
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      in_order <= 1'b0;
      sof_next <= 1'b1;
    end else begin
      if (order_push) begin
        in_order <= 1'b1;
      end else if (order_pop) begin
        in_order <= 1'b0;
      end

      if (hold_init) begin
        sof_next <= 1'b1;
      end else if (take) begin
        sof_next <= take_eof;
      end
    end
  end

endmodule
