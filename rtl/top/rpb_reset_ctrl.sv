// Reset synchronizers of both clock domains and the core reset distribution registers.
module rpb_reset_ctrl (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic scan_mode,
  output logic core_reset_n,       // clk, pass bus stages and command unit
  output logic west_reset_n,       // clk, ingress stage in the west strip
  output logic [7:0] slice_reset_n,  // clk, one copy beside each slice's rst_n pin
  output logic east_reset_n,       // clk, to the release path and pass outputs on the east edge
  output logic reg_reset_n,        // reg_clk
  output logic core_out_of_reset,  // reg_clk view of rst_n, falls with the pin
  output logic core_ready,         // reg_clk view of rst_n, falls at a reg_clk edge
  output logic reg_out_of_reset,   // clk view of reg_rst_n, falls with the pin
  output logic reg_ready           // clk view of reg_rst_n, falls at a clk edge
);

  logic core_reset_sync_n;
  logic east_reset;

  // CORE DOMAIN

  rpb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_reset_sync_n)
  );

  // REGIONAL COPIES
  // Every copy loads in the same cycle, so each region leaves reset at the same
  // edge. Each sits with its own loads, so that no reset net spans the die.
  // Synthesis keeps them apart (flow/scripts/top_blackbox.tcl).

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  always_ff @(posedge clk) begin
    west_reset_n <= core_reset_sync_n;
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic copy_n;

    always_ff @(posedge clk) begin
      copy_n <= core_reset_sync_n;
    end

    assign slice_reset_n[slice] = copy_n;
  end

  // EAST COPY
  // A second distribution register loads in the same cycle and serves the east
  // strip, so that no reset net spans the die. It is stored inverted, because
  // synthesis merges registers that have the same input, and a keep attribute
  // on the variable does not reach the register.

  always_ff @(posedge clk) begin
    east_reset <= !core_reset_sync_n;
  end

  assign east_reset_n = !east_reset;

  // REGISTER DOMAIN

  rpb_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_async_n (reg_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (reg_reset_n)
  );

  // VIEWS OF THE OTHER DOMAIN
  // The out_of_reset views fall as soon as the other reset pin falls, so that
  // neither half starts on a handshake from a domain that has already started
  // its reset. They fall at any time relative to the clock, so each half only
  // holds off a step with them. Every register that keeps handshake state reads
  // the ready views instead, which sample the pin at a clock edge and so change
  // at one edge for all of their loads. Each ready view is cleared by its own
  // domain's reset, which resets the handshake state that reads it as well.

  rpb_reset_sync u_core_seen_by_reg (
    .clk         (reg_clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_out_of_reset)
  );

  rpb_reset_sync u_reg_seen_by_core (
    .clk         (clk),
    .rst_async_n (reg_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (reg_out_of_reset)
  );

  rpb_sync u_core_ready_sync (
    .clk      (reg_clk),
    .rst_n    (reg_reset_n),
    .async_in (rst_n),
    .sync_out (core_ready)
  );

  rpb_sync u_reg_ready_sync (
    .clk      (clk),
    .rst_n    (core_reset_sync_n),
    .async_in (reg_rst_n),
    .sync_out (reg_ready)
  );

endmodule
