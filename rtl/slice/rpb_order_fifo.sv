// Context numbers waiting for the drain engine, oldest first.
module rpb_order_fifo #(
  parameter int CONTEXTS = 16
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       push,
  input  logic [4:0] push_ctx,
  input  logic       pop,
  output logic [4:0] head_ctx,
  output logic       not_empty
);

  localparam int PTR_BITS = $clog2(CONTEXTS);

  logic [4:0]          entries [CONTEXTS];
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS:0]   count;

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] ptr);
    if (ptr == PTR_BITS'(CONTEXTS - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign head_ctx  = entries[read_ptr];
  assign not_empty = count != '0;

  // Each context is queued at most once, so the FIFO never overflows
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end

      if (pop) begin
        read_ptr <= advance(read_ptr);
      end

      count <= count + push - pop;
    end
  end

endmodule
