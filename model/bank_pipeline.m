-- Bank pipeline by cycle

const
  ENTRIES: 3;
  ACK_DEPTH: 2;
  GRANULES: 1;
  BYTES: 2;
  STORE_LIMIT: 3;
  DRAIN_BOUND: 24;

type
  Row: 0..ENTRIES-1;
  Byte: 0..BYTES-1;
  Granule: 0..GRANULES-1;
  Epoch: 0..1;
  Count: 0..STORE_LIMIT;
  Mask: 1..3;
  Bits: array [Byte] of boolean;

  Commit: record
    valid: boolean;
    granule: Granule;
    epoch: Epoch;
    atomic: boolean;
    mask: Bits;
    data: Bits;
  end;

  Write: record
    valid: boolean;
    merge: boolean;
    row: Row;
    granule: Granule;
    epoch: Epoch;
    atomic: boolean;
    mask: Bits;
    data: Bits;
  end;

  Entry: record
    valid: boolean;
    granule: Granule;
    epoch: Epoch;
    atomic: boolean;
    mask: Bits;
    parity: Bits;
    count: Count;
    selected: boolean;
    rank: Row;
  end;

  Select: record
    valid: boolean;
    row: Row;
  end;

  Drain: record
    valid: boolean;
    row: Row;
    granule: Granule;
    epoch: Epoch;
    count: Count;
    mask: Bits;
    data: Bits;
  end;

  Owed: record
    epoch: Epoch;
    count: Count;
  end;

  DrainReturn: record
    valid: boolean;
    epoch: Epoch;
    count: Count;
  end;

var
  -- top side
  free_entries: 0..ENTRIES;
  freed_pulse: boolean;
  merged_pulse: boolean;
  top_out: Commit;

  -- bank
  input: Commit;
  write: Write;
  entries: array [Row] of Entry;
  sram: array [Row] of Bits;
  head: Row;
  tail: Row;
  select: Select;
  output: Drain;
  owed: array [0..ACK_DEPTH-1] of Owed;
  owed_count: 0..ACK_DEPTH;
  ack_held: boolean;
  drain_return: DrainReturn;
  bank_drain_epoch: Epoch;

  -- credit manager side
  drain_epoch: Epoch;
  current: Epoch;
  after_atomic: boolean;
  unreturned: array [Epoch] of Count;

  -- checker state, never read by the design
  draining_cycles: 0..DRAIN_BOUND;
  memory: array [Granule] of Bits;
  reference: array [Granule] of Bits;

-- functions

function mask_bits(m: Mask): Bits;
var
  bits: Bits;
begin
  for i: Byte do
    bits[i] := ((m >> i) & 1) = 1;
  end;
  return bits;
end;

function data_bits(m: Mask; d: 0..1): Bits;
var
  bits: Bits;
begin
  for i: Byte do
    if ((m >> i) & 1) = 1 then
      bits[i] := d = 1;
    else
      undefine bits[i];
    end;
  end;
  return bits;
end;

function held_stores(): 0..2 * STORE_LIMIT;
var
  total: 0..2 * STORE_LIMIT;
begin
  total := 0;
  if top_out.valid then total := total + 1; end;
  if input.valid then total := total + 1; end;
  if write.valid then total := total + 1; end;
  for r: Row do
    if entries[r].valid then
      total := total + entries[r].count;
    end;
  end;
  return total;
end;

function live_entries(): 0..ENTRIES;
var
  total: 0..ENTRIES;
begin
  total := 0;
  for r: Row do
    if entries[r].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function owed_stores(): Count;
var
  total: Count;
begin
  total := 0;
  for i: 0..ACK_DEPTH-1 do
    if i < owed_count then
      total := total + owed[i].count;
    end;
  end;
  return total;
end;

function same_bytes(a: Bits; b: Bits): boolean;
begin
  for i: Byte do
    if isundefined(a[i]) != isundefined(b[i]) then
      return false;
    end;
    if !isundefined(a[i]) then
      if a[i] != b[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

function quiet(): boolean;
begin
  return !top_out.valid & !input.valid & !write.valid
       & !select.valid & !output.valid & live_entries() = 0;
end;

procedure clear_commit(var c: Commit);
begin
  undefine c;
  c.valid := false;
end;

startstate "reset"
begin
  free_entries := ENTRIES;
  freed_pulse := false;
  merged_pulse := false;
  clear_commit(top_out);
  clear_commit(input);
  undefine write;
  write.valid := false;
  for r: Row do
    undefine entries[r];
    entries[r].valid := false;
    undefine sram[r];
  end;
  head := 0;
  tail := 0;
  undefine select;
  select.valid := false;
  undefine output;
  output.valid := false;
  undefine owed;
  owed_count := 0;
  ack_held := false;
  undefine drain_return;
  drain_return.valid := false;
  bank_drain_epoch := 0;
  drain_epoch := 0;
  current := 0;
  after_atomic := false;
  unreturned[0] := 0;
  unreturned[1] := 0;
  undefine memory;
  undefine reference;
  draining_cycles := 0;
end;

-- One rule firing is one clock cycle. The parameters are the inputs of the
-- cycle: the commit that the top steers into its output register (kind 0
-- none, 1 store, 2 atomic), drain_ready, drain_ack at the pins, and whether
-- a drain trigger (watermark, closed bit or age limit) holds for the head.
ruleset kind: 0..2; granule: Granule; m: Mask; d: 0..1; close: boolean;
        ready: boolean; ack: boolean; trigger: boolean do
  rule "cycle"
    -- one encoding per input
    (kind != 0 | (granule = 0 & m = 1 & d = 0 & !close))
    & (kind != 2 | (m = 3 & close))

    -- what the top and the core may send
    & (kind = 0 | (free_entries > 0
                   & unreturned[0] + unreturned[1] < STORE_LIMIT
                   & (!close | current = drain_epoch)
                   & (!after_atomic | close)))

    -- acknowledge only a drain still owed, from its transfer cycle on
    & (!ack | owed_count + (output.valid & ready ? 1 : 0) > (ack_held ? 1 : 0))
  ==>
  var
    transfer: boolean;
    load: boolean;
    candidate: Row;
    found: boolean;
    selecting: boolean;
    target: Row;
    merge: boolean;
    matches: 0..ENTRIES + 1;
    next_write: Write;
    next_output: Drain;
    next_select: Select;
    next_return: DrainReturn;
    next_free: 0..ENTRIES;
    row: Row;
    r: Row;
  begin
    -- output register and transfer
    transfer := output.valid & ready;
    load := select.valid & (!output.valid | transfer);

    -- read the row selected last cycle
    if select.valid & write.valid & write.row = select.row then
      error "same row read and written in one cycle";
    end;
    if load then
      alias e: entries[select.row] do
      next_output.valid := true;
      next_output.row := select.row;
      next_output.granule := e.granule;
      next_output.epoch := e.epoch;
      next_output.count := e.count;
      next_output.mask := e.mask;
      for i: Byte do
        if e.mask[i] then
          next_output.data[i] := sram[select.row][i];
          if e.parity[i] != sram[select.row][i] then
            error "parity error without injection";
          end;
        else
          undefine next_output.data[i];
        end;
      end;
      end;
    elsif output.valid & !transfer then
      next_output := output;
    else
      undefine next_output;
      next_output.valid := false;
    end;

    -- select the oldest entry not yet selected
    found := false;
    candidate := head;
    for i: Row do
      r := (head + i) % ENTRIES;
      if !found & entries[r].valid & !entries[r].selected then
        found := true;
        candidate := r;
      end;
    end;
    selecting := found & trigger
               & entries[candidate].epoch = bank_drain_epoch
               & (!select.valid | load)
               & owed_count + (output.valid ? 1 : 0) + (select.valid ? 1 : 0) < ACK_DEPTH;
    if selecting then
      next_select.valid := true;
      next_select.row := candidate;
    elsif select.valid & !load then
      next_select := select;
    else
      undefine next_select;
      next_select.valid := false;
    end;

    -- match and allocate
    undefine next_write;
    next_write.valid := false;
    if input.valid then
      merge := false;
      matches := 0;
      target := tail;
      if !input.atomic then
        -- match the entries, then the allocation still in write
        for i: Row do
          r := (head + i) % ENTRIES;
          if entries[r].valid & entries[r].granule = input.granule
             & entries[r].epoch = input.epoch & !entries[r].atomic
             & !entries[r].selected & !(selecting & r = candidate) then
            merge := true;
            matches := matches + 1;
            target := r;
          end;
        end;
        if write.valid & !write.merge & write.granule = input.granule
           & write.epoch = input.epoch & !write.atomic then
          merge := true;
          matches := matches + 1;
          target := write.row;
        end;
        assert matches <= 1 "two mergeable entries for one granule and epoch";
      end;

      next_write.valid := true;
      next_write.merge := merge;
      next_write.row := target;
      next_write.granule := input.granule;
      next_write.epoch := input.epoch;
      next_write.atomic := input.atomic;
      next_write.mask := input.mask;
      next_write.data := input.data;
      if !merge then
        if entries[tail].valid | (write.valid & !write.merge & write.row = tail) then
          error "allocation into a live row";
        end;
        tail := (tail + 1) % ENTRIES;
      end;
    end;

    -- top free-entry count takes last cycle's pulses
    next_free := free_entries;
    if kind != 0 then
      next_free := next_free - 1;
    end;
    if freed_pulse then
      next_free := next_free + 1;
    end;
    if merged_pulse then
      next_free := next_free + 1;
    end;
    freed_pulse := false;
    merged_pulse := false;

    -- drain transfer
    if transfer then
      row := output.row;
      assert entries[row].rank = 0 "drain order differs from allocation order";
      assert owed_count < ACK_DEPTH "drain with the acknowledge queue full";
      for i: Byte do
        if output.mask[i] then
          memory[output.granule][i] := output.data[i];
        end;
      end;
      undefine entries[row];
      entries[row].valid := false;
      undefine sram[row];
      for x: Row do
        if entries[x].valid then
          entries[x].rank := entries[x].rank - 1;
        end;
      end;
      head := (head + 1) % ENTRIES;
      freed_pulse := true;
    end;

    -- SRAM write and entry flops
    if write.valid then
      row := write.row;
      for i: Byte do
        if write.mask[i] then
          sram[row][i] := write.data[i];
        end;
      end;
      if write.merge then
        alias e: entries[row] do
        if !e.valid then
          error "merge into a free entry";
        end;
        if e.selected
           | (select.valid & select.row = row)
           | (output.valid & output.row = row) then
          error "commit merged into a selected entry";
        end;
        for i: Byte do
          if write.mask[i] then
            e.mask[i] := true;
            e.parity[i] := write.data[i];
          end;
        end;
        e.count := e.count + 1;
        end;
        merged_pulse := true;
      else
        alias e: entries[row] do
        e.valid := true;
        e.granule := write.granule;
        e.epoch := write.epoch;
        e.atomic := write.atomic;
        e.mask := write.mask;
        e.parity := write.data;
        e.count := 1;
        e.selected := false;
        e.rank := live_entries() - 1;
        end;
      end;
    end;

    -- mark the selected entry
    if selecting then
      entries[candidate].selected := true;
    end;

    -- acknowledge and drain return
    if ack_held then
      next_return.valid := true;
      next_return.epoch := owed[0].epoch;
      next_return.count := owed[0].count;
      for i: 0..ACK_DEPTH-1 do
        if i + 1 < owed_count then
          owed[i] := owed[i + 1];
        end;
      end;
      owed_count := owed_count - 1;
      undefine owed[owed_count];
    else
      undefine next_return;
      next_return.valid := false;
    end;
    if transfer then
      owed[owed_count].epoch := output.epoch;
      owed[owed_count].count := output.count;
      owed_count := owed_count + 1;
    end;
    ack_held := ack;

    -- credit manager counts returns and moves drain_epoch
    bank_drain_epoch := drain_epoch;
    if drain_epoch != current & unreturned[drain_epoch] = 0 then
      drain_epoch := current;
    end;
    if drain_return.valid then
      unreturned[drain_return.epoch] := unreturned[drain_return.epoch] - drain_return.count;
    end;

    -- pipeline registers
    drain_return := next_return;
    output := next_output;
    select := next_select;
    write := next_write;
    input := top_out;
    free_entries := next_free;

    -- steer the next commit
    if kind = 0 then
      clear_commit(top_out);
    else
      if close then
        current := 1 - current;
      end;
      after_atomic := kind = 2;
      unreturned[current] := unreturned[current] + 1;
      top_out.valid := true;
      top_out.granule := granule;
      top_out.epoch := current;
      top_out.atomic := kind = 2;
      top_out.mask := mask_bits(m);
      top_out.data := data_bits(m, d);
      for i: Byte do
        if top_out.mask[i] then
          reference[granule][i] := top_out.data[i];
        end;
      end;
    end;

    -- count cycles of free draining until the bank is empty
    if quiet() & owed_count = 0 & !drain_return.valid then
      draining_cycles := 0;
    elsif kind = 0 & ready & trigger
          & ack = (owed_count + (transfer ? 1 : 0) > (ack_held ? 1 : 0)) then
      if draining_cycles = DRAIN_BOUND then
        error "bank does not empty while every drain is taken";
      end;
      draining_cycles := draining_cycles + 1;
    else
      draining_cycles := 0;
    end;

    -- compare memory when the bank is empty, then forget both images
    if quiet() then
      for g: Granule do
        assert same_bytes(memory[g], reference[g]) "drained data differs from the merged stores";
      end;
      undefine memory;
      undefine reference;
    end;
  end;
end;

-- properties

invariant "no store is lost"
  held_stores() + owed_stores() + (drain_return.valid ? drain_return.count : 0)
  = unreturned[0] + unreturned[1];

invariant "free-entry count matches the bank"
  free_entries + (top_out.valid ? 1 : 0) + (input.valid ? 1 : 0)
  + (write.valid ? 1 : 0) + live_entries()
  + (freed_pulse ? 1 : 0) + (merged_pulse ? 1 : 0)
  = ENTRIES;

invariant "atomic entry holds one store"
  forall r: Row do
    entries[r].valid & entries[r].atomic -> entries[r].count = 1
  end;
