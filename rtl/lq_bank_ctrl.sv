// Bank entry state

module lq_bank_ctrl
  import lq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Bank input register
  input  logic                  dispatch_even,
  input  logic                  dispatch_odd,
  input  logic [PAIR_BITS-1:0]  dispatch_pair,
  input  logic [1:0]            retire_count,
  input  logic                  flush_valid,
  input  logic [ENTRY_BITS-1:0] flush_entry,
  input  logic                  release_valid,
  input  logic [LQ_ENTRIES-1:0] written,

  // Entry state
  output logic [LQ_ENTRIES-1:0] entry_valid,
  output logic [LQ_ENTRIES-1:0] entry_executed,
  output logic [LQ_ENTRIES-1:0] entry_dead,

  // Payload writes
  output logic                  even_write,
  output logic [PAIR_BITS-1:0]  even_pair,
  output logic                  odd_write,
  output logic [PAIR_BITS-1:0]  odd_pair,

  // Kills for the index and read registers
  input  logic [ENTRY_BITS-1:0] index_entry,
  output logic                  index_dead,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic                  read_dead
);

  logic [ENTRY_BITS-1:0] oldest;
  logic [ENTRY_BITS-1:0] second_oldest;
  logic                  retire_first;
  logic                  retire_second;

  assign second_oldest = oldest + 1'b1;
  assign retire_first = |retire_count;
  assign retire_second = retire_count[1];

  // Decode retire, flush and release
  logic [LQ_ENTRIES-1:0] flush_dead;

  always_comb begin
    for (int entry = 0; entry < LQ_ENTRIES; entry++) begin
      flush_dead[entry] = flush_valid && (ENTRY_BITS'(entry) >= flush_entry);
      entry_dead[entry] = release_valid || flush_dead[entry] ||
                          (retire_first && (ENTRY_BITS'(entry) == oldest)) ||
                          (retire_second && (ENTRY_BITS'(entry) == second_oldest));
    end
  end

  // Kill the bank's own index and read registers
  assign index_dead = release_valid || (flush_valid && (index_entry >= flush_entry)) ||
                      (retire_first && (index_entry == oldest)) ||
                      (retire_second && (index_entry == second_oldest));
  assign read_dead = release_valid || (flush_valid && (read_entry >= flush_entry)) ||
                     (retire_first && (read_entry == oldest)) ||
                     (retire_second && (read_entry == second_oldest));

  // Decode the dispatched pair
  logic [LQ_ENTRIES-1:0] dispatched;

  assign even_write = dispatch_even;
  assign even_pair = dispatch_pair;
  assign odd_write = dispatch_odd;
  assign odd_pair = dispatch_pair;

  always_comb begin
    for (int entry = 0; entry < LQ_ENTRIES; entry++) begin
      if (entry[0])
        dispatched[entry] = dispatch_odd && (PAIR_BITS'(entry >> 1) == dispatch_pair);
      else
        dispatched[entry] = dispatch_even && (PAIR_BITS'(entry >> 1) == dispatch_pair);
    end
  end

  // Update valid and executed
  // A dispatch in the cycle of a release belongs to the bank's next epoch, so it survives the
  // release. A flush in the same cycle removes it like any other entry at or after the flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_executed <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_dead) | (dispatched & ~flush_dead);
      entry_executed <= (entry_executed | (written & entry_valid)) & ~entry_dead;
    end
  end

  // Move the oldest index
  always_ff @(posedge clk) begin
    if (!rst_n || release_valid) begin
      oldest <= '0;
    end else if (flush_valid && (flush_entry < oldest)) begin
      oldest <= flush_entry;
    end else begin
      oldest <= oldest + ENTRY_BITS'(retire_first) + ENTRY_BITS'(retire_second);
    end
  end

endmodule
