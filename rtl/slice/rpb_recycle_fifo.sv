// Recycle FIFO of free rows for one cell bank.
module rpb_recycle_fifo #(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       push,
  input  logic [7:0]                 push_row,
  input  logic                       pop_front,
  input  logic                       pop_back,
  output logic [7:0]                 front_row,
  output logic [7:0]                 back_row,
  output logic [$clog2(DEPTH+1)-1:0] level
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [7:0]          entries [DEPTH];
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] last_ptr;

  assign last_ptr  = write_ptr - 1'b1;
  assign front_row = entries[read_ptr];
  assign back_row  = entries[last_ptr];

  // Push and pop_back are never asserted together, and pop_back only
  // comes with two or more entries, so both ends never meet.
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      level     <= '0;
    end else begin
      if (pop_front) begin
        read_ptr <= read_ptr + 1'b1;
      end

      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end else if (pop_back) begin
        write_ptr <= last_ptr;
      end

      level <= level + push - pop_front - pop_back;
    end
  end

endmodule
