// Register-clock half of the cfg_ handshake.
module rpb_cfg_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        core_out_of_reset,
  input  logic        core_ready,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  output logic        request_phase,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_phase,
  input  logic [31:0] response
);

  logic busy;      // request handed to the core and not yet closed
  logic reissue;   // request caught by a core reset, to be sent again
  logic acknowledge_seen;
  logic answered;

  // ACKNOWLEDGE SYNCHRONIZER
  // The synchronizer takes no reset. Cleared by the register-port reset, it
  // would drop answered partway through a reg_clk cycle, and the cfg_rdata bits
  // could then split between two answers at the edge where cfg_ack rises. busy
  // holds answered low after the reset until the core's phase is seen again.

  rpb_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (acknowledge_phase),
    .sync_out (acknowledge_seen)
  );

  assign answered = busy & ~cfg_ack & ~reissue & (acknowledge_seen == request_phase);

  // REQUEST
  // A core reset wipes whatever the core did for a request still waiting for
  // its acknowledge, so that request is sent again with a new phase once the
  // core is out of reset. The core holds its acknowledge phase at the request
  // phase during its reset, so the new phase cannot meet a stale acknowledge.
  // No new request starts while the core is in reset.

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_phase <= 1'b0;
      busy          <= 1'b0;
      reissue       <= 1'b0;
    end else if (!core_ready) begin
      if (busy && !cfg_ack)
        reissue <= 1'b1;
      if (cfg_ack && !cfg_req)
        busy <= 1'b0;
    end else if (reissue) begin
      request_phase <= ~request_phase;
      reissue       <= 1'b0;
    end else if (!busy && cfg_req) begin
      request_phase <= ~request_phase;
      busy          <= 1'b1;
    end else if (cfg_ack && !cfg_req) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!busy && cfg_req && core_ready) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // ACKNOWLEDGE
  // core_out_of_reset falls as rst_n falls, before the core can move its
  // acknowledge phase for the reset, so it holds cfg_ack off from then on. A
  // fall close to an edge can only delay the acknowledge, and the request is
  // then sent again once core_ready has fallen.

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n)
      cfg_ack <= 1'b0;
    else if (answered && core_ready && core_out_of_reset)
      cfg_ack <= 1'b1;
    else if (!cfg_req)
      cfg_ack <= 1'b0;
  end

  // cfg_rdata has no reset, for the same reason: at the first edge after the
  // register-port reset falls, cfg_ack could rise with some bits already
  // cleared. The data is read only while cfg_ack is high.

  always_ff @(posedge reg_clk) begin
    if (answered)
      cfg_rdata <= response;
  end

endmodule
