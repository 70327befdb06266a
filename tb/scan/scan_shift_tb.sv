// Scan shift bench that loads every chain of a gate netlist and records what it sees.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam int FIRST_SNAPSHOT = `SCAN_FIRST_SNAPSHOT;

  logic              shift_clk = 1'b0;  // 100 MHz shift clock, on every clock port
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             record_file;
  integer            record;

  // NETLIST AND FLOP READ-OUT
  `include "scan_dut.svh"

  // SHIFT
  // Every port is sampled 1 ns after the rising edge, when the zero-delay netlist has settled.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("record=%s", record_file)) begin
      $display("scan_shift_tb: +stimulus= and +record= are required");
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus);
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $display("scan_shift_tb: cannot write %s", record_file);
      $fatal(1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #5ns shift_clk = 1'b1;
      #1ns;
      $fdisplay(record, "out %0d %b", cycle + 1, scan_out);
      if (cycle + 1 >= FIRST_SNAPSHOT) begin
        $fwrite(record, "flops %0d ", cycle + 1);
        record_flops();
        $fwrite(record, "\n");
      end
      #4ns shift_clk = 1'b0;
    end

    $fdisplay(record, "end");
    $fclose(record);
    $finish;
  end

endmodule
