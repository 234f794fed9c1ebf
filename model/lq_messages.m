-- Load queue message model

const
  -- 0 is the design, and the model page lists the wrong variants
  VARIANT: 0;

  ENTRIES: 2;
  SLOTS: 4;
  POSITIONS: 8;
  LINES: 1;
  PIPE_DEPTH: 3;
  SEARCH_DEPTH: 2;
  RESPONSE_DEPTH: 1;
  BRANCH_FLUSHES: 1;

type
  pos_t: 0..POSITIONS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  line_t: 0..LINES-1;
  count_t: 0..SLOTS;

  item_kind_t: enum { DISPATCH, WRITE, RETIRE, FLUSH, PROBE, SNOOP };
  item_t: record
    kind: item_kind_t;
    pos: pos_t;
    last: pos_t;
    line: line_t;
    respond: boolean;
    processed: boolean;
  end;

  check_t: record
    kind: item_kind_t;
    pos: pos_t;
    line: line_t;
    has_target: boolean;
    target: pos_t;
    target_dead: boolean;
  end;

  entry_t: record
    valid: boolean;
    pos: pos_t;
    executed: boolean;
    line: line_t;
    violated: boolean;
    snooped: boolean;
    dead: boolean;
  end;

  report_t: record
    valid: boolean;
    pos: pos_t;
    snoop: boolean;
    dead: boolean;
  end;

  rob_state_t: enum { EMPTY, ALLOCATED, RESPONDED };
  rob_load_t: record
    state: rob_state_t;
    pos: pos_t;
    executed: boolean;
    line: line_t;
    stale: boolean;
  end;

  transfer_kind_t: enum { RETIRE_ONE, FLUSH_FROM };
  transfer_t: record
    valid: boolean;
    kind: transfer_kind_t;
    pos: pos_t;
  end;

var
  -- block, top
  head: pos_t;
  tail: pos_t;
  retire_port: transfer_t;
  pipe: array [0..PIPE_DEPTH-1] of item_t;
  pipe_count: 0..PIPE_DEPTH;
  checks: array [0..SEARCH_DEPTH-1] of check_t;
  check_count: 0..SEARCH_DEPTH;
  responses: array [0..RESPONSE_DEPTH-1] of pos_t;
  response_count: 0..RESPONSE_DEPTH;
  output: report_t;
  owed: report_t;

  -- block, banks
  entries: array [slot_t] of entry_t;
  filter: array [bank_t] of array [line_t] of boolean;

  -- rename, ROB, store unit
  rob: array [slot_t] of rob_load_t;
  rob_owed: report_t;
  store_waiting: boolean;
  store_pos: pos_t;

-- Position arithmetic

function rank(p: pos_t): pos_t;
begin
  return (p + POSITIONS - head) % POSITIONS;
end;

function live_count(): count_t;
begin
  return rank(tail);
end;

function is_live(p: pos_t): boolean;
begin
  return rank(p) < live_count();
end;

function slot_of(p: pos_t): slot_t;
begin
  return p % SLOTS;
end;

function bank_of(p: pos_t): bank_t;
begin
  return (p % SLOTS) / ENTRIES;
end;

function next_pos(p: pos_t): pos_t;
begin
  return (p + 1) % POSITIONS;
end;

-- At or after first and before last, around the ring
function in_range(p: pos_t; first: pos_t; last: pos_t): boolean;
begin
  return (p + POSITIONS - first) % POSITIONS < (last + POSITIONS - first) % POSITIONS;
end;

-- A bank holds an epoch while it has a live load or is the open, partly filled epoch
function bank_busy(b: bank_t): boolean;
begin
  for p: pos_t do
    if is_live(p) & bank_of(p) = b then
      return true;
    end;
  end;
  return bank_of(tail) = b & tail % ENTRIES != 0;
end;

function search_count(): 0..PIPE_DEPTH + SEARCH_DEPTH;
var n: 0..PIPE_DEPTH + SEARCH_DEPTH;
begin
  n := check_count;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = PROBE | pipe[i].kind = SNOOP then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Reports

procedure clear_report(var r: report_t);
begin
  r.valid := false;
  undefine r.pos;
  undefine r.snoop;
  undefine r.dead;
end;

-- Mark every reference to the removed loads, for the checks only
procedure kill_references(first: pos_t; last: pos_t);
begin
  for s: slot_t do
    if entries[s].valid then
      if in_range(entries[s].pos, first, last) then
        entries[s].dead := true;
      end;
    end;
  end;
  if output.valid then
    if in_range(output.pos, first, last) then
      output.dead := true;
    end;
  end;
  for i: 0..SEARCH_DEPTH-1 do
    if i < check_count then
      if checks[i].has_target then
        if in_range(checks[i].target, first, last) then
          checks[i].target_dead := true;
        end;
      end;
    end;
  end;
end;

-- A report that the merge may still show
function report_allowed(p: pos_t): boolean;
begin
  if !is_live(p) then
    return false;
  end;
  if owed.valid then
    if rank(p) >= rank(owed.pos) then
      return false;
    end;
  end;

  -- Drop candidates behind a flush that the banks have not applied yet
  if VARIANT != 3 then
    for i: 0..PIPE_DEPTH-1 do
      if i < pipe_count then
        if pipe[i].kind = FLUSH & pipe[i].processed then
          if in_range(p, pipe[i].pos, pipe[i].last) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- Pipe from the ports to the banks, in transfer order

procedure push_item(kind: item_kind_t; p: pos_t; last: pos_t; line: line_t);
begin
  undefine pipe[pipe_count];
  pipe[pipe_count].kind := kind;
  if kind != SNOOP then
    pipe[pipe_count].pos := p;
  end;
  if kind = FLUSH then
    pipe[pipe_count].last := last;
  end;
  if kind = WRITE | kind = PROBE | kind = SNOOP then
    pipe[pipe_count].line := line;
  end;
  if kind = DISPATCH then
    pipe[pipe_count].respond := true;
  end;
  if kind = RETIRE | kind = FLUSH then
    pipe[pipe_count].processed := false;
  end;
  pipe_count := pipe_count + 1;
end;

procedure remove_item(i: 0..PIPE_DEPTH-1);
begin
  for j: 0..PIPE_DEPTH-2 do
    if j >= i then
      if j + 1 < pipe_count then
        pipe[j] := pipe[j + 1];
      else
        undefine pipe[j];
      end;
    end;
  end;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure remove_check(i: 0..SEARCH_DEPTH-1);
begin
  for j: 0..SEARCH_DEPTH-2 do
    if j >= i then
      if j + 1 < check_count then
        checks[j] := checks[j + 1];
      else
        undefine checks[j];
      end;
    end;
  end;
  undefine checks[SEARCH_DEPTH-1];
  check_count := check_count - 1;
end;

-- The contract's reach of a search: an older store, or a snoop whose line the ROB cannot rule out
function could_mark(kind: item_kind_t; store: pos_t; line: line_t; p: pos_t): boolean;
begin
  if kind = PROBE then
    return rank(store) <= rank(p);
  end;
  return !(rob[slot_of(p)].executed & rob[slot_of(p)].line != line);
end;

-- A search is complete once its oldest live mark is shown as a live report, owed or gone
function check_complete(i: 0..SEARCH_DEPTH-1): boolean;
begin
  if !checks[i].has_target | checks[i].target_dead then
    return true;
  end;
  if output.valid then
    if !output.dead & rank(output.pos) <= rank(checks[i].target) then
      return true;
    end;
  end;
  if owed.valid then
    if rank(owed.pos) <= rank(checks[i].target) then
      return true;
    end;
  end;
  return false;
end;

-- Close the checks whose report is out. Closing them eagerly only widens what the ROB may do.
procedure settle();
var i: 0..SEARCH_DEPTH;
begin
  i := 0;
  while i < check_count do
    if check_complete(i) then
      remove_check(i);
    else
      i := i + 1;
    end;
  end;
end;

function search_in_flight(p: pos_t): boolean;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = PROBE then
        if could_mark(PROBE, pipe[i].pos, pipe[i].line, p) then
          return true;
        end;
      elsif pipe[i].kind = SNOOP then
        if could_mark(SNOOP, 0, pipe[i].line, p) then
          return true;
        end;
      end;
    end;
  end;
  if VARIANT != 4 then
    for i: 0..SEARCH_DEPTH-1 do
      if i < check_count then
        if could_mark(checks[i].kind, checks[i].pos, checks[i].line, p) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function last_responded_next(): pos_t;
var p: pos_t;
begin
  p := head;
  while rank(p) < live_count() & rob[slot_of(p)].state = RESPONDED do
    p := next_pos(p);
  end;
  return p;
end;

procedure remove_rob_load(s: slot_t);
begin
  rob[s].state := EMPTY;
  undefine rob[s].pos;
  rob[s].executed := false;
  undefine rob[s].line;
  rob[s].stale := false;
end;

-- Renumber every position one epoch down and swap the banks, to fold rotated states together
procedure shift(var p: pos_t);
begin
  p := (p + POSITIONS - ENTRIES) % POSITIONS;
end;

procedure renumber();
var old_entries: array [slot_t] of entry_t;
var old_rob: array [slot_t] of rob_load_t;
var old_filter: array [bank_t] of array [line_t] of boolean;
begin
  shift(head);
  shift(tail);
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind != SNOOP then
        shift(pipe[i].pos);
      end;
      if pipe[i].kind = FLUSH then
        shift(pipe[i].last);
      end;
    end;
  end;
  for i: 0..SEARCH_DEPTH-1 do
    if i < check_count then
      if checks[i].kind = PROBE then
        shift(checks[i].pos);
      end;
      if checks[i].has_target then
        shift(checks[i].target);
      end;
    end;
  end;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_count then
      shift(responses[i]);
    end;
  end;
  if output.valid then
    shift(output.pos);
  end;
  if owed.valid then
    shift(owed.pos);
  end;
  if rob_owed.valid then
    shift(rob_owed.pos);
  end;
  if store_waiting then
    shift(store_pos);
  end;

  old_entries := entries;
  old_rob := rob;
  old_filter := filter;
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
  for b: bank_t do
    filter[b] := old_filter[1 - b];
  end;
end;

-- Kill the dispatches that have no response yet
procedure kill_responses(f: pos_t);
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = DISPATCH then
        if in_range(pipe[i].pos, f, tail) then
          pipe[i].respond := false;
        end;
      end;
    end;
  end;
  while response_count > 0 & in_range(responses[response_count - 1], f, tail) do
    undefine responses[response_count - 1];
    response_count := response_count - 1;
  end;
end;

-- Rename, ROB, load pipe, store unit and cache

rule "rename dispatches a store"
  !store_waiting & !retire_port.valid
==>
begin
  store_waiting := true;
  store_pos := tail;
  settle();
end;

ruleset line: line_t do
  rule "store unit sends a probe"
    store_waiting & search_count() < SEARCH_DEPTH & pipe_count < PIPE_DEPTH
  ==>
  begin
    -- Loads that read before the store address arrived hold stale data
    for s: slot_t do
      if rob[s].state != EMPTY then
        if rob[s].executed & rob[s].line = line & rank(rob[s].pos) >= rank(store_pos) then
          rob[s].stale := true;
        end;
      end;
    end;
    push_item(PROBE, store_pos, 0, line);
    store_waiting := false;
    undefine store_pos;
    settle();
  end;

  rule "cache sends a snoop"
    search_count() < SEARCH_DEPTH & pipe_count < PIPE_DEPTH
  ==>
  begin
    for s: slot_t do
      if rob[s].state != EMPTY then
        if rob[s].executed & rob[s].line = line then
          rob[s].stale := true;
        end;
      end;
    end;
    push_item(SNOOP, 0, 0, line);
    settle();
  end;
end;

ruleset s: slot_t; line: line_t do
  rule "load pipe writes an address"
    rob[s].state = RESPONDED & !rob[s].executed & pipe_count < PIPE_DEPTH
  ==>
  begin
    if !is_live(rob[s].pos) then
      error "load write for a position that is not live";
    end;
    rob[s].executed := true;
    rob[s].line := line;
    push_item(WRITE, rob[s].pos, 0, line);
    settle();
  end;
end;

rule "ROB retires the oldest load"
  !retire_port.valid & pipe_count < PIPE_DEPTH & live_count() > 0
  & rob[slot_of(head)].state = RESPONDED & rob[slot_of(head)].executed & !output.valid
  & !search_in_flight(head)
  & !(store_waiting & rank(store_pos) = 0)
  & !(rob_owed.valid & rob_owed.pos = head)
==>
begin
  if rob[slot_of(head)].stale then
    error "load with stale data retired";
  end;
  remove_rob_load(slot_of(head));
  kill_references(head, next_pos(head));
  push_item(RETIRE, head, 0, 0);
  retire_port.valid := true;
  retire_port.kind := RETIRE_ONE;
  retire_port.pos := head;
  settle();
end;

ruleset f: pos_t do
  rule "ROB flushes"
    !retire_port.valid & pipe_count < PIPE_DEPTH
    & rank(f) <= rank(last_responded_next())
    & (rob_owed.valid & rank(f) <= rank(rob_owed.pos) | BRANCH_FLUSHES = 1 & !rob_owed.valid)
  ==>
  begin
    for s: slot_t do
      if rob[s].state != EMPTY then
        if rank(rob[s].pos) >= rank(f) then
          remove_rob_load(s);
        end;
      end;
    end;
    kill_references(f, tail);

    -- The flush at the pins kills the responses that are not transferred yet
    if VARIANT != 5 then
      kill_responses(f);
    end;
    if store_waiting then
      if rank(store_pos) > rank(f) then
        store_waiting := false;
        undefine store_pos;
      end;
    end;
    clear_report(rob_owed);
    push_item(FLUSH, f, tail, 0);
    retire_port.valid := true;
    retire_port.kind := FLUSH_FROM;
    retire_port.pos := f;
    settle();
  end;
end;

rule "ROB takes a report"
  output.valid
==>
var stale: boolean;
begin
  -- Stale: its load was removed by the transfer still in the port register
  stale := false;
  if retire_port.valid then
    if retire_port.kind = RETIRE_ONE then
      stale := output.pos = retire_port.pos;
    else
      stale := rank(output.pos) >= rank(retire_port.pos);
    end;
  end;

  if !stale then
    if output.dead then
      error "report for a retired or flushed load acted on";
    end;
    if rob_owed.valid then
      if rank(output.pos) >= rank(rob_owed.pos) then
        error "report at or after an owed flush";
      end;
    end;
    if !entries[slot_of(output.pos)].valid then
      error "report for an empty entry";
    end;
    if entries[slot_of(output.pos)].pos != output.pos then
      error "report names another load";
    end;
    if output.snoop & !entries[slot_of(output.pos)].snooped
       | !output.snoop & !entries[slot_of(output.pos)].violated then
      error "report with a cause that its load does not have";
    end;
    rob_owed.valid := true;
    rob_owed.pos := output.pos;
  end;

  -- The block owes a flush only for a load still live at the transfer
  if is_live(output.pos) then
    if !owed.valid then
      owed.valid := true;
      owed.pos := output.pos;
    elsif rank(output.pos) < rank(owed.pos) then
      owed.pos := output.pos;
    end;
  end;
  clear_report(output);
  settle();
end;

rule "ROB takes a response"
  response_count > 0
==>
var p: pos_t;
begin
  p := responses[0];

  if rob[slot_of(p)].state != ALLOCATED then
    error "response for a load that waits for none";
  end;
  if rob[slot_of(p)].pos != p then
    error "response with the wrong position";
  end;
  rob[slot_of(p)].state := RESPONDED;

  for i: 0..RESPONSE_DEPTH-1 do
    if i + 1 < response_count then
      responses[i] := responses[(i + 1) % RESPONSE_DEPTH];
    else
      undefine responses[i];
    end;
  end;
  response_count := response_count - 1;
  settle();
end;

-- Block, top

rule "rename dispatches a load"
  !retire_port.valid & live_count() < SLOTS
  & (tail % ENTRIES != 0 | !bank_busy(bank_of(tail))) & pipe_count < PIPE_DEPTH
==>
begin
  if rob[slot_of(tail)].state != EMPTY then
    error "allocation over a load that the ROB still holds";
  end;
  rob[slot_of(tail)].state := ALLOCATED;
  rob[slot_of(tail)].pos := tail;
  push_item(DISPATCH, tail, 0, 0);
  tail := next_pos(tail);
  settle();
end;

rule "top takes a retire or flush"
  retire_port.valid
==>
var f: pos_t;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].kind = RETIRE | pipe[i].kind = FLUSH then
        pipe[i].processed := true;
      end;
    end;
  end;

  if retire_port.kind = RETIRE_ONE then
    if live_count() = 0 then
      error "retire with no live load";
    end;
    if owed.valid then
      if owed.pos = head then
        clear_report(owed);
      end;
    end;
    if output.valid then
      if output.pos = head then
        clear_report(output);
      end;
    end;
    head := next_pos(head);
  else
    f := retire_port.pos;
    if rank(f) > live_count() then
      error "flush beyond the tail";
    end;

    if VARIANT = 5 then
      kill_responses(f);
    end;

    if owed.valid then
      if rank(owed.pos) >= rank(f) then
        clear_report(owed);
      end;
    end;
    if output.valid then
      if in_range(output.pos, f, tail) then
        clear_report(output);
      end;
    end;
    tail := f;
  end;
  retire_port.valid := false;
  undefine retire_port.kind;
  undefine retire_port.pos;
  if head = ENTRIES then
    renumber();
  end;
  settle();
end;

-- Each bank offers its oldest mark, and the merge shows the oldest allowed offer
rule "merge loads the output register"
  !output.valid
==>
var offer: report_t;
var best: report_t;
begin
  clear_report(best);
  for b: bank_t do
    clear_report(offer);
    for s: slot_t do
      if s / ENTRIES = b & entries[s].valid then
        if entries[s].violated | entries[s].snooped then
          if !offer.valid | rank(entries[s].pos) < rank(offer.pos) then
            offer.valid := true;
            offer.pos := entries[s].pos;
            offer.snoop := !entries[s].violated;
            offer.dead := entries[s].dead;
          end;
        end;
      end;
    end;
    if offer.valid then
      if report_allowed(offer.pos) then
        if !best.valid | rank(offer.pos) < rank(best.pos) then
          best := offer;
        end;
      end;
    end;
  end;
  if best.valid then
    output := best;
  end;
  settle();
end;

rule "banks apply the oldest transfer"
  pipe_count > 0
  & (pipe[0].kind = DISPATCH | pipe[0].kind = WRITE
     | (pipe[0].kind = RETIRE | pipe[0].kind = FLUSH) & pipe[0].processed)
  & (pipe[0].kind = DISPATCH & pipe[0].respond -> response_count < RESPONSE_DEPTH)
==>
var p: pos_t;
var s: slot_t;
begin
  p := pipe[0].pos;
  s := slot_of(p);
  switch pipe[0].kind
  case DISPATCH:
    if entries[s].valid then
      error "dispatch into an occupied entry";
    end;
    entries[s].valid := true;
    entries[s].pos := p;
    entries[s].executed := false;
    entries[s].violated := false;
    entries[s].snooped := false;
    entries[s].dead := false;
    if pipe[0].respond then
      responses[response_count] := p;
      response_count := response_count + 1;
    end;

  case WRITE:
    if !entries[s].valid then
      error "load write for an empty entry";
    end;
    if entries[s].pos != p then
      error "load write for another load";
    end;
    if entries[s].executed then
      error "second load write";
    end;
    entries[s].executed := true;
    entries[s].line := pipe[0].line;
    filter[bank_of(p)][pipe[0].line] := true;

  case RETIRE:
    if !entries[s].valid then
      error "retire of an empty entry";
    end;
    if entries[s].pos != p then
      error "retire of another load";
    end;
    undefine entries[s];
    entries[s].valid := false;

    -- Release the bank after the last load of a closed epoch
    if p % ENTRIES = ENTRIES - 1 then
      for l: line_t do
        filter[bank_of(p)][l] := false;
      end;
    end;

  case FLUSH:
    for t: slot_t do
      if entries[t].valid then
        if in_range(entries[t].pos, p, pipe[0].last) then
          undefine entries[t];
          entries[t].valid := false;
        end;
      end;
    end;
  end;
  remove_item(0);
  settle();
end;

-- A search overtakes only the load writes ahead of it, and sees them through the bypass
ruleset i: 0..PIPE_DEPTH-1 do
  rule "banks apply a search"
    i < pipe_count & (pipe[i].kind = PROBE | pipe[i].kind = SNOOP)
    & forall k: 0..PIPE_DEPTH-1 do k < i -> pipe[k].kind = WRITE end
  ==>
  var executed: boolean;
  var line: line_t;
  var hit: boolean;
  var younger: boolean;
  var target: report_t;
  begin
    clear_report(target);
    for s: slot_t do
      if entries[s].valid then
        executed := entries[s].executed;
        if executed then
          line := entries[s].line;
        end;
        if VARIANT != 1 then
          for k: 0..PIPE_DEPTH-1 do
            if k < i then
              if pipe[k].pos = entries[s].pos then
                executed := true;
                line := pipe[k].line;
              end;
            end;
          end;
        end;

        if executed then
          hit := filter[s / ENTRIES][pipe[i].line];
          if VARIANT != 2 then
            for k: 0..PIPE_DEPTH-1 do
              if k < i then
                if bank_of(pipe[k].pos) = s / ENTRIES & pipe[k].line = pipe[i].line then
                  hit := true;
                end;
              end;
            end;
          end;

          younger := pipe[i].kind = SNOOP;
          if pipe[i].kind = PROBE then
            younger := rank(entries[s].pos) >= rank(pipe[i].pos);
          end;

          if hit & line = pipe[i].line & younger then
            if pipe[i].kind = SNOOP then
              entries[s].snooped := true;
            else
              entries[s].violated := true;
            end;

            -- Note the oldest live load that this search marked
            if is_live(entries[s].pos) & !entries[s].dead then
              if !target.valid then
                target.valid := true;
                target.pos := entries[s].pos;
              elsif rank(entries[s].pos) < rank(target.pos) then
                target.pos := entries[s].pos;
              end;
            end;
          end;
        end;
      end;
    end;

    undefine checks[check_count];
    checks[check_count].kind := pipe[i].kind;
    if pipe[i].kind = PROBE then
      checks[check_count].pos := pipe[i].pos;
    end;
    checks[check_count].line := pipe[i].line;
    checks[check_count].has_target := target.valid;
    if target.valid then
      checks[check_count].target := target.pos;
      checks[check_count].target_dead := false;
    end;
    check_count := check_count + 1;
    remove_item(i);
    settle();
  end;
end;

startstate
begin
  head := 0;
  tail := 0;
  retire_port.valid := false;
  undefine retire_port.kind;
  undefine retire_port.pos;
  for i: 0..PIPE_DEPTH-1 do
    undefine pipe[i];
  end;
  pipe_count := 0;
  for i: 0..SEARCH_DEPTH-1 do
    undefine checks[i];
  end;
  check_count := 0;
  for i: 0..RESPONSE_DEPTH-1 do
    undefine responses[i];
  end;
  response_count := 0;
  clear_report(output);
  clear_report(owed);
  for s: slot_t do
    undefine entries[s];
    entries[s].valid := false;
    remove_rob_load(s);
  end;
  for b: bank_t do
    for l: line_t do
      filter[b][l] := false;
    end;
  end;
  clear_report(rob_owed);
  store_waiting := false;
  undefine store_pos;
end;

liveness "every load can drain"
  live_count() = 0 & pipe_count = 0 & check_count = 0 & !output.valid & !owed.valid
  & !rob_owed.valid;
