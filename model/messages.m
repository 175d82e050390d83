-- ============================================================================
-- messages.m  Fill, chain and fence protocol at message level
-- ============================================================================

-- Queue 0 owns a staging ring, fetch and fills. Queue 1 is its lane partner,
-- reduced to its packet stream. Fence 0 is armed and waited on by queue 0 and
-- written by the kernel that a DISPATCH of queue 1 launches. Fence 1 is armed
-- and waited on by queue 1 and written by a kernel that the host launches.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SLOTS:    3;
  OFFSETS:  4;
  BODY:     2;

type
  slot_t:     0..SLOTS-1;
  pointer_t:  0..2*SLOTS-1;
  distance_t: 0..SLOTS;
  offset_t:   0..OFFSETS-1;
  epoch_t:    scalarset(2);
  queue_t:    0..1;
  fence_t:    0..1;
  count_t:    -1..1;

  slot_state_t:  enum { FREE, PENDING, FILLED, STALE };
  queue_state_t: enum { Q_IDLE, Q_RUNNING, Q_ENDED, Q_ERROR };
  producer_t:    enum { W_IDLE, W_LAUNCHED, W_PORT, W_DONE };
  bist_t:        enum { BIST_IDLE, BIST_DRAIN, BIST_RUN };
  packet_t:      enum { OP_NOP, OP_ARM, OP_WAIT, OP_DISPATCH, OP_LAUNCH, OP_CHAIN, OP_LOOP, OP_END };

  line_t: record
    epoch:  epoch_t;
    offset: offset_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    line:  line_t;
  end;

  -- Producer state and the ghost epoch of one fence's consumer
  fence_rec_t: record
    count:    count_t;
    producer: producer_t;
    armed:    boolean;
    passed:   boolean;
    data:     boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  queue_state: queue_state_t;
  ring:        array [slot_t] of slot_rec_t;
  in_flight:   array [slot_t] of boolean;
  alloc:       pointer_t;
  head:        pointer_t;
  fetch_line:  line_t;
  parse_line:  line_t;

  loop_active: boolean;
  loop_start:  pointer_t;
  loop_line:   line_t;
  loop_again:  boolean;

  waiting:     array [queue_t] of boolean;
  turn:        queue_t;
  fence:       array [fence_t] of fence_rec_t;
  bank:        array [fence_t] of boolean;
  bist:        bist_t;
  resets_left: 0..1;

-- ----------------------------------------------------------------------------
-- Ring arithmetic
-- ----------------------------------------------------------------------------
function Slot(pointer: pointer_t): slot_t;
begin
  return pointer % SLOTS;
end;

function Advance(pointer: pointer_t; steps: distance_t): pointer_t;
begin
  return (pointer + steps) % (2 * SLOTS);
end;

function Distance(first: pointer_t; last: pointer_t): distance_t;
begin
  return (last - first + 2 * SLOTS) % (2 * SLOTS);
end;

procedure Step(var line: line_t; steps: distance_t);
begin
  line.offset := (line.offset + steps) % OFFSETS;
end;

-- Line is the one steps after base in base's stream
function Follows(line: line_t; base: line_t; steps: distance_t): boolean;
begin
  return line.epoch = base.epoch & line.offset = (base.offset + steps) % OFFSETS;
end;

-- Oldest slot the lane still needs (the free pointer)
function Release(): pointer_t;
begin
  if loop_active then
    return loop_start;
  endif;
  return head;
end;

function Outstanding(slot: slot_t): boolean;
begin
  return ring[slot].state = PENDING | ring[slot].state = STALE;
end;

function AnyOutstanding(): boolean;
begin
  return exists slot: slot_t do Outstanding(slot) endexists;
end;

procedure FreeSlot(slot: slot_t);
begin
  ring[slot].state := FREE;
  undefine ring[slot].line;
end;

-- Pending slots become stale, filled slots become free
procedure Discard(slot: slot_t);
begin
  if ring[slot].state = PENDING then
    ring[slot].state := STALE;
    undefine ring[slot].line;
  elsif ring[slot].state = FILLED then
    FreeSlot(slot);
  endif;
end;

function NewEpoch(): epoch_t;
var result: epoch_t;
begin
  for epoch: epoch_t do
    if isundefined(fetch_line.epoch) then
      result := epoch;
    elsif epoch != fetch_line.epoch then
      result := epoch;
    endif;
  endfor;
  return result;
end;

procedure ClearLoop();
begin
  loop_active := false;
  undefine loop_start;
  undefine loop_line;
  undefine loop_again;
end;

-- ----------------------------------------------------------------------------
-- Queue 0 redirects
-- ----------------------------------------------------------------------------

-- CHAIN at the head slot: the slots from the one after it up to the alloc
-- pointer are discarded, and the alloc pointer rewinds to the slot after it.
procedure Chain();
var pointer: pointer_t;
    epoch:   epoch_t;
begin
  cover "CHAIN with fills in flight" AnyOutstanding();
  FreeSlot(Slot(head));
  pointer := Advance(head, 1);
  while pointer != alloc do
    Discard(Slot(pointer));
    pointer := Advance(pointer, 1);
  endwhile;

  head := Advance(head, 1);
  alloc := head;
  epoch := NewEpoch();
  fetch_line.epoch := epoch;
  fetch_line.offset := 0;
  parse_line := fetch_line;
end;

-- Rising edge of the enable: a CHAIN in front of slot 0
procedure Enable();
var epoch: epoch_t;
begin
  cover "enable with fills in flight" AnyOutstanding();
  for slot: slot_t do
    Discard(slot);
  endfor;
  alloc := 0;
  head := 0;
  ClearLoop();
  epoch := NewEpoch();
  fetch_line.epoch := epoch;
  fetch_line.offset := 0;
  parse_line := fetch_line;
  queue_state := Q_RUNNING;
end;

procedure Stop(state: queue_state_t);
begin
  queue_state := state;
  waiting[0] := false;
  alloc := 0;
  head := 0;
  undefine fetch_line;
  undefine parse_line;
  ClearLoop();
end;

-- ----------------------------------------------------------------------------
-- Fences
-- ----------------------------------------------------------------------------
function Released(f: fence_t): boolean;
begin
  return fence[f].count <= 0;
end;

procedure Arm(f: fence_t);
begin
  assert fence[f].count < 1 "fence count outside the model's range";
  fence[f].count := fence[f].count + 1;
  fence[f].armed := true;
end;

procedure Wait(q: queue_t);
begin
  if Released(q) then
    fence[q].passed := true;
  else
    waiting[q] := true;
  endif;
end;

-- The DISPATCH after a passed WAIT reads the record that the fence guards
procedure ReadRecord(q: queue_t);
begin
  assert fence[q].producer = W_DONE "WAIT passed before the producer's write was applied";
  assert bank[q] = fence[q].data "record read is not the producer's write";
  fence[q].armed := false;
  fence[q].passed := false;
  fence[q].producer := W_IDLE;
  fence[q].data := !fence[q].data;
end;

function PacketAllowed(q: queue_t; packet: packet_t): boolean;
var in_body: boolean;
begin
  in_body := q = 0 & loop_active & Distance(loop_start, head) < BODY;
  switch packet
    case OP_NOP:
      return true;
    case OP_ARM:
      return !in_body & !fence[q].armed;
    case OP_WAIT:
      return !in_body & fence[q].armed & !fence[q].passed;
    case OP_DISPATCH:
      return !in_body & fence[q].passed;
    case OP_LAUNCH:
      return q = 1 & fence[0].producer = W_IDLE;
    case OP_CHAIN:
      return q = 0 & (!in_body | loop_again);
    case OP_LOOP:
      return q = 0 & !in_body & !fence[0].armed;
    case OP_END:
      return q = 0 & !in_body & !fence[0].armed;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Lane
-- ----------------------------------------------------------------------------
function Ready(q: queue_t): boolean;
begin
  if bist = BIST_RUN | waiting[q] then
    return false;
  endif;
  if q = 0 then
    return queue_state = Q_RUNNING & ring[Slot(head)].state = FILLED;
  endif;
  return true;
end;

function Chosen(q: queue_t): boolean;
begin
  return Ready(q) & (turn = q | !Ready(1 - q));
end;

-- Free a consumed line, or replay the loop body from the ring
procedure Consume();
var pointer: pointer_t;
begin
  if loop_active & Distance(loop_start, head) = BODY - 1 then
    if loop_again then
      cover "loop body replayed with a fetch outstanding" AnyOutstanding();
      loop_again := false;
      head := loop_start;
      parse_line := loop_line;
      return;
    endif;
    pointer := loop_start;
    while pointer != Advance(head, 1) do
      FreeSlot(Slot(pointer));
      pointer := Advance(pointer, 1);
    endwhile;
    ClearLoop();
  elsif !loop_active then
    FreeSlot(Slot(head));
  endif;
  head := Advance(head, 1);
  Step(parse_line, 1);
end;

procedure ParseQueue0(packet: packet_t);
var in_body: boolean;
begin
  in_body := loop_active & Distance(loop_start, head) < BODY;
  assert ring[Slot(head)].line = parse_line "parsed line is not the next line of the current stream";

  switch packet
    case OP_NOP:
      Consume();
    case OP_ARM:
      Arm(0);
      Consume();
    case OP_WAIT:
      Wait(0);
      Consume();
    case OP_DISPATCH:
      ReadRecord(0);
      Consume();
    case OP_CHAIN:
      if in_body then
        cover "CHAIN in a loop body with fills in flight" AnyOutstanding();
        Stop(Q_ERROR);
      else
        Chain();
      endif;
    case OP_LOOP:
      Consume();
      loop_active := true;
      loop_start := head;
      loop_line := parse_line;
      loop_again := true;
    case OP_END:
      Stop(Q_ENDED);
  endswitch;
end;

procedure ParseQueue1(packet: packet_t);
begin
  switch packet
    case OP_NOP:
    case OP_ARM:
      Arm(1);
    case OP_WAIT:
      Wait(1);
    case OP_DISPATCH:
      ReadRecord(1);
    case OP_LAUNCH:
      cover "producer launched while its consumer waits" waiting[0];
      fence[0].producer := W_LAUNCHED;
  endswitch;
end;

ruleset q: queue_t; packet: packet_t do
  rule "parse packet"
    Chosen(q) & PacketAllowed(q, packet)
  ==>
  begin
    if q = 0 then
      ParseQueue0(packet);
    else
      ParseQueue1(packet);
    endif;
    turn := 1 - q;
  end;
endruleset;

ruleset q: queue_t do
  rule "fence released"
    waiting[q] & Released(q)
  ==>
  begin
    waiting[q] := false;
    fence[q].passed := true;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Fetch and fill
-- ----------------------------------------------------------------------------
rule "fetch request"
  queue_state = Q_RUNNING & bist = BIST_IDLE
  & Distance(Release(), alloc) < SLOTS & !Outstanding(Slot(alloc))
==>
begin
  assert !in_flight[Slot(alloc)] "fetch tag reused while its fill is outstanding";
  ring[Slot(alloc)].state := PENDING;
  ring[Slot(alloc)].line := fetch_line;
  in_flight[Slot(alloc)] := true;
  Step(fetch_line, 1);
  alloc := Advance(alloc, 1);
end;

-- Fills return in any order
ruleset slot: slot_t do
  rule "fill"
    in_flight[slot] & bist != BIST_RUN
  ==>
  begin
    in_flight[slot] := false;
    switch ring[slot].state
      case PENDING:
        ring[slot].state := FILLED;
      case STALE:
        cover "stale fill dropped" true;
        ring[slot].state := FREE;
      else
        error "fill for a slot with no request outstanding";
    endswitch;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Argument writes
-- ----------------------------------------------------------------------------
rule "host launches the producer of fence 1"
  fence[1].producer = W_IDLE & bist != BIST_RUN
==>
begin
  fence[1].producer := W_LAUNCHED;
end;

ruleset f: fence_t do
  rule "argument write accepted"
    fence[f].producer = W_LAUNCHED & bist != BIST_RUN
    & !exists g: fence_t do fence[g].producer = W_PORT endexists
  ==>
  begin
    fence[f].producer := W_PORT;
  end;

  -- The bank write and the fence decrement happen in one cycle
  rule "argument write applied"
    fence[f].producer = W_PORT
  ==>
  begin
    cover "write applied before its ARM" !fence[f].armed;
    bank[f] := fence[f].data;
    assert fence[f].count > -1 "fence count outside the model's range";
    fence[f].count := fence[f].count - 1;
    fence[f].producer := W_DONE;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Registers, BIST and reset
-- ----------------------------------------------------------------------------

-- Software clears the enable only between an ARM's epochs, because a stream
-- cut after its ARM leaves the fence raised until the producer writes.
rule "queue enable cleared"
  queue_state != Q_IDLE & bist != BIST_RUN & !fence[0].armed
==>
begin
  Stop(Q_IDLE);
end;

rule "queue enable set"
  queue_state = Q_IDLE & bist != BIST_RUN
==>
begin
  Enable();
end;

rule "BIST start"
  bist = BIST_IDLE & resets_left = 1
==>
begin
  bist := BIST_DRAIN;
end;

rule "BIST takes the macros"
  bist = BIST_DRAIN & !AnyOutstanding()
  & !exists f: fence_t do fence[f].producer = W_PORT endexists
==>
begin
  assert !exists slot: slot_t do in_flight[slot] endexists "BIST took a ring with a fill outstanding";
  cover "BIST after a drain" true;
  bist := BIST_RUN;
end;

procedure CoreReset();
begin
  for slot: slot_t do
    FreeSlot(slot);
    in_flight[slot] := false;
  endfor;
  Stop(Q_IDLE);
  for q: queue_t do
    waiting[q] := false;
  endfor;
  turn := 0;
  for f: fence_t do
    fence[f].count := 0;
    fence[f].producer := W_IDLE;
    fence[f].armed := false;
    fence[f].passed := false;
    fence[f].data := !bank[f];
  endfor;
  bist := BIST_IDLE;
end;

-- The L2 discards outstanding fills and producers drain their writes while
-- reset is asserted. One reset per run keeps the wake checks meaningful.
rule "core reset"
  resets_left = 1
==>
begin
  cover "core reset with fills in flight" AnyOutstanding();
  CoreReset();
  resets_left := 0;
end;

startstate "reset"
begin
  for f: fence_t do
    bank[f] := false;
  endfor;
  CoreReset();
  resets_left := 1;
  Enable();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Ring shape from the free pointer: loop-held lines, then lines in flight or
-- filled in stream order, then free or stale slots. A fill is outstanding
-- exactly for the pending and stale slots.
invariant "ring ownership and order"
  forall slot: slot_t do
    in_flight[slot] = Outstanding(slot)
  endforall
  &
  (queue_state = Q_RUNNING ->
    forall step: 0..SLOTS-1 do
      (step < Distance(Release(), head) ->
         ring[Slot(Advance(Release(), step))].state = FILLED
         & Follows(ring[Slot(Advance(Release(), step))].line, loop_line, step))
      &
      (step >= Distance(Release(), head) & step < Distance(Release(), alloc) ->
         (ring[Slot(Advance(Release(), step))].state = PENDING
          | ring[Slot(Advance(Release(), step))].state = FILLED)
         & Follows(ring[Slot(Advance(Release(), step))].line,
                   parse_line, step - Distance(Release(), head)))
      &
      (step >= Distance(Release(), alloc) ->
         ring[Slot(Advance(Release(), step))].state = FREE
         | ring[Slot(Advance(Release(), step))].state = STALE)
    endforall
    & Follows(fetch_line, parse_line, Distance(head, alloc)));

invariant "fence count is arms less applied writes"
  forall f: fence_t do
    fence[f].count = (fence[f].armed ? 1 : 0) - (fence[f].producer = W_DONE ? 1 : 0)
  endforall;

cover "BIST start waits for a stale fill"
  bist = BIST_DRAIN & exists slot: slot_t do ring[slot].state = STALE endexists;

cover "both queues wait"
  waiting[0] & waiting[1];

liveness "queue 0 leaves every wait"
  !waiting[0];

liveness "queue 1 leaves every wait"
  !waiting[1];
