// One slice of the packet buffer, owning 512 clients and 1,024 cells.
module rpb_slice #(
  parameter int CONTEXTS    = 16,
  parameter int SCAN_CHAINS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   lk_valid,
  input  logic                   lk_other,
  input  logic [8:0]             lk_client,
  input  logic                   lk_sof,
  input  logic                   lk_eof,
  input  logic                   lk_mcast,
  input  logic [5:0]             lk_bytes,
  input  logic [255:0]           wr_data,
  output logic                   vd_valid,
  output logic                   vd_pass,

  output logic                   dr_push,
  input  logic                   dr_grant,
  output logic                   dr_valid,
  output logic [255:0]           dr_data,
  output logic [15:0]            dr_tunnel,
  output logic [8:0]             dr_client,
  output logic [4:0]             dr_ctx,
  output logic                   dr_sof,
  output logic                   dr_eof,
  output logic [5:0]             dr_bytes,
  input  logic                   dr_accept,
  input  logic [4:0]             dr_accept_ctx,

  input  logic                   cmd_valid,
  input  logic [2:0]             cmd_op,
  input  logic [8:0]             cmd_client,
  input  logic [15:0]            cmd_arg,
  output logic                   cmd_done,
  output logic [1:0]             cmd_status,
  output logic [15:0]            cmd_data
);

  // RESET
  logic rst_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // In test mode the reset pin drives the slice directly, so the tester controls it
  assign reset = scan_mode ? !rst_n : !rst_q;

  // The flow stitches the chains after synthesis
  assign scan_out = '0;

  // NETS
  logic                      sweeping;
  logic [5:0]                sweep_addr;

  logic                      state_read_enable;
  logic [5:0]                state_read_addr;
  logic [63:0]               state_read_data;
  logic                      state_write_enable;
  logic [5:0]                state_write_addr;
  logic [63:0]               state_write_data;
  logic [63:0]               state_write_mask;
  logic                      forward_valid;
  logic [8:0]                forward_client;
  logic [6:0]                forward_entry;

  logic [CONTEXTS-1:0]       below_quota;
  logic                      pool_ok;
  logic [10:0]               free_cells;
  logic                      admit_valid;
  logic [4:0]                admit_ctx;
  logic                      close_valid;
  logic [4:0]                close_ctx;
  logic                      lookup_valid;
  logic [8:0]                lookup_client;
  logic                      open_valid;
  logic [8:0]                open_client;
  logic                      open_has_ctx;
  logic [4:0]                open_ctx;
  logic                      quota_drop;
  logic                      pool_drop;
  logic                      cut_cell;
  logic                      mcast_frame;

  logic                      store_valid;
  logic [4:0]                store_ctx;
  logic                      store_eof;
  logic [4:0]                store_bytes;
  logic [1:0][255:0]         store_data;
  logic                      store_queue_nonempty;
  logic [9:0]                store_tail;
  logic                      store_tail_eof;
  logic [4:0]                store_tail_bytes;
  logic [9:0]                store_cell;
  logic [3:0]                store_bank_write;
  logic [7:0]                store_bank_row;
  logic                      steal;
  logic                      link_write_valid;
  logic [9:0]                link_write_ptr;
  logic [15:0]               link_write_entry;
  logic                      last_link_valid;
  logic [9:0]                last_link_ptr;
  logic [15:0]               last_link_entry;

  logic [3:0]                bank_pop;
  logic [3:0]                bank_ready;
  logic [3:0][7:0]           bank_row;
  logic [3:0][3:0]           bank_better;
  logic [3:0][3:0]           recycle_level;
  logic                      drain_hold;
  logic [1:0]                link_read_enable;
  logic [1:0][6:0]           link_read_addr;
  logic [1:0][63:0]          link_read_data;
  logic [1:0]                link_write_enable;
  logic [1:0][6:0]           link_write_addr;
  logic [1:0][63:0]          link_write_data;
  logic [1:0][63:0]          link_write_mask;

  logic                      command_cycle;
  logic                      hold_valid;
  logic                      release_valid;
  logic                      drop_valid;
  logic [4:0]                command_ctx;
  logic [8:0]                hold_client;
  logic [10:0]               hold_quota;
  logic [15:0]               release_tunnel;
  logic                      pass_valid;
  logic [4:0]                pass_ctx;
  logic                      free_valid;
  logic [4:0]                free_ctx;
  logic [CONTEXTS-1:0]       ctx_used;
  logic [CONTEXTS-1:0]       ctx_returned;
  logic [CONTEXTS-1:0][1:0]  ctx_mode;
  logic [CONTEXTS-1:0][8:0]  ctx_client;
  logic [CONTEXTS-1:0]       return_ready;
  logic [CONTEXTS-1:0]       outstanding_zero;

  logic                      drain_active;
  logic [4:0]                drain_ctx;
  logic [1:0]                drain_mode;
  logic [9:0]                drain_tail;
  logic                      drain_tail_eof;
  logic [4:0]                drain_tail_bytes;
  logic                      drain_sof_next;
  logic [8:0]                drain_client;
  logic [15:0]               drain_tunnel;
  logic [9:0]                start_head;
  logic [CONTEXTS-1:0]       drainable;
  logic [CONTEXTS-1:0]       sendable;
  logic [CONTEXTS-1:0]       in_order;
  logic [CONTEXTS-1:0]       queue_nonempty;
  logic                      order_push;
  logic [4:0]                order_push_ctx;
  logic                      order_pop;
  logic                      order_pop_early;
  logic [4:0]                order_pop_ctx;
  logic                      take_valid;
  logic                      take_read;
  logic                      take_eof;
  logic                      chain_end;
  logic                      park_valid;
  logic [9:0]                park_head;
  logic                      drain_bank_busy;
  logic [1:0]                drain_bank;
  logic                      drain_link_valid;
  logic [9:2]                drain_link_ptr;
  logic [3:0]                drain_bank_read;
  logic [7:0]                drain_bank_row;
  logic                      release_cell;
  logic [9:0]                release_ptr;
  logic                      flush_free;

  logic                      output_pop;
  logic                      meta_valid;
  logic [1:0]                meta_bank;
  logic [4:0]                meta_ctx;
  logic [8:0]                meta_client;
  logic [15:0]               meta_tunnel;
  logic                      meta_sof;
  logic                      meta_eof;
  logic [5:0]                meta_bytes;
  logic [3:0][255:0]         bank_read_data;
  logic [3:0]                bank_enable;
  logic [3:0][7:0]           bank_addr;

  // LOOKUP AND VERDICT
  rpb_verdict #(
    .CONTEXTS (CONTEXTS)
  ) u_verdict (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .lk_valid           (lk_valid),
    .lk_other           (lk_other),
    .lk_client          (lk_client),
    .lk_sof             (lk_sof),
    .lk_eof             (lk_eof),
    .lk_mcast           (lk_mcast),
    .lk_bytes           (lk_bytes),
    .wr_data            (wr_data),
    .vd_valid           (vd_valid),
    .vd_pass            (vd_pass),
    .state_read_enable  (state_read_enable),
    .state_read_addr    (state_read_addr),
    .state_read_data    (state_read_data),
    .state_write_valid  (forward_valid),
    .state_write_client (forward_client),
    .state_write_entry  (forward_entry),
    .sweeping           (sweeping),
    .below_quota        (below_quota),
    .pool_ok            (pool_ok),
    .admit_valid        (admit_valid),
    .admit_ctx          (admit_ctx),
    .close_valid        (close_valid),
    .close_ctx          (close_ctx),
    .store_valid        (store_valid),
    .store_ctx          (store_ctx),
    .store_eof          (store_eof),
    .store_bytes        (store_bytes),
    .store_data         (store_data),
    .lookup_valid       (lookup_valid),
    .lookup_client      (lookup_client),
    .open_valid         (open_valid),
    .open_client        (open_client),
    .open_has_ctx       (open_has_ctx),
    .open_ctx           (open_ctx),
    .quota_drop         (quota_drop),
    .pool_drop          (pool_drop),
    .cut_cell           (cut_cell),
    .mcast_frame        (mcast_frame)
  );

  // STATE TABLE
  rpb_regfile_64x64 u_state_table (
    .clk          (clk),
    .read_enable  (state_read_enable),
    .read_addr    (state_read_addr),
    .read_data    (state_read_data),
    .write_enable (state_write_enable),
    .write_addr   (state_write_addr),
    .write_data   (state_write_data),
    .write_mask   (state_write_mask)
  );

  // COMMANDS
  rpb_command #(
    .CONTEXTS (CONTEXTS)
  ) u_command (
    .clk                (clk),
    .reset              (reset),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_client         (cmd_client),
    .cmd_arg            (cmd_arg),
    .cmd_done           (cmd_done),
    .cmd_status         (cmd_status),
    .cmd_data           (cmd_data),
    .sweeping           (sweeping),
    .sweep_addr         (sweep_addr),
    .ctx_used           (ctx_used),
    .ctx_returned       (ctx_returned),
    .ctx_mode           (ctx_mode),
    .ctx_client         (ctx_client),
    .return_ready       (return_ready),
    .outstanding_zero   (outstanding_zero),
    .open_valid         (open_valid),
    .open_client        (open_client),
    .free_cells         (free_cells),
    .quota_drop         (quota_drop),
    .pool_drop          (pool_drop),
    .cut_cell           (cut_cell),
    .mcast_frame        (mcast_frame),
    .flush_free         (flush_free),
    .command_cycle      (command_cycle),
    .hold_valid         (hold_valid),
    .release_valid      (release_valid),
    .drop_valid         (drop_valid),
    .command_ctx        (command_ctx),
    .hold_client        (hold_client),
    .hold_quota         (hold_quota),
    .release_tunnel     (release_tunnel),
    .pass_valid         (pass_valid),
    .pass_ctx           (pass_ctx),
    .free_valid         (free_valid),
    .free_ctx           (free_ctx),
    .state_write_enable (state_write_enable),
    .state_write_addr   (state_write_addr),
    .state_write_data   (state_write_data),
    .state_write_mask   (state_write_mask),
    .forward_valid      (forward_valid),
    .forward_client     (forward_client),
    .forward_entry      (forward_entry)
  );

  // CONTEXTS
  rpb_queue #(
    .CONTEXTS (CONTEXTS)
  ) u_queue (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .command_cycle        (command_cycle),
    .hold_valid           (hold_valid),
    .release_valid        (release_valid),
    .drop_valid           (drop_valid),
    .command_ctx          (command_ctx),
    .hold_client          (hold_client),
    .hold_quota           (hold_quota),
    .release_tunnel       (release_tunnel),
    .pass_valid           (pass_valid),
    .pass_ctx             (pass_ctx),
    .free_valid           (free_valid),
    .free_ctx             (free_ctx),
    .lookup_valid         (lookup_valid),
    .lookup_client        (lookup_client),
    .admit_valid          (admit_valid),
    .admit_ctx            (admit_ctx),
    .close_valid          (close_valid),
    .close_ctx            (close_ctx),
    .open_valid           (open_valid),
    .open_has_ctx         (open_has_ctx),
    .open_ctx             (open_ctx),
    .below_quota          (below_quota),
    .store_valid          (store_valid),
    .store_ctx            (store_ctx),
    .store_cell           (store_cell),
    .store_eof            (store_eof),
    .store_bytes          (store_bytes),
    .store_queue_nonempty (store_queue_nonempty),
    .store_tail           (store_tail),
    .store_tail_eof       (store_tail_eof),
    .store_tail_bytes     (store_tail_bytes),
    .drain_active         (drain_active),
    .drain_ctx            (drain_ctx),
    .take_valid           (take_valid),
    .take_read            (take_read),
    .take_eof             (take_eof),
    .chain_end            (chain_end),
    .park_valid           (park_valid),
    .park_head            (park_head),
    .order_push           (order_push),
    .order_push_ctx       (order_push_ctx),
    .order_pop            (order_pop),
    .order_pop_early      (order_pop_early),
    .order_pop_ctx        (order_pop_ctx),
    .drain_mode           (drain_mode),
    .drain_tail           (drain_tail),
    .drain_tail_eof       (drain_tail_eof),
    .drain_tail_bytes     (drain_tail_bytes),
    .drain_sof_next       (drain_sof_next),
    .drain_client         (drain_client),
    .drain_tunnel         (drain_tunnel),
    .start_head           (start_head),
    .drainable            (drainable),
    .sendable             (sendable),
    .in_order             (in_order),
    .queue_nonempty       (queue_nonempty),
    .dr_accept            (dr_accept),
    .dr_accept_ctx        (dr_accept_ctx),
    .ctx_used             (ctx_used),
    .ctx_returned         (ctx_returned),
    .ctx_mode             (ctx_mode),
    .ctx_client           (ctx_client),
    .return_ready         (return_ready),
    .outstanding_zero     (outstanding_zero)
  );

  // STORE
  rpb_store u_store (
    .clk              (clk),
    .reset            (reset),
    .store_valid      (store_valid),
    .queue_nonempty   (store_queue_nonempty),
    .tail             (store_tail),
    .tail_eof         (store_tail_eof),
    .tail_bytes       (store_tail_bytes),
    .bank_ready       (bank_ready),
    .bank_row         (bank_row),
    .bank_better      (bank_better),
    .bank_pop         (bank_pop),
    .drain_bank_busy  (drain_bank_busy),
    .drain_bank       (drain_bank),
    .steal            (steal),
    .store_cell       (store_cell),
    .bank_write       (store_bank_write),
    .bank_write_row   (store_bank_row),
    .link_write_valid (link_write_valid),
    .link_write_ptr   (link_write_ptr),
    .link_write_entry (link_write_entry),
    .last_link_valid  (last_link_valid),
    .last_link_ptr    (last_link_ptr),
    .last_link_entry  (last_link_entry)
  );

  // FREE POOL AND LINK MEMORY
  rpb_free_pool u_free_pool (
    .clk               (clk),
    .reset             (reset),
    .sweeping          (sweeping),
    .sweep_addr        (sweep_addr),
    .bank_pop          (bank_pop),
    .bank_ready        (bank_ready),
    .bank_row          (bank_row),
    .bank_better       (bank_better),
    .link_write_valid  (link_write_valid),
    .link_write_ptr    (link_write_ptr),
    .link_write_entry  (link_write_entry),
    .drain_read_valid  (drain_link_valid),
    .drain_read_ptr    (drain_link_ptr),
    .release_valid     (release_cell),
    .release_ptr       (release_ptr),
    .recycle_level     (recycle_level),
    .drain_hold        (drain_hold),
    .admit_valid       (admit_valid),
    .free_cells        (free_cells),
    .pool_ok           (pool_ok),
    .link_read_enable  (link_read_enable),
    .link_read_addr    (link_read_addr),
    .link_read_data    (link_read_data),
    .link_write_enable (link_write_enable),
    .link_write_addr   (link_write_addr),
    .link_write_data   (link_write_data),
    .link_write_mask   (link_write_mask)
  );

  rpb_regfile_128x64 u_link_0 (
    .clk          (clk),
    .read_enable  (link_read_enable[0]),
    .read_addr    (link_read_addr[0]),
    .read_data    (link_read_data[0]),
    .write_enable (link_write_enable[0]),
    .write_addr   (link_write_addr[0]),
    .write_data   (link_write_data[0]),
    .write_mask   (link_write_mask[0])
  );

  rpb_regfile_128x64 u_link_1 (
    .clk          (clk),
    .read_enable  (link_read_enable[1]),
    .read_addr    (link_read_addr[1]),
    .read_data    (link_read_data[1]),
    .write_enable (link_write_enable[1]),
    .write_addr   (link_write_addr[1]),
    .write_data   (link_write_data[1]),
    .write_mask   (link_write_mask[1])
  );

  // DRAIN
  rpb_drain #(
    .CONTEXTS (CONTEXTS)
  ) u_drain (
    .clk                  (clk),
    .reset                (reset),
    .drainable            (drainable),
    .sendable             (sendable),
    .in_order             (in_order),
    .queue_nonempty       (queue_nonempty),
    .order_push           (order_push),
    .order_push_ctx       (order_push_ctx),
    .order_pop            (order_pop),
    .order_pop_early      (order_pop_early),
    .order_pop_ctx        (order_pop_ctx),
    .start_head           (start_head),
    .drain_active         (drain_active),
    .drain_ctx            (drain_ctx),
    .ctx_mode             (drain_mode),
    .ctx_tail             (drain_tail),
    .ctx_tail_eof         (drain_tail_eof),
    .ctx_tail_bytes       (drain_tail_bytes),
    .ctx_sof_next         (drain_sof_next),
    .ctx_client           (drain_client),
    .ctx_tunnel           (drain_tunnel),
    .take_valid           (take_valid),
    .take_read            (take_read),
    .take_eof             (take_eof),
    .chain_end            (chain_end),
    .park_valid           (park_valid),
    .park_head            (park_head),
    .store_valid          (store_valid),
    .store_ctx            (store_ctx),
    .store_queue_nonempty (store_queue_nonempty),
    .store_cell           (store_cell),
    .steal                (steal),
    .last_link_valid      (last_link_valid),
    .last_link_ptr        (last_link_ptr),
    .last_link_entry      (last_link_entry),
    .drain_bank_busy      (drain_bank_busy),
    .drain_bank           (drain_bank),
    .link_read_data       (link_read_data),
    .link_read_valid      (drain_link_valid),
    .link_read_ptr        (drain_link_ptr),
    .bank_read            (drain_bank_read),
    .bank_read_row        (drain_bank_row),
    .recycle_level        (recycle_level),
    .drain_hold           (drain_hold),
    .release_valid        (release_cell),
    .release_ptr          (release_ptr),
    .flush_free           (flush_free),
    .output_pop           (output_pop),
    .meta_valid           (meta_valid),
    .meta_bank            (meta_bank),
    .meta_ctx             (meta_ctx),
    .meta_client          (meta_client),
    .meta_tunnel          (meta_tunnel),
    .meta_sof             (meta_sof),
    .meta_eof             (meta_eof),
    .meta_bytes           (meta_bytes)
  );

  // CELL BANKS
  // Banks 0 and 2 face pin channel 0 and take write data copy 0, banks 1 and 3 face channel 1.
  // Bank b is a low and a high macro. The store wins a bank over the drain,
  // so at most one of the two requests is active in a bank.

  for (genvar b = 0; b < 4; b++) begin : g_bank_port
    assign bank_enable[b] = store_bank_write[b] | drain_bank_read[b];
    assign bank_addr[b]   = store_bank_write[b] ? store_bank_row : drain_bank_row;
  end

  rpb_sram_256x128 u_bank_0_lo (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (store_bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (store_data[0][127:0]),
    .rdata  (bank_read_data[0][127:0])
  );

  rpb_sram_256x128 u_bank_0_hi (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (store_bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (store_data[0][255:128]),
    .rdata  (bank_read_data[0][255:128])
  );

  rpb_sram_256x128 u_bank_1_lo (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (store_bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (store_data[1][127:0]),
    .rdata  (bank_read_data[1][127:0])
  );

  rpb_sram_256x128 u_bank_1_hi (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (store_bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (store_data[1][255:128]),
    .rdata  (bank_read_data[1][255:128])
  );

  rpb_sram_256x128 u_bank_2_lo (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (store_bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (store_data[0][127:0]),
    .rdata  (bank_read_data[2][127:0])
  );

  rpb_sram_256x128 u_bank_2_hi (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (store_bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (store_data[0][255:128]),
    .rdata  (bank_read_data[2][255:128])
  );

  rpb_sram_256x128 u_bank_3_lo (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (store_bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (store_data[1][127:0]),
    .rdata  (bank_read_data[3][127:0])
  );

  rpb_sram_256x128 u_bank_3_hi (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (store_bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (store_data[1][255:128]),
    .rdata  (bank_read_data[3][255:128])
  );

  // OUTPUT FIFO
  rpb_output_fifo u_output_fifo (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .take_read      (take_read),
    .meta_valid     (meta_valid),
    .meta_bank      (meta_bank),
    .meta_ctx       (meta_ctx),
    .meta_client    (meta_client),
    .meta_tunnel    (meta_tunnel),
    .meta_sof       (meta_sof),
    .meta_eof       (meta_eof),
    .meta_bytes     (meta_bytes),
    .bank_read_data (bank_read_data),
    .output_pop     (output_pop),
    .dr_push        (dr_push),
    .dr_grant       (dr_grant),
    .dr_valid       (dr_valid),
    .dr_data        (dr_data),
    .dr_tunnel      (dr_tunnel),
    .dr_client      (dr_client),
    .dr_ctx         (dr_ctx),
    .dr_sof         (dr_sof),
    .dr_eof         (dr_eof),
    .dr_bytes       (dr_bytes)
  );

endmodule
