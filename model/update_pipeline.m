const
  REVISION: 0;       -- 0 base rule, 1 earlier release, 2 earlier release without the next-writer gate
  RW_HOLD: 2;        -- 2 keeps a freed version's row for its queued row read, 1 holds the version, 0 as first written
  CLEAR_CREDITS: 1;  -- 1 issues a retirement only with room for its clear, 0 as first written
  MAP_CAPACITY: 1;   -- 1 makes the map replay a read of a full count, 0 holds the rename port
  POSTED_HOLD: 1;    -- 1 keeps posted writes while M1 holds an op, 0 as first written
  ROW_ORDER: 1;      -- 1 a new row waits for a queued row read of the version's last use, 0 does not
  PAIRED_RELEASE: 1; -- 1 sends REL_W and REL_NWD of a plain write as one queue entry, 0 as two
  PORT_WAIT: 1;      -- 1 the rename port waits a cycle behind a release of its version, 0 sees it at once
  ROW_BYPASS: 1;     -- 1 row reads that miss go to the read stage and take no row, 0 as first written
  BYPASS_LOOKUP: 1;  -- 1 a row read takes its row from the buffer when it is dirty there, 0 reads the macro
  FRESH_LAST: 1;     -- 1 writes a fresh row back only when the buffer is full of them, 0 in any idle cycle
  BUFFER_ROWS: 2;    -- fewer than the versions, as 16 rows are fewer than a bank's versions
  SLOTS: 2;
  VERSIONS: 3;
  RENAME_DEPTH: 2;
  CLEAR_DEPTH: 2;
  POSTED_DEPTH: 2;
  RELEASE_DEPTH: 2;
  PRED_DEPTH: 2;
  MACRO_DEPTH: 2;
  WAKE_DEPTH: 2;
  FREE_DEPTH: 4;
  GRANT_DEPTH: 2;
  MAX_CONSUMERS: 2;

type
  slot_t: 0..SLOTS-1;
  version_t: scalarset(VERSIONS);
  address_t: scalarset(3);
  mode_t: 0..3;
  location_t: 0..1;            -- 0 the way, 1 the overflow entry
  count_t: 0..MAX_CONSUMERS;
  counter_t: -1..1;
  state_t: enum {IDLE, PENDING};
  release_kind_t: enum {REL_R, REL_W, REL_NWD};
  macro_kind_t: enum {PUSH, READ_ROW};

  waiter_t: record
    valid: boolean;
    slot: slot_t;
    next: boolean;
  end;

  writer_t: record
    valid: boolean;
    slot: slot_t;
  end;

  map_entry_t: record
    valid: boolean;
    tag: address_t;
    version: version_t;
  end;

  status_t: record
    alloc: boolean;
    ready: boolean;
    cur: boolean;
    nwd: boolean;
    cnt: count_t;
    wt: boolean;
    ret: boolean;
  end;

  row_t: record
    head: waiter_t;
    loc: location_t;
    pred_valid: boolean;
    pred: version_t;
  end;

  reference_t: record            -- a version as one incarnation
    valid: boolean;
    version: version_t;
    stale: boolean;              -- the version was freed since
  end;

  slot_record_t: record
    state: state_t;
    in_window: boolean;
    counter: counter_t;
    loaded: boolean;
    mode: mode_t;
    address: address_t;
    producer: writer_t;
    result: boolean;
    pushed: boolean;
    linked: boolean;
    v: reference_t;
    n: reference_t;
    pred: reference_t;
    link: waiter_t;
    depends: array[slot_t] of boolean;
  end;

  clear_item_t: record
    version: reference_t;
    loc: location_t;
  end;

  compare_t: record              -- M1: the op and the way data read in M0
    valid: boolean;
    is_clear: boolean;
    slot: slot_t;
    item: clear_item_t;
    data: map_entry_t;
  end;

  mop_t: record
    valid: boolean;
    recheck: boolean;
    slot: slot_t;
    mode: mode_t;
    v: reference_t;
    n: reference_t;
    e: reference_t;
    loc: location_t;
    cleared: boolean;
  end;

  release_item_t: record
    kind: release_kind_t;
    version: reference_t;
    rw: boolean;
    pred: reference_t;           -- REL_NWD paired with a REL_W
    paired: boolean;             -- a pair's REL_NWD, after its REL_W
  end;

  pred_item_t: record
    done: boolean;               -- the row read of a read-write version is back
    version: reference_t;
  end;

  macro_item_t: record
    kind: macro_kind_t;
    version: reference_t;
    waiter: waiter_t;
    walk: boolean;
    retire: boolean;
    rw: boolean;
  end;

  buffer_t: record               -- a row held dirty in the row buffer
    dirty: boolean;
    fresh: boolean;              -- not ready and never pushed
    row: row_t;
  end;

  stage_t: record                -- row read that missed, carried out from the macro data
    valid: boolean;
    item: macro_item_t;
  end;

  fill_t: record                 -- macro read into a place in the buffer, data in the next cycle
    valid: boolean;
  end;

var
  -- map
  way: map_entry_t;                                  -- way macro, the one set
  overflow: map_entry_t;
  posted: array[0..POSTED_DEPTH-1] of map_entry_t;   -- newest last
  posted_count: 0..POSTED_DEPTH;
  rename_queue: array[0..RENAME_DEPTH-1] of slot_t;
  rename_count: 0..RENAME_DEPTH;
  clear_queue: array[0..CLEAR_DEPTH-1] of clear_item_t;
  clear_count: 0..CLEAR_DEPTH;
  retirements: 0..VERSIONS;
  compare: compare_t;
  replay: writer_t;
  mop: mop_t;

  -- vst
  status: array[version_t] of status_t;
  rows: array[version_t] of row_t;                   -- VST macro
  buffer: array[version_t] of buffer_t;
  fill: fill_t;
  stage: stage_t;
  truth: array[version_t] of row_t;                  -- every row as last written
  release_queue: array[0..RELEASE_DEPTH-1] of release_item_t;
  release_count: 0..RELEASE_DEPTH;
  pred_queue: array[0..PRED_DEPTH-1] of pred_item_t;
  pred_count: 0..PRED_DEPTH;
  macro_fifo: array[0..MACRO_DEPTH-1] of macro_item_t;
  macro_count: 0..MACRO_DEPTH;

  -- allocator
  pool: array[version_t] of boolean;
  frees: array[0..FREE_DEPTH-1] of version_t;
  free_count: 0..FREE_DEPTH;
  grants: array[0..GRANT_DEPTH-1] of version_t;
  grant_count: 0..GRANT_DEPTH;

  -- window and wake
  slots: array[slot_t] of slot_record_t;
  next_slot: slot_t;
  wake_fifo: array[0..WAKE_DEPTH-1] of waiter_t;
  wake_count: 0..WAKE_DEPTH;
  walk: waiter_t;
  last_writer: array[address_t] of writer_t;

  -- start of cycle, what the registered queue flags show
  macro_start: 0..MACRO_DEPTH;
  clear_start: 0..CLEAR_DEPTH;
  pred_start: 0..PRED_DEPTH;
  grant_start: 0..GRANT_DEPTH;
  free_room: boolean;

-- QUEUES

procedure pop_rename();
begin
  if rename_count = 2 then rename_queue[0] := rename_queue[1]; else undefine rename_queue[0]; end;
  undefine rename_queue[1];
  rename_count := rename_count - 1;
end;

procedure pop_clear();
begin
  if clear_count = 2 then clear_queue[0] := clear_queue[1]; else undefine clear_queue[0]; end;
  undefine clear_queue[1];
  clear_count := clear_count - 1;
end;

procedure pop_release();
begin
  if release_count = 2 then release_queue[0] := release_queue[1]; else undefine release_queue[0]; end;
  undefine release_queue[1];
  release_count := release_count - 1;
end;

procedure pop_pred();
begin
  if pred_count = 2 then pred_queue[0] := pred_queue[1]; else undefine pred_queue[0]; end;
  undefine pred_queue[1];
  pred_count := pred_count - 1;
end;

procedure pop_macro();
begin
  if macro_count = 2 then macro_fifo[0] := macro_fifo[1]; else undefine macro_fifo[0]; end;
  undefine macro_fifo[1];
  macro_count := macro_count - 1;
end;

procedure pop_wake();
begin
  if wake_count = 2 then wake_fifo[0] := wake_fifo[1]; else undefine wake_fifo[0]; end;
  undefine wake_fifo[1];
  wake_count := wake_count - 1;
end;

procedure pop_posted();
begin
  if posted_count = 2 then posted[0] := posted[1]; else undefine posted[0]; end;
  undefine posted[1];
  posted_count := posted_count - 1;
end;

procedure push_release(kind: release_kind_t; version: reference_t; rw: boolean; pred: reference_t);
begin
  release_queue[release_count].kind := kind;
  release_queue[release_count].version := version;
  release_queue[release_count].rw := rw;
  release_queue[release_count].pred := pred;
  release_queue[release_count].paired := false;
  release_count := release_count + 1;
end;

procedure push_macro(kind: macro_kind_t; version: reference_t; waiter: waiter_t; walk_row: boolean; retire: boolean; rw: boolean);
begin
  assert macro_count < MACRO_DEPTH "macro fifo overflow";
  macro_fifo[macro_count].kind := kind;
  macro_fifo[macro_count].version := version;
  macro_fifo[macro_count].waiter := waiter;
  macro_fifo[macro_count].walk := walk_row;
  macro_fifo[macro_count].retire := retire;
  macro_fifo[macro_count].rw := rw;
  macro_count := macro_count + 1;
end;

-- VERSIONS

function current(version: version_t): reference_t;
var reference: reference_t;
begin
  reference.valid := true;
  reference.version := version;
  reference.stale := false;
  return reference;
end;

function owned(reference: reference_t): boolean;
begin
  return status[reference.version].alloc & !reference.stale;
end;

function free_test(version: version_t): boolean;
begin
  if REVISION = 0 then
    return status[version].alloc & status[version].ready & status[version].nwd & !status[version].cur
           & !status[version].ret & status[version].cnt = 0;
  else
    return status[version].alloc & status[version].ready & !status[version].cur
           & !status[version].ret & status[version].cnt = 0;
  end;
end;

function retire_test(version: version_t): boolean;
begin
  return status[version].alloc & status[version].ready & status[version].cur
         & !status[version].ret & status[version].cnt = 0;
end;

procedure stale(var reference: reference_t; version: version_t);
begin
  if !isundefined(reference.valid) then
    if reference.valid then
      if reference.version = version then
        reference.stale := true;
      end;
    end;
  end;
end;

procedure mark_stale(version: version_t);
begin
  for s: slot_t do
    if slots[s].state != IDLE then
      stale(slots[s].v, version);
      stale(slots[s].n, version);
      stale(slots[s].pred, version);
    end;
  end;
  for i: 0..CLEAR_DEPTH-1 do
    if i < clear_count then stale(clear_queue[i].version, version); end;
  end;
  if compare.valid & compare.is_clear then stale(compare.item.version, version); end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < release_count then
      stale(release_queue[i].version, version);
      stale(release_queue[i].pred, version);
    end;
  end;
  for i: 0..PRED_DEPTH-1 do
    if i < pred_count then stale(pred_queue[i].version, version); end;
  end;
  for i: 0..MACRO_DEPTH-1 do
    if i < macro_count then stale(macro_fifo[i].version, version); end;
  end;
  if stage.valid then stale(stage.item.version, version); end;
  if mop.valid then
    stale(mop.v, version);
    stale(mop.n, version);
    stale(mop.e, version);
  end;
end;

-- a port frees at most one version a cycle
function row_pending(version: version_t): boolean;
begin
  return exists i: 0..MACRO_DEPTH-1 do i < macro_count & macro_fifo[i].version.version = version end
         | stage.valid & stage.item.version.version = version;
end;

procedure drop_row(version: version_t);
begin
  undefine rows[version];
  undefine truth[version];
  undefine buffer[version];
  buffer[version].dirty := false;
end;

procedure free_version(version: version_t);
begin
  assert status[version].alloc "version freed twice";
  assert free_count < FREE_DEPTH "free fifo overflow";
  mark_stale(version);
  clear status[version];
  if !(RW_HOLD = 2 & row_pending(version)) then
    drop_row(version);
  end;
  frees[free_count] := version;
  free_count := free_count + 1;
end;

-- A read-write's row read may outlive its version's free. It finds the row
-- only while no new row has been written for the version.
function row_held(item: macro_item_t): boolean;
begin
  return owned(item.version)
         | RW_HOLD = 2 & item.kind = READ_ROW & item.rw & !status[item.version.version].alloc;
end;

-- MAP

-- way entry seen by M1: the macro data under the newest posted write
function way_view(data: map_entry_t): map_entry_t;
begin
  if posted_count > 0 then
    return posted[posted_count - 1];
  end;
  return data;
end;

function entry_at(location: location_t; data: map_entry_t): map_entry_t;
begin
  if location = 0 then return way_view(data); end;
  return overflow;
end;

function hit_location(address: address_t; data: map_entry_t): 0..2;
var entry: map_entry_t;
begin
  for location: location_t do
    entry := entry_at(location, data);
    if entry.valid then
      if entry.tag = address then return location; end;
    end;
  end;
  return 2;
end;

procedure install(location: location_t; entry: map_entry_t);
begin
  if location = 0 then
    assert posted_count < POSTED_DEPTH "posted write buffer overflow";
    posted[posted_count] := entry;
    posted_count := posted_count + 1;
  else
    overflow := entry;
  end;
end;

-- M1, done false when the op is replayed
procedure map_compare(var evictable: array[version_t] of boolean; var done: boolean);
var entry: map_entry_t; view: map_entry_t; hit: 0..2; place: 0..2; none: map_entry_t; new_entry: map_entry_t; address: address_t;
    mode: mode_t;
begin
  done := true;
  undefine mop;
  mop.valid := true;
  undefine none;
  none.valid := false;
  if compare.is_clear then
    mop.recheck := true;
    mop.v := compare.item.version;
    mop.cleared := false;
    entry := entry_at(compare.item.loc, compare.data);
    if entry.valid then
      if entry.version = compare.item.version.version then
        install(compare.item.loc, none);
        mop.cleared := true;
      end;
    end;
    return;
  end;

  mode := slots[compare.slot].mode;
  address := slots[compare.slot].address;
  hit := hit_location(address, compare.data);
  mop.recheck := false;
  mop.slot := compare.slot;
  mop.mode := mode;
  mop.v.valid := false;
  mop.n.valid := false;
  mop.e.valid := false;
  if hit != 2 then
    entry := entry_at(hit, compare.data);
    mop.v := current(entry.version);
    if MAP_CAPACITY = 1 & mode % 2 = 1 & status[mop.v.version].cnt = MAX_CONSUMERS then
      done := false;
      return;
    end;
  end;
  view := way_view(compare.data);
  if mode >= 2 then
    if grant_start = 0 then done := false;
      return; end;
    if hit != 2 then
      place := hit;
    elsif !view.valid then
      place := 0;
    elsif evictable[view.version] then
      place := 0;
    elsif !overflow.valid then
      place := 1;
    elsif evictable[overflow.version] then
      place := 1;
    else
      done := false;
      return;
    end;
    entry := entry_at(place, compare.data);
    if hit = 2 & entry.valid then
      mop.e := current(entry.version);
    end;
    mop.n := current(grants[0]);
    if grant_count = 2 then grants[0] := grants[1]; else undefine grants[0]; end;
    undefine grants[1];
    grant_count := grant_count - 1;
    new_entry.valid := true;
    new_entry.tag := address;
    new_entry.version := mop.n.version;
    install(place, new_entry);
    mop.loc := place;
    slots[compare.slot].n := mop.n;
  end;

  -- the read sees the newest earlier write
  if mode % 2 = 1 & slots[compare.slot].producer.valid then
    assert mop.v.valid & mop.v.version = slots[slots[compare.slot].producer.slot].n.version
      "read did not find the newest earlier write";
  end;
  undefine slots[compare.slot].producer;
  slots[compare.slot].producer.valid := false;
  undefine slots[compare.slot].address;
  return;
end;

procedure map_cycle(var evictable: array[version_t] of boolean);
var read: boolean; replayed: boolean; done: boolean;
begin
  read := false;
  replayed := false;

  -- M1 compare, into the output register when it is free
  if compare.valid & !mop.valid then
    map_compare(evictable, done);
    if !done then
      undefine mop;
      mop.valid := false;
      replay.valid := true;
      replay.slot := compare.slot;
      replayed := true;
    end;
    undefine compare;
    compare.valid := false;
  end;

  -- M0 pick and read; a replay wastes the read of the op behind it
  if !compare.valid & posted_count < POSTED_DEPTH then
    if clear_start > 0 then
      compare.valid := true;
      compare.is_clear := true;
      compare.item := clear_queue[0];
      undefine compare.slot;
      compare.data := way;
      pop_clear();
      retirements := retirements - 1;
      read := true;
    elsif replayed then
      read := rename_count > 0;
    elsif replay.valid then
      compare.valid := true;
      compare.is_clear := false;
      compare.slot := replay.slot;
      undefine compare.item;
      compare.data := way;
      undefine replay;
      replay.valid := false;
      read := true;
    elsif rename_count > 0 then
      compare.valid := true;
      compare.is_clear := false;
      compare.slot := rename_queue[0];
      undefine compare.item;
      compare.data := way;
      pop_rename();
      read := true;
    end;
  end;

  -- posted write in a cycle without a read; a held M1 op would miss it in its overlay
  if !read & posted_count > 0 & !(POSTED_HOLD = 1 & compare.valid) then
    way := posted[0];
    pop_posted();
  end;
end;

-- WINDOW

procedure table_write(s: slot_t);
begin
  if slots[s].in_window & slots[s].result & (!slots[s].pushed | slots[s].linked) then
    slots[s].in_window := false;
    if slots[s].pushed then
      slots[s].counter := slots[s].counter + 1;
    end;
    slots[s].loaded := true;
    undefine slots[s].result;
    undefine slots[s].linked;
    if !slots[s].pushed then
      undefine slots[s].link;
    end;
  end;
end;

-- ROW BUFFER

-- Clean rows are not kept: a clean row holds what the macro holds, so reading the macro
-- instead only delays a hit by a cycle.
function buffered(): 0..VERSIONS+1;
var count: 0..VERSIONS+1;
begin
  count := 0;
  for v: version_t do
    if buffer[v].dirty then count := count + 1; end;
  end;
  if fill.valid then count := count + 1; end;
  return count;
end;

-- write-back candidates, fresh rows last
function write_back_choice(version: version_t): boolean;
begin
  if !buffer[version].dirty then return false; end;
  if FRESH_LAST = 0 | !buffer[version].fresh then return true; end;
  return buffered() >= BUFFER_ROWS & !exists v: version_t do buffer[v].dirty & !buffer[v].fresh end;
end;

function write_back_choices(): 0..VERSIONS;
var count: 0..VERSIONS;
begin
  count := 0;
  for v: version_t do
    if write_back_choice(v) then count := count + 1; end;
  end;
  return count;
end;

function same_row(seen: row_t; written: row_t): boolean;
begin
  if isundefined(seen.head.valid) | isundefined(seen.loc) | isundefined(seen.pred_valid) then return false; end;
  if seen.head.valid != written.head.valid | seen.loc != written.loc | seen.pred_valid != written.pred_valid then
    return false;
  end;
  if seen.head.valid then
    if isundefined(seen.head.slot) | isundefined(seen.head.next) then return false; end;
    if seen.head.slot != written.head.slot | seen.head.next != written.head.next then return false; end;
  end;
  if seen.pred_valid then
    if isundefined(seen.pred) then return false; end;
    if seen.pred != written.pred then return false; end;
  end;
  return true;
end;

-- The macro copy of a dirty row is never read, so it is dropped.
procedure hold_row(version: version_t; row: row_t);
begin
  buffer[version].dirty := true;
  buffer[version].fresh := false;
  buffer[version].row := row;
  truth[version] := row;
  undefine rows[version];
end;

-- Nothing reads a chain head after its walk, so the model drops it without a row write.
procedure drop_head(version: version_t);
begin
  undefine truth[version].head;
  truth[version].head.valid := false;
  if buffer[version].dirty then
    undefine buffer[version].row.head;
    buffer[version].row.head.valid := false;
  else
    undefine rows[version].head;
    rows[version].head.valid := false;
  end;
end;

procedure end_fill();
begin
  undefine fill;
  fill.valid := false;
end;

-- MACRO PIPELINE

function row_read_holds(item: macro_item_t; data: row_t): boolean;
var need: 0..2;
begin
  need := 0;
  if item.rw & data.pred_valid then need := need + 1; end;
  if item.rw & !item.retire & RW_HOLD = 1 then need := need + 1; end;
  return item.walk & data.head.valid & wake_count = WAKE_DEPTH | item.retire & clear_count = CLEAR_DEPTH
         | pred_count + need > PRED_DEPTH;
end;

procedure row_read(item: macro_item_t; var data: row_t);
var version: version_t;
begin
  version := item.version.version;
  if item.walk & data.head.valid then
    wake_fifo[wake_count] := data.head;
    wake_count := wake_count + 1;
  end;
  if item.walk & ROW_BYPASS = 0 then
    undefine data.head;
    data.head.valid := false;
    hold_row(version, data);
  elsif item.walk then
    drop_head(version);
  end;
  if item.retire then
    clear_queue[clear_count].version := item.version;
    clear_queue[clear_count].loc := data.loc;
    clear_count := clear_count + 1;
  end;
  if item.rw & data.pred_valid then
    pred_queue[pred_count].done := false;
    pred_queue[pred_count].version.valid := true;
    pred_queue[pred_count].version.version := data.pred;
    pred_queue[pred_count].version.stale := false;
    pred_count := pred_count + 1;
  end;
  if item.rw & !item.retire & RW_HOLD = 1 then
    pred_queue[pred_count].done := true;
    pred_queue[pred_count].version := item.version;
    pred_count := pred_count + 1;
  end;
  if !owned(item.version) then
    drop_row(version);
  end;
end;

procedure macro_cycle(written: version_t; write_back: boolean);
var port: boolean; held: boolean; finished: boolean; waits: boolean; have: boolean; takes_place: boolean;
    version: version_t; data: row_t; old: waiter_t;
begin
  port := false;

  -- read stage, from the macro data of the last cycle
  held := stage.valid;
  finished := false;
  if stage.valid then
    assert row_held(stage.item) "row access for a version that was freed";
    data := rows[stage.item.version.version];
    assert same_row(data, truth[stage.item.version.version]) "row read returned stale data";
    if row_read_holds(stage.item, data) then
      port := true;
    else
      row_read(stage.item, data);
      finished := true;
      undefine stage;
      stage.valid := false;
    end;
  end;

  -- head of the fifo
  if macro_count > 0 then
    alias item: macro_fifo[0] do
      assert row_held(item) "row access for a version that was freed";
      version := item.version.version;
      have := false;

      -- behind a read stage that holds, and a hit also behind one that finishes
      waits := held & !finished & (item.kind = READ_ROW | version = stage.item.version.version)
               | held & item.kind = READ_ROW & buffer[version].dirty;
      if waits then
        have := false;
      elsif fill.valid then
        data := rows[version];
        have := true;
      elsif buffer[version].dirty & (item.kind = PUSH | BYPASS_LOOKUP = 1) then
        data := buffer[version].row;
        have := true;
      elsif !port then
        -- miss: a push reads into a place in the buffer, a row read goes to the read stage
        takes_place := item.kind = PUSH | ROW_BYPASS = 0;
        if !takes_place then
          port := true;
          stage.valid := true;
          stage.item := item;
          pop_macro();
        elsif buffered() < BUFFER_ROWS then
          port := true;
          fill.valid := true;
        end;
      end;

      if have then
        assert same_row(data, truth[version]) "row read returned stale data";
        if item.kind = PUSH then
          old := data.head;
          data.head := item.waiter;
          data.head.next := old.valid;
          hold_row(version, data);
          slots[item.waiter.slot].link := old;
          slots[item.waiter.slot].linked := true;
          table_write(item.waiter.slot);
          end_fill();
          pop_macro();
        elsif !row_read_holds(item, data) then
          row_read(item, data);
          end_fill();
          pop_macro();
        end;
      end;
    end;
  end;

  -- write-back in a cycle without a read
  if !port & write_back then
    if write_back_choice(written) then
      rows[written] := buffer[written].row;
      undefine buffer[written];
      buffer[written].dirty := false;
    end;
  end;
end;

-- VST RELEASE PORT

procedure release_cycle(var acted: boolean; var acted_on: version_t);
var version: version_t; reference: reference_t; kind: release_kind_t; retires: boolean; reads: boolean;
    frees_now: boolean; none: waiter_t; rw: boolean;
begin
  undefine none;
  none.valid := false;
  if pred_start > 0 then
    reference := pred_queue[0].version;
    version := reference.version;
    if pred_queue[0].done then
      assert owned(reference) & status[version].ret "row read returned for a version not held";
      status[version].ret := false;
      frees_now := free_test(version);
      retires := retire_test(version);
      if frees_now & !free_room | retires & (macro_start = MACRO_DEPTH | CLEAR_CREDITS = 1 & retirements = CLEAR_DEPTH) then
        status[version].ret := true;
        return;
      end;
      if frees_now then free_version(version); end;
      if retires then
        status[version].ret := true;
        retirements := retirements + 1;
        push_macro(READ_ROW, reference, none, false, true, false);
      end;
    else
      assert owned(reference) & status[version].cnt > 0 "REL_PRED for a version without that consumer";
      status[version].cnt := status[version].cnt - 1;
      if REVISION = 0 then status[version].nwd := true; end;
      if free_test(version) then
        if !free_room then
          status[version].cnt := status[version].cnt + 1;
          return;
        end;
        free_version(version);
      end;
    end;
    acted := true;
    acted_on := version;
    pop_pred();
    return;
  end;

  if release_count = 0 then return; end;
  kind := release_queue[0].kind;
  reference := release_queue[0].version;
  rw := release_queue[0].rw;
  version := reference.version;
  switch kind
  case REL_R:
    assert owned(reference) & status[version].cnt > 0 "REL_R for a version without that consumer";
    status[version].cnt := status[version].cnt - 1;
    frees_now := free_test(version);
    retires := retire_test(version);
    if frees_now & !free_room | retires & (macro_start = MACRO_DEPTH | CLEAR_CREDITS = 1 & retirements = CLEAR_DEPTH) then
      status[version].cnt := status[version].cnt + 1;
      return;
    end;
    if frees_now then free_version(version); end;
    if retires then
      status[version].ret := true;
      retirements := retirements + 1;
      push_macro(READ_ROW, reference, none, false, true, false);
    end;
  case REL_W:
    assert owned(reference) & !status[version].ready "REL_W for a version that is not being written";
    status[version].ready := true;
    retires := retire_test(version);
    reads := retires | status[version].wt | rw;
    frees_now := free_test(version) & !(rw & RW_HOLD = 1);
    if reads & macro_start = MACRO_DEPTH | frees_now & !free_room
       | retires & CLEAR_CREDITS = 1 & retirements = CLEAR_DEPTH then
      status[version].ready := false;
      return;
    end;
    if reads then
      push_macro(READ_ROW, reference, none, status[version].wt, retires, rw);
      status[version].wt := false;
    end;
    if retires | rw & RW_HOLD = 1 then status[version].ret := true; end;
    if retires then retirements := retirements + 1; end;
    if frees_now then free_version(version); end;
    if buffer[version].dirty then buffer[version].fresh := false; end;

    -- a pair becomes its REL_NWD and leaves the queue after that
    if release_queue[0].pred.valid then
      release_queue[0].kind := REL_NWD;
      release_queue[0].version := release_queue[0].pred;
      undefine release_queue[0].pred;
      release_queue[0].pred.valid := false;
      release_queue[0].paired := true;
      acted := true;
      acted_on := version;
      return;
    end;
  case REL_NWD:
    if REVISION != 1 then
      assert owned(reference) & !status[version].nwd "REL_NWD for a predecessor that is no longer owned";
      status[version].nwd := true;
      if free_test(version) then
        if !free_room then
          status[version].nwd := false;
          return;
        end;
        free_version(version);
      end;
    end;
  end;
  acted := true;
  acted_on := version;
  pop_release();
  return;
end;

-- VST RENAME PORT

procedure rename_cycle(release_pushed: boolean; waits: boolean);
var n: version_t; pushes: boolean; waiter: waiter_t; free_one: boolean; victim: version_t; used: 0..1;
begin
  if !mop.valid | waits then return; end;

  if mop.recheck then
    assert owned(mop.v) & status[mop.v.version].ret "recheck for a version that is not retiring";
    status[mop.v.version].ret := false;
    if mop.cleared then
      status[mop.v.version].nwd := true;
      status[mop.v.version].cur := false;
    end;
    if free_test(mop.v.version) then
      if !free_room then
        status[mop.v.version].ret := true;
        return;
      end;
      free_version(mop.v.version);
    end;
    undefine mop;
    mop.valid := false;
    return;
  end;

  -- holds
  pushes := mop.mode % 2 = 1 & mop.v.valid;
  if pushes then
    assert owned(mop.v) "read renamed to a freed version";
    if MAP_CAPACITY = 0 & status[mop.v.version].cnt = MAX_CONSUMERS then return; end;
    pushes := !status[mop.v.version].ready;
  end;
  used := 0;
  if release_pushed then used := 1; end;
  if pushes & macro_start + used >= MACRO_DEPTH then return; end;
  if mop.mode >= 2 & buffered() >= BUFFER_ROWS then return; end;

  -- The RTL queues the new row behind the old row read, which the model does by waiting.
  if mop.mode >= 2 & RW_HOLD = 2 & ROW_ORDER = 1 & row_pending(mop.n.version) then return; end;
  free_one := false;
  if mop.e.valid then
    assert owned(mop.e) "evicted a freed version";
    victim := mop.e.version;
    free_one := status[victim].alloc & status[victim].ready & !status[victim].ret & status[victim].cnt = 0;
  end;
  if mop.mode = 2 & mop.v.valid & REVISION != 0 then
    victim := mop.v.version;
    free_one := status[victim].alloc & status[victim].ready & !status[victim].ret & status[victim].cnt = 0;
  end;
  if free_one & !free_room then return; end;

  -- read part
  alias slot: slots[mop.slot] do
    if mop.mode % 2 = 1 then
      slot.v := mop.v;
      if mop.v.valid then
        status[mop.v.version].cnt := status[mop.v.version].cnt + 1;
        if pushes then
          status[mop.v.version].wt := true;
          waiter.valid := true;
          waiter.slot := mop.slot;
          waiter.next := false;
          push_macro(PUSH, mop.v, waiter, false, false, false);
          slot.pushed := true;
        end;
      end;
    end;

    -- write part
    if mop.mode >= 2 then
      n := mop.n.version;
      assert !status[n].alloc "version granted twice";
      status[n].alloc := true;
      status[n].ready := false;
      status[n].cur := true;
      status[n].nwd := false;
      status[n].cnt := 0;
      status[n].wt := false;
      status[n].ret := false;
      buffer[n].dirty := true;
      buffer[n].fresh := true;
      buffer[n].row.head.valid := false;
      undefine buffer[n].row.head.slot;
      undefine buffer[n].row.head.next;
      buffer[n].row.loc := mop.loc;
      buffer[n].row.pred_valid := false;
      undefine buffer[n].row.pred;
      slot.pred.valid := false;
      if mop.v.valid then
        assert owned(mop.v) "write superseded a freed version";
        status[mop.v.version].cur := false;
        if mop.mode = 3 then
          buffer[n].row.pred_valid := true;
          buffer[n].row.pred := mop.v.version;
        else
          slot.pred := mop.v;
        end;
      end;
      truth[n] := buffer[n].row;
      if mop.e.valid then
        status[mop.e.version].cur := false;
        status[mop.e.version].nwd := true;
      end;
      if free_one then
        free_version(victim);
      end;
    end;
    slot.result := true;
    table_write(mop.slot);
  end;
  undefine mop;
  mop.valid := false;
end;

-- ALLOCATOR

procedure alloc_cycle(pick: version_t; frees_at_start: 0..FREE_DEPTH; grants_at_start: 0..GRANT_DEPTH);
begin
  if frees_at_start > 0 then
    pool[frees[0]] := true;
    for i: 0..FREE_DEPTH-2 do
      if i + 1 < free_count then frees[i] := frees[i+1]; else undefine frees[i]; end;
    end;
    undefine frees[FREE_DEPTH-1];
    free_count := free_count - 1;
  end;
  if grants_at_start < GRANT_DEPTH & grant_count < GRANT_DEPTH & pool[pick] then
    pool[pick] := false;
    grants[grant_count] := pick;
    grant_count := grant_count + 1;
  end;
end;

-- CLOCK

function can_pick(): boolean;
begin
  return grant_count < GRANT_DEPTH & exists v: version_t do pool[v] end;
end;

procedure clock(pick: version_t; written: version_t; write_back: boolean);
var evictable: array[version_t] of boolean; frees_at_start: 0..FREE_DEPTH; grants_at_start: 0..GRANT_DEPTH;
    macro_before: 0..MACRO_DEPTH; pushed: boolean; acted: boolean; acted_on: version_t; waits: boolean;
begin
  for v: version_t do
    evictable[v] := status[v].alloc & status[v].ready;
  end;
  frees_at_start := free_count;
  grants_at_start := grant_count;
  macro_start := macro_count;
  clear_start := clear_count;
  pred_start := pred_count;
  grant_start := grant_count;
  free_room := free_count <= FREE_DEPTH - 2;

  macro_cycle(written, write_back);
  macro_before := macro_count;
  acted := false;
  acted_on := pick;
  release_cycle(acted, acted_on);
  pushed := macro_count > macro_before;
  waits := false;
  if PORT_WAIT = 1 & acted & mop.valid then
    waits := mop.v.valid & mop.v.version = acted_on;
    if !mop.recheck then
      waits := waits | mop.e.valid & mop.e.version = acted_on;
    end;
  end;
  rename_cycle(pushed, waits);
  alloc_cycle(pick, frees_at_start, grants_at_start);
  map_cycle(evictable);
end;

-- The row to write back is a rule parameter only when two rows qualify, so that a clock step is
-- not fired once for every version.
ruleset pick: version_t do
  rule "clock"
    (pool[pick] | !can_pick()) & write_back_choices() <= 1
  ==>
  var written: version_t; write_back: boolean;
  begin
    written := pick;
    write_back := false;
    for v: version_t do
      if write_back_choice(v) then
        written := v;
        write_back := true;
      end;
    end;
    clock(pick, written, write_back);
  end;
end;

ruleset pick: version_t; written: version_t do
  rule "clock, two rows to write back"
    (pool[pick] | !can_pick()) & write_back_choices() >= 2 & write_back_choice(written)
  ==>
  begin
    clock(pick, written, true);
  end;
end;

-- INTAKE, WAKE, DISPATCH AND COMPLETION

ruleset mode: 1..3; address: address_t do
  rule "intake"
    slots[next_slot].state = IDLE & rename_count < RENAME_DEPTH
  ==>
  var slot: slot_t;
  begin
    slot := next_slot;
    undefine slots[slot];
    slots[slot].state := PENDING;
    slots[slot].in_window := true;
    slots[slot].counter := 0;
    slots[slot].loaded := false;
    slots[slot].mode := mode;
    slots[slot].address := address;
    slots[slot].result := false;
    slots[slot].pushed := false;
    slots[slot].linked := false;
    slots[slot].link.valid := false;
    for s: slot_t do slots[slot].depends[s] := false; end;
    if mode % 2 = 1 & last_writer[address].valid then
      slots[slot].depends[last_writer[address].slot] := true;
      slots[slot].producer := last_writer[address];
    else
      undefine slots[slot].producer;
      slots[slot].producer.valid := false;
    end;
    if mode >= 2 then
      last_writer[address].valid := true;
      last_writer[address].slot := slot;
    end;
    rename_queue[rename_count] := slot;
    rename_count := rename_count + 1;
    next_slot := (next_slot + 1) % SLOTS;
  end;
end;

rule "wake"
  walk.valid | wake_count > 0
==>
var waiter: waiter_t;
begin
  if walk.valid then
    waiter := walk;
  else
    waiter := wake_fifo[0];
    pop_wake();
  end;
  alias slot: slots[waiter.slot] do
    assert slot.state = PENDING & slot.pushed "wake for a task that is not waiting";
    assert slot.counter > -1 "slot counter underflow";
    slot.counter := slot.counter - 1;
    if waiter.next then
      assert slot.link.valid "walk needs a link that has not arrived";
      walk := slot.link;
    else
      undefine walk;
      walk.valid := false;
    end;
    if !slot.in_window then
      slot.pushed := false;
      undefine slot.link;
    end;
  end;
end;

function release_need(s: slot_t): 0..2;
begin
  if slots[s].mode = 1 then
    if slots[s].v.valid then return 1; end;
    return 0;
  elsif slots[s].mode = 2 & slots[s].pred.valid & PAIRED_RELEASE = 0 then
    return 2;
  end;
  return 1;
end;

ruleset s: slot_t do
  rule "dispatch and completion"
    slots[s].state = PENDING & slots[s].loaded & slots[s].counter = 0
    & release_count + release_need(s) <= RELEASE_DEPTH
  ==>
  var none: reference_t;
  begin
    assert forall t: slot_t do !slots[s].depends[t] end "task dispatched before a producer completed";
    undefine none;
    none.valid := false;
    switch slots[s].mode
    case 1:
      if slots[s].v.valid then push_release(REL_R, slots[s].v, false, none); end;
    case 2:
      if slots[s].pred.valid & PAIRED_RELEASE = 1 then
        push_release(REL_W, slots[s].n, false, slots[s].pred);
      else
        push_release(REL_W, slots[s].n, false, none);
        if slots[s].pred.valid then push_release(REL_NWD, slots[s].pred, false, none); end;
      end;
    case 3:
      push_release(REL_W, slots[s].n, true, none);
    end;
    for a: address_t do
      if last_writer[a].valid then
        if last_writer[a].slot = s then
          undefine last_writer[a];
          last_writer[a].valid := false;
        end;
      end;
    end;
    for t: slot_t do
      slots[t].depends[s] := false;
      if slots[t].state = PENDING & slots[t].producer.valid then
        if slots[t].producer.slot = s then
          undefine slots[t].producer;
          slots[t].producer.valid := false;
        end;
      end;
    end;
    undefine slots[s];
    slots[s].state := IDLE;
  end;
end;

-- RESET

startstate
begin
  undefine way;
  way.valid := false;
  undefine overflow;
  overflow.valid := false;
  undefine posted;
  posted_count := 0;
  undefine rename_queue;
  rename_count := 0;
  undefine clear_queue;
  clear_count := 0;
  retirements := 0;
  undefine compare;
  compare.valid := false;
  undefine replay;
  replay.valid := false;
  undefine mop;
  mop.valid := false;
  for v: version_t do
    clear status[v];
    undefine rows[v];
    pool[v] := true;
  end;
  undefine buffer;
  for v: version_t do buffer[v].dirty := false; end;
  undefine truth;
  undefine fill;
  fill.valid := false;
  undefine release_queue;
  release_count := 0;
  undefine stage;
  stage.valid := false;
  undefine pred_queue;
  pred_count := 0;
  undefine macro_fifo;
  macro_count := 0;
  undefine frees;
  free_count := 0;
  undefine grants;
  grant_count := 0;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := IDLE;
  end;
  next_slot := 0;
  undefine wake_fifo;
  wake_count := 0;
  undefine walk;
  walk.valid := false;
  for a: address_t do
    undefine last_writer[a];
    last_writer[a].valid := false;
  end;
  macro_start := 0;
  clear_start := 0;
  pred_start := 0;
  grant_start := 0;
  free_room := true;
end;

-- OWNERSHIP

function holders(version: version_t): 0..6;
var count: 0..6;
begin
  count := 0;
  if pool[version] then count := count + 1; end;
  if status[version].alloc then count := count + 1; end;
  if mop.valid & !mop.recheck & mop.n.valid then
    if mop.n.version = version then count := count + 1; end;
  end;
  for i: 0..GRANT_DEPTH-1 do
    if i < grant_count then
      if grants[i] = version then count := count + 1; end;
    end;
  end;
  for i: 0..FREE_DEPTH-1 do
    if i < free_count then
      if frees[i] = version then count := count + 1; end;
    end;
  end;
  return count;
end;

function live(version: version_t): boolean;
begin
  return status[version].alloc | mop.valid & !mop.recheck & mop.n.valid & mop.n.version = version;
end;

function quiet(): boolean;
begin
  return rename_count = 0 & clear_count = 0 & !compare.valid & !replay.valid & !mop.valid
         & release_count = 0 & !stage.valid & !fill.valid & pred_count = 0 & macro_count = 0 & wake_count = 0 & !walk.valid
         & forall s: slot_t do slots[s].state = IDLE end;
end;

invariant "every version has exactly one owner"
  forall v: version_t do holders(v) = 1 end;

function way_live(): boolean;
var view: map_entry_t;
begin
  view := way_view(way);
  return !view.valid | live(view.version);
end;

invariant "every mapping holds a live version"
  way_live() & (!overflow.valid | live(overflow.version));

invariant "the pool is full when the bank is idle"
  !quiet() | forall v: version_t do !status[v].alloc end;


-- COLLISIONS REACHED

cover "read renamed while its version is being retired" mop.valid & !mop.recheck & mop.mode % 2 = 1 & mop.v.valid & status[mop.v.version].ret;
cover "write evicts a ready version" mop.valid & !mop.recheck & mop.e.valid;
cover "write replayed on a full set" replay.valid & slots[replay.slot].mode >= 2 & grant_count > 0;
cover "clear passes a replayed write" replay.valid & compare.valid & compare.is_clear;
cover "lookup sees a posted write" compare.valid & posted_count > 0 & !compare.is_clear;
cover "both ports free in one cycle" free_count >= 2;
cover "release and rename ports on one version" mop.valid & !mop.recheck & mop.v.valid & release_count > 0 & release_queue[0].version.version = mop.v.version;
cover "read-write predecessor released from its row" pred_count > 0 & !pred_queue[0].done;
cover "row read meets its row dirty in the buffer" macro_count > 0 & macro_fifo[0].kind = READ_ROW & buffer[macro_fifo[0].version.version].dirty;  -- bypass
cover "row read bypasses a full buffer" stage.valid & buffered() = BUFFER_ROWS;  -- bypass
cover "fresh row chosen for write-back in a full buffer" buffered() = BUFFER_ROWS & exists v: version_t do write_back_choice(v) & buffer[v].fresh end;
cover "REL_W and REL_NWD of a write in one queue entry" release_count > 0 & release_queue[0].kind = REL_W & release_queue[0].pred.valid;  -- paired
cover "REL_PRED between the two halves of a pair" pred_count > 0 & !pred_queue[0].done & release_count > 0 & release_queue[0].paired;  -- paired
cover "row read of a read-write version after its free" macro_count > 0 & macro_fifo[0].rw & !owned(macro_fifo[0].version) | stage.valid & stage.item.rw & !owned(stage.item.version);
cover "next-writer done after its predecessor was freed" release_count > 0 & release_queue[0].kind = REL_NWD & !owned(release_queue[0].version);  -- revision B
