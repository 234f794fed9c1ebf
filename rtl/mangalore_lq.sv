// Mangalore-LQ top level

module mangalore_lq
  import lq_pkg::*;
(
  // Clocks and resets
  input  logic                     clk,
  input  logic                     reg_clk,
  input  logic                     tck,
  input  logic                     rst_n,
  input  logic                     reg_rst_n,
  input  logic                     trst_n,

  // Dispatch from rename
  input  logic                     dsp_valid,
  output logic                     dsp_ready,
  input  logic                     dsp_second,
  input  logic [ROB_TAG_BITS-1:0]  dsp_rob_tag0,
  input  logic [ROB_TAG_BITS-1:0]  dsp_rob_tag1,
  input  logic [PC_BITS-1:0]       dsp_pc0,
  input  logic [PC_BITS-1:0]       dsp_pc1,
  output logic                     dsp_rsp_valid,
  input  logic                     dsp_rsp_ready,
  output logic                     dsp_rsp_second,
  output logic [LQ_POS_BITS-1:0]   dsp_rsp_pos0,
  output logic [LQ_POS_BITS-1:0]   dsp_rsp_pos1,
  output logic [SSID_BITS-1:0]     dsp_rsp_ssid0,
  output logic [SSID_BITS-1:0]     dsp_rsp_ssid1,

  // Retire and flush from the ROB
  input  logic                     rt_valid,
  output logic                     rt_ready,
  input  logic [1:0]               rt_count,
  input  logic                     rt_flush,
  input  logic [LQ_POS_BITS-1:0]   rt_flush_pos,

  // Violation to the ROB
  output logic                     vio_valid,
  input  logic                     vio_ready,
  output logic [LQ_POS_BITS-1:0]   vio_pos,
  output logic [ROB_TAG_BITS-1:0]  vio_rob_tag,
  output logic [PC_BITS-1:0]       vio_pc,
  output logic                     vio_cause,

  // Load-pipe address writes
  input  logic                     lp0_valid,
  output logic                     lp0_ready,
  input  logic [LQ_POS_BITS-1:0]   lp0_pos,
  input  logic [LINE_BITS-1:0]     lp0_line,
  input  logic [MASK_BITS-1:0]     lp0_mask,
  input  logic                     lp1_valid,
  output logic                     lp1_ready,
  input  logic [LQ_POS_BITS-1:0]   lp1_pos,
  input  logic [LINE_BITS-1:0]     lp1_line,
  input  logic [MASK_BITS-1:0]     lp1_mask,
  input  logic                     lp2_valid,
  output logic                     lp2_ready,
  input  logic [LQ_POS_BITS-1:0]   lp2_pos,
  input  logic [LINE_BITS-1:0]     lp2_line,
  input  logic [MASK_BITS-1:0]     lp2_mask,

  // Store probes
  input  logic                     sp0_valid,
  output logic                     sp0_ready,
  input  logic [LINE_BITS-1:0]     sp0_line,
  input  logic [MASK_BITS-1:0]     sp0_mask,
  input  logic [LQ_POS_BITS-1:0]   sp0_pos,
  input  logic [SSID_BITS-1:0]     sp0_ssid,
  input  logic                     sp1_valid,
  output logic                     sp1_ready,
  input  logic [LINE_BITS-1:0]     sp1_line,
  input  logic [MASK_BITS-1:0]     sp1_mask,
  input  logic [LQ_POS_BITS-1:0]   sp1_pos,
  input  logic [SSID_BITS-1:0]     sp1_ssid,

  // Snoop from the L1 data cache
  input  logic                     sn_valid,
  output logic                     sn_ready,
  input  logic [LINE_BITS-1:0]     sn_line,

  // Register port
  input  logic                     reg_req,
  output logic                     reg_ack,
  input  logic                     reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // Test access
  input  logic [31:0]              scan_in,
  output logic [31:0]              scan_out,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo
);

  localparam int BANK_BITS = $clog2(LQ_BANKS);
  localparam int PIPES = 3;
  localparam int PROBES = 2;
  localparam int RESPONSE_BITS = 1 + 2 * LQ_POS_BITS + 2 * SSID_BITS;

  // Synchronize the core reset and distribute it from a register
  logic rst_synced;
  logic rst_source;
  logic core_rst_n;

  lq_sync #(.WIDTH(1)) u_rst_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (rst_synced)
  );

  assign rst_source = test_mode ? rst_n : rst_synced;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_source;
  end

  // Synchronize the register port reset likewise
  logic reg_rst_synced;
  logic reg_rst_source;
  logic port_rst_n;

  lq_sync #(.WIDTH(1)) u_reg_rst_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .data_in  (reg_rst_n),
    .data_out (reg_rst_synced)
  );

  assign reg_rst_source = test_mode ? reg_rst_n : reg_rst_synced;

  always_ff @(posedge reg_clk) begin
    port_rst_n <= reg_rst_source;
  end

  // Clear the acknowledge at the pin and release it with the synchronized reset
  // In test mode the pin alone drives the clear, so that scan keeps it steady.
  logic port_clear_n;

  assign port_clear_n = reg_rst_n & (test_mode | port_rst_n);

  // Open the links once reset and the store-set clear are over
  logic clear_busy;
  logic links_closed;
  logic links_open;

  assign links_open = !clear_busy && !links_closed;

  // Capture the retire link; it is drained every cycle, so its ready is the link state alone
  logic                   rt_taken;
  logic                   rt_port_valid;
  logic [1:0]             rt_port_count;
  logic                   rt_port_flush;
  logic [LQ_POS_BITS-1:0] rt_port_flush_pos;
  logic                   flush_now;

  assign rt_taken = rt_valid && rt_ready;
  assign flush_now = rt_taken && rt_flush;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rt_ready <= 1'b0;
      rt_port_valid <= 1'b0;
    end else begin
      rt_ready <= links_open;
      rt_port_valid <= rt_taken;
    end
  end

  always_ff @(posedge clk) begin
    rt_port_count <= rt_count;
    rt_port_flush <= rt_flush;
    rt_port_flush_pos <= rt_flush_pos;
  end

  // Capture the load-pipe, probe and snoop links; these are drained every cycle as well
  logic [PIPES-1:0]                  lp_port_valid;
  logic [PIPES-1:0][LQ_POS_BITS-1:0] lp_port_pos;
  logic [PIPES-1:0][LINE_BITS-1:0]   lp_port_line;
  logic [PIPES-1:0][MASK_BITS-1:0]   lp_port_mask;
  logic                               search_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      search_ready <= 1'b0;
      lp_port_valid <= '0;
    end else begin
      search_ready <= links_open;
      lp_port_valid <= {lp2_valid, lp1_valid, lp0_valid} & {PIPES{search_ready}};
    end
  end

  always_ff @(posedge clk) begin
    lp_port_pos <= {lp2_pos, lp1_pos, lp0_pos};
    lp_port_line <= {lp2_line, lp1_line, lp0_line};
    lp_port_mask <= {lp2_mask, lp1_mask, lp0_mask};
  end

  assign lp0_ready = search_ready;
  assign lp1_ready = search_ready;
  assign lp2_ready = search_ready;

  logic [PROBES-1:0]                  sp_port_valid;
  logic [PROBES-1:0][LINE_BITS-1:0]   sp_port_line;
  logic [PROBES-1:0][MASK_BITS-1:0]   sp_port_mask;
  logic [PROBES-1:0][LQ_POS_BITS-1:0] sp_port_pos;
  logic [PROBES-1:0][SSID_BITS-1:0]   sp_port_ssid;
  logic                               sn_port_valid;
  logic [LINE_BITS-1:0]               sn_port_line;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sp_port_valid <= '0;
      sn_port_valid <= 1'b0;
    end else begin
      sp_port_valid <= {sp1_valid, sp0_valid} & {PROBES{search_ready}};
      sn_port_valid <= sn_valid && search_ready;
    end
  end

  always_ff @(posedge clk) begin
    sp_port_line <= {sp1_line, sp0_line};
    sp_port_mask <= {sp1_mask, sp0_mask};
    sp_port_pos <= {sp1_pos, sp0_pos};
    sp_port_ssid <= {sp1_ssid, sp0_ssid};
    sn_port_line <= sn_line;
  end

  assign sp0_ready = search_ready;
  assign sp1_ready = search_ready;
  assign sn_ready = search_ready;

  // Capture dispatch in the port register, or in the skid entry while the port register waits
  logic                    dsp_take;
  logic                    dsp_accept;
  logic                    main_valid;
  logic                    main_second;
  logic [ROB_TAG_BITS-1:0] main_rob_tag0;
  logic [ROB_TAG_BITS-1:0] main_rob_tag1;
  logic [PC_BITS-1:0]      main_pc0;
  logic [PC_BITS-1:0]      main_pc1;
  logic                    skid_valid;
  logic                    skid_second;
  logic [ROB_TAG_BITS-1:0] skid_rob_tag0;
  logic [ROB_TAG_BITS-1:0] skid_rob_tag1;
  logic [PC_BITS-1:0]      skid_pc0;
  logic [PC_BITS-1:0]      skid_pc1;
  logic                    main_load;
  logic                    skid_load;
  logic                    flush_port;

  assign dsp_accept = dsp_valid && dsp_ready;
  assign flush_port = rt_port_valid && rt_port_flush;
  assign main_load = flush_port || (skid_valid ? dsp_take : (dsp_accept && (!main_valid || dsp_take)));
  assign skid_load = !flush_port && !skid_valid && dsp_accept && main_valid && !dsp_take;

  // A flush in the port register kills every dispatch taken up to the flush's own cycle.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      dsp_ready <= 1'b0;
    end else begin
      if (main_load)
        main_valid <= (skid_valid && !flush_port) || dsp_accept;
      else if (dsp_take)
        main_valid <= 1'b0;
      if (flush_port || dsp_take)
        skid_valid <= 1'b0;
      else if (skid_load)
        skid_valid <= 1'b1;
      dsp_ready <= links_open && !skid_load && !(skid_valid && !flush_port && !dsp_take);
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid && !flush_port) begin
        main_second <= skid_second;
        main_rob_tag0 <= skid_rob_tag0;
        main_rob_tag1 <= skid_rob_tag1;
        main_pc0 <= skid_pc0;
        main_pc1 <= skid_pc1;
      end else begin
        main_second <= dsp_second;
        main_rob_tag0 <= dsp_rob_tag0;
        main_rob_tag1 <= dsp_rob_tag1;
        main_pc0 <= dsp_pc0;
        main_pc1 <= dsp_pc1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_second <= dsp_second;
      skid_rob_tag0 <= dsp_rob_tag0;
      skid_rob_tag1 <= dsp_rob_tag1;
      skid_pc0 <= dsp_pc0;
      skid_pc1 <= dsp_pc1;
    end
  end

  // Allocate positions and route dispatch to the banks
  logic                                 table_busy;
  logic                                 response_full;
  logic                                 route_valid;
  logic                                 route_second;
  logic [LQ_POS_BITS-1:0]               route_pos0;
  logic [LQ_POS_BITS-1:0]               route_pos1;
  logic [LQ_BANKS-1:0]                  bank_even_valid;
  logic [LQ_BANKS-1:0]                  bank_odd_valid;
  logic [LQ_BANKS-1:0][PAIR_BITS-1:0]   bank_pair;
  logic [ROB_TAG_BITS-1:0]              even_rob_tag;
  logic [PC_BITS-1:0]                   even_pc;
  logic [ROB_TAG_BITS-1:0]              odd_rob_tag;
  logic [PC_BITS-1:0]                   odd_pc;
  logic [LQ_BANKS-1:0][1:0]             bank_rt_count;
  logic [LQ_BANKS-1:0]                  bank_flush_valid;
  logic [LQ_BANKS-1:0][ENTRY_BITS-1:0]  bank_flush_entry;
  logic [LQ_BANKS-1:0]                  bank_release_valid;
  logic [LQ_BANKS-1:0]                  bank_busy;
  logic [LQ_BANKS-1:0][EPOCH_BITS-1:0]  bank_epoch;
  logic [LQ_BANKS-1:0][BANK_BITS-1:0]   bank_rank;
  logic [EPOCH_BITS-1:0]                head_epoch;
  logic [LQ_BANKS-1:0]                  flush_all;
  logic [LQ_BANKS-1:0]                  kill_all;
  logic [LQ_BANKS-1:0]                  kill_below_bank;
  logic [ENTRY_BITS-1:0]                kill_below_entry;
  logic [LQ_BANKS-1:0]                  kill_from_bank;
  logic [ENTRY_BITS-1:0]                kill_from_entry;
  logic [LQ_POS_BITS-1:0]               head_pos;
  logic [LQ_POS_BITS-1:0]               tail_pos;
  logic                                 queue_empty;
  logic                                 route_busy;
  logic                                 flush_taken;
  logic [1:0]                           loads_retired;

  lq_alloc u_alloc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .dsp_valid          (main_valid),
    .dsp_second         (main_second),
    .dsp_rob_tag0       (main_rob_tag0),
    .dsp_rob_tag1       (main_rob_tag1),
    .dsp_pc0            (main_pc0),
    .dsp_pc1            (main_pc1),
    .table_busy         (table_busy),
    .response_full      (response_full),
    .dsp_take           (dsp_take),
    .rt_valid           (rt_port_valid),
    .rt_count           (rt_port_count),
    .rt_flush           (rt_port_flush),
    .rt_flush_pos       (rt_port_flush_pos),
    .flush_now          (flush_now),
    .route_valid        (route_valid),
    .route_second       (route_second),
    .route_pos0         (route_pos0),
    .route_pos1         (route_pos1),
    .bank_even_valid    (bank_even_valid),
    .bank_odd_valid     (bank_odd_valid),
    .bank_pair          (bank_pair),
    .even_rob_tag       (even_rob_tag),
    .even_pc            (even_pc),
    .odd_rob_tag        (odd_rob_tag),
    .odd_pc             (odd_pc),
    .bank_rt_count      (bank_rt_count),
    .bank_flush_valid   (bank_flush_valid),
    .bank_flush_entry   (bank_flush_entry),
    .bank_release_valid (bank_release_valid),
    .bank_busy          (bank_busy),
    .bank_epoch         (bank_epoch),
    .bank_rank          (bank_rank),
    .head_epoch         (head_epoch),
    .flush_all          (flush_all),
    .kill_all           (kill_all),
    .kill_below_bank    (kill_below_bank),
    .kill_below_entry   (kill_below_entry),
    .kill_from_bank     (kill_from_bank),
    .kill_from_entry    (kill_from_entry),
    .head_pos           (head_pos),
    .tail_pos           (tail_pos),
    .queue_empty        (queue_empty),
    .route_busy         (route_busy),
    .flush_taken        (flush_taken),
    .loads_retired      (loads_retired)
  );

  // Read and train the store-set table
  logic                       filter_enable;
  logic                       training_enable;
  logic [SSID_BITS-1:0]       table_ssid0;
  logic [SSID_BITS-1:0]       table_ssid1;
  logic                       train_valid;
  logic [SSIT_INDEX_BITS-1:0] train_index;
  logic [SSID_BITS-1:0]       train_ssid;
  logic                       train_done;
  logic                       train_drop;
  logic                       bist_active;
  logic                       bist_clear;
  logic                       bist_write;
  logic                       bist_read;
  logic [BIST_ADDR_BITS-1:0]  bist_addr;
  logic                       bist_data;
  logic                       bist_diag_shift;
  logic [LQ_BANKS+1:0]        diag_chain;

  lq_ssit u_ssit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .read_enable     (main_valid),
    .read_index0     (ssit_index(main_pc0)),
    .read_index1     (ssit_index(main_pc1)),
    .read_ssid0      (table_ssid0),
    .read_ssid1      (table_ssid1),
    .busy            (table_busy),
    .clear_busy      (clear_busy),
    .train_enable    (training_enable),
    .train_valid     (train_valid),
    .train_index     (train_index),
    .train_ssid      (train_ssid),
    .train_done      (train_done),
    .train_drop      (train_drop),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_diag_shift (bist_diag_shift),
    .bist_diag_in    (diag_chain[0]),
    .bist_diag_out   (diag_chain[1])
  );

  // Count the loads whose positions rename takes
  logic [1:0] loads_dispatched;

  assign loads_dispatched = (dsp_rsp_valid && dsp_rsp_ready) ? (dsp_rsp_second ? 2'd2 : 2'd1) : 2'd0;

  // Queue responses behind the output register, which loads whenever rename takes one. Room
  // for three lets the allocator decide from registers alone, one cycle ahead.
  logic [RESPONSE_BITS-1:0]      route_response;
  logic [1:0][RESPONSE_BITS-1:0] response_queue;
  logic [1:0]                    response_count;
  logic                          response_load;
  logic                          response_pop;
  logic                          response_push;
  logic                          response_slot;

  assign route_response = {route_second, route_pos0, route_pos1, table_ssid0, table_ssid1};
  assign response_load = !dsp_rsp_valid || dsp_rsp_ready;
  assign response_pop = response_load && (response_count != 2'd0);
  assign response_push = route_valid && !(response_load && (response_count == 2'd0));
  assign response_slot = response_count[0] ^ response_pop;
  assign response_full = (3'(dsp_rsp_valid) + 3'(response_count) + 3'(route_valid)) == 3'd3;

  // A flush at the pins kills the responses of every dispatch taken so far.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dsp_rsp_valid <= 1'b0;
      response_count <= 2'd0;
    end else if (flush_now) begin
      dsp_rsp_valid <= 1'b0;
      response_count <= 2'd0;
    end else begin
      if (response_load)
        dsp_rsp_valid <= (response_count != 2'd0) || route_valid;
      response_count <= response_count + {1'b0, response_push} - {1'b0, response_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      {dsp_rsp_second, dsp_rsp_pos0, dsp_rsp_pos1, dsp_rsp_ssid0, dsp_rsp_ssid1} <=
        (response_count != 2'd0) ? response_queue[0] : route_response;
    end
    if (response_pop)
      response_queue[0] <= response_queue[1];
    if (response_push)
      response_queue[response_slot] <= route_response;
  end

  // Route load-pipe writes
  logic [PIPES-1:0][LQ_BANKS-1:0]   lw_valid;
  logic [PIPES-1:0][ENTRY_BITS-1:0] lw_entry;
  logic [PIPES-1:0][LINE_BITS-1:0]  lw_line;
  logic [PIPES-1:0][MASK_BITS-1:0]  lw_mask;

  lq_wroute u_wroute (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_valid     (lp_port_valid),
    .write_pos       (lp_port_pos),
    .write_line      (lp_port_line),
    .write_mask      (lp_port_mask),
    .bank_busy       (bank_busy),
    .bank_epoch      (bank_epoch),
    .flush_all       (flush_all),
    .kill_from_bank  (kill_from_bank),
    .kill_from_entry (kill_from_entry),
    .lw_valid        (lw_valid),
    .lw_entry        (lw_entry),
    .lw_line         (lw_line),
    .lw_mask         (lw_mask)
  );

  // Fan probes and snoops out to the banks
  logic [PROBES-1:0][LQ_BANKS-1:0]                 pr_valid;
  logic [PROBES-1:0][LQ_BANKS-1:0][ENTRY_BITS-1:0] pr_from;
  logic [PROBES-1:0][LINE_BITS-1:0]                pr_line;
  logic [PROBES-1:0][MASK_BITS-1:0]                pr_mask;
  logic [PROBES-1:0][SSID_BITS-1:0]                pr_ssid;
  logic [LQ_BANKS-1:0]                             snoop_bank_valid;
  logic [LINE_BITS-1:0]                            snoop_bank_line;

  lq_fanout u_fanout (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .probe_valid (sp_port_valid),
    .probe_line  (sp_port_line),
    .probe_mask  (sp_port_mask),
    .probe_pos   (sp_port_pos),
    .probe_ssid  (sp_port_ssid),
    .snoop_valid (sn_port_valid),
    .snoop_line  (sn_port_line),
    .bank_busy   (bank_busy),
    .bank_rank   (bank_rank),
    .head_epoch  (head_epoch),
    .pr_valid    (pr_valid),
    .pr_from     (pr_from),
    .pr_line     (pr_line),
    .pr_mask     (pr_mask),
    .pr_ssid     (pr_ssid),
    .sn_valid    (snoop_bank_valid),
    .sn_line     (snoop_bank_line)
  );

  // Banks
  logic [LQ_BANKS-1:0]                   cand_valid;
  logic [LQ_BANKS-1:0][ENTRY_BITS-1:0]   cand_entry;
  logic [LQ_BANKS-1:0]                   cand_cause;
  logic [LQ_BANKS-1:0][SSID_BITS-1:0]    cand_ssid;
  logic [LQ_BANKS-1:0][ROB_TAG_BITS-1:0] cand_rob_tag;
  logic [LQ_BANKS-1:0][PC_BITS-1:0]      cand_pc;
  logic [LQ_BANKS-1:0][2:0]              filter_skip;

  lq_bank u_bank0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8 + 6*0 +: 6]),
    .scan_out         (scan_out[8 + 6*0 +: 6]),
    .filter_enable    (filter_enable),
    .dsp_even_valid   (bank_even_valid[0]),
    .dsp_odd_valid    (bank_odd_valid[0]),
    .dsp_pair         (bank_pair[0]),
    .dsp_even_rob_tag (even_rob_tag),
    .dsp_even_pc      (even_pc),
    .dsp_odd_rob_tag  (odd_rob_tag),
    .dsp_odd_pc       (odd_pc),
    .rt_count         (bank_rt_count[0]),
    .flush_valid      (bank_flush_valid[0]),
    .flush_entry      (bank_flush_entry[0]),
    .release_valid    (bank_release_valid[0]),
    .lw0_valid        (lw_valid[0][0]),
    .lw0_entry        (lw_entry[0]),
    .lw0_line         (lw_line[0]),
    .lw0_mask         (lw_mask[0]),
    .lw1_valid        (lw_valid[1][0]),
    .lw1_entry        (lw_entry[1]),
    .lw1_line         (lw_line[1]),
    .lw1_mask         (lw_mask[1]),
    .lw2_valid        (lw_valid[2][0]),
    .lw2_entry        (lw_entry[2]),
    .lw2_line         (lw_line[2]),
    .lw2_mask         (lw_mask[2]),
    .pr0_valid        (pr_valid[0][0]),
    .pr0_from         (pr_from[0][0]),
    .pr0_line         (pr_line[0]),
    .pr0_mask         (pr_mask[0]),
    .pr0_ssid         (pr_ssid[0]),
    .pr1_valid        (pr_valid[1][0]),
    .pr1_from         (pr_from[1][0]),
    .pr1_line         (pr_line[1]),
    .pr1_mask         (pr_mask[1]),
    .pr1_ssid         (pr_ssid[1]),
    .sn_valid         (snoop_bank_valid[0]),
    .sn_line          (snoop_bank_line),
    .cand_valid       (cand_valid[0]),
    .cand_entry       (cand_entry[0]),
    .cand_cause       (cand_cause[0]),
    .cand_ssid        (cand_ssid[0]),
    .cand_rob_tag     (cand_rob_tag[0]),
    .cand_pc          (cand_pc[0]),
    .filter_skip      (filter_skip[0]),
    .bist_active      (bist_active),
    .bist_clear       (bist_clear),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_diag_shift  (bist_diag_shift),
    .bist_diag_in     (diag_chain[1]),
    .bist_diag_out    (diag_chain[2])
  );

  lq_bank u_bank1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8 + 6*1 +: 6]),
    .scan_out         (scan_out[8 + 6*1 +: 6]),
    .filter_enable    (filter_enable),
    .dsp_even_valid   (bank_even_valid[1]),
    .dsp_odd_valid    (bank_odd_valid[1]),
    .dsp_pair         (bank_pair[1]),
    .dsp_even_rob_tag (even_rob_tag),
    .dsp_even_pc      (even_pc),
    .dsp_odd_rob_tag  (odd_rob_tag),
    .dsp_odd_pc       (odd_pc),
    .rt_count         (bank_rt_count[1]),
    .flush_valid      (bank_flush_valid[1]),
    .flush_entry      (bank_flush_entry[1]),
    .release_valid    (bank_release_valid[1]),
    .lw0_valid        (lw_valid[0][1]),
    .lw0_entry        (lw_entry[0]),
    .lw0_line         (lw_line[0]),
    .lw0_mask         (lw_mask[0]),
    .lw1_valid        (lw_valid[1][1]),
    .lw1_entry        (lw_entry[1]),
    .lw1_line         (lw_line[1]),
    .lw1_mask         (lw_mask[1]),
    .lw2_valid        (lw_valid[2][1]),
    .lw2_entry        (lw_entry[2]),
    .lw2_line         (lw_line[2]),
    .lw2_mask         (lw_mask[2]),
    .pr0_valid        (pr_valid[0][1]),
    .pr0_from         (pr_from[0][1]),
    .pr0_line         (pr_line[0]),
    .pr0_mask         (pr_mask[0]),
    .pr0_ssid         (pr_ssid[0]),
    .pr1_valid        (pr_valid[1][1]),
    .pr1_from         (pr_from[1][1]),
    .pr1_line         (pr_line[1]),
    .pr1_mask         (pr_mask[1]),
    .pr1_ssid         (pr_ssid[1]),
    .sn_valid         (snoop_bank_valid[1]),
    .sn_line          (snoop_bank_line),
    .cand_valid       (cand_valid[1]),
    .cand_entry       (cand_entry[1]),
    .cand_cause       (cand_cause[1]),
    .cand_ssid        (cand_ssid[1]),
    .cand_rob_tag     (cand_rob_tag[1]),
    .cand_pc          (cand_pc[1]),
    .filter_skip      (filter_skip[1]),
    .bist_active      (bist_active),
    .bist_clear       (bist_clear),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_diag_shift  (bist_diag_shift),
    .bist_diag_in     (diag_chain[2]),
    .bist_diag_out    (diag_chain[3])
  );

  lq_bank u_bank2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8 + 6*2 +: 6]),
    .scan_out         (scan_out[8 + 6*2 +: 6]),
    .filter_enable    (filter_enable),
    .dsp_even_valid   (bank_even_valid[2]),
    .dsp_odd_valid    (bank_odd_valid[2]),
    .dsp_pair         (bank_pair[2]),
    .dsp_even_rob_tag (even_rob_tag),
    .dsp_even_pc      (even_pc),
    .dsp_odd_rob_tag  (odd_rob_tag),
    .dsp_odd_pc       (odd_pc),
    .rt_count         (bank_rt_count[2]),
    .flush_valid      (bank_flush_valid[2]),
    .flush_entry      (bank_flush_entry[2]),
    .release_valid    (bank_release_valid[2]),
    .lw0_valid        (lw_valid[0][2]),
    .lw0_entry        (lw_entry[0]),
    .lw0_line         (lw_line[0]),
    .lw0_mask         (lw_mask[0]),
    .lw1_valid        (lw_valid[1][2]),
    .lw1_entry        (lw_entry[1]),
    .lw1_line         (lw_line[1]),
    .lw1_mask         (lw_mask[1]),
    .lw2_valid        (lw_valid[2][2]),
    .lw2_entry        (lw_entry[2]),
    .lw2_line         (lw_line[2]),
    .lw2_mask         (lw_mask[2]),
    .pr0_valid        (pr_valid[0][2]),
    .pr0_from         (pr_from[0][2]),
    .pr0_line         (pr_line[0]),
    .pr0_mask         (pr_mask[0]),
    .pr0_ssid         (pr_ssid[0]),
    .pr1_valid        (pr_valid[1][2]),
    .pr1_from         (pr_from[1][2]),
    .pr1_line         (pr_line[1]),
    .pr1_mask         (pr_mask[1]),
    .pr1_ssid         (pr_ssid[1]),
    .sn_valid         (snoop_bank_valid[2]),
    .sn_line          (snoop_bank_line),
    .cand_valid       (cand_valid[2]),
    .cand_entry       (cand_entry[2]),
    .cand_cause       (cand_cause[2]),
    .cand_ssid        (cand_ssid[2]),
    .cand_rob_tag     (cand_rob_tag[2]),
    .cand_pc          (cand_pc[2]),
    .filter_skip      (filter_skip[2]),
    .bist_active      (bist_active),
    .bist_clear       (bist_clear),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_diag_shift  (bist_diag_shift),
    .bist_diag_in     (diag_chain[3]),
    .bist_diag_out    (diag_chain[4])
  );

  lq_bank u_bank3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8 + 6*3 +: 6]),
    .scan_out         (scan_out[8 + 6*3 +: 6]),
    .filter_enable    (filter_enable),
    .dsp_even_valid   (bank_even_valid[3]),
    .dsp_odd_valid    (bank_odd_valid[3]),
    .dsp_pair         (bank_pair[3]),
    .dsp_even_rob_tag (even_rob_tag),
    .dsp_even_pc      (even_pc),
    .dsp_odd_rob_tag  (odd_rob_tag),
    .dsp_odd_pc       (odd_pc),
    .rt_count         (bank_rt_count[3]),
    .flush_valid      (bank_flush_valid[3]),
    .flush_entry      (bank_flush_entry[3]),
    .release_valid    (bank_release_valid[3]),
    .lw0_valid        (lw_valid[0][3]),
    .lw0_entry        (lw_entry[0]),
    .lw0_line         (lw_line[0]),
    .lw0_mask         (lw_mask[0]),
    .lw1_valid        (lw_valid[1][3]),
    .lw1_entry        (lw_entry[1]),
    .lw1_line         (lw_line[1]),
    .lw1_mask         (lw_mask[1]),
    .lw2_valid        (lw_valid[2][3]),
    .lw2_entry        (lw_entry[2]),
    .lw2_line         (lw_line[2]),
    .lw2_mask         (lw_mask[2]),
    .pr0_valid        (pr_valid[0][3]),
    .pr0_from         (pr_from[0][3]),
    .pr0_line         (pr_line[0]),
    .pr0_mask         (pr_mask[0]),
    .pr0_ssid         (pr_ssid[0]),
    .pr1_valid        (pr_valid[1][3]),
    .pr1_from         (pr_from[1][3]),
    .pr1_line         (pr_line[1]),
    .pr1_mask         (pr_mask[1]),
    .pr1_ssid         (pr_ssid[1]),
    .sn_valid         (snoop_bank_valid[3]),
    .sn_line          (snoop_bank_line),
    .cand_valid       (cand_valid[3]),
    .cand_entry       (cand_entry[3]),
    .cand_cause       (cand_cause[3]),
    .cand_ssid        (cand_ssid[3]),
    .cand_rob_tag     (cand_rob_tag[3]),
    .cand_pc          (cand_pc[3]),
    .filter_skip      (filter_skip[3]),
    .bist_active      (bist_active),
    .bist_clear       (bist_clear),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_diag_shift  (bist_diag_shift),
    .bist_diag_in     (diag_chain[4]),
    .bist_diag_out    (diag_chain[5])
  );

  // The flow stitches the top-level chains.
  assign scan_out[7:0] = '0;

  // Merge the candidates into the violation output
  logic store_violation;
  logic snoop_violation;

  lq_merge u_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cand_valid       (cand_valid),
    .cand_entry       (cand_entry),
    .cand_cause       (cand_cause),
    .cand_ssid        (cand_ssid),
    .cand_rob_tag     (cand_rob_tag),
    .cand_pc          (cand_pc),
    .bank_busy        (bank_busy),
    .bank_epoch       (bank_epoch),
    .bank_rank        (bank_rank),
    .flush_taken      (flush_taken),
    .kill_all         (kill_all),
    .kill_below_bank  (kill_below_bank),
    .kill_below_entry (kill_below_entry),
    .kill_from_bank   (kill_from_bank),
    .kill_from_entry  (kill_from_entry),
    .vio_valid        (vio_valid),
    .vio_ready        (vio_ready),
    .vio_pos          (vio_pos),
    .vio_rob_tag      (vio_rob_tag),
    .vio_pc           (vio_pc),
    .vio_cause        (vio_cause),
    .train_valid      (train_valid),
    .train_index      (train_index),
    .train_ssid       (train_ssid),
    .store_violation  (store_violation),
    .snoop_violation  (snoop_violation)
  );

  // Tell the BIST controller when nothing is live or in flight
  logic idle;
  logic dispatch_stall;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
      dispatch_stall <= 1'b0;
    end else begin
      idle <= queue_empty && !main_valid && !skid_valid && !route_busy && !route_valid &&
              !dsp_rsp_valid && (response_count == 2'd0) && !vio_valid && !rt_port_valid;
      dispatch_stall <= dsp_valid && !dsp_ready;
    end
  end

  // Memory BIST and TAP
  logic                                     mbist_request;
  logic                                     tap_logic_reset;
  logic                                     bist_running;
  logic                                     bist_done;
  logic                                     bist_fail;
  logic                                     bist_refused;
  logic [BIST_MACROS*BIST_RECORD_BITS-1:0]  bist_diag;

  lq_mbist_ctrl u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_tck     (mbist_request),
    .tap_reset_tck   (tap_logic_reset),
    .queue_empty     (idle),
    .ready_to_start  (!clear_busy),
    .links_closed    (links_closed),
    .running         (bist_running),
    .done            (bist_done),
    .fail_any        (bist_fail),
    .refused         (bist_refused),
    .diag            (bist_diag),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_diag_shift (bist_diag_shift),
    .bist_diag_out   (diag_chain[0]),
    .bist_diag_in    (diag_chain[LQ_BANKS+1])
  );

  lq_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .test_mode     (test_mode),
    .tdo           (tdo),
    .mbist_request (mbist_request),
    .logic_reset   (tap_logic_reset),
    .running       (bist_running),
    .done          (bist_done),
    .fail_any      (bist_fail),
    .refused       (bist_refused),
    .diag          (bist_diag)
  );

  // Register port
  lq_regs u_regs (
    .reg_clk           (reg_clk),
    .reg_rst_n         (port_rst_n),
    .reg_clear_n       (port_clear_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .filter_enable     (filter_enable),
    .training_enable   (training_enable),
    .queue_empty       (queue_empty),
    .clear_busy        (clear_busy),
    .links_closed      (links_closed),
    .bist_done         (bist_done),
    .head_pos          (head_pos),
    .tail_pos          (tail_pos),
    .loads_dispatched  (loads_dispatched),
    .load_writes       (lp_port_valid),
    .store_probes      (sp_port_valid),
    .snoops            (sn_port_valid),
    .searches_filtered (filter_skip),
    .store_violations  (store_violation),
    .snoop_violations  (snoop_violation),
    .trainings         (train_done),
    .train_drops       (train_drop),
    .retired_loads     (loads_retired),
    .flushes           (flush_taken),
    .dispatch_stalls   (dispatch_stall)
  );

endmodule
