// Core half of the register port whose RESULT survives a register-port reset, a bad input for the reset arrival-spread check.
module rpb_cfg_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_out_of_reset,
  input  logic             reg_ready,

  input  logic             request_phase,
  input  logic             request_write,
  input  logic [7:0]       request_addr,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge_phase,
  output logic [31:0]      response,

  output logic [7:0]       cmd_valid,
  output logic [2:0]       cmd_op,
  output logic [8:0]       cmd_client,
  output logic [15:0]      cmd_arg,
  input  logic [7:0]       cmd_done,
  input  logic [7:0][1:0]  cmd_status,
  input  logic [7:0][15:0] cmd_data
);

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_COMMAND = 8'h04;
  localparam logic [7:0]  ADDR_RESULT  = 8'h08;
  localparam logic [31:0] ID_VALUE     = 32'h5250_4201;

  localparam logic [3:0]  OP_HOLD      = 4'd1;
  localparam logic [3:0]  OP_RELEASE   = 4'd2;
  localparam logic [3:0]  OP_DROP      = 4'd3;
  localparam logic [3:0]  OP_QUERY     = 4'd5;
  localparam logic [3:0]  OP_COUNTER   = 4'd6;

  localparam logic [1:0]  STATUS_UNKNOWN = 2'd3;

  // The step from IDLE to DECODE also waits for reg_out_of_reset, which falls
  // at any time relative to clk. Synthesis codes the states one-hot, so a fall
  // close to an edge can leave the state half changed for up to three cycles,
  // until reg_ready returns it to IDLE. Only the request taken at that edge can
  // be launched meanwhile, and its answer is dropped.
  typedef enum logic [1:0] {
    IDLE       = 2'b00,
    DECODE     = 2'b01,
    WAIT_SLICE = 2'b11,
    FINISH     = 2'b10
  } state_t;

  state_t           state;
  logic             request_seen;
  logic             request_new;
  logic             taken_phase;
  logic             finish;

  logic             command_write;
  logic [7:0]       command_addr;
  logic [31:0]      command_wdata;
  logic [3:0]       command_op;
  logic [11:0]      command_client;
  logic             is_command;
  logic             op_to_owner;
  logic [7:0]       target;
  logic             issue;
  logic [31:0]      read_value;

  logic [7:0]       launch_valid;
  logic [2:0]       launch_op;
  logic [8:0]       launch_client;
  logic [15:0]      launch_arg;

  logic [7:0]       answer_done;
  logic [7:0][1:0]  answer_status;
  logic [7:0][15:0] answer_data;
  logic [7:0]       pending;
  logic [7:0]       answering;
  logic [1:0]       merged_status;
  logic [15:0]      merged_data;

  logic [15:0]      result_data;
  logic [1:0]       result_status;
  logic [31:0]      result_word;

  // REQUEST PICKUP
  // The request synchronizer has no reset. A core reset that cleared it would
  // make the phase of a request already answered look new.

  rpb_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request_phase),
    .sync_out (request_seen)
  );

  assign request_new = (state == IDLE) && (request_seen != acknowledge_phase);

  always_ff @(posedge clk) begin
    if (request_new) begin
      command_write <= request_write;
      command_addr  <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // HANDSHAKE PHASES
  // While either side is in reset the phases copy the request phase, so no
  // request looks pending. The register side sends a request caught by a core
  // reset again with a new phase. A register-port reset returns the sequence
  // to idle, and the answer of a command already sent to a slice is dropped.

  always_ff @(posedge clk) begin
    if (!reg_ready || !rst_n || request_new)
      taken_phase <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (!reg_ready || !rst_n)
      acknowledge_phase <= request_seen;
    else if (finish)
      acknowledge_phase <= taken_phase;
  end

  // SEQUENCE

  always_ff @(posedge clk) begin
    if (!rst_n || !reg_ready) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (request_new && reg_out_of_reset)
            state <= DECODE;
        DECODE:
          if (!is_command)
            state <= IDLE;
          else if (target == '0)
            state <= FINISH;
          else
            state <= WAIT_SLICE;
        WAIT_SLICE:
          if ((pending & ~answer_done) == '0)
            state <= FINISH;
        FINISH:
          state <= IDLE;
      endcase
    end
  end

  assign issue  = (state == DECODE) && is_command;
  assign finish = ((state == DECODE) && !is_command) || (state == FINISH);

  always_ff @(posedge clk) begin
    if ((state == DECODE) && !is_command)
      response <= read_value;
    else if (state == FINISH)
      response <= result_word;
  end

  // REGISTER DECODE

  assign command_op     = command_wdata[31:28];
  assign command_client = command_wdata[27:16];
  assign is_command     = command_write && (command_addr == ADDR_COMMAND);
  assign result_word    = {result_data, 14'b0, result_status};

  always_comb begin
    read_value = 32'h0;
    if (!command_write && (command_addr == ADDR_ID))
      read_value = ID_VALUE;
    else if (!command_write && (command_addr == ADDR_RESULT))
      read_value = result_word;
  end

  // OP DECODE
  // Revision A1 sends op 4 to every slice. It then only has to set every bit
  // of target, because the wait and the merge below already serve a mask.

  always_comb begin
    case (command_op)
      OP_HOLD, OP_RELEASE, OP_DROP, OP_QUERY, OP_COUNTER:
        op_to_owner = 1'b1;
      default:
        op_to_owner = 1'b0;
    endcase
  end

  assign target = op_to_owner ? 8'b1 << command_client[11:9] : 8'h00;

  // COMMAND LAUNCH AND CHANNEL

  always_ff @(posedge clk) begin
    if (!rst_n)
      launch_valid <= '0;
    else
      launch_valid <= issue ? target : 8'h00;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      launch_op     <= command_op[2:0];
      launch_client <= command_client[8:0];
      launch_arg    <= command_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_valid <= '0;
    else
      cmd_valid <= launch_valid;
  end

  always_ff @(posedge clk) begin
    cmd_op     <= launch_op;
    cmd_client <= launch_client;
    cmd_arg    <= launch_arg;
  end

  // ANSWER CHANNEL

  always_ff @(posedge clk) begin
    if (!rst_n)
      answer_done <= '0;
    else
      answer_done <= cmd_done;
  end

  always_ff @(posedge clk) begin
    answer_status <= cmd_status;
    answer_data   <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !reg_ready)
      pending <= '0;
    else if (issue)
      pending <= target;
    else
      pending <= pending & ~answer_done;
  end

  assign answering = answer_done & pending;

  always_comb begin
    merged_status = '0;
    merged_data   = '0;
    for (int s = 0; s < 8; s++) begin
      if (answering[s]) begin
        merged_status = merged_status | answer_status[s];
        merged_data   = merged_data | answer_data[s];
      end
    end
  end

  // RESULT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_data   <= '0;
      result_status <= '0;
    end else if (issue && (target == '0)) begin
      result_data   <= '0;
      result_status <= STATUS_UNKNOWN;
    end else if (answering != '0) begin
      result_data   <= merged_data;
      result_status <= merged_status;
    end
  end

endmodule
