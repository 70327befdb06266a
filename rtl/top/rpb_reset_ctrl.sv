// Reset synchronizers of both clock domains and the core reset distribution registers.
module rpb_reset_ctrl (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic scan_mode,
  output logic core_reset_n,       // clk, to the slices and the west and middle of the top
  output logic east_reset_n,       // clk, to the release path and pass outputs on the east edge
  output logic reg_reset_n,        // reg_clk
  output logic core_out_of_reset,  // reg_clk view of rst_n
  output logic reg_out_of_reset    // clk view of reg_rst_n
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

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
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
  // Both assert as soon as the other reset pin falls, so neither half acts on a
  // handshake from a domain that has already started its reset.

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

endmodule
