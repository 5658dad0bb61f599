-- Banked scratchpad pipeline, cycle by cycle

const
  -- Sizes
  LANES: 2;
  BANKS: 2;
  ROWS: 1;
  VALUES: 2;
  QUEUE_DEPTH: 1;
  IROB_SLOTS: 2;
  DELIVERY_DEPTH: 2;
  WB_DEPTH: 1;

  -- Plain writes store this value
  WRITE_VALUE: 0;

  -- Vector codes, one operation per vector as an A stream issues them.
  -- A lane holds nothing, a terminator (gathers only) or one word address.
  ADDRESSES: BANKS * ROWS;
  GATHER_CHOICES: ADDRESSES + 2;
  STORE_CHOICES: ADDRESSES + 1;
  GATHER_CODES: GATHER_CHOICES * GATHER_CHOICES - 1;
  UPDATE_CODES: STORE_CHOICES * STORE_CHOICES - 1;
  WRITES: 0;
  WRITE_CODES: WRITES * (STORE_CHOICES * STORE_CHOICES - 1);
  VECTOR_CODES: GATHER_CODES + UPDATE_CODES + WRITE_CODES;

  CHECK_LIVENESS: true;
  CHECK_FILL: true;
  CHECK_RESET: false;

  -- Faults, each of which a check must catch
  FILL_IGNORES_BUFFER: false;
  DRAIN_EARLY: false;
  BYPASS_PAST_QUEUE: false;
  AGE_BY_SLOT: false;
  NO_FORWARD: false;
  NO_T3_COMPARE: false;
  READ_PAST_BUFFER: false;
  DRAIN_DROPS_MERGE: false;
  NO_CLEAR_ON_RESET: false;
  NO_ROOM_CHECK: false;
  ROOM_IGNORES_T2: false;
  READ_PAST_T3: false;
  FLIT_NO_BLOCK: false;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Value: 0..VALUES-1;
  Slot: 0..IROB_SLOTS-1;
  DeliveryIndex: 0..DELIVERY_DEPTH-1;
  Order: 0..QUEUE_DEPTH+IROB_SLOTS-1;
  BufferIndex: 0..WB_DEPTH-1;

  Op: enum { READ, ADD, WRITE, TERM };

  -- The expect field holds the word that a gather must return or that an
  -- update must read, in program order
  Request: record
    op: Op;
    bank: Bank;
    row: Row;
    expect: Value;
  end;

  -- The order field counts older vectors still in the queue or the IROB.
  -- The grant check uses it instead of the age bit that it checks.
  Vector: record
    slot: array [Lane] of Request;
    entry: DeliveryIndex;
    order: Order;
  end;

  Access: enum { ACCESS_READ, ACCESS_ADD, ACCESS_WRITE, ACCESS_FILL,
                 ACCESS_DRAIN };

  BankRequest: record
    access: Access;
    lane: Lane;
    entry: DeliveryIndex;
    row: Row;
    data: Value;
    expect: Value;
  end;

  -- Update in T3, with the compare result made in T2. The index is left
  -- undefined when a missing update finds no free entry, which the room
  -- check must prevent, since every result goes into the buffer.
  Stage3: record
    row: Row;
    hit: boolean;
    index: BufferIndex;
    read_word: Value;
    expect: Value;
  end;

  -- The stale bit marks an entry that a core reset left behind
  BufferEntry: record
    row: Row;
    word: Value;
    stale: boolean;
  end;

  Output: record
    drain: boolean;
    lane: Lane;
    entry: DeliveryIndex;
  end;

  Entry: record
    holds: array [Lane] of boolean;
    waiting: array [Lane] of boolean;
  end;

  Xfer: enum { XFER_NONE, XFER_FILL, XFER_DRAIN };

var
  queue: array [0..QUEUE_DEPTH-1] of Vector;
  queue_count: 0..QUEUE_DEPTH;
  irob: array [Slot] of Vector;
  irob_valid: array [Slot] of boolean;
  older: Slot;

  bank_request: array [Bank] of BankRequest;
  stage3: array [Bank] of Stage3;
  buffer: array [Bank] of array [BufferIndex] of BufferEntry;
  sram_out: array [Bank] of Output;
  hold_access: array [Bank] of boolean;
  hold_update: array [Bank] of boolean;

  -- A fill or drain flit that waits for its banks
  xfer_wait: Xfer;
  xfer_wait_row: Row;
  xfer_wait_data: Value;

  delivery: array [DeliveryIndex] of Entry;
  delivery_head: DeliveryIndex;
  delivery_count: 0..DELIVERY_DEPTH;

  memory: array [Bank] of array [Row] of Value;
  reference: array [Bank] of array [Row] of Value;

-- Decode one lane of a vector code; false means the lane is left out
function lane_op(code: 1..VECTOR_CODES; l: Lane; var op: Op; var bank: Bank;
                 var row: Row): boolean;
var
  c: 0..VECTOR_CODES;
  choices: 0..GATHER_CHOICES;
begin
  if code <= GATHER_CODES then
    c := code;
    choices := GATHER_CHOICES;
    op := READ;
  elsif code <= GATHER_CODES + UPDATE_CODES then
    c := code - GATHER_CODES;
    choices := STORE_CHOICES;
    op := ADD;
  else
    c := code - GATHER_CODES - UPDATE_CODES;
    choices := STORE_CHOICES;
    op := WRITE;
  end;
  if l = 0 then c := c % choices; else c := c / choices; end;
  if c = 0 then return false; end;
  if c = ADDRESSES + 1 then
    op := TERM;
    return true;
  end;
  bank := (c - 1) % BANKS;
  row := (c - 1) / BANKS;
  return true;
end;

function vector_needs_entry(code: 1..VECTOR_CODES): boolean;
begin
  return code <= GATHER_CODES;
end;

function buffer_empty(b: Bank): boolean;
begin
  return forall i: BufferIndex do isundefined(buffer[b][i].row) end;
end;

function update_in_t2(b: Bank): boolean;
begin
  return !isundefined(bank_request[b].access) & bank_request[b].access = ACCESS_ADD;
end;

-- The update in T3 goes into the buffer on a hit or behind a busy request register
function update_buffered(b: Bank): boolean;
begin
  return !isundefined(stage3[b].row)
    & (stage3[b].hit | !isundefined(bank_request[b].access));
end;

function idle(): boolean;
begin
  return queue_count = 0 & delivery_count = 0 & xfer_wait = XFER_NONE
    & forall s: Slot do !irob_valid[s] end
    & forall b: Bank do
        isundefined(bank_request[b].access) & isundefined(stage3[b].row)
        & isundefined(sram_out[b].drain) & buffer_empty(b)
      end;
end;

-- An older request on the same bank that has not been granted
function older_pending(v: Vector; l: Lane; b: Bank): boolean;
begin
  for s: Slot do
    if irob_valid[s] then
      for k: Lane do
        if !isundefined(irob[s].slot[k].op) & irob[s].slot[k].bank = b
           & (irob[s].order < v.order | (irob[s].order = v.order & k < l)) then
          return true;
        end;
      end;
    end;
  end;
  for q := 0 to QUEUE_DEPTH - 1 do
    if q < queue_count then
      for k: Lane do
        if !isundefined(queue[q].slot[k].op) & queue[q].slot[k].op != TERM
           & queue[q].slot[k].bank = b & queue[q].order < v.order then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Apply one request to a running word in program order
procedure apply(var r: Request; var word: Value);
begin
  switch r.op
  case READ:
    r.expect := word;
  case ADD:
    r.expect := word;
    word := (word + 1) % VALUES;
  case WRITE:
    word := WRITE_VALUE;
  end;
end;

-- A fill goes ahead of every request that is not yet granted, so replay
-- those requests of its word on top of the fill data
procedure rebase(b: Bank; w: Row; data: Value);
var word: Value;
begin
  word := data;
  for o: Order do
    for s: Slot do
      if irob_valid[s] & irob[s].order = o then
        for l: Lane do
          if !isundefined(irob[s].slot[l].op) & irob[s].slot[l].bank = b
             & irob[s].slot[l].row = w then
            apply(irob[s].slot[l], word);
          end;
        end;
      end;
    end;
    for q := 0 to QUEUE_DEPTH - 1 do
      if q < queue_count & queue[q].order = o then
        for l: Lane do
          if !isundefined(queue[q].slot[l].op) & queue[q].slot[l].op != TERM
             & queue[q].slot[l].bank = b & queue[q].slot[l].row = w then
            apply(queue[q].slot[l], word);
          end;
        end;
      end;
    end;
  end;
  reference[b][w] := word;
end;

-- A vector loads into the lower free slot and is younger than the other.
-- TERM slots need no bank and count as granted at load.
procedure load_slot(v: Vector);
var s: Slot;
begin
  s := irob_valid[0] ? 1 : 0;
  irob[s] := v;
  for l: Lane do
    if !isundefined(v.slot[l].op) & v.slot[l].op = TERM then
      undefine irob[s].slot[l];
    end;
  end;
  irob_valid[s] := true;
  older := irob_valid[1 - s] ? 1 - s : s;
end;

procedure clear_pipeline();
begin
  undefine queue;
  queue_count := 0;
  undefine irob;
  for s: Slot do irob_valid[s] := false; end;
  older := 0;
  undefine bank_request;
  undefine stage3;
  undefine sram_out;
  for b: Bank do
    hold_access[b] := false;
    hold_update[b] := false;
  end;
  xfer_wait := XFER_NONE;
  xfer_wait_row := 0;
  xfer_wait_data := 0;
  undefine delivery;
  delivery_head := 0;
  delivery_count := 0;
end;

startstate "reset"
begin
  clear_pipeline();
  undefine buffer;
  for b: Bank do
    for w: Row do
      memory[b][w] := 0;
      reference[b][w] := 0;
    end;
  end;
end;

-- A core reset keeps the SRAM words, clears the valid bits and drops all
-- work in flight
rule "core reset"
  CHECK_RESET & !idle()
==>
begin
  clear_pipeline();
  for b: Bank do
    for i: BufferIndex do
      if NO_CLEAR_ON_RESET then
        if !isundefined(buffer[b][i].row) then
          buffer[b][i].stale := true;
        end;
      else
        undefine buffer[b][i];
      end;
    end;
  end;
  reference := memory;
end;

ruleset offer: 0..VECTOR_CODES; xfer: Xfer; xfer_row: Row; fill_data: Value do
  rule "clock"
    (xfer = XFER_FILL | fill_data = 0)
    & (xfer != XFER_NONE | xfer_row = 0)
    & (xfer = XFER_NONE | xfer_wait = XFER_NONE)
    & (xfer != XFER_FILL | CHECK_FILL)
    & (xfer != XFER_DRAIN | ((DRAIN_EARLY | idle()) & offer = 0))
    & (offer = 0 | (queue_count < QUEUE_DEPTH
                    & (!vector_needs_entry(offer) | delivery_count < DELIVERY_DEPTH)))
  ==>
  var
    next_request: array [Bank] of BankRequest;
    next_stage3: array [Bank] of Stage3;
    next_buffer: array [Bank] of array [BufferIndex] of BufferEntry;
    next_out: array [Bank] of Output;
    claimed: array [Bank] of boolean;
    taken_banks: array [Bank] of boolean;
    leaving: array [Slot] of boolean;
    free_slots: 0..IROB_SLOTS;
    queue_was_empty: boolean;
    ready: boolean;
    draining: boolean;
    held: boolean;
    buffered: boolean;
    update_next: boolean;
    drain_index: BufferIndex;
    found: boolean;
    old_word: Value;
    vector: Vector;
    entry: Entry;
    op: Op;
    bank: Bank;
    row: Row;
    s: Slot;
    count: 0..3;
    filled: 0..WB_DEPTH+1;
    flit: Xfer;
    flit_row: Row;
    flit_data: Value;
  begin
    undefine next_request;
    undefine next_stage3;
    undefine next_out;
    next_buffer := buffer;

    -- T4: the oldest complete entry writes the lane FIFOs
    if delivery_count > 0
       & forall l: Lane do !delivery[delivery_head].waiting[l] end then
      undefine delivery[delivery_head];
      delivery_head := (delivery_head + 1) % DELIVERY_DEPTH;
      delivery_count := delivery_count - 1;
    end;

    -- T3: read data returns into the delivery buffer
    for b: Bank do
      if !isundefined(sram_out[b].drain) then
        if !sram_out[b].drain then
          delivery[sram_out[b].entry].waiting[sram_out[b].lane] := false;
        end;
      end;
    end;

    for b: Bank do
      count := 0;

      -- Drain the lowest valid entry in a cycle with no request
      draining := false;
      if isundefined(bank_request[b].access) then
        for i: BufferIndex do
          if !draining & !isundefined(buffer[b][i].row) then
            draining := true;
            drain_index := i;
          end;
        end;
      end;
      if draining then
        count := count + 1;
        alias e: buffer[b][drain_index] do
          assert !e.stale "an entry survives a core reset";
          memory[b][e.row] := e.word;
        end;
        undefine next_buffer[b][drain_index];
      end;

      -- T3: the update unit takes its old word from the entry on a hit.
      -- Its result keeps an entry valid that drains in this cycle.
      if !isundefined(stage3[b].row) then
        alias u: stage3[b] do
          if u.hit & !NO_FORWARD then
            assert !buffer[b][u.index].stale "an entry survives a core reset";
            old_word := buffer[b][u.index].word;
          else
            old_word := u.read_word;
          end;
          assert old_word = u.expect "update reads a stale word";
          assert !isundefined(u.index) "write-back buffer overflows";
          if !(DRAIN_DROPS_MERGE & draining & drain_index = u.index) then
            next_buffer[b][u.index].row := u.row;
            next_buffer[b][u.index].word := (old_word + 1) % VALUES;
            next_buffer[b][u.index].stale := false;
          end;
        end;
      end;

      -- T2: the bank request register drives the SRAM
      if !isundefined(bank_request[b].access) then
        count := count + 1;
        alias r: bank_request[b] do
          switch r.access
          case ACCESS_READ:
            assert memory[b][r.row] = r.expect "gather misses an earlier write";
            next_out[b].drain := false;
            next_out[b].lane := r.lane;
            next_out[b].entry := r.entry;
          case ACCESS_DRAIN:
            assert memory[b][r.row] = r.expect "drain misses an earlier update";
            next_out[b].drain := true;
          case ACCESS_WRITE, ACCESS_FILL:
            memory[b][r.row] := r.data;

          -- Compare the row with the valid entries and the update in T3
          case ACCESS_ADD:
            next_stage3[b].row := r.row;
            next_stage3[b].read_word := memory[b][r.row];
            next_stage3[b].expect := r.expect;
            found := false;
            for i: BufferIndex do
              if !found & !isundefined(buffer[b][i].row) & buffer[b][i].row = r.row then
                found := true;
                next_stage3[b].index := i;
              end;
            end;
            if !found & !NO_T3_COMPARE & !isundefined(stage3[b].row)
               & stage3[b].row = r.row then
              found := true;
              next_stage3[b].index := stage3[b].index;
            end;
            next_stage3[b].hit := found;
            if !found then
              for i: BufferIndex do
                if !found & isundefined(buffer[b][i].row)
                   & (isundefined(stage3[b].index) | stage3[b].index != i) then
                  found := true;
                  next_stage3[b].index := i;
                end;
              end;
            end;
          end;
        end;
      end;
      assert count <= 1 "two accesses to one bank in one cycle";
    end;

    -- T1: a waiting or new flit holds the IROB off every bank and claims
    -- them all once none holds access
    flit := xfer;
    flit_row := xfer_row;
    flit_data := fill_data;
    if xfer_wait != XFER_NONE then
      flit := xfer_wait;
      flit_row := xfer_wait_row;
      flit_data := xfer_wait_data;
    end;
    for b: Bank do
      claimed[b] := false;
      taken_banks[b] := flit != XFER_NONE & !FLIT_NO_BLOCK;
    end;
    if flit != XFER_NONE
       & forall b: Bank do
           (FILL_IGNORES_BUFFER & !update_in_t2(b)) | !hold_access[b]
         end then
      for b: Bank do
        claimed[b] := true;
        next_request[b].row := flit_row;
        if flit = XFER_FILL then
          next_request[b].access := ACCESS_FILL;
          next_request[b].data := flit_data;
          rebase(b, flit_row, flit_data);
        else
          next_request[b].access := ACCESS_DRAIN;
          next_request[b].expect := reference[b][flit_row];
        end;
      end;
      flit := XFER_NONE;
    end;
    xfer_wait := flit;
    xfer_wait_row := flit = XFER_NONE ? 0 : flit_row;
    xfer_wait_data := flit = XFER_FILL ? flit_data : 0;

    -- Each bank looks at its oldest request and grants it or nothing
    for b: Bank do
      if !taken_banks[b] then
        for pass := 0 to 1 do
          if AGE_BY_SLOT then s := pass; else s := (older + pass) % IROB_SLOTS; end;
          if irob_valid[s] then
            for l: Lane do
              if !taken_banks[b] & !isundefined(irob[s].slot[l].op)
                 & irob[s].slot[l].bank = b then
                taken_banks[b] := true;
                alias r: irob[s].slot[l] do
                  if r.op = ADD then
                    held := hold_update[b];
                  elsif READ_PAST_BUFFER then
                    held := update_in_t2(b) | update_buffered(b);
                  else
                    held := hold_access[b];
                  end;
                  if !held then
                    assert !older_pending(irob[s], l, b) "bank grants out of program order";
                    assert !claimed[b] "flit and IROB grant one bank";
                    next_request[b].row := r.row;
                    switch r.op
                    case READ:
                      next_request[b].access := ACCESS_READ;
                      next_request[b].lane := l;
                      next_request[b].entry := irob[s].entry;
                      next_request[b].expect := r.expect;
                    case ADD:
                      next_request[b].access := ACCESS_ADD;
                      next_request[b].expect := r.expect;
                    case WRITE:
                      next_request[b].access := ACCESS_WRITE;
                      next_request[b].data := WRITE_VALUE;
                    end;
                    undefine r;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- A vector leaves at the edge of its last grant
    free_slots := 0;
    for t: Slot do
      leaving[t] := irob_valid[t]
        & forall l: Lane do isundefined(irob[t].slot[l].op) end;
      if leaving[t] then
        for q := 0 to QUEUE_DEPTH - 1 do
          if q < queue_count & queue[q].order > irob[t].order then
            queue[q].order := queue[q].order - 1;
          end;
        end;
        for u: Slot do
          if u != t & irob_valid[u] & irob[u].order > irob[t].order then
            irob[u].order := irob[u].order - 1;
          end;
        end;
        irob_valid[t] := false;
        undefine irob[t];
      end;
      if !irob_valid[t] then
        free_slots := free_slots + 1;
      end;
    end;

    -- T0: the offered vector is taken if the queue and the delivery buffer
    -- have room, counted before this edge
    queue_was_empty := queue_count = 0;
    ready := offer > 0 & queue_count < QUEUE_DEPTH;
    if ready & vector_needs_entry(offer) & delivery_count = DELIVERY_DEPTH then
      ready := false;
    end;
    if ready then
      undefine vector;
      undefine entry;
      for l: Lane do
        entry.holds[l] := false;
        entry.waiting[l] := false;
        if lane_op(offer, l, op, bank, row) then
          vector.slot[l].op := op;
          if op = TERM then
            entry.holds[l] := true;
          else
            vector.slot[l].bank := bank;
            vector.slot[l].row := row;
            apply(vector.slot[l], reference[bank][row]);
            if op = READ then
              entry.holds[l] := true;
              entry.waiting[l] := true;
            end;
          end;
        end;
      end;
      if vector_needs_entry(offer) then
        vector.entry := (delivery_head + delivery_count) % DELIVERY_DEPTH;
        delivery[vector.entry] := entry;
        delivery_count := delivery_count + 1;
      end;
      vector.order := queue_count + IROB_SLOTS - free_slots;
    end;

    if ready & BYPASS_PAST_QUEUE & free_slots > 0 then
      load_slot(vector);
      free_slots := free_slots - 1;
      ready := false;
    end;

    -- Freed slots load from the queue at the same edge, oldest first
    while free_slots > 0 & queue_count > 0 do
      load_slot(queue[0]);
      for q := 0 to QUEUE_DEPTH - 1 do
        if q >= 1 then
          queue[q - 1] := queue[q];
        end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
      free_slots := free_slots - 1;
    end;

    -- A taken vector goes straight into a free slot when the queue is empty
    if ready then
      if queue_was_empty & free_slots > 0 then
        load_slot(vector);
      else
        queue[queue_count] := vector;
        queue_count := queue_count + 1;
      end;
    end;

    if !irob_valid[older] then
      older := irob_valid[1 - older] ? 1 - older : 0;
    end;

    -- Set the hold flags from the next state, as registers
    for b: Bank do
      filled := 0;
      for i: BufferIndex do
        if !isundefined(next_buffer[b][i].row)
           & (!READ_PAST_T3 | !isundefined(buffer[b][i].row)) then
          filled := filled + 1;
        end;
      end;
      -- Every update in T2 and T3 takes an entry, so both count against the depth
      buffered := !isundefined(next_stage3[b].row);
      update_next := !isundefined(next_request[b].access)
        & next_request[b].access = ACCESS_ADD;
      hold_access[b] := filled > 0 | update_next | (buffered & !READ_PAST_T3);
      hold_update[b] := !NO_ROOM_CHECK
        & filled + (buffered ? 1 : 0) + (update_next & !ROOM_IGNORES_T2 ? 1 : 0) >= WB_DEPTH;
    end;

    -- Registers take their next values
    bank_request := next_request;
    stage3 := next_stage3;
    buffer := next_buffer;
    sram_out := next_out;

  end;
end;

invariant "idle banks match the reference"
  !idle() | forall b: Bank do
              forall w: Row do memory[b][w] = reference[b][w] end
            end;

liveness "pipeline drains"
  !CHECK_LIVENESS | idle();
