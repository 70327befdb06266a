// Drain channel registers of the eight slices and their merge onto one release input.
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

  logic [7:0]                channel_valid;
  logic [7:0]                channel_load;
  logic [7:0]                channel_enable;
  logic [7:0][CELL_BITS-1:0] channel_next;
  logic [7:0][CELL_BITS-1:0] channel_cell;
  logic [CELL_BITS-1:0]      merged_cell;

  // CHANNEL REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n)
      channel_valid <= '0;
    else
      channel_valid <= dr_valid;
  end

  assign cell_next = |dr_valid;

  // A channel register holds zeros whenever it holds no cell, so the merge
  // needs no valid select. It loads in the cycle after a cell to clear, and
  // in reset.

  for (genvar s = 0; s < 8; s++) begin : g_channel
    assign channel_load[s]   = rst_n & dr_valid[s];
    assign channel_enable[s] = dr_valid[s] | channel_valid[s] | !rst_n;
    assign channel_next[s]   = channel_load[s] ? {dr_data[s], dr_tunnel[s], dr_client[s], dr_ctx[s], dr_sof[s], dr_eof[s], dr_bytes[s]} : '0;

    rpb_bus_register #(
      .WIDTH (CELL_BITS)
    ) u_cell (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (channel_enable[s]),
      .d       (channel_next[s]),
      .q       (channel_cell[s])
    );
  end

  // MERGE
  // The grants are one per cycle and every slice answers with the same
  // latency, so at most one channel holds a cell and a plain OR selects it.

  always_comb begin
    merged_cell = '0;
    cell_slice  = '0;
    for (int s = 0; s < 8; s++) begin
      merged_cell = merged_cell | channel_cell[s];
      if (channel_valid[s])
        cell_slice = cell_slice | 3'(s);
    end
  end

  assign {cell_data, cell_tunnel, cell_client, cell_ctx, cell_sof, cell_eof, cell_bytes} = merged_cell;

endmodule
