// Free pool with one free list and one recycle FIFO per bank, and the link memory ports.
module rpb_free_pool (
  input  logic             clk,
  input  logic             reset,
  output logic             sweeping,
  output logic [5:0]       sweep_addr,

  // STORE
  input  logic [3:0]       bank_pop,
  output logic [3:0]       bank_ready,
  output logic [3:0][7:0]  bank_row,
  output logic [3:0][3:0]  bank_better,
  input  logic             link_write_valid,
  input  logic [9:0]       link_write_ptr,
  input  logic [15:0]      link_write_entry,

  // DRAIN
  input  logic             drain_read_valid,
  input  logic [9:2]       drain_read_ptr,
  input  logic             release_valid,
  input  logic [9:0]       release_ptr,
  output logic [3:0][3:0]  recycle_level,
  output logic             drain_hold,

  // ADMISSION
  input  logic             admit_valid,
  output logic [10:0]      free_cells,
  output logic             pool_ok,

  // LINK MEMORY
  output logic [1:0]       link_read_enable,
  output logic [1:0][6:0]  link_read_addr,
  input  logic [1:0][63:0] link_read_data,
  output logic [1:0]       link_write_enable,
  output logic [1:0][6:0]  link_write_addr,
  output logic [1:0][63:0] link_write_data,
  output logic [1:0][63:0] link_write_mask
);

  localparam int         RECYCLE_DEPTH = 8;
  localparam logic [3:0] REFILL_LEVEL  = 4'd4;
  localparam logic [3:0] SPILL_LEVEL   = 4'd6;
  localparam logic [10:0] FRAME_CELLS  = 11'd80;

  logic [3:0][7:0] free_head;
  logic [3:0][8:0] free_count;
  logic [3:0]      refill_active;  // a pop of this list was issued last cycle
  logic [3:0][7:0] head_now;
  logic [3:0][7:0] back_row;
  logic [3:0]      release_here;
  logic [3:0]      refill_need;
  logic [3:0]      refill_go;
  logic [3:0]      spill_want;
  logic [3:0]      spill_go;
  logic [3:0][7:0] spill_row;
  logic [3:0]      fifo_push;
  logic [3:0][7:0] fifo_push_row;
  logic [3:0]      fifo_pop_back;
  logic [3:0][9:0] bank_free;
  logic [5:0]      ready_rows;

  logic [6:0]      sweep_index;
  logic [1:0][1:0] refill_lane;
  logic [1:0][7:0] refill_next_row;
  logic [1:0]      drain_here;
  logic [1:0]      refill_high;
  logic [1:0]      refill_issue;
  logic [1:0][7:0] refill_row;
  logic [1:0]      store_link_here;
  logic [1:0]      spill_high;
  logic [1:0]      spill_here;

  // INITIALISATION SWEEP
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 7'd1;
      if (sweep_index == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_addr = sweep_index[5:0];

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int M = b / 2;

    assign release_here[b] = release_valid && release_ptr[9:8] == 2'(b);
    assign head_now[b]     = refill_active[b] ? refill_next_row[M] : free_head[b];
    assign refill_need[b]  = !sweeping && recycle_level[b] < REFILL_LEVEL && free_count[b] != '0 && !release_here[b];
    assign refill_go[b]    = refill_issue[M] && refill_high[M] == 1'(b % 2);
    assign spill_want[b]   = !sweeping && recycle_level[b] >= SPILL_LEVEL && !refill_active[b];
    assign spill_go[b]     = spill_here[M] && spill_high[M] == 1'(b % 2);

    // A released cell that meets a spill goes straight to the free list
    assign spill_row[b]     = release_here[b] ? release_ptr[7:0] : back_row[b];
    assign fifo_pop_back[b] = spill_go[b] && !release_here[b];
    assign fifo_push[b]     = refill_go[b] || (release_here[b] && !spill_go[b]);
    assign fifo_push_row[b] = refill_go[b] ? head_now[b] : release_ptr[7:0];

    rpb_recycle_fifo #(
      .DEPTH (RECYCLE_DEPTH)
    ) u_recycle (
      .clk       (clk),
      .reset     (reset),
      .push      (fifo_push[b]),
      .push_row  (fifo_push_row[b]),
      .pop_front (bank_pop[b]),
      .pop_back  (fifo_pop_back[b]),
      .front_row (bank_row[b]),
      .back_row  (back_row[b]),
      .level     (recycle_level[b])
    );

    assign bank_ready[b] = recycle_level[b] != '0;
    assign bank_free[b]  = {1'b0, free_count[b]} + 10'(recycle_level[b]);

    // FREE LIST
    always_ff @(posedge clk) begin
      if (reset) begin
        free_head[b]     <= '0;
        free_count[b]    <= 9'd256;
        refill_active[b] <= 1'b0;
      end else begin
        if (spill_go[b]) begin
          free_head[b] <= spill_row[b];
        end else if (refill_active[b]) begin
          free_head[b] <= refill_next_row[M];
        end
        free_count[b]    <= free_count[b] + 9'(spill_go[b]) - 9'(refill_go[b]);
        refill_active[b] <= refill_go[b];
      end
    end

    // Ranking for the store, one cycle old
    for (genvar j = 0; j < 4; j++) begin : g_rank
      always_ff @(posedge clk) begin
        bank_better[b][j] <= bank_free[b] > bank_free[j] || (bank_free[b] == bank_free[j] && b < j);
      end
    end
  end

  // STORE RESERVE
  // With one ready row left in all recycle FIFOs, the drain leaves the link
  // read ports to the refills. Otherwise a drain that keeps the read port of
  // the only pair with free cells lets stores in every cycle use up the last
  // row, and a cell of an admitted frame finds no bank.
  assign ready_rows = 6'(recycle_level[0]) + 6'(recycle_level[1]) + 6'(recycle_level[2]) + 6'(recycle_level[3]);
  assign drain_hold = ready_rows <= 6'd1 && refill_need != '0;

  // LINK MEMORY PORTS
  // Macro 0 holds banks 0 and 1, macro 1 banks 2 and 3. Entry {bank[0], row}
  // sits in word {bank[0], row[7:2]}, lane row[1:0].
  for (genvar m = 0; m < 2; m++) begin : g_link
    localparam int LO = 2 * m;
    localparam int HI = 2 * m + 1;

    logic [1:0] refill_bank;
    logic [1:0] spill_bank;
    logic [7:0] spill_cell_row;
    logic [15:0] spill_entry;
    logic [63:0] sweep_word;

    // Read port: the drain first, then a pop that refills a recycle FIFO.
    // A list whose last pop is still in flight chains its next pop from
    // the read data, so one list can refill at one row per cycle.
    assign refill_next_row[m] = link_read_data[m][{refill_lane[m], 4'd6} +: 8];
    assign drain_here[m]      = drain_read_valid && drain_read_ptr[9] == 1'(m);
    assign refill_high[m]     = refill_need[HI] && (!refill_need[LO] || recycle_level[HI] < recycle_level[LO]);
    assign refill_bank        = refill_high[m] ? 2'(HI) : 2'(LO);
    assign refill_row[m]      = head_now[refill_bank];
    assign refill_issue[m]    = (refill_need[LO] || refill_need[HI]) && !drain_here[m];

    assign link_read_enable[m] = drain_here[m] || refill_issue[m];
    assign link_read_addr[m]   = drain_here[m] ? {drain_read_ptr[8], drain_read_ptr[7:2]} : {refill_high[m], refill_row[m][7:2]};

    always_ff @(posedge clk) begin
      if (refill_issue[m]) begin
        refill_lane[m] <= refill_row[m][1:0];
      end
    end

    // Write port: the sweep, then the store link, then a spill
    assign store_link_here[m] = link_write_valid && link_write_ptr[9] == 1'(m);
    assign spill_high[m]      = spill_want[HI] && !spill_want[LO];
    assign spill_here[m]      = (spill_want[LO] || spill_want[HI]) && !store_link_here[m];
    assign spill_bank         = spill_high[m] ? 2'(HI) : 2'(LO);
    assign spill_cell_row     = spill_row[spill_bank];
    assign spill_entry        = {spill_bank, free_head[spill_bank], 6'd0};

    for (genvar l = 0; l < 4; l++) begin : g_sweep_lane
      logic [7:0] next_row;
      assign next_row = {sweep_index[5:0], 2'(l)} + 8'd1;
      assign sweep_word[16*l +: 16] = {1'(m), sweep_index[6], next_row, 6'd0};
    end

    always_comb begin
      link_write_enable[m] = 1'b1;
      link_write_addr[m]   = sweep_index;
      link_write_data[m]   = sweep_word;
      link_write_mask[m]   = '1;
      if (!sweeping) begin
        if (store_link_here[m]) begin
          link_write_addr[m] = {link_write_ptr[8], link_write_ptr[7:2]};
          link_write_data[m] = {4{link_write_entry}};
          link_write_mask[m] = 64'hFFFF << {link_write_ptr[1:0], 4'd0};
        end else begin
          link_write_enable[m] = spill_here[m];
          link_write_addr[m]   = {spill_high[m], spill_cell_row[7:2]};
          link_write_data[m]   = {4{spill_entry}};
          link_write_mask[m]   = 64'hFFFF << {spill_cell_row[1:0], 4'd0};
        end
      end
    end
  end

  // FREE CELL COUNT
  // Cells are counted as used from the verdict on, so a frame admitted in
  // the previous cycle is already counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_cells <= 11'd1024;
    end else if (release_valid && !admit_valid) begin
      free_cells <= free_cells + 11'd1;
    end else if (admit_valid && !release_valid) begin
      free_cells <= free_cells - 11'd1;
    end
  end

  assign pool_ok = free_cells >= FRAME_CELLS;

endmodule
