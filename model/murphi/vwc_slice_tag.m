const
  SETS : 1;
  WAYS : 2;
  ENTRIES : 2;
  DWORDS : 4;
  GRANULE_DWORDS : 2;
  ADDRESSES : 3;
  EPOCHS : 2;
  RECORDS : 4;
  OUTPUT_DEPTH : 1;

  -- unfixed rules, each one off in the checked model
  FAULT_FENCE_SEPARATE : false;
  FAULT_STALE_WAY : false;
  FAULT_SPILL_OVERWRITE : false;
  FAULT_ENTRY_MASK_ONLY : false;
  FAULT_ARRAY_NOT_TESTED : false;
  FAULT_SPILL_IN_FLUSH : false;
  FAULT_NO_BYPASS : false;
  FAULT_YOUNGER_VICTIM : false;

type
  set_t : 0..SETS-1;
  way_t : 0..WAYS-1;
  entry_t : 0..ENTRIES-1;
  entry_count_t : 0..ENTRIES;
  dword_t : 0..DWORDS-1;
  address_t : scalarset(ADDRESSES);
  epoch_t : 0..EPOCHS;
  version_t : 0..RECORDS;
  record_count_t : 0..RECORDS;
  line_count_t : 0..SETS*WAYS;
  mask_t : array [dword_t] of boolean;

  -- each dword carries the address that wrote it so that a line of another address is seen.
  cell_t : record
    address : address_t;
    version : version_t;
  end;

  line_data_t : array [dword_t] of cell_t;

  tag_t : record
    address : address_t;
    epoch : epoch_t;
    mask : mask_t;
  end;

  entry_state_t : record
    valid : boolean;
    address : address_t;
    epoch : epoch_t;
    mask : mask_t;
    data : line_data_t;
    age : entry_t;
    lookup : boolean;
    spilling : boolean;
    complete : boolean;
    has_way : boolean;
    way : way_t;
    array_mask : mask_t;
  end;

  op_kind_t : enum { put_op, spill_op, lookup_op, walk_op };

  op_t : record
    valid : boolean;
    kind : op_kind_t;
    entry : entry_t;
    address : address_t;
    epoch : epoch_t;
    mask : mask_t;
    data : line_data_t;
    set : set_t;
    captured : boolean;
    read : array [way_t] of tag_t;
  end;

  writeback_t : record
    valid : boolean;
    set : set_t;
    way : way_t;
    tag : tag_t;
  end;

  release_t : record
    valid : boolean;
    set : set_t;
    way : way_t;
  end;

  item_kind_t : enum { record_item, fence_item };

  item_t : record
    valid : boolean;
    kind : item_kind_t;
    address : address_t;
    epoch : epoch_t;
    mask : mask_t;
    data : line_data_t;
  end;

  phase_t : enum { idle_phase, drain_phase, entry_phase, walk_phase, token_phase };

  outcome_t : enum { done_outcome, hold_outcome, replay_outcome };

  output_kind_t : enum { line_output, fence_output };

  output_t : record
    kind : output_kind_t;
    address : address_t;
    epoch : epoch_t;
    mask : mask_t;
    data : line_data_t;
  end;

var
  -- tag macro and data macros
  tag_macro : array [set_t] of array [way_t] of tag_t;
  data_macro : array [set_t] of array [way_t] of line_data_t;

  -- flops of the tag pipeline
  way_valid : array [set_t] of array [way_t] of boolean;
  first_way : array [set_t] of way_t;
  occupied : array [epoch_t] of array [set_t] of boolean;
  line_count : array [epoch_t] of line_count_t;

  -- merge buffer
  entry : array [entry_t] of entry_state_t;
  watermark : entry_count_t;

  -- pipeline registers
  update : op_t;
  replay : op_t;
  writeback : writeback_t;
  next_writeback : writeback_t;
  release : release_t;

  -- input stage and fence flush
  receive : item_t;
  input : item_t;
  phase : phase_t;
  flush_epoch : epoch_t;
  walk_set : set_t;

  -- eviction output
  output_count : 0..OUTPUT_DEPTH;
  output : array [0..OUTPUT_DEPTH-1] of output_t;

  -- producer and checker
  issued : record_count_t;
  producer_epoch : epoch_t;
  golden : array [epoch_t] of array [address_t] of array [dword_t] of version_t;
  sent : array [address_t] of array [dword_t] of version_t;
  fenced : epoch_t;

function full_mask(m : mask_t) : boolean;
begin
  for d : dword_t do
    if !m[d] then
      return false;
    end;
  end;
  return true;
end;

function combined(a : mask_t; b : mask_t) : mask_t;
var m : mask_t;
begin
  for d : dword_t do
    m[d] := a[d] | b[d];
  end;
  return m;
end;

function full_union(a : mask_t; b : mask_t) : boolean;
begin
  for d : dword_t do
    if !a[d] & !b[d] then
      return false;
    end;
  end;
  return true;
end;

function empty_mask() : mask_t;
var m : mask_t;
begin
  for d : dword_t do
    m[d] := false;
  end;
  return m;
end;

function set_of(a : address_t) : set_t;
begin
  return 0;
end;

function free_entries() : entry_count_t;
var n : entry_count_t;
begin
  n := 0;
  for i : entry_t do
    if !entry[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function valid_entries() : entry_count_t;
begin
  return ENTRIES - free_entries();
end;

-- entry fullness counts the array dwords of its way
function entry_full(i : entry_t) : boolean;
begin
  if entry[i].lookup then
    return false;
  end;
  if entry[i].has_way & !FAULT_ENTRY_MASK_ONLY then
    return full_union(entry[i].mask, entry[i].array_mask);
  end;
  return full_mask(entry[i].mask);
end;

function output_room() : boolean;
begin
  return output_count < OUTPUT_DEPTH;
end;

-- the token is off the head from the walk on, and younger records go on.
function flushing() : boolean;
begin
  return phase = walk_phase | phase = token_phase;
end;

function younger(e : epoch_t) : boolean;
begin
  return flushing() & e > flush_epoch;
end;

-- a way held by a complete entry, or sent with one and not yet released, is hidden from every compare.
function hidden(s : set_t; w : way_t) : boolean;
begin
  if release.valid & release.set = s & release.way = w then
    return true;
  end;
  return exists i : entry_t do
    entry[i].valid & entry[i].complete & entry[i].has_way & set_of(entry[i].address) = s & entry[i].way = w
  endexists;
end;

-- the tag word that the compare stage wrote this cycle is still on its way to the macro.
function live_epoch(s : set_t; w : way_t) : epoch_t;
begin
  if next_writeback.valid & next_writeback.set = s & next_writeback.way = w then
    return next_writeback.tag.epoch;
  end;
  return tag_macro[s][w].epoch;
end;

-- slice output and its checks

procedure present_line(a : address_t; e : epoch_t; m : mask_t; data : line_data_t);
var o : output_t;
begin
  assert output_room() "line presented without output room";
  assert e = fenced "line presented ahead of the evict_fence of an older epoch";
  for d : dword_t do
    if m[d] then
      assert !isundefined(data[d].version) "line sends a dword that holds no data";
      assert data[d].address = a "line carries data of another address";
      assert data[d].version > sent[a][d] "line sends older data over newer data";
      assert data[d].version <= golden[e][a][d] "line carries data of a younger epoch";
      sent[a][d] := data[d].version;
    end;
  end;
  undefine o;
  o.kind := line_output;
  o.address := a;
  o.epoch := e;
  o.mask := m;
  for d : dword_t do
    if m[d] then
      o.data[d] := data[d];
    end;
  end;
  output[output_count] := o;
  output_count := output_count + 1;
end;

procedure present_fence(e : epoch_t);
var o : output_t;
begin
  assert output_room() "evict_fence presented without output room";
  assert e = fenced "evict_fence out of order";
  assert line_count[e] = 0 "evict_fence with lines of its epoch counted in the array";
  for s : set_t do
    for w : way_t do
      assert !(way_valid[s][w] & live_epoch(s, w) = e) "evict_fence with a line of its epoch in the array";
    end;
  end;
  for i : entry_t do
    assert !(entry[i].valid & entry[i].epoch = e) "evict_fence with a merge entry of its epoch";
  end;
  for a : address_t do
    for d : dword_t do
      assert sent[a][d] = golden[e][a][d] "record data lost at evict_fence";
    end;
  end;
  undefine o;
  o.kind := fence_output;
  o.epoch := e;
  output[output_count] := o;
  output_count := output_count + 1;
  fenced := fenced + 1;
end;

-- way bookkeeping


procedure free_way(s : set_t; w : way_t);
var e : epoch_t;
begin
  assert way_valid[s][w] "free of an empty way";
  assert !(next_writeback.valid & next_writeback.set = s & next_writeback.way = w) "way freed with its tag write pending";
  e := tag_macro[s][w].epoch;
  line_count[e] := line_count[e] - 1;
  way_valid[s][w] := false;
  if first_way[s] = w then
    undefine first_way[s];
    for v : way_t do
      if way_valid[s][v] then
        first_way[s] := v;
      end;
    end;
  end;
  undefine tag_macro[s][w];
  undefine data_macro[s][w];
  occupied[e][s] := exists v : way_t do way_valid[s][v] & live_epoch(s, v) = e endexists;
  if !FAULT_STALE_WAY then
    for i : entry_t do
      if entry[i].valid & !entry[i].lookup & entry[i].has_way & set_of(entry[i].address) = s & entry[i].way = w then
        entry[i].has_way := false;
        undefine entry[i].way;
        undefine entry[i].array_mask;
      end;
    end;
  end;
end;

procedure send_way(s : set_t; w : way_t);
begin
  present_line(tag_macro[s][w].address, tag_macro[s][w].epoch, tag_macro[s][w].mask, data_macro[s][w]);
  free_way(s, w);
end;

procedure free_entry(i : entry_t);
begin
  for j : entry_t do
    if entry[j].valid & entry[j].age > entry[i].age then
      entry[j].age := entry[j].age - 1;
    end;
  end;
  undefine entry[i];
  entry[i].valid := false;
end;

-- an entry leaves with the dwords of its way, its own dwords taking priority
procedure send_entry(i : entry_t; merge_way : boolean);
var data : line_data_t;
var m : mask_t;
var s : set_t;
var w : way_t;
var with_way : boolean;
begin
  s := set_of(entry[i].address);
  undefine data;
  m := entry[i].mask;
  with_way := merge_way & entry[i].has_way;
  if with_way then
    w := entry[i].way;
    for d : dword_t do
      if entry[i].array_mask[d] then
        data[d] := data_macro[s][w][d];
      end;
    end;
    m := combined(m, entry[i].array_mask);
  end;
  for d : dword_t do
    if entry[i].mask[d] then
      data[d] := entry[i].data[d];
    end;
  end;
  present_line(entry[i].address, entry[i].epoch, m, data);
  free_entry(i);

  -- the way is released in the next cycle to keep the send off the compare's timing path.
  if with_way then
    assert !release.valid "two ways released in one cycle";
    release.valid := true;
    release.set := s;
    release.way := w;
  end;
end;

-- compare stage

function read_epoch(op : op_t; w : way_t) : epoch_t;
begin
  if isundefined(op.read[w].epoch) then
    return EPOCHS;
  end;
  return op.read[w].epoch;
end;

function way_hits(op : op_t; w : way_t) : boolean;
begin
  if !way_valid[op.set][w] | hidden(op.set, w) | isundefined(op.read[w].epoch) then
    return false;
  end;
  return op.read[w].address = op.address & op.read[w].epoch = op.epoch;
end;

function has_hit(op : op_t) : boolean;
begin
  return exists w : way_t do way_hits(op, w) endexists;
end;

function hit_way(op : op_t) : way_t;
begin
  for w : way_t do
    if way_hits(op, w) then
      return w;
    end;
  end;
  return 0;
end;

-- during a flush only the ways of the flushing epoch may be evicted.
function candidate(op : op_t; w : way_t) : boolean;
begin
  if !way_valid[op.set][w] | hidden(op.set, w) then
    return false;
  end;
  if flushing() & !FAULT_YOUNGER_VICTIM then
    return read_epoch(op, w) = flush_epoch;
  end;
  return true;
end;

-- oldest epoch first, then the way filled first
function victim_way(op : op_t) : way_t;
var v : way_t;
var found : boolean;
begin
  found := false;
  v := 0;
  for w : way_t do
    if candidate(op, w) then
      if !found then
        v := w;
        found := true;
      elsif read_epoch(op, w) < read_epoch(op, v) | (read_epoch(op, w) = read_epoch(op, v) & w = first_way[op.set]) then
        v := w;
      end;
    end;
  end;
  return v;
end;

function free_way_exists(s : set_t) : boolean;
begin
  return exists w : way_t do !way_valid[s][w] endexists;
end;

function a_free_way(s : set_t) : way_t;
begin
  for w : way_t do
    if !way_valid[s][w] then
      return w;
    end;
  end;
  return 0;
end;

function execute_lookup() : outcome_t;
var w : way_t;
begin
  alias e : entry[update.entry] do
    if has_hit(update) then
      w := hit_way(update);
      e.has_way := true;
      e.way := w;
      e.array_mask := update.read[w].mask;
    else
      e.has_way := false;
    end;
    e.lookup := false;
    e.complete := entry_full(update.entry);
  end;
  return done_outcome;
end;

function execute_walk() : outcome_t;
var s : set_t;
begin
  s := update.set;
  for w : way_t do
    if way_valid[s][w] then
      if tag_macro[s][w].epoch = flush_epoch & !hidden(s, w) then
        if !output_room() then
          return hold_outcome;
        end;
        send_way(s, w);
        return done_outcome;
      end;
    end;
  end;
  for t : set_t do
    if t > s & occupied[flush_epoch][t] & walk_set = s then
      walk_set := t;
    end;
  end;
  if walk_set = s & line_count[flush_epoch] > 0 & !release.valid then
    error "walk passed every marked set with lines of the epoch left";
  end;
  return done_outcome;
end;

-- a put that would complete a younger line, or finds no victim, during a flush is issued again after it.
function execute_put() : outcome_t;
var w : way_t;
var s : set_t;
var t : tag_t;
var m : mask_t;
var data : line_data_t;
begin
  s := update.set;
  if update.kind = spill_op then
    m := entry[update.entry].mask;
    data := entry[update.entry].data;
  else
    m := update.mask;
    data := update.data;
  end;

  if has_hit(update) then
    w := hit_way(update);
    t := update.read[w];
    if full_union(t.mask, m) & !FAULT_ARRAY_NOT_TESTED then
      if younger(update.epoch) then
        return replay_outcome;
      end;
      if !output_room() then
        return hold_outcome;
      end;
    end;
  else
    if !free_way_exists(s) then
      if !(exists v : way_t do candidate(update, v) endexists) then
        if flushing() then
          return replay_outcome;
        end;
        return hold_outcome;
      end;
      if !output_room() then
        return hold_outcome;
      end;
      send_way(s, victim_way(update));
    end;
    w := a_free_way(s);
    t.address := update.address;
    t.epoch := update.epoch;
    t.mask := empty_mask();
    if !(exists v : way_t do way_valid[s][v] endexists) then
      first_way[s] := w;
    end;
    way_valid[s][w] := true;
    line_count[t.epoch] := line_count[t.epoch] + 1;
    occupied[t.epoch][s] := true;
    undefine data_macro[s][w];
  end;

  -- the macros have no write mask, so a shared granule is read, merged and written back.
  for d : dword_t do
    if m[d] then
      data_macro[s][w][d] := data[d];
      if FAULT_SPILL_OVERWRITE & update.kind = spill_op then
        for k : dword_t do
          if k / GRANULE_DWORDS = d / GRANULE_DWORDS & !m[k] & t.mask[k] then
            data_macro[s][w][k].address := update.address;
            data_macro[s][w][k].version := 0;
          end;
        end;
      end;
    end;
  end;
  t.mask := combined(t.mask, m);

  if update.kind = spill_op then
    free_entry(update.entry);
  end;

  -- a way that the put fills leaves at once and needs no tag write.
  if full_mask(t.mask) & !FAULT_ARRAY_NOT_TESTED then
    tag_macro[s][w] := t;
    send_way(s, w);
    return done_outcome;
  end;

  next_writeback.valid := true;
  next_writeback.set := s;
  next_writeback.way := w;
  next_writeback.tag := t;
  return done_outcome;
end;

function make_op(kind : op_kind_t; a : address_t; e : epoch_t) : op_t;
var op : op_t;
begin
  undefine op;
  op.valid := true;
  op.kind := kind;
  op.address := a;
  op.epoch := e;
  op.set := set_of(a);
  op.captured := false;
  return op;
end;

-- entry i takes records of line a in epoch e
function open_for(i : entry_t; a : address_t; e : epoch_t) : boolean;
begin
  return entry[i].valid & !entry[i].spilling & !entry[i].complete & entry[i].address = a & entry[i].epoch = e;
end;

function open_entry_exists(a : address_t; e : epoch_t) : boolean;
begin
  return exists i : entry_t do open_for(i, a, e) endexists;
end;

function open_entry(a : address_t; e : epoch_t) : entry_t;
begin
  for i : entry_t do
    if open_for(i, a, e) then
      return i;
    end;
  end;
  return 0;
end;

-- a record of a line whose entry is complete or spilling waits until that entry has left.
function closed_entry_exists(a : address_t; e : epoch_t) : boolean;
begin
  return exists i : entry_t do
    entry[i].valid & (entry[i].spilling | entry[i].complete) & entry[i].address = a & entry[i].epoch = e
  endexists;
end;

function a_free_entry() : entry_t;
begin
  for i : entry_t do
    if !entry[i].valid then
      return i;
    end;
  end;
  return 0;
end;

function spillable(i : entry_t) : boolean;
begin
  return entry[i].valid & !entry[i].spilling & !entry[i].lookup & !entry[i].complete;
end;

-- oldest entry of the newest epoch
function spill_candidate() : entry_t;
var c : entry_t;
var found : boolean;
begin
  found := false;
  c := 0;
  for i : entry_t do
    if spillable(i) then
      if !found then
        c := i;
        found := true;
      elsif entry[i].epoch > entry[c].epoch | (entry[i].epoch = entry[c].epoch & entry[i].age < entry[c].age) then
        c := i;
      end;
    end;
  end;
  return c;
end;

-- the input stage's record merges into entry i in this cycle
function merges_input(i : entry_t) : boolean;
begin
  return input.valid & input.kind = record_item & !replay.valid & open_for(i, input.address, input.epoch);
end;

function sendable(i : entry_t) : boolean;
begin
  return entry[i].valid & entry[i].complete & !entry[i].lookup & !younger(entry[i].epoch);
end;

function granule_record(m : mask_t) : boolean;
var n : 0..DWORDS;
begin
  n := 0;
  for d : dword_t do
    if m[d] then
      n := n + 1;
    end;
  end;
  return n = GRANULE_DWORDS;
end;

function token_at_head() : boolean;
begin
  return input.valid & input.kind = fence_item & phase != walk_phase & phase != token_phase;
end;

-- fence flush steps taken by the input stage

procedure flush_step();
var e : epoch_t;
var found : boolean;
var c : entry_t;
begin
  e := input.epoch;

  if phase = idle_phase then
    phase := drain_phase;
  end;

  if phase = drain_phase then
    if !update.valid & !replay.valid then
      if FAULT_SPILL_IN_FLUSH then
        phase := walk_phase;
        flush_epoch := e;
        walk_set := 0;
      else
        phase := entry_phase;
      end;
    end;
    return;
  end;

  if phase = entry_phase then
    found := false;
    c := 0;
    for i : entry_t do
      if entry[i].valid & entry[i].epoch = e & !entry[i].spilling & !entry[i].lookup then
        if !found | entry[i].age < entry[c].age then
          c := i;
          found := true;
        end;
      end;
    end;
    if !found then
      phase := walk_phase;
      flush_epoch := e;
      walk_set := 0;
      undefine input;
      input.valid := false;
      return;
    end;
    if output_room() then
      send_entry(c, !FAULT_FENCE_SEPARATE);
    end;
  end;
end;

procedure issue(op : op_t);
begin
  assert !update.valid "issue into a busy compare stage";
  update := op;
end;

-- one clock cycle

procedure cycle(ready : boolean; wide_entry : boolean);
var issue_free : boolean;
var outcome : outcome_t;
var i : entry_t;
var op : op_t;
begin
  -- eviction port
  if ready & output_count > 0 then
    for k := 0 to OUTPUT_DEPTH-1 do
      if k + 1 < output_count then
        output[k] := output[k+1];
      end;
    end;
    output_count := output_count - 1;
    undefine output[output_count];
  end;

  -- tag word of the compare stage, corrected by the write-back of the op one ahead, then held
  if update.valid & !update.captured then
    for v : way_t do
      update.read[v] := tag_macro[update.set][v];
      if writeback.valid & writeback.set = update.set & writeback.way = v & !FAULT_NO_BYPASS then
        update.read[v] := writeback.tag;
      end;
    end;
    update.captured := true;
  end;

  -- write-back of the op that left the compare stage last cycle
  if writeback.valid then
    tag_macro[writeback.set][writeback.way] := writeback.tag;
  end;

  -- way sent with an entry last cycle
  if release.valid then
    free_way(release.set, release.way);
    undefine release;
    release.valid := false;
  end;

  -- compare stage
  undefine next_writeback;
  next_writeback.valid := false;
  if update.valid then
    if update.kind = lookup_op then
      outcome := execute_lookup();
    elsif update.kind = walk_op then
      outcome := execute_walk();
    else
      outcome := execute_put();
    end;
    if outcome = replay_outcome then
      replay := update;
      replay.captured := false;
      undefine replay.read;
    end;
    if outcome != hold_outcome then
      undefine update;
      update.valid := false;
    end;
  end;

  -- walk has priority, then a put issued again, a spill, and the input stage
  issue_free := !update.valid & !writeback.valid;

  if issue_free & phase = walk_phase & line_count[flush_epoch] > 0 then
    undefine op;
    op.valid := true;
    op.kind := walk_op;
    op.epoch := flush_epoch;
    op.set := walk_set;
    op.captured := false;
    issue(op);
    issue_free := false;
  end;

  if issue_free & replay.valid & (phase = idle_phase | phase = drain_phase) then
    issue(replay);
    undefine replay;
    replay.valid := false;
    issue_free := false;
  end;

  -- the entry that the input stage's record merges in this cycle does not spill
  if issue_free & !replay.valid & (!token_at_head() | FAULT_SPILL_IN_FLUSH) &
     free_entries() <= watermark & exists j : entry_t do spillable(j) endexists &
     !merges_input(spill_candidate()) then
    i := spill_candidate();
    entry[i].spilling := true;
    op := make_op(spill_op, entry[i].address, entry[i].epoch);
    op.entry := i;
    issue(op);
    issue_free := false;
  end;

  -- input stage
  if input.valid & input.kind = fence_item & (phase = idle_phase | token_at_head()) then
    flush_step();
  elsif input.valid & input.kind = record_item & !replay.valid then
    if open_entry_exists(input.address, input.epoch) then
      i := open_entry(input.address, input.epoch);
      for d : dword_t do
        if input.mask[d] then
          entry[i].data[d] := input.data[d];
          entry[i].mask[d] := true;
        end;
      end;
      entry[i].complete := entry_full(i);
      undefine input;
      input.valid := false;
    elsif closed_entry_exists(input.address, input.epoch) then
    elsif granule_record(input.mask) & !(wide_entry & free_entries() > 0) then
      if issue_free then
        op := make_op(put_op, input.address, input.epoch);
        op.mask := input.mask;
        op.data := input.data;
        issue(op);
        issue_free := false;
        undefine input;
        input.valid := false;
      end;
    elsif issue_free & free_entries() > 0 then
      i := a_free_entry();
      entry[i].valid := true;
      entry[i].address := input.address;
      entry[i].epoch := input.epoch;
      entry[i].mask := input.mask;
      entry[i].data := input.data;
      entry[i].age := valid_entries() - 1;
      entry[i].lookup := true;
      entry[i].spilling := false;
      entry[i].complete := false;
      op := make_op(lookup_op, input.address, input.epoch);
      op.entry := i;
      issue(op);
      issue_free := false;
      undefine input;
      input.valid := false;
    end;
  end;

  -- eviction unit takes the oldest complete entry
  if output_room() & exists j : entry_t do sendable(j) endexists then
    for j : entry_t do
      if sendable(j) & output_room() then
        if forall k : entry_t do !sendable(k) | entry[k].age >= entry[j].age endforall then
          send_entry(j, true);
        end;
      end;
    end;
  end;

  -- end of the walk and evict_fence
  if phase = walk_phase & line_count[flush_epoch] = 0 & !(update.valid & update.kind = walk_op) then
    phase := token_phase;
  end;
  if phase = token_phase & output_count = 0 & !(FAULT_SPILL_IN_FLUSH & exists j : entry_t do entry[j].valid endexists) then
    present_fence(flush_epoch);
    phase := idle_phase;
    undefine flush_epoch;
    undefine walk_set;
    if FAULT_SPILL_IN_FLUSH then
      undefine input;
      input.valid := false;
    end;
  end;

  -- the faulty flush sends the entries after the walk
  if FAULT_SPILL_IN_FLUSH & phase = token_phase & output_room() & exists j : entry_t do entry[j].valid & !entry[j].spilling & !entry[j].lookup endexists then
    for j : entry_t do
      if output_room() & entry[j].valid & !entry[j].spilling & !entry[j].lookup then
        send_entry(j, true);
      end;
    end;
  end;

  -- receive buffer to input stage
  if !input.valid & receive.valid then
    input := receive;
    undefine receive;
    receive.valid := false;
  end;

  writeback := next_writeback;
  undefine next_writeback;
  next_writeback.valid := false;
end;

procedure reset_state(spill : entry_count_t);
begin
  undefine tag_macro;
  undefine data_macro;
  for s : set_t do
    for w : way_t do
      way_valid[s][w] := false;
    end;
    undefine first_way[s];
  end;
  for e : epoch_t do
    line_count[e] := 0;
    for s : set_t do
      occupied[e][s] := false;
    end;
  end;
  for i : entry_t do
    undefine entry[i];
    entry[i].valid := false;
  end;
  watermark := spill;
  undefine update;
  update.valid := false;
  undefine replay;
  replay.valid := false;
  undefine writeback;
  writeback.valid := false;
  undefine next_writeback;
  next_writeback.valid := false;
  undefine release;
  release.valid := false;
  undefine receive;
  receive.valid := false;
  undefine input;
  input.valid := false;
  phase := idle_phase;
  undefine flush_epoch;
  undefine walk_set;
  output_count := 0;
  undefine output;
  issued := 0;
  producer_epoch := 0;
  for e : epoch_t do
    for a : address_t do
      for d : dword_t do
        golden[e][a][d] := 0;
      end;
    end;
  end;
  for a : address_t do
    for d : dword_t do
      sent[a][d] := 0;
    end;
  end;
  fenced := 0;
end;

ruleset spill : 0..1 do
  startstate "reset"
  begin
    reset_state(spill);
  end;
endruleset;

-- producer

ruleset a : address_t; start : dword_t; wide : boolean do
  rule "record"
    !receive.valid & issued < RECORDS & producer_epoch < EPOCHS &
    (!wide | start % GRANULE_DWORDS = 0)
  ==>
  var r : item_t;
  begin
    undefine r;
    r.valid := true;
    r.kind := record_item;
    r.address := a;
    r.epoch := producer_epoch;
    r.mask := empty_mask();
    for d : dword_t do
      if d = start | (wide & d = start + 1) then
        r.mask[d] := true;
        golden[producer_epoch][a][d] := golden[producer_epoch][a][d] + 1;
        r.data[d].address := a;
        r.data[d].version := golden[producer_epoch][a][d];
      end;
    end;
    issued := issued + 1;
    receive := r;
  end;
endruleset;

rule "fence"
  !receive.valid & producer_epoch < EPOCHS
==>
begin
  undefine receive;
  receive.valid := true;
  receive.kind := fence_item;
  receive.epoch := producer_epoch;
  producer_epoch := producer_epoch + 1;
  if producer_epoch < EPOCHS then
    golden[producer_epoch] := golden[producer_epoch - 1];
  end;
end;

-- clock

-- a 16-byte miss takes a free entry or is an array write, as the checker chooses; the RTL takes one whenever
-- one is free, which is one of the choices.
ruleset ready : boolean; wide_entry : boolean do
  rule "cycle"
    (fenced < EPOCHS | output_count > 0 | release.valid) &
    (!wide_entry | (input.valid & input.kind = record_item & granule_record(input.mask)))
  ==>
  begin
    cycle(ready, wide_entry);
  end;
endruleset;

rule "next run"
  fenced = EPOCHS & output_count = 0 & !release.valid
==>
begin
  reset_state(watermark);
end;

-- table checks

function pending(s : set_t; w : way_t) : boolean;
begin
  return writeback.valid & writeback.set = s & writeback.way = w;
end;

function tag_address(s : set_t; w : way_t) : address_t;
begin
  if pending(s, w) then
    return writeback.tag.address;
  end;
  return tag_macro[s][w].address;
end;

function tag_epoch(s : set_t; w : way_t) : epoch_t;
begin
  if pending(s, w) then
    return writeback.tag.epoch;
  end;
  return tag_macro[s][w].epoch;
end;

function tag_mask_full(s : set_t; w : way_t) : boolean;
begin
  if pending(s, w) then
    return full_mask(writeback.tag.mask);
  end;
  return full_mask(tag_macro[s][w].mask);
end;

function copy_current(i : entry_t) : boolean;
var s : set_t;
begin
  s := set_of(entry[i].address);
  if pending(s, entry[i].way) then
    return writeback.tag.mask = entry[i].array_mask;
  end;
  return tag_macro[s][entry[i].way].mask = entry[i].array_mask;
end;

function ways_of_epoch(e : epoch_t; s : set_t) : line_count_t;
var n : line_count_t;
begin
  n := 0;
  for w : way_t do
    if way_valid[s][w] then
      if tag_epoch(s, w) = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function real_full(i : entry_t) : boolean;
begin
  if entry[i].has_way then
    return full_union(entry[i].mask, entry[i].array_mask);
  end;
  return full_mask(entry[i].mask);
end;

invariant "way held by one line"
  forall s : set_t do forall v : way_t do forall w : way_t do
    (v < w & way_valid[s][v] & way_valid[s][w]) ->
      !(tag_address(s, v) = tag_address(s, w) & tag_epoch(s, v) = tag_epoch(s, w))
  endforall endforall endforall;

invariant "line held by one entry"
  forall i : entry_t do forall j : entry_t do
    (i < j & entry[i].valid & entry[j].valid) ->
      !(entry[i].address = entry[j].address & entry[i].epoch = entry[j].epoch)
  endforall endforall;

invariant "entry copy matches its way"
  FAULT_STALE_WAY |
  forall i : entry_t do
    (entry[i].valid & !entry[i].lookup & entry[i].has_way) ->
      (way_valid[set_of(entry[i].address)][entry[i].way] &
       tag_address(set_of(entry[i].address), entry[i].way) = entry[i].address &
       tag_epoch(set_of(entry[i].address), entry[i].way) = entry[i].epoch &
       copy_current(i))
  endforall;

function count_of_epoch(e : epoch_t) : line_count_t;
var n : line_count_t;
begin
  n := 0;
  for s : set_t do
    n := n + ways_of_epoch(e, s);
  end;
  return n;
end;

invariant "line counts and set maps match the ways"
  forall e : epoch_t do
    line_count[e] = count_of_epoch(e) &
    forall s : set_t do
      occupied[e][s] = (ways_of_epoch(e, s) > 0)
    endforall
  endforall;

invariant "full entry is complete"
  forall i : entry_t do
    (entry[i].valid & !entry[i].lookup) -> (real_full(i) -> entry[i].complete)
  endforall;

invariant "complete entry leaves at once"
  output_count > 0 | !(exists i : entry_t do sendable(i) endexists);

invariant "no full way stays in the array"
  forall s : set_t do forall w : way_t do
    way_valid[s][w] -> !tag_mask_full(s, w)
  endforall endforall;
