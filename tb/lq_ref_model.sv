// Load queue reference model

`timescale 1ns/1ps

package lq_ref_model_pkg;

  import lq_pkg::*;

  localparam int POS_MASK = (1 << LQ_POS_BITS) - 1;
  localparam int REPORT_BOUND = 8;
  localparam int TRAIN_WINDOW = 16;
  localparam int TRAIN_LATENCY = 24;

  // Position of the load with a given dispatch sequence number
  function automatic logic [LQ_POS_BITS-1:0] seq_to_pos(longint seq);
    longint epoch;
    longint entry;
    epoch = (seq / LQ_ENTRIES) % (1 << EPOCH_BITS);
    entry = seq % LQ_ENTRIES;
    return {epoch[EPOCH_BITS-1:0], entry[ENTRY_BITS-1:0]};
  endfunction

  class lq_load;
    longint seq;
    logic [ROB_TAG_BITS-1:0] rob_tag;
    logic [PC_BITS-1:0] pc;
    longint dispatch_cycle;
    bit responded;
    bit executed;
    longint write_cycle;
    logic [LINE_BITS-1:0] line;
    logic [MASK_BITS-1:0] mask;
    bit violated;
    longint violated_cycle;
    logic [SSID_BITS-1:0] ssid;
    bit snooped;
    longint snooped_cycle;
    bit exempt;
    bit removed;
    bit retired;
    longint removed_cycle;
    longint presented_write;
    longint response_cycle;
    logic [SSID_BITS-1:0] response_ssid;

    function new(longint seq_value, logic [ROB_TAG_BITS-1:0] tag, logic [PC_BITS-1:0] pc_value, longint cycle);
      seq = seq_value;
      rob_tag = tag;
      pc = pc_value;
      dispatch_cycle = cycle;
      responded = 0;
      executed = 0;
      write_cycle = -1;
      line = '0;
      mask = '0;
      violated = 0;
      violated_cycle = -1;
      ssid = '0;
      snooped = 0;
      snooped_cycle = -1;
      exempt = 0;
      removed = 0;
      retired = 0;
      removed_cycle = -1;
      presented_write = -1;
      response_cycle = -1;
      response_ssid = '0;
    endfunction

    function logic [LQ_POS_BITS-1:0] pos();
      return seq_to_pos(seq);
    endfunction

    function bit marked();
      return violated || snooped;
    endfunction

    function longint mark_cycle();
      if (violated && snooped)
        return (violated_cycle < snooped_cycle) ? violated_cycle : snooped_cycle;
      return violated ? violated_cycle : snooped_cycle;
    endfunction
  endclass

  class lq_dispatch;
    longint cycle;
    longint seq0;
    bit second;
    lq_load load0;
    lq_load load1;
  endclass

  class lq_obligation;
    longint search_cycle;
    lq_load target;
    longint deadline;
    bit held;
  endclass

  typedef struct {
    int index;
    longint enqueued;
    logic [SSID_BITS-1:0] value;
    bit sure;
  } train_event_t;

  class lq_ref_model;
    longint cycle;
    lq_load live[longint];
    longint head_seq;
    longint tail_seq;
    longint responded_end;
    lq_load removed_recent[$];
    lq_dispatch pending[$];
    bit owed_valid;
    longint owed_seq;
    lq_obligation obligations[$];

    // Store-set table: zero after the last reset, then the trainings since, in order
    train_event_t ssit_events[$];
    longint train_times[$];
    bit training_enable;
    bit training_unsure;
    longint last_train_enqueued;

    // Report tracking
    bit prev_valid;
    bit prev_ready;
    logic [LQ_POS_BITS-1:0] prev_pos;
    logic [ROB_TAG_BITS-1:0] prev_tag;
    logic [PC_BITS-1:0] prev_pc;
    logic prev_cause;
    longint show_start;
    longint last_hold;
    longint exempt_release;

    bit trace;

    // Results
    int errors;
    int printed;
    string name;
    int max_latency;
    longint latency_samples;
    longint reports_shown;
    longint reports_accepted;
    longint reports_stale;
    longint store_reports;
    longint snoop_reports;
    longint train_requests;
    longint train_sure;
    longint loads_dispatched;
    longint loads_responded;
    longint loads_retired;
    longint flushes;
    longint marks_store;
    longint marks_snoop;

    function new(string model_name);
      name = model_name;
      errors = 0;
      printed = 0;
      max_latency = 0;
      latency_samples = 0;
      trace = 0;
      reset(0);
      clear_statistics();
    endfunction

    function void clear_statistics();
      reports_shown = 0;
      reports_accepted = 0;
      reports_stale = 0;
      store_reports = 0;
      snoop_reports = 0;
      train_requests = 0;
      train_sure = 0;
      loads_dispatched = 0;
      loads_responded = 0;
      loads_retired = 0;
      flushes = 0;
      marks_store = 0;
      marks_snoop = 0;
    endfunction

    function void fail(longint at, string message);
      errors++;
      if (printed < 40) begin
        $display("BENCH FAIL: cycle %0d: %s", at, message);
        printed++;
      end
    endfunction

    // Clear the queue, marks and table as rst_n does
    function void reset(longint at);
      live.delete();
      head_seq = 0;
      tail_seq = 0;
      responded_end = 0;
      removed_recent.delete();
      pending.delete();
      owed_valid = 0;
      owed_seq = 0;
      obligations.delete();
      ssit_events.delete();
      train_times.delete();
      last_train_enqueued = -1000;
      training_enable = 1;
      training_unsure = 0;
      prev_valid = 0;
      prev_ready = 0;
      show_start = -1;
      last_hold = -1000;
      exempt_release = -1000;
      cycle = at;
    endfunction

    // Sequence number of a position, counted from the oldest live epoch
    function longint pos_to_seq(logic [LQ_POS_BITS-1:0] pos);
      logic [LQ_POS_BITS-1:0] head_pos;
      logic [EPOCH_BITS-1:0] epochs;
      head_pos = seq_to_pos(head_seq);
      epochs = pos[LQ_POS_BITS-1:ENTRY_BITS] - head_pos[LQ_POS_BITS-1:ENTRY_BITS];
      return head_seq - (head_seq % LQ_ENTRIES) + longint'(epochs) * LQ_ENTRIES + longint'(pos[ENTRY_BITS-1:0]);
    endfunction

    function lq_load find_live(logic [LQ_POS_BITS-1:0] pos);
      longint seq;
      seq = pos_to_seq(pos);
      if (live.exists(seq))
        return live[seq];
      return null;
    endfunction

    function int live_count();
      return int'(tail_seq - head_seq);
    endfunction

    // Dispatch accepted at the pins
    function void dispatch(longint at, bit second, logic [ROB_TAG_BITS-1:0] tag0, logic [PC_BITS-1:0] pc0,
                           logic [ROB_TAG_BITS-1:0] tag1, logic [PC_BITS-1:0] pc1);
      lq_dispatch record;
      record = new();
      record.cycle = at;
      record.seq0 = tail_seq;
      record.second = second;
      record.load0 = new(tail_seq, tag0, pc0, at);
      live[tail_seq] = record.load0;
      tail_seq++;
      loads_dispatched++;
      record.load1 = null;
      if (second) begin
        record.load1 = new(tail_seq, tag1, pc1, at);
        live[tail_seq] = record.load1;
        tail_seq++;
        loads_dispatched++;
      end
      pending.push_back(record);
    endfunction

    // Values that an ID may show when read between two cycles
    function bit ssid_possible(int index, longint first, longint last, logic [SSID_BITS-1:0] value);
      int settled;
      settled = -1;
      foreach (ssit_events[k])
        if (ssit_events[k].index == index && ssit_events[k].sure && ssit_events[k].enqueued + TRAIN_LATENCY <= first)
          settled = k;
      if (settled < 0) begin
        if (value == '0)
          return 1;
      end else if (ssit_events[settled].value == value) begin
        return 1;
      end
      foreach (ssit_events[k])
        if (k > settled && ssit_events[k].index == index && ssit_events[k].enqueued + 1 <= last
            && ssit_events[k].value == value)
          return 1;
      return 0;
    endfunction

    function logic [SSID_BITS-1:0] ssid_settled(int index);
      logic [SSID_BITS-1:0] value;
      value = '0;
      foreach (ssit_events[k])
        if (ssit_events[k].index == index && ssit_events[k].sure)
          value = ssit_events[k].value;
      return value;
    endfunction

    // Response shown and taken by rename
    function lq_dispatch response(longint at, bit second, logic [LQ_POS_BITS-1:0] pos0, logic [LQ_POS_BITS-1:0] pos1,
                                  logic [SSID_BITS-1:0] ssid0, logic [SSID_BITS-1:0] ssid1);
      lq_dispatch record;
      if (pending.size() == 0) begin
        fail(at, $sformatf("dispatch response (pos0 %03h) with no dispatch waiting for one", pos0));
        return null;
      end
      record = pending.pop_front();
      if (second != record.second)
        fail(at, $sformatf("response second %0d, expected %0d (dispatch in cycle %0d)", second, record.second, record.cycle));
      if (pos0 != record.load0.pos())
        fail(at, $sformatf("response pos0 %03h, expected %03h (dispatch in cycle %0d)", pos0, record.load0.pos(), record.cycle));
      if (!ssid_possible(int'(ssit_index(record.load0.pc)), record.cycle, at, ssid0))
        fail(at, $sformatf("response ssid0 %02h for pc %010h (index %03h), expected %02h",
                           ssid0, record.load0.pc, ssit_index(record.load0.pc), ssid_settled(int'(ssit_index(record.load0.pc)))));
      record.load0.responded = 1;
      record.load0.response_cycle = at;
      record.load0.response_ssid = ssid0;
      loads_responded++;
      if (record.second) begin
        if (pos1 != record.load1.pos())
          fail(at, $sformatf("response pos1 %03h, expected %03h (dispatch in cycle %0d)", pos1, record.load1.pos(), record.cycle));
        if (!ssid_possible(int'(ssit_index(record.load1.pc)), record.cycle, at, ssid1))
          fail(at, $sformatf("response ssid1 %02h for pc %010h (index %03h), expected %02h",
                             ssid1, record.load1.pc, ssit_index(record.load1.pc), ssid_settled(int'(ssit_index(record.load1.pc)))));
        record.load1.responded = 1;
        record.load1.response_cycle = at;
        record.load1.response_ssid = ssid1;
        loads_responded++;
      end
      if (record.seq0 + (record.second ? 2 : 1) > responded_end)
        responded_end = record.seq0 + (record.second ? 2 : 1);
      return record;
    endfunction

    // Load-pipe write accepted at the pins
    function void load_write(longint at, int port, logic [LQ_POS_BITS-1:0] pos, logic [LINE_BITS-1:0] line,
                             logic [MASK_BITS-1:0] mask);
      lq_load target;
      target = find_live(pos);
      if (target == null) begin
        fail(at, $sformatf("bench sent a write on lp%0d for position %03h that holds no load", port, pos));
        return;
      end
      target.executed = 1;
      target.write_cycle = at;
      target.line = line;
      target.mask = mask;
    endfunction

    function void add_obligation(longint at, lq_load target);
      lq_obligation entry;
      entry = new();
      entry.search_cycle = at;
      entry.target = target;
      entry.deadline = at + REPORT_BOUND;
      entry.held = 0;
      obligations.push_back(entry);
    endfunction

    // Store probe accepted at the pins
    function int probe(longint at, int port, logic [LQ_POS_BITS-1:0] pos, logic [LINE_BITS-1:0] line,
                       logic [MASK_BITS-1:0] mask, logic [SSID_BITS-1:0] ssid);
      longint from;
      int count;
      from = pos_to_seq(pos);
      count = 0;
      if (from > tail_seq)
        fail(at, $sformatf("bench sent probe sp%0d at %03h outside the live range", port, pos));
      foreach (live[k]) begin
        lq_load target;
        target = live[k];
        if (target.seq >= from && target.executed && target.line == line && (target.mask & mask) != '0) begin
          if (!target.violated) begin
            if (!target.snooped)
              add_obligation(at, target);
            target.violated = 1;
            target.violated_cycle = at;
            target.ssid = ssid;
            marks_store++;
          end
          count++;
        end
      end
      return count;
    endfunction

    // Snoop accepted at the pins
    function int snoop(longint at, logic [LINE_BITS-1:0] line);
      int count;
      count = 0;
      foreach (live[k]) begin
        lq_load target;
        target = live[k];
        if (target.executed && target.line == line) begin
          if (!target.snooped) begin
            if (!target.violated)
              add_obligation(at, target);
            target.snooped = 1;
            target.snooped_cycle = at;
            marks_snoop++;
          end
          count++;
        end
      end
      return count;
    endfunction

    function void remove(longint at, lq_load target, bit by_retire);
      target.removed = 1;
      target.retired = by_retire;
      target.removed_cycle = at;
      removed_recent.push_back(target);
      live.delete(target.seq);
      if (target.marked() && target.exempt)
        exempt_release = at;
    endfunction

    // Retire transfer: the oldest loads leave
    function void retire(longint at, int count);
      for (int k = 0; k < count; k++) begin
        lq_load target;
        if (!live.exists(head_seq)) begin
          fail(at, $sformatf("bench retired %0d loads with %0d live", count, live_count()));
          return;
        end
        target = live[head_seq];
        if (!target.responded || !target.executed)
          fail(at, $sformatf("bench retired load %03h before its response or write", target.pos()));
        if (target.marked() && !target.exempt) begin
          if (target.mark_cycle() >= at - REPORT_BOUND)
            fail(at, $sformatf("bench ROB retired load %03h within %0d cycles of the search that marked it (cycle %0d)",
                               target.pos(), REPORT_BOUND, target.mark_cycle()));
          else
            fail(at, $sformatf("missed violation: load %03h marked by the search in cycle %0d retired without a report",
                               target.pos(), target.mark_cycle()));
        end
        if (owed_valid && target.seq == owed_seq)
          owed_valid = 0;
        remove(at, target, 1);
        head_seq++;
        loads_retired++;
      end
      if (responded_end < head_seq)
        responded_end = head_seq;
    endfunction

    // Flush transfer: every load at or after the position leaves
    function void flush(longint at, logic [LQ_POS_BITS-1:0] pos);
      longint from;
      from = pos_to_seq(pos);
      flushes++;
      if (from > responded_end)
        fail(at, $sformatf("bench flushed at %03h beyond the last response (%03h)", pos, seq_to_pos(responded_end)));
      for (longint k = tail_seq - 1; k >= from; k--)
        if (live.exists(k))
          remove(at, live[k], 0);
      if (from < tail_seq)
        tail_seq = from;
      if (responded_end > tail_seq)
        responded_end = tail_seq;
      pending.delete();
      if (owed_valid && from <= owed_seq)
        owed_valid = 0;
    endfunction

    function lq_load find_removed(logic [LQ_POS_BITS-1:0] pos, longint at);
      foreach (removed_recent[k])
        if (removed_recent[k].pos() == pos && removed_recent[k].removed_cycle >= at - 1)
          return removed_recent[k];
      return null;
    endfunction

    function void enqueue_training(longint at, lq_load target);
      train_event_t entry;
      int index;
      int recent;
      while (train_times.size() > 0 && train_times[0] < at - TRAIN_WINDOW)
        void'(train_times.pop_front());
      train_times.push_back(at);
      recent = train_times.size();
      index = int'(ssit_index(target.pc));
      entry.index = index;
      entry.enqueued = at;
      entry.value = target.ssid;
      entry.sure = (recent <= 4) && !training_unsure;
      ssit_events.push_back(entry);
      if (trace)
        $display("[%0d] training request: load %03h pc %010h index %03h ID %02h%s", at, target.pos(), target.pc, index,
                 target.ssid, training_unsure ? " (training may be disabled)" : entry.sure ? "" : " (queue may be full)");
      last_train_enqueued = at;

      // Count only requests that training surely took, as neither counter sees a refused one
      if (training_unsure)
        return;
      train_requests++;
      if (entry.sure)
        train_sure++;
    endfunction

    // Violation output, sampled every cycle after the other transfers
    function void observe_vio(longint at, bit valid, bit ready, logic [LQ_POS_BITS-1:0] pos,
                              logic [ROB_TAG_BITS-1:0] tag, logic [PC_BITS-1:0] pc, logic cause);
      bit first_show;
      bit stale;
      lq_load target;
      lq_load old_target;

      // Held report stays unless its load was removed
      if (prev_valid && !prev_ready) begin
        old_target = find_removed(prev_pos, at - 1);
        if (old_target == null) begin
          if (!valid)
            fail(at, $sformatf("held report %03h withdrawn before transfer", prev_pos));
          else if (pos != prev_pos || tag != prev_tag || pc != prev_pc || cause != prev_cause)
            fail(at, $sformatf("held report %03h changed to %03h before transfer", prev_pos, pos));
        end
      end
      first_show = valid && !(prev_valid && !prev_ready && pos == prev_pos && tag == prev_tag);
      if (valid && !ready)
        last_hold = at;

      if (valid) begin
        stale = 0;
        target = null;
        old_target = find_removed(pos, at);
        if (old_target != null && old_target.rob_tag == tag && old_target.pc == pc) begin
          stale = 1;
        end else begin
          target = find_live(pos);
          if (target == null) begin
            fail(at, $sformatf("report %03h (tag %03h) for no live load", pos, tag));
          end else begin
            if (tag != target.rob_tag || pc != target.pc)
              fail(at, $sformatf("report %03h shows tag %03h pc %010h, load has tag %03h pc %010h",
                                 pos, tag, pc, target.rob_tag, target.pc));
            if (cause == CAUSE_STORE && !target.violated)
              fail(at, $sformatf("report %03h cause store, but no store probe marked it", pos));
            if (cause == CAUSE_SNOOP && !target.snooped)
              fail(at, $sformatf("report %03h cause snoop, but no snoop marked it", pos));
            if (first_show && cause == CAUSE_SNOOP && target.violated && target.violated_cycle <= at - REPORT_BOUND - 1
                && last_hold < at - 12)
              fail(at, $sformatf("report %03h marked by store and snoop gives cause snoop", pos));
            if (owed_valid && target.seq >= owed_seq)
              fail(at, $sformatf("report %03h shown at or after %03h, whose report was transferred and not yet flushed",
                                 pos, seq_to_pos(owed_seq)));
          end
        end
        if (first_show)
          reports_shown++;

        // Settle search obligations for this load and younger ones
        if (!stale && target != null) begin
          foreach (obligations[k]) begin
            if (obligations[k].target.seq >= target.seq && obligations[k].deadline >= 0) begin
              if (obligations[k].target == target && !obligations[k].held) begin
                int latency;
                latency = int'(at - obligations[k].search_cycle);
                if (latency > max_latency)
                  max_latency = latency;
                latency_samples++;
              end
              obligations[k].deadline = -1;
            end
          end
        end

        // Report taken by the ROB
        if (ready) begin
          reports_accepted++;
          if (stale) begin
            reports_stale++;
          end else if (target != null) begin
            if (cause == CAUSE_STORE)
              store_reports++;
            else
              snoop_reports++;
            if (!owed_valid || target.seq < owed_seq) begin
              owed_valid = 1;
              owed_seq = target.seq;
            end
            if (cause == CAUSE_STORE && target.violated && (training_enable || training_unsure))
              enqueue_training(at, target);
            foreach (obligations[k])
              if (obligations[k].target.seq >= target.seq)
                obligations[k].deadline = -1;
          end
        end
      end

      prev_valid = valid;
      prev_ready = ready;
      prev_pos = pos;
      prev_tag = tag;
      prev_pc = pc;
      prev_cause = cause;
    endfunction

    // Deadlines of marked loads, checked once a cycle
    function void end_cycle(longint at, bit held);
      lq_obligation kept[$];
      foreach (obligations[k]) begin
        lq_obligation entry;
        entry = obligations[k];
        if (entry.deadline < 0 || entry.target.removed)
          continue;
        if (held) begin
          entry.held = 1;
          if (entry.deadline < at + 2)
            entry.deadline = at + 2;
        end
        if (exempt_release >= entry.search_cycle && entry.deadline < exempt_release + 12)
          entry.deadline = exempt_release + 12;
        if (at >= entry.deadline) begin
          fail(at, $sformatf("violation on load %03h (search in cycle %0d) not reported by cycle %0d",
                             entry.target.pos(), entry.search_cycle, entry.deadline));
          continue;
        end
        kept.push_back(entry);
      end
      obligations = kept;
      while (removed_recent.size() > 0 && removed_recent[0].removed_cycle < at - 2)
        void'(removed_recent.pop_front());
      cycle = at;
    endfunction

    function lq_load oldest_live();
      if (live.exists(head_seq))
        return live[head_seq];
      return null;
    endfunction
  endclass

endpackage
