// Load queue bank partition

module lq_bank
  import lq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [5:0]              scan_in,
  output logic [5:0]              scan_out,
  input  logic                    filter_enable,

  // Dispatch
  input  logic                    dsp_even_valid,
  input  logic                    dsp_odd_valid,
  input  logic [PAIR_BITS-1:0]    dsp_pair,
  input  logic [ROB_TAG_BITS-1:0] dsp_even_rob_tag,
  input  logic [PC_BITS-1:0]      dsp_even_pc,
  input  logic [ROB_TAG_BITS-1:0] dsp_odd_rob_tag,
  input  logic [PC_BITS-1:0]      dsp_odd_pc,

  // Retire, flush and release
  input  logic [1:0]              rt_count,
  input  logic                    flush_valid,
  input  logic [ENTRY_BITS-1:0]   flush_entry,
  input  logic                    release_valid,

  // Load-pipe writes
  input  logic                    lw0_valid,
  input  logic [ENTRY_BITS-1:0]   lw0_entry,
  input  logic [LINE_BITS-1:0]    lw0_line,
  input  logic [MASK_BITS-1:0]    lw0_mask,
  input  logic                    lw1_valid,
  input  logic [ENTRY_BITS-1:0]   lw1_entry,
  input  logic [LINE_BITS-1:0]    lw1_line,
  input  logic [MASK_BITS-1:0]    lw1_mask,
  input  logic                    lw2_valid,
  input  logic [ENTRY_BITS-1:0]   lw2_entry,
  input  logic [LINE_BITS-1:0]    lw2_line,
  input  logic [MASK_BITS-1:0]    lw2_mask,

  // Store probes
  input  logic                    pr0_valid,
  input  logic [ENTRY_BITS-1:0]   pr0_from,
  input  logic [LINE_BITS-1:0]    pr0_line,
  input  logic [MASK_BITS-1:0]    pr0_mask,
  input  logic [SSID_BITS-1:0]    pr0_ssid,
  input  logic                    pr1_valid,
  input  logic [ENTRY_BITS-1:0]   pr1_from,
  input  logic [LINE_BITS-1:0]    pr1_line,
  input  logic [MASK_BITS-1:0]    pr1_mask,
  input  logic [SSID_BITS-1:0]    pr1_ssid,

  // Snoop
  input  logic                    sn_valid,
  input  logic [LINE_BITS-1:0]    sn_line,

  // Oldest marked load
  output logic                    cand_valid,
  output logic [ENTRY_BITS-1:0]   cand_entry,
  output logic                    cand_cause,
  output logic [SSID_BITS-1:0]    cand_ssid,
  output logic [ROB_TAG_BITS-1:0] cand_rob_tag,
  output logic [PC_BITS-1:0]      cand_pc,

  // Searches skipped by the filter
  output logic [2:0]              filter_skip,

  // Memory BIST
  input  logic                    bist_active,
  input  logic                    bist_clear,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_diag_shift,
  input  logic                    bist_diag_in,
  output logic                    bist_diag_out
);

  // Tie off scan outputs
  assign scan_out = '0;

  // Register the reset again
  logic bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // Bank input register
  logic                    dispatch_even;
  logic                    dispatch_odd;
  logic [PAIR_BITS-1:0]    dispatch_pair;
  logic [PAYLOAD_BITS-1:0] even_word;
  logic [PAYLOAD_BITS-1:0] odd_word;
  logic [1:0]              retire_count;
  logic                    flush;
  logic [ENTRY_BITS-1:0]   flush_from;
  logic                    release_bank;
  logic [2:0]                 write_valid;
  logic [2:0][ENTRY_BITS-1:0] write_entry;
  logic [2:0][LINE_BITS-1:0]  write_line;
  logic [2:0][MASK_BITS-1:0]  write_mask;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      dispatch_even <= 1'b0;
      dispatch_odd <= 1'b0;
      retire_count <= 2'd0;
      flush <= 1'b0;
      release_bank <= 1'b0;
      write_valid <= '0;
    end else begin
      dispatch_even <= dsp_even_valid;
      dispatch_odd <= dsp_odd_valid;
      retire_count <= rt_count;
      flush <= flush_valid;
      release_bank <= release_valid;
      write_valid <= {lw2_valid, lw1_valid, lw0_valid};
    end
  end

  always_ff @(posedge clk) begin
    dispatch_pair <= dsp_pair;
    even_word <= {dsp_even_rob_tag, dsp_even_pc};
    odd_word <= {dsp_odd_rob_tag, dsp_odd_pc};
    flush_from <= flush_entry;
    write_entry <= {lw2_entry, lw1_entry, lw0_entry};
    write_line <= {lw2_line, lw1_line, lw0_line};
    write_mask <= {lw2_mask, lw1_mask, lw0_mask};
  end

  // Register the BIST bus
  // The diagnosis shift is taken straight from the pin, because every collar of the serial
  // fail chain must shift on the same clock edge as the store-set collars and the controller.
  logic       test_active;
  logic       test_clear;
  logic       test_write;
  logic       test_read;
  logic [7:0] test_addr;
  logic       test_data;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      test_active <= 1'b0;
      test_clear <= 1'b0;
      test_write <= 1'b0;
      test_read <= 1'b0;
    end else begin
      test_active <= bist_active;
      test_clear <= bist_clear;
      test_write <= bist_write;
      test_read <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= bist_addr;
    test_data <= bist_data;
  end

  // Gather the pin fields of writes and searches
  logic [2:0]                arriving_valid;
  logic [2:0][LINE_BITS-1:0] arriving_line;
  logic [2:0][MASK_BITS-1:0] arriving_mask;
  logic [2:0]                 search_valid;
  logic [2:0][LINE_BITS-1:0]  search_line;
  logic [1:0][MASK_BITS-1:0]  probe_mask;
  logic [1:0][ENTRY_BITS-1:0] probe_from;
  logic [1:0][SSID_BITS-1:0]  probe_ssid;

  assign arriving_valid = {lw2_valid, lw1_valid, lw0_valid};
  assign arriving_line = {lw2_line, lw1_line, lw0_line};
  assign arriving_mask = {lw2_mask, lw1_mask, lw0_mask};
  assign search_valid = {sn_valid, pr1_valid, pr0_valid};
  assign search_line = {sn_line, pr1_line, pr0_line};
  assign probe_mask = {pr1_mask, pr0_mask};
  assign probe_from = {pr1_from, pr0_from};
  assign probe_ssid = {pr1_ssid, pr0_ssid};

  // Filter test
  logic [2:0] filter_hit;

  lq_bloom u_bloom (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .filter_enable  (filter_enable),
    .clear          (release_bank),
    .set_valid      (write_valid),
    .set_line       (write_line),
    .arriving_valid (arriving_valid),
    .arriving_line  (arriving_line),
    .test_valid     (search_valid),
    .test_line      (search_line),
    .hit            (filter_hit),
    .skip           (filter_skip)
  );

  // Entry state
  logic [LQ_ENTRIES-1:0] entry_valid;
  logic [LQ_ENTRIES-1:0] entry_executed;
  logic [LQ_ENTRIES-1:0] entry_dead;
  logic [LQ_ENTRIES-1:0] written;
  logic                  even_write;
  logic [PAIR_BITS-1:0]  even_pair;
  logic                  odd_write;
  logic [PAIR_BITS-1:0]  odd_pair;
  logic                  index_valid;
  logic [ENTRY_BITS-1:0] index;
  logic                  index_dead;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  read_dead;

  lq_bank_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .dispatch_even  (dispatch_even),
    .dispatch_odd   (dispatch_odd),
    .dispatch_pair  (dispatch_pair),
    .retire_count   (retire_count),
    .flush_valid    (flush),
    .flush_entry    (flush_from),
    .release_valid  (release_bank),
    .written        (written),
    .entry_valid    (entry_valid),
    .entry_executed (entry_executed),
    .entry_dead     (entry_dead),
    .even_write     (even_write),
    .even_pair      (even_pair),
    .odd_write      (odd_write),
    .odd_pair       (odd_pair),
    .index_entry    (index),
    .index_dead     (index_dead),
    .read_entry     (read_entry),
    .read_dead      (read_dead)
  );

  // Address CAM and marks
  logic [LQ_ENTRIES-1:0] offer;
  logic                  index_violated;
  logic [SSID_BITS-1:0]  index_ssid;

  lq_cam u_cam (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_entry    (write_entry),
    .write_line     (write_line),
    .write_mask     (write_mask),
    .arriving_line  (arriving_line),
    .arriving_mask  (arriving_mask),
    .search_valid   (search_valid),
    .filter_hit     (filter_hit),
    .search_line    (search_line),
    .probe_mask     (probe_mask),
    .probe_from     (probe_from),
    .probe_ssid     (probe_ssid),
    .entry_valid    (entry_valid),
    .entry_executed (entry_executed),
    .entry_dead     (entry_dead),
    .written        (written),
    .offer          (offer),
    .read_index     (index),
    .read_violated  (index_violated),
    .read_ssid      (index_ssid)
  );

  // Find the oldest mark
  lq_oldest u_oldest (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .offer       (offer),
    .index_valid (index_valid),
    .index       (index)
  );

  // Payload read and candidate
  lq_payload u_payload (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .even_write      (even_write),
    .even_pair       (even_pair),
    .even_word       (even_word),
    .odd_write       (odd_write),
    .odd_pair        (odd_pair),
    .odd_word        (odd_word),
    .index_valid     (index_valid),
    .index           (index),
    .index_violated  (index_violated),
    .index_ssid      (index_ssid),
    .index_dead      (index_dead),
    .read_entry      (read_entry),
    .read_dead       (read_dead),
    .cand_valid      (cand_valid),
    .cand_entry      (cand_entry),
    .cand_cause      (cand_cause),
    .cand_ssid       (cand_ssid),
    .cand_rob_tag    (cand_rob_tag),
    .cand_pc         (cand_pc),
    .bist_active     (test_active),
    .bist_clear      (test_clear),
    .bist_write      (test_write),
    .bist_read       (test_read),
    .bist_addr       (test_addr),
    .bist_data       (test_data),
    .bist_diag_shift (bist_diag_shift),
    .bist_diag_in    (bist_diag_in),
    .bist_diag_out   (bist_diag_out)
  );

endmodule
