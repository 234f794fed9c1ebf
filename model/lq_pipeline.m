-- Load queue search pipeline model

const
  -- 0 is the design, and the model page lists the wrong variants
  VARIANT: 0;

  -- ROB contract rule 4, in cycles after a search that could mark the load
  RETIRE_WINDOW: 8;

  -- Cycles after the port register in which the merge drops candidates behind a flush
  FLUSH_WINDOW: 2;

  -- Report latency bound, in cycles after the search transfer
  REPORT_BOUND: 8;

  BRANCH_FLUSHES: 1;
  MAX_EVENTS: 2;
  RECENT_SEARCHES: 2;

  ENTRIES: 1;
  SLOTS: 2;
  POSITIONS: 4;
  AGE_MAX: 10;

type
  pos_t: 0..POSITIONS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  count_t: 0..SLOTS;
  age_t: 0..AGE_MAX;

  report_t: record
    valid: boolean;
    pos: pos_t;
    snoop: boolean;
    dead: boolean;
  end;

  transfer_t: record
    valid: boolean;
    flush: boolean;
    pos: pos_t;
    last: pos_t;
  end;

  write_t: record
    valid: boolean;
    pos: pos_t;
  end;

  search_t: record
    valid: boolean;
    snoop: boolean;
    pos: pos_t;
    hit: array [bank_t] of boolean;
  end;

  entry_t: record
    valid: boolean;
    pos: pos_t;
    executed: boolean;
    violated: boolean;
    snooped: boolean;
    dead: boolean;
  end;

  window_t: record
    valid: boolean;
    pos: pos_t;
    last: pos_t;
    count: 0..FLUSH_WINDOW;
  end;

  rob_state_t: enum { EMPTY, DISPATCHED, RESPONDED };
  rob_load_t: record
    state: rob_state_t;
    pos: pos_t;
    executed: boolean;
    stale: boolean;
  end;

  recent_t: record
    snoop: boolean;
    pos: pos_t;
    age: age_t;
    has_target: boolean;
    target: pos_t;
    target_dead: boolean;
    done: boolean;
  end;

var
  -- top
  head: pos_t;
  tail: pos_t;
  retire_port: transfer_t;
  retire_route: transfer_t;
  dispatch_port: write_t;
  dispatch_route: write_t;
  write_port: write_t;
  write_route: write_t;
  search_port: search_t;
  search_fanout: search_t;
  pending: report_t;
  output: report_t;
  owed: write_t;
  window: window_t;

  -- banks
  retire_bank: transfer_t;
  dispatch_bank: write_t;
  write_bank: write_t;
  search_key: search_t;
  entries: array [slot_t] of entry_t;
  filter: array [bank_t] of boolean;
  index: array [bank_t] of report_t;
  payload: array [bank_t] of report_t;
  candidate: array [bank_t] of report_t;

  -- ROB and the checks
  rob_head: pos_t;
  rob_tail: pos_t;
  rob: array [slot_t] of rob_load_t;
  rob_owed: write_t;
  moved_last_cycle: boolean;
  recent: array [0..RECENT_SEARCHES-1] of recent_t;
  recent_count: 0..RECENT_SEARCHES;

  -- functions of the state above, kept to make the guard cheap
  can_dispatch: boolean;
  can_write: array [slot_t] of boolean;
  can_retire: boolean;
  flush_limit: count_t;
  load_count: count_t;

-- Positions

function ring(p: pos_t; base: pos_t): pos_t;
begin
  return (p + POSITIONS - base) % POSITIONS;
end;

function in_range(p: pos_t; first: pos_t; last: pos_t): boolean;
begin
  return ring(p, first) < ring(last, first);
end;

function slot_of(p: pos_t): slot_t;
begin
  return p % SLOTS;
end;

function bank_of(p: pos_t): bank_t;
begin
  return (p % SLOTS) / ENTRIES;
end;

function rob_count(): count_t;
begin
  return ring(rob_tail, rob_head);
end;

function rob_pos(k: count_t): pos_t;
begin
  return (rob_head + k) % POSITIONS;
end;

-- Record helpers

procedure clear_report(var r: report_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_transfer(var t: transfer_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_search(var s: search_t);
begin
  undefine s;
  s.valid := false;
end;

-- A transfer on the retire link removes p
function removes(t: transfer_t; p: pos_t): boolean;
begin
  if !t.valid then
    return false;
  end;
  if t.flush then
    return in_range(p, t.pos, t.last);
  end;
  return p = t.pos;
end;

procedure mark_dead(var r: report_t; t: transfer_t);
begin
  if r.valid then
    if removes(t, r.pos) then
      r.dead := true;
    end;
  end;
end;

-- Keep the older of two reports, counted from the given head
procedure keep_older(var best: report_t; r: report_t; base: pos_t);
begin
  if r.valid then
    if !best.valid then
      best := r;
    elsif ring(r.pos, base) < ring(best.pos, base) then
      best := r;
    end;
  end;
end;

-- ROB contract

-- Rule 4: a probe can mark loads at or after its store position, a snoop any load
function could_mark(snoop: boolean; store: pos_t; p: pos_t): boolean;
begin
  return snoop | ring(store, rob_head) <= ring(p, rob_head);
end;

function rob_bank_free(b: bank_t): boolean;
begin
  for k: count_t do
    if k < rob_count() then
      if bank_of(rob_pos(k)) = b then
        return false;
      end;
    end;
  end;
  return true;
end;

function may_dispatch(): boolean;
begin
  return rob_count() < SLOTS
         & (rob_tail % ENTRIES != 0 | rob_bank_free(bank_of(rob_tail)));
end;

function may_write(s: slot_t): boolean;
begin
  return rob[s].state = RESPONDED & !rob[s].executed;
end;

function may_retire(): boolean;
var x: pos_t;
begin
  if rob_count() = 0 then
    return false;
  end;
  x := rob_head;
  if rob[slot_of(x)].state != RESPONDED | !rob[slot_of(x)].executed then
    return false;
  end;

  -- Rule 3
  if output.valid & VARIANT != 5 then
    return false;
  end;

  -- Rule 4; a search in the same cycle is checked in the guard
  for i: 0..RECENT_SEARCHES-1 do
    if i < recent_count then
      if recent[i].age <= RETIRE_WINDOW & could_mark(recent[i].snoop, recent[i].pos, x) then
        return false;
      end;
    end;
  end;
  -- Rule 1
  if rob_owed.valid then
    if rob_owed.pos = x then
      return false;
    end;
  end;
  return true;
end;

function may_flush(k: count_t): boolean;
begin
  if k >= rob_count() then
    return false;
  end;
  if rob_owed.valid then
    return k <= ring(rob_owed.pos, rob_head);
  end;
  return BRANCH_FLUSHES = 1;
end;

procedure derive();
begin
  can_dispatch := may_dispatch();
  for s: slot_t do
    can_write[s] := may_write(s);
  end;
  can_retire := may_retire();
  flush_limit := 0;
  for k: count_t do
    if may_flush(k) then
      flush_limit := k + 1;
    end;
  end;
  load_count := rob_count();
end;

function events(dispatch: 0..1; write: 0..SLOTS; search: 0..SLOTS+2; action: 0..SLOTS+1): 0..4;
var n: 0..4;
begin
  n := dispatch;
  if write < SLOTS then
    n := n + 1;
  end;
  if search > 0 then
    n := n + 1;
  end;
  if action > 0 then
    n := n + 1;
  end;
  return n;
end;

-- Every position one epoch down and the banks swapped, to fold rotated states together

procedure shift(var p: pos_t);
begin
  p := (p + POSITIONS - ENTRIES) % POSITIONS;
end;

procedure shift_report(var r: report_t);
begin
  if r.valid then
    shift(r.pos);
  end;
end;

procedure shift_write(var w: write_t);
begin
  if w.valid then
    shift(w.pos);
  end;
end;

procedure shift_transfer(var t: transfer_t);
begin
  if t.valid then
    shift(t.pos);
    if t.flush then
      shift(t.last);
    end;
  end;
end;

procedure shift_search(var s: search_t);
var hit: boolean;
begin
  if s.valid then
    if !s.snoop then
      shift(s.pos);
    end;
    if !isundefined(s.hit[0]) then
      hit := s.hit[0];
      s.hit[0] := s.hit[1];
      s.hit[1] := hit;
    end;
  end;
end;

procedure renumber();
var old_entries: array [slot_t] of entry_t;
var old_rob: array [slot_t] of rob_load_t;
var old_report: array [bank_t] of report_t;
var old_filter: array [bank_t] of boolean;
begin
  shift(head);
  shift(tail);
  shift(rob_head);
  shift(rob_tail);
  shift_transfer(retire_port);
  shift_transfer(retire_route);
  shift_transfer(retire_bank);
  shift_write(dispatch_port);
  shift_write(dispatch_route);
  shift_write(dispatch_bank);
  shift_write(write_port);
  shift_write(write_route);
  shift_write(write_bank);
  shift_search(search_port);
  shift_search(search_fanout);
  shift_search(search_key);
  shift_report(pending);
  shift_report(output);
  shift_write(owed);
  shift_write(rob_owed);
  if window.valid then
    shift(window.pos);
    shift(window.last);
  end;
  for i: 0..RECENT_SEARCHES-1 do
    if i < recent_count then
      if !recent[i].snoop then
        shift(recent[i].pos);
      end;
      if recent[i].has_target then
        shift(recent[i].target);
      end;
    end;
  end;

  old_entries := entries;
  old_rob := rob;
  for s: slot_t do
    entries[s] := old_entries[(s + ENTRIES) % SLOTS];
    if entries[s].valid then
      shift(entries[s].pos);
    end;
    rob[s] := old_rob[(s + ENTRIES) % SLOTS];
    if rob[s].state != EMPTY then
      shift(rob[s].pos);
    end;
  end;
  old_filter := filter;
  filter[0] := old_filter[1];
  filter[1] := old_filter[0];
  old_report := index;
  index[0] := old_report[1];
  index[1] := old_report[0];
  old_report := payload;
  payload[0] := old_report[1];
  payload[1] := old_report[0];
  old_report := candidate;
  candidate[0] := old_report[1];
  candidate[1] := old_report[0];
  for b: bank_t do
    shift_report(index[b]);
    shift_report(payload[b]);
    shift_report(candidate[b]);
  end;
end;

-- One clock cycle: dispatch, load write, search (1 snoop, 2 + k probe of a store at ROB rank k),
-- retire link action (1 retire, 2 + k flush at ROB rank k) and vio_ready

ruleset dispatch: 0..1; write: 0..SLOTS; search: 0..SLOTS+2; action: 0..SLOTS+1; ready: boolean do
  rule "clock"
    events(dispatch, write, search, action) <= MAX_EVENTS
    & (ready -> output.valid)
    & (write < SLOTS -> can_write[write])
    & (dispatch = 1 -> action < 2 & can_dispatch)
    & (search >= 2 -> search - 2 <= load_count)
    & (search > 0 -> recent_count < RECENT_SEARCHES)
    & (action >= 2 -> action - 2 < flush_limit)
    & (action = 1 -> can_retire & search != 1 & search != 2)
  ==>
  var transfer: transfer_t;
  var moved: boolean;
  var stale: boolean;
  var store: pos_t;
  var target: write_t;
  var x: pos_t;

  var next_head: pos_t;
  var next_tail: pos_t;
  var next_owed: write_t;
  var next_window: window_t;
  var next_pending: report_t;
  var next_output: report_t;
  var next_entries: array [slot_t] of entry_t;
  var next_filter: array [bank_t] of boolean;
  var next_index: array [bank_t] of report_t;
  var next_payload: array [bank_t] of report_t;
  var next_candidate: array [bank_t] of report_t;
  var next_key: search_t;
  var best: report_t;
  var offer: report_t;
  var output_free: boolean;
  var allowed: boolean;
  var executed: boolean;
  var match: boolean;
  var cleared: boolean;
  begin
    ----------------------------------------------------------------
    -- Checks on what the block shows in this cycle

    -- Rule 2: a removed load's report may show only in the cycle of or after its transfer
    if output.valid then
      if output.dead & !removes(retire_port, output.pos) then
        error "stale report shown two cycles after the transfer that removed its load";
      end;
    end;

    -- Report latency: the oldest load a search marked is shown, owed or gone by t + 8
    for i: 0..RECENT_SEARCHES-1 do
      if i < recent_count then
        if !recent[i].done & recent[i].age >= REPORT_BOUND then
          if !output.valid | moved_last_cycle then
            error "report later than the bound";
          end;
        end;
      end;
    end;

    ----------------------------------------------------------------
    -- ROB, load pipe, store unit and cache

    clear_transfer(transfer);
    if action = 1 then
      x := rob_head;
      if rob[slot_of(x)].stale then
        error "load with stale data retired";
      end;
      transfer.valid := true;
      transfer.flush := false;
      transfer.pos := x;
    elsif action >= 2 then
      transfer.valid := true;
      transfer.flush := true;
      transfer.pos := rob_pos(action - 2);
      transfer.last := rob_tail;
    end;

    -- Take the report, unless stale by rule 2
    moved := output.valid & ready;
    if moved then
      stale := removes(retire_port, output.pos) | removes(transfer, output.pos);
      if !stale then
        if output.dead then
          error "report for a retired or flushed load acted on";
        end;
        if rob_owed.valid then
          if ring(output.pos, rob_head) >= ring(rob_owed.pos, rob_head) then
            error "report at or after an owed flush";
          end;
        end;
        if !rob_owed.valid then
          rob_owed.valid := true;
          rob_owed.pos := output.pos;
        elsif ring(output.pos, rob_head) < ring(rob_owed.pos, rob_head) then
          rob_owed.pos := output.pos;
        end;
      end;
    end;

    -- The load reads its data in the cycle of its address write
    if write < SLOTS then
      rob[write].executed := true;
    end;

    -- Loads that read before the search hold stale data
    clear_write(target);
    if search > 0 then
      if search >= 2 then
        store := rob_pos(search - 2);
      end;
      for k: count_t do
        if k < rob_count() then
          x := rob_pos(k);
          if rob[slot_of(x)].executed & (search = 1 | ring(x, rob_head) >= search - 2) then
            rob[slot_of(x)].stale := true;
            if !target.valid then
              target.valid := true;
              target.pos := x;
            end;
          end;
        end;
      end;
      undefine recent[recent_count];
      recent[recent_count].snoop := search = 1;
      if search >= 2 then
        recent[recent_count].pos := store;
      end;
      recent[recent_count].age := 0;
      recent[recent_count].has_target := target.valid;
      if target.valid then
        recent[recent_count].target := target.pos;
        recent[recent_count].target_dead := false;
      end;
      recent[recent_count].done := !target.valid;
      recent_count := recent_count + 1;
    end;

    ----------------------------------------------------------------
    -- Top: retire link port register

    next_head := head;
    next_tail := tail;
    next_owed := owed;
    if retire_port.valid then
      if retire_port.flush then
        next_tail := retire_port.pos;
        if owed.valid then
          if ring(owed.pos, head) >= ring(retire_port.pos, head) then
            clear_write(next_owed);
          end;
        end;
      else
        next_head := (head + 1) % POSITIONS;
        if owed.valid then
          if owed.pos = retire_port.pos then
            clear_write(next_owed);
          end;
        end;
      end;
    end;

    -- Allocate the dispatch in the port register
    if dispatch_port.valid then
      next_tail := (dispatch_port.pos + 1) % POSITIONS;
    end;

    -- Flush window, for candidates that the banks have not cleared yet
    next_window := window;
    if window.valid then
      if window.count = 1 then
        undefine next_window;
        next_window.valid := false;
      else
        next_window.count := window.count - 1;
      end;
    end;
    if retire_port.valid & retire_port.flush then
      next_window.valid := true;
      next_window.pos := retire_port.pos;
      next_window.last := retire_port.last;
      next_window.count := FLUSH_WINDOW;
    end;

    -- Owed flush, also for the report taken in this cycle if its load is still live
    output_free := !output.valid | moved | removes(retire_port, output.pos);
    if moved & (!removes(retire_port, output.pos) | VARIANT = 3) then
      if !next_owed.valid then
        next_owed.valid := true;
        next_owed.pos := output.pos;
      elsif ring(output.pos, next_head) < ring(next_owed.pos, next_head) then
        next_owed.pos := output.pos;
      end;
    end;

    ----------------------------------------------------------------
    -- Top: merge by age with the pending report

    clear_report(best);
    offer := pending;
    for b: bank_t do
      for c: 0..1 do
        if c = 0 then
          offer := pending;
        else
          offer := candidate[b];
        end;
        if offer.valid then
          allowed := ring(offer.pos, next_head) < ring(next_tail, next_head);
          if next_owed.valid then
            if ring(offer.pos, next_head) >= ring(next_owed.pos, next_head) then
              allowed := false;
            end;
          end;
          if window.valid then
            if in_range(offer.pos, window.pos, window.last) then
              allowed := false;
            end;
          end;
          if retire_port.valid & retire_port.flush then
            if in_range(offer.pos, retire_port.pos, retire_port.last) then
              allowed := false;
            end;
          end;
          if allowed then
            keep_older(best, offer, next_head);
          end;
        end;
      end;
    end;

    if output_free then
      next_output := best;
      clear_report(next_pending);
    else
      next_output := output;
      next_pending := best;
    end;

    ----------------------------------------------------------------
    -- Banks: entries, marks and the find-oldest pipeline

    next_entries := entries;
    next_filter := filter;
    next_key := search_fanout;

    -- Test the filter with the writes in the bank input and route registers
    if search_fanout.valid then
      for b: bank_t do
        next_key.hit[b] := filter[b];
        if write_bank.valid then
          if bank_of(write_bank.pos) = b then
            next_key.hit[b] := true;
          end;
        end;
        if write_route.valid then
          if VARIANT != 2 & bank_of(write_route.pos) = b then
            next_key.hit[b] := true;
          end;
        end;
      end;
    end;

    for s: slot_t do
      cleared := false;
      if entries[s].valid then
        cleared := removes(retire_bank, entries[s].pos);
      end;

      -- Compare with the search key, bypassing the write in the bank input register
      if entries[s].valid & search_key.valid & !cleared then
        if search_key.hit[s / ENTRIES] then
          executed := entries[s].executed;
          if write_bank.valid then
            if VARIANT != 1 & write_bank.pos = entries[s].pos then
              executed := true;
            end;
          end;
          match := executed & (search_key.snoop | ring(entries[s].pos, head) >= ring(search_key.pos, head));
          if match then
            if search_key.snoop then
              next_entries[s].snooped := true;
            else
              next_entries[s].violated := true;
            end;
          end;
        end;
      end;

      -- Land the write; one in the same cycle as a flush of its load is dropped
      if write_bank.valid & entries[s].valid & !cleared then
        if write_bank.pos = entries[s].pos then
          next_entries[s].executed := true;
        end;
      end;

      if cleared then
        undefine next_entries[s];
        next_entries[s].valid := false;
      end;
    end;

    if write_bank.valid then
      next_filter[bank_of(write_bank.pos)] := true;
    end;

    -- Release the bank when the last load of its closed epoch retires
    if retire_bank.valid & !retire_bank.flush then
      if retire_bank.pos % ENTRIES = ENTRIES - 1 then
        next_filter[bank_of(retire_bank.pos)] := false;
      end;
    end;

    -- Write the dispatched entry
    if dispatch_bank.valid then
      if next_entries[slot_of(dispatch_bank.pos)].valid then
        error "dispatch into an occupied entry";
      end;
      next_entries[slot_of(dispatch_bank.pos)].valid := true;
      next_entries[slot_of(dispatch_bank.pos)].pos := dispatch_bank.pos;
      next_entries[slot_of(dispatch_bank.pos)].executed := false;
      next_entries[slot_of(dispatch_bank.pos)].violated := false;
      next_entries[slot_of(dispatch_bank.pos)].snooped := false;
      next_entries[slot_of(dispatch_bank.pos)].dead := false;
    end;

    for b: bank_t do
      -- Find the oldest mark, leaving out entries removed in this cycle
      clear_report(next_index[b]);
      for s: slot_t do
        if s / ENTRIES = b & entries[s].valid then
          if (entries[s].violated | entries[s].snooped) & !removes(retire_bank, entries[s].pos) then
            clear_report(offer);
            offer.valid := true;
            offer.pos := entries[s].pos;
            offer.snoop := !entries[s].violated;
            offer.dead := entries[s].dead;
            keep_older(next_index[b], offer, head);
          end;
        end;
      end;

      -- Read the payload and load the candidate, killing entries removed in this cycle
      next_payload[b] := index[b];
      if index[b].valid then
        if removes(retire_bank, index[b].pos) then
          clear_report(next_payload[b]);
        end;
      end;
      next_candidate[b] := payload[b];
      if payload[b].valid then
        if removes(retire_bank, payload[b].pos) then
          clear_report(next_candidate[b]);
        end;
      end;
    end;

    ----------------------------------------------------------------
    -- Next state

    head := next_head;
    tail := next_tail;
    owed := next_owed;
    window := next_window;
    pending := next_pending;
    output := next_output;
    entries := next_entries;
    filter := next_filter;
    index := next_index;
    payload := next_payload;
    candidate := next_candidate;

    -- Advance the port, route and bank input registers
    retire_bank := retire_route;
    retire_route := retire_port;
    retire_port := transfer;

    dispatch_bank := dispatch_route;
    dispatch_route := dispatch_port;
    clear_write(dispatch_port);
    if dispatch = 1 then
      dispatch_port.valid := true;
      dispatch_port.pos := rob_tail;
    end;

    write_bank := write_route;
    write_route := write_port;
    clear_write(write_port);
    if write < SLOTS then
      write_port.valid := true;
      write_port.pos := rob[write].pos;
    end;

    search_key := next_key;
    search_fanout := search_port;
    clear_search(search_port);
    if search > 0 then
      search_port.valid := true;
      search_port.snoop := search = 1;
      if search >= 2 then
        search_port.pos := store;
      end;
    end;

    ----------------------------------------------------------------
    -- ROB bookkeeping

    -- Receive the response in the cycle the entry is written
    if dispatch_bank.valid then
      if rob[slot_of(dispatch_bank.pos)].state = DISPATCHED then
        rob[slot_of(dispatch_bank.pos)].state := RESPONDED;
      end;
    end;

    if dispatch = 1 then
      rob[slot_of(rob_tail)].state := DISPATCHED;
      rob[slot_of(rob_tail)].pos := rob_tail;
      rob[slot_of(rob_tail)].executed := false;
      rob[slot_of(rob_tail)].stale := false;
      rob_tail := (rob_tail + 1) % POSITIONS;
    end;

    if transfer.valid then
      -- Mark every reference to the removed loads
      for s: slot_t do
        if entries[s].valid then
          if removes(transfer, entries[s].pos) then
            entries[s].dead := true;
          end;
        end;
      end;
      for b: bank_t do
        mark_dead(index[b], transfer);
        mark_dead(payload[b], transfer);
        mark_dead(candidate[b], transfer);
      end;
      mark_dead(pending, transfer);
      mark_dead(output, transfer);
      for i: 0..RECENT_SEARCHES-1 do
        if i < recent_count then
          if recent[i].has_target then
            if removes(transfer, recent[i].target) then
              recent[i].target_dead := true;
            end;
          end;
        end;
      end;

      for s: slot_t do
        if rob[s].state != EMPTY then
          if removes(transfer, rob[s].pos) then
            undefine rob[s];
            rob[s].state := EMPTY;
          end;
        end;
      end;
      if transfer.flush then
        rob_tail := transfer.pos;
        if rob_owed.valid then
          if ring(transfer.pos, rob_head) <= ring(rob_owed.pos, rob_head) then
            clear_write(rob_owed);
          end;
        end;
      else
        rob_head := (rob_head + 1) % POSITIONS;
      end;
    end;

    -- Close the searches whose oldest mark is shown as a live report, owed or gone
    for i: 0..RECENT_SEARCHES-1 do
      if i < recent_count then
        if !recent[i].done then
          if recent[i].target_dead then
            recent[i].done := true;
          end;
          if rob_owed.valid then
            if ring(rob_owed.pos, rob_head) <= ring(recent[i].target, rob_head) then
              recent[i].done := true;
            end;
          end;
          if output.valid then
            if !output.dead & ring(output.pos, rob_head) <= ring(recent[i].target, rob_head) then
              recent[i].done := true;
            end;
          end;
        end;
        if recent[i].age < AGE_MAX then
          recent[i].age := recent[i].age + 1;
        end;
      end;
    end;

    -- Forget searches that are closed and out of the retire window
    for i: 0..RECENT_SEARCHES-1 do
      if i < recent_count then
        if recent[i].done & recent[i].age > RETIRE_WINDOW & recent[i].age > REPORT_BOUND then
          if i = 0 & recent_count = 2 then
            recent[0] := recent[1];
          end;
          undefine recent[recent_count - 1];
          recent_count := recent_count - 1;
        end;
      end;
    end;

    moved_last_cycle := moved;

    if rob_head = ENTRIES then
      renumber();
    end;
    derive();
  end;
end;

startstate
begin
  head := 0;
  tail := 0;
  clear_transfer(retire_port);
  clear_transfer(retire_route);
  clear_transfer(retire_bank);
  clear_write(dispatch_port);
  clear_write(dispatch_route);
  clear_write(dispatch_bank);
  clear_write(write_port);
  clear_write(write_route);
  clear_write(write_bank);
  clear_search(search_port);
  clear_search(search_fanout);
  clear_search(search_key);
  clear_report(pending);
  clear_report(output);
  clear_write(owed);
  undefine window;
  window.valid := false;
  for s: slot_t do
    undefine entries[s];
    entries[s].valid := false;
    undefine rob[s];
    rob[s].state := EMPTY;
  end;
  for b: bank_t do
    filter[b] := false;
    clear_report(index[b]);
    clear_report(payload[b]);
    clear_report(candidate[b]);
  end;
  rob_head := 0;
  rob_tail := 0;
  clear_write(rob_owed);
  moved_last_cycle := false;
  for i: 0..RECENT_SEARCHES-1 do
    undefine recent[i];
  end;
  recent_count := 0;
  derive();
end;
