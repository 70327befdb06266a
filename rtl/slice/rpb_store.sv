// Store stage that places a cell in a bank and links it behind its queue tail.
module rpb_store (
  input  logic             clk,
  input  logic             reset,

  // VERDICT REGISTER
  input  logic             store_valid,

  // TAIL OF THE STORE CONTEXT
  input  logic             queue_nonempty,
  input  logic [9:0]       tail,
  input  logic             tail_eof,
  input  logic [4:0]       tail_bytes,

  // FREE POOL
  input  logic [3:0]       bank_ready,
  input  logic [3:0][7:0]  bank_row,
  input  logic [3:0][3:0]  bank_better,
  output logic [3:0]       bank_pop,

  // DRAIN
  input  logic             drain_bank_busy,
  input  logic [1:0]       drain_bank,
  output logic             steal,

  // CELL AND LINK WRITES
  output logic [9:0]       store_cell,
  output logic [3:0]       bank_write,
  output logic [7:0]       bank_write_row,
  output logic             link_write_valid,
  output logic [9:0]       link_write_ptr,
  output logic [15:0]      link_write_entry,

  // LAST LINK WRITE, FOR THE DRAIN BYPASS
  output logic             last_link_valid,
  output logic [9:0]       last_link_ptr,
  output logic [15:0]      last_link_entry
);

  logic [3:0] drain_mask;
  logic [3:0] open_banks;
  logic [3:0] allowed;
  logic [3:0] tail_mask;
  logic [3:0] preferred;
  logic [3:0] chosen;
  logic [1:0] chosen_bank;

  // BANK CHOICE
  // The drain gives up its bank only when no other bank has a row ready,
  // because ingress never waits.
  assign drain_mask = drain_bank_busy ? 4'(1 << drain_bank) : 4'd0;
  assign open_banks = bank_ready & ~drain_mask;
  assign allowed    = open_banks != '0 ? open_banks : bank_ready;

  // Consecutive cells of a chain go to different banks when they can
  assign tail_mask  = queue_nonempty ? 4'(1 << tail[9:8]) : 4'd0;
  assign preferred  = (allowed & ~tail_mask) != '0 ? (allowed & ~tail_mask) : allowed;

  // Bank with the most free cells; bank_better is a strict order
  for (genvar b = 0; b < 4; b++) begin : g_choice
    logic [3:0] beaten;

    for (genvar j = 0; j < 4; j++) begin : g_rival
      if (j == b) begin : g_self
        assign beaten[j] = 1'b0;
      end else begin : g_other
        assign beaten[j] = preferred[j] && !bank_better[b][j];
      end
    end

    assign chosen[b] = preferred[b] && beaten == 4'd0;
  end

  always_comb begin
    chosen_bank = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (chosen[b]) begin
        chosen_bank = 2'(b);
      end
    end
  end

  assign bank_pop       = store_valid ? chosen : 4'd0;
  assign bank_write     = bank_pop;
  assign bank_write_row = bank_row[chosen_bank];
  assign store_cell     = {chosen_bank, bank_row[chosen_bank]};
  assign steal          = store_valid && drain_bank_busy && chosen_bank == drain_bank;

  // LINK WRITE
  // A link entry holds the next pointer and the end flag and byte code of
  // its own cell. Byte code 0 stands for 32 bytes.
  assign link_write_valid = store_valid && queue_nonempty;
  assign link_write_ptr   = tail;
  assign link_write_entry = {store_cell, tail_eof, tail_bytes};

  always_ff @(posedge clk) begin
    if (reset) begin
      last_link_valid <= 1'b0;
    end else begin
      last_link_valid <= link_write_valid;
    end
    last_link_ptr   <= link_write_ptr;
    last_link_entry <= link_write_entry;
  end

endmodule
