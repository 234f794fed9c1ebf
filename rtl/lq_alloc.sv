// Epoch allocator and dispatch router

module lq_alloc
  import lq_pkg::*;
#(
  localparam int BANK_BITS = $clog2(LQ_BANKS)
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Dispatch port register
  input  logic                                dsp_valid,
  input  logic                                dsp_second,
  input  logic [ROB_TAG_BITS-1:0]             dsp_rob_tag0,
  input  logic [ROB_TAG_BITS-1:0]             dsp_rob_tag1,
  input  logic [PC_BITS-1:0]                  dsp_pc0,
  input  logic [PC_BITS-1:0]                  dsp_pc1,
  input  logic                                table_busy,
  input  logic                                response_full,
  output logic                                dsp_take,

  // Retire and flush port register
  input  logic                                rt_valid,
  input  logic [1:0]                          rt_count,
  input  logic                                rt_flush,
  input  logic [LQ_POS_BITS-1:0]              rt_flush_pos,
  input  logic                                flush_now,

  // Route register, response fields
  output logic                                route_valid,
  output logic                                route_second,
  output logic [LQ_POS_BITS-1:0]              route_pos0,
  output logic [LQ_POS_BITS-1:0]              route_pos1,

  // Route register, bank dispatch writes
  output logic [LQ_BANKS-1:0]                 bank_even_valid,
  output logic [LQ_BANKS-1:0]                 bank_odd_valid,
  output logic [LQ_BANKS-1:0][PAIR_BITS-1:0]  bank_pair,
  output logic [ROB_TAG_BITS-1:0]             even_rob_tag,
  output logic [PC_BITS-1:0]                  even_pc,
  output logic [ROB_TAG_BITS-1:0]             odd_rob_tag,
  output logic [PC_BITS-1:0]                  odd_pc,

  // Bank control registers
  output logic [LQ_BANKS-1:0][1:0]            bank_rt_count,
  output logic [LQ_BANKS-1:0]                 bank_flush_valid,
  output logic [LQ_BANKS-1:0][ENTRY_BITS-1:0] bank_flush_entry,
  output logic [LQ_BANKS-1:0]                 bank_release_valid,

  // Epoch map
  output logic [LQ_BANKS-1:0]                 bank_busy,
  output logic [LQ_BANKS-1:0][EPOCH_BITS-1:0] bank_epoch,
  output logic [LQ_BANKS-1:0][BANK_BITS-1:0]  bank_rank,
  output logic [EPOCH_BITS-1:0]               head_epoch,

  // Loads removed by this cycle's retire or flush
  output logic [LQ_BANKS-1:0]                 flush_all,
  output logic [LQ_BANKS-1:0]                 kill_all,
  output logic [LQ_BANKS-1:0]                 kill_below_bank,
  output logic [ENTRY_BITS-1:0]               kill_below_entry,
  output logic [LQ_BANKS-1:0]                 kill_from_bank,
  output logic [ENTRY_BITS-1:0]               kill_from_entry,

  // Status and events
  output logic [LQ_POS_BITS-1:0]              head_pos,
  output logic [LQ_POS_BITS-1:0]              tail_pos,
  output logic                                queue_empty,
  output logic                                route_busy,
  output logic                                flush_taken,
  output logic [1:0]                          loads_retired
);

  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(LQ_ENTRIES - 1);

  // Advance a position by up to three loads
  function automatic logic [LQ_POS_BITS-1:0] advance(input logic [LQ_POS_BITS-1:0] pos,
                                                     input logic [1:0] count);
    logic [EPOCH_BITS-1:0] epoch;
    logic [ENTRY_BITS:0]   sum;
    epoch = pos[LQ_POS_BITS-1 -: EPOCH_BITS];
    sum = {1'b0, pos[ENTRY_BITS-1:0]} + {{(ENTRY_BITS-1){1'b0}}, count};
    if (sum >= (ENTRY_BITS+1)'(LQ_ENTRIES))
      advance = {epoch + 1'b1, ENTRY_BITS'(sum - (ENTRY_BITS+1)'(LQ_ENTRIES))};
    else
      advance = {epoch, sum[ENTRY_BITS-1:0]};
  endfunction

  logic [EPOCH_BITS-1:0] tail_epoch;
  logic [ENTRY_BITS-1:0] tail_entry;
  logic [BANK_BITS-1:0]  tail_bank;
  logic [ENTRY_BITS-1:0] head_entry;

  assign head_pos = {head_epoch, head_entry};
  assign tail_pos = {tail_epoch, tail_entry};
  assign queue_empty = (head_pos == tail_pos);

  // Find the head bank and the one after it
  logic [LQ_BANKS-1:0] head_bank;
  logic [LQ_BANKS-1:0] second_bank;

  always_comb begin
    for (int b = 0; b < LQ_BANKS; b++) begin
      head_bank[b] = bank_busy[b] && (bank_rank[b] == BANK_BITS'(0));
      second_bank[b] = bank_busy[b] && (bank_rank[b] == BANK_BITS'(1));
    end
  end

  // Retire from the head
  logic                   retire;
  logic [1:0]             retire_count;
  logic [LQ_POS_BITS-1:0] head_next;
  logic                   head_crosses;
  logic [LQ_BANKS-1:0]    retire_release;

  assign retire = rt_valid && !rt_flush && (|head_bank);
  assign retire_count = retire ? rt_count : 2'd0;
  assign head_next = advance(head_pos, retire_count);
  assign head_crosses = retire && (head_next[LQ_POS_BITS-1 -: EPOCH_BITS] != head_epoch);
  assign retire_release = head_crosses ? head_bank : '0;

  // Decode the flush position per bank
  logic                   flush;
  logic [EPOCH_BITS-1:0]  flush_epoch;
  logic [ENTRY_BITS-1:0]  flush_entry;
  logic [EPOCH_BITS-1:0]  flush_rank;

  assign flush = rt_valid && rt_flush;
  assign flush_epoch = rt_flush_pos[LQ_POS_BITS-1 -: EPOCH_BITS];
  assign flush_entry = rt_flush_pos[ENTRY_BITS-1:0];
  assign flush_rank = flush_epoch - head_epoch;

  always_comb begin
    for (int b = 0; b < LQ_BANKS; b++) begin
      logic [EPOCH_BITS-1:0] rank;
      rank = EPOCH_BITS'(bank_rank[b]);
      flush_all[b] = flush && bank_busy[b] &&
                     ((rank > flush_rank) || ((rank == flush_rank) && (flush_entry == '0)));
      kill_from_bank[b] = flush && bank_busy[b] && (rank == flush_rank) && (flush_entry != '0);
    end
  end

  assign kill_from_entry = flush_entry;
  assign kill_all = flush_all | retire_release;
  assign kill_below_bank = head_crosses ? second_bank : head_bank;
  assign kill_below_entry = head_next[ENTRY_BITS-1:0];

  // Pick the lowest free bank
  logic                 bank_free;
  logic [BANK_BITS-1:0] free_bank;

  always_comb begin
    bank_free = 1'b0;
    free_bank = '0;
    for (int b = LQ_BANKS - 1; b >= 0; b--) begin
      if (!bank_busy[b]) begin
        bank_free = 1'b1;
        free_bank = BANK_BITS'(b);
      end
    end
  end

  // Place the one or two loads of a dispatch
  logic                   open_first;
  logic                   open_second;
  logic                   dsp_needs_bank;
  logic [BANK_BITS-1:0]   first_bank;
  logic [BANK_BITS-1:0]   last_bank;
  logic [LQ_POS_BITS-1:0] second_pos;
  logic [LQ_POS_BITS-1:0] tail_after;

  assign open_first = (tail_entry == '0);
  assign open_second = dsp_second && (tail_entry == LAST_ENTRY);
  assign dsp_needs_bank = open_first || open_second;
  assign dsp_take = dsp_valid && !flush && !table_busy && !response_full && (bank_free || !dsp_needs_bank);
  assign first_bank = open_first ? free_bank : tail_bank;
  assign last_bank = open_second ? free_bank : first_bank;
  assign second_pos = advance(tail_pos, 2'd1);
  assign tail_after = advance(tail_pos, dsp_second ? 2'd2 : 2'd1);

  // Split the loads into the even and the odd entry write
  logic                    first_odd;
  logic                    odd_new;
  logic [BANK_BITS-1:0]    odd_bank;
  logic [PAIR_BITS-1:0]    odd_new_pair;
  logic [ROB_TAG_BITS-1:0] odd_new_rob_tag;
  logic [PC_BITS-1:0]      odd_new_pc;
  logic                    even_new;
  logic [BANK_BITS-1:0]    even_new_bank;
  logic [PAIR_BITS-1:0]    even_new_pair;
  logic [ROB_TAG_BITS-1:0] even_new_rob_tag;
  logic [PC_BITS-1:0]      even_new_pc;
  logic                    even_conflict;

  assign first_odd = tail_entry[0];
  assign odd_new = dsp_take && (first_odd || dsp_second);
  assign odd_bank = first_bank;
  assign odd_new_pair = tail_entry[ENTRY_BITS-1:1];
  assign odd_new_rob_tag = first_odd ? dsp_rob_tag0 : dsp_rob_tag1;
  assign odd_new_pc = first_odd ? dsp_pc0 : dsp_pc1;
  assign even_new = dsp_take && (!first_odd || dsp_second);
  assign even_new_bank = first_odd ? last_bank : first_bank;
  assign even_new_pair = first_odd ? second_pos[ENTRY_BITS-1:1] : tail_entry[ENTRY_BITS-1:1];
  assign even_new_rob_tag = first_odd ? dsp_rob_tag1 : dsp_rob_tag0;
  assign even_new_pc = first_odd ? dsp_pc1 : dsp_pc0;

  // A bank takes one pair index a cycle. When a dispatch starts on an odd entry, its even
  // entry belongs to the next pair of the same bank, so it is held back one cycle and sent
  // with the odd entry of the following dispatch, which always shares its pair.
  assign even_conflict = odd_new && even_new && (even_new_bank == odd_bank) && (even_new_pair != odd_new_pair);

  logic                    held_valid;
  logic [BANK_BITS-1:0]    held_bank;
  logic [PAIR_BITS-1:0]    held_pair;
  logic [ROB_TAG_BITS-1:0] held_rob_tag;
  logic [PC_BITS-1:0]      held_pc;
  logic                    hold_even;
  logic                    even_send;
  logic [BANK_BITS-1:0]    even_bank;
  logic [PAIR_BITS-1:0]    even_pair;

  assign hold_even = even_new && (held_valid || even_conflict);
  assign even_send = !flush && (held_valid || (even_new && !even_conflict));
  assign even_bank = held_valid ? held_bank : even_new_bank;
  assign even_pair = held_valid ? held_pair : even_new_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= hold_even;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_even) begin
      held_bank <= even_new_bank;
      held_pair <= even_new_pair;
      held_rob_tag <= even_new_rob_tag;
      held_pc <= even_new_pc;
    end
  end

  // Load the route register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_even_valid <= '0;
      bank_odd_valid <= '0;
      route_valid <= 1'b0;
    end else begin
      for (int b = 0; b < LQ_BANKS; b++) begin
        bank_even_valid[b] <= even_send && (even_bank == BANK_BITS'(b));
        bank_odd_valid[b] <= odd_new && (odd_bank == BANK_BITS'(b));
      end
      route_valid <= dsp_take && !flush_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < LQ_BANKS; b++) begin
      bank_pair[b] <= (odd_new && (odd_bank == BANK_BITS'(b))) ? odd_new_pair : even_pair;
    end
    even_rob_tag <= held_valid ? held_rob_tag : even_new_rob_tag;
    even_pc <= held_valid ? held_pc : even_new_pc;
    odd_rob_tag <= odd_new_rob_tag;
    odd_pc <= odd_new_pc;
    route_second <= dsp_second;
    route_pos0 <= tail_pos;
    route_pos1 <= second_pos;
  end

  assign route_busy = held_valid || (|bank_even_valid) || (|bank_odd_valid);

  // Update the epoch map
  logic [LQ_BANKS-1:0]                 busy_next;
  logic [LQ_BANKS-1:0][EPOCH_BITS-1:0] epoch_next;
  logic [EPOCH_BITS-1:0]               head_epoch_next;

  always_comb begin
    busy_next = bank_busy & ~kill_all;
    epoch_next = bank_epoch;
    if (dsp_take && dsp_needs_bank) begin
      busy_next[free_bank] = 1'b1;
      epoch_next[free_bank] = open_first ? tail_epoch : tail_epoch + 1'b1;
    end
  end

  assign head_epoch_next = head_next[LQ_POS_BITS-1 -: EPOCH_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
      bank_epoch <= '0;
      bank_rank <= '0;
    end else begin
      bank_busy <= busy_next;
      bank_epoch <= epoch_next;
      for (int b = 0; b < LQ_BANKS; b++) begin
        bank_rank[b] <= BANK_BITS'(epoch_next[b] - head_epoch_next);
      end
    end
  end

  // Move the head and the tail
  logic [BANK_BITS-1:0] cut_bank;

  always_comb begin
    cut_bank = '0;
    for (int b = 0; b < LQ_BANKS; b++) begin
      if (kill_from_bank[b]) begin
        cut_bank = BANK_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_epoch <= '0;
      head_entry <= '0;
      tail_epoch <= '0;
      tail_entry <= '0;
      tail_bank <= '0;
    end else begin
      head_epoch <= head_epoch_next;
      head_entry <= head_next[ENTRY_BITS-1:0];
      if (flush) begin
        tail_epoch <= flush_epoch;
        tail_entry <= flush_entry;
        tail_bank <= cut_bank;
      end else if (dsp_take) begin
        tail_epoch <= tail_after[LQ_POS_BITS-1 -: EPOCH_BITS];
        tail_entry <= tail_after[ENTRY_BITS-1:0];
        tail_bank <= last_bank;
      end
    end
  end

  // Load the bank control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rt_count <= '0;
      bank_flush_valid <= '0;
      bank_flush_entry <= '0;
      bank_release_valid <= '0;
    end else begin
      for (int b = 0; b < LQ_BANKS; b++) begin
        if (head_bank[b] && !head_crosses)
          bank_rt_count[b] <= retire_count;
        else if (second_bank[b] && head_crosses)
          bank_rt_count[b] <= head_next[1:0];
        else
          bank_rt_count[b] <= 2'd0;
        bank_flush_valid[b] <= flush_all[b] || kill_from_bank[b];
        bank_flush_entry[b] <= kill_from_bank[b] ? flush_entry : '0;
      end
      bank_release_valid <= retire_release;
    end
  end

  // Report events
  assign flush_taken = flush;
  assign loads_retired = retire_count;

endmodule
