// Merge of the eight slices' drain buses onto one registered release input.
module rpb_drain_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        dr_valid,
  input  logic [7:0][255:0] dr_data,
  input  logic [7:0][15:0]  dr_tunnel,
  input  logic [7:0][8:0]   dr_client,
  input  logic [7:0][4:0]   dr_ctx,
  input  logic [7:0]        dr_sof,
  input  logic [7:0]        dr_eof,
  input  logic [7:0][5:0]   dr_bytes,

  output logic              cell_next,    // a cell is on cell_ in the next cycle
  output logic [2:0]        cell_slice,
  output logic [255:0]      cell_data,
  output logic [15:0]       cell_tunnel,
  output logic [8:0]        cell_client,
  output logic [4:0]        cell_ctx,
  output logic              cell_sof,
  output logic              cell_eof,
  output logic [5:0]        cell_bytes
);

  localparam int CELL_BITS = 294;  // {data, tunnel, client, ctx, sof, eof, bytes}

  logic [7:0]           channel_valid;
  logic                 merged_enable;
  logic [CELL_BITS-1:0] merged_next;
  logic [CELL_BITS-1:0] merged_cell;

  always_ff @(posedge clk) begin
    if (!rst_n)
      channel_valid <= '0;
    else
      channel_valid <= dr_valid;
  end

  assign cell_next = |dr_valid;

  // MERGE
  // The grants are one per cycle and every slice answers with the same latency, so at most one
  // bus carries a cell and a plain OR of the buses, each gated by its valid, selects it. The OR
  // comes ahead of the one register, so that it can be made in the channels on the way east and
  // fewer wires cross the east columns than eight whole buses.
  always_comb begin
    merged_next = '0;
    for (int s = 0; s < 8; s++) begin
      if (dr_valid[s])
        merged_next = merged_next | {dr_data[s], dr_tunnel[s], dr_client[s], dr_ctx[s], dr_sof[s],
                                     dr_eof[s], dr_bytes[s]};
    end
  end

  // CELL REGISTER
  // It holds zeros whenever it holds no cell. It loads in the cycle after a cell to clear, and
  // in reset.
  assign merged_enable = (|dr_valid) | (|channel_valid) | !rst_n;

  rpb_bus_register #(
    .WIDTH (CELL_BITS)
  ) u_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (merged_enable),
    .d       (rst_n ? merged_next : '0),
    .q       (merged_cell)
  );

  always_comb begin
    cell_slice = '0;
    for (int s = 0; s < 8; s++) begin
      if (channel_valid[s])
        cell_slice = cell_slice | 3'(s);
    end
  end

  assign {cell_data, cell_tunnel, cell_client, cell_ctx, cell_sof, cell_eof, cell_bytes} = merged_cell;

endmodule
