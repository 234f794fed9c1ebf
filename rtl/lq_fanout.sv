// Probe and snoop fan-out register

module lq_fanout
  import lq_pkg::*;
#(
  localparam int PROBES    = 2,
  localparam int BANK_BITS = $clog2(LQ_BANKS)
) (
  input  logic                                           clk,
  input  logic                                           rst_n,

  // Store probe and snoop port registers
  input  logic [PROBES-1:0]                              probe_valid,
  input  logic [PROBES-1:0][LINE_BITS-1:0]               probe_line,
  input  logic [PROBES-1:0][MASK_BITS-1:0]               probe_mask,
  input  logic [PROBES-1:0][LQ_POS_BITS-1:0]             probe_pos,
  input  logic [PROBES-1:0][SSID_BITS-1:0]               probe_ssid,
  input  logic                                           snoop_valid,
  input  logic [LINE_BITS-1:0]                           snoop_line,

  // Epoch map
  input  logic [LQ_BANKS-1:0]                            bank_busy,
  input  logic [LQ_BANKS-1:0][BANK_BITS-1:0]             bank_rank,
  input  logic [EPOCH_BITS-1:0]                          head_epoch,

  // Fan-out register, driven to every bank
  output logic [PROBES-1:0][LQ_BANKS-1:0]                pr_valid,
  output logic [PROBES-1:0][LQ_BANKS-1:0][ENTRY_BITS-1:0] pr_from,
  output logic [PROBES-1:0][LINE_BITS-1:0]               pr_line,
  output logic [PROBES-1:0][MASK_BITS-1:0]               pr_mask,
  output logic [PROBES-1:0][SSID_BITS-1:0]               pr_ssid,
  output logic [LQ_BANKS-1:0]                            sn_valid,
  output logic [LINE_BITS-1:0]                           sn_line
);

  // Compare each bank's epoch with the store's, both counted from the oldest live epoch
  logic [PROBES-1:0][LQ_BANKS-1:0]                 send;
  logic [PROBES-1:0][LQ_BANKS-1:0][ENTRY_BITS-1:0] first_entry;

  always_comb begin
    for (int p = 0; p < PROBES; p++) begin
      logic [LQ_POS_BITS-1:0] pos;
      logic [EPOCH_BITS-1:0] store_rank;
      logic [LQ_BANKS-1:0] bank_send;
      logic [LQ_BANKS-1:0][ENTRY_BITS-1:0] bank_entry;
      pos = probe_pos[p];
      store_rank = pos[LQ_POS_BITS-1 -: EPOCH_BITS] - head_epoch;
      for (int b = 0; b < LQ_BANKS; b++) begin
        logic [EPOCH_BITS-1:0] rank;
        rank = EPOCH_BITS'(bank_rank[b]);
        bank_send[b] = probe_valid[p] && bank_busy[b] && (rank >= store_rank);
        bank_entry[b] = (rank == store_rank) ? pos[ENTRY_BITS-1:0] : '0;
      end
      send[p] = bank_send;
      first_entry[p] = bank_entry;
    end
  end

  // Load the fan-out register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_valid <= '0;
      sn_valid <= '0;
    end else begin
      pr_valid <= send;
      sn_valid <= snoop_valid ? bank_busy : '0;
    end
  end

  always_ff @(posedge clk) begin
    pr_from <= first_entry;
    pr_line <= probe_line;
    pr_mask <= probe_mask;
    pr_ssid <= probe_ssid;
    sn_line <= snoop_line;
  end

endmodule
