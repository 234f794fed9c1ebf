// Load-write router

module lq_wroute
  import lq_pkg::*;
#(
  localparam int PIPES = 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Load-pipe port registers
  input  logic [PIPES-1:0]                     write_valid,
  input  logic [PIPES-1:0][LQ_POS_BITS-1:0]    write_pos,
  input  logic [PIPES-1:0][LINE_BITS-1:0]      write_line,
  input  logic [PIPES-1:0][MASK_BITS-1:0]      write_mask,

  // Epoch map and this cycle's flush
  input  logic [LQ_BANKS-1:0]                  bank_busy,
  input  logic [LQ_BANKS-1:0][EPOCH_BITS-1:0]  bank_epoch,
  input  logic [LQ_BANKS-1:0]                  flush_all,
  input  logic [LQ_BANKS-1:0]                  kill_from_bank,
  input  logic [ENTRY_BITS-1:0]                kill_from_entry,

  // Route register
  output logic [PIPES-1:0][LQ_BANKS-1:0]       lw_valid,
  output logic [PIPES-1:0][ENTRY_BITS-1:0]     lw_entry,
  output logic [PIPES-1:0][LINE_BITS-1:0]      lw_line,
  output logic [PIPES-1:0][MASK_BITS-1:0]      lw_mask
);

  // Find the bank of each write, and drop a write that a flush of the same cycle removes
  logic [PIPES-1:0][LQ_BANKS-1:0] route;
  logic [PIPES-1:0][ENTRY_BITS-1:0] write_entry;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      logic [LQ_POS_BITS-1:0] pos;
      logic [ENTRY_BITS-1:0] entry;
      logic [LQ_BANKS-1:0] bank_route;
      pos = write_pos[p];
      entry = pos[ENTRY_BITS-1:0];
      write_entry[p] = entry;
      for (int b = 0; b < LQ_BANKS; b++) begin
        bank_route[b] = write_valid[p] && bank_busy[b] &&
                      (bank_epoch[b] == pos[LQ_POS_BITS-1 -: EPOCH_BITS]) &&
                      !flush_all[b] && !(kill_from_bank[b] && (entry >= kill_from_entry));
      end
      route[p] = bank_route;
    end
  end

  // Load the route register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lw_valid <= '0;
    end else begin
      lw_valid <= route;
    end
  end

  always_ff @(posedge clk) begin
    lw_entry <= write_entry;
    lw_line <= write_line;
    lw_mask <= write_mask;
  end

endmodule
