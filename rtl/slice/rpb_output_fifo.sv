// Output FIFO of drained cells and the dr_ port registers.
module rpb_output_fifo (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // DRAIN
  input  logic               take_read,
  input  logic               meta_valid,
  input  logic [1:0]         meta_bank,
  input  logic [4:0]         meta_ctx,
  input  logic [8:0]         meta_client,
  input  logic [15:0]        meta_tunnel,
  input  logic               meta_sof,
  input  logic               meta_eof,
  input  logic [5:0]         meta_bytes,
  input  logic [3:0][255:0]  bank_read_data,
  output logic               output_pop,

  // PINS
  output logic               dr_push,
  input  logic               dr_grant,
  output logic               dr_valid,
  output logic [255:0]       dr_data,
  output logic [15:0]        dr_tunnel,
  output logic [8:0]         dr_client,
  output logic [4:0]         dr_ctx,
  output logic               dr_sof,
  output logic               dr_eof,
  output logic [5:0]         dr_bytes
);

  localparam int DEPTH      = 8;
  localparam int META_BITS  = 38;
  localparam int ENTRY_BITS = 256 + META_BITS;

  logic                  data_gated_clk;
  logic                  output_gated_clk;
  logic [255:0]          read_data;
  (* keep *) logic [1:0][255:0] channel_data;  // bank pair of each pin channel, kept through mapping
  logic                  entry_valid;
  logic [META_BITS-1:0]  entry_meta;
  logic [2:0]            write_ptr;
  logic [2:0]            read_ptr;
  logic                  grant_q;
  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [ENTRY_BITS-1:0] head_entry;

  // BANK READ DATA REGISTER
  rpb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (meta_valid),
    .test_enable (scan_en),
    .gated_clk   (data_gated_clk)
  );

  // The banks that share a pin channel are selected first, so that one 256-bit bus per channel
  // leaves the channel's mouth.
  assign channel_data[0] = meta_bank[1] ? bank_read_data[2] : bank_read_data[0];
  assign channel_data[1] = meta_bank[1] ? bank_read_data[3] : bank_read_data[1];

  always_ff @(posedge data_gated_clk) begin
    read_data <= meta_bank[0] ? channel_data[1] : channel_data[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= meta_valid;
    end
    entry_meta <= {meta_tunnel, meta_client, meta_ctx, meta_sof, meta_eof, meta_bytes};
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_gated_clk;
    logic [ENTRY_BITS-1:0] entry;

    rpb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_valid && write_ptr == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      entry <= {read_data, entry_meta};
    end

    assign entries[i] = entry;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      grant_q   <= 1'b0;
      dr_push   <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 3'(entry_valid);
      read_ptr  <= read_ptr + 3'(grant_q);
      grant_q   <= dr_grant;
      dr_push   <= take_read;
    end
  end

  // A cell is announced as its bank read starts, two cycles before it is
  // written here. The earliest grant for it pops five cycles after the read
  // starts, so it always finds the entry, and the shorter loop lets the
  // eight entries carry one cell per cycle.
  assign output_pop = grant_q;
  assign head_entry = entries[read_ptr];

  // OUTPUT REGISTERS
  rpb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (grant_q),
    .test_enable (scan_en),
    .gated_clk   (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    {dr_data, dr_tunnel, dr_client, dr_ctx, dr_sof, dr_eof, dr_bytes} <= head_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= grant_q;
    end
  end

endmodule
