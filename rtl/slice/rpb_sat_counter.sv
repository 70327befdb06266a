// Sixteen-bit event counter that holds at its maximum.
module rpb_sat_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        increment,
  output logic [15:0] value
);

  always_ff @(posedge clk) begin
    if (reset) begin
      value <= '0;
    end else if (increment && value != 16'hFFFF) begin
      value <= value + 16'd1;
    end
  end

endmodule
