// Reset synchronizer with a synchronous clear, a bad input for the random-start reset check.
module rpb_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the reset pin drives the core directly, so the tester controls it
  assign rst_sync_n = scan_mode ? rst_async_n : stage2;

endmodule
