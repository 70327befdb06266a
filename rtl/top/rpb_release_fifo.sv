// Release FIFO in front of the rel_ port, with the accept return to the slices.
module rpb_release_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_next,   // a cell is on push_ in the next cycle
  input  logic [2:0]   push_slice,
  input  logic [255:0] push_data,
  input  logic [15:0]  push_tunnel,
  input  logic [8:0]   push_client,
  input  logic [4:0]   push_ctx,
  input  logic         push_sof,
  input  logic         push_eof,
  input  logic [5:0]   push_bytes,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [255:0] rel_data,
  output logic [15:0]  rel_tunnel,
  output logic [11:0]  rel_client,
  output logic         rel_sof,
  output logic         rel_eof,
  output logic [5:0]   rel_bytes,

  output logic         pop,
  output logic [7:0]   dr_accept,
  output logic [3:0][4:0] dr_accept_ctx  // one copy a slice column
);

  localparam int ENTRY_BITS = 297;  // {slice, data, tunnel, client, ctx, sof, eof, bytes}
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                             push;
  logic [DEPTH-1:0]                 write_select;
  logic [DEPTH-1:0]                 write_select_next;
  logic [DEPTH-1:0]                 write_enable;
  logic [DEPTH-1:0]                 read_select;
  logic [COUNT_BITS-1:0]            count;
  logic [COUNT_BITS-1:0]            count_next;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0]            head;
  logic [ENTRY_BITS-1:0]            push_word;
  logic [DEPTH-1:0]                 read_select_next;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] slot_next;
  logic [ENTRY_BITS-1:0]            head_stay;
  logic [ENTRY_BITS-1:0]            head_advance;
  logic [2:0]                       head_slice;
  logic [8:0]                       head_client;
  logic [4:0]                       head_ctx;

  logic [7:0]                       accept_slice;
  logic [4:0]                       accept_ctx;

  assign push_word = {push_slice, push_data, push_tunnel, push_client, push_ctx, push_sof, push_eof, push_bytes};

  // POINTERS
  // rel_ready goes straight to the pop, so a cell leaves in the cycle it is
  // taken and the next one is offered in the cycle after.

  assign pop               = rel_valid & rel_ready;
  assign count_next        = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign write_select_next = push ? {write_select[DEPTH-2:0], write_select[DEPTH-1]} : write_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push         <= 1'b0;
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      rel_valid    <= 1'b0;
    end else begin
      push         <= push_next;
      write_select <= write_select_next;
      if (pop)
        read_select <= read_select_next;
      count     <= count_next;
      rel_valid <= count_next != '0;
    end
  end

  // WRITE ENABLES
  // Each entry's write enable is decoded a cycle ahead into a register of its
  // own, so the push decode stays off the path from the drain channel
  // registers to the entries and the head.

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= '0;
    else
      write_enable <= push_next ? write_select_next : '0;
  end

  // ENTRIES

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rpb_bus_register #(
      .WIDTH (ENTRY_BITS)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (write_enable[i]),
      .d       (push_word),
      .q       (entry[i])
    );
  end

  // OUTPUT REGISTER
  // rel_ outputs come straight from a register. The entry that heads the FIFO
  // in the next cycle is prepared both ways, and rel_ready only picks one of
  // the two, so the 450 ps output budget sees no FIFO mux.

  assign read_select_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_next[i] = write_enable[i] ? push_word : entry[i];
    end
  end

  always_comb begin
    head_stay    = '0;
    head_advance = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i])
        head_stay = head_stay | slot_next[i];
      if (read_select_next[i])
        head_advance = head_advance | slot_next[i];
    end
  end

  always_ff @(posedge clk) begin
    head <= pop ? head_advance : head_stay;
  end

  assign {head_slice, rel_data, rel_tunnel, head_client, head_ctx, rel_sof, rel_eof, rel_bytes} = head;
  assign rel_client = {head_slice, head_client};

  // ACCEPT RETURN

  always_ff @(posedge clk) begin
    if (!rst_n)
      accept_slice <= '0;
    else
      accept_slice <= pop ? 8'b1 << head_slice : 8'h00;
  end

  always_ff @(posedge clk) begin
    if (pop)
      accept_ctx <= head_ctx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dr_accept <= '0;
    else
      dr_accept <= accept_slice;
  end

  // Each slice column has its own copy of the context register, so that no one register drives
  // all eight slices.
  for (genvar column = 0; column < 4; column++) begin : g_column
    always_ff @(posedge clk) begin
      dr_accept_ctx[column] <= accept_ctx;
    end
  end

endmodule
