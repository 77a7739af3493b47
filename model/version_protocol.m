const
  REVISION: 0;    -- 0 base rule, 1 earlier release, 2 earlier release without the next-writer gate
  SLOTS: 2;
  VERSIONS: 3;
  OPS: 2;
  RW_HOLD: 2;     -- 2 keeps a freed version's row for its queued row read, 1 holds the version, 0 as first written
  ROW_ORDER: 1;   -- 1 a new row waits for a queued row read of the version's last use, 0 does not
  WIDE_SLOTS: 0;  -- slots below this take two operands, the others one
  CLEAR_CREDITS: 1;  -- 1 issues a retirement only with room for its clear, 0 as first written
  MAP_CAPACITY: 1;   -- 1 makes the map replay a read of a full count, 0 holds the rename port
  PAIRED_RELEASE: 1; -- 1 sends REL_W and REL_NWD of a plain write as one queue entry, 0 as two
  DEPTH: 4;          -- rename queue
  RELEASE_DEPTH: 3;
  MACRO_DEPTH: 2;
  CLEAR_DEPTH: 2;
  PRED_DEPTH: 2;
  WAKE_DEPTH: 2;
  MAX_CONSUMERS: 3;

type
  slot_t: 0..SLOTS-1;
  op_t: 0..OPS-1;
  version_t: scalarset(VERSIONS);
  address_t: scalarset(3);
  mode_t: 0..3;
  location_t: 0..1;            -- 0 the way, 1 the overflow entry
  count_t: 0..MAX_CONSUMERS;
  counter_t: -OPS..OPS;
  index_t: 0..DEPTH;
  state_t: enum {IDLE, PENDING};
  release_kind_t: enum {REL_R, REL_W, REL_NWD};
  macro_kind_t: enum {PUSH, READ_ROW};

  waiter_t: record
    valid: boolean;
    slot: slot_t;
    op: op_t;
    next: boolean;
  end;

  writer_t: record
    valid: boolean;
    slot: slot_t;
    op: op_t;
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
    pred_stale: boolean;
  end;

  reference_t: record            -- a version as one incarnation
    valid: boolean;
    version: version_t;
    stale: boolean;              -- the version was freed since
  end;

  operand_t: record
    mode: mode_t;
    producer: writer_t;          -- newest earlier writer still running
    address: address_t;
    result: boolean;
    pushed: boolean;
    linked: boolean;
    v: reference_t;
    n: reference_t;
    pred: reference_t;
    link: waiter_t;
  end;

  slot_record_t: record
    state: state_t;
    in_window: boolean;
    counter: counter_t;
    loaded: boolean;
    ops: array[op_t] of operand_t;
    depends: array[slot_t] of boolean;
  end;

  rename_item_t: record
    slot: slot_t;
    op: op_t;
  end;

  clear_item_t: record
    version: reference_t;
    loc: location_t;
  end;

  mop_t: record
    recheck: boolean;
    slot: slot_t;
    op: op_t;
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

var
  map: array[location_t] of map_entry_t;
  status: array[version_t] of status_t;
  rows: array[version_t] of row_t;
  pool: array[version_t] of boolean;
  slots: array[slot_t] of slot_record_t;
  next_slot: slot_t;
  rename_queue: array[0..DEPTH-1] of rename_item_t;
  rename_count: index_t;
  clear_queue: array[0..CLEAR_DEPTH-1] of clear_item_t;
  clear_count: 0..CLEAR_DEPTH;
  retirements: 0..VERSIONS;     -- retirements between the release port and the map
  mops: array[0..0] of mop_t;      -- the registered map output
  mop_count: 0..1;
  release_queue: array[0..RELEASE_DEPTH-1] of release_item_t;
  release_count: 0..RELEASE_DEPTH;
  pred_queue: array[0..PRED_DEPTH-1] of pred_item_t;
  pred_count: 0..PRED_DEPTH;
  macro_fifo: array[0..MACRO_DEPTH-1] of macro_item_t;
  macro_count: 0..MACRO_DEPTH;
  wake_fifo: array[0..WAKE_DEPTH-1] of waiter_t;
  wake_count: 0..WAKE_DEPTH;
  walk: waiter_t;
  last_writer: array[address_t] of writer_t;     -- newest write at intake

-- QUEUES

procedure pop_rename();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < rename_count then rename_queue[i] := rename_queue[i+1]; else undefine rename_queue[i]; end;
  end;
  undefine rename_queue[DEPTH-1];
  rename_count := rename_count - 1;
end;

procedure pop_clear();
begin
  for i: 0..CLEAR_DEPTH-2 do
    if i + 1 < clear_count then clear_queue[i] := clear_queue[i+1]; else undefine clear_queue[i]; end;
  end;
  undefine clear_queue[CLEAR_DEPTH-1];
  clear_count := clear_count - 1;
end;

procedure pop_mop();
begin
  undefine mops[0];
  mop_count := 0;
end;

procedure pop_release();
begin
  for i: 0..RELEASE_DEPTH-2 do
    if i + 1 < release_count then release_queue[i] := release_queue[i+1]; else undefine release_queue[i]; end;
  end;
  undefine release_queue[RELEASE_DEPTH-1];
  release_count := release_count - 1;
end;

procedure pop_pred();
begin
  for i: 0..PRED_DEPTH-2 do
    if i + 1 < pred_count then pred_queue[i] := pred_queue[i+1]; else undefine pred_queue[i]; end;
  end;
  undefine pred_queue[PRED_DEPTH-1];
  pred_count := pred_count - 1;
end;

procedure pop_macro();
begin
  for i: 0..MACRO_DEPTH-2 do
    if i + 1 < macro_count then macro_fifo[i] := macro_fifo[i+1]; else undefine macro_fifo[i]; end;
  end;
  undefine macro_fifo[MACRO_DEPTH-1];
  macro_count := macro_count - 1;
end;

procedure pop_wake();
begin
  for i: 0..WAKE_DEPTH-2 do
    if i + 1 < wake_count then wake_fifo[i] := wake_fifo[i+1]; else undefine wake_fifo[i]; end;
  end;
  undefine wake_fifo[WAKE_DEPTH-1];
  wake_count := wake_count - 1;
end;

procedure push_release(kind: release_kind_t; version: reference_t; rw: boolean; pred: reference_t);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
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

function evictable(version: version_t): boolean;
begin
  return status[version].alloc & status[version].ready;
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
      for k: op_t do
        if slots[s].ops[k].mode != 0 then
          stale(slots[s].ops[k].v, version);
          stale(slots[s].ops[k].pred, version);
          stale(slots[s].ops[k].n, version);
        end;
      end;
    end;
  end;
  for v: version_t do
    if status[v].alloc then
      if rows[v].pred_valid then
        if rows[v].pred = version then rows[v].pred_stale := true; end;
      end;
    end;
  end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < release_count then
      stale(release_queue[i].version, version);
      stale(release_queue[i].pred, version);
    end;
  end;
  for i: 0..CLEAR_DEPTH-1 do
    if i < clear_count then stale(clear_queue[i].version, version); end;
  end;
  for i: 0..PRED_DEPTH-1 do
    if i < pred_count then stale(pred_queue[i].version, version); end;
  end;
  for i: 0..MACRO_DEPTH-1 do
    if i < macro_count then stale(macro_fifo[i].version, version); end;
  end;
  if mop_count = 1 then
    stale(mops[0].v, version);
    stale(mops[0].n, version);
    stale(mops[0].e, version);
  end;
end;

procedure not_current(version: version_t);
begin
  status[version].cur := false;
  if !status[version].ret then
    undefine rows[version].loc;
  end;
end;

function row_pending(version: version_t): boolean;
begin
  return exists i: 0..MACRO_DEPTH-1 do i < macro_count & macro_fifo[i].version.version = version end;
end;

procedure free_version(version: version_t);
begin
  assert status[version].alloc "version freed twice";
  mark_stale(version);
  clear status[version];
  if !(RW_HOLD = 2 & row_pending(version)) then
    undefine rows[version];
  end;
  pool[version] := true;
end;

-- A read-write's row read may outlive its version's free. It finds the row
-- only while no new row has been written for the version.
function row_held(item: macro_item_t): boolean;
begin
  return owned(item.version)
         | RW_HOLD = 2 & item.kind = READ_ROW & item.rw & !status[item.version.version].alloc;
end;

procedure try_free(version: version_t);
begin
  if free_test(version) then
    free_version(version);
  end;
end;

procedure retire(version: version_t; walk_row: boolean; rw: boolean);
var none: waiter_t;
begin
  status[version].ret := true;
  retirements := retirements + 1;
  undefine none;
  none.valid := false;
  push_macro(READ_ROW, current(version), none, walk_row, true, rw);
end;

-- MAP

function hit_location(address: address_t): 0..2;
begin
  for location: location_t do
    if map[location].valid & map[location].tag = address then
      return location;
    end;
  end;
  return 2;
end;

-- place for a write: 0 or 1, 2 when the set is full
function install_location(address: address_t): 0..2;
begin
  if hit_location(address) != 2 then
    return hit_location(address);
  end;
  if !map[0].valid then return 0; end;
  if evictable(map[0].version) then return 0; end;
  if !map[1].valid then return 1; end;
  if evictable(map[1].version) then return 1; end;
  return 2;
end;

-- GHOST CHECKS

function in_flight_new(version: version_t): boolean;
begin
  return mop_count = 1 & !mops[0].recheck & mops[0].n.valid & mops[0].n.version = version;
end;

function holders(version: version_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if pool[version] then count := count + 1; end;
  if status[version].alloc then count := count + 1; end;
  if in_flight_new(version) then count := count + 1; end;
  return count;
end;

function quiet(): boolean;
begin
  return rename_count = 0 & clear_count = 0 & mop_count = 0 & release_count = 0 & pred_count = 0
         & macro_count = 0 & wake_count = 0 & !walk.valid
         & forall s: slot_t do slots[s].state = IDLE end;
end;

-- INTAKE

ruleset mode0: 1..3; address0: address_t; mode1: 0..3; address1: address_t do
  rule "intake"
    slots[next_slot].state = IDLE & (mode1 = 0 | address0 != address1 & next_slot < WIDE_SLOTS)
  ==>
  var slot: slot_t;
  begin
    slot := next_slot;
    slots[slot].state := PENDING;
    slots[slot].in_window := true;
    slots[slot].counter := 0;
    slots[slot].loaded := false;
    for s: slot_t do slots[slot].depends[s] := false; end;
    for k: op_t do
      undefine slots[slot].ops[k];
      slots[slot].ops[k].mode := 0;
    end;
    slots[slot].ops[0].mode := mode0;
    slots[slot].ops[0].address := address0;
    if mode1 != 0 then
      slots[slot].ops[1].mode := mode1;
      slots[slot].ops[1].address := address1;
    end;
    for k: op_t do
      alias operand: slots[slot].ops[k] do
        if operand.mode != 0 then
          operand.result := false;
          operand.pushed := false;
          operand.linked := false;
          operand.link.valid := false;
          operand.producer.valid := false;
          if operand.mode % 2 = 1 & last_writer[operand.address].valid then
            slots[slot].depends[last_writer[operand.address].slot] := true;
            operand.producer := last_writer[operand.address];
          else
            undefine operand.producer;
            operand.producer.valid := false;
          end;
          if operand.mode >= 2 then
            last_writer[operand.address].valid := true;
            last_writer[operand.address].slot := slot;
            last_writer[operand.address].op := k;
          end;
          rename_queue[rename_count].slot := slot;
          rename_queue[rename_count].op := k;
          rename_count := rename_count + 1;
        end;
      end;
    end;
    next_slot := (next_slot + 1) % SLOTS;
  end;
end;

-- MAP PIPELINE

rule "map clear"
  clear_count > 0 & mop_count = 0
==>
begin
  retirements := retirements - 1;
  alias item: clear_queue[0] do
    assert owned(item.version) & status[item.version.version].ret "clear for a version that is not retiring";
    mops[mop_count].recheck := true;
    mops[mop_count].v := item.version;
    mops[mop_count].cleared := false;
    if map[item.loc].valid & map[item.loc].version = item.version.version then
      map[item.loc].valid := false;
      undefine map[item.loc].tag;
      undefine map[item.loc].version;
      mops[mop_count].cleared := true;
    end;
    mop_count := mop_count + 1;
  end;
  pop_clear();
end;

-- a read of a version whose count is full waits in the map
function map_capacity_stall(): boolean;
var hit: 0..2;
begin
  if MAP_CAPACITY = 0 | slots[rename_queue[0].slot].ops[rename_queue[0].op].mode % 2 = 0 then
    return false;
  end;
  hit := hit_location(slots[rename_queue[0].slot].ops[rename_queue[0].op].address);
  return hit != 2 & status[map[hit].version].cnt = MAX_CONSUMERS;
end;

ruleset grant: version_t do
rule "map rename"
  rename_count > 0 & clear_count = 0 & mop_count = 0 & !map_capacity_stall()
  & (slots[rename_queue[0].slot].ops[rename_queue[0].op].mode = 1
     | pool[grant] & install_location(slots[rename_queue[0].slot].ops[rename_queue[0].op].address) != 2)
==>
var slot: slot_t; op: op_t; mode: mode_t; address: address_t; hit: 0..2; place: location_t; mop: mop_t;
begin
  slot := rename_queue[0].slot;
  op := rename_queue[0].op;
  mode := slots[slot].ops[op].mode;
  address := slots[slot].ops[op].address;
  hit := hit_location(address);
  undefine mop;
  mop.recheck := false;
  mop.slot := slot;
  mop.op := op;
  mop.mode := mode;
  mop.v.valid := false;
  mop.n.valid := false;
  mop.e.valid := false;
  if hit != 2 then
    mop.v := current(map[hit].version);
  end;

  -- the read sees the newest earlier write
  alias producer: slots[slot].ops[op].producer do
    if mode % 2 = 1 & producer.valid then
      assert hit != 2 & slots[producer.slot].ops[producer.op].n = mop.v "read did not find the newest earlier write";
    end;
    undefine producer;
    producer.valid := false;
  end;
  undefine slots[slot].ops[op].address;

  if mode >= 2 then
    place := install_location(address);
    if hit = 2 & map[place].valid then
      mop.e := current(map[place].version);
    end;
    pool[grant] := false;
    mop.n := current(grant);
    map[place].valid := true;
    map[place].tag := address;
    map[place].version := mop.n.version;
    mop.loc := place;
    slots[slot].ops[op].n := mop.n;
  end;
  mops[mop_count] := mop;
  mop_count := mop_count + 1;
  pop_rename();
end;
end;

-- RENAME WINDOW

procedure table_write(s: slot_t);
begin
  if slots[s].in_window
     & forall k: op_t do
         slots[s].ops[k].mode = 0
         | slots[s].ops[k].result & (!slots[s].ops[k].pushed | slots[s].ops[k].linked)
       end then
    slots[s].in_window := false;
    for k: op_t do
      if slots[s].ops[k].mode != 0 & slots[s].ops[k].pushed then
        slots[s].counter := slots[s].counter + 1;
      end;
    end;
    slots[s].loaded := true;
    for k: op_t do
      if slots[s].ops[k].mode != 0 then
        undefine slots[s].ops[k].result;
        undefine slots[s].ops[k].linked;
        if !slots[s].ops[k].pushed then
          undefine slots[s].ops[k].link;
        end;
      end;
    end;
  end;
end;

-- VST RENAME PORT

procedure read_part(slot: slot_t; op: op_t; v: reference_t);
var waiter: waiter_t;
begin
  alias operand: slots[slot].ops[op] do
    operand.v := v;
    if v.valid then
      assert owned(v) "read renamed to a freed version";

      status[v.version].cnt := status[v.version].cnt + 1;
      if !status[v.version].ready then
        status[v.version].wt := true;
        waiter.valid := true;
        waiter.slot := slot;
        waiter.op := op;
        waiter.next := false;
        push_macro(PUSH, v, waiter, false, false, false);
        operand.pushed := true;
      end;
    end;
  end;
end;

function capacity_stall(): boolean;
begin
  return MAP_CAPACITY = 0 & mop_count = 1 & !mops[0].recheck & mops[0].mode % 2 = 1 & mops[0].v.valid
         & status[mops[0].v.version].cnt = MAX_CONSUMERS;
end;

function rename_needs_fifo(): boolean;
begin
  return mop_count = 1 & !mops[0].recheck & mops[0].mode % 2 = 1 & mops[0].v.valid
         & !status[mops[0].v.version].ready;
end;

-- The RTL queues the new row behind the old row read, which the model does by waiting.
function rename_waits_for_row(): boolean;
begin
  return RW_HOLD = 2 & ROW_ORDER = 1 & mop_count = 1 & !mops[0].recheck & mops[0].mode >= 2
         & row_pending(mops[0].n.version);
end;

rule "vst rename port"
  mop_count > 0 & !capacity_stall() & !(rename_needs_fifo() & macro_count = MACRO_DEPTH) & !rename_waits_for_row()
==>
var n: version_t;
begin
  alias mop: mops[0] do
    if mop.recheck then
      assert owned(mop.v) & status[mop.v.version].ret "recheck for a version that is not retiring";
      status[mop.v.version].ret := false;
      if mop.cleared then
        status[mop.v.version].nwd := true;
      end;
      if mop.cleared | !status[mop.v.version].cur then
        not_current(mop.v.version);
      end;
      try_free(mop.v.version);
    else
      alias operand: slots[mop.slot].ops[mop.op] do
        if mop.mode % 2 = 1 then
          read_part(mop.slot, mop.op, mop.v);
        end;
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
          rows[n].head.valid := false;
          undefine rows[n].head.slot;
          undefine rows[n].head.op;
          undefine rows[n].head.next;
          rows[n].loc := mop.loc;
          rows[n].pred_valid := false;
          undefine rows[n].pred;
          undefine rows[n].pred_stale;
          operand.n := mop.n;
          operand.pred.valid := false;
          if mop.v.valid then
            assert owned(mop.v) "write superseded a freed version";
            not_current(mop.v.version);
            if mop.mode = 3 then
              rows[n].pred_valid := true;
              rows[n].pred := mop.v.version;
              rows[n].pred_stale := false;
            else
              operand.pred := mop.v;
              if REVISION != 0 then
                try_free(mop.v.version);
              end;
            end;
          end;
          if mop.e.valid then
            assert owned(mop.e) "evicted a freed version";
            not_current(mop.e.version);
            status[mop.e.version].nwd := true;
            try_free(mop.e.version);
          end;
        end;
        operand.result := true;
      end;
      table_write(mop.slot);
    end;
  end;
  pop_mop();
end;

-- VST RELEASE PORT

procedure release_op(kind: release_kind_t; reference: reference_t; rw: boolean);
var version: version_t; retiring: boolean; none: waiter_t;
begin
  version := reference.version;
  switch kind
  case REL_R:
    assert owned(reference) & status[version].cnt > 0 "REL_R for a version without that consumer";
    status[version].cnt := status[version].cnt - 1;
    if free_test(version) then
      free_version(version);
    elsif retire_test(version) then
      retire(version, false, false);
    end;
  case REL_W:
    assert owned(reference) & !status[version].ready "REL_W for a version that is not being written";
    status[version].ready := true;
    retiring := retire_test(version);
    if status[version].wt | rw | retiring then
      undefine none;
      none.valid := false;
      push_macro(READ_ROW, reference, none, status[version].wt, retiring, rw);
      status[version].wt := false;
      if retiring | rw & RW_HOLD = 1 then
        status[version].ret := true;
      end;
      if retiring then
        retirements := retirements + 1;
      end;
    end;
    try_free(version);
  case REL_NWD:
    if REVISION != 1 then
      assert owned(reference) & !status[version].nwd "REL_NWD for a predecessor that is no longer owned";
      status[version].nwd := true;
      try_free(version);
    end;
  end;
end;

-- the port holds while its op needs the macro fifo or a clear credit and neither is there
function release_holds(): boolean;
var version: version_t; retires: boolean; reads: boolean;
begin
  if pred_count > 0 then
    if !pred_queue[0].done then return false; end;
    version := pred_queue[0].version.version;
    retires := status[version].alloc & status[version].ready & status[version].cur & status[version].cnt = 0;
    reads := retires;
  else
    version := release_queue[0].version.version;
    switch release_queue[0].kind
    case REL_R:
      retires := status[version].alloc & status[version].ready & status[version].cur & !status[version].ret
                 & status[version].cnt = 1;
      reads := retires;
    case REL_W:
      retires := status[version].alloc & status[version].cur & !status[version].ret & status[version].cnt = 0;
      reads := retires | status[version].wt | release_queue[0].rw;
    else
      return false;
    end;
  end;
  return reads & macro_count = MACRO_DEPTH | retires & CLEAR_CREDITS = 1 & retirements = CLEAR_DEPTH;
end;

rule "vst release port"
  (pred_count > 0 | release_count > 0) & !release_holds()
==>
var reference: reference_t;
begin
  if pred_count > 0 & pred_queue[0].done then
    reference := pred_queue[0].version;
    pop_pred();
    assert owned(reference) & status[reference.version].ret "row read returned for a version not held";
    status[reference.version].ret := false;
    if free_test(reference.version) then
      free_version(reference.version);
    elsif retire_test(reference.version) then
      retire(reference.version, false, false);
    end;
  elsif pred_count > 0 then
    reference := pred_queue[0].version;
    pop_pred();
    assert owned(reference) & status[reference.version].cnt > 0 "REL_PRED for a version without that consumer";
    status[reference.version].cnt := status[reference.version].cnt - 1;
    if REVISION = 0 then
      status[reference.version].nwd := true;
    end;
    try_free(reference.version);
  else
    release_op(release_queue[0].kind, release_queue[0].version, release_queue[0].rw);
    if release_queue[0].kind = REL_W & release_queue[0].pred.valid then
      -- a pair becomes its REL_NWD and leaves the queue after that
      release_queue[0].kind := REL_NWD;
      release_queue[0].version := release_queue[0].pred;
      undefine release_queue[0].pred;
      release_queue[0].pred.valid := false;
      release_queue[0].paired := true;
    else
      pop_release();
    end;
  end;
end;

-- MACRO PIPELINE

function macro_holds(): boolean;
var item: macro_item_t; need: 0..2;
begin
  item := macro_fifo[0];
  if item.kind = PUSH | !row_held(item) then return false; end;
  if item.walk & rows[item.version.version].head.valid & wake_count = WAKE_DEPTH then return true; end;
  if item.retire & clear_count = CLEAR_DEPTH then return true; end;
  need := 0;
  if item.rw & rows[item.version.version].pred_valid then need := need + 1; end;
  if item.rw & !item.retire & RW_HOLD = 1 then need := need + 1; end;
  return pred_count + need > PRED_DEPTH;
end;

rule "macro pipeline"
  macro_count > 0 & !macro_holds()
==>
var old: waiter_t;
begin
  alias item: macro_fifo[0] do
    assert row_held(item) "row access for a version that was freed";
    alias row: rows[item.version.version] do
      if item.kind = PUSH then
        old := row.head;
        row.head := item.waiter;
        row.head.next := old.valid;
        slots[item.waiter.slot].ops[item.waiter.op].link := old;
        slots[item.waiter.slot].ops[item.waiter.op].linked := true;
        table_write(item.waiter.slot);
      else
        if item.walk & row.head.valid then
          wake_fifo[wake_count] := row.head;
          wake_count := wake_count + 1;
        end;
        if item.walk then
          undefine row.head;
          row.head.valid := false;
        end;
        if item.retire then
          clear_queue[clear_count].version := item.version;
          clear_queue[clear_count].loc := row.loc;
          clear_count := clear_count + 1;
        end;
        if item.rw & row.pred_valid then
          pred_queue[pred_count].done := false;
          pred_queue[pred_count].version.valid := true;
          pred_queue[pred_count].version.version := row.pred;
          pred_queue[pred_count].version.stale := row.pred_stale;
          pred_count := pred_count + 1;
        end;
        if item.rw then
          row.pred_valid := false;
          undefine row.pred;
          undefine row.pred_stale;
        end;
        if item.rw & !item.retire & RW_HOLD = 1 then
          pred_queue[pred_count].done := true;
          pred_queue[pred_count].version := item.version;
          pred_count := pred_count + 1;
        end;
      end;
    end;
    if !owned(item.version) then
      undefine rows[item.version.version];
    end;
  end;
  pop_macro();
end;

-- WAKE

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
    assert slot.state = PENDING & slot.ops[waiter.op].pushed "wake for a task that is not waiting";
    assert slot.counter > -OPS "slot counter underflow";
    slot.counter := slot.counter - 1;
    if !slot.in_window then
      slot.ops[waiter.op].pushed := false;
    end;
    if waiter.next then
      assert slot.ops[waiter.op].link.valid "walk needs a link that has not arrived";
      walk := slot.ops[waiter.op].link;
    else
      undefine walk;
      walk.valid := false;
    end;
    undefine slot.ops[waiter.op].link;
  end;
end;

-- DISPATCH AND COMPLETION

function release_need(s: slot_t): 0..2*OPS;
var need: 0..2*OPS;
begin
  need := 0;
  for k: op_t do
    alias operand: slots[s].ops[k] do
      if operand.mode = 1 then
        if operand.v.valid then need := need + 1; end;
      elsif operand.mode = 2 then
        need := need + 1;
        if operand.pred.valid & PAIRED_RELEASE = 0 then need := need + 1; end;
      elsif operand.mode = 3 then
        need := need + 1;
      end;
    end;
  end;
  return need;
end;

ruleset s: slot_t do
  rule "dispatch and completion"
    slots[s].state = PENDING & slots[s].loaded & slots[s].counter = 0
    & release_count + release_need(s) <= RELEASE_DEPTH
  ==>
  var none: reference_t;
  begin
    undefine none;
    none.valid := false;
    assert forall t: slot_t do !slots[s].depends[t] end "task dispatched before a producer completed";
    -- writes first, then reads, each in operand order
    for k: op_t do
      alias operand: slots[s].ops[k] do
        switch operand.mode
        case 2:
          if operand.pred.valid & PAIRED_RELEASE = 1 then
            push_release(REL_W, operand.n, false, operand.pred);
          else
            push_release(REL_W, operand.n, false, none);
            if operand.pred.valid then
              push_release(REL_NWD, operand.pred, false, none);
            end;
          end;
        case 3:
          push_release(REL_W, operand.n, true, none);
        else
        end;
      end;
    end;
    for k: op_t do
      alias operand: slots[s].ops[k] do
        if operand.mode = 1 & operand.v.valid then
          push_release(REL_R, operand.v, false, none);
        end;
      end;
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
      for k: op_t do
        if slots[t].state = PENDING & slots[t].ops[k].mode % 2 = 1 then
          if slots[t].ops[k].producer.valid then
            if slots[t].ops[k].producer.slot = s then
              undefine slots[t].ops[k].producer;
              slots[t].ops[k].producer.valid := false;
            end;
          end;
        end;
      end;
    end;
    undefine slots[s];
    slots[s].state := IDLE;
    slots[s].in_window := false;
  end;
end;

-- RESET

startstate
begin
  undefine map;
  for location: location_t do map[location].valid := false; end;
  for version: version_t do
    clear status[version];
    undefine rows[version];
    pool[version] := true;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := IDLE;
    slots[s].in_window := false;
  end;
  next_slot := 0;
  undefine rename_queue; rename_count := 0;
  undefine clear_queue; clear_count := 0;
  retirements := 0;
  undefine mops; mop_count := 0;
  undefine release_queue; release_count := 0;
  undefine pred_queue; pred_count := 0;
  undefine macro_fifo; macro_count := 0;
  undefine wake_fifo; wake_count := 0;
  undefine walk; walk.valid := false;
  for address: address_t do
    undefine last_writer[address];
    last_writer[address].valid := false;
  end;
end;

-- OWNERSHIP

invariant "every version has exactly one owner"
  forall version: version_t do holders(version) = 1 end;

invariant "every mapping holds a live version"
  forall location: location_t do
    !map[location].valid | status[map[location].version].alloc | in_flight_new(map[location].version)
  end;

invariant "the pool is full when the bank is idle"
  !quiet() | forall version: version_t do !status[version].alloc end;


-- COLLISIONS REACHED

cover "read renamed while its version is being retired" mop_count = 1 & !mops[0].recheck & mops[0].mode % 2 = 1 & mops[0].v.valid & status[mops[0].v.version].ret;
cover "write evicts a ready version" mop_count = 1 & !mops[0].recheck & mops[0].e.valid;
cover "write waits on a full set" rename_count > 0 & slots[rename_queue[0].slot].ops[rename_queue[0].op].mode >= 2 & install_location(slots[rename_queue[0].slot].ops[rename_queue[0].op].address) = 2;
cover "recheck finds the entry already replaced" mop_count = 1 & mops[0].recheck & !mops[0].cleared;
cover "read-write predecessor released from its row" pred_count > 0 & !pred_queue[0].done;
cover "task woken before its counter is loaded" exists s: slot_t do slots[s].in_window & slots[s].counter < 0 end;  -- wide
cover "REL_W and REL_NWD of a write in one queue entry" exists i: 0..RELEASE_DEPTH-1 do i < release_count & release_queue[i].kind = REL_W & release_queue[i].pred.valid end;  -- paired
cover "REL_PRED between the two halves of a pair" pred_count > 0 & !pred_queue[0].done & release_count > 0 & release_queue[0].paired;  -- paired
cover "row read of a read-write version after its free" macro_count > 0 & macro_fifo[0].rw & !owned(macro_fifo[0].version);
cover "new row waits for the row read of the version's last use" rename_waits_for_row();
cover "next-writer done after its predecessor was freed" release_count > 0 & release_queue[0].kind = REL_NWD & !owned(release_queue[0].version);  -- revision B
