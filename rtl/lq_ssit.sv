// Store-set table

module lq_ssit
  import lq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Dispatch reads, slot 0 from copy 0 and slot 1 from copy 1
  input  logic                       read_enable,
  input  logic [SSIT_INDEX_BITS-1:0] read_index0,
  input  logic [SSIT_INDEX_BITS-1:0] read_index1,
  output logic [SSID_BITS-1:0]       read_ssid0,
  output logic [SSID_BITS-1:0]       read_ssid1,
  output logic                       busy,
  output logic                       clear_busy,

  // Training requests
  input  logic                       train_enable,
  input  logic                       train_valid,
  input  logic [SSIT_INDEX_BITS-1:0] train_index,
  input  logic [SSID_BITS-1:0]       train_ssid,
  output logic                       train_done,
  output logic                       train_drop,

  // BIST bus and fail chain
  input  logic                       bist_active,
  input  logic                       bist_clear,
  input  logic                       bist_write,
  input  logic                       bist_read,
  input  logic [BIST_ADDR_BITS-1:0]  bist_addr,
  input  logic                       bist_data,
  input  logic                       bist_diag_shift,
  input  logic                       bist_diag_in,
  output logic                       bist_diag_out
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int LANE_BITS   = SSIT_INDEX_BITS - SSIT_ADDR_BITS;

  // Clear both copies after reset
  logic [SSIT_ADDR_BITS-1:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == '1)
        clear_busy <= 1'b0;
    end
  end

  // Queue training requests, dropping them when full
  logic [QUEUE_DEPTH-1:0][SSIT_INDEX_BITS-1:0] queue_index;
  logic [QUEUE_DEPTH-1:0][SSID_BITS-1:0]       queue_ssid;
  logic [QUEUE_BITS-1:0]                       queue_head;
  logic [QUEUE_BITS-1:0]                       queue_tail;
  logic [QUEUE_BITS:0]                         queue_count;
  logic                                        request;
  logic                                        push;
  logic                                        pop;

  assign request = train_valid && train_enable;
  assign push = request && (queue_count != (QUEUE_BITS+1)'(QUEUE_DEPTH) || pop);
  assign train_drop = request && !push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 1'b1;
      if (pop)
        queue_head <= queue_head + 1'b1;
      if (push && !pop)
        queue_count <= queue_count + 1'b1;
      else if (pop && !push)
        queue_count <= queue_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_index[queue_tail] <= train_index;
      queue_ssid[queue_tail] <= train_ssid;
    end
  end

  // Read the word from copy 0, then write it back to both copies with one lane replaced
  logic                       writing;
  logic [SSIT_INDEX_BITS-1:0] work_index;
  logic [SSID_BITS-1:0]       work_ssid;

  assign pop = !clear_busy && !writing && (queue_count != '0);
  assign busy = clear_busy || writing || (queue_count != '0);
  assign train_done = writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      work_index <= queue_index[queue_head];
      work_ssid <= queue_ssid[queue_head];
    end
  end

  logic [SSIT_WORD_BITS-1:0] copy0_data;
  logic [SSIT_WORD_BITS-1:0] copy1_data;
  logic [SSIT_WORD_BITS-1:0] merged;

  // Replace one lane of the word
  // Each lane is written through a constant select because Yosys lowers a variable part-select write to a shift by a negative amount, which Verilator evaluates as zero in the netlist Yosys writes.
  always_comb begin
    merged = copy0_data;
    for (int lane = 0; lane < 2**LANE_BITS; lane++) begin
      if (work_index[LANE_BITS-1:0] == LANE_BITS'(lane))
        merged[lane*SSID_BITS +: SSID_BITS] = work_ssid;
    end
  end

  // Drive the two macros
  logic                      dispatch_read;
  logic                      copy0_enable;
  logic                      copy1_enable;
  logic                      write_enable;
  logic [SSIT_ADDR_BITS-1:0] copy0_addr;
  logic [SSIT_ADDR_BITS-1:0] copy1_addr;
  logic [SSIT_WORD_BITS-1:0] write_data;

  assign dispatch_read = read_enable && !busy;
  assign write_enable = clear_busy || writing;
  assign copy0_enable = write_enable || pop || dispatch_read;
  assign copy1_enable = write_enable || dispatch_read;
  assign write_data = clear_busy ? '0 : merged;

  logic [SSIT_INDEX_BITS-1:0] head_index;

  assign head_index = queue_index[queue_head];

  always_comb begin
    if (clear_busy) begin
      copy0_addr = clear_addr;
      copy1_addr = clear_addr;
    end else if (writing) begin
      copy0_addr = work_index[SSIT_INDEX_BITS-1:LANE_BITS];
      copy1_addr = work_index[SSIT_INDEX_BITS-1:LANE_BITS];
    end else if (pop) begin
      copy0_addr = head_index[SSIT_INDEX_BITS-1:LANE_BITS];
      copy1_addr = read_index1[SSIT_INDEX_BITS-1:LANE_BITS];
    end else begin
      copy0_addr = read_index0[SSIT_INDEX_BITS-1:LANE_BITS];
      copy1_addr = read_index1[SSIT_INDEX_BITS-1:LANE_BITS];
    end
  end

  logic copy0_diag_out;

  lq_ram_sp256x32 u_copy0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (copy0_enable),
    .write_en        (write_enable),
    .addr            (copy0_addr),
    .write_data      (write_data),
    .read_data       (copy0_data),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_diag_shift (bist_diag_shift),
    .bist_diag_in    (bist_diag_in),
    .bist_diag_out   (copy0_diag_out)
  );

  lq_ram_sp256x32 u_copy1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (copy1_enable),
    .write_en        (write_enable),
    .addr            (copy1_addr),
    .write_data      (write_data),
    .read_data       (copy1_data),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_diag_shift (bist_diag_shift),
    .bist_diag_in    (copy0_diag_out),
    .bist_diag_out   (bist_diag_out)
  );

  // Select each slot's lane from the word read
  logic [LANE_BITS-1:0] lane0;
  logic [LANE_BITS-1:0] lane1;

  always_ff @(posedge clk) begin
    if (dispatch_read) begin
      lane0 <= read_index0[LANE_BITS-1:0];
      lane1 <= read_index1[LANE_BITS-1:0];
    end
  end

  assign read_ssid0 = copy0_data[lane0*SSID_BITS +: SSID_BITS];
  assign read_ssid1 = copy1_data[lane1*SSID_BITS +: SSID_BITS];

endmodule
