// Cross-bank merge and violation output

module lq_merge
  import lq_pkg::*;
#(
  localparam int BANK_BITS = $clog2(LQ_BANKS)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Bank candidate registers
  input  logic [LQ_BANKS-1:0]                    cand_valid,
  input  logic [LQ_BANKS-1:0][ENTRY_BITS-1:0]    cand_entry,
  input  logic [LQ_BANKS-1:0]                    cand_cause,
  input  logic [LQ_BANKS-1:0][SSID_BITS-1:0]     cand_ssid,
  input  logic [LQ_BANKS-1:0][ROB_TAG_BITS-1:0]  cand_rob_tag,
  input  logic [LQ_BANKS-1:0][PC_BITS-1:0]       cand_pc,

  // Epoch map
  input  logic [LQ_BANKS-1:0]                    bank_busy,
  input  logic [LQ_BANKS-1:0][EPOCH_BITS-1:0]    bank_epoch,
  input  logic [LQ_BANKS-1:0][BANK_BITS-1:0]     bank_rank,

  // Loads removed by this cycle's retire or flush
  input  logic                                   flush_taken,
  input  logic [LQ_BANKS-1:0]                    kill_all,
  input  logic [LQ_BANKS-1:0]                    kill_below_bank,
  input  logic [ENTRY_BITS-1:0]                  kill_below_entry,
  input  logic [LQ_BANKS-1:0]                    kill_from_bank,
  input  logic [ENTRY_BITS-1:0]                  kill_from_entry,

  // Violation link
  output logic                                   vio_valid,
  input  logic                                   vio_ready,
  output logic [LQ_POS_BITS-1:0]                 vio_pos,
  output logic [ROB_TAG_BITS-1:0]                vio_rob_tag,
  output logic [PC_BITS-1:0]                     vio_pc,
  output logic                                   vio_cause,

  // Training requests and events
  output logic                                   train_valid,
  output logic [SSIT_INDEX_BITS-1:0]             train_index,
  output logic [SSID_BITS-1:0]                   train_ssid,
  output logic                                   store_violation,
  output logic                                   snoop_violation
);

  // A bank can still offer a load for a few cycles after the top has removed it: the removal
  // reaches the bank input register two cycles later and then its candidate pipeline. Those
  // offers are dropped here for KILL_WINDOW cycles. Loads dispatched after a flush cannot be
  // marked that early, so the window never hides a live violation for long.
  localparam int KILL_WINDOW = 4;
  localparam int WINDOW_BITS = $clog2(KILL_WINDOW + 1);

  // Entry removed by a retire or flush, now or in the window
  function automatic logic removed(input logic                  whole,
                                   input logic                  below_valid,
                                   input logic [ENTRY_BITS-1:0] below,
                                   input logic                  from_valid,
                                   input logic [ENTRY_BITS-1:0] from_entry,
                                   input logic                  cut_valid,
                                   input logic [ENTRY_BITS-1:0] cut_entry,
                                   input logic [ENTRY_BITS-1:0] entry);
    removed = whole ||
              (below_valid && (entry < below)) ||
              (from_valid && (entry >= from_entry)) ||
              (cut_valid && (entry >= cut_entry));
  endfunction

  // Keep the released banks and the last flush cut for the window
  logic [LQ_BANKS-1:0][KILL_WINDOW-1:0] release_history;
  logic [WINDOW_BITS-1:0]               cut_timer;
  logic [LQ_BANKS-1:0]                  cut_bank;
  logic [ENTRY_BITS-1:0]                cut_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_history <= '0;
      cut_timer <= '0;
    end else begin
      for (int b = 0; b < LQ_BANKS; b++) begin
        release_history[b] <= (release_history[b] << 1) | KILL_WINDOW'(kill_all[b]);
      end
      if (flush_taken)
        cut_timer <= WINDOW_BITS'(KILL_WINDOW);
      else if (cut_timer != '0)
        cut_timer <= cut_timer - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_taken) begin
      cut_bank <= kill_from_bank;
      cut_entry <= kill_from_entry;
    end
  end

  logic [LQ_BANKS-1:0] bank_gone;
  logic [LQ_BANKS-1:0] bank_cut;

  always_comb begin
    for (int b = 0; b < LQ_BANKS; b++) begin
      bank_gone[b] = !bank_busy[b] || kill_all[b] || (|release_history[b]);
      bank_cut[b] = (cut_timer != '0) && cut_bank[b];
    end
  end

  // Find whether the shown report and the owed flush are still live
  logic [BANK_BITS-1:0]  out_bank;
  logic [ENTRY_BITS-1:0] out_entry;
  logic [SSID_BITS-1:0]  out_ssid;
  logic                  out_dead;
  logic                  out_live;

  logic                  owed_valid;
  logic [BANK_BITS-1:0]  owed_bank;
  logic [ENTRY_BITS-1:0] owed_entry;
  logic                  owed_removed;
  logic                  owed_live;

  assign out_entry = vio_pos[ENTRY_BITS-1:0];
  assign out_dead = removed(bank_gone[out_bank], kill_below_bank[out_bank], kill_below_entry,
                            kill_from_bank[out_bank], kill_from_entry,
                            bank_cut[out_bank], cut_entry, out_entry);
  assign out_live = vio_valid && !out_dead;

  assign owed_removed = removed(bank_gone[owed_bank], kill_below_bank[owed_bank], kill_below_entry,
                                kill_from_bank[owed_bank], kill_from_entry,
                                bank_cut[owed_bank], cut_entry, owed_entry);
  assign owed_live = owed_valid && !owed_removed;

  // Keep the candidates that are live, older than the shown report and older than the owed flush
  logic [LQ_BANKS-1:0] cand_ok;

  always_comb begin
    for (int b = 0; b < LQ_BANKS; b++) begin
      logic dead;
      logic after_out;
      logic after_owed;
      dead = removed(bank_gone[b], kill_below_bank[b], kill_below_entry,
                     kill_from_bank[b], kill_from_entry,
                     bank_cut[b], cut_entry, cand_entry[b]);
      after_out = (bank_rank[b] > bank_rank[out_bank]) ||
                  ((BANK_BITS'(b) == out_bank) && (cand_entry[b] >= out_entry));
      after_owed = (bank_rank[b] > bank_rank[owed_bank]) ||
                   ((BANK_BITS'(b) == owed_bank) && (cand_entry[b] >= owed_entry));
      cand_ok[b] = cand_valid[b] && !dead && !(out_live && after_out) && !(owed_live && after_owed);
    end
  end

  // Pick the candidate of the oldest epoch
  logic                 pick_valid;
  logic [BANK_BITS-1:0] pick;

  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int r = LQ_BANKS - 1; r >= 0; r--) begin
      for (int b = 0; b < LQ_BANKS; b++) begin
        if (cand_ok[b] && (bank_rank[b] == BANK_BITS'(r))) begin
          pick_valid = 1'b1;
          pick = BANK_BITS'(b);
        end
      end
    end
  end

  // Load the output register when it is empty, taken or dead
  logic out_load;
  logic transfer;

  assign out_load = !vio_valid || vio_ready || out_dead;
  assign transfer = vio_valid && vio_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vio_valid <= 1'b0;
    end else if (out_load) begin
      vio_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && pick_valid) begin
      vio_pos <= {bank_epoch[pick], cand_entry[pick]};
      vio_rob_tag <= cand_rob_tag[pick];
      vio_pc <= cand_pc[pick];
      vio_cause <= cand_cause[pick];
      out_bank <= pick;
      out_ssid <= cand_ssid[pick];
    end
  end

  // Owe a flush for every live report that is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_valid <= 1'b0;
    end else if (transfer && !out_dead) begin
      owed_valid <= 1'b1;
    end else if (owed_valid && owed_removed) begin
      owed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && !out_dead) begin
      owed_bank <= out_bank;
      owed_entry <= out_entry;
    end
  end

  // Keep a taken report for one cycle, to see whether the retire link made it stale
  logic                       taken;
  logic                       taken_cause;
  logic [SSIT_INDEX_BITS-1:0] taken_index;
  logic [SSID_BITS-1:0]       taken_ssid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= transfer && !out_dead;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      taken_cause <= vio_cause;
      taken_index <= ssit_index(vio_pc);
      taken_ssid <= out_ssid;
    end
  end

  // Train and count the reports that stayed live
  assign train_valid = taken && !owed_removed && (taken_cause == CAUSE_STORE);
  assign train_index = taken_index;
  assign train_ssid = taken_ssid;
  assign store_violation = taken && !owed_removed && (taken_cause == CAUSE_STORE);
  assign snoop_violation = taken && !owed_removed && (taken_cause == CAUSE_SNOOP);

endmodule
