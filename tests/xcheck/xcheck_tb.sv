// Four-state reset and traffic check

`timescale 1ns/1ps

module xcheck_tb;
  import lq_pkg::*;

  localparam int CHECKS = 17;
  localparam int LIVE_MAX = 256;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic                     dsp_valid = 1'b0;
  logic                     dsp_ready;
  logic                     dsp_second = 1'b0;
  logic [ROB_TAG_BITS-1:0]  dsp_rob_tag0 = '0;
  logic [ROB_TAG_BITS-1:0]  dsp_rob_tag1 = '0;
  logic [PC_BITS-1:0]       dsp_pc0 = '0;
  logic [PC_BITS-1:0]       dsp_pc1 = '0;
  logic                     dsp_rsp_valid;
  logic                     dsp_rsp_ready = 1'b0;
  logic                     dsp_rsp_second;
  logic [LQ_POS_BITS-1:0]   dsp_rsp_pos0;
  logic [LQ_POS_BITS-1:0]   dsp_rsp_pos1;
  logic [SSID_BITS-1:0]     dsp_rsp_ssid0;
  logic [SSID_BITS-1:0]     dsp_rsp_ssid1;
  logic                     rt_valid = 1'b0;
  logic                     rt_ready;
  logic [1:0]               rt_count = '0;
  logic                     rt_flush = 1'b0;
  logic [LQ_POS_BITS-1:0]   rt_flush_pos = '0;
  logic                     vio_valid;
  logic                     vio_ready = 1'b0;
  logic [LQ_POS_BITS-1:0]   vio_pos;
  logic [ROB_TAG_BITS-1:0]  vio_rob_tag;
  logic [PC_BITS-1:0]       vio_pc;
  logic                     vio_cause;
  logic [2:0]               lp_valid = '0;
  logic [2:0]               lp_ready;
  logic [LQ_POS_BITS-1:0]   lp_pos [3];
  logic [LINE_BITS-1:0]     lp_line [3];
  logic [MASK_BITS-1:0]     lp_mask [3];
  logic [1:0]               sp_valid = '0;
  logic [1:0]               sp_ready;
  logic [LINE_BITS-1:0]     sp_line [2];
  logic [MASK_BITS-1:0]     sp_mask [2];
  logic [LQ_POS_BITS-1:0]   sp_pos [2];
  logic [SSID_BITS-1:0]     sp_ssid [2];
  logic                     sn_valid = 1'b0;
  logic                     sn_ready;
  logic [LINE_BITS-1:0]     sn_line = '0;
  logic                     reg_req = 1'b0;
  logic                     reg_ack;
  logic                     reg_we = 1'b0;
  logic [REG_ADDR_BITS-1:0] reg_addr = '0;
  logic [REG_DATA_BITS-1:0] reg_wdata = '0;
  logic [REG_DATA_BITS-1:0] reg_rdata;
  logic [31:0]              scan_out;
  logic                     tms = 1'b1;
  logic                     tdi = 1'b0;
  logic                     tdo;

  mangalore_lq dut (
    .clk (clk), .reg_clk (reg_clk), .tck (tck),
    .rst_n (rst_n), .reg_rst_n (reg_rst_n), .trst_n (trst_n),
    .dsp_valid (dsp_valid), .dsp_ready (dsp_ready), .dsp_second (dsp_second),
    .dsp_rob_tag0 (dsp_rob_tag0), .dsp_rob_tag1 (dsp_rob_tag1),
    .dsp_pc0 (dsp_pc0), .dsp_pc1 (dsp_pc1),
    .dsp_rsp_valid (dsp_rsp_valid), .dsp_rsp_ready (dsp_rsp_ready),
    .dsp_rsp_second (dsp_rsp_second), .dsp_rsp_pos0 (dsp_rsp_pos0), .dsp_rsp_pos1 (dsp_rsp_pos1),
    .dsp_rsp_ssid0 (dsp_rsp_ssid0), .dsp_rsp_ssid1 (dsp_rsp_ssid1),
    .rt_valid (rt_valid), .rt_ready (rt_ready), .rt_count (rt_count),
    .rt_flush (rt_flush), .rt_flush_pos (rt_flush_pos),
    .vio_valid (vio_valid), .vio_ready (vio_ready), .vio_pos (vio_pos),
    .vio_rob_tag (vio_rob_tag), .vio_pc (vio_pc), .vio_cause (vio_cause),
    .lp0_valid (lp_valid[0]), .lp0_ready (lp_ready[0]), .lp0_pos (lp_pos[0]),
    .lp0_line (lp_line[0]), .lp0_mask (lp_mask[0]),
    .lp1_valid (lp_valid[1]), .lp1_ready (lp_ready[1]), .lp1_pos (lp_pos[1]),
    .lp1_line (lp_line[1]), .lp1_mask (lp_mask[1]),
    .lp2_valid (lp_valid[2]), .lp2_ready (lp_ready[2]), .lp2_pos (lp_pos[2]),
    .lp2_line (lp_line[2]), .lp2_mask (lp_mask[2]),
    .sp0_valid (sp_valid[0]), .sp0_ready (sp_ready[0]), .sp0_line (sp_line[0]),
    .sp0_mask (sp_mask[0]), .sp0_pos (sp_pos[0]), .sp0_ssid (sp_ssid[0]),
    .sp1_valid (sp_valid[1]), .sp1_ready (sp_ready[1]), .sp1_line (sp_line[1]),
    .sp1_mask (sp_mask[1]), .sp1_pos (sp_pos[1]), .sp1_ssid (sp_ssid[1]),
    .sn_valid (sn_valid), .sn_ready (sn_ready), .sn_line (sn_line),
    .reg_req (reg_req), .reg_ack (reg_ack), .reg_we (reg_we), .reg_addr (reg_addr),
    .reg_wdata (reg_wdata), .reg_rdata (reg_rdata),
    .scan_in (32'd0), .scan_out (scan_out), .scan_en (1'b0), .test_mode (1'b0),
    .tms (tms), .tdi (tdi), .tdo (tdo)
  );

  // Drive every data input to a known value
  initial begin
    for (int pipe = 0; pipe < 3; pipe++) begin
      lp_pos[pipe] = '0;
      lp_line[pipe] = '0;
      lp_mask[pipe] = '0;
    end
    for (int probe = 0; probe < 2; probe++) begin
      sp_line[probe] = '0;
      sp_mask[probe] = '0;
      sp_pos[probe] = '0;
      sp_ssid[probe] = '0;
    end
  end

  // Run the three clocks at unrelated phases
  always #0.625 clk = ~clk;
  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end
  initial begin
    #3.7;
    forever #10 tck = ~tck;
  end

  // Check names and results
  string check_name [CHECKS];
  int unknown_count [CHECKS];
  realtime first_unknown [CHECKS];
  bit core_armed = 1'b0;
  bit port_armed = 1'b0;
  bit tap_armed = 1'b0;
  bit reg_read = 1'b0;
  int seed = 1;

  initial begin
    check_name[0] = "dsp_ready";
    check_name[1] = "dsp_rsp_valid";
    check_name[2] = "rt_ready";
    check_name[3] = "vio_valid";
    check_name[4] = "lp0_ready";
    check_name[5] = "lp1_ready";
    check_name[6] = "lp2_ready";
    check_name[7] = "sp0_ready";
    check_name[8] = "sp1_ready";
    check_name[9] = "sn_ready";
    check_name[10] = "reg_ack";
    check_name[11] = "tdo";
    check_name[12] = "dsp_rsp_* fields while dsp_rsp_valid";
    check_name[13] = "vio_* fields while vio_valid";
    check_name[14] = "reg_rdata while reg_ack on a read";
    check_name[15] = "register accesses acknowledged";
    check_name[16] = "traffic reached every link";
    for (int index = 0; index < CHECKS; index++) begin
      unknown_count[index] = 0;
    end
  end

  // Count an unknown sample
  task automatic note(input int index, input logic known);
    if (!known) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("xcheck: %0s unknown at %0.3f ns", check_name[index], $realtime);
      end
      unknown_count[index]++;
    end
  endtask

  // Sample the core outputs in the middle of each cycle
  always @(negedge clk) begin
    if (core_armed) begin
      note(0, !$isunknown(dsp_ready));
      note(1, !$isunknown(dsp_rsp_valid));
      note(2, !$isunknown(rt_ready));
      note(3, !$isunknown(vio_valid));
      for (int pipe = 0; pipe < 3; pipe++) begin
        note(4 + pipe, !$isunknown(lp_ready[pipe]));
      end
      note(7, !$isunknown(sp_ready[0]));
      note(8, !$isunknown(sp_ready[1]));
      note(9, !$isunknown(sn_ready));
      // Test each field alone, because Icarus can misjudge $isunknown of a wide concatenation
      if (dsp_rsp_valid === 1'b1) begin
        note(12, !$isunknown(dsp_rsp_second) && !$isunknown(dsp_rsp_pos0) && !$isunknown(dsp_rsp_ssid0));
        if (dsp_rsp_second === 1'b1) begin
          note(12, !$isunknown(dsp_rsp_pos1) && !$isunknown(dsp_rsp_ssid1));
        end
      end
      if (vio_valid === 1'b1) begin
        note(13, !$isunknown(vio_pos) && !$isunknown(vio_rob_tag) && !$isunknown(vio_pc) && !$isunknown(vio_cause));
      end
    end
  end

  // Sample the register port outputs
  always @(negedge reg_clk) begin
    if (port_armed) begin
      note(10, !$isunknown(reg_ack));
      if (reg_ack === 1'b1 && reg_read) begin
        note(14, !$isunknown(reg_rdata));
      end
    end
  end

  // Sample tdo where the host samples it
  always @(posedge tck) begin
    if (tap_armed) begin
      note(11, !$isunknown(tdo));
    end
  end

  // Phase flags of the traffic processes
  bit traffic_on = 1'b0;
  bit searches_on = 1'b0;
  bit port_hold = 1'b0;
  bit tap_hold = 1'b0;

  // Apply the core reset for its minimum length
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // Track the live loads in program order, as the ROB does
  logic [LQ_POS_BITS-1:0] live [LIVE_MAX];
  int live_count = 0;
  int quiet_cycles = 0;
  int dispatches = 0;
  int responses = 0;
  int load_writes = 0;
  int searches = 0;
  int reports = 0;
  int retires = 0;
  int flushes = 0;
  int register_accesses = 0;
  int register_timeouts = 0;
  int tap_scans = 0;

  // Pick one of eight lines, so that searches often match
  function automatic logic [LINE_BITS-1:0] pick_line();
    pick_line = LINE_BITS'($urandom_range(7)) << 3;
  endfunction

  // Find a position among the live loads
  function automatic int live_index(input logic [LQ_POS_BITS-1:0] position);
    live_index = -1;
    for (int index = 0; index < live_count; index++) begin
      if (live[index] == position) begin
        live_index = index;
      end
    end
  endfunction

  // Drive the core links on each cycle
  bit flush_owed = 1'b0;
  logic [LQ_POS_BITS-1:0] flush_at;

  always @(posedge clk) begin
    int position;
    bit dsp_taken;
    bit rt_taken;
    bit sn_taken;
    bit [2:0] lp_taken;
    bit [1:0] sp_taken;

    // Record the transfers of the edge
    dsp_taken = dsp_valid && dsp_ready === 1'b1;
    rt_taken = rt_valid && rt_ready === 1'b1;
    sn_taken = sn_valid && sn_ready === 1'b1;
    lp_taken = lp_valid & lp_ready;
    sp_taken = sp_valid & sp_ready;
    if (!rst_n) begin
      live_count = 0;
      flush_owed = 1'b0;
    end else begin
      if (dsp_taken) begin
        dispatches++;
      end
      if (dsp_rsp_valid === 1'b1 && dsp_rsp_ready) begin
        responses++;
        if (live_count < LIVE_MAX - 2) begin
          live[live_count] = dsp_rsp_pos0;
          live_count++;
          if (dsp_rsp_second) begin
            live[live_count] = dsp_rsp_pos1;
            live_count++;
          end
        end
      end
      for (int pipe = 0; pipe < 3; pipe++) begin
        if (lp_taken[pipe]) begin
          load_writes++;
        end
      end
      if (sp_taken != 2'b00 || sn_taken) begin
        searches++;
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
      if (rt_taken) begin
        if (rt_flush) begin
          flushes++;
          position = live_index(rt_flush_pos);
          if (position >= 0) begin
            live_count = position;
          end
        end else begin
          retires++;
          for (int index = rt_count; index < live_count; index++) begin
            live[index - rt_count] = live[index];
          end
          live_count -= rt_count;
        end
      end
      if (vio_valid === 1'b1 && vio_ready) begin
        reports++;
        position = live_index(vio_pos);
        if (position >= 0 && (!flush_owed || position < live_index(flush_at))) begin
          flush_owed = 1'b1;
          flush_at = vio_pos;
        end
      end
    end

    #0.1;

    // Offer new transfers where the last one was taken
    // Dispatch, probes and snoops go on offering during a core reset, which the block must refuse.
    if (!traffic_on) begin
      dsp_valid = 1'b0;
      lp_valid = '0;
      sp_valid = '0;
      sn_valid = 1'b0;
      rt_valid = 1'b0;
      vio_ready = 1'b0;
      dsp_rsp_ready = 1'b0;
    end else begin
      if (!dsp_valid || dsp_taken) begin
        dsp_valid = live_count < 160 && $urandom_range(99) < 50;
        dsp_second = $urandom_range(1);
        dsp_rob_tag0 = ROB_TAG_BITS'($urandom);
        dsp_rob_tag1 = ROB_TAG_BITS'($urandom);
        dsp_pc0 = {5'b0, $urandom} << 2;
        dsp_pc1 = {5'b0, $urandom} << 2;
      end
      dsp_rsp_ready = $urandom_range(99) < 80;
      vio_ready = $urandom_range(99) < 70;

      for (int pipe = 0; pipe < 3; pipe++) begin
        if (!lp_valid[pipe] || lp_taken[pipe]) begin
          lp_valid[pipe] = rst_n && live_count > 0 && $urandom_range(99) < 40;
          lp_pos[pipe] = live_count > 0 ? live[$urandom_range(live_count - 1)] : '0;
          lp_line[pipe] = pick_line();
          lp_mask[pipe] = MASK_BITS'($urandom) | 8'h01;
        end
      end

      for (int probe = 0; probe < 2; probe++) begin
        if (!sp_valid[probe] || sp_taken[probe]) begin
          sp_valid[probe] = searches_on && $urandom_range(99) < 30;
          sp_line[probe] = pick_line();
          sp_mask[probe] = MASK_BITS'($urandom) | 8'h01;
          sp_pos[probe] = live_count > 0 ? live[$urandom_range(live_count - 1)] : '0;
          sp_ssid[probe] = SSID_BITS'($urandom);
        end
      end
      if (!sn_valid || sn_taken) begin
        sn_valid = searches_on && $urandom_range(99) < 10;
        sn_line = pick_line();
      end

      // Flush from each accepted report, and retire only when no search can still mark
      if (!rst_n) begin
        lp_valid = '0;
        rt_valid = 1'b0;
      end else if (!rt_valid || rt_taken) begin
        rt_valid = 1'b0;
        rt_flush = 1'b0;
        if (flush_owed) begin
          rt_valid = 1'b1;
          rt_flush = 1'b1;
          rt_flush_pos = flush_at;
          flush_owed = 1'b0;
        end else if (live_count > 2 && quiet_cycles > 9 && vio_valid === 1'b0 && $urandom_range(99) < 60) begin
          rt_valid = 1'b1;
          rt_count = 2'($urandom_range(1, 2));
        end
      end
    end
  end

  // Alternate search bursts with quiet spells for retirement
  always @(posedge clk) begin
    if ($urandom_range(99) < 3) begin
      searches_on <= !searches_on;
    end
  end

  // Run four-phase register accesses on reg_clk
  initial begin
    int waited;
    forever begin
      @(posedge reg_clk);
      if (port_hold || !reg_rst_n) begin
        continue;
      end
      #0.2;
      reg_we = $urandom_range(1);
      reg_addr = REG_ADDR_BITS'($urandom_range(4, 17));
      reg_wdata = $urandom;
      reg_read = !reg_we;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && reg_rst_n && waited < 400) begin
        @(posedge reg_clk);
        waited++;
      end
      if (waited >= 400) begin
        register_timeouts++;
        $display("xcheck: register access to 0x%02h not acknowledged at %0.3f ns", reg_addr, $realtime);
      end
      @(posedge reg_clk);
      #0.2;
      reg_req = 1'b0;
      wait (reg_ack !== 1'b1 || !reg_rst_n);
      register_accesses++;
      repeat ($urandom_range(1, 6)) @(posedge reg_clk);
    end
  end

  // Walk the TAP through instruction and data scans
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic tap_scan(input logic [3:0] instruction, input int length);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, instruction[bit_index]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, 1'($urandom));
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_scans++;
  endtask

  initial begin
    forever begin
      if (tap_hold || !trst_n) begin
        @(negedge tck);
        tms = 1'b1;
        continue;
      end
      case ($urandom_range(2))
        0: tap_scan(4'b0001, 32);
        1: tap_scan(4'b0011, 4);
        default: tap_scan(4'b1111, 8);
      endcase
    end
  end

  // Apply every reset, then traffic, then each reset alone in mid-traffic
  initial begin
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 3000;
    void'($value$plusargs("cycles=%d", cycles));
    $display("xcheck: mangalore_lq RTL, seed %0d, %0d cycles of traffic per phase", seed, cycles);
    void'($urandom(seed));

    // Release all three resets after their minimum lengths
    fork
      begin
        repeat (16) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        core_armed = 1'b1;
        $display("xcheck: rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (4) @(posedge reg_clk);
        #0.1;
        reg_rst_n = 1'b1;
        port_armed = 1'b1;
        $display("xcheck: reg_rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (2) @(posedge tck);
        #0.1;
        trst_n = 1'b1;
        tap_armed = 1'b1;
        $display("xcheck: trst_n released at %0.3f ns", $realtime);
      end
    join

    // Wait for the store-set clear, then run traffic
    wait (dsp_ready === 1'b1);
    $display("xcheck: links open at %0.3f ns", $realtime);
    traffic_on = 1'b1;
    repeat (cycles) @(posedge clk);
    $display("xcheck: traffic after reset: %0d dispatches, %0d load writes, %0d searches, %0d reports, %0d retires, %0d flushes",
             dispatches, load_writes, searches, reports, retires, flushes);

    // Reset the register port alone
    port_hold = 1'b1;
    wait (reg_req == 1'b0 && reg_ack !== 1'b1);
    @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    port_hold = 1'b0;
    $display("xcheck: reg_rst_n alone at %0.3f ns", $realtime);
    repeat (cycles / 4) @(posedge clk);

    // Reset the TAP alone
    tap_hold = 1'b1;
    @(posedge tck);
    #0.1;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #0.1;
    trst_n = 1'b1;
    tap_hold = 1'b0;
    $display("xcheck: trst_n alone at %0.3f ns", $realtime);
    repeat (cycles / 4) @(posedge clk);

    // Reset the core alone in mid-traffic
    core_reset(16);
    $display("xcheck: rst_n alone at %0.3f ns", $realtime);
    wait (dsp_ready === 1'b1);
    repeat (cycles) @(posedge clk);
    $display("xcheck: traffic in all: %0d dispatches, %0d load writes, %0d searches, %0d reports, %0d retires, %0d flushes",
             dispatches, load_writes, searches, reports, retires, flushes);
    $display("xcheck: %0d register accesses, %0d TAP scans", register_accesses, tap_scans);

    // Score every check
    if (register_timeouts > 0 || register_accesses == 0) begin
      unknown_count[15] = register_timeouts + 1;
      first_unknown[15] = $realtime;
    end
    if (dispatches == 0 || load_writes == 0 || searches == 0 || reports == 0 || retires == 0 ||
        register_accesses == 0 || tap_scans == 0) begin
      unknown_count[16] = 1;
      first_unknown[16] = $realtime;
    end
    finish_checks();
  end

  int passed = 0;
  int failed = 0;

  task automatic finish_checks();
    for (int index = 0; index < CHECKS; index++) begin
      if (unknown_count[index] == 0) begin
        passed++;
        $display("xcheck: pass  %0s", check_name[index]);
      end else begin
        failed++;
        $display("xcheck: FAIL  %0s (%0d times, first at %0.3f ns)", check_name[index],
                 unknown_count[index], first_unknown[index]);
      end
    end
    $display("%0s", failed == 0 ? "XCHECK PASS" : "XCHECK FAIL");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Stop a run that hangs, at about three times its normal length
  initial begin
    int limit;
    limit = 3000;
    void'($value$plusargs("cycles=%d", limit));
    #(limit * 10.0 + 5000.0);
    $display("xcheck: watchdog expired at %0.3f ns", $realtime);
    failed++;
    finish_checks();
  end

endmodule
