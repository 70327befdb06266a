// Top level wired to one asynchronous view of each reset in the register port, a bad input for the reset arrival-spread check.
module adularia_rpb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [119:0] scan_in,
  output logic [119:0] scan_out,

  input  logic         ing_valid,
  input  logic [255:0] ing_data,
  input  logic [11:0]  ing_client,
  input  logic         ing_sof,
  input  logic         ing_eof,
  input  logic         ing_mcast,
  input  logic [5:0]   ing_bytes,

  output logic         pass_valid,
  output logic [255:0] pass_data,
  output logic [11:0]  pass_client,
  output logic         pass_sof,
  output logic         pass_eof,
  output logic         pass_mcast,
  output logic [5:0]   pass_bytes,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [255:0] rel_data,
  output logic [15:0]  rel_tunnel,
  output logic [11:0]  rel_client,
  output logic         rel_sof,
  output logic         rel_eof,
  output logic [5:0]   rel_bytes,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  localparam int RELEASE_DEPTH = 8;

  logic             core_reset_n;
  logic             west_reset_n;
  logic [7:0]       slice_reset_n;
  logic             east_reset_n;
  logic             reg_reset_n;
  logic             core_out_of_reset;
  logic             reg_out_of_reset;

  logic [7:0]       lk_valid;
  logic [7:0]       lk_other;
  logic [8:0]       lk_client;
  logic             lk_sof;
  logic             lk_eof;
  logic             lk_mcast;
  logic [5:0]       lk_bytes;
  logic [3:0][255:0] wr_data;  // one copy a slice column
  logic             i2_valid;
  logic [276:0]     i2_cell;
  logic [7:0]       vd_valid;
  logic [7:0]       vd_pass;

  logic [7:0]       dr_push;
  logic [7:0]       dr_grant;
  logic [7:0]       dr_valid;
  logic [7:0][255:0] dr_data;
  logic [7:0][15:0] dr_tunnel;
  logic [7:0][8:0]  dr_client;
  logic [7:0][4:0]  dr_ctx;
  logic [7:0]       dr_sof;
  logic [7:0]       dr_eof;
  logic [7:0][5:0]  dr_bytes;
  logic [7:0]       dr_accept;
  logic [3:0][4:0]  dr_accept_ctx;  // one copy a slice column

  logic             merged_next;
  logic [2:0]       merged_slice;
  logic [255:0]     merged_data;
  logic [15:0]      merged_tunnel;
  logic [8:0]       merged_client;
  logic [4:0]       merged_ctx;
  logic             merged_sof;
  logic             merged_eof;
  logic [5:0]       merged_bytes;
  logic             release_pop;

  logic             request_phase;
  logic             request_write;
  logic [7:0]       request_addr;
  logic [31:0]      request_wdata;
  logic             acknowledge_phase;
  logic [31:0]      response;

  logic [7:0]       cmd_valid;
  logic [2:0]       cmd_op;
  logic [8:0]       cmd_client;
  logic [15:0]      cmd_arg;
  logic [7:0]       cmd_done;
  logic [7:0][1:0]  cmd_status;
  logic [7:0][15:0] cmd_data;

  // RESETS

  rpb_reset_ctrl u_reset (
    .clk               (clk),
    .reg_clk           (reg_clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .scan_mode         (scan_mode),
    .core_reset_n      (core_reset_n),
    .west_reset_n      (west_reset_n),
    .slice_reset_n     (slice_reset_n),
    .east_reset_n      (east_reset_n),
    .reg_reset_n       (reg_reset_n),
    .core_out_of_reset (core_out_of_reset),
    .reg_out_of_reset  (reg_out_of_reset)
  );

  // INGRESS

  rpb_ingress u_ingress (
    .clk        (clk),
    .rst_n      (west_reset_n),
    .scan_en    (scan_en),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .ing_client (ing_client),
    .ing_sof    (ing_sof),
    .ing_eof    (ing_eof),
    .ing_mcast  (ing_mcast),
    .ing_bytes  (ing_bytes),
    .lk_valid   (lk_valid),
    .lk_other   (lk_other),
    .lk_client  (lk_client),
    .lk_sof     (lk_sof),
    .lk_eof     (lk_eof),
    .lk_mcast   (lk_mcast),
    .lk_bytes   (lk_bytes),
    .wr_data    (wr_data),
    .i2_valid   (i2_valid),
    .i2_cell    (i2_cell)
  );

  // PASS BUS

  rpb_pass_bus u_pass_bus (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .east_rst_n  (east_reset_n),
    .scan_en     (scan_en),
    .i2_valid    (i2_valid),
    .i2_cell     (i2_cell),
    .vd_valid    (vd_valid),
    .vd_pass     (vd_pass),
    .pass_valid  (pass_valid),
    .pass_data   (pass_data),
    .pass_client (pass_client),
    .pass_sof    (pass_sof),
    .pass_eof    (pass_eof),
    .pass_mcast  (pass_mcast),
    .pass_bytes  (pass_bytes)
  );

  // DRAIN AND RELEASE

  rpb_drain_merge u_drain_merge (
    .clk         (clk),
    .rst_n       (east_reset_n),
    .scan_en     (scan_en),
    .dr_valid    (dr_valid),
    .dr_data     (dr_data),
    .dr_tunnel   (dr_tunnel),
    .dr_client   (dr_client),
    .dr_ctx      (dr_ctx),
    .dr_sof      (dr_sof),
    .dr_eof      (dr_eof),
    .dr_bytes    (dr_bytes),
    .cell_next   (merged_next),
    .cell_slice  (merged_slice),
    .cell_data   (merged_data),
    .cell_tunnel (merged_tunnel),
    .cell_client (merged_client),
    .cell_ctx    (merged_ctx),
    .cell_sof    (merged_sof),
    .cell_eof    (merged_eof),
    .cell_bytes  (merged_bytes)
  );

  rpb_drain_arbiter #(
    .FIFO_DEPTH (RELEASE_DEPTH)
  ) u_drain_arbiter (
    .clk      (clk),
    .rst_n    (east_reset_n),
    .dr_push  (dr_push),
    .fifo_pop (release_pop),
    .dr_grant (dr_grant)
  );

  rpb_release_fifo #(
    .DEPTH (RELEASE_DEPTH)
  ) u_release_fifo (
    .clk           (clk),
    .rst_n         (east_reset_n),
    .scan_en       (scan_en),
    .push_next     (merged_next),
    .push_slice    (merged_slice),
    .push_data     (merged_data),
    .push_tunnel   (merged_tunnel),
    .push_client   (merged_client),
    .push_ctx      (merged_ctx),
    .push_sof      (merged_sof),
    .push_eof      (merged_eof),
    .push_bytes    (merged_bytes),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data),
    .rel_tunnel    (rel_tunnel),
    .rel_client    (rel_client),
    .rel_sof       (rel_sof),
    .rel_eof       (rel_eof),
    .rel_bytes     (rel_bytes),
    .pop           (release_pop),
    .dr_accept     (dr_accept),
    .dr_accept_ctx (dr_accept_ctx)
  );

  // REGISTER PORT

  rpb_cfg_port u_cfg_port (
    .reg_clk           (reg_clk),
    .reg_reset_n       (reg_reset_n),
    .core_out_of_reset (core_out_of_reset),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .request_phase     (request_phase),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_phase (acknowledge_phase),
    .response          (response)
  );

  rpb_cfg_core u_cfg_core (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .reg_out_of_reset  (reg_out_of_reset),
    .request_phase     (request_phase),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_phase (acknowledge_phase),
    .response          (response),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_client        (cmd_client),
    .cmd_arg           (cmd_arg),
    .cmd_done          (cmd_done),
    .cmd_status        (cmd_status),
    .cmd_data          (cmd_data)
  );

  // SLICES
  // The flow stitches the top's own chains on scan_in[119:96] and scan_out[119:96].

  assign scan_out[119:96] = '0;

  rpb_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (slice_reset_n[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:0]),
    .scan_out      (scan_out[11:0]),
    .lk_valid      (lk_valid[0]),
    .lk_other      (lk_other[0]),
    .lk_client     (lk_client),
    .lk_sof        (lk_sof),
    .lk_eof        (lk_eof),
    .lk_mcast      (lk_mcast),
    .lk_bytes      (lk_bytes),
    .wr_data       (wr_data[0]),
    .vd_valid      (vd_valid[0]),
    .vd_pass       (vd_pass[0]),
    .dr_push       (dr_push[0]),
    .dr_grant      (dr_grant[0]),
    .dr_valid      (dr_valid[0]),
    .dr_data       (dr_data[0]),
    .dr_tunnel     (dr_tunnel[0]),
    .dr_client     (dr_client[0]),
    .dr_ctx        (dr_ctx[0]),
    .dr_sof        (dr_sof[0]),
    .dr_eof        (dr_eof[0]),
    .dr_bytes      (dr_bytes[0]),
    .dr_accept     (dr_accept[0]),
    .dr_accept_ctx (dr_accept_ctx[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_op        (cmd_op),
    .cmd_client    (cmd_client),
    .cmd_arg       (cmd_arg),
    .cmd_done      (cmd_done[0]),
    .cmd_status    (cmd_status[0]),
    .cmd_data      (cmd_data[0])
  );

  rpb_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (slice_reset_n[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:12]),
    .scan_out      (scan_out[23:12]),
    .lk_valid      (lk_valid[1]),
    .lk_other      (lk_other[1]),
    .lk_client     (lk_client),
    .lk_sof        (lk_sof),
    .lk_eof        (lk_eof),
    .lk_mcast      (lk_mcast),
    .lk_bytes      (lk_bytes),
    .wr_data       (wr_data[1]),
    .vd_valid      (vd_valid[1]),
    .vd_pass       (vd_pass[1]),
    .dr_push       (dr_push[1]),
    .dr_grant      (dr_grant[1]),
    .dr_valid      (dr_valid[1]),
    .dr_data       (dr_data[1]),
    .dr_tunnel     (dr_tunnel[1]),
    .dr_client     (dr_client[1]),
    .dr_ctx        (dr_ctx[1]),
    .dr_sof        (dr_sof[1]),
    .dr_eof        (dr_eof[1]),
    .dr_bytes      (dr_bytes[1]),
    .dr_accept     (dr_accept[1]),
    .dr_accept_ctx (dr_accept_ctx[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_op        (cmd_op),
    .cmd_client    (cmd_client),
    .cmd_arg       (cmd_arg),
    .cmd_done      (cmd_done[1]),
    .cmd_status    (cmd_status[1]),
    .cmd_data      (cmd_data[1])
  );

  rpb_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (slice_reset_n[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[35:24]),
    .scan_out      (scan_out[35:24]),
    .lk_valid      (lk_valid[2]),
    .lk_other      (lk_other[2]),
    .lk_client     (lk_client),
    .lk_sof        (lk_sof),
    .lk_eof        (lk_eof),
    .lk_mcast      (lk_mcast),
    .lk_bytes      (lk_bytes),
    .wr_data       (wr_data[2]),
    .vd_valid      (vd_valid[2]),
    .vd_pass       (vd_pass[2]),
    .dr_push       (dr_push[2]),
    .dr_grant      (dr_grant[2]),
    .dr_valid      (dr_valid[2]),
    .dr_data       (dr_data[2]),
    .dr_tunnel     (dr_tunnel[2]),
    .dr_client     (dr_client[2]),
    .dr_ctx        (dr_ctx[2]),
    .dr_sof        (dr_sof[2]),
    .dr_eof        (dr_eof[2]),
    .dr_bytes      (dr_bytes[2]),
    .dr_accept     (dr_accept[2]),
    .dr_accept_ctx (dr_accept_ctx[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_op        (cmd_op),
    .cmd_client    (cmd_client),
    .cmd_arg       (cmd_arg),
    .cmd_done      (cmd_done[2]),
    .cmd_status    (cmd_status[2]),
    .cmd_data      (cmd_data[2])
  );

  rpb_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (slice_reset_n[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[47:36]),
    .scan_out      (scan_out[47:36]),
    .lk_valid      (lk_valid[3]),
    .lk_other      (lk_other[3]),
    .lk_client     (lk_client),
    .lk_sof        (lk_sof),
    .lk_eof        (lk_eof),
    .lk_mcast      (lk_mcast),
    .lk_bytes      (lk_bytes),
    .wr_data       (wr_data[3]),
    .vd_valid      (vd_valid[3]),
    .vd_pass       (vd_pass[3]),
    .dr_push       (dr_push[3]),
    .dr_grant      (dr_grant[3]),
    .dr_valid      (dr_valid[3]),
    .dr_data       (dr_data[3]),
    .dr_tunnel     (dr_tunnel[3]),
    .dr_client     (dr_client[3]),
    .dr_ctx        (dr_ctx[3]),
    .dr_sof        (dr_sof[3]),
    .dr_eof        (dr_eof[3]),
    .dr_bytes      (dr_bytes[3]),
    .dr_accept     (dr_accept[3]),
    .dr_accept_ctx (dr_accept_ctx[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_op        (cmd_op),
    .cmd_client    (cmd_client),
    .cmd_arg       (cmd_arg),
    .cmd_done      (cmd_done[3]),
    .cmd_status    (cmd_status[3]),
    .cmd_data      (cmd_data[3])
  );

  rpb_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (slice_reset_n[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[59:48]),
    .scan_out      (scan_out[59:48]),
    .lk_valid      (lk_valid[4]),
    .lk_other      (lk_other[4]),
    .lk_client     (lk_client),
    .lk_sof        (lk_sof),
    .lk_eof        (lk_eof),
    .lk_mcast      (lk_mcast),
    .lk_bytes      (lk_bytes),
    .wr_data       (wr_data[0]),
    .vd_valid      (vd_valid[4]),
    .vd_pass       (vd_pass[4]),
    .dr_push       (dr_push[4]),
    .dr_grant      (dr_grant[4]),
    .dr_valid      (dr_valid[4]),
    .dr_data       (dr_data[4]),
    .dr_tunnel     (dr_tunnel[4]),
    .dr_client     (dr_client[4]),
    .dr_ctx        (dr_ctx[4]),
    .dr_sof        (dr_sof[4]),
    .dr_eof        (dr_eof[4]),
    .dr_bytes      (dr_bytes[4]),
    .dr_accept     (dr_accept[4]),
    .dr_accept_ctx (dr_accept_ctx[0]),
    .cmd_valid     (cmd_valid[4]),
    .cmd_op        (cmd_op),
    .cmd_client    (cmd_client),
    .cmd_arg       (cmd_arg),
    .cmd_done      (cmd_done[4]),
    .cmd_status    (cmd_status[4]),
    .cmd_data      (cmd_data[4])
  );

  rpb_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (slice_reset_n[5]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[71:60]),
    .scan_out      (scan_out[71:60]),
    .lk_valid      (lk_valid[5]),
    .lk_other      (lk_other[5]),
    .lk_client     (lk_client),
    .lk_sof        (lk_sof),
    .lk_eof        (lk_eof),
    .lk_mcast      (lk_mcast),
    .lk_bytes      (lk_bytes),
    .wr_data       (wr_data[1]),
    .vd_valid      (vd_valid[5]),
    .vd_pass       (vd_pass[5]),
    .dr_push       (dr_push[5]),
    .dr_grant      (dr_grant[5]),
    .dr_valid      (dr_valid[5]),
    .dr_data       (dr_data[5]),
    .dr_tunnel     (dr_tunnel[5]),
    .dr_client     (dr_client[5]),
    .dr_ctx        (dr_ctx[5]),
    .dr_sof        (dr_sof[5]),
    .dr_eof        (dr_eof[5]),
    .dr_bytes      (dr_bytes[5]),
    .dr_accept     (dr_accept[5]),
    .dr_accept_ctx (dr_accept_ctx[1]),
    .cmd_valid     (cmd_valid[5]),
    .cmd_op        (cmd_op),
    .cmd_client    (cmd_client),
    .cmd_arg       (cmd_arg),
    .cmd_done      (cmd_done[5]),
    .cmd_status    (cmd_status[5]),
    .cmd_data      (cmd_data[5])
  );

  rpb_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (slice_reset_n[6]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[83:72]),
    .scan_out      (scan_out[83:72]),
    .lk_valid      (lk_valid[6]),
    .lk_other      (lk_other[6]),
    .lk_client     (lk_client),
    .lk_sof        (lk_sof),
    .lk_eof        (lk_eof),
    .lk_mcast      (lk_mcast),
    .lk_bytes      (lk_bytes),
    .wr_data       (wr_data[2]),
    .vd_valid      (vd_valid[6]),
    .vd_pass       (vd_pass[6]),
    .dr_push       (dr_push[6]),
    .dr_grant      (dr_grant[6]),
    .dr_valid      (dr_valid[6]),
    .dr_data       (dr_data[6]),
    .dr_tunnel     (dr_tunnel[6]),
    .dr_client     (dr_client[6]),
    .dr_ctx        (dr_ctx[6]),
    .dr_sof        (dr_sof[6]),
    .dr_eof        (dr_eof[6]),
    .dr_bytes      (dr_bytes[6]),
    .dr_accept     (dr_accept[6]),
    .dr_accept_ctx (dr_accept_ctx[2]),
    .cmd_valid     (cmd_valid[6]),
    .cmd_op        (cmd_op),
    .cmd_client    (cmd_client),
    .cmd_arg       (cmd_arg),
    .cmd_done      (cmd_done[6]),
    .cmd_status    (cmd_status[6]),
    .cmd_data      (cmd_data[6])
  );

  rpb_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (slice_reset_n[7]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[95:84]),
    .scan_out      (scan_out[95:84]),
    .lk_valid      (lk_valid[7]),
    .lk_other      (lk_other[7]),
    .lk_client     (lk_client),
    .lk_sof        (lk_sof),
    .lk_eof        (lk_eof),
    .lk_mcast      (lk_mcast),
    .lk_bytes      (lk_bytes),
    .wr_data       (wr_data[3]),
    .vd_valid      (vd_valid[7]),
    .vd_pass       (vd_pass[7]),
    .dr_push       (dr_push[7]),
    .dr_grant      (dr_grant[7]),
    .dr_valid      (dr_valid[7]),
    .dr_data       (dr_data[7]),
    .dr_tunnel     (dr_tunnel[7]),
    .dr_client     (dr_client[7]),
    .dr_ctx        (dr_ctx[7]),
    .dr_sof        (dr_sof[7]),
    .dr_eof        (dr_eof[7]),
    .dr_bytes      (dr_bytes[7]),
    .dr_accept     (dr_accept[7]),
    .dr_accept_ctx (dr_accept_ctx[3]),
    .cmd_valid     (cmd_valid[7]),
    .cmd_op        (cmd_op),
    .cmd_client    (cmd_client),
    .cmd_arg       (cmd_arg),
    .cmd_done      (cmd_done[7]),
    .cmd_status    (cmd_status[7]),
    .cmd_data      (cmd_data[7])
  );

endmodule
