// Behavioural slice for the reset arrival-spread check: answers each command after a fixed delay and reports it.
module rpb_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         lk_valid,
  input  logic         lk_other,
  input  logic [8:0]   lk_client,
  input  logic         lk_sof,
  input  logic         lk_eof,
  input  logic         lk_mcast,
  input  logic [5:0]   lk_bytes,
  input  logic [255:0] wr_data,
  output logic         vd_valid,
  output logic         vd_pass,

  output logic         dr_push,
  input  logic         dr_grant,
  output logic         dr_valid,
  output logic [255:0] dr_data,
  output logic [15:0]  dr_tunnel,
  output logic [8:0]   dr_client,
  output logic [4:0]   dr_ctx,
  output logic         dr_sof,
  output logic         dr_eof,
  output logic [5:0]   dr_bytes,
  input  logic         dr_accept,
  input  logic [4:0]   dr_accept_ctx,

  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [8:0]   cmd_client,
  input  logic [15:0]  cmd_arg,
  output logic         cmd_done,
  output logic [1:0]   cmd_status,
  output logic [15:0]  cmd_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY      = 3;    // cycles from the command edge to cmd_done
  localparam int SWEEP_CYCLES = 128;

  localparam logic [1:0] STATUS_OK   = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  int          index;
  logic        reset_q;
  int          sweep_left;
  logic [LATENCY-1:0] answer_valid;
  logic [1:0]  answer_status [LATENCY];
  logic [15:0] answer_tag [LATENCY];

  string path;

  initial begin
    path = $sformatf("%m");
    index = path[path.len() - 1] - 8'h30;
  end

  // UNUSED CHANNELS

  assign scan_out  = '0;
  assign vd_valid  = 1'b0;
  assign vd_pass   = 1'b0;
  assign dr_push   = 1'b0;
  assign dr_valid  = 1'b0;
  assign dr_data   = '0;
  assign dr_tunnel = '0;
  assign dr_client = '0;
  assign dr_ctx    = '0;
  assign dr_sof    = 1'b0;
  assign dr_eof    = 1'b0;
  assign dr_bytes  = '0;

  // RESET AND SWEEP
  // The slice registers its rst_n once more, and the sweep runs for 128 cycles
  // after the reset, with every command answered BUSY.

  always @(posedge clk) begin
    reset_q <= !rst_n;
  end

  always @(posedge clk) begin
    if (reset_q !== 1'b0)
      sweep_left <= SWEEP_CYCLES;
    else if (sweep_left != 0)
      sweep_left <= sweep_left - 1;
  end

  // COMMANDS
  // Every answer carries the tag that the bench gave the command as its data,
  // so a stale answer cannot pass for a new one.

  always @(posedge clk) begin
    if (reset_q !== 1'b0) begin
      answer_valid <= '0;
    end else begin
      if (cmd_valid === 1'b1) begin
        answer_valid[0]  <= 1'b1;
        answer_status[0] <= sweep_left != 0 ? STATUS_BUSY : STATUS_OK;
        answer_tag[0]    <= rpb_reset_skew_tb.slice_command(index, cmd_op, cmd_client, cmd_arg, |answer_valid);
      end else begin
        if (cmd_valid !== 1'b0)
          rpb_reset_skew_tb.miss($sformatf("cmd_valid of slice %0d is %b out of reset", index, cmd_valid));
        answer_valid[0] <= 1'b0;
      end
      for (int stage = 1; stage < LATENCY; stage++) begin
        answer_valid[stage]  <= answer_valid[stage - 1];
        answer_status[stage] <= answer_status[stage - 1];
        answer_tag[stage]    <= answer_tag[stage - 1];
      end
    end
  end

  always @(posedge clk) begin
    if (reset_q !== 1'b0) begin
      cmd_done   <= 1'b0;
      cmd_status <= STATUS_OK;
      cmd_data   <= '0;
    end else begin
      cmd_done <= answer_valid[LATENCY - 1];
      if (answer_valid[LATENCY - 1]) begin
        cmd_status <= answer_status[LATENCY - 1];
        cmd_data   <= answer_tag[LATENCY - 1];
        rpb_reset_skew_tb.slice_answer(index, answer_tag[LATENCY - 1], answer_status[LATENCY - 1]);
      end
    end
  end

endmodule
