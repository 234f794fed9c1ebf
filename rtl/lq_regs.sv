// Register port and event counters

module lq_regs
  import lq_pkg::*;
(
  // Register port, reg_clk domain
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     reg_clear_n,
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // Core side, clk domain
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  output logic                     filter_enable,
  output logic                     training_enable,

  // Status
  input  logic                     queue_empty,
  input  logic                     clear_busy,
  input  logic                     links_closed,
  input  logic                     bist_done,
  input  logic [LQ_POS_BITS-1:0]   head_pos,
  input  logic [LQ_POS_BITS-1:0]   tail_pos,

  // Events
  input  logic [1:0]               loads_dispatched,
  input  logic [2:0]               load_writes,
  input  logic [1:0]               store_probes,
  input  logic                     snoops,
  input  logic [3*LQ_BANKS-1:0]    searches_filtered,
  input  logic                     store_violations,
  input  logic                     snoop_violations,
  input  logic                     trainings,
  input  logic                     train_drops,
  input  logic [1:0]               retired_loads,
  input  logic                     flushes,
  input  logic                     dispatch_stalls
);

  localparam int COUNTERS = 12;
  localparam int COUNTER_BASE = 4;
  localparam int STEP_BITS = 4;

  localparam logic [REG_ADDR_BITS-1:0] ADDR_CTRL      = 6'h00;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_STATUS    = 6'h01;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_HEAD_TAIL = 6'h02;

  // Capture the request at the pins
  logic                     req_q;
  logic                     we_q;
  logic [REG_ADDR_BITS-1:0] addr_q;
  logic [REG_DATA_BITS-1:0] wdata_q;
  logic                     cross_req;
  logic                     cross_ack;
  logic                     ack_seen;
  logic                     ack_q;
  logic                     start;
  logic [REG_DATA_BITS-1:0] core_rdata;

  assign start = req_q && !cross_req && !ack_q && !ack_seen;

  // The access fields load with the request, at the edge that first sees reg_req high, and hold
  // until the request toward the core has fallen. An access that starts therefore carries the
  // fields that came with its request, even when reg_rst_n falls and the requester changes the
  // pins before the start, and the fields are stable while the core side samples them.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      if (!req_q && !cross_req) begin
        we_q <= reg_we;
        addr_q <= reg_addr;
        wdata_q <= reg_wdata;
      end
    end
  end

  // Run the four-phase handshake toward the core
  lq_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (cross_ack),
    .data_out (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cross_req <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (cross_req && ack_seen) begin
        cross_req <= 1'b0;
        reg_rdata <= core_rdata;
      end else if (start) begin
        cross_req <= 1'b1;
      end
    end
  end

  // Acknowledge on the synchronized reset, and copy it to reg_ack, which reg_rst_n clears at once
  // The handshake runs on ack_q, which is cleared with the rest of the port, so an acknowledged
  // access is not started again while the reset passes the synchronizer. reg_ack takes the same
  // next value but is cleared by reg_clear_n, which falls with the pin and rises with the
  // synchronized reset, after ack_q is clear. reg_ack is therefore low from the pin's fall to the
  // release, and an acknowledge for an abandoned access never reaches it.
  logic ack_next;

  always_comb begin
    if (!reg_rst_n)
      ack_next = 1'b0;
    else if (cross_req && ack_seen)
      ack_next = 1'b1;
    else if (ack_q && !req_q)
      ack_next = 1'b0;
    else
      ack_next = ack_q;
  end

  always_ff @(posedge reg_clk) begin
    ack_q <= ack_next;
  end

  always_ff @(posedge reg_clk or negedge reg_clear_n) begin
    if (!reg_clear_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= ack_next;
  end

  // Take the access on the core side
  logic                     req_seen;
  logic                     access;
  logic                     access_we;
  logic [REG_ADDR_BITS-1:0] access_addr;
  logic [REG_DATA_BITS-1:0] access_wdata;

  lq_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cross_req),
    .data_out (req_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      access <= req_seen && !cross_ack && !access;
      if (access)
        cross_ack <= 1'b1;
      else if (!req_seen)
        cross_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_seen && !cross_ack && !access) begin
      access_we <= we_q;
      access_addr <= addr_q;
      access_wdata <= wdata_q;
    end
  end

  // Configuration register
  logic [2:0] ctrl;
  logic       write;

  assign write = access && access_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 3'b111;
    end else if (write && (access_addr == ADDR_CTRL)) begin
      ctrl <= access_wdata[2:0];
    end
  end

  assign filter_enable = ctrl[0];
  assign training_enable = ctrl[2];

  // Register the events
  logic [COUNTERS-1:0][STEP_BITS-1:0] step;
  logic [STEP_BITS-1:0]               filtered_count;

  always_comb begin
    filtered_count = '0;
    for (int i = 0; i < 3 * LQ_BANKS; i++) begin
      filtered_count = filtered_count + STEP_BITS'(searches_filtered[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step[0] <= STEP_BITS'(loads_dispatched);
      step[1] <= STEP_BITS'(load_writes[0]) + STEP_BITS'(load_writes[1]) + STEP_BITS'(load_writes[2]);
      step[2] <= STEP_BITS'(store_probes[0]) + STEP_BITS'(store_probes[1]);
      step[3] <= STEP_BITS'(snoops);
      step[4] <= filtered_count;
      step[5] <= STEP_BITS'(store_violations);
      step[6] <= STEP_BITS'(snoop_violations);
      step[7] <= STEP_BITS'(trainings);
      step[8] <= STEP_BITS'(train_drops);
      step[9] <= STEP_BITS'(retired_loads);
      step[10] <= STEP_BITS'(flushes);
      step[11] <= STEP_BITS'(dispatch_stalls);
    end
  end

  // Count, with a write taking precedence over the same cycle's event
  logic [COUNTERS-1:0][REG_DATA_BITS-1:0] counter;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic                     hit;
    logic                     enable;
    logic                     gated_clk;
    logic [REG_DATA_BITS-1:0] count;

    assign hit = write && (access_addr == REG_ADDR_BITS'(COUNTER_BASE + k));
    assign enable = !rst_n || hit || (ctrl[1] && (step[k] != '0));

    lq_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        count <= '0;
      else if (hit)
        count <= access_wdata;
      else
        count <= count + REG_DATA_BITS'(step[k]);
    end

    assign counter[k] = count;
  end

  // Load the read data
  // The read data has no reset, so that an acknowledge already on its way when rst_n is
  // asserted still carries the value read before the reset.
  always_ff @(posedge clk) begin
    if (access) begin
      if (access_addr == ADDR_CTRL)
        core_rdata <= {29'd0, ctrl};
      else if (access_addr == ADDR_STATUS)
        core_rdata <= {28'd0, bist_done, links_closed, clear_busy, queue_empty};
      else if (access_addr == ADDR_HEAD_TAIL)
        core_rdata <= {6'd0, tail_pos, 6'd0, head_pos};
      else if ((access_addr >= REG_ADDR_BITS'(COUNTER_BASE)) &&
               (access_addr < REG_ADDR_BITS'(COUNTER_BASE + COUNTERS)))
        core_rdata <= counter[access_addr - REG_ADDR_BITS'(COUNTER_BASE)];
      else
        core_rdata <= '0;
    end
  end

endmodule
