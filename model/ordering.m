-- Store ordering messages

const
  BANKS: 2;
  GRANULES: 1;
  ENTRIES: 2;
  ACK_DEPTH: 2;
  DISPATCH_WIDTH: 1;
  STORE_CREDITS: 3;
  FENCE_CREDITS: 1;
  ATOMIC_CREDITS: 1;
  EPOCH_ROWS: 4;
  OPERATIONS: STORE_CREDITS + ATOMIC_CREDITS;

type
  BankId: 0..BANKS-1;
  Granule: 0..GRANULES-1;
  EntryIndex: 0..ENTRIES-1;
  AckIndex: 0..ACK_DEPTH-1;
  Epoch: 0..EPOCH_ROWS-1;
  Count: 0..OPERATIONS;
  Class: 0..3;
  Kind: enum { STORE, RELEASE, ATOMIC };
  Opener: enum { BY_STORE, BY_RELEASE, BY_FENCE, BY_ATOMIC, AFTER_ATOMIC };

  Row: record
    opener: Opener;
    closed: boolean;
    started: boolean;
    uncommitted: Count;
    outstanding: array [BankId] of Count;
  end;

  Command: record
    valid: boolean;
    epoch: Epoch;
    granule: Granule;
    kind: Kind;
  end;

  Entry: record
    epoch: Epoch;
    granule: Granule;
    kind: Kind;
    count: Count;
    selected: boolean;
  end;

  Owed: record
    epoch: Epoch;
    count: Count;
    atomic: boolean;
  end;

  DrainReturn: record
    valid: boolean;
    epoch: Epoch;
    count: Count;
    atomic: boolean;
  end;

  Bank: record
    command: Command;
    entries: array [EntryIndex] of Entry;
    held: 0..ENTRIES;
    drain_epoch: Epoch;
    owed: array [AckIndex] of Owed;
    owed_count: 0..ACK_DEPTH;
    drain_return: DrainReturn;
  end;

  Staged: record
    valid: boolean;
    bank: BankId;
    granule: Granule;
  end;

var
  -- credit manager
  throttle: array [Class] of boolean;
  gate: array [Class] of boolean;
  slots_used: 0..DISPATCH_WIDTH;
  store_free: 0..STORE_CREDITS;
  fence_free: 0..FENCE_CREDITS;
  atomic_free: 0..ATOMIC_CREDITS;
  row_free: 0..EPOCH_ROWS;
  current: Epoch;
  drain_epoch: Epoch;
  rows: array [Epoch] of Row;

  -- core
  uncommitted_ops: Count;

  -- top
  staged: Staged;
  entry_count: array [BankId] of 0..ENTRIES;

  -- banks
  banks: array [BankId] of Bank;

  -- checker state, never read by the design
  ghost_live: array [Epoch] of boolean;
  ghost_dispatched: array [Epoch] of 0..2;
  ghost_unacked: array [Epoch] of Count;

-- epoch age

function age(e: Epoch): Epoch;
begin
  return (current + EPOCH_ROWS - e) % EPOCH_ROWS;
end;

function older(a: Epoch; b: Epoch): boolean;
begin
  return age(a) > age(b);
end;

function complete(e: Epoch): boolean;
begin
  if !rows[e].closed | rows[e].uncommitted != 0 then
    return false;
  end;
  for b: BankId do
    if rows[e].outstanding[b] != 0 then
      return false;
    end;
  end;
  return true;
end;

function older_unacked(e: Epoch): boolean;
begin
  for r: Epoch do
    if ghost_live[r] & older(r, e) & ghost_unacked[r] != 0 then
      return true;
    end;
  end;
  return false;
end;

function fence_pending(): boolean;
var
  e: Epoch;
begin
  e := drain_epoch;
  while e != current do
    e := (e + 1) % EPOCH_ROWS;
    if rows[e].opener = BY_FENCE then
      return true;
    end;
  end;
  return false;
end;

-- epoch rows

procedure retire(e: Epoch);
begin
  if ghost_live[e] & rows[e].closed & ghost_unacked[e] = 0 then
    ghost_live[e] := false;
    undefine ghost_dispatched[e];
    undefine ghost_unacked[e];
  end;
end;

procedure open(opener: Opener);
var
  e: Epoch;
begin
  e := (current + 1) % EPOCH_ROWS;
  if row_free = 0 then
    error "epoch row taken without a credit";
  end;
  assert e != drain_epoch & !ghost_live[e] "two live epochs share a row";
  row_free := row_free - 1;
  rows[e].opener := opener;
  rows[e].closed := false;
  rows[e].started := false;
  rows[e].uncommitted := 0;
  for b: BankId do
    rows[e].outstanding[b] := 0;
  end;
  ghost_live[e] := true;
  ghost_dispatched[e] := 0;
  ghost_unacked[e] := 0;
  current := e;
end;

procedure close();
begin
  rows[current].closed := true;
  retire(current);
end;

procedure add_operation();
begin
  rows[current].uncommitted := rows[current].uncommitted + 1;
  if ghost_dispatched[current] < 2 then
    ghost_dispatched[current] := ghost_dispatched[current] + 1;
  end;
  ghost_unacked[current] := ghost_unacked[current] + 1;
  uncommitted_ops := uncommitted_ops + 1;
end;

-- throttle

-- A pool covers the cycle in flight for every class that draws on it and
-- whose bit is low now, not only for the class being computed, because the
-- store and epoch pools are shared between classes.
function hold(class: Class): boolean;
var
  store_flight: Count;
  row_flight: Count;
begin
  if fence_pending() then
    return true;
  end;

  store_flight := 0;
  if !throttle[0] | !throttle[1] then
    store_flight := DISPATCH_WIDTH;
  end;
  row_flight := 0;
  if !throttle[1] | !throttle[2] then
    row_flight := DISPATCH_WIDTH;
  end;
  if !throttle[3] then
    row_flight := 2 * DISPATCH_WIDTH;
  end;

  switch class
  case 0:
    return store_free < store_flight + DISPATCH_WIDTH;
  case 1:
    return store_free < store_flight + DISPATCH_WIDTH
         | row_free < row_flight + DISPATCH_WIDTH;
  case 2:
    return fence_free < (throttle[2] ? 0 : DISPATCH_WIDTH) + DISPATCH_WIDTH
         | row_free < row_flight + DISPATCH_WIDTH;
  case 3:
    return atomic_free < (throttle[3] ? 0 : DISPATCH_WIDTH) + DISPATCH_WIDTH
         | row_free < row_flight + 2 * DISPATCH_WIDTH;
  endswitch;
end;

-- oldest uncommitted operation

function window_head(): Epoch;
var
  e: Epoch;
begin
  e := drain_epoch;
  while rows[e].uncommitted = 0 do
    if e = current then
      error "commit reported with an empty order window";
    end;
    e := (e + 1) % EPOCH_ROWS;
  end;
  return e;
end;

startstate "reset"
begin
  for k: Class do
    gate[k] := true;
    throttle[k] := true;
  end;
  slots_used := 0;
  store_free := STORE_CREDITS;
  fence_free := FENCE_CREDITS;
  atomic_free := ATOMIC_CREDITS;

  -- The open epoch holds a row, so the pool starts one short.
  row_free := EPOCH_ROWS - 1;
  current := 0;
  drain_epoch := 0;
  for e: Epoch do
    undefine rows[e];
    ghost_live[e] := false;
    undefine ghost_dispatched[e];
    undefine ghost_unacked[e];
  end;
  rows[0].opener := BY_STORE;
  rows[0].closed := false;
  rows[0].started := false;
  rows[0].uncommitted := 0;
  for b: BankId do
    rows[0].outstanding[b] := 0;
  end;
  ghost_live[0] := true;
  ghost_dispatched[0] := 0;
  ghost_unacked[0] := 0;

  uncommitted_ops := 0;
  undefine staged;
  staged.valid := false;

  for b: BankId do
    entry_count[b] := ENTRIES;
    undefine banks[b];
    banks[b].command.valid := false;
    banks[b].held := 0;
    banks[b].drain_epoch := 0;
    banks[b].owed_count := 0;
    banks[b].drain_return.valid := false;
  end;
end;

-- end of cycle

rule "clock"
  true
==>
var
  next: array [Class] of boolean;
begin
  for k: Class do
    next[k] := hold(k);
  end;
  gate := throttle;
  throttle := next;
  slots_used := 0;
end;

-- dispatch

ruleset k: Class do
  rule "dispatch"
    !gate[k] & slots_used < DISPATCH_WIDTH
  ==>
  begin
    slots_used := slots_used + 1;

    -- take credits
    switch k
    case 0, 1:
      if store_free = 0 then
        error "store dispatched without a credit";
      end;
      store_free := store_free - 1;
    case 2:
      if fence_free = 0 then
        error "fence dispatched without a credit";
      end;
      fence_free := fence_free - 1;
    case 3:
      if atomic_free = 0 then
        error "atomic dispatched without a credit";
      end;
      atomic_free := atomic_free - 1;
    endswitch;

    -- assign epochs
    switch k
    case 0:
      add_operation();
    case 1:
      close();
      open(BY_RELEASE);
      assert ghost_dispatched[current] = 0 "release is not the first store of its epoch";
      add_operation();
    case 2:
      close();
      open(BY_FENCE);
    case 3:
      close();
      open(BY_ATOMIC);
      add_operation();
      close();
      open(AFTER_ATOMIC);
    endswitch;
  end;
end;

-- commit

ruleset b: BankId; g: Granule do
  rule "commit"
    uncommitted_ops > 0 & !staged.valid
    & forall x: BankId do entry_count[x] > 0 end
  ==>
  begin
    uncommitted_ops := uncommitted_ops - 1;
    staged.valid := true;
    staged.bank := b;
    staged.granule := g;
  end;
end;

-- tag, report and steer

rule "steer"
  staged.valid & !banks[staged.bank].command.valid
==>
var
  e: Epoch;
  b: BankId;
begin
  b := staged.bank;
  e := window_head();
  if entry_count[b] = 0 then
    error "commit steered to a bank with no free entry";
  end;
  entry_count[b] := entry_count[b] - 1;

  banks[b].command.valid := true;
  banks[b].command.epoch := e;
  banks[b].command.granule := staged.granule;
  if rows[e].opener = BY_ATOMIC then
    banks[b].command.kind := ATOMIC;
  elsif rows[e].opener = BY_RELEASE & !rows[e].started then
    banks[b].command.kind := RELEASE;
  else
    banks[b].command.kind := STORE;
  end;

  rows[e].started := true;
  rows[e].uncommitted := rows[e].uncommitted - 1;
  rows[e].outstanding[b] := rows[e].outstanding[b] + 1;

  undefine staged;
  staged.valid := false;
end;

-- bank

ruleset b: BankId do

  -- A store reaches its bank at least nine cycles after dispatch and the
  -- bank copy of drain_epoch lags by one, so allocation waits for the copy.
  -- Without this a stale copy can match a reused row.
  rule "bank match and allocate"
    banks[b].command.valid & banks[b].drain_epoch = drain_epoch
  ==>
  var
    target: 0..ENTRIES;
  begin
    alias bank: banks[b]; command: banks[b].command do

    -- find the youngest entry that can take the store
    target := ENTRIES;
    if command.kind != ATOMIC then
      for i: EntryIndex do
        if i < bank.held
           & bank.entries[i].epoch = command.epoch
           & bank.entries[i].granule = command.granule
           & bank.entries[i].kind != ATOMIC
           & !bank.entries[i].selected then
          target := i;
        end;
      end;
    end;

    if target != ENTRIES then
      bank.entries[target].count := bank.entries[target].count + 1;
      if command.kind = RELEASE then
        bank.entries[target].kind := RELEASE;
      end;
      entry_count[b] := entry_count[b] + 1;
    else
      if bank.held = ENTRIES then
        error "commit reached a bank with no free entry";
      end;
      bank.entries[bank.held].epoch := command.epoch;
      bank.entries[bank.held].granule := command.granule;
      bank.entries[bank.held].kind := command.kind;
      bank.entries[bank.held].count := 1;
      bank.entries[bank.held].selected := false;
      bank.held := bank.held + 1;
    end;

    undefine command;
    command.valid := false;
    end;
  end;

  rule "bank samples drain epoch"
    banks[b].drain_epoch != drain_epoch
  ==>
  begin
    banks[b].drain_epoch := drain_epoch;
  end;

  -- The closed bit, the watermark and the age limit only decide when the
  -- head of drain_epoch drains, and the age limit always comes, so select
  -- is left free once the head is in drain_epoch.
  rule "drain select"
    banks[b].held > 0
    & !banks[b].entries[0].selected
    & banks[b].entries[0].epoch = banks[b].drain_epoch
    & banks[b].owed_count < ACK_DEPTH
  ==>
  begin
    banks[b].entries[0].selected := true;
  end;

  rule "drain transfer"
    banks[b].held > 0 & banks[b].entries[0].selected
  ==>
  begin
    alias bank: banks[b]; head: banks[b].entries[0] do

    -- check order
    switch head.kind
    case RELEASE:
      assert !older_unacked(head.epoch) "release drained before an older store";
    case STORE:
      assert !older_unacked(head.epoch) "store drained before an older epoch was acknowledged";
    case ATOMIC:
      assert !older_unacked(head.epoch) "atomic drained before an older store";
      assert head.count = 1 & ghost_dispatched[head.epoch] = 1 "atomic shares its epoch";
    endswitch;

    -- move to the acknowledge queue
    bank.owed[bank.owed_count].epoch := head.epoch;
    bank.owed[bank.owed_count].count := head.count;
    bank.owed[bank.owed_count].atomic := head.kind = ATOMIC;
    bank.owed_count := bank.owed_count + 1;

    -- free the head
    for i: EntryIndex do
      if i + 1 < bank.held then
        bank.entries[i] := bank.entries[i + 1];
      end;
    end;
    bank.held := bank.held - 1;
    undefine bank.entries[bank.held];
    entry_count[b] := entry_count[b] + 1;
    end;
  end;

  -- first level cache
  rule "acknowledge"
    banks[b].owed_count > 0 & !banks[b].drain_return.valid
  ==>
  begin
    alias bank: banks[b]; first: banks[b].owed[0] do

    ghost_unacked[first.epoch] := ghost_unacked[first.epoch] - first.count;
    retire(first.epoch);

    bank.drain_return.valid := true;
    bank.drain_return.epoch := first.epoch;
    bank.drain_return.count := first.count;
    bank.drain_return.atomic := first.atomic;

    for i: AckIndex do
      if i + 1 < bank.owed_count then
        bank.owed[i] := bank.owed[i + 1];
      end;
    end;
    bank.owed_count := bank.owed_count - 1;
    undefine bank.owed[bank.owed_count];
    end;
  end;

  rule "credit manager takes return"
    banks[b].drain_return.valid
  ==>
  begin
    alias r: banks[b].drain_return do

    if isundefined(rows[r.epoch].closed)
       | rows[r.epoch].outstanding[b] < r.count then
      error "drain return credited without a store owed";
    end;
    rows[r.epoch].outstanding[b] := rows[r.epoch].outstanding[b] - r.count;
    if r.atomic then
      atomic_free := atomic_free + 1;
    else
      store_free := store_free + r.count;
    end;

    undefine r;
    r.valid := false;
    end;
  end;

end;

-- advance drain epoch

rule "advance drain epoch"
  drain_epoch != current
  & complete(drain_epoch)
  & forall b: BankId do banks[b].drain_epoch = drain_epoch end
==>
begin
  assert !ghost_live[drain_epoch] "epoch completed with a store not acknowledged";

  -- Return the row only as drain_epoch passes it. A row returned when its
  -- epoch completes can be reopened while drain_epoch still names it.
  undefine rows[drain_epoch];
  row_free := row_free + 1;
  drain_epoch := (drain_epoch + 1) % EPOCH_ROWS;

  -- release a fence
  if rows[drain_epoch].opener = BY_FENCE then
    assert !older_unacked(drain_epoch) "fence released before an older store was acknowledged";
    fence_free := fence_free + 1;
  end;
end;

-- properties

function stores_held(atomic: boolean): Count;
var
  total: Count;
begin
  total := 0;
  for e: Epoch do
    if !isundefined(rows[e].closed) & (rows[e].opener = BY_ATOMIC) = atomic then
      total := total + rows[e].uncommitted;
      for b: BankId do
        total := total + rows[e].outstanding[b];
      end;
    end;
  end;
  return total;
end;

invariant "store credits balance"
  store_free + stores_held(false) = STORE_CREDITS;

invariant "atomic credits balance"
  atomic_free + stores_held(true) = ATOMIC_CREDITS;

invariant "free-entry count matches the bank"
  forall b: BankId do
    entry_count[b] + banks[b].held + (banks[b].command.valid ? 1 : 0) = ENTRIES
  end;

liveness "every store is acknowledged"
  forall e: Epoch do
    isundefined(ghost_unacked[e]) | ghost_unacked[e] = 0
  end;

liveness "stores can dispatch"
  !throttle[0];

liveness "releases can dispatch"
  !throttle[1];

liveness "fences can dispatch"
  !throttle[2];

liveness "atomics can dispatch"
  !throttle[3];
