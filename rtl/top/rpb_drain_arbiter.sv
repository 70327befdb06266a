// Drain arbiter: cell counts per slice, release FIFO credits and round-robin grants.
module rpb_drain_arbiter #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] dr_push,
  input  logic       fifo_pop,
  output logic [7:0] dr_grant
);

  localparam int COUNT_BITS  = 4;  // covers a slice output FIFO of up to 15 cells
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  logic [7:0]                 push_seen;
  logic [7:0][COUNT_BITS-1:0] cell_count;
  logic [7:0]                 eligible;
  logic [CREDIT_BITS-1:0]     credit;
  logic [2:0]                 last_grant;
  logic [2:0]                 candidate;
  logic [2:0]                 grant_index;
  logic                       grant_found;
  logic [7:0]                 grant_next;
  logic [7:0]                 grant_launch;

  // PUSH CHANNEL

  always_ff @(posedge clk) begin
    if (!rst_n)
      push_seen <= '0;
    else
      push_seen <= dr_push;
  end

  // ROUND ROBIN
  // A push seen in this cycle already makes its slice eligible, so an
  // announced cell can be granted one cycle earlier.

  for (genvar s = 0; s < 8; s++) begin : g_eligible
    assign eligible[s] = (cell_count[s] != '0) | push_seen[s];
  end

  always_comb begin
    grant_found = 1'b0;
    grant_index = last_grant;
    for (int offset = 1; offset <= 8; offset++) begin
      candidate = last_grant + 3'(offset);
      if (!grant_found && eligible[candidate]) begin
        grant_found = 1'b1;
        grant_index = candidate;
      end
    end
    if (credit == '0)
      grant_found = 1'b0;
  end

  assign grant_next = grant_found ? 8'b1 << grant_index : 8'h00;

  // COUNTS AND CREDITS
  // One credit stands for one free release FIFO entry. A grant takes it, and
  // the pop of a cell from the FIFO gives it back.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_count <= '0;
      credit     <= CREDIT_BITS'(FIFO_DEPTH);
      last_grant <= 3'd7;
    end else begin
      for (int s = 0; s < 8; s++)
        cell_count[s] <= cell_count[s] + COUNT_BITS'(push_seen[s]) - COUNT_BITS'(grant_next[s]);
      credit <= credit - CREDIT_BITS'(grant_found) + CREDIT_BITS'(fifo_pop);
      if (grant_found)
        last_grant <= grant_index;
    end
  end

  // GRANT LAUNCH AND CHANNEL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_launch <= '0;
      dr_grant     <= '0;
    end else begin
      grant_launch <= grant_next;
      dr_grant     <= grant_launch;
    end
  end

endmodule
