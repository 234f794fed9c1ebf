// Mangalore-LQ top-level testbench

`timescale 1ns/1ps

module mangalore_lq_tb;

  import lq_pkg::*;
  import lq_ref_model_pkg::*;

  localparam int POS_BITS = LQ_POS_BITS;
  localparam int CLEAR_CYCLES = 256;
  localparam int RST_CYCLES = 16;
  localparam int REG_RST_CYCLES = 4;
  localparam int TRST_CYCLES = 2;
  localparam int MBIST_LIMIT = 40000;
  localparam int MBIST_CYCLES = 23135;

  // Register map
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_HEAD_TAIL = 6'h02;
  localparam logic [5:0] REG_LOADS_DISPATCHED = 6'h04;
  localparam logic [5:0] REG_LOAD_WRITES = 6'h05;
  localparam logic [5:0] REG_STORE_PROBES = 6'h06;
  localparam logic [5:0] REG_SNOOPS = 6'h07;
  localparam logic [5:0] REG_SEARCHES_FILTERED = 6'h08;
  localparam logic [5:0] REG_STORE_VIOLATIONS = 6'h09;
  localparam logic [5:0] REG_SNOOP_VIOLATIONS = 6'h0A;
  localparam logic [5:0] REG_TRAININGS = 6'h0B;
  localparam logic [5:0] REG_TRAIN_DROPS = 6'h0C;
  localparam logic [5:0] REG_RETIRED_LOADS = 6'h0D;
  localparam logic [5:0] REG_FLUSHES = 6'h0E;
  localparam logic [5:0] REG_DISPATCH_STALLS = 6'h0F;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_MBIST_DIAG = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // Dispatch and response
  logic dsp_valid = 1'b0;
  logic dsp_ready;
  logic dsp_second = 1'b0;
  logic [ROB_TAG_BITS-1:0] dsp_rob_tag0 = '0;
  logic [ROB_TAG_BITS-1:0] dsp_rob_tag1 = '0;
  logic [PC_BITS-1:0] dsp_pc0 = '0;
  logic [PC_BITS-1:0] dsp_pc1 = '0;
  logic dsp_rsp_valid;
  logic dsp_rsp_ready = 1'b1;
  logic dsp_rsp_second;
  logic [POS_BITS-1:0] dsp_rsp_pos0;
  logic [POS_BITS-1:0] dsp_rsp_pos1;
  logic [SSID_BITS-1:0] dsp_rsp_ssid0;
  logic [SSID_BITS-1:0] dsp_rsp_ssid1;

  // Retire and flush
  logic rt_valid = 1'b0;
  logic rt_ready;
  logic [1:0] rt_count = 2'd0;
  logic rt_flush = 1'b0;
  logic [POS_BITS-1:0] rt_flush_pos = '0;

  // Violation
  logic vio_valid;
  logic vio_ready = 1'b1;
  logic [POS_BITS-1:0] vio_pos;
  logic [ROB_TAG_BITS-1:0] vio_rob_tag;
  logic [PC_BITS-1:0] vio_pc;
  logic vio_cause;

  // Load pipes
  logic [2:0] lp_valid = '0;
  logic [2:0] lp_ready;
  logic [POS_BITS-1:0] lp_pos [3];
  logic [LINE_BITS-1:0] lp_line [3];
  logic [MASK_BITS-1:0] lp_mask [3];

  // Store probes
  logic [1:0] sp_valid = '0;
  logic [1:0] sp_ready;
  logic [LINE_BITS-1:0] sp_line [2];
  logic [MASK_BITS-1:0] sp_mask [2];
  logic [POS_BITS-1:0] sp_pos [2];
  logic [SSID_BITS-1:0] sp_ssid [2];

  // Snoop
  logic sn_valid = 1'b0;
  logic sn_ready;
  logic [LINE_BITS-1:0] sn_line = '0;

  // Register port
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [REG_ADDR_BITS-1:0] reg_addr = '0;
  logic [REG_DATA_BITS-1:0] reg_wdata = '0;
  logic [REG_DATA_BITS-1:0] reg_rdata;

  // Test pins
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  mangalore_lq dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_second(dsp_second),
    .dsp_rob_tag0(dsp_rob_tag0),
    .dsp_rob_tag1(dsp_rob_tag1),
    .dsp_pc0(dsp_pc0),
    .dsp_pc1(dsp_pc1),
    .dsp_rsp_valid(dsp_rsp_valid),
    .dsp_rsp_ready(dsp_rsp_ready),
    .dsp_rsp_second(dsp_rsp_second),
    .dsp_rsp_pos0(dsp_rsp_pos0),
    .dsp_rsp_pos1(dsp_rsp_pos1),
    .dsp_rsp_ssid0(dsp_rsp_ssid0),
    .dsp_rsp_ssid1(dsp_rsp_ssid1),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_count(rt_count),
    .rt_flush(rt_flush),
    .rt_flush_pos(rt_flush_pos),
    .vio_valid(vio_valid),
    .vio_ready(vio_ready),
    .vio_pos(vio_pos),
    .vio_rob_tag(vio_rob_tag),
    .vio_pc(vio_pc),
    .vio_cause(vio_cause),
    .lp0_valid(lp_valid[0]),
    .lp0_ready(lp_ready[0]),
    .lp0_pos(lp_pos[0]),
    .lp0_line(lp_line[0]),
    .lp0_mask(lp_mask[0]),
    .lp1_valid(lp_valid[1]),
    .lp1_ready(lp_ready[1]),
    .lp1_pos(lp_pos[1]),
    .lp1_line(lp_line[1]),
    .lp1_mask(lp_mask[1]),
    .lp2_valid(lp_valid[2]),
    .lp2_ready(lp_ready[2]),
    .lp2_pos(lp_pos[2]),
    .lp2_line(lp_line[2]),
    .lp2_mask(lp_mask[2]),
    .sp0_valid(sp_valid[0]),
    .sp0_ready(sp_ready[0]),
    .sp0_line(sp_line[0]),
    .sp0_mask(sp_mask[0]),
    .sp0_pos(sp_pos[0]),
    .sp0_ssid(sp_ssid[0]),
    .sp1_valid(sp_valid[1]),
    .sp1_ready(sp_ready[1]),
    .sp1_line(sp_line[1]),
    .sp1_mask(sp_mask[1]),
    .sp1_pos(sp_pos[1]),
    .sp1_ssid(sp_ssid[1]),
    .sn_valid(sn_valid),
    .sn_ready(sn_ready),
    .sn_line(sn_line),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  // ---------------------------------------------------------------------------
  // Run control

  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 1.25;
  real reg_period = 5.0;
  real tck_period = 20.0;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;
  int bench_errors = 0;
  int bench_printed = 0;
  lq_ref_model model;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_printed < 40) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
      bench_printed++;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  real clk_start = 0.0;
  real reg_start = 0.0;
  real tck_start = 0.0;
  bit clocks_set = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    trace = $test$plusargs("trace");
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h2545F4914F6CDD1D);
    repeat (4)
      void'(random32());
    clk_start = 0.1 + 0.01 * random_below(60);
    reg_start = 0.2 + 0.01 * random_below(400);
    tck_start = 0.3 + 0.01 * random_below(1800);
    clocks_set = 1;
  end

  initial begin
    wait (clocks_set);
    #(clk_start);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Hold reg_clk low longer once, which moves its phase against clk
  real reg_shift = 0.0;

  initial begin
    wait (clocks_set);
    #(reg_start);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
      if (!reg_clk && reg_shift > 0.0) begin
        #(reg_shift);
        reg_shift = 0.0;
      end
    end
  end

  initial begin
    wait (clocks_set);
    #(tck_start);
    forever begin
      #(tck_period / 2.0);
      tck = ~tck;
    end
  end

  // ---------------------------------------------------------------------------
  // Link requests

  typedef struct {
    bit second;
    logic [ROB_TAG_BITS-1:0] tag0;
    logic [ROB_TAG_BITS-1:0] tag1;
    logic [PC_BITS-1:0] pc0;
    logic [PC_BITS-1:0] pc1;
    longint at;
  } dispatch_request_t;

  typedef struct {
    lq_load target;
    logic [POS_BITS-1:0] pos;
    logic [LINE_BITS-1:0] line;
    logic [MASK_BITS-1:0] mask;
    longint at;
  } write_request_t;

  typedef struct {
    logic [POS_BITS-1:0] pos;
    logic [LINE_BITS-1:0] line;
    logic [MASK_BITS-1:0] mask;
    logic [SSID_BITS-1:0] ssid;
    longint at;
  } probe_request_t;

  typedef struct {
    logic [LINE_BITS-1:0] line;
    longint at;
  } snoop_request_t;

  typedef struct {
    bit flush;
    int count;
    logic [POS_BITS-1:0] pos;
    bit forced;
    longint at;
  } rob_request_t;

  typedef struct {
    longint at;
    bit snoop;
    longint from;
    logic [LINE_BITS-1:0] line;
  } search_record_t;

  typedef struct {
    longint at;
    logic [POS_BITS-1:0] pos;
    logic [ROB_TAG_BITS-1:0] tag;
    logic cause;
    bit accepted;
  } report_record_t;

  dispatch_request_t dispatch_queue[$];
  write_request_t write_queue0[$];
  write_request_t write_queue1[$];
  write_request_t write_queue2[$];
  probe_request_t probe_queue0[$];
  probe_request_t probe_queue1[$];
  snoop_request_t snoop_queue[$];
  rob_request_t rob_queue[$];
  search_record_t search_history[$];
  report_record_t report_log[$];
  lq_load response_log[$];
  lq_load exec_wait[$];
  longint transfer_at[string];

  // Per-port queues stay separate, because arrays of queues lose entries in Verilator 5.046
  function automatic int write_count(int port);
    case (port)
      0: return write_queue0.size();
      1: return write_queue1.size();
      default: return write_queue2.size();
    endcase
  endfunction

  function automatic write_request_t write_head(int port);
    case (port)
      0: return write_queue0[0];
      1: return write_queue1[0];
      default: return write_queue2[0];
    endcase
  endfunction

  function automatic void write_push(int port, write_request_t request);
    case (port)
      0: write_queue0.push_back(request);
      1: write_queue1.push_back(request);
      default: write_queue2.push_back(request);
    endcase
  endfunction

  function automatic void write_pop(int port);
    case (port)
      0: void'(write_queue0.pop_front());
      1: void'(write_queue1.pop_front());
      default: void'(write_queue2.pop_front());
    endcase
  endfunction

  function automatic int probe_count(int port);
    return (port == 0) ? probe_queue0.size() : probe_queue1.size();
  endfunction

  function automatic probe_request_t probe_head(int port);
    return (port == 0) ? probe_queue0[0] : probe_queue1[0];
  endfunction

  function automatic void probe_push(int port, probe_request_t request);
    if (port == 0)
      probe_queue0.push_back(request);
    else
      probe_queue1.push_back(request);
  endfunction

  function automatic void probe_pop(int port);
    if (port == 0)
      void'(probe_queue0.pop_front());
    else
      void'(probe_queue1.pop_front());
  endfunction

  function automatic void writes_clear();
    write_queue0.delete();
    write_queue1.delete();
    write_queue2.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic settings

  bit gen_dispatch = 0;
  int gen_dispatch_rate = 1000;
  int gen_two_rate = 1000;
  bit gen_writes = 0;
  int gen_write_delay = 2;
  bit gen_rewrites = 0;
  bit gen_probes = 0;
  int gen_probe_rate = 1000;
  int gen_true_probe = 0;
  int gen_hot_probe = 0;
  bit gen_snoops = 0;
  int gen_snoop_rate = 1000;
  int gen_true_snoop = 0;
  int gen_hot_snoop = 0;
  int gen_cold_rate = 150;
  int young_margin = 24;
  bit rob_auto_retire = 0;
  int rob_target = 0;
  int rob_retire_rate = 0;
  int rob_mispredict = 0;
  bit rob_owed_flush = 1;
  int vio_ready_rate = 1000;
  int rsp_ready_rate = 1000;
  bit vio_ready_manual = 0;
  bit vio_ready_value = 1;
  bit rsp_ready_manual = 0;
  bit rsp_ready_value = 1;

  logic [LINE_BITS-1:0] hot_lines[16];
  logic [LINE_BITS-1:0] alias_steps[4];
  logic [PC_BITS-1:0] pc_pool[64];
  logic [ROB_TAG_BITS-1:0] next_tag = '0;
  bit used_lines[logic [LINE_BITS-1:0]];

  // ---------------------------------------------------------------------------
  // Cycle state

  typedef enum int {PHASE_RESET, PHASE_CLEAR, PHASE_OPEN, PHASE_BIST} phase_t;

  longint cycle = 0;
  event cycle_done;
  phase_t phase = PHASE_RESET;

  // rst_n is low from time zero, so the power-on reset counts from cycle 1, the first edge that
  // sees it, as enter_reset counts a later one.
  longint reset_assert_cycle = 1;
  int reset_close_cycles = 4;
  longint reset_release_cycle = 0;
  longint open_cycle = -1;
  bit clear_timeout_seen = 0;
  bit bist_expected = 0;
  longint bist_enter_cycle = -1;
  longint last_flush_cycle = -1000;
  longint rsp_ready_low_last = -1000;
  longint rsp_hold_start = -1;
  bit rsp_prev_held = 0;
  logic [POS_BITS-1:0] rsp_prev_pos0;
  logic rsp_prev_second;
  logic [SSID_BITS-1:0] rsp_prev_ssid0;
  longint last_dispatch_cycle = 0;
  longint last_epoch_open = -1000;

  // Event counts since the counters were last cleared
  longint count_loads_accepted = 0;
  longint count_writes = 0;
  longint count_probes = 0;
  longint count_snoops = 0;
  longint count_store_accepted = 0;
  longint count_snoop_accepted = 0;
  longint count_retired = 0;
  longint count_flushes = 0;
  longint count_stalls = 0;
  longint base_loads_responded = 0;
  longint base_store_reports = 0;
  longint base_snoop_reports = 0;
  longint base_train_requests = 0;
  longint base_train_sure = 0;

  // Throughput window
  bit window_active = 0;
  longint window_cycles = 0;
  longint window_searches = 0;
  longint window_loads = 0;
  longint window_stalls = 0;

  function automatic void clear_counts();
    count_loads_accepted = 0;
    count_writes = 0;
    count_probes = 0;
    count_snoops = 0;
    count_store_accepted = 0;
    count_snoop_accepted = 0;
    count_retired = 0;
    count_flushes = 0;
    count_stalls = 0;
    base_loads_responded = model.loads_responded;
    base_store_reports = model.store_reports;
    base_snoop_reports = model.snoop_reports;
    base_train_requests = model.train_requests;
    base_train_sure = model.train_sure;
  endfunction

  function automatic void clear_queues();
    dispatch_queue.delete();
    writes_clear();
    probe_queue0.delete();
    probe_queue1.delete();
    snoop_queue.delete();
    rob_queue.delete();
    search_history.delete();
    exec_wait.delete();
  endfunction

  function automatic void enter_reset();
    phase = PHASE_RESET;
    reset_assert_cycle = cycle;
    bist_expected = 0;
    model.reset(cycle);
    model.clear_statistics();
    clear_queues();
    clear_counts();
    rsp_prev_held = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Edge processing: every transfer at this rising edge of clk

  function automatic bit any_link_ready();
    return dsp_ready || rt_ready || (|lp_ready) || (|sp_ready) || sn_ready;
  endfunction

  bit trace = 0;

  // Print every transfer of this edge
  function automatic void trace_edge();
    string line;
    line = "";
    if (dsp_valid && dsp_ready)
      line = {line, $sformatf(" dsp(%0d)", dsp_second ? 2 : 1)};
    if (dsp_rsp_valid && dsp_rsp_ready)
      line = {line, $sformatf(" rsp(%03h,%0d,%02h)", dsp_rsp_pos0, dsp_rsp_second, dsp_rsp_ssid0)};
    for (int p = 0; p < 3; p++)
      if (lp_valid[p] && lp_ready[p])
        line = {line, $sformatf(" lp%0d(%03h,%06h,%02h)", p, lp_pos[p], lp_line[p], lp_mask[p])};
      else if (lp_valid[p])
        line = {line, $sformatf(" lp%0d-wait", p)};
    for (int p = 0; p < 2; p++)
      if (sp_valid[p] && sp_ready[p])
        line = {line, $sformatf(" sp%0d(%03h,%06h,%02h,%02h)", p, sp_pos[p], sp_line[p], sp_mask[p], sp_ssid[p])};
    if (sn_valid && sn_ready)
      line = {line, $sformatf(" sn(%06h)", sn_line)};
    if (rt_valid && rt_ready)
      line = {line, rt_flush ? $sformatf(" flush(%03h)", rt_flush_pos) : $sformatf(" retire(%0d)", rt_count)};
    if (vio_valid)
      line = {line, $sformatf(" vio(%03h,%03h,%0d)%s", vio_pos, vio_rob_tag, vio_cause, vio_ready ? "" : "-held")};
    if (line != "")
      $display("[%0d]%s", cycle, line);
  endfunction

  function automatic void process_transfers();
    lq_dispatch record;
    if (trace)
      trace_edge();

    // Dispatch
    if (dsp_valid && dsp_ready) begin
      longint first_seq;
      first_seq = model.tail_seq;
      if (first_seq % LQ_ENTRIES == 0 || (dsp_second && first_seq % LQ_ENTRIES == LQ_ENTRIES - 1))
        last_epoch_open = cycle;
      model.dispatch(cycle, dsp_second, dsp_rob_tag0, dsp_pc0, dsp_rob_tag1, dsp_pc1);
      count_loads_accepted += dsp_second ? 2 : 1;
      if (window_active)
        window_loads += dsp_second ? 2 : 1;
      transfer_at["dispatch"] = cycle;
      if (dispatch_queue.size() > 0)
        void'(dispatch_queue.pop_front());
    end
    if (dsp_valid && dsp_ready)
      last_dispatch_cycle = cycle;
    if (!dsp_valid)
      last_dispatch_cycle = cycle;
    if (cycle - last_dispatch_cycle == 400)
      fail("dispatch offered for 400 cycles without a transfer");
    if (dsp_valid && !dsp_ready) begin
      count_stalls++;
      if (window_active)
        window_stalls++;
    end

    // Response
    if (rsp_prev_held && last_flush_cycle < rsp_hold_start - 1) begin
      if (!dsp_rsp_valid)
        fail("dispatch response withdrawn before transfer");
      else if (dsp_rsp_pos0 != rsp_prev_pos0 || dsp_rsp_second != rsp_prev_second || dsp_rsp_ssid0 != rsp_prev_ssid0)
        fail("dispatch response changed before transfer");
    end
    if (!dsp_rsp_ready)
      rsp_ready_low_last = cycle;
    if (dsp_rsp_valid && dsp_rsp_ready) begin
      record = model.response(cycle, dsp_rsp_second, dsp_rsp_pos0, dsp_rsp_pos1, dsp_rsp_ssid0, dsp_rsp_ssid1);
      if (record != null) begin
        // A dispatch that opens an epoch may wait for a free bank
        if (record.cycle > rsp_ready_low_last + 1 && model.last_train_enqueued < record.cycle - 30
            && last_epoch_open < record.cycle - 12
            && record.cycle > open_cycle + 4 && cycle - record.cycle != 3)
          fail($sformatf("response for the dispatch of cycle %0d came after %0d cycles with nothing stalling, expected 3",
                         record.cycle, cycle - record.cycle));
        response_log.push_back(record.load0);
        if (gen_writes)
          exec_wait.push_back(record.load0);
        if (record.second) begin
          response_log.push_back(record.load1);
          if (gen_writes)
            exec_wait.push_back(record.load1);
        end
      end
    end
    if (dsp_rsp_valid && !dsp_rsp_ready) begin
      if (!rsp_prev_held)
        rsp_hold_start = cycle;
      rsp_prev_held = 1;
    end else begin
      rsp_prev_held = 0;
    end
    rsp_prev_pos0 = dsp_rsp_pos0;
    rsp_prev_second = dsp_rsp_second;
    rsp_prev_ssid0 = dsp_rsp_ssid0;

    // Load-pipe writes
    for (int p = 0; p < 3; p++) begin
      if (lp_valid[p] && lp_ready[p]) begin
        model.load_write(cycle, p, lp_pos[p], lp_line[p], lp_mask[p]);
        count_writes++;
        transfer_at[$sformatf("lp%0d", p)] = cycle;
        if (write_count(p) > 0)
          write_pop(p);
      end
    end

    // Probes, then the snoop
    for (int p = 0; p < 2; p++) begin
      if (sp_valid[p] && sp_ready[p]) begin
        search_record_t entry;
        void'(model.probe(cycle, p, sp_pos[p], sp_line[p], sp_mask[p], sp_ssid[p]));
        entry.at = cycle;
        entry.snoop = 0;
        entry.from = model.pos_to_seq(sp_pos[p]);
        entry.line = sp_line[p];
        search_history.push_back(entry);
        count_probes++;
        if (window_active)
          window_searches++;
        transfer_at[$sformatf("sp%0d", p)] = cycle;
        if (probe_count(p) > 0)
          probe_pop(p);
      end
    end
    if (sn_valid && sn_ready) begin
      search_record_t entry;
      void'(model.snoop(cycle, sn_line));
      entry.at = cycle;
      entry.snoop = 1;
      entry.from = 0;
      entry.line = sn_line;
      search_history.push_back(entry);
      count_snoops++;
      if (window_active)
        window_searches++;
      transfer_at["sn"] = cycle;
      if (snoop_queue.size() > 0)
        void'(snoop_queue.pop_front());
    end
    while (search_history.size() > 0 && search_history[0].at < cycle - 10)
      void'(search_history.pop_front());

    // Retire or flush
    if (rt_valid && rt_ready) begin
      if (rt_flush) begin
        model.flush(cycle, rt_flush_pos);
        count_flushes++;
        last_flush_cycle = cycle;
        transfer_at["flush"] = cycle;
      end else begin
        model.retire(cycle, int'(rt_count));
        count_retired += rt_count;
        transfer_at["retire"] = cycle;
      end
      if (rob_queue.size() > 0)
        void'(rob_queue.pop_front());
    end

    // Violation output
    if (vio_valid) begin
      report_record_t entry;
      entry.at = cycle;
      entry.pos = vio_pos;
      entry.tag = vio_rob_tag;
      entry.cause = vio_cause;
      entry.accepted = vio_ready;
      report_log.push_back(entry);
      if (report_log.size() > 4000)
        void'(report_log.pop_front());
      if (vio_ready) begin
        if (vio_cause == CAUSE_STORE)
          count_store_accepted++;
        else
          count_snoop_accepted++;
      end
    end
    model.observe_vio(cycle, vio_valid, vio_ready, vio_pos, vio_rob_tag, vio_pc, vio_cause);
    model.end_cycle(cycle, vio_valid && !vio_ready);
    if (window_active)
      window_cycles++;
  endfunction

  function automatic void process_edge();
    if (!rst_n) begin
      if (phase != PHASE_RESET)
        enter_reset();
      if (cycle >= reset_assert_cycle + reset_close_cycles) begin
        if (any_link_ready())
          fail("a link is ready while rst_n is asserted");
        if (vio_valid || dsp_rsp_valid)
          fail("vio_valid or dsp_rsp_valid high while rst_n is asserted");
      end
      return;
    end
    if (phase == PHASE_RESET) begin
      phase = PHASE_CLEAR;
      reset_release_cycle = cycle;
      clear_timeout_seen = 0;
    end
    if (phase != PHASE_OPEN)
      last_dispatch_cycle = cycle;
    if (phase == PHASE_CLEAR) begin
      if (vio_valid || dsp_rsp_valid)
        fail("vio_valid or dsp_rsp_valid high during the store-set clear");
      if (!any_link_ready()) begin
        if (cycle > reset_release_cycle + CLEAR_CYCLES + 200 && !clear_timeout_seen) begin
          fail("links still closed 456 cycles after rst_n was released");
          clear_timeout_seen = 1;
        end
        return;
      end
      if (cycle < reset_release_cycle + CLEAR_CYCLES)
        fail($sformatf("a link opened %0d cycles after rst_n was released, before the 256-cycle store-set clear",
                       cycle - reset_release_cycle));
      phase = PHASE_OPEN;
      open_cycle = cycle;
      $display("[%0d] links open %0d cycles after rst_n release", cycle, cycle - reset_release_cycle);
    end
    if (phase == PHASE_BIST) begin
      if (any_link_ready() && cycle > bist_enter_cycle + 2)
        fail("a link is ready after memory BIST started, before rst_n");
      if (vio_valid || dsp_rsp_valid)
        if (cycle > bist_enter_cycle + 12)
          fail("vio_valid or dsp_rsp_valid high while links are closed for memory BIST");
      return;
    end
    if (bist_expected && !sp_ready[0]) begin
      phase = PHASE_BIST;
      bist_enter_cycle = cycle;
      $display("[%0d] links closed for memory BIST", cycle);
      return;
    end
    if (!bist_expected && !(sp_ready[0] && sp_ready[1] && sn_ready))
      fail($sformatf("store probe or snoop not ready in operation (sp0 %0d sp1 %0d sn %0d)", sp_ready[0], sp_ready[1], sn_ready));
    process_transfers();
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic generation, at the falling edge of clk for the next rising edge

  function automatic logic [LINE_BITS-1:0] fresh_line();
    logic [LINE_BITS-1:0] line;
    do
      line = LINE_BITS'(random32());
    while (used_lines.exists(line));
    used_lines[line] = 1;
    return line;
  endfunction

  function automatic logic [MASK_BITS-1:0] random_mask();
    int size;
    int offset;
    case (random_below(6))
      0: return 8'h01 << random_below(8);
      1: return 8'h03 << (2 * random_below(4));
      2: return 8'h0F << (4 * random_below(2));
      3: return 8'hFF;
      4: begin
        size = 1 + random_below(4);
        offset = 8 - random_below(size);
        return MASK_BITS'(((1 << size) - 1) << offset) | MASK_BITS'(((1 << size) - 1) >> (8 - offset));
      end
      default: return MASK_BITS'(random32()) | 8'h01;
    endcase
  endfunction

  function automatic logic [LINE_BITS-1:0] alias_line();
    return hot_lines[random_below(16)] ^ alias_steps[random_below(4)];
  endfunction

  function automatic logic [PC_BITS-1:0] random_pc();
    return pc_pool[random_below(64)];
  endfunction

  function automatic logic [ROB_TAG_BITS-1:0] take_tag();
    next_tag = next_tag + 1'b1;
    return next_tag;
  endfunction

  function automatic void generate_dispatch();
    dispatch_request_t request;
    if (!gen_dispatch || dispatch_queue.size() > 0 || !chance(gen_dispatch_rate))
      return;
    request.second = chance(gen_two_rate);
    request.tag0 = take_tag();
    request.tag1 = take_tag();
    request.pc0 = random_pc();
    request.pc1 = random_pc();
    request.at = cycle + 1;
    dispatch_queue.push_back(request);
  endfunction

  // Pick a young executed load for a true violation
  function automatic lq_load young_executed(int margin);
    longint span;
    span = model.tail_seq - model.head_seq - margin;
    if (span <= 0)
      return null;
    for (int tries = 0; tries < 6; tries++) begin
      longint seq;
      seq = model.head_seq + margin + random_below(int'(span));
      if (model.live.exists(seq) && model.live[seq].executed)
        return model.live[seq];
    end
    return null;
  endfunction

  function automatic void generate_writes();
    for (int p = 0; p < 3; p++) begin
      write_request_t request;
      bit found;
      if (write_count(p) > 0)
        continue;
      found = 0;
      while (exec_wait.size() > 0 && exec_wait[0].removed)
        void'(exec_wait.pop_front());
      if (exec_wait.size() > 0 && exec_wait[0].response_cycle + gen_write_delay <= cycle) begin
        request.target = exec_wait.pop_front();
        request.line = chance(gen_cold_rate) ? fresh_line() : hot_lines[random_below(16)];
        request.mask = random_mask();
        found = 1;
      end else if (gen_rewrites) begin
        lq_load target;
        target = young_executed(8);
        if (target != null) begin
          request.target = target;
          request.line = target.line;
          request.mask = target.mask;
          found = 1;
        end
      end
      if (found) begin
        request.pos = request.target.pos();
        request.at = cycle + 1;
        write_push(p, request);
      end
    end
  endfunction

  function automatic longint probe_from(int port);
    longint live_span;
    live_span = model.tail_seq - model.head_seq;
    if (live_span < young_margin)
      return model.tail_seq;
    if (port == 0)
      return model.head_seq + young_margin - 4 + random_below(int'(live_span < young_margin + 20 ? live_span - young_margin + 5 : 24));
    return model.head_seq + young_margin - 4 + random_below(int'(live_span - young_margin + 5));
  endfunction

  function automatic void generate_probes();
    for (int p = 0; p < 2; p++) begin
      probe_request_t request;
      longint from;
      if (!gen_probes || probe_count(p) > 0 || !chance(gen_probe_rate))
        continue;
      from = probe_from(p);
      request.line = alias_line();
      request.mask = random_mask();
      if (chance(gen_true_probe)) begin
        lq_load target;
        target = young_executed(young_margin);
        if (target != null) begin
          from = target.seq - random_below(4);
          if (from < model.head_seq)
            from = model.head_seq;
          request.line = target.line;
          request.mask = target.mask & (8'h01 << random_below(8));
          if (request.mask == '0)
            request.mask = target.mask;
        end
      end else if (chance(gen_hot_probe)) begin
        request.line = hot_lines[random_below(16)];
      end
      request.pos = seq_to_pos(from);
      request.ssid = SSID_BITS'(random32());
      request.at = cycle + 1;
      probe_push(p, request);
    end
  endfunction

  function automatic void generate_snoop();
    snoop_request_t request;
    if (!gen_snoops || snoop_queue.size() > 0 || !chance(gen_snoop_rate))
      return;
    request.line = alias_line();
    if (chance(gen_true_snoop)) begin
      lq_load target;
      target = young_executed(young_margin);
      if (target != null)
        request.line = target.line;
    end else if (chance(gen_hot_snoop)) begin
      request.line = hot_lines[random_below(16)];
    end
    request.at = cycle + 1;
    snoop_queue.push_back(request);
  endfunction

  // ROB contract rule 4: no retire within 8 cycles of a search that could mark the load
  function automatic bit retire_allowed(lq_load target, longint at);
    if (target == null || target.removed || !target.responded || !target.executed)
      return 0;
    if (target.write_cycle >= at || target.presented_write == at)
      return 0;
    foreach (search_history[k]) begin
      if (search_history[k].at >= at - 8) begin
        if (search_history[k].snoop && search_history[k].line == target.line)
          return 0;
        if (!search_history[k].snoop && search_history[k].from <= target.seq)
          return 0;
      end
    end
    for (int p = 0; p < 2; p++)
      if (probe_count(p) > 0 && probe_head(p).at <= at && model.pos_to_seq(probe_head(p).pos) <= target.seq)
        return 0;
    if (snoop_queue.size() > 0 && snoop_queue[0].at <= at && snoop_queue[0].line == target.line)
      return 0;
    return 1;
  endfunction

  function automatic bit flush_queued_for(longint seq);
    foreach (rob_queue[k])
      if (rob_queue[k].flush && model.pos_to_seq(rob_queue[k].pos) <= seq)
        return 1;
    return 0;
  endfunction

  function automatic void rob_decide();
    longint at;
    rob_request_t request;
    int count;
    at = cycle + 1;
    if (phase != PHASE_OPEN)
      return;

    // Flush from every accepted report
    if (rob_owed_flush && model.owed_valid && !flush_queued_for(model.owed_seq)) begin
      request.flush = 1;
      request.count = 0;
      request.pos = seq_to_pos(model.owed_seq);
      request.forced = 0;
      request.at = at;
      rob_queue.push_back(request);
      return;
    end
    if (!rob_auto_retire || rob_queue.size() > 0 || !rt_ready || model.owed_valid)
      return;

    // Mispredicted branch
    if (chance(rob_mispredict) && model.responded_end > model.head_seq) begin
      longint from;
      from = model.head_seq + random_below(int'(model.responded_end - model.head_seq + 1));
      if (chance(500) && model.responded_end - 16 > model.head_seq)
        from = model.responded_end - random_below(16);
      request.flush = 1;
      request.count = 0;
      request.pos = seq_to_pos(from);
      request.forced = 0;
      request.at = at;
      rob_queue.push_back(request);
      return;
    end

    // Retire from the oldest
    if (vio_valid)
      return;
    if (!(model.live_count() > rob_target || chance(rob_retire_rate)))
      return;
    count = 0;
    for (int k = 0; k < 2; k++) begin
      longint seq;
      seq = model.head_seq + k;
      if (!model.live.exists(seq) || !retire_allowed(model.live[seq], at))
        break;
      count++;
    end
    if (count == 0)
      return;
    request.flush = 0;
    request.count = count;
    request.pos = '0;
    request.forced = 0;
    request.at = at;
    rob_queue.push_back(request);
  endfunction

  function automatic void present_links();
    // Dispatch
    if (dispatch_queue.size() > 0 && dispatch_queue[0].at <= cycle + 1) begin
      dsp_valid = 1'b1;
      dsp_second = dispatch_queue[0].second;
      dsp_rob_tag0 = dispatch_queue[0].tag0;
      dsp_rob_tag1 = dispatch_queue[0].tag1;
      dsp_pc0 = dispatch_queue[0].pc0;
      dsp_pc1 = dispatch_queue[0].pc1;
    end else begin
      dsp_valid = 1'b0;
    end

    // Load-pipe writes: none for a load that has left
    for (int p = 0; p < 3; p++) begin
      lq_load target;
      while (write_count(p) > 0) begin
        target = write_head(p).target;
        if (target == null || !target.removed)
          break;
        write_pop(p);
      end
      if (write_count(p) > 0 && write_head(p).at <= cycle + 1) begin
        write_request_t head;
        head = write_head(p);
        lp_valid[p] = 1'b1;
        lp_pos[p] = head.pos;
        lp_line[p] = head.line;
        lp_mask[p] = head.mask;
        target = head.target;
        if (target != null)
          target.presented_write = cycle + 1;
      end else begin
        lp_valid[p] = 1'b0;
      end
    end

    // Store probes
    for (int p = 0; p < 2; p++) begin
      if (probe_count(p) > 0 && probe_head(p).at <= cycle + 1) begin
        probe_request_t head;
        head = probe_head(p);
        sp_valid[p] = 1'b1;
        sp_pos[p] = head.pos;
        sp_line[p] = head.line;
        sp_mask[p] = head.mask;
        sp_ssid[p] = head.ssid;
      end else begin
        sp_valid[p] = 1'b0;
      end
    end

    // Snoop
    if (snoop_queue.size() > 0 && snoop_queue[0].at <= cycle + 1) begin
      sn_valid = 1'b1;
      sn_line = snoop_queue[0].line;
    end else begin
      sn_valid = 1'b0;
    end
  endfunction

  function automatic void present_rob();
    // Rule 3: no retire while a report is shown, unless a case breaks the contract on purpose
    if (rob_queue.size() > 0 && rob_queue[0].at <= cycle + 1
        && (rob_queue[0].flush || rob_queue[0].forced || !vio_valid)) begin
      rt_valid = 1'b1;
      rt_flush = rob_queue[0].flush;
      rt_count = rob_queue[0].flush ? 2'd0 : 2'(rob_queue[0].count);
      rt_flush_pos = rob_queue[0].pos;
    end else begin
      rt_valid = 1'b0;
    end
  endfunction

  function automatic void drive_links();
    if (!rst_n || phase == PHASE_RESET) begin
      dsp_valid = 1'b0;
      lp_valid = '0;
      sp_valid = '0;
      sn_valid = 1'b0;
      rt_valid = 1'b0;
      return;
    end
    if (phase == PHASE_OPEN && !bist_expected) begin
      generate_dispatch();
      generate_writes();
      generate_probes();
      generate_snoop();
    end
    present_links();
    rob_decide();
    present_rob();

    // Ready of the output links
    if (vio_ready_manual)
      vio_ready = vio_ready_value;
    else
      vio_ready = chance(vio_ready_rate);
    if (rsp_ready_manual)
      dsp_rsp_ready = rsp_ready_value;
    else
      dsp_rsp_ready = chance(rsp_ready_rate);
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle loop

  initial begin
    model = new("reference");
    model.trace = $test$plusargs("trace");
    foreach (lp_pos[p]) begin
      lp_pos[p] = '0;
      lp_line[p] = '0;
      lp_mask[p] = '0;
    end
    foreach (sp_pos[p]) begin
      sp_pos[p] = '0;
      sp_line[p] = '0;
      sp_mask[p] = '0;
      sp_ssid[p] = '0;
    end
    forever begin
      @(posedge clk);
      cycle++;
      process_edge();
      -> cycle_done;
      @(negedge clk);
      drive_links();
    end
  end

  // ---------------------------------------------------------------------------
  // Register port

  int reg_abandoned = 0;
  logic reg_ack_seen = 1'b0;
  logic reg_req_seen = 1'b0;
  longint rst_low_since_reg = 0;
  bit reg_ack_check_off = 0;

  // Acknowledge only a request, and never during a core reset
  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      if (reg_ack && !reg_ack_seen && !reg_req_seen && !reg_ack_check_off)
        fail("reg_ack rose with no request");
      if (reg_ack && !reg_ack_seen && !rst_n && rst_low_since_reg >= 6)
        fail("reg_ack rose while rst_n is asserted");
    end
    if (trace && (reg_ack != reg_ack_seen || reg_req != reg_req_seen))
      $display("[%0d] %0t reg_clk: req %0d ack %0d rdata %08h rst_n %0d reg_rst_n %0d", cycle, $time, reg_req, reg_ack,
               reg_rdata, rst_n, reg_rst_n);
    reg_ack_seen <= reg_ack;
    reg_req_seen <= reg_req;
    rst_low_since_reg <= rst_n ? 0 : rst_low_since_reg + 1;
  end

  // Check that reg_ack stays low from the fall of reg_rst_n until the next request rises
  bit ack_quiet = 0;
  int ack_quiet_edges = 0;
  string ack_quiet_what = "";

  always @(posedge reg_req)
    ack_quiet = 0;

  always @(posedge reg_clk)
    if (ack_quiet)
      ack_quiet_edges++;

  always @(posedge reg_ack)
    if (ack_quiet)
      fail($sformatf("%s: reg_ack rose at reg_clk edge %0d after reg_rst_n fell, with reg_req low and reg_rst_n %0d",
                     ack_quiet_what, ack_quiet_edges, reg_rst_n));

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 0;
    read_data = '0;
    @(negedge reg_clk);
    if (!reg_rst_n)
      return;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        reg_abandoned++;
        return;
      end
    end while (!reg_ack && waited < 4000);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the access to %02h", address));
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n)
        return;
    end while (reg_ack && waited < 4000);
    if (reg_ack)
      fail("reg_ack stays high after reg_req fell");
    done = 1;
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    bit done;
    reg_access(0, address, '0, value, done);
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit done;
    reg_access(1, address, value, ignored, done);
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // TAP

  // Set by trst_n, so that a TAP sequence cut by the reset stops instead of going on after it
  bit tap_aborted = 0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tdo_value = 1'b0;
    if (tap_aborted)
      return;
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    bit ignored;
    repeat (count)
      tap_step(0, 0, ignored);
  endtask

  task automatic tap_logic_reset();
    bit ignored;
    repeat (5)
      tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit ignored;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int k = 0; k < 4; k++)
      tap_step(k == 3, code[k], ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    bit bit_out;
    bit ignored;
    data_out = '0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  logic [31:0] idcode_value = '0;

  task automatic tap_read_idcode(output logic [31:0] value);
    logic [255:0] shifted;
    tap_ir(IR_IDCODE);
    tap_dr(32, '0, shifted);
    value = shifted[31:0];
  endtask

  // Leave Test-Logic-Reset in the first tck cycle and shift the selected IDCODE
  task automatic tap_idcode_after_reset(output logic [31:0] value);
    logic [255:0] shifted;
    bit ignored;
    tap_aborted = 0;
    tap_step(0, 0, ignored);
    tap_dr(32, '0, shifted);
    value = shifted[31:0];
  endtask

  task automatic tap_status(output logic [3:0] status);
    logic [255:0] shifted;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(4, '0, shifted);
    status = shifted[3:0];
  endtask

  // Shift an instruction with a pause after the given bit, and return what the IR shifted out
  task automatic tap_ir_paused(input logic [3:0] code, input int pause_after, output logic [3:0] shifted);
    bit bit_out;
    bit ignored;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == pause_after || k == 3, code[k], bit_out);
      shifted[k] = bit_out;

      // Pause-IR for three cycles, then back to Shift-IR through Exit2-IR
      if (k == pause_after && k != 3) begin
        repeat (3)
          tap_step(0, 0, ignored);
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
      end
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // Shift a data register with a pause after each of two bits
  task automatic tap_dr_paused(input int length, input logic [255:0] data_in, input int first_pause,
                               input int second_pause, output logic [255:0] data_out);
    bit bit_out;
    bit ignored;
    data_out = '0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int k = 0; k < length; k++) begin
      bit pause;
      pause = (k == first_pause || k == second_pause) && k != length - 1;
      tap_step(pause || k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;

      // Pause-DR for one to four cycles, then back to Shift-DR through Exit2-DR
      if (pause) begin
        repeat (1 + k % 4)
          tap_step(0, 0, ignored);
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
      end
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // Scans through Pause and Exit2, or from Capture straight to Exit1, leave the registers as a plain scan does
  task automatic tap_paused_scans();
    logic [255:0] shifted;
    logic [3:0] captured;
    logic [3:0] status;
    bit ignored;
    $display("[%0d] TAP scans through Pause-DR and Pause-IR", cycle);
    tap_logic_reset();

    // Read IDCODE through two pauses
    tap_dr_paused(32, '0, 6, 19, shifted);
    if (shifted[31:0] !== idcode_value)
      fail($sformatf("IDCODE with two pauses reads %08h, expected %08h", shifted[31:0], idcode_value));

    // Load BYPASS through a pause and shift it through two
    tap_ir_paused(IR_BYPASS, 1, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR shifts out %04b, its two low bits must be 01", captured));
    tap_dr_paused(12, 256'h9B3, 4, 8, shifted);
    if (shifted[11:0] !== 12'h366)
      fail($sformatf("BYPASS with two pauses shifts %03h for 9B3, expected 366", shifted[11:0]));

    // Go from Capture-IR to Update-IR with no shift, which loads the captured IDCODE
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_dr(32, '0, shifted);
    if (shifted[31:0] !== idcode_value)
      fail($sformatf("IDCODE after an Update-IR with no shift reads %08h", shifted[31:0]));

    // Go from Capture-DR to Update-DR of MBIST_CTRL with no shift, which keeps the request low
    tap_ir_paused(IR_MBIST_CTRL, 0, captured);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_idle(8);
    tap_status(status);
    if (status !== 4'b0000)
      fail($sformatf("MBIST_STATUS %04b after an Update-DR with no shift, expected 0000", status));
    tap_logic_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic pulse_rst_n(input int cycles);
    @(posedge clk);
    #(clk_period * (0.2 + 0.006 * random_below(100)));
    rst_n = 1'b0;
    if (trace)
      $display("[%0d] %0t rst_n asserted for %0d cycles", cycle, $time, cycles);
    repeat (cycles)
      @(posedge clk);
    #(clk_period * (0.2 + 0.006 * random_below(100)));
    rst_n = 1'b1;
    if (trace)
      $display("[%0d] %0t rst_n released", cycle, $time);
  endtask

  task automatic pulse_reg_rst_n(input int cycles);
    @(posedge reg_clk);
    #(reg_period * (0.2 + 0.006 * random_below(100)));
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (cycles)
      @(posedge reg_clk);
    #(reg_period * (0.2 + 0.006 * random_below(100)));
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_trst_n(input int cycles);
    @(posedge tck);
    #(tck_period * (0.2 + 0.006 * random_below(100)));
    trst_n = 1'b0;
    tap_aborted = 1;
    repeat (cycles)
      @(posedge tck);
    #(tck_period * (0.2 + 0.006 * random_below(100)));
    trst_n = 1'b1;
  endtask

  task automatic run_cycles(input int count);
    repeat (count)
      @(cycle_done);
  endtask

  task automatic wait_open(input string what);
    int waited;
    waited = 0;
    while (phase != PHASE_OPEN && waited < 2000) begin
      @(cycle_done);
      waited++;
    end
    if (phase != PHASE_OPEN)
      fail($sformatf("%s: links never opened", what));
  endtask

  // Every reset at its minimum length, together, from the start of simulation
  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (RST_CYCLES)
          @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RST_CYCLES)
          @(posedge reg_clk);
        #(reg_period * 0.3);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (TRST_CYCLES)
          @(posedge tck);
        #(tck_period * 0.3);
        trst_n = 1'b1;
      end
    join
    wait_open("power-on reset");
  endtask

  // ---------------------------------------------------------------------------
  // Traffic set-ups

  function automatic void traffic_off();
    gen_dispatch = 0;
    gen_writes = 0;
    gen_rewrites = 0;
    gen_probes = 0;
    gen_snoops = 0;
    rob_auto_retire = 0;
    rob_mispredict = 0;
    vio_ready_manual = 1;
    vio_ready_value = 1;
    rsp_ready_manual = 1;
    rsp_ready_value = 1;
  endfunction

  function automatic void traffic_workload();
    gen_dispatch = 1;
    gen_dispatch_rate = 1000;
    gen_two_rate = 1000;
    gen_writes = 1;
    gen_write_delay = 2;
    gen_rewrites = 1;
    gen_probes = 1;
    gen_probe_rate = 1000;
    gen_true_probe = 12;
    gen_hot_probe = 10;
    gen_snoops = 1;
    gen_snoop_rate = 1000;
    gen_true_snoop = 15;
    gen_hot_snoop = 0;
    gen_cold_rate = 150;
    young_margin = 24;
    rob_auto_retire = 1;
    rob_target = 3 * LQ_ENTRIES + LQ_ENTRIES / 4;
    rob_retire_rate = 150;
    rob_mispredict = 3;
    vio_ready_manual = 1;
    vio_ready_value = 1;
    rsp_ready_manual = 1;
    rsp_ready_value = 1;
  endfunction

  function automatic void traffic_random(int variant);
    gen_dispatch = 1;
    gen_dispatch_rate = 400 + random_below(600);
    gen_two_rate = 300 + random_below(700);
    gen_writes = 1;
    gen_write_delay = 1 + random_below(8);
    gen_rewrites = chance(500);
    gen_probes = 1;
    gen_probe_rate = 200 + random_below(800);
    gen_true_probe = 30 + random_below(60);
    gen_hot_probe = 50 + random_below(200);
    gen_snoops = 1;
    gen_snoop_rate = 100 + random_below(900);
    gen_true_snoop = 20 + random_below(50);
    gen_hot_snoop = (variant == 2) ? 10 : 0;
    if (variant == 3) begin
      gen_two_rate = 200;
      gen_true_probe = 150;
      gen_true_snoop = 100;
    end
    gen_cold_rate = 200 + random_below(300);
    young_margin = 4;
    rob_auto_retire = 1;
    rob_target = (variant == 3) ? 8 + random_below(24) : 40 + random_below(3 * LQ_ENTRIES - 30);
    rob_retire_rate = 100 + random_below(500);
    rob_mispredict = 5 + random_below(20);
    vio_ready_manual = 0;
    vio_ready_rate = 300 + random_below(600);
    rsp_ready_manual = 0;
    rsp_ready_rate = 300 + random_below(600);
  endfunction

  function automatic void prepare_pools();
    bit index_used[int];
    int found;
    logic [LINE_BITS-1:0] step;
    for (int k = 0; k < 16; k++)
      hot_lines[k] = fresh_line();

    // Lines that share both filter hashes with a hot line
    found = 0;
    step = '0;
    while (found < 4) begin
      step = step + 1'b1;
      if (bloom_hash0(step) == '0 && bloom_hash1(step) == '0) begin
        alias_steps[found] = step;
        found++;
      end
    end
    for (int k = 0; k < 64; k++) begin
      logic [PC_BITS-1:0] pc;
      do
        pc = {PC_BITS'(random32()), 2'b00} ^ (PC_BITS'(random32()) << 20);
      while (index_used.exists(int'(ssit_index(pc))));
      index_used[int'(ssit_index(pc))] = 1;
      pc_pool[k] = pc;
    end
  endfunction

  // Wait for the reports to settle, then flush everything that is left
  task automatic quiesce(input string what);
    int waited;
    traffic_off();
    run_cycles(24);
    waited = 0;
    while ((model.owed_valid || rob_queue.size() > 0 || model.pending.size() > 0) && waited < 400) begin
      run_cycles(1);
      waited++;
    end
    if (model.live_count() > 0) begin
      rob_request_t request;
      request.flush = 1;
      request.count = 0;
      request.pos = seq_to_pos(model.head_seq);
      request.forced = 0;
      request.at = cycle + 1;
      rob_queue.push_back(request);
    end
    waited = 0;
    while ((model.live_count() > 0 || rob_queue.size() > 0) && waited < 400) begin
      run_cycles(1);
      waited++;
    end
    run_cycles(16);
    if (model.live_count() > 0 || model.owed_valid)
      fail($sformatf("%s: the queue did not empty", what));
    writes_clear();
    exec_wait.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Directed-case helpers

  lq_load batch[$];

  task automatic dispatch_pcs(input logic [PC_BITS-1:0] pcs[$]);
    int waited;
    int count;
    count = pcs.size();
    response_log.delete();
    for (int k = 0; k < count; k += 2) begin
      dispatch_request_t request;
      request.second = (k + 1 < count);
      request.tag0 = take_tag();
      request.tag1 = take_tag();
      request.pc0 = pcs[k];
      request.pc1 = (k + 1 < count) ? pcs[k + 1] : '0;
      request.at = cycle + 1;
      dispatch_queue.push_back(request);
    end
    waited = 0;
    while (response_log.size() < count && waited < 200 + 4 * count) begin
      run_cycles(1);
      waited++;
    end
    if (response_log.size() < count) begin
      fail($sformatf("only %0d of %0d dispatched loads got a response", response_log.size(), count));
      finish_run();
    end
    batch = response_log;
  endtask

  task automatic dispatch_count(input int count);
    logic [PC_BITS-1:0] pcs[$];
    for (int k = 0; k < count; k++)
      pcs.push_back(random_pc());
    dispatch_pcs(pcs);
  endtask

  function automatic void write_at(lq_load target, logic [LINE_BITS-1:0] line, logic [MASK_BITS-1:0] mask,
                                   int port, longint at);
    write_request_t request;
    request.target = target;
    request.pos = target.pos();
    request.line = line;
    request.mask = mask;
    request.at = at;
    write_push(port, request);
  endfunction

  function automatic void probe_at(int port, longint from, logic [LINE_BITS-1:0] line, logic [MASK_BITS-1:0] mask,
                                   logic [SSID_BITS-1:0] ssid, longint at);
    probe_request_t request;
    request.pos = seq_to_pos(from);
    request.line = line;
    request.mask = mask;
    request.ssid = ssid;
    request.at = at;
    probe_push(port, request);
  endfunction

  function automatic void snoop_at(logic [LINE_BITS-1:0] line, longint at);
    snoop_request_t request;
    request.line = line;
    request.at = at;
    snoop_queue.push_back(request);
  endfunction

  function automatic void retire_at(int count, longint at, bit forced);
    rob_request_t request;
    request.flush = 0;
    request.count = count;
    request.pos = '0;
    request.forced = forced;
    request.at = at;
    rob_queue.push_back(request);
  endfunction

  function automatic void flush_at(longint from, longint at);
    rob_request_t request;
    request.flush = 1;
    request.count = 0;
    request.pos = seq_to_pos(from);
    request.forced = 0;
    request.at = at;
    rob_queue.push_back(request);
  endfunction

  // Write each load of the batch with its own line, three a cycle
  task automatic execute_batch(input int first, input int count);
    for (int k = 0; k < count; k++)
      write_at(batch[first + k], fresh_line(), 8'hFF, k % 3, cycle + 1);
    run_cycles(count / 3 + 3);
  endtask

  function automatic bit report_seen(lq_load target, longint since, output logic cause);
    cause = 1'b0;
    foreach (report_log[k]) begin
      if (report_log[k].at >= since && report_log[k].pos == target.pos() && report_log[k].tag == target.rob_tag) begin
        cause = report_log[k].cause;
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic expect_report(input string what, input lq_load target, input logic cause, input longint since,
                               input int limit);
    logic seen_cause;
    int waited;
    waited = 0;
    while (!report_seen(target, since, seen_cause) && waited < limit) begin
      run_cycles(1);
      waited++;
    end
    if (!report_seen(target, since, seen_cause))
      fail($sformatf("%s: no report for load %03h within %0d cycles", what, target.pos(), limit));
    else if (seen_cause !== cause)
      fail($sformatf("%s: report for load %03h gives cause %0d, expected %0d", what, target.pos(), seen_cause, cause));
    else
      $display("[%0d] %s: report for load %03h cause %0d", cycle, what, target.pos(), seen_cause);
  endtask

  function automatic void expect_no_report(string what, lq_load target, longint since);
    logic seen_cause;
    if (report_seen(target, since, seen_cause))
      fail($sformatf("%s: unexpected report for load %03h", what, target.pos()));
  endfunction

  function automatic void expect_same_cycle(string what, string first, string second);
    if (!transfer_at.exists(first) || !transfer_at.exists(second) || transfer_at[first] != transfer_at[second])
      fail($sformatf("%s: %s and %s were not transferred in one cycle", what, first, second));
  endfunction

  task automatic expect_ssid(input string what, input logic [PC_BITS-1:0] pc, input logic [SSID_BITS-1:0] expected);
    logic [PC_BITS-1:0] pcs[$];
    pcs.push_back(pc);
    dispatch_pcs(pcs);
    if (batch.size() > 0 && batch[0].response_ssid !== expected)
      fail($sformatf("%s: load with pc %010h reads store-set ID %02h, expected %02h", what, pc, batch[0].response_ssid, expected));
  endtask

  task automatic expect_ssid_not(input string what, input logic [PC_BITS-1:0] pc, input logic [SSID_BITS-1:0] refused);
    logic [PC_BITS-1:0] pcs[$];
    pcs.push_back(pc);
    dispatch_pcs(pcs);
    if (batch.size() > 0 && batch[0].response_ssid === refused)
      fail($sformatf("%s: load with pc %010h reads store-set ID %02h, which must not have been trained", what, pc, refused));
  endtask

  task automatic read_counter(input logic [5:0] address, output longint value);
    logic [31:0] data;
    reg_read(address, data);
    value = longint'(data);
  endtask

  // Counter values against the bench's own counts
  task automatic check_counters(input string what, input bit exact_dispatch);
    longint value;
    longint responded;
    run_cycles(40);
    responded = model.loads_responded - base_loads_responded;
    read_counter(REG_LOADS_DISPATCHED, value);
    $display("[%0d] %s: LOADS_DISPATCHED %0d, %0d loads answered, %0d accepted", cycle, what, value, responded,
             count_loads_accepted);
    if (exact_dispatch ? (value != count_loads_accepted) : (value < responded || value > count_loads_accepted))
      fail($sformatf("%s: LOADS_DISPATCHED %0d, expected %0d (of %0d accepted)", what, value, responded, count_loads_accepted));
    read_counter(REG_LOAD_WRITES, value);
    if (value != count_writes)
      fail($sformatf("%s: LOAD_WRITES %0d, expected %0d", what, value, count_writes));
    read_counter(REG_STORE_PROBES, value);
    if (value != count_probes)
      fail($sformatf("%s: STORE_PROBES %0d, expected %0d", what, value, count_probes));
    read_counter(REG_SNOOPS, value);
    if (value != count_snoops)
      fail($sformatf("%s: SNOOPS %0d, expected %0d", what, value, count_snoops));
    read_counter(REG_SEARCHES_FILTERED, value);
    if (value > 4 * (count_probes + count_snoops))
      fail($sformatf("%s: SEARCHES_FILTERED %0d above four per search", what, value));
    read_counter(REG_STORE_VIOLATIONS, value);
    if (value < model.store_reports - base_store_reports || value > count_store_accepted)
      fail($sformatf("%s: STORE_VIOLATIONS %0d, expected %0d to %0d", what, value,
                     model.store_reports - base_store_reports, count_store_accepted));
    read_counter(REG_SNOOP_VIOLATIONS, value);
    if (value < model.snoop_reports - base_snoop_reports || value > count_snoop_accepted)
      fail($sformatf("%s: SNOOP_VIOLATIONS %0d, expected %0d to %0d", what, value,
                     model.snoop_reports - base_snoop_reports, count_snoop_accepted));
    begin
      longint trainings;
      longint drops;
      read_counter(REG_TRAININGS, trainings);
      read_counter(REG_TRAIN_DROPS, drops);
      if (trainings + drops != model.train_requests - base_train_requests)
        fail($sformatf("%s: TRAININGS %0d + TRAIN_DROPS %0d, expected %0d requests", what, trainings, drops,
                       model.train_requests - base_train_requests));
      if (trainings < model.train_sure - base_train_sure)
        fail($sformatf("%s: TRAININGS %0d below the %0d requests that found room", what, trainings,
                       model.train_sure - base_train_sure));
      $display("[%0d] %s: %0d training requests, %0d done, %0d dropped", cycle, what,
               model.train_requests - base_train_requests, trainings, drops);
    end
    read_counter(REG_RETIRED_LOADS, value);
    if (value != count_retired)
      fail($sformatf("%s: RETIRED_LOADS %0d, expected %0d", what, value, count_retired));
    read_counter(REG_FLUSHES, value);
    if (value != count_flushes)
      fail($sformatf("%s: FLUSHES %0d, expected %0d", what, value, count_flushes));
    read_counter(REG_DISPATCH_STALLS, value);
    if (value != count_stalls)
      fail($sformatf("%s: DISPATCH_STALLS %0d, expected %0d", what, value, count_stalls));
  endtask

  task automatic clear_counters();
    for (int address = REG_LOADS_DISPATCHED; address <= REG_DISPATCH_STALLS; address++)
      reg_write(6'(address), '0);
    run_cycles(20);
    clear_counts();
  endtask

  // Every counter keeps rising while traffic runs
  bit monitor_registers = 0;

  task automatic register_monitor();
    longint previous[16];
    foreach (previous[k])
      previous[k] = 0;
    while (monitor_registers) begin
      for (int address = REG_LOADS_DISPATCHED; address <= REG_DISPATCH_STALLS && monitor_registers; address++) begin
        longint value;
        read_counter(6'(address), value);
        if (value < previous[address])
          fail($sformatf("counter %02h fell from %0d to %0d", address, previous[address], value));
        previous[address] = value;
      end
      begin
        logic [31:0] control;
        reg_read(REG_CTRL, control);
        if (control !== 32'h7 && monitor_registers)
          fail($sformatf("CTRL reads %08h during traffic, expected 00000007", control));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload and random traffic

  task automatic test_workload();
    real searches;
    prepare_pools();
    traffic_workload();
    run_cycles(400);
    window_active = 1;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    run_cycles(4000);
    window_active = 0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    quiesce("workload");
    check_counters("workload", 0);
    begin
      longint filtered;
      read_counter(REG_SEARCHES_FILTERED, filtered);
      $display("[%0d] workload: %0d of %0d bank searches skipped by a filter", cycle, filtered, 4 * (count_probes + count_snoops));
    end
    searches = real'(window_searches) / real'(window_cycles);
    $display("[%0d] workload window: %0d cycles, %0d searches, %0d loads dispatched, %0d dispatch stall cycles",
             cycle, window_cycles, window_searches, window_loads, window_stalls);
    $display("[%0d] workload: %0d reports shown, %0d accepted (%0d stale), %0d store and %0d snoop marks, %0d flushes",
             cycle, model.reports_shown, model.reports_accepted, model.reports_stale, model.marks_store, model.marks_snoop,
             model.flushes);
    $display("FIGURE searches_per_cycle %0.3f", searches);
    $display("FIGURE violation_latency_cycles %0d", model.max_latency);
    $display("FIGURE dispatched_loads_per_cycle %0.3f", real'(window_loads) / real'(window_cycles));
    if (searches < 3.0)
      fail($sformatf("searches per cycle %0.3f below 3.0", searches));
    if (model.max_latency > 8)
      fail($sformatf("violation latency %0d above 8 cycles", model.max_latency));
    if (model.latency_samples < 20)
      fail($sformatf("only %0d violation latencies measured", model.latency_samples));
  endtask

  task automatic test_random(input int variant);
    prepare_pools();
    for (int phase_index = 0; phase_index < 4; phase_index++) begin
      traffic_random(variant);
      $display("[%0d] random traffic phase %0d: dispatch %0d, probes %0d, snoops %0d, vio_ready %0d, rsp_ready %0d per mille",
               cycle, phase_index, gen_dispatch_rate, gen_probe_rate, gen_snoop_rate, vio_ready_rate, rsp_ready_rate);
      if (phase_index == 1) begin
        monitor_registers = 1;
        fork
          register_monitor();
        join_none
      end
      run_cycles(900);
      if (phase_index == 2) begin
        monitor_registers = 0;
        run_cycles(200);
      end
    end
    quiesce("random traffic");
    check_counters("random traffic", 0);
    $display("[%0d] random traffic: %0d reports shown, %0d accepted (%0d stale), %0d loads retired, %0d flushes",
             cycle, model.reports_shown, model.reports_accepted, model.reports_stale, model.loads_retired, model.flushes);
    if (model.reports_accepted < 10)
      fail("random traffic accepted fewer than 10 reports");
  endtask

  // ---------------------------------------------------------------------------
  // Requests that meet

  task automatic case_write_and_search();
    lq_load older;
    lq_load target;
    lq_load snooped;
    logic [LINE_BITS-1:0] line;
    longint at;
    $display("[%0d] case: load write and a search in one cycle", cycle);
    dispatch_count(8);
    execute_batch(0, 5);
    older = batch[4];
    target = batch[5];
    snooped = batch[6];

    // A younger load written with a probe of an older store
    line = fresh_line();
    at = cycle + 2;
    write_at(target, line, 8'h0F, 0, at);
    probe_at(0, target.seq, line, 8'h03, 8'h21, at);
    run_cycles(3);
    expect_same_cycle("write and probe", "lp0", "sp0");
    expect_report("write and probe", target, CAUSE_STORE, at, 20);
    run_cycles(10);
    quiesce("write and probe");

    // A load written with a snoop of its line
    dispatch_count(4);
    execute_batch(0, 2);
    snooped = batch[2];
    line = fresh_line();
    at = cycle + 2;
    write_at(snooped, line, 8'h80, 2, at);
    snoop_at(line, at);
    run_cycles(3);
    expect_same_cycle("write and snoop", "lp2", "sn");
    expect_report("write and snoop", snooped, CAUSE_SNOOP, at, 20);
    run_cycles(10);
    quiesce("write and snoop");

    // A store younger than the load written with it marks nothing
    dispatch_count(4);
    execute_batch(0, 2);
    target = batch[2];
    line = fresh_line();
    at = cycle + 2;
    write_at(target, line, 8'hFF, 1, at);
    probe_at(1, target.seq + 1, line, 8'hFF, 8'h22, at);
    run_cycles(24);
    expect_same_cycle("write and younger probe", "lp1", "sp1");
    expect_no_report("write and younger probe", target, at);
    quiesce("write and younger probe");
  endtask

  task automatic case_two_writes();
    lq_load target;
    logic [LINE_BITS-1:0] lines[3];
    longint at;
    $display("[%0d] case: two load writes to one entry in one cycle", cycle);
    dispatch_count(4);
    execute_batch(0, 1);
    target = batch[1];
    foreach (lines[k])
      lines[k] = fresh_line();
    at = cycle + 2;
    for (int p = 0; p < 3; p++)
      write_at(target, lines[p], 8'hFF, p, at);
    run_cycles(4);
    expect_same_cycle("two writes", "lp0", "lp2");

    // Only the line of lp2 may match
    at = cycle + 2;
    probe_at(0, target.seq, lines[0], 8'hFF, 8'h31, at);
    probe_at(1, target.seq, lines[1], 8'hFF, 8'h32, at);
    run_cycles(20);
    expect_no_report("two writes, earlier pipes", target, at);
    at = cycle + 2;
    probe_at(0, target.seq, lines[2], 8'h10, 8'h33, at);
    expect_report("two writes, lp2 kept", target, CAUSE_STORE, at, 20);
    quiesce("two writes");
  endtask

  task automatic case_search_and_retire();
    lq_load target;
    logic [LINE_BITS-1:0] line;
    longint at;
    $display("[%0d] case: a search and the retirement of a matching load in one cycle", cycle);
    for (int kind = 0; kind < 2; kind++) begin
      dispatch_count(4);
      execute_batch(0, 4);
      run_cycles(10);
      target = batch[0];
      target.exempt = 1;
      at = cycle + 2;
      if (kind == 0)
        snoop_at(target.line, at);
      else
        probe_at(0, target.seq, target.line, 8'h01, 8'h41, at);
      retire_at(1, at, 1);
      run_cycles(3);
      expect_same_cycle("search and retire", kind == 0 ? "sn" : "sp0", "retire");
      run_cycles(20);
      foreach (report_log[k])
        if (report_log[k].at >= at + 2 && report_log[k].pos == target.pos() && report_log[k].tag == target.rob_tag)
          fail("search and retire: report for the retired load after the stale window");
      quiesce("search and retire");
    end
  endtask

  task automatic case_probe_and_snoop();
    lq_load target;
    longint at;
    $display("[%0d] case: store probe and snoop marking one load", cycle);
    dispatch_count(4);
    execute_batch(0, 4);
    target = batch[2];
    at = cycle + 2;
    probe_at(0, target.seq, target.line, 8'h04, 8'h51, at);
    snoop_at(target.line, at);
    run_cycles(3);
    expect_same_cycle("probe and snoop", "sp0", "sn");
    expect_report("probe and snoop", target, CAUSE_STORE, at, 20);
    quiesce("probe and snoop");
  endtask

  task automatic case_two_probes();
    lq_load target;
    logic [PC_BITS-1:0] pc;
    longint at;
    $display("[%0d] case: two probes marking one load in one cycle", cycle);
    dispatch_count(4);
    execute_batch(0, 4);
    target = batch[3];
    pc = target.pc;
    at = cycle + 2;
    probe_at(0, target.seq - 1, target.line, 8'h01, 8'h5A, at);
    probe_at(1, target.seq, target.line, 8'h80, 8'hA5, at);
    run_cycles(3);
    expect_same_cycle("two probes", "sp0", "sp1");
    expect_report("two probes", target, CAUSE_STORE, at, 20);
    quiesce("two probes");
    run_cycles(30);
    expect_ssid("two probes trained with sp0_ssid", pc, 8'h5A);
    quiesce("two probes");
  endtask

  // Every entry of every bank written by each pipe while each kind of search of its line arrives
  task automatic case_bypass_sweep();
    lq_load target;
    logic [LINE_BITS-1:0] line;
    logic [MASK_BITS-1:0] mask;
    longint at;
    int port;
    int search;
    $display("[%0d] case: load write and a search in one cycle at every position", cycle);
    rob_owed_flush = 0;

    // Keep three banks of younger loads live so that every bank takes its turn
    dispatch_count(3 * LQ_ENTRIES);
    execute_batch(0, 3 * LQ_ENTRIES);
    run_cycles(10);

    // Pair each pipe with each search over nine rounds
    // A position lands on the same bank and entry in every round, because the banks take their
    // turns in a fixed order.
    for (int round = 0; round < 9; round++) begin
      $display("[%0d] bypass sweep round %0d", cycle, round);
      for (int position = 0; position < LQ_BANKS * LQ_ENTRIES; position++) begin
        target = model.live[model.head_seq];
        port = (position + round) % 3;
        search = (position + round / 3) % 3;
        line = fresh_line();
        mask = 8'h01 << ((target.seq + 3 * round) % 8);
        at = cycle + 2;

        // Keep the other pipes busy with lines that match nothing
        for (int other = 0; other < 3; other++)
          if (other != port)
            write_at(target, fresh_line(), 8'hFF, other, at - 1);
        write_at(target, line, mask, port, at);
        if (search == 2)
          snoop_at(line, at);
        else
          probe_at(search, target.seq, line, mask, 8'h61, at);
        expect_report($sformatf("bypass on pipe %0d", port), target, search == 2 ? CAUSE_SNOOP : CAUSE_STORE, at, 20);

        // Retire the marked load so that the next one takes the next position
        target.exempt = 1;
        run_cycles(10);
        retire_at(1, cycle + 1, 1);
        run_cycles(4);
        dispatch_count(1);
        execute_batch(0, 1);
      end
    end
    rob_owed_flush = 1;
    quiesce("bypass sweep");
  endtask

  // Every entry of every bank searched after a write by each pipe, then retired two at a time
  task automatic case_stored_sweep();
    lq_load pair[2];
    logic [LINE_BITS-1:0] lines[2];
    logic [MASK_BITS-1:0] masks[2];
    longint at;
    longint first;
    int slots[2];
    $display("[%0d] case: searches of stored lines and masks at every position", cycle);
    rob_owed_flush = 0;

    // Keep three banks of younger loads live so that every bank takes its turn
    // A slot, counted from the first load under test, then stays on one bank and entry.
    dispatch_count(3 * LQ_ENTRIES);
    execute_batch(0, 3 * LQ_ENTRIES);
    run_cycles(10);
    first = model.head_seq;
    for (int pass = 0; pass < 3; pass++) begin

      // Shift the pairs by one position in each later pass
      if (pass > 0) begin
        retire_at(1, cycle + 1, 0);
        run_cycles(4);
        dispatch_count(1);
        execute_batch(0, 1);
      end

      for (int position = 0; position < LQ_BANKS * LQ_ENTRIES; position += 2) begin
        at = cycle + 2;
        for (int k = 0; k < 2; k++) begin
          pair[k] = model.live[model.head_seq + k];
          slots[k] = int'((pair[k].seq - first) % (LQ_BANKS * LQ_ENTRIES));
          lines[k] = fresh_line();
          masks[k] = 8'h01 << ((slots[k] / 2 + pass) % 8);
          write_at(pair[k], lines[k], masks[k], (slots[k] + pass) % 3, at);
        end

        // Miss with every other mask bit, and with a store younger than the load
        at = cycle + 5;
        for (int k = 0; k < 2; k++)
          probe_at(k, pair[k].seq, lines[k], ~masks[k], 8'h62, at);
        for (int k = 0; k < 2; k++)
          probe_at(1 - k, pair[k].seq + 1, lines[k], masks[k], 8'h65, at + 1);
        run_cycles(17);
        for (int k = 0; k < 2; k++)
          expect_no_report("stored mask, other bits or a younger store", pair[k], at);

        // The written bit hits, the younger load first
        at = cycle + 2;
        probe_at(int'(pair[1].seq % 2), pair[1].seq, lines[1], masks[1], 8'h63, at);
        expect_report("stored mask, younger load", pair[1], CAUSE_STORE, at, 20);
        at = cycle + 2;
        if ((slots[0] / 2) % 3 == 2)
          snoop_at(lines[0], at);
        else
          probe_at(int'(pair[0].seq % 2), pair[0].seq, lines[0], masks[0], 8'h64, at);
        expect_report("stored mask, older load", pair[0], (slots[0] / 2) % 3 == 2 ? CAUSE_SNOOP : CAUSE_STORE, at, 20);

        // Retire both marked loads in one transfer
        for (int k = 0; k < 2; k++)
          pair[k].exempt = 1;
        run_cycles(10);
        retire_at(2, cycle + 1, 1);
        run_cycles(4);

        // Snoop the retired lines, which must mark nothing, and refill the queue
        for (int k = 0; k < 2; k++)
          snoop_at(lines[k], cycle + 1 + k);
        dispatch_count(2);
        execute_batch(0, 2);
      end
    end
    rob_owed_flush = 1;
    quiesce("stored sweep");
  endtask

  // Line with the given filter indices that differs from another line
  function automatic logic [LINE_BITS-1:0] line_with_hashes(logic [BLOOM_INDEX_BITS-1:0] index0,
                                                          logic [BLOOM_INDEX_BITS-1:0] index1,
                                                          logic [LINE_BITS-1:0] avoid);
    for (int upper = 0; upper < (1 << (LINE_BITS - 8)); upper++) begin
      logic [LINE_BITS-1:0] line;
      line[LINE_BITS-1:8] = (LINE_BITS - 8)'(upper);
      line[7:0] = index0 ^ line[15:8] ^ {2'b00, line[21:16]};
      if (bloom_hash1(line) == index1 && line != avoid)
        return line;
    end
    fail($sformatf("no line hashes to %02h and %02h", index0, index1));
    return avoid;
  endfunction

  // Every index of both filter halves tested in each bank, with one line stored
  task automatic case_filter_sweep();
    lq_load target;
    logic [LINE_BITS-1:0] line;
    logic [BLOOM_INDEX_BITS-1:0] index0;
    logic [BLOOM_INDEX_BITS-1:0] index1;
    longint skipped_start;
    longint skipped_end;
    int count;
    $display("[%0d] case: filter indices in every bank", cycle);
    for (int bank = 0; bank < LQ_BANKS; bank++) begin

      // Retire up to the first entry of the next bank, whose filter was cleared on release
      count = LQ_ENTRIES - int'(model.tail_seq % LQ_ENTRIES);
      dispatch_count(count);
      execute_batch(0, count);
      run_cycles(10);
      for (int k = 0; k < count; k += 2)
        retire_at(k + 1 < count ? 2 : 1, cycle + 1 + k / 2, 0);
      run_cycles(count / 2 + 10);
      if (model.live_count() > 0 || model.head_seq % LQ_ENTRIES != 0)
        fail($sformatf("filter sweep: head at %03h, expected a bank start", seq_to_pos(model.head_seq)));

      // Store one line in the fresh bank
      dispatch_count(1);
      target = batch[0];
      line = fresh_line();
      write_at(target, line, 8'hFF, bank % 3, cycle + 1);
      run_cycles(40);
      read_counter(REG_SEARCHES_FILTERED, skipped_start);

      // Probe as a younger store every index of one half, with the other half's index stored
      for (int index = 0; index < BLOOM_HALF_BITS; index++) begin
        index0 = bloom_hash0(line);
        index1 = bloom_hash1(line);
        probe_at(0, target.seq + 1, line_with_hashes(BLOOM_INDEX_BITS'(index), index1, line), 8'hFF, 8'h65,
                 cycle + 1);
        probe_at(1, target.seq + 1, line_with_hashes(index0, BLOOM_INDEX_BITS'(index), line), 8'hFF, 8'h66,
                 cycle + 1);
        run_cycles(1);
      end
      run_cycles(40);
      read_counter(REG_SEARCHES_FILTERED, skipped_end);
      $display("[%0d] filter sweep: bank at %03h skipped %0d of %0d searches", cycle, target.pos(), skipped_end - skipped_start,
               2 * BLOOM_HALF_BITS);
      if (skipped_end - skipped_start != 2 * (BLOOM_HALF_BITS - 1))
        fail($sformatf("filter sweep: %0d searches skipped for load %03h, expected %0d", skipped_end - skipped_start, target.pos(),
                       2 * (BLOOM_HALF_BITS - 1)));
      target.exempt = 1;
      retire_at(1, cycle + 1, 0);
      run_cycles(4);
    end
    quiesce("filter sweep");
  endtask

  // A flush while a report waits on vio_ready, both count_before and count_after its load
  task automatic case_flush_held_report();
    lq_load target;
    lq_load refill;
    longint at;
    longint flush_cycle;
    longint from;
    $display("[%0d] case: a flush while a report waits on vio_ready", cycle);
    dispatch_count(30);
    execute_batch(0, 30);
    target = batch[25];
    vio_ready_value = 0;
    at = cycle + 2;
    probe_at(0, target.seq, target.line, 8'hFF, 8'h61, at);
    expect_report("held report", target, CAUSE_STORE, at, 20);
    run_cycles(4);

    // Flush younger than the report: it stays held
    flush_at(target.seq + 2, cycle + 1);
    run_cycles(12);
    expect_report("report held across a younger flush", target, CAUSE_STORE, cycle - 2, 1);

    // Flush older than the report: it goes, and refilled loads report
    from = batch[20].seq;
    flush_at(from, cycle + 1);
    run_cycles(2);
    flush_cycle = transfer_at["flush"];
    run_cycles(6);
    foreach (report_log[k])
      if (report_log[k].at >= flush_cycle + 2 && report_log[k].pos == target.pos() && report_log[k].tag == target.rob_tag)
        fail("flush of a held report: report still shown two cycles after the flush");
    vio_ready_value = 1;
    dispatch_count(12);
    if (batch.size() > 0 && batch[0].seq != from)
      fail($sformatf("refill after the flush starts at %03h, expected %03h", batch[0].pos(), seq_to_pos(from)));
    execute_batch(0, 12);
    refill = batch[10];
    at = cycle + 2;
    probe_at(1, refill.seq, refill.line, 8'h01, 8'h62, at);
    expect_report("refilled load after flushing a held report", refill, CAUSE_STORE, at, 20);
    quiesce("flush while held");
  endtask

  task automatic case_flush_and_dispatch();
    logic [PC_BITS-1:0] pcs[$];
    dispatch_request_t request;
    longint from;
    $display("[%0d] case: a flush and a dispatch in one cycle", cycle);
    dispatch_count(6);
    from = model.responded_end;
    response_log.delete();
    request.second = 1;
    request.tag0 = take_tag();
    request.tag1 = take_tag();
    request.pc0 = random_pc();
    request.pc1 = random_pc();
    request.at = cycle + 2;
    dispatch_queue.push_back(request);
    flush_at(from - 2, cycle + 2);
    run_cycles(3);
    expect_same_cycle("flush and dispatch", "dispatch", "flush");
    run_cycles(10);
    if (response_log.size() != 0)
      fail("flush and dispatch: the killed dispatch got a response");
    dispatch_count(2);
    if (batch.size() > 0 && batch[0].seq != from - 2)
      fail($sformatf("flush and dispatch: next load at %03h, expected %03h", batch[0].pos(), seq_to_pos(from - 2)));
    quiesce("flush and dispatch");
  endtask

  task automatic case_dispatch_and_training();
    lq_load target;
    logic [PC_BITS-1:0] pc;
    longint at;
    longint stalls_before;
    $display("[%0d] case: dispatch and a training write", cycle);
    dispatch_count(6);
    execute_batch(0, 6);
    target = batch[4];
    pc = target.pc;

    // Dispatch every cycle with the trained PC among others
    gen_dispatch = 1;
    gen_dispatch_rate = 1000;
    gen_two_rate = 1000;
    stalls_before = count_stalls;
    at = cycle + 2;
    probe_at(0, target.seq, target.line, 8'h02, 8'h77, at);
    rob_owed_flush = 1;
    run_cycles(60);
    gen_dispatch = 0;
    if (count_stalls == stalls_before)
      fail("dispatch and training: dispatch never waited for the training write");
    quiesce("dispatch and training");
    run_cycles(10);
    expect_ssid("dispatch after training", pc, 8'h77);
    quiesce("dispatch and training");
  endtask

  task automatic case_retire_and_flush();
    logic [31:0] value;
    longint from;
    $display("[%0d] case: a retire and a flush", cycle);

    // Retire, then flush in the next cycle
    dispatch_count(10);
    execute_batch(0, 10);
    run_cycles(10);
    retire_at(2, cycle + 2, 0);
    flush_at(batch[6].seq, cycle + 3);
    run_cycles(8);
    if (model.head_seq != batch[2].seq || model.tail_seq != batch[6].seq)
      fail("retire then flush: bench model out of step");
    reg_read(REG_HEAD_TAIL, value);
    if (value[9:0] != batch[2].pos() || value[25:16] != batch[6].pos())
      fail($sformatf("retire then flush: HEAD_TAIL %08h, expected head %03h tail %03h", value, batch[2].pos(), batch[6].pos()));

    // Flush, then retire in the next cycle
    from = batch[4].seq;
    flush_at(from, cycle + 2);
    retire_at(1, cycle + 3, 0);
    run_cycles(8);
    reg_read(REG_HEAD_TAIL, value);
    if (value[9:0] != batch[3].pos() || value[25:16] != batch[4].pos())
      fail($sformatf("flush then retire: HEAD_TAIL %08h, expected head %03h tail %03h", value, batch[3].pos(), batch[4].pos()));
    dispatch_count(2);
    if (batch.size() > 0 && batch[0].seq != from)
      fail("flush then retire: next load not at the flush position");
    quiesce("retire and flush");
  endtask

  task automatic test_collisions();
    prepare_pools();
    traffic_off();
    case_write_and_search();
    case_two_writes();
    case_search_and_retire();
    case_probe_and_snoop();
    case_two_probes();
    case_flush_held_report();
    case_flush_and_dispatch();
    case_dispatch_and_training();
    case_retire_and_flush();
    case_bypass_sweep();
    case_stored_sweep();
    case_filter_sweep();
    $display("[%0d] register access and counter update in one cycle: run +test=registers", cycle);
    $display("[%0d] training requests with the training queue full: run +test=review", cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Design-review cases

  // DR1: snoop on three executed loads while the oldest retires
  task automatic case_dr1();
    logic [LINE_BITS-1:0] line;
    longint at;
    $display("[%0d] case DR1: snoop on three executed loads while the oldest retires", cycle);
    dispatch_count(8);
    line = fresh_line();
    write_at(batch[0], line, 8'h01, 0, cycle + 1);
    write_at(batch[1], fresh_line(), 8'hFF, 1, cycle + 1);
    write_at(batch[2], line, 8'h02, 2, cycle + 1);
    write_at(batch[3], line, 8'h04, 0, cycle + 2);
    write_at(batch[4], fresh_line(), 8'hFF, 1, cycle + 2);
    run_cycles(12);
    batch[0].exempt = 1;
    at = cycle + 2;
    snoop_at(line, at);
    retire_at(1, at + 5, 1);
    expect_report("DR1 next oldest after a retire", batch[2], CAUSE_SNOOP, at, 30);
    foreach (report_log[k])
      if (report_log[k].at >= at + 7 && report_log[k].pos == batch[0].pos() && report_log[k].tag == batch[0].rob_tag)
        fail("DR1: report names the retired load");
    quiesce("DR1");
  endtask

  // DR2: store and snoop in one cycle, the snooped load retiring
  task automatic case_dr2();
    lq_load snooped;
    lq_load stored;
    longint at;
    $display("[%0d] case DR2: store and snoop in one cycle, the snooped load retiring", cycle);
    dispatch_count(8);
    execute_batch(0, 8);
    run_cycles(10);
    snooped = batch[0];
    stored = batch[5];
    snooped.exempt = 1;
    at = cycle + 2;
    snoop_at(snooped.line, at);
    probe_at(0, stored.seq - 1, stored.line, 8'h20, 8'h99, at);
    retire_at(1, at + 6, 1);
    expect_report("DR2 store mark kept", stored, CAUSE_STORE, at, 30);
    quiesce("DR2");
    run_cycles(30);
    expect_ssid("DR2 training", stored.pc, 8'h99);
    quiesce("DR2");
  endtask

  // DR4: a report and a response held for cycles, then ready for two
  task automatic case_dr4();
    lq_load target;
    longint at;
    longint accepted_before;
    $display("[%0d] case DR4: a report held, then ready for two cycles", cycle);
    dispatch_count(6);
    execute_batch(0, 6);
    target = batch[3];
    vio_ready_value = 0;
    rob_owed_flush = 0;
    at = cycle + 2;
    probe_at(0, target.seq, target.line, 8'hFF, 8'h44, at);
    run_cycles(14);
    accepted_before = model.reports_accepted;
    vio_ready_value = 1;
    run_cycles(6);
    if (model.reports_accepted - accepted_before != 1)
      fail($sformatf("DR4: %0d reports transferred, expected exactly one", model.reports_accepted - accepted_before));
    rob_owed_flush = 1;
    run_cycles(4);
    quiesce("DR4 report");

    // Responses held on dsp_rsp_ready
    rsp_ready_value = 0;
    response_log.delete();
    for (int k = 0; k < 3; k++) begin
      dispatch_request_t request;
      request.second = 1;
      request.tag0 = take_tag();
      request.tag1 = take_tag();
      request.pc0 = random_pc();
      request.pc1 = random_pc();
      request.at = cycle + 1;
      dispatch_queue.push_back(request);
    end
    run_cycles(12);
    rsp_ready_value = 1;
    run_cycles(2);
    rsp_ready_value = 0;
    run_cycles(3);
    rsp_ready_value = 1;
    run_cycles(12);
    if (response_log.size() != 6)
      fail($sformatf("DR4: %0d loads answered for three dispatches of two, expected 6", response_log.size()));
    if (dispatch_queue.size() != 0)
      fail("DR4: dispatches still waiting");
    quiesce("DR4 responses");
  endtask

  // DR7: a line-crossing load dispatched again as two loads
  task automatic case_dr7();
    lq_load whole;
    lq_load first_half;
    lq_load second_half;
    logic [PC_BITS-1:0] pcs[$];
    logic [LINE_BITS-1:0] line;
    longint at;
    $display("[%0d] case DR7: line-crossing load dispatched as two loads", cycle);
    for (int variant = 0; variant < 3; variant++) begin
      dispatch_count(4);
      execute_batch(0, 2);
      whole = batch[2];

      // The load pipe sends no write; the ROB flushes and rename splits the load
      flush_at(whole.seq, cycle + 1);
      run_cycles(3);
      pcs.delete();
      pcs.push_back(whole.pc);
      pcs.push_back(whole.pc);
      dispatch_pcs(pcs);
      first_half = batch[0];
      second_half = batch[1];
      if (first_half.seq != whole.seq)
        fail("DR7: the split load does not reuse the flushed position");
      line = fresh_line();
      write_at(first_half, line, 8'hC0, 0, cycle + 1);
      write_at(second_half, line + 1'b1, 8'h03, 1, cycle + 1);
      run_cycles(4);
      at = cycle + 2;
      if (variant != 1)
        probe_at(0, first_half.seq, line, 8'h80, 8'h71, at);
      if (variant != 0)
        probe_at(1, first_half.seq, line + 1'b1, 8'h01, 8'h72, at);
      expect_report("DR7 split load", variant == 1 ? second_half : first_half, CAUSE_STORE, at, 20);
      quiesce("DR7");
    end
  endtask

  // DR8: more store violations than the training queue holds
  task automatic case_dr8();
    logic [PC_BITS-1:0] pcs[$];
    lq_load targets[$];
    logic [SSID_BITS-1:0] ids[$];
    longint trainings;
    longint drops;
    longint at;
    int trained;
    $display("[%0d] case DR8: twelve store violations in twelve cycles", cycle);
    clear_counters();
    for (int k = 0; k < 13; k++)
      pcs.push_back(pc_pool[k]);
    dispatch_pcs(pcs);
    targets = batch;
    execute_batch(0, 13);
    run_cycles(6);

    // Youngest first, so that every report is older than the one before
    rob_owed_flush = 0;
    at = cycle + 2;
    for (int k = 0; k < 12; k++) begin
      lq_load target;
      target = targets[12 - k];
      ids.push_back(8'hC0 + 8'(k));
      probe_at(0, target.seq, target.line, 8'hFF, 8'hC0 + 8'(k), at + k);
    end
    run_cycles(40);
    rob_owed_flush = 1;
    run_cycles(10);
    quiesce("DR8");
    run_cycles(40);
    read_counter(REG_TRAININGS, trainings);
    read_counter(REG_TRAIN_DROPS, drops);
    $display("[%0d] DR8: %0d trainings, %0d drops", cycle, trainings, drops);
    if (trainings + drops != 12)
      fail($sformatf("DR8: TRAININGS %0d + TRAIN_DROPS %0d, expected 12", trainings, drops));
    if (drops < 1)
      fail("DR8: no training request was dropped with twelve in twelve cycles");

    // Every request that found room has trained its PC
    trained = 0;
    for (int k = 0; k < 12; k++) begin
      logic [PC_BITS-1:0] one[$];
      one.delete();
      one.push_back(targets[12 - k].pc);
      dispatch_pcs(one);
      if (batch.size() > 0) begin
        if (batch[0].response_ssid == ids[k])
          trained++;
        else if (k < 4)
          fail($sformatf("DR8: request %0d found room but did not train", k));
      end
    end
    if (trained != trainings)
      fail($sformatf("DR8: %0d PCs trained, TRAININGS says %0d", trained, trainings));
    quiesce("DR8");
  endtask

  // A flush while accepted dispatches wait for their response
  task automatic case_flush_waiting_dispatch();
    longint from;
    $display("[%0d] case: a flush while dispatches wait without positions", cycle);
    dispatch_count(4);
    from = model.responded_end;
    rsp_ready_value = 0;
    response_log.delete();
    for (int k = 0; k < 4; k++) begin
      dispatch_request_t request;
      request.second = 1;
      request.tag0 = take_tag();
      request.tag1 = take_tag();
      request.pc0 = random_pc();
      request.pc1 = random_pc();
      request.at = cycle + 1;
      dispatch_queue.push_back(request);
    end
    run_cycles(12);
    flush_at(from, cycle + 1);
    run_cycles(2);
    rsp_ready_value = 1;
    run_cycles(4);
    dispatch_queue.delete();
    run_cycles(10);
    if (response_log.size() != 0)
      fail($sformatf("flush while dispatches wait: %0d killed loads got a response", response_log.size()));
    dispatch_count(2);
    if (batch.size() > 0 && batch[0].seq != from)
      fail("flush while dispatches wait: next load not at the flush position");
    quiesce("flush while dispatches wait");
  endtask

  // A report accepted in the cycle count_after a flush that removes its load
  task automatic case_stale_report();
    lq_load target;
    longint trainings_before;
    longint trainings_after;
    longint at;
    longint flush_cycle;
    $display("[%0d] case: a report accepted in the cycle after a flush", cycle);
    read_counter(REG_TRAININGS, trainings_before);
    dispatch_count(6);
    execute_batch(0, 6);
    target = batch[4];
    vio_ready_value = 0;
    rob_owed_flush = 0;
    at = cycle + 2;
    probe_at(0, target.seq, target.line, 8'hFF, 8'h3C, at);
    expect_report("stale report held", target, CAUSE_STORE, at, 20);
    flush_at(batch[3].seq, cycle + 1);
    run_cycles(1);
    vio_ready_value = 1;
    run_cycles(1);
    flush_cycle = transfer_at["flush"];
    run_cycles(10);
    rob_owed_flush = 1;
    $display("[%0d] stale report: %0d stale reports accepted so far", cycle, model.reports_stale);
    quiesce("stale report");
    run_cycles(30);
    read_counter(REG_TRAININGS, trainings_after);
    if (trainings_after != trainings_before)
      fail("stale report: a stale report trained the store-set table");
    expect_ssid_not("stale report trains nothing", target.pc, 8'h3C);
    quiesce("stale report");
  endtask

  // A report held on vio_ready while an older violation arrives
  task automatic case_older_while_held();
    lq_load younger;
    lq_load older;
    longint at;
    longint release_cycle;
    $display("[%0d] case: a report held while an older violation arrives", cycle);
    dispatch_count(10);
    execute_batch(0, 10);
    younger = batch[8];
    older = batch[3];
    vio_ready_value = 0;
    at = cycle + 2;
    probe_at(0, younger.seq, younger.line, 8'hFF, 8'h13, at);
    expect_report("held younger report", younger, CAUSE_STORE, at, 20);
    probe_at(1, older.seq, older.line, 8'hFF, 8'h14, cycle + 1);
    run_cycles(15);
    vio_ready_value = 1;
    release_cycle = cycle + 1;
    expect_report("older report right after the held one", older, CAUSE_STORE, release_cycle, 3);
    quiesce("older while held");
  endtask

  // Offer one search of the target's line on the given kind of link: 0 snoop, 1 sp0, 2 sp1
  // The sp1 store is one load older where a live load is, since a position before the oldest
  // live epoch counts as the youngest.
  function automatic void search_at(int kind, lq_load target, logic [LINE_BITS-1:0] line, longint at);
    longint from;
    from = (kind == 2 && target.seq > model.head_seq) ? target.seq - 1 : target.seq;
    if (kind == 0)
      snoop_at(line, at);
    else
      probe_at(kind - 1, from, line, 8'h01, 8'h50 + 8'(kind), at);
  endfunction

  function automatic string search_name(int kind);
    return (kind == 0) ? "sn" : $sformatf("sp%0d", kind - 1);
  endfunction

  // Retire unmarked loads up to the end of the current bank
  task automatic retire_to_bank_start();
    int count;
    count = (model.tail_seq % LQ_ENTRIES == 0) ? 0 : LQ_ENTRIES - int'(model.tail_seq % LQ_ENTRIES);
    if (count == 0)
      return;
    dispatch_count(count);
    execute_batch(0, count);
    run_cycles(4);
    for (int k = 0; k < count; k += 2)
      retire_at(k + 1 < count ? 2 : 1, cycle + 1 + k / 2, 0);
    run_cycles(count / 2 + 4);
    if (model.live_count() > 0 || model.head_seq % LQ_ENTRIES != 0)
      fail($sformatf("head at %03h, expected the start of a bank", seq_to_pos(model.head_seq)));
  endtask

  // Model case 3: a flush in each cycle of a search's way to vio_, then the load dispatched again
  task automatic case_flush_search_in_flight();
    lq_load target;
    lq_load again;
    logic [LINE_BITS-1:0] line;
    dispatch_request_t request;
    longint at;
    longint flush_cycle;
    int kind;
    int gap;
    $display("[%0d] case: a flush while a mark is on its way to the output", cycle);
    for (int offset = 0; offset <= 8; offset++) begin
      for (int pass = 0; pass < 4; pass++) begin
        kind = (offset + pass) % 3;
        gap = 1 + pass / 2;

        // Flush from the first entry of a bank, which releases it, or from inside a bank
        if (pass % 2 == 0) begin
          retire_to_bank_start();
          dispatch_count(1);
          target = batch[0];
        end else begin
          dispatch_count(2);
          write_at(batch[0], fresh_line(), 8'hFF, 1, cycle + 1);
          target = batch[1];
        end
        line = fresh_line();

        // Write and search in one cycle, then flush from the load the given cycles later
        at = cycle + 3;
        write_at(target, line, 8'h01, 0, at);
        search_at(kind, target, line, at);
        flush_cycle = at + offset;
        flush_at(target.seq, flush_cycle);

        // Dispatch into the same position in the first or second cycle after the flush
        response_log.delete();
        request.second = 0;
        request.tag0 = take_tag();
        request.tag1 = take_tag();
        request.pc0 = target.pc;
        request.pc1 = '0;
        request.at = flush_cycle + gap;
        dispatch_queue.push_back(request);
        run_cycles(int'(flush_cycle + 24 - cycle));
        if (transfer_at[search_name(kind)] != at || transfer_at["lp0"] != at || transfer_at["flush"] != flush_cycle
            || transfer_at["dispatch"] != flush_cycle + gap)
          fail($sformatf("flush %0d cycles after a search: transfers not in the planned cycles", offset));

        // Only the flushed load was marked, so vio_valid stays low from the second cycle after the flush
        foreach (report_log[k])
          if (report_log[k].at >= flush_cycle + 2)
            fail($sformatf("flush %0d cycles after %s: report %03h tag %03h shown %0d cycles after the flush", offset,
                           search_name(kind), report_log[k].pos, report_log[k].tag, report_log[k].at - flush_cycle));
        if (response_log.size() != 1) begin
          fail($sformatf("flush %0d cycles after a search: the dispatch after it got no response", offset));
          quiesce("flush with a search in flight");
          continue;
        end
        again = response_log[0];
        if (again.seq != target.seq)
          fail($sformatf("flush %0d cycles after a search: load dispatched again at %03h, expected %03h", offset, again.pos(),
                         target.pos()));

        // The new load carries no old mark, and its own search is reported
        write_at(again, line, 8'h01, 2, cycle + 1);
        run_cycles(20);
        expect_no_report("load dispatched again after the flush", again, flush_cycle);
        at = cycle + 2;
        search_at(kind, again, line, at);
        expect_report($sformatf("search after a flush %0d cycles behind %s", offset, search_name(kind)), again,
                      kind == 0 ? CAUSE_SNOOP : CAUSE_STORE, at, 20);
        if (report_log.size() > 0 && report_log[$].at > at + 8)
          fail($sformatf("report for the load dispatched again came %0d cycles after its search", report_log[$].at - at));
        quiesce("flush with a search in flight");
      end
    end
  endtask

  // Model case 5: the ROB retires each load in the first cycle that its contract allows
  task automatic case_retire_at_limit();
    lq_load target;
    logic [LINE_BITS-1:0] line;
    logic [LINE_BITS-1:0] searched;
    longint at;
    longint shown;
    int kind;
    int fillers;
    bit marks;
    bit hold;
    $display("[%0d] case: retire at the limit of the ROB contract", cycle);
    for (int variant = 0; variant < 18; variant++) begin
      kind = variant % 3;
      marks = (variant % 6) < 3 || variant >= 12;
      hold = variant >= 12;

      // Move the oldest load along the queue by retiring a few unmarked ones
      fillers = 1 + (variant * 7) % 19;
      dispatch_count(fillers + 1);
      execute_batch(0, fillers);
      for (int k = 0; k < fillers; k += 2)
        retire_at(k + 1 < fillers ? 2 : 1, cycle + 1 + k / 2, 0);
      run_cycles(fillers / 2 + 4);
      target = batch[fillers];
      if (model.head_seq != target.seq)
        fail($sformatf("retire at the limit: load %03h is not the oldest", target.pos()));

      // Write and search in one cycle; a search that cannot mark uses a line aliasing in the filter
      line = fresh_line();
      searched = marks ? line : line ^ alias_steps[variant % 4];
      at = cycle + 2;
      write_at(target, line, 8'h01, variant % 3, at);
      search_at(kind, target, searched, at);
      if (hold) begin
        run_cycles(int'(at + 5 - cycle));
        vio_ready_value = 0;
      end

      // Rule 4 allows the retire in cycle at + 9, rule 3 holds it while vio_valid is high, and rule 1
      // turns it into a flush once a report for the load is taken
      run_cycles(int'(at + 8 - cycle));
      if (!model.owed_valid)
        retire_at(1, at + 9, 0);
      if (hold) begin
        run_cycles(8);
        vio_ready_value = 1;
      end
      for (int waited = 0; waited < 24; waited++) begin
        if (model.owed_valid)
          foreach (rob_queue[k])
            if (!rob_queue[k].flush) begin
              rob_queue.delete(k);
              break;
            end
        run_cycles(1);
      end
      if (transfer_at[search_name(kind)] != at)
        fail($sformatf("retire at the limit: %s not transferred in cycle %0d", search_name(kind), at));

      // A marked load is reported by at + 8 and flushed, never retired
      if (marks) begin
        shown = -1;
        foreach (report_log[k])
          if (shown < 0 && report_log[k].at >= at && report_log[k].pos == target.pos() && report_log[k].tag == target.rob_tag)
            shown = report_log[k].at;
        if (shown < 0 || shown > at + 8)
          fail($sformatf("retire at the limit: %s on load %03h in cycle %0d, report %s", search_name(kind), target.pos(), at,
                         shown < 0 ? "never shown" : $sformatf("first shown %0d cycles later", shown - at)));
        else if (hold)
          $display("[%0d] retire at the limit: %s report for load %03h shown %0d cycles after the search, held", cycle,
                   search_name(kind), target.pos(), shown - at);
        else
          $display("[%0d] retire at the limit: %s report for load %03h shown %0d cycles after the search", cycle,
                   search_name(kind), target.pos(), shown - at);
        if (target.retired || transfer_at["retire"] >= at)
          fail($sformatf("retire at the limit: marked load %03h retired", target.pos()));
        if (!target.removed)
          fail($sformatf("retire at the limit: marked load %03h was not flushed", target.pos()));
      end else begin
        if (!target.retired || transfer_at["retire"] != at + 9)
          fail($sformatf("retire at the limit: unmarked load %03h not retired in cycle %0d", target.pos(), at + 9));
        expect_no_report("retire at the limit, no mark", target, at);
      end
      quiesce("retire at the limit");
    end
  endtask

  task automatic test_review();
    prepare_pools();
    traffic_off();
    case_dr1();
    case_dr2();
    $display("[%0d] case DR3 is the flush of a held report", cycle);
    case_flush_held_report();
    case_dr4();
    case_dr7();
    case_dr8();
    case_flush_waiting_dispatch();
    case_stale_report();
    case_older_while_held();
    case_write_and_search();
    case_flush_search_in_flight();
    case_retire_at_limit();
  endtask

  // ---------------------------------------------------------------------------
  // Register port and counters

  task automatic test_registers();
    logic [31:0] value;
    longint count_before;
    longint count_after;
    longint sent;
    prepare_pools();
    traffic_off();

    // Reset values
    reg_expect(REG_CTRL, 32'h7, "reset value of CTRL");
    reg_read(REG_STATUS, value);
    if (value[3:0] !== 4'b0001)
      fail($sformatf("STATUS after reset %08h, expected queue empty only", value));
    reg_expect(REG_HEAD_TAIL, 32'h0, "reset value of HEAD_TAIL");
    for (int address = REG_LOADS_DISPATCHED; address <= REG_DISPATCH_STALLS; address++)
      reg_expect(6'(address), 32'h0, "reset value of a counter");

    // Unmapped addresses read 0 and ignore writes
    reg_write(6'h03, 32'hFFFFFFFF);
    reg_write(6'h10, 32'h12345678);
    reg_write(6'h3F, 32'hA5A5A5A5);
    reg_expect(6'h03, 32'h0, "unmapped 03");
    reg_expect(6'h10, 32'h0, "unmapped 10");
    reg_expect(6'h3F, 32'h0, "unmapped 3F");
    reg_expect(REG_CTRL, 32'h7, "CTRL after unmapped writes");
    for (int address = REG_LOADS_DISPATCHED; address <= REG_DISPATCH_STALLS; address++)
      reg_expect(6'(address), 32'h0, "counter after unmapped writes");

    // Every counter takes a written value
    for (int address = REG_LOADS_DISPATCHED; address <= REG_DISPATCH_STALLS; address++) begin
      logic [31:0] pattern;
      pattern = {8'(address), 8'hA5, 8'(address * 7), 8'h5A};
      reg_write(6'(address), pattern);
      reg_expect(6'(address), pattern, "counter write");
      reg_write(6'(address), ~pattern);
      reg_expect(6'(address), ~pattern, "counter write");
    end
    reg_write(REG_HEAD_TAIL, 32'hFFFFFFFF);
    reg_expect(REG_HEAD_TAIL, 32'h0, "HEAD_TAIL is read-only");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_read(REG_STATUS, value);
    if (value[3:0] !== 4'b0001)
      fail($sformatf("STATUS changed by a write: %08h", value));
    clear_counters();

    // Every event counted once
    dispatch_count(7);
    execute_batch(0, 7);
    probe_at(0, batch[5].seq, batch[5].line, 8'h01, 8'h66, cycle + 1);
    probe_at(1, batch[6].seq, alias_line(), 8'h01, 8'h67, cycle + 1);
    run_cycles(30);
    snoop_at(batch[1].line, cycle + 1);
    run_cycles(20);
    retire_at(1, cycle + 1, 0);
    run_cycles(12);
    quiesce("counted events");
    check_counters("counted events", 1);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail("STATUS bit 0 not set with the queue empty");

    // HEAD_TAIL and the empty flag with loads live
    dispatch_count(5);
    execute_batch(0, 5);
    retire_at(2, cycle + 1, 0);
    run_cycles(10);
    reg_read(REG_HEAD_TAIL, value);
    if (value[9:0] != batch[2].pos() || value[25:16] != seq_to_pos(batch[4].seq + 1))
      fail($sformatf("HEAD_TAIL %08h, expected head %03h tail %03h", value, batch[2].pos(), seq_to_pos(batch[4].seq + 1)));
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS bit 0 set with loads live");
    quiesce("head and tail");

    // Counter enable off
    clear_counters();
    reg_write(REG_CTRL, 32'h5);
    reg_expect(REG_CTRL, 32'h5, "CTRL write");
    dispatch_count(4);
    execute_batch(0, 4);
    snoop_at(alias_line(), cycle + 1);
    run_cycles(10);
    quiesce("counters off");
    for (int address = REG_LOADS_DISPATCHED; address <= REG_DISPATCH_STALLS; address++)
      reg_expect(6'(address), 32'h0, "counter with counting disabled");
    reg_write(REG_CTRL, 32'h7);
    run_cycles(10);
    clear_counts();

    // Training enable off
    begin
      lq_load target;
      reg_write(REG_CTRL, 32'h3);
      run_cycles(10);
      model.training_enable = 0;
      dispatch_count(4);
      execute_batch(0, 4);
      target = batch[2];
      probe_at(0, target.seq, target.line, 8'h01, 8'hEE, cycle + 1);
      expect_report("training disabled", target, CAUSE_STORE, cycle, 20);
      quiesce("training disabled");
      run_cycles(30);
      reg_expect(REG_TRAININGS, 32'h0, "TRAININGS with training disabled");
      reg_expect(REG_TRAIN_DROPS, 32'h0, "TRAIN_DROPS with training disabled");
      expect_ssid_not("training disabled", target.pc, 8'hEE);
      quiesce("training disabled");
      reg_write(REG_CTRL, 32'h7);
      run_cycles(10);
      model.training_enable = 1;
      clear_counts();
    end

    // A store report accepted while CTRL is written still trains, whether or not the filters change
    for (int offset = 0; offset < 48; offset++) begin
      lq_load target;
      logic [SSID_BITS-1:0] id;
      dispatch_count(4);
      execute_batch(0, 4);
      target = batch[2];
      id = 8'h80 + 8'(offset);
      gen_dispatch = 1;
      gen_dispatch_rate = 1000;
      gen_two_rate = 1000;
      fork
        reg_write(REG_CTRL, (offset < 24) ? 32'h6 : 32'h7);
        begin
          run_cycles(offset % 24);
          probe_at(0, target.seq, target.line, 8'h01, id, cycle + 1);
        end
      join
      expect_report("training during a CTRL write", target, CAUSE_STORE, cycle - 40, 40);
      gen_dispatch = 0;
      quiesce("training during a CTRL write");
      run_cycles(30);
      expect_ssid($sformatf("training during a CTRL write of %0d, probe %0d cycles into the access", (offset < 24) ? 6 : 7,
                            offset % 24), target.pc, id);
      quiesce("training during a CTRL write");
      reg_write(REG_CTRL, 32'h7);
    end

    // Counters wrap at 2^32
    reg_write(REG_SNOOPS, 32'hFFFFFFFE);
    run_cycles(4);
    for (int k = 0; k < 3; k++)
      snoop_at(alias_line(), cycle + 1 + k);
    run_cycles(20);
    reg_expect(REG_SNOOPS, 32'h1, "SNOOPS after wrapping");

    // A write during counting wins, and reads never run ahead
    gen_snoops = 1;
    gen_snoop_rate = 1000;
    gen_true_snoop = 0;
    gen_hot_snoop = 0;
    run_cycles(20);
    read_counter(REG_SNOOPS, count_before);
    read_counter(REG_SNOOPS, count_after);
    if (count_after <= count_before)
      fail("SNOOPS does not rise while snoops flow");
    sent = count_snoops;
    reg_write(REG_SNOOPS, 32'h1000);
    read_counter(REG_SNOOPS, count_after);
    gen_snoops = 0;
    run_cycles(10);
    if (count_after < 32'h1000 || count_after > 32'h1000 + (count_snoops - sent))
      fail($sformatf("SNOOPS %0h after writing 1000 during counting, %0d snoops since", count_after, count_snoops - sent));
    read_counter(REG_SNOOPS, count_before);
    if (count_before < count_after)
      fail("SNOOPS fell after the write");

    // Filter statistics with all four banks live
    clear_counters();
    begin
      logic [LINE_BITS-1:0] present;
      logic [LINE_BITS-1:0] absent;
      longint filtered;
      dispatch_count(3 * LQ_ENTRIES + 10);
      present = fresh_line();
      for (int k = 0; k < 3 * LQ_ENTRIES + 10; k++)
        write_at(batch[k], present, 8'h01, k % 3, cycle + 1);
      run_cycles(80);

      // A line whose first hash matches no written line misses every filter
      do
        absent = fresh_line();
      while (bloom_hash0(absent) == bloom_hash0(present) || bloom_hash1(absent) == bloom_hash1(present));
      reg_write(REG_SEARCHES_FILTERED, '0);
      run_cycles(6);
      probe_at(0, batch[0].seq, absent, 8'h01, 8'h01, cycle + 1);
      snoop_at(absent, cycle + 2);
      run_cycles(20);
      read_counter(REG_SEARCHES_FILTERED, filtered);
      if (filtered != 8)
        fail($sformatf("SEARCHES_FILTERED %0d for a probe and a snoop missing four filters, expected 8", filtered));
      probe_at(0, batch[0].seq, present ^ alias_steps[0], 8'h01, 8'h02, cycle + 1);
      snoop_at(present ^ alias_steps[1], cycle + 2);
      run_cycles(20);
      read_counter(REG_SEARCHES_FILTERED, count_after);
      if (count_after != filtered)
        fail($sformatf("SEARCHES_FILTERED rose by %0d for searches that hit every filter", count_after - filtered));

      // Filters off: every test hits
      reg_write(REG_CTRL, 32'h6);
      run_cycles(6);
      probe_at(0, batch[0].seq, absent, 8'h01, 8'h03, cycle + 1);
      snoop_at(absent, cycle + 2);
      run_cycles(20);
      read_counter(REG_SEARCHES_FILTERED, count_after);
      if (count_after != filtered)
        fail($sformatf("SEARCHES_FILTERED rose by %0d with the filters disabled", count_after - filtered));
      reg_write(REG_CTRL, 32'h7);
      run_cycles(6);

      // A violation behind a filter that is on
      probe_at(1, batch[3 * LQ_ENTRIES].seq, present, 8'h01, 8'h04, cycle + 1);
      expect_report("filter hit", batch[3 * LQ_ENTRIES], CAUSE_STORE, cycle, 20);
      quiesce("filters");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic traffic_for(input int cycles);
    traffic_random(1);
    run_cycles(cycles);
  endtask

  // rst_n in mid-traffic, with an access on every link in the first cycle count_after it
  task automatic reset_core_mid_traffic(input int length);
    logic [31:0] value;
    lq_load first;
    longint released;
    traffic_for(300 + random_below(300));

    // Turn training off under traffic
    // The write can land in any clk cycle between the rise of reg_req and the rise of reg_ack,
    // so a store report taken in that window may or may not train.
    fork
      reg_write(REG_CTRL, 32'h3);
      begin
        wait (reg_req);
        model.training_unsure = 1;
        wait (reg_ack);
        model.training_enable = 0;
        model.training_unsure = 0;
      end
    join
    reg_write(REG_SNOOPS, 32'h55);
    pulse_rst_n(length);
    traffic_off();
    released = cycle;

    // Offer a dispatch, two probes and a snoop from the first cycle count_after release
    begin
      dispatch_request_t request;
      request.second = 1;
      request.tag0 = take_tag();
      request.tag1 = take_tag();
      request.pc0 = pc_pool[1];
      request.pc1 = pc_pool[2];
      request.at = 0;
      dispatch_queue.push_back(request);
      probe_at(0, 0, alias_line(), 8'h01, 8'h01, 0);
      probe_at(1, 0, alias_line(), 8'h01, 8'h02, 0);
      snoop_at(alias_line(), 0);
      response_log.delete();
    end
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1)
      $display("[%0d] STATUS read right after rst_n shows %08h", cycle, value);
    wait_open("rst_n in mid-traffic");
    run_cycles(10);
    if (response_log.size() != 2)
      fail("first dispatch after rst_n got no response");
    else if (response_log[0].pos() != 0 || response_log[0].response_ssid != 0 || response_log[1].response_ssid != 0)
      fail($sformatf("first dispatch after rst_n: position %03h IDs %02h %02h, expected 000 00 00",
                     response_log[0].pos(), response_log[0].response_ssid, response_log[1].response_ssid));
    reg_expect(REG_CTRL, 32'h7, "CTRL after rst_n");
    reg_read(REG_SNOOPS, value);
    if (value != 1)
      fail($sformatf("SNOOPS after rst_n and one snoop reads %0d, expected 1", value));
    reg_read(REG_LOADS_DISPATCHED, value);
    if (value != 2)
      fail($sformatf("LOADS_DISPATCHED after rst_n and one dispatch reads %0d, expected 2", value));
    quiesce("after rst_n");
    clear_counts();
    begin
      longint value_long;
      read_counter(REG_LOADS_DISPATCHED, value_long);
      count_loads_accepted = value_long;
      base_loads_responded = model.loads_responded - value_long;
      read_counter(REG_LOAD_WRITES, value_long);
      count_writes = value_long;
      read_counter(REG_STORE_PROBES, value_long);
      count_probes = value_long;
      read_counter(REG_SNOOPS, value_long);
      count_snoops = value_long;
    end
  endtask

  // reg_rst_n in mid-traffic: the queue runs on, an access right count_after works
  task automatic reset_register_port_mid_traffic();
    longint count_before;
    logic [31:0] value;
    traffic_random(1);
    run_cycles(200);
    read_counter(REG_LOAD_WRITES, count_before);
    fork
      begin
        logic [31:0] ignored;
        bit done;
        reg_access(0, REG_LOAD_WRITES, '0, ignored, done);
        if (done)
          $display("[%0d] access finished before reg_rst_n", cycle);
      end
      begin
        repeat (1 + random_below(3))
          @(posedge reg_clk);
        pulse_reg_rst_n(REG_RST_CYCLES);
      end
    join
    reg_read(REG_LOAD_WRITES, value);
    if (longint'(value) < count_before)
      fail("LOAD_WRITES fell across reg_rst_n");
    run_cycles(200);
    quiesce("reg_rst_n mid-traffic");
  endtask

  // trst_n in mid-traffic, during an IDCODE read
  task automatic reset_tap_mid_traffic();
    logic [31:0] value;
    traffic_random(1);
    fork
      begin
        logic [31:0] ignored;
        tap_read_idcode(ignored);
      end
      begin
        repeat (3 + random_below(20))
          @(posedge tck);
        pulse_trst_n(TRST_CYCLES);
      end
    join
    tap_idcode_after_reset(value);
    if (value !== idcode_value)
      fail($sformatf("IDCODE after trst_n reads %08h, expected %08h", value, idcode_value));
    run_cycles(100);
    quiesce("trst_n mid-traffic");
  endtask

  // One register write with reg_rst_n at each reg_clk cycle of the handshake
  task automatic sweep_register_resets();
    logic [31:0] value;
    for (int offset = 0; offset < 14; offset++) begin
      bit done;
      logic [31:0] ignored;
      reg_write(REG_FLUSHES, 32'h100);
      fork
        reg_access(1, REG_FLUSHES, 32'h200 + offset, ignored, done);
        begin
          repeat (offset)
            @(posedge reg_clk);
          pulse_reg_rst_n(REG_RST_CYCLES);
        end
      join
      // The first reg_clk cycle count_after release
      if (reg_ack)
        fail($sformatf("reg_rst_n at handshake cycle %0d: reg_ack high after release", offset));
      reg_read(REG_FLUSHES, value);
      if (value != 32'h100 && value != 32'h200 + offset)
        fail($sformatf("reg_rst_n at handshake cycle %0d: FLUSHES reads %08h", offset, value));
      if (reg_ack)
        fail("reg_ack left high");
    end
    $display("[%0d] reg_rst_n swept over 14 handshake cycles, %0d accesses abandoned", cycle, reg_abandoned);
  endtask

  // A CTRL read abandoned by reg_rst_n in reg_clk cycles 2 to 6, at four clk phases
  // reg_rst_n falls with reg_req, in the cycles in which the core side has done the read and its
  // acknowledge is on the way back, and is held for its minimum length.
  task automatic sweep_ack_on_register_resets();
    for (int step = 0; step < 4; step++) begin
      if (step > 0) begin
        reg_shift = clk_period * 0.3;
        repeat (2)
          @(posedge reg_clk);
      end
      for (int at = 2; at <= 6; at++) begin
        string what;
        real point;
        logic [31:0] pattern;
        what = $sformatf("reg_rst_n in cycle %0d of a CTRL read, phase step %0d", at, step);
        point = reg_period * (0.1 + 0.2 * ((at + step) % 5));

        // Raise the read in reg_clk cycle 0
        @(negedge reg_clk);
        reg_we = 1'b0;
        reg_addr = REG_CTRL;
        reg_wdata = '0;
        reg_req = 1'b1;

        // Assert reg_rst_n and drop reg_req in cycle at
        repeat (at)
          @(posedge reg_clk);
        #(point);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        ack_quiet_edges = 0;
        ack_quiet_what = what;
        #(0.01);
        if (reg_ack)
          fail($sformatf("%s: reg_ack still high after reg_rst_n fell", what));
        ack_quiet = 1;
        repeat (REG_RST_CYCLES)
          @(posedge reg_clk);
        #(point);
        reg_rst_n = 1'b1;

        // Write and read back CTRL from the first cycle after release
        pattern = 32'((at + step) % 8);
        reg_write(REG_CTRL, pattern);
        reg_expect(REG_CTRL, pattern, what);
      end
    end
    reg_write(REG_CTRL, 32'h7);
    $display("[%0d] reg_ack stayed low after reg_rst_n on a CTRL read in cycles 2 to 6, at four phases", cycle);
  endtask

  // Assert reg_rst_n now with reg_req falling, and release it after its minimum length
  // The requester is in reset, so it may drive any fields while reg_req is low.
  task automatic reset_register_requester(input logic [31:0] data_in_reset, input real point, input string what);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_wdata = data_in_reset;
    ack_quiet_edges = 0;
    ack_quiet_what = what;
    #(0.01);
    if (reg_ack)
      fail($sformatf("%s: reg_ack still high after reg_rst_n fell", what));
    ack_quiet = 1;
    repeat (REG_RST_CYCLES)
      @(posedge reg_clk);
    #(point);
    reg_rst_n = 1'b1;
  endtask

  // Write, then assert reg_rst_n hold edges after the edge that first samples reg_ack high
  // reg_ack is sampled half a reg_clk cycle before each rising edge, as the requester's own flop
  // sees it. The snoop counts at the rise of reg_req and at that sample bound a SNOOPS write.
  task automatic write_then_reset(input logic [5:0] address, input logic [31:0] data,
                                  input logic [31:0] data_in_reset, input int hold, input real point,
                                  input string what, output longint snoops_at_request,
                                  output longint snoops_at_ack);
    int waited;

    // Raise the write
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    snoops_at_request = count_snoops;
    snoops_at_ack = count_snoops;

    // Wait for reg_ack
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 4000);
    if (!reg_ack) begin
      fail($sformatf("%s: no reg_ack for the write", what));
      reg_req = 1'b0;
      return;
    end
    snoops_at_ack = count_snoops;

    // Keep reg_req high through the sampling edge and hold edges more
    repeat (hold + 1)
      @(posedge reg_clk);
    #(point);
    if (!reg_ack)
      fail($sformatf("%s: reg_ack fell while reg_req was high", what));
    reset_register_requester(data_in_reset, point, what);
  endtask

  // A write acknowledged before reg_rst_n is carried out once, at 0 to 4 edges of hold and three phases
  // The requester keeps reg_req high for a while after it samples reg_ack, then lowers it as reg_rst_n
  // falls and, in reset, leaves a write of 0 on the pins. A CTRL write of 5 must read 5 after the
  // release. A SNOOPS write of 0, with a snoop taken every clk cycle, must count every snoop taken
  // after its reg_ack.
  task automatic sweep_resets_after_register_ack();
    for (int step = 0; step < 3; step++) begin
      if (step > 0) begin
        reg_shift = clk_period * 0.3;
        repeat (2)
          @(posedge reg_clk);
      end
      for (int hold = 0; hold <= 4; hold++) begin
        string what;
        real point;
        longint since_request;
        longint since_ack;
        longint value;
        point = reg_period * (0.1 + 0.2 * ((hold + step) % 5));

        // CTRL written with 5, then 0 on the pins in reset
        what = $sformatf("reg_rst_n %0d edges after the reg_ack of a CTRL write, phase step %0d", hold, step);
        reg_write(REG_CTRL, 32'h7);
        write_then_reset(REG_CTRL, 32'h5, 32'h0, hold, point, what, since_request, since_ack);
        reg_expect(REG_CTRL, 32'h5, what);

        // SNOOPS written with 0 while snoops flow
        what = $sformatf("reg_rst_n %0d edges after the reg_ack of a SNOOPS write, phase step %0d", hold, step);
        reg_write(REG_CTRL, 32'h7);
        gen_snoops = 1;
        gen_snoop_rate = 1000;
        gen_true_snoop = 0;
        gen_hot_snoop = 0;
        run_cycles(8);
        write_then_reset(REG_SNOOPS, 32'h0, 32'h0, hold, point, what, since_request, since_ack);
        gen_snoops = 0;
        run_cycles(8);
        read_counter(REG_SNOOPS, value);
        if (value < count_snoops - since_ack || value > count_snoops - since_request)
          fail($sformatf("%s: SNOOPS reads %0d, expected %0d to %0d", what, value, count_snoops - since_ack,
                         count_snoops - since_request));
      end
    end
    reg_write(REG_CTRL, 32'h7);
    $display("[%0d] acknowledged CTRL and SNOOPS writes kept across reg_rst_n after 0 to 4 edges of hold", cycle);
  endtask

  // A CTRL write first sampled at the last reg_clk edge before reg_rst_n, at three phases
  // The requester raises a write of 3 shortly before that edge and, in reset, drives 0 on reg_wdata.
  // The abandoned write may or may not take effect, so CTRL must read 6 or 3, and never 0.
  task automatic sweep_resets_on_register_request();
    for (int step = 0; step < 3; step++) begin
      if (step > 0) begin
        reg_shift = clk_period * 0.3;
        repeat (2)
          @(posedge reg_clk);
      end
      for (int offset = 0; offset < 9; offset++) begin
        string what;
        real rise;
        real point;
        logic [31:0] value;
        rise = reg_period * (0.55 + 0.15 * (offset % 3));
        point = reg_period * (0.1 + 0.4 * (offset / 3));
        what = $sformatf("reg_rst_n %0.2f ns after the first edge of a CTRL write, raised %0.2f ns before it, phase step %0d",
                         point, reg_period - rise, step);
        reg_write(REG_CTRL, 32'h6);
        reg_expect(REG_CTRL, 32'h6, what);

        // Raise the write shortly before the edge
        @(posedge reg_clk);
        #(rise);
        reg_we = 1'b1;
        reg_addr = REG_CTRL;
        reg_wdata = 32'h3;
        reg_req = 1'b1;

        // Assert reg_rst_n in the cycle after it
        @(posedge reg_clk);
        #(point);
        reset_register_requester(32'h0, point, what);
        reg_read(REG_CTRL, value);
        if (value != 32'h6 && value != 32'h3)
          fail($sformatf("%s: CTRL reads %08h, expected 00000006 or 00000003", what, value));
      end
    end
    reg_write(REG_CTRL, 32'h7);
    $display("[%0d] CTRL writes abandoned in their first reg_clk cycle left 6 or 3, at three phases", cycle);
  endtask

  // rst_n at each reg_clk cycle of a register access
  task automatic sweep_core_resets_on_register();
    logic [31:0] value;
    for (int offset = 0; offset < 12; offset++) begin
      bit done;
      int length;
      length = (offset % 3 == 0) ? RST_CYCLES : RST_CYCLES * 4;
      reg_write(REG_CTRL, 32'h5);
      fork
        begin
          reg_access(offset % 2, REG_CTRL, 32'h3, value, done);
          if (!done)
            fail($sformatf("rst_n at access cycle %0d: the access was never acknowledged", offset));
        end
        begin
          repeat (offset)
            @(posedge reg_clk);
          pulse_rst_n(length);
        end
      join
      if (offset % 2 == 0 && value != 32'h7 && value != 32'h5)
        fail($sformatf("rst_n at access cycle %0d: CTRL read %08h, expected 7 (or 5 before the reset)", offset, value));
      wait_open("rst_n on a register access");
      reg_read(REG_CTRL, value);
      if (offset % 2 == 1 && value != 32'h3 && value != 32'h7)
        fail($sformatf("rst_n at access cycle %0d: CTRL %08h after the write", offset, value));
      reg_write(REG_CTRL, 32'h7);
    end
    $display("[%0d] rst_n swept over 12 register access cycles", cycle);
  endtask

  // CTRL writes and reads raised during rst_n, with the release in each clk cycle of a reg_clk cycle
  // rst_n is released 3 or 4 reg_clk cycles after the request, so the request waits for the core
  // for one reg_clk cycle more at the longer hold, and the core side takes access fields held for
  // an odd and for an even number of cycles. The write must read back its data after the release.
  // The read must return the reset value 7 and leave CTRL at 7, although reg_wdata carries other data.
  task automatic sweep_register_requests_in_core_reset();
    for (int offset = 0; offset < 4; offset++) begin
      for (int hold = 3; hold <= 4; hold++) begin
        for (int write = 0; write <= 1; write++) begin
          string kind;
          string what;
          logic [31:0] pattern;
          logic [31:0] value;
          bit done;
          kind = write ? "write" : "read";
          pattern = 32'(2 + (offset + hold + write) % 3);
          what = $sformatf("CTRL %s raised in rst_n, released %0d reg_clk and %0d clk cycles later", kind, hold,
                           offset);
          reg_write(REG_CTRL, 32'h5);

          // Assert rst_n two reg_clk cycles before the request, so that it has taken effect
          @(posedge reg_clk);
          @(posedge clk);
          #(clk_period * 0.5);
          rst_n = 1'b0;
          repeat (2)
            @(posedge reg_clk);

          // Raise the access, and release rst_n hold reg_clk edges and offset clk cycles later
          fork
            reg_access(write, REG_CTRL, pattern, value, done);
            begin
              @(negedge reg_clk);
              repeat (hold) begin
                @(posedge reg_clk);
                if (reg_ack)
                  fail($sformatf("%s: reg_ack high while rst_n is asserted", what));
              end
              repeat (offset + 1)
                @(posedge clk);
              #(clk_period * 0.5);
              rst_n = 1'b1;
            end
          join
          if (!done)
            fail($sformatf("%s: the access was never acknowledged", what));

          // Read CTRL back
          if (write) begin
            reg_expect(REG_CTRL, pattern, what);
          end else begin
            if (value !== 32'h7)
              fail($sformatf("%s: the read returned %08h, expected the reset value 00000007", what, value));
            reg_expect(REG_CTRL, 32'h7, what);
          end
        end
      end
    end
    reg_write(REG_CTRL, 32'h7);
    wait_open("register accesses raised in rst_n");
    $display("[%0d] CTRL writes and reads raised in rst_n carried out after releases in four clk cycles", cycle);
  endtask

  // trst_n and rst_n at each tck cycle of a status read
  task automatic sweep_tap_resets();
    logic [31:0] value;
    for (int offset = 0; offset < 19; offset++) begin
      fork
        begin
          logic [3:0] ignored;
          tap_status(ignored);
        end
        begin
          repeat (offset)
            @(posedge tck);
          pulse_trst_n(TRST_CYCLES);
        end
      join
      tap_idcode_after_reset(value);
      if (value !== idcode_value)
        fail($sformatf("trst_n at tck cycle %0d: IDCODE reads %08h after reset", offset, value));
    end
    for (int offset = 0; offset < 19; offset++) begin
      logic [3:0] status;
      fork
        tap_status(status);
        begin
          repeat (offset)
            @(posedge tck);
          pulse_rst_n(RST_CYCLES);
        end
      join
      if (status[0] || status[1] || status[3])
        fail($sformatf("rst_n at tck cycle %0d: MBIST_STATUS %04b, expected idle", offset, status));
      tap_read_idcode(value);
      if (value !== idcode_value)
        fail($sformatf("rst_n at tck cycle %0d: IDCODE reads %08h", offset, value));
      wait_open("rst_n on a TAP transfer");
    end
    $display("[%0d] trst_n and rst_n swept over 19 tck cycles of a status read", cycle);
  endtask

  // test_mode takes both resets past their synchronizers and holds the TAP in reset
  task automatic resets_in_test_mode();
    logic [255:0] shifted;
    logic [31:0] value;
    $display("[%0d] rst_n and reg_rst_n with test_mode high", cycle);
    tap_ir(IR_BYPASS);
    @(negedge clk);
    test_mode = 1'b1;

    // Shift nothing while the TAP is held in reset
    tap_dr(32, 256'hFFFFFFFF, shifted);
    if (shifted[31:0] !== '0)
      fail($sformatf("TAP shifts %08h with test_mode high, expected it held in reset", shifted[31:0]));

    // Without the synchronizer only the distribution and port registers remain, so every link
    // must close within two cycles
    reset_close_cycles = 2;
    traffic_for(200);
    fork
      pulse_rst_n(RST_CYCLES);
      pulse_reg_rst_n(REG_RST_CYCLES);
    join
    traffic_off();
    reg_expect(REG_CTRL, 32'h7, "CTRL after rst_n with test_mode high");
    wait_open("rst_n with test_mode high");
    traffic_for(200);
    quiesce("rst_n with test_mode high");
    @(negedge clk);
    test_mode = 1'b0;
    reset_close_cycles = 4;

    // Leave Test-Logic-Reset with IDCODE selected
    tap_idcode_after_reset(value);
    if (value !== idcode_value)
      fail($sformatf("IDCODE after test_mode reads %08h, expected %08h", value, idcode_value));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    prepare_pools();
    traffic_off();
    tap_logic_reset();
    begin
      logic [255:0] shifted;
      tap_logic_reset();
      tap_dr(32, '0, shifted);
      idcode_value = shifted[31:0];
    end
    if (idcode_value[0] !== 1'b1)
      fail($sformatf("IDCODE %08h has bit 0 clear", idcode_value));
    reg_expect(REG_CTRL, 32'h7, "CTRL after power-on from a random state");

    $display("[%0d] rst_n alone, in mid-traffic, at its minimum length", cycle);
    reset_core_mid_traffic(RST_CYCLES);
    $display("[%0d] reg_rst_n alone, in mid-traffic", cycle);
    reset_register_port_mid_traffic();
    $display("[%0d] trst_n alone, in mid-traffic", cycle);
    reset_tap_mid_traffic();

    // All three together at their minimum lengths
    $display("[%0d] all resets together at their minimum lengths", cycle);
    traffic_for(300);
    fork
      pulse_rst_n(RST_CYCLES);
      pulse_reg_rst_n(REG_RST_CYCLES);
      pulse_trst_n(TRST_CYCLES);
    join
    traffic_off();
    tap_idcode_after_reset(value);
    if (value !== idcode_value)
      fail("IDCODE wrong after all resets");
    reg_expect(REG_CTRL, 32'h7, "CTRL after all resets");
    wait_open("all resets");
    traffic_for(400);
    quiesce("after all resets");

    sweep_register_resets();
    sweep_ack_on_register_resets();
    sweep_resets_after_register_ack();
    sweep_resets_on_register_request();
    sweep_core_resets_on_register();
    sweep_register_requests_in_core_reset();
    sweep_tap_resets();
    resets_in_test_mode();
    traffic_for(300);
    quiesce("end of resets");
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST through the TAP

  logic [149:0] diag_expected = '0;
  bit fault_planted = 0;

  // Wait for the store-set clear and 100 cycles more, then read MBIST_STATUS
  task automatic mbist_status_after_clear(input string what, output logic [3:0] status);
    logic [31:0] value;
    logic [255:0] shifted;
    fork
      tap_ir(IR_MBIST_STATUS);
      wait_open(what);
    join
    reg_read(REG_STATUS, value);
    if (value[3:1] !== 3'b000)
      fail($sformatf("%s: STATUS %08h after the store-set clear, expected no clear, no BIST closure and no BIST done",
                     what, value));
    run_cycles(100);
    tap_dr(4, '0, shifted);
    status = shifted[3:0];
    if (phase != PHASE_OPEN)
      fail($sformatf("%s: links closed", what));
  endtask

  // Update-DR of MBIST_CTRL with 1, update_at clk cycles after rst_n falls
  // The 1 waits in Pause-DR, so that Update-DR comes exactly two tck cycles after the fork. With
  // hold set rst_n stays low until the update (and the write of 0 with lower set) is over.
  task automatic mbist_request_in_reset(input int update_at, input bit hold, input bit lower);
    string what;
    logic [3:0] status;
    logic [255:0] shifted;
    longint fall_cycle;
    longint update_cycle;
    longint release_cycle;
    bit request_done;
    bit ignored;
    what = $sformatf("MBIST_CTRL raised %0d cycles after rst_n fell", update_at);
    if (hold)
      what = {what, ", in reset"};
    if (lower)
      what = {what, ", lowered in reset"};

    // Shift the 1 and wait in Pause-DR
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 1, ignored);
    tap_step(0, 0, ignored);
    request_done = 0;
    fork
      begin
        tap_step(1, 0, ignored);
        tap_step(1, 0, ignored);
        update_cycle = cycle;
        tap_step(0, 0, ignored);
        if (lower)
          tap_dr(1, 256'h0, shifted);
        request_done = 1;
      end
      begin
        repeat (32 - update_at)
          @(posedge clk);
        #(clk_period * 0.4);
        rst_n = 1'b0;
        fall_cycle = cycle;
        repeat (RST_CYCLES)
          @(posedge clk);
        if (hold) begin
          wait (request_done);
          repeat (8)
            @(posedge clk);
        end
        #(clk_period * 0.4);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    $display("[%0d] %s: Update-DR in cycle %0d, rst_n released in cycle %0d", cycle, what, update_cycle - fall_cycle,
             release_cycle - fall_cycle);

    // Expect a refusal once the block is out of reset and the clear, with the links open
    mbist_status_after_clear(what, status);
    if (status !== 4'b1000)
      fail($sformatf("%s: MBIST_STATUS %04b after the store-set clear, expected 1000 (refused)", what, status));
    tap_ir(IR_MBIST_CTRL);
  endtask

  // Requests that meet rst_n or the store-set clear
  task automatic mbist_requests_in_reset();
    logic [3:0] status;
    logic [255:0] shifted;
    $display("[%0d] MBIST requests while rst_n is asserted or the store-set clear runs are refused", cycle);
    tap_ir(IR_MBIST_CTRL);

    // Raise and lower again in reset
    mbist_request_in_reset(8, 1, 1);
    mbist_request_in_reset(26, 1, 1);

    // Raise around the release of a minimum-length reset
    mbist_request_in_reset(20, 0, 0);
    tap_dr(1, 256'h0, shifted);

    // Raise in reset and hold high through the release
    mbist_request_in_reset(4, 1, 0);
    tap_dr(1, 256'h0, shifted);
    mbist_request_in_reset(15, 1, 0);
    tap_dr(1, 256'h0, shifted);

    // Raise in the middle of the store-set clear
    pulse_rst_n(RST_CYCLES);
    run_cycles(60);
    tap_dr(1, 256'h1, shifted);
    if (phase != PHASE_CLEAR)
      fail("MBIST request during the store-set clear: the clear ended before the request was seen");
    mbist_status_after_clear("MBIST_CTRL raised during the store-set clear", status);
    if (status !== 4'b1000)
      fail($sformatf("MBIST_CTRL raised during the store-set clear: MBIST_STATUS %04b, expected 1000 (refused)", status));
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 256'h0, shifted);

    // Hold the level high across the next rst_n, which clears the refusal and makes no new request
    mbist_request_in_reset(30, 1, 0);
    $display("[%0d] MBIST_CTRL held at 1 across rst_n gives no new request", cycle);
    pulse_rst_n(RST_CYCLES);
    mbist_status_after_clear("MBIST_CTRL held at 1 across rst_n", status);
    if (status !== 4'b0000)
      fail($sformatf("MBIST_CTRL held at 1 across rst_n: MBIST_STATUS %04b, expected 0000", status));
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 256'h0, shifted);
    traffic_for(200);
    quiesce("after MBIST requests in reset");
  endtask

  task automatic test_mbist(input bit with_fault);
    logic [3:0] status;
    logic [31:0] value;
    logic [255:0] shifted;
    longint start_cycle;
    longint done_cycle;
    bit done_seen;
    prepare_pools();
    traffic_off();

    // IDCODE after reset, through IR, and BYPASS
    tap_logic_reset();
    tap_dr(32, '0, shifted);
    idcode_value = shifted[31:0];
    $display("[%0d] IDCODE %08h", cycle, idcode_value);
    if (idcode_value[0] !== 1'b1 || idcode_value == 32'hFFFFFFFF)
      fail($sformatf("IDCODE %08h is not a valid identification code", idcode_value));
    tap_read_idcode(value);
    if (value !== idcode_value)
      fail($sformatf("IDCODE through IR reads %08h, after reset %08h", value, idcode_value));
    tap_ir(IR_BYPASS);
    tap_dr(9, 256'h1A5, shifted);
    if (shifted[8:0] !== 9'h14A)
      fail($sformatf("BYPASS shifts %03h for 1A5, expected 14A", shifted[8:0]));
    tap_status(status);
    if (status !== 4'b0000)
      fail($sformatf("MBIST_STATUS after reset %04b, expected 0000", status));

    if (!with_fault) begin
      tap_paused_scans();
      mbist_requests_in_reset();
    end

    // DR11: a request with loads live is refused and the block runs on
    traffic_random(1);
    rob_target = 120;
    run_cycles(300);
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 256'h1, shifted);
    run_cycles(200);
    tap_status(status);
    if (status[3] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("MBIST request with loads live: status %04b, expected refused", status));
    run_cycles(300);
    if (phase != PHASE_OPEN)
      fail("links closed after a refused MBIST request");
    quiesce("refused MBIST");
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 256'h0, shifted);

    // Full program with the queue empty, with a stuck bit in bank 2's odd payload memory and later one in bank 0's
    if (with_fault) begin
      lq_macro_fault_pkg::fault_instance = "u_bank2.u_payload.u_odd.u_macro";
      lq_macro_fault_pkg::fault_address = 21;
      lq_macro_fault_pkg::fault_bit = 40;
      lq_macro_fault_pkg::fault_value = 1'b1;
      lq_macro_fault_pkg::fault_enable = 1'b1;
      diag_expected[15 * 7 +: 15] = {6'd40, 8'd21, 1'b1};
      diag_expected[15 * 3 +: 15] = {6'd18, 8'd9, 1'b1};
    end
    run_cycles(40);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail("STATUS does not show the queue empty before MBIST");
    bist_expected = 1;
    tap_dr(1, 256'h1, shifted);
    begin
      int waited;
      waited = 0;
      while (phase != PHASE_BIST && waited < 400) begin
        run_cycles(1);
        waited++;
      end
    end
    if (phase != PHASE_BIST)
      fail("links did not close when MBIST started");
    start_cycle = (phase == PHASE_BIST) ? bist_enter_cycle : cycle;

    // Offer traffic on every link while closed
    begin
      dispatch_request_t request;
      request.second = 1;
      request.tag0 = take_tag();
      request.tag1 = take_tag();
      request.pc0 = pc_pool[0];
      request.pc1 = pc_pool[1];
      request.at = 0;
      dispatch_queue.push_back(request);
      probe_at(0, 0, alias_line(), 8'h01, 8'h01, 0);
      snoop_at(alias_line(), 0);
    end
    tap_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("MBIST_STATUS %04b while the program runs", status));

    // TAP reset while the program runs: it goes on to its end
    pulse_trst_n(TRST_CYCLES);
    tap_idcode_after_reset(value);
    if (value !== idcode_value)
      fail("IDCODE wrong after trst_n during MBIST");

    // Poll MBIST_STATUS through the TAP and STATUS through the register port
    done_seen = 0;
    done_cycle = 0;
    tap_ir(IR_MBIST_STATUS);
    fork
      begin
        while (!done_seen && cycle < start_cycle + MBIST_LIMIT + 2000) begin
          reg_read(REG_STATUS, value);
          if (value[3] && !done_seen) begin
            done_seen = 1;
            done_cycle = cycle;
          end else if (!value[3] && value[2] !== 1'b1) begin
            fail($sformatf("STATUS %08h during MBIST without links closed", value));
          end
        end
      end
      begin
        logic [255:0] polled;
        bit tap_done;
        tap_done = 0;
        while (!tap_done && cycle < start_cycle + MBIST_LIMIT + 2000) begin
          tap_dr(4, '0, polled);
          if (polled[1]) begin
            tap_done = 1;
            if (!done_seen) begin
              done_seen = 1;
              done_cycle = cycle;
            end
          end else if (polled[0] !== 1'b1) begin
            fail($sformatf("MBIST_STATUS %04b during the program, expected running", polled[3:0]));
          end
        end
      end

      // Move the stuck bit to bank 0's odd memory after two backgrounds
      // Each collar keeps its first fail, so both faults stay on record.
      if (with_fault) begin
        run_cycles(int'(start_cycle + MBIST_CYCLES / 2 - cycle));
        lq_macro_fault_pkg::fault_instance = "u_bank0.u_payload.u_odd.u_macro";
        lq_macro_fault_pkg::fault_address = 9;
        lq_macro_fault_pkg::fault_bit = 18;
        lq_macro_fault_pkg::fault_value = 1'b0;
        $display("[%0d] stuck bit moved to bank 0's odd payload memory", cycle);
      end
    join
    if (!done_seen)
      fail("MBIST never finished");
    $display("[%0d] MBIST done seen on STATUS %0d cycles after the links closed", cycle, done_cycle - start_cycle);
    $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle);
    if (done_cycle - start_cycle >= MBIST_LIMIT)
      fail($sformatf("MBIST took %0d cycles, limit 40000", done_cycle - start_cycle));
    tap_status(status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("MBIST_STATUS %04b after the program, expected done", status));
    if (status[2] !== with_fault)
      fail($sformatf("MBIST_STATUS fail bit %0d, expected %0d", status[2], with_fault));
    tap_ir(IR_MBIST_DIAG);
    tap_dr(150, '0, shifted);
    for (int macro = 0; macro < 10; macro++) begin
      logic [14:0] record;
      logic [14:0] expected;
      record = shifted[15 * macro +: 15];
      expected = diag_expected[15 * macro +: 15];
      $display("[%0d] fail record %0d: %s address %02h bit %0d", cycle, macro, record[0] ? "fail" : "pass", record[8:1],
               record[14:9]);
      if (record[0] !== expected[0] || (expected[0] && record !== expected))
        fail($sformatf("MBIST_DIAG record %0d is %04h, expected %04h", macro, record, expected));
    end

    // Closed until rst_n
    lq_macro_fault_pkg::fault_enable = 1'b0;
    run_cycles(300);
    reg_read(REG_STATUS, value);
    if (value[2] !== 1'b1 || value[3] !== 1'b1)
      fail($sformatf("STATUS %08h after MBIST, expected links closed and done", value));
    pulse_rst_n(RST_CYCLES);
    traffic_off();
    wait_open("rst_n after MBIST");

    // The store-set table is clear again and the payload holds new loads
    begin
      logic [PC_BITS-1:0] pcs[$];
      for (int k = 0; k < 16; k++)
        pcs.push_back(pc_pool[k]);
      dispatch_pcs(pcs);
      foreach (batch[k])
        if (batch[k].response_ssid !== '0)
          fail($sformatf("store-set ID %02h after MBIST and rst_n, expected 00", batch[k].response_ssid));
    end
    quiesce("after MBIST");
    traffic_random(1);
    run_cycles(600);
    quiesce("traffic after MBIST");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  // End the run with its verdict
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("[%0d] %s: %0d model errors, %0d bench errors", cycle, test_name, model.errors, bench_errors);
    if (model.errors == 0 && bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", model.errors + bench_errors);
    $finish;
  endtask

  initial begin
    longint time_limit;
    wait (clocks_set);
    time_limit = 400000;
    #(time_limit * 1.0);
    $display("BENCH FAIL: watchdog at %0d ns in test %s", time_limit, test_name);
    $finish;
  end

  initial begin
    wait (clocks_set);
    $display("[0] test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    power_on();
    case (test_name)
      "workload": test_workload();
      "random": test_random(1);
      "random_snoops": test_random(2);
      "random_short": test_random(3);
      "collisions": test_collisions();
      "review": test_review();
      "registers": test_registers();
      "resets": test_resets();
      "mbist": test_mbist(0);
      "mbist_fault": test_mbist(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run_cycles(20);
    finish_run();
  end

endmodule
