// Pass bus from the ingress to the east pass outputs, merged with the slice verdicts.
module rpb_pass_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         east_rst_n,   // stage 6 and the output registers
  input  logic         scan_en,

  input  logic         i2_valid,
  input  logic [276:0] i2_cell,
  input  logic [7:0]   vd_valid,
  input  logic [7:0]   vd_pass,

  output logic         pass_valid,
  output logic [255:0] pass_data,
  output logic [11:0]  pass_client,
  output logic         pass_sof,
  output logic         pass_eof,
  output logic         pass_mcast,
  output logic [5:0]   pass_bytes
);

  localparam int CELL_BITS = 277;  // {data, client, sof, eof, mcast, bytes}

  logic [5:3]           stage_valid;
  logic                 i6_valid;
  logic [CELL_BITS-1:0] i3_cell;
  logic [CELL_BITS-1:0] i4_cell;
  logic [CELL_BITS-1:0] i5_cell;
  logic [CELL_BITS-1:0] i6_cell;

  logic [7:0]           verdict_valid;
  logic [7:0]           verdict_pass;
  logic [2:0]           i6_owner;
  logic                 pass_load;
  logic [CELL_BITS-1:0] i7_cell;

  // BUS STAGES I3 TO I6

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[4:3], i2_valid};
  end

  always_ff @(posedge clk) begin
    if (!east_rst_n)
      i6_valid <= 1'b0;
    else
      i6_valid <= stage_valid[5];
  end

  rpb_bus_register #(
    .WIDTH (CELL_BITS)
  ) u_i3_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (i2_valid),
    .d       (i2_cell),
    .q       (i3_cell)
  );

  rpb_bus_register #(
    .WIDTH (CELL_BITS)
  ) u_i4_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[3]),
    .d       (i3_cell),
    .q       (i4_cell)
  );

  rpb_bus_register #(
    .WIDTH (CELL_BITS)
  ) u_i5_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[4]),
    .d       (i4_cell),
    .q       (i5_cell)
  );

  rpb_bus_register #(
    .WIDTH (CELL_BITS)
  ) u_i6_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[5]),
    .d       (i5_cell),
    .q       (i6_cell)
  );

  // VERDICT CHANNEL (I6)

  always_ff @(posedge clk) begin
    if (!east_rst_n)
      verdict_valid <= '0;
    else
      verdict_valid <= vd_valid;
  end

  always_ff @(posedge clk) begin
    verdict_pass <= vd_pass;
  end

  // PASS OUTPUT REGISTERS (I7)

  assign i6_owner  = i6_cell[20:18];  // client[11:9]
  assign pass_load = i6_valid & verdict_valid[i6_owner] & verdict_pass[i6_owner];

  always_ff @(posedge clk) begin
    if (!east_rst_n)
      pass_valid <= 1'b0;
    else
      pass_valid <= pass_load;
  end

  rpb_bus_register #(
    .WIDTH (CELL_BITS)
  ) u_i7_cell (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pass_load),
    .d       (i6_cell),
    .q       (i7_cell)
  );

  assign {pass_data, pass_client, pass_sof, pass_eof, pass_mcast, pass_bytes} = i7_cell;

endmodule
