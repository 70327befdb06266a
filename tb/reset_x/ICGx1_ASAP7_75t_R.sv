// Clock-gating cell model for the reset X check, reporting a gate whose enable is unknown at a clock edge.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;
  bit shut_on_unknown;

  initial shut_on_unknown = $test$plusargs("unknown_gates_shut");

  // LATCH, OPEN WHILE CLK IS LOW
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latch = ENA | SE;
  end

  // An unknown enable makes an unknown clock, which Verilog takes as an edge,
  // so the registers behind the gate load and an unknown value can vanish
  // where silicon would keep it. Runs with +unknown_gates_shut keep such a
  // gate shut instead, so a register that no reset clears stays unknown.
  assign GCLK = shut_on_unknown ? CLK & (enable_latch === 1'b1) : CLK & enable_latch;

  // ENABLE CHECK, ONCE ARMED
  always @(posedge CLK) begin
    if (rpb_reset_x_tb.gates_armed && enable_latch !== 1'b0 && enable_latch !== 1'b1)
      rpb_reset_x_tb.unknown($sformatf("clock gate enable of %m"), $sformatf("%b", enable_latch));
  end

endmodule
