// Bank payload memories and candidate register

module lq_payload
  import lq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Dispatch writes
  input  logic                    even_write,
  input  logic [PAIR_BITS-1:0]    even_pair,
  input  logic [PAYLOAD_BITS-1:0] even_word,
  input  logic                    odd_write,
  input  logic [PAIR_BITS-1:0]    odd_pair,
  input  logic [PAYLOAD_BITS-1:0] odd_word,

  // Oldest index and its marks
  input  logic                    index_valid,
  input  logic [ENTRY_BITS-1:0]   index,
  input  logic                    index_violated,
  input  logic [SSID_BITS-1:0]    index_ssid,
  input  logic                    index_dead,
  output logic [ENTRY_BITS-1:0]   read_entry,
  input  logic                    read_dead,

  // Candidate register
  output logic                    cand_valid,
  output logic [ENTRY_BITS-1:0]   cand_entry,
  output logic                    cand_cause,
  output logic [SSID_BITS-1:0]    cand_ssid,
  output logic [ROB_TAG_BITS-1:0] cand_rob_tag,
  output logic [PC_BITS-1:0]      cand_pc,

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

  // Read the memory that holds the index
  logic                    even_read;
  logic                    odd_read;
  logic [PAYLOAD_BITS-1:0] even_data;
  logic [PAYLOAD_BITS-1:0] odd_data;
  logic                    diag_link;

  assign even_read = index_valid && !index[0];
  assign odd_read = index_valid && index[0];

  lq_ram_rf32x46 u_even (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_en        (even_write),
    .write_addr      (even_pair),
    .write_data      (even_word),
    .read_en         (even_read),
    .read_addr       (index[ENTRY_BITS-1:1]),
    .read_data       (even_data),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_diag_shift (bist_diag_shift),
    .bist_diag_in    (bist_diag_in),
    .bist_diag_out   (diag_link)
  );

  lq_ram_rf32x46 u_odd (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_en        (odd_write),
    .write_addr      (odd_pair),
    .write_data      (odd_word),
    .read_en         (odd_read),
    .read_addr       (index[ENTRY_BITS-1:1]),
    .read_data       (odd_data),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_diag_shift (bist_diag_shift),
    .bist_diag_in    (diag_link),
    .bist_diag_out   (bist_diag_out)
  );

  // Hold the index during the read
  logic                 read_valid;
  logic                 read_violated;
  logic [SSID_BITS-1:0] read_ssid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= index_valid && !index_dead;
    end
  end

  always_ff @(posedge clk) begin
    if (index_valid) begin
      read_entry <= index;
      read_violated <= index_violated;
      read_ssid <= index_ssid;
    end
  end

  // Load the candidate register
  logic [PAYLOAD_BITS-1:0] read_word;

  assign read_word = read_entry[0] ? odd_data : even_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= read_valid && !read_dead;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      cand_entry <= read_entry;
      cand_cause <= read_violated ? CAUSE_STORE : CAUSE_SNOOP;
      cand_ssid <= read_ssid;
      {cand_rob_tag, cand_pc} <= read_word;
    end
  end

endmodule
