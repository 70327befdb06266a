// West ingress stage: input registers, lookup launch and the write-data delay line.
module rpb_ingress #(
  parameter int COLUMNS = 4  // slice columns, one write data copy each
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ing_valid,
  input  logic [255:0] ing_data,
  input  logic [11:0]  ing_client,
  input  logic         ing_sof,
  input  logic         ing_eof,
  input  logic         ing_mcast,
  input  logic [5:0]   ing_bytes,

  output logic [7:0]   lk_valid,
  output logic [7:0]   lk_other,
  output logic [8:0]   lk_client,
  output logic         lk_sof,
  output logic         lk_eof,
  output logic         lk_mcast,
  output logic [5:0]   lk_bytes,
  output logic [COLUMNS-1:0][255:0] wr_data,

  output logic         i2_valid,
  output logic [276:0] i2_cell
);

  localparam int CELL_BITS = 277;  // {data, client, sof, eof, mcast, bytes}

  logic                 i0_valid;
  logic [CELL_BITS-1:0] i0_cell;
  logic [7:0]           i0_owner;

  logic                 i1_valid;
  logic [CELL_BITS-1:0] i1_cell;
  logic [7:0]           i1_owner;
  logic [7:0]           i1_other;

  logic [255:0]         i3_data;

  // INGRESS REGISTERS (I0)

  always_ff @(posedge clk) begin
    if (!rst_n)
      i0_valid <= 1'b0;
    else
      i0_valid <= ing_valid;
  end

  rpb_bus_register #(
    .WIDTH (CELL_BITS)
  ) u_i0_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (ing_valid),
    .d       ({ing_data, ing_client, ing_sof, ing_eof, ing_mcast, ing_bytes}),
    .q       (i0_cell)
  );

  // HEADER LAUNCH (I1)

  assign i0_owner = 8'b1 << i0_cell[20:18];  // client[11:9]

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
      i1_owner <= '0;
      i1_other <= '0;
    end else begin
      i1_valid <= i0_valid;
      i1_owner <= i0_valid ? i0_owner : 8'h00;
      i1_other <= i0_valid ? ~i0_owner : 8'h00;
    end
  end

  rpb_bus_register #(
    .WIDTH (CELL_BITS)
  ) u_i1_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (i0_valid),
    .d       (i0_cell),
    .q       (i1_cell)
  );

  // LOOKUP CHANNEL (I2)

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
      lk_other <= '0;
    end else begin
      lk_valid <= i1_owner;
      lk_other <= i1_other;
    end
  end

  always_ff @(posedge clk) begin
    lk_client <= i1_cell[17:9];
    lk_sof    <= i1_cell[8];
    lk_eof    <= i1_cell[7];
    lk_mcast  <= i1_cell[6];
    lk_bytes  <= i1_cell[5:0];
  end

  // PASS BUS START (I2)
  // This stage is also the first delay step of the write data.

  always_ff @(posedge clk) begin
    if (!rst_n)
      i2_valid <= 1'b0;
    else
      i2_valid <= i1_valid;
  end

  rpb_bus_register #(
    .WIDTH (CELL_BITS)
  ) u_i2_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (i1_valid),
    .d       (i1_cell),
    .q       (i2_cell)
  );

  // WRITE BUS LAUNCH (I3) AND CHANNEL (I4)
  // I4 and its valid have one copy for each slice column, so that each copy can stand in the
  // channel beside the two slices that it writes.

  rpb_bus_register #(
    .WIDTH (256)
  ) u_i3_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (i2_valid),
    .d       (i2_cell[276:21]),
    .q       (i3_data)
  );

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic i3_valid;

    always_ff @(posedge clk) begin
      if (!rst_n)
        i3_valid <= 1'b0;
      else
        i3_valid <= i2_valid;
    end

    rpb_bus_register #(
      .WIDTH (256)
    ) u_i4_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (i3_valid),
      .d       (i3_data),
      .q       (wr_data[column])
    );
  end

endmodule
