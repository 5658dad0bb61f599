-- Indirect path and NoC link messages

const
  -- Sizes
  LANES: 2;
  BANKS: 2;
  ROWS: 1;
  WORDS: BANKS * ROWS;
  VALUES: 2;
  A_DEPTH: 1;
  B_DEPTH: 1;
  QUEUE_DEPTH: 0;
  IROB_SLOTS: 2;
  DELIVERY_DEPTH: 1;
  WB_DEPTH: 2;
  REQUEST_CREDITS: 2;
  RESPONSE_CREDITS: 2;
  REMOTE_DEPTH: 2;
  GENERATIONS: 4;
  FILL_VALUE: VALUES - 1;
  CHOICES: 2 + 2 * WORDS;
  VECTOR_CODES: CHOICES * CHOICES;

  -- Parts of the tile under check
  CHECK_INDIRECT: true;
  CHECK_JOIN: false;
  CHECK_FILL: true;
  CHECK_LINK: false;
  RESET_BUDGET: 1;
  VECTOR_BUDGET: 0;

  -- Faults, each of which a check must catch
  SHARED_A: false;
  DRAIN_EARLY: false;
  FILL_IGNORES_MASK: false;
  CREDITS_ON_CORE_RESET: false;
  NO_PADDING: false;
  NO_GENERATION_CHECK: false;
  STALE_GENERATION: false;
  KEEP_RESPONSE_ON_CORE_RESET: false;
  NO_FORWARD: false;
  NO_T3_COMPARE: false;
  NO_ROOM_CHECK: false;
  NO_CLEAR_ON_RESET: false;
  FLIT_NO_BLOCK: false;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Word: 0..WORDS-1;
  Value: 0..VALUES-1;
  Generation: 0..GENERATIONS-1;
  Epoch: 0..RESET_BUDGET;
  DeliveryCount: 0..DELIVERY_DEPTH;
  DeliveryIndex: 0..DELIVERY_DEPTH-1;
  VectorCount: 0..VECTOR_BUDGET;
  BufferIndex: 0..WB_DEPTH-1;
  BufferCount: 0..WB_DEPTH;

  Op: enum { READ, ADD, TERM };

  -- The expect field holds the word that a gather must return or that an
  -- update must read, in program order
  Request: record
    op: Op;
    word: Word;
    expect: Value;
  end;

  Vector: record
    slot: array [Lane] of Request;
    entry: DeliveryIndex;
  end;

  Entry: record
    holds: array [Lane] of boolean;
    waiting: array [Lane] of boolean;
  end;

  Access: enum { ACCESS_READ, ACCESS_ADD, ACCESS_FILL, ACCESS_DRAIN };

  -- Bank request register (T2)
  BankRequest: record
    access: Access;
    row: Row;
    lane: Lane;
    entry: DeliveryIndex;
    expect: Value;
  end;

  -- Update in T3 with its T2 compare result. The index stays undefined
  -- when a miss finds no free entry, which the room rule must prevent. The
  -- SRAM word is kept only on a miss, so that hits do not split states by
  -- a word that nothing uses.
  Stage3: record
    row: Row;
    hit: boolean;
    index: BufferIndex;
    read_word: Value;
    forward_word: Value;
    expect: Value;
  end;

  -- Stale marks an entry that a core reset left behind
  BufferEntry: record
    row: Row;
    word: Value;
    stale: boolean;
  end;

  LaneState: record
    a_count: 0..A_DEPTH;
    a_credits: 0..A_DEPTH;
    b_count: 0..B_DEPTH;
    b_credits: 0..B_DEPTH;
  end;

  Step: enum { POP_A, POP_B, POP_BOTH };

  Xfer: enum { XFER_IDLE, FILL_REQUEST, FILL_HEADER, FILL_DATA, FILL_WRITE,
               DRAIN_PENDING, DRAIN_READ, DRAIN_HEADER, DRAIN_DATA,
               DRAIN_ACK };

  Opcode: enum { OPC_READ, OPC_WRITE, OPC_READ_DATA, OPC_ACK };

  Flit: record
    header: boolean;
    opcode: Opcode;
    generation: Generation;
    epoch: Epoch;
    poison: boolean;
  end;

  Pending: record
    opcode: Opcode;
    generation: Generation;
    epoch: Epoch;
    poison: boolean;
  end;

var
  -- Indirect path
  stream_running: boolean;
  lane: array [Lane] of LaneState;
  -- One spare entry, so that a queue depth of 0 still declares
  queue: array [0..QUEUE_DEPTH] of Vector;
  queue_count: 0..QUEUE_DEPTH;
  irob: array [0..IROB_SLOTS-1] of Vector;
  irob_count: 0..IROB_SLOTS;
  delivery: array [DeliveryIndex] of Entry;
  delivery_count: DeliveryCount;

  -- Vectors that the stream may still issue, when the run bounds them
  vectors_left: VectorCount;

  -- Banks, their write-back buffers and the program-order reference
  bank_request: array [Bank] of BankRequest;
  stage3: array [Bank] of Stage3;
  buffer: array [Bank] of array [BufferIndex] of BufferEntry;
  memory: array [Word] of Value;
  reference: array [Word] of Value;

  -- Fill and drain engine. A flit covers one row of every bank.
  xfer: Xfer;
  xfer_row: Row;

  -- Resets are counted, because a liveness property that a reset can
  -- always meet would prove nothing
  resets_left: 0..RESET_BUDGET;

  -- Tile side of the link
  core_reset: boolean;
  link_up: boolean;
  generation: Generation;

  -- Count of generation changes that never wraps, kept only to check
  -- which generation a response really belongs to
  epoch: Epoch;
  request_credits: 0..REQUEST_CREDITS;
  request_left: 0..1;
  padding: boolean;
  outstanding: boolean;
  response_buffer: array [0..RESPONSE_CREDITS-1] of Flit;
  response_count: 0..RESPONSE_CREDITS;
  response_left: 0..1;
  response_discard: boolean;
  response_returns: 0..RESPONSE_CREDITS;

  -- Router and remote memory
  router_buffer: array [0..REQUEST_CREDITS-1] of Flit;
  router_count: 0..REQUEST_CREDITS;
  router_packet: Pending;
  router_left: 0..1;
  request_returns: 0..REQUEST_CREDITS;
  router_credits: 0..RESPONSE_CREDITS;
  remote: array [0..REMOTE_DEPTH-1] of Pending;
  remote_count: 0..REMOTE_DEPTH;
  outbound: array [0..1] of Flit;
  outbound_count: 0..2;

-- Request choice of a lane: 0 none, then READ and ADD per word, then TERM.
-- A vector code holds one choice per lane (two lanes).
function choice_of(code: 0..VECTOR_CODES-1; l: Lane): 0..CHOICES-1;
begin
  if l = 0 then
    return code % CHOICES;
  end;
  return code / CHOICES;
end;

function choice_op(c: 0..CHOICES-1): Op;
begin
  if c = CHOICES - 1 then return TERM; end;
  if c <= WORDS then return READ; end;
  return ADD;
end;

function choice_word(c: 0..CHOICES-1): Word;
begin
  return (c - 1) % WORDS;
end;

-- Consecutive words fall in different banks
function bank_of(w: Word): Bank;
begin
  return w % BANKS;
end;

function row_of(w: Word): Row;
begin
  return w / BANKS;
end;

function word_at(b: Bank; r: Row): Word;
begin
  return r * BANKS + b;
end;

function takes_entry(op: Op): boolean;
begin
  return op = READ | op = TERM;
end;

-- Lanes with a READ or TERM need an A credit and the vector a delivery entry
function vector_allowed(code: 0..VECTOR_CODES-1): boolean;
var
  c: 0..CHOICES-1;
  needs_entry: boolean;
begin
  needs_entry := false;
  for l: Lane do
    c := choice_of(code, l);
    if c != 0 & takes_entry(choice_op(c)) then
      if lane[l].a_credits = 0 then return false; end;
      needs_entry := true;
    elsif SHARED_A then
      return false;
    end;
  end;
  return !needs_entry | delivery_count < DELIVERY_DEPTH;
end;

------------------------------------------------------------------------
-- Bank state and hold flags

function valid_entries(b: Bank): BufferCount;
var count: BufferCount;
begin
  count := 0;
  for i: BufferIndex do
    if !isundefined(buffer[b][i].row) then
      count := count + 1;
    end;
  end;
  return count;
end;

function update_in_t2(b: Bank): boolean;
begin
  return !isundefined(bank_request[b].access) & bank_request[b].access = ACCESS_ADD;
end;

function update_in_t3(b: Bank): boolean;
begin
  return !isundefined(stage3[b].row);
end;

-- The RTL registers both flags from the next state, so at each edge they
-- equal these functions of the registers
function hold_access(b: Bank): boolean;
begin
  return valid_entries(b) > 0 | update_in_t2(b) | update_in_t3(b);
end;

-- Every update in T2 and T3 can take an entry before the next drain, so
-- both count against the depth
function hold_update(b: Bank): boolean;
begin
  return !NO_ROOM_CHECK
    & valid_entries(b) + (update_in_t3(b) ? 1 : 0) + (update_in_t2(b) ? 1 : 0)
      >= WB_DEPTH;
end;

-- A buffered result or the update in T3 still owns the word's SRAM slot
function update_owns(b: Bank; r: Row): boolean;
begin
  return (update_in_t3(b) & stage3[b].row = r)
    | exists i: BufferIndex do
        !isundefined(buffer[b][i].row) & buffer[b][i].row = r
      end;
end;

function bank_requested(b: Bank): boolean;
begin
  return exists s: 0..IROB_SLOTS-1 do exists l: Lane do
    s < irob_count & !isundefined(irob[s].slot[l].op)
    & bank_of(irob[s].slot[l].word) = b
  end end;
end;

function bank_empty(b: Bank): boolean;
begin
  return isundefined(bank_request[b].access) & !update_in_t3(b)
    & valid_entries(b) = 0;
end;

function path_empty(): boolean;
begin
  return queue_count = 0 & irob_count = 0
         & forall b: Bank do bank_empty(b) end;
end;

function flit_waiting(): boolean;
begin
  return xfer = FILL_WRITE | xfer = DRAIN_READ;
end;

function lane_reserved(l: Lane): 0..DELIVERY_DEPTH;
var count: 0..DELIVERY_DEPTH;
begin
  count := 0;
  for d := 0 to DELIVERY_DEPTH - 1 do
    if d < delivery_count then
      if delivery[d].holds[l] then
        count := count + 1;
      end;
    end;
  end;
  return count;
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
  case TERM:
  end;
end;

-- A fill claims its banks ahead of every request that is not yet granted,
-- so replay those requests of its word on top of the fill data
procedure rebase(w: Word);
var word: Value;
begin
  word := FILL_VALUE;
  for s := 0 to IROB_SLOTS - 1 do
    if s < irob_count then
      for l: Lane do
        if !isundefined(irob[s].slot[l].op) & irob[s].slot[l].word = w then
          apply(irob[s].slot[l], word);
        end;
      end;
    end;
  end;
  for q := 0 to QUEUE_DEPTH do
    if q < queue_count then
      for l: Lane do
        if !isundefined(queue[q].slot[l].op) & queue[q].slot[l].op != TERM
           & queue[q].slot[l].word = w then
          apply(queue[q].slot[l], word);
        end;
      end;
    end;
  end;
  reference[w] := word;
end;

-- A core reset clears every valid bit and drops all work in flight, so the
-- SRAM becomes the reference
procedure clear_indirect();
begin
  stream_running := false;
  for l: Lane do
    lane[l].a_count := 0;
    lane[l].a_credits := A_DEPTH;
    lane[l].b_count := 0;
    lane[l].b_credits := B_DEPTH;
  end;
  undefine queue;
  queue_count := 0;
  undefine irob;
  irob_count := 0;
  undefine delivery;
  delivery_count := 0;
  undefine bank_request;
  undefine stage3;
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

procedure end_transfer();
begin
  xfer := XFER_IDLE;
  xfer_row := 0;
end;

procedure advance_generation();
begin
  epoch := epoch + 1;
  if core_reset & !link_up then
    generation := 0;
  else
    generation := (generation + 1) % GENERATIONS;
  end;
  outstanding := false;
end;

-- A response still to come that the next generation would take as its own.
-- Resets wait while one exists, which is the system's side of the rule.
function stale_match(next: Generation): boolean;
begin
  for i := 0 to REMOTE_DEPTH - 1 do
    if i < remote_count then
      if remote[i].generation = next then return true; end;
    end;
  end;
  for i := 0 to 1 do
    if i < outbound_count then
      if outbound[i].header & outbound[i].generation = next then return true; end;
    end;
  end;
  for i := 0 to RESPONSE_CREDITS - 1 do
    if i < response_count then
      if response_buffer[i].header & response_buffer[i].generation = next then
        return true;
      end;
    end;
  end;
  return false;
end;

function next_generation(clearing: boolean): Generation;
begin
  if clearing then
    return 0;
  end;
  return (generation + 1) % GENERATIONS;
end;

-- Link layer sends one request flit
procedure send_flit(header: boolean; opcode: Opcode; poison: boolean);
var flit: Flit;
begin
  assert router_count < REQUEST_CREDITS "router request buffer overrun";
  undefine flit;
  flit.header := header;
  flit.poison := poison;
  if header then
    flit.opcode := opcode;
    flit.generation := generation;
    flit.epoch := epoch;
  end;
  router_buffer[router_count] := flit;
  router_count := router_count + 1;
  request_credits := request_credits - 1;
end;

startstate "power up"
begin
  undefine memory;
  for w: Word do
    memory[w] := 0;
  end;
  undefine buffer;
  clear_indirect();
  end_transfer();
  resets_left := RESET_BUDGET;
  vectors_left := VECTOR_BUDGET;
  core_reset := false;
  link_up := true;
  generation := 0;
  epoch := 0;
  request_credits := REQUEST_CREDITS;
  request_left := 0;
  padding := false;
  outstanding := false;
  undefine response_buffer;
  response_count := 0;
  response_left := 0;
  response_discard := false;
  response_returns := 0;

  undefine router_buffer;
  router_count := 0;
  undefine router_packet;
  router_left := 0;
  request_returns := 0;
  router_credits := RESPONSE_CREDITS;
  undefine remote;
  remote_count := 0;
  undefine outbound;
  outbound_count := 0;
end;

------------------------------------------------------------------------
-- Indirect stream

rule "start indirect stream"
  CHECK_INDIRECT & !stream_running & !core_reset
  & xfer != DRAIN_PENDING & xfer != DRAIN_READ
==>
begin
  stream_running := true;
end;

rule "last indirect request issued"
  stream_running
==>
begin
  stream_running := false;
end;

-- TERM slots need no bank and count as granted at load, so a vector of
-- terminators leaves at once
procedure load_irob(vector: Vector);
begin
  irob[irob_count] := vector;
  for l: Lane do
    if !isundefined(vector.slot[l].op) & vector.slot[l].op = TERM then
      undefine irob[irob_count].slot[l];
    end;
  end;
  if exists l: Lane do !isundefined(irob[irob_count].slot[l].op) end then
    irob_count := irob_count + 1;
  else
    undefine irob[irob_count];
  end;
end;

ruleset code: 1..VECTOR_CODES-1 do
  rule "issue vector"
    stream_running & vector_allowed(code)
    & (VECTOR_BUDGET = 0 | vectors_left > 0)
    & (queue_count < QUEUE_DEPTH | (queue_count = 0 & irob_count < IROB_SLOTS))
  ==>
  var
    vector: Vector;
    entry: Entry;
    needs_entry: boolean;
    c: 0..CHOICES-1;
  begin
    undefine vector;
    undefine entry;
    needs_entry := false;
    if VECTOR_BUDGET > 0 then
      vectors_left := vectors_left - 1;
    end;

    -- Apply the vector to the reference in lane order
    for l: Lane do
      c := choice_of(code, l);
      entry.holds[l] := false;
      entry.waiting[l] := false;
      if c != 0 then
        vector.slot[l].op := choice_op(c);
        if choice_op(c) != TERM then
          vector.slot[l].word := choice_word(c);
          apply(vector.slot[l], reference[choice_word(c)]);
        end;
        if takes_entry(choice_op(c)) then
          needs_entry := true;
          entry.holds[l] := true;
          entry.waiting[l] := choice_op(c) = READ;
          lane[l].a_credits := lane[l].a_credits - 1;
        end;
      end;
    end;

    if needs_entry then
      delivery[delivery_count] := entry;
      vector.entry := delivery_count;
      delivery_count := delivery_count + 1;
    end;

    -- A taken vector goes straight into a free IROB slot when the queue is empty
    if queue_count = 0 & irob_count < IROB_SLOTS then
      load_irob(vector);
    else
      queue[queue_count] := vector;
      queue_count := queue_count + 1;
    end;
  end;
end;

-- Remove the vector in IROB slot s and load the queue head in its place
procedure retire_vector(s: 0..IROB_SLOTS-1);
begin
  for t := 0 to IROB_SLOTS - 1 do
    if t > s then
      irob[t - 1] := irob[t];
    end;
  end;
  undefine irob[IROB_SLOTS - 1];
  irob_count := irob_count - 1;
  if queue_count > 0 then
    load_irob(queue[0]);
    for q := 0 to QUEUE_DEPTH do
      if q >= 1 then
        queue[q - 1] := queue[q];
      end;
    end;
    undefine queue[QUEUE_DEPTH];
    queue_count := queue_count - 1;
  end;
end;

-- The oldest request of a bank, by vector and then lane
function oldest_request(b: Bank; var slot: 0..IROB_SLOTS-1; var l: Lane): boolean;
begin
  for t := 0 to IROB_SLOTS - 1 do
    if t < irob_count then
      for k: Lane do
        if !isundefined(irob[t].slot[k].op) & bank_of(irob[t].slot[k].word) = b then
          slot := t;
          l := k;
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- One cycle of every bank. The drain and T3 run before T2, because the
-- word that T2 forwards must include the result that T3 writes in the
-- same cycle.
rule "bank cycle"
  flit_waiting()
  | exists b: Bank do !bank_empty(b) | bank_requested(b) end
==>
var
  next_request: array [Bank] of BankRequest;
  next_stage3: array [Bank] of Stage3;
  next_buffer: array [Bank] of array [BufferIndex] of BufferEntry;
  blocked: array [Bank] of boolean;
  claimed: array [Bank] of boolean;
  draining: boolean;
  drain_index: BufferIndex;
  found: boolean;
  held: boolean;
  old_word: Value;
  w: Word;
  gs: 0..IROB_SLOTS-1;
  gl: Lane;
  s: 0..IROB_SLOTS;
begin
  undefine next_request;
  undefine next_stage3;
  next_buffer := buffer;

  for b: Bank do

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
      alias e: buffer[b][drain_index] do
        assert !e.stale "an entry survives a core reset";
        memory[word_at(b, e.row)] := e.word;
      end;
      undefine next_buffer[b][drain_index];
    end;

    -- T3: the result goes into its entry, which stays valid if it drains now
    if update_in_t3(b) then
      alias u: stage3[b] do
        if u.hit & !NO_FORWARD then
          old_word := u.forward_word;
        else
          old_word := u.read_word;
        end;
        assert old_word = u.expect "update reads a stale word";
        assert !isundefined(u.index) "write-back buffer overflows";
        next_buffer[b][u.index].row := u.row;
        next_buffer[b][u.index].word := (old_word + 1) % VALUES;
        next_buffer[b][u.index].stale := false;
      end;
    end;

    -- T2: the bank request register drives the SRAM
    if !isundefined(bank_request[b].access) then
      alias r: bank_request[b] do
        w := word_at(b, r.row);
        switch r.access
        case ACCESS_READ:
          assert memory[w] = r.expect "gather misses an earlier write";
          delivery[r.entry].waiting[r.lane] := false;
        case ACCESS_DRAIN:
          assert memory[w] = r.expect "drain misses an earlier update";
        case ACCESS_FILL:
          assert !update_owns(b, r.row) "fill and update write one bank slot";
          memory[w] := FILL_VALUE;

        -- Compare the row with the valid entries and the update in T3
        case ACCESS_ADD:
          next_stage3[b].row := r.row;
          next_stage3[b].expect := r.expect;
          found := false;
          for i: BufferIndex do
            if !found & !isundefined(buffer[b][i].row) & buffer[b][i].row = r.row then
              found := true;
              next_stage3[b].index := i;
            end;
          end;
          if !found & !NO_T3_COMPARE & update_in_t3(b) & stage3[b].row = r.row then
            found := true;
            next_stage3[b].index := stage3[b].index;
          end;
          next_stage3[b].hit := found;

          -- Copy the hit's word as it stands at the end of T2, which takes
          -- in the result that T3 writes now
          if found then
            alias e: next_buffer[b][next_stage3[b].index] do
              assert !e.stale "an entry survives a core reset";
              next_stage3[b].forward_word := e.word;
            end;
          end;
          if !found | NO_FORWARD then
            next_stage3[b].read_word := memory[w];
          end;
          if !found then
            for i: BufferIndex do
              if !found & isundefined(buffer[b][i].row)
                 & (!update_in_t3(b) | stage3[b].index != i) then
                found := true;
                next_stage3[b].index := i;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- T1: a waiting flit holds the IROB off every bank and claims them all
  -- once none holds access
  for b: Bank do
    claimed[b] := false;
    blocked[b] := flit_waiting() & !FLIT_NO_BLOCK;
  end;
  if flit_waiting()
     & forall b: Bank do
         !hold_access(b) | (FILL_IGNORES_MASK & xfer = FILL_WRITE)
       end then
    for b: Bank do
      claimed[b] := true;
      w := word_at(b, xfer_row);
      next_request[b].row := xfer_row;
      if xfer = FILL_WRITE then
        next_request[b].access := ACCESS_FILL;
        rebase(w);
      else
        next_request[b].access := ACCESS_DRAIN;
        next_request[b].expect := reference[w];
      end;
    end;
    if xfer = DRAIN_READ & CHECK_LINK then
      xfer := DRAIN_HEADER;
      xfer_row := 0;
    else
      end_transfer();
    end;
  end;

  -- Each bank looks at its oldest request and grants it or nothing
  for b: Bank do
    if !blocked[b] & oldest_request(b, gs, gl) then
      alias r: irob[gs].slot[gl] do
        if r.op = ADD then
          held := hold_update(b);
        else
          held := hold_access(b);
        end;
        if !held then
          assert !claimed[b] "flit and IROB grant one bank";
          next_request[b].row := row_of(r.word);
          next_request[b].expect := r.expect;
          if r.op = READ then
            next_request[b].access := ACCESS_READ;
            next_request[b].lane := gl;
            next_request[b].entry := irob[gs].entry;
          else
            next_request[b].access := ACCESS_ADD;
          end;
          undefine r;
        end;
      end;
    end;
  end;

  -- Vectors leave at their last grant
  s := 0;
  while s < irob_count do
    if forall l: Lane do isundefined(irob[s].slot[l].op) end then
      retire_vector(s);
    else
      s := s + 1;
    end;
  end;

  -- Registers take their next values
  bank_request := next_request;
  stage3 := next_stage3;
  buffer := next_buffer;
end;

-- The oldest vector goes to the lane FIFOs once all its reads are back
rule "deliver vector"
  delivery_count > 0
  & forall l: Lane do !delivery[0].waiting[l] end
==>
begin
  for l: Lane do
    if delivery[0].holds[l] then
      assert lane[l].a_count < A_DEPTH "A FIFO overflow";
      lane[l].a_count := lane[l].a_count + 1;
    end;
  end;
  for d := 0 to DELIVERY_DEPTH - 1 do
    if d >= 1 then
      delivery[d - 1] := delivery[d];
    end;
  end;
  undefine delivery[DELIVERY_DEPTH - 1];
  delivery_count := delivery_count - 1;

  -- A vector without reads can be delivered before it reaches the IROB.
  -- A read in T2 waits for its entry, which is never the oldest.
  for q := 0 to QUEUE_DEPTH do
    if q < queue_count then
      if isundefined(queue[q].entry) then
      elsif queue[q].entry = 0 then
        undefine queue[q].entry;
      else
        queue[q].entry := queue[q].entry - 1;
      end;
    end;
  end;
  for s := 0 to IROB_SLOTS - 1 do
    if s < irob_count then
      if isundefined(irob[s].entry) then
      elsif irob[s].entry = 0 then
        undefine irob[s].entry;
      else
        irob[s].entry := irob[s].entry - 1;
      end;
    end;
  end;
  for b: Bank do
    if !isundefined(bank_request[b].access) & bank_request[b].access = ACCESS_READ then
      bank_request[b].entry := bank_request[b].entry - 1;
    end;
  end;
end;

------------------------------------------------------------------------
-- Join lanes and the multicast B stream

rule "multicast B entry"
  CHECK_JOIN & !core_reset
  & forall l: Lane do lane[l].b_credits > 0 end
==>
begin
  for l: Lane do
    assert lane[l].b_count < B_DEPTH "B FIFO overflow";
    lane[l].b_count := lane[l].b_count + 1;
    lane[l].b_credits := lane[l].b_credits - 1;
  end;
end;

-- The keys decide the step, so every step is allowed
ruleset l: Lane; step: Step do
  rule "join step"
    CHECK_JOIN & lane[l].a_count > 0 & lane[l].b_count > 0
  ==>
  begin
    if step != POP_B then
      assert lane[l].a_credits < A_DEPTH "A credit overflow";
      lane[l].a_count := lane[l].a_count - 1;
      lane[l].a_credits := lane[l].a_credits + 1;
    end;
    if step != POP_A then
      assert lane[l].b_credits < B_DEPTH "B credit overflow";
      lane[l].b_count := lane[l].b_count - 1;
      lane[l].b_credits := lane[l].b_credits + 1;
    end;
  end;
end;

ruleset l: Lane do
  rule "lane pops A without a B stream"
    !CHECK_JOIN & lane[l].a_count > 0
  ==>
  begin
    assert lane[l].a_credits < A_DEPTH "A credit overflow";
    lane[l].a_count := lane[l].a_count - 1;
    lane[l].a_credits := lane[l].a_credits + 1;
  end;
end;

------------------------------------------------------------------------
-- Fill and drain engine

ruleset r: Row do
  rule "start fill"
    CHECK_FILL & xfer = XFER_IDLE & !core_reset
  ==>
  begin
    xfer_row := r;
    if CHECK_LINK then
      xfer := FILL_REQUEST;
    else
      xfer := FILL_WRITE;
    end;
  end;

  rule "start drain"
    xfer = XFER_IDLE & !core_reset
  ==>
  begin
    xfer_row := r;
    xfer := DRAIN_PENDING;
  end;
end;

-- The drain flit then waits in the banks like a fill flit
rule "drain finds the indirect path empty"
  xfer = DRAIN_PENDING
  & (DRAIN_EARLY | (!stream_running & path_empty()))
==>
begin
  xfer := DRAIN_READ;
end;

------------------------------------------------------------------------
-- Link layer, request direction

rule "send request header"
  CHECK_LINK & link_up & !core_reset & request_left = 0 & request_credits > 0
  & (xfer = FILL_REQUEST | xfer = DRAIN_HEADER)
==>
begin
  assert !outstanding "second request on one tag";
  if xfer = FILL_REQUEST then
    send_flit(true, OPC_READ, false);
    xfer := FILL_HEADER;
  else
    send_flit(true, OPC_WRITE, false);
    request_left := 1;
    xfer := DRAIN_DATA;
  end;
  outstanding := true;
end;

rule "send request data"
  CHECK_LINK & link_up & !core_reset & request_left = 1 & request_credits > 0
  & xfer = DRAIN_DATA
==>
begin
  send_flit(false, OPC_WRITE, false);
  request_left := 0;
  xfer := DRAIN_ACK;
end;

rule "send padding flit"
  link_up & padding & request_left = 1 & request_credits > 0
==>
begin
  send_flit(false, OPC_WRITE, true);
  request_left := 0;
  padding := false;
end;

rule "request credit returns"
  link_up & request_returns > 0
==>
begin
  assert request_credits < REQUEST_CREDITS "request credit overflow";
  request_returns := request_returns - 1;
  request_credits := request_credits + 1;
end;

function completes_packet(): boolean;
begin
  if router_left = 1 then
    return true;
  end;
  return router_buffer[0].header & router_buffer[0].opcode = OPC_READ;
end;

procedure pass_to_remote();
begin
  remote[remote_count] := router_packet;
  remote_count := remote_count + 1;
  undefine router_packet;
end;

-- Router takes request flits and frames packets
rule "router takes request flit"
  link_up & router_count > 0
  & (!completes_packet() | remote_count < REMOTE_DEPTH)
==>
var flit: Flit;
begin
  flit := router_buffer[0];
  for i := 0 to REQUEST_CREDITS - 1 do
    if i >= 1 then
      router_buffer[i - 1] := router_buffer[i];
    end;
  end;
  undefine router_buffer[REQUEST_CREDITS - 1];
  router_count := router_count - 1;
  request_returns := request_returns + 1;

  if router_left = 0 then
    assert flit.header "router sees data where a header is due";
    router_packet.opcode := flit.opcode;
    router_packet.generation := flit.generation;
    router_packet.epoch := flit.epoch;
    router_packet.poison := false;
    if flit.opcode = OPC_WRITE then
      router_left := 1;
    else
      pass_to_remote();
    end;
  else
    assert !flit.header "router sees a header inside a packet";
    router_packet.poison := flit.poison;
    router_left := 0;
    pass_to_remote();
  end;
end;

------------------------------------------------------------------------
-- Remote memory and the response direction

ruleset i: 0..REMOTE_DEPTH-1 do
  rule "remote answers"
    i < remote_count & outbound_count = 0
  ==>
  begin
    undefine outbound;
    outbound[0].header := true;
    outbound[0].generation := remote[i].generation;
    outbound[0].epoch := remote[i].epoch;
    outbound[0].poison := false;
    if remote[i].opcode = OPC_READ then
      outbound[0].opcode := OPC_READ_DATA;
      outbound[1].header := false;
      outbound[1].epoch := remote[i].epoch;
      outbound[1].poison := false;
      outbound_count := 2;
    else
      outbound[0].opcode := OPC_ACK;
      outbound_count := 1;
    end;
    for j := 0 to REMOTE_DEPTH - 1 do
      if j >= i + 1 then
        remote[j - 1] := remote[j];
      end;
    end;
    undefine remote[REMOTE_DEPTH - 1];
    remote_count := remote_count - 1;
  end;

  -- Whether a poisoned packet is answered is not the tile's to decide
  rule "remote drops a poisoned packet"
    i < remote_count & remote[i].poison
  ==>
  begin
    for j := 0 to REMOTE_DEPTH - 1 do
      if j >= i + 1 then
        remote[j - 1] := remote[j];
      end;
    end;
    undefine remote[REMOTE_DEPTH - 1];
    remote_count := remote_count - 1;
  end;
end;

rule "router sends response flit"
  link_up & outbound_count > 0 & router_credits > 0
==>
begin
  assert response_count < RESPONSE_CREDITS "tile response buffer overrun";
  response_buffer[response_count] := outbound[0];
  response_count := response_count + 1;
  router_credits := router_credits - 1;
  if outbound_count = 2 then
    outbound[0] := outbound[1];
  else
    undefine outbound[0];
  end;
  undefine outbound[1];
  outbound_count := outbound_count - 1;
end;

rule "response credit returns"
  link_up & response_returns > 0
==>
begin
  assert router_credits < RESPONSE_CREDITS "response credit overflow";
  response_returns := response_returns - 1;
  router_credits := router_credits + 1;
end;

-- Link layer takes one response flit out of its buffer
rule "take response flit"
  link_up & response_count > 0
==>
var flit: Flit;
begin
  flit := response_buffer[0];
  for i := 0 to RESPONSE_CREDITS - 1 do
    if i >= 1 then
      response_buffer[i - 1] := response_buffer[i];
    end;
  end;
  undefine response_buffer[RESPONSE_CREDITS - 1];
  response_count := response_count - 1;
  response_returns := response_returns + 1;

  if flit.header then
    assert response_left = 0 "response header inside a packet";
    if flit.opcode = OPC_READ_DATA then
      response_left := 1;
    end;
    if core_reset | !outstanding
       | (!NO_GENERATION_CHECK & flit.generation != generation) then
      response_discard := true;
    else
      response_discard := false;
      assert flit.epoch = epoch "response of an old generation taken";
      if flit.opcode = OPC_READ_DATA then
        assert xfer = FILL_HEADER "read data that no fill waits for";
        xfer := FILL_DATA;
      else
        assert xfer = DRAIN_ACK "acknowledgement that no drain waits for";
        outstanding := false;
        end_transfer();
      end;
    end;
  else
    assert response_left = 1 "response data outside a packet";
    response_left := 0;
    if !response_discard then
      assert flit.epoch = epoch "data of an old generation taken";
      assert xfer = FILL_DATA "data flit that no fill waits for";
      outstanding := false;
      xfer := FILL_WRITE;
    end;
  end;
end;

------------------------------------------------------------------------
-- Resets

rule "core reset starts"
  !core_reset & resets_left > 0
  & (STALE_GENERATION | !stale_match(next_generation(!link_up)))
==>
begin
  resets_left := resets_left - 1;
  clear_indirect();
  end_transfer();
  if CHECK_LINK then
    core_reset := true;
    advance_generation();

    -- Drop the rest of a response packet that was being taken, because
    -- its data flits can arrive after the reset has ended
    if response_left > 0 & !KEEP_RESPONSE_ON_CORE_RESET then
      response_discard := true;
    end;
    if request_left > 0 then
      if NO_PADDING then
        request_left := 0;
      else
        padding := true;
      end;
    end;
    if CREDITS_ON_CORE_RESET & link_up then
      request_credits := REQUEST_CREDITS;
    end;
  end;
end;

rule "core reset ends"
  core_reset
==>
begin
  core_reset := false;
end;

rule "link goes down"
  CHECK_LINK & link_up & resets_left > 0
  & (STALE_GENERATION | !stale_match(next_generation(core_reset)))
==>
begin
  resets_left := resets_left - 1;
  link_up := false;
  advance_generation();
  if xfer != XFER_IDLE then
    end_transfer();
  end;

  -- Both sides of the link layer clear
  request_credits := 0;
  request_left := 0;
  padding := false;
  undefine response_buffer;
  response_count := 0;
  response_left := 0;
  response_discard := false;
  response_returns := 0;
  undefine router_buffer;
  router_count := 0;
  undefine router_packet;
  router_left := 0;
  request_returns := 0;
  router_credits := 0;
  undefine outbound;
  outbound_count := 0;
end;

rule "link comes up"
  !link_up
==>
begin
  link_up := true;
  request_credits := REQUEST_CREDITS;
  router_credits := RESPONSE_CREDITS;
end;

------------------------------------------------------------------------
-- Properties

invariant "A credits are conserved"
  forall l: Lane do
    lane[l].a_credits + lane[l].a_count + lane_reserved(l)
      = A_DEPTH
  end;

invariant "B credits are conserved"
  forall l: Lane do
    lane[l].b_credits + lane[l].b_count = B_DEPTH
  end;

invariant "request credits are conserved"
  !link_up | request_credits + router_count + request_returns = REQUEST_CREDITS;

invariant "response credits are conserved"
  !link_up
  | router_credits + response_count + response_returns
    = RESPONSE_CREDITS;

invariant "idle banks match the reference"
  !path_empty() | forall w: Word do memory[w] = reference[w] end;

-- The drain order is free only because no two entries hold one row
invariant "buffer entries hold different rows"
  forall b: Bank do forall i: BufferIndex do forall j: BufferIndex do
    i = j | isundefined(buffer[b][i].row) | isundefined(buffer[b][j].row)
    | buffer[b][i].row != buffer[b][j].row
  end end end;

liveness "lane 0 can step"
  !CHECK_JOIN | (lane[0].a_count > 0 & lane[0].b_count > 0);

liveness "lane 1 can step"
  !CHECK_JOIN | (lane[LANES - 1].a_count > 0 & lane[LANES - 1].b_count > 0);

liveness "transfer ends"
  xfer = XFER_IDLE;

liveness "indirect path empties"
  path_empty() & delivery_count = 0;
