-- ============================================================================
-- fence_pipe.m  Fence loop and argument reads, cycle by cycle
-- ============================================================================

-- One rule firing is one core_clk cycle of one lane and its two queues.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  BOUND:      5;
  COUNT_MIN:  -1;
  COUNT_MAX:  2;

type
  queue_t:  0..1;
  bank_t:   0..1;
  fence_t:  0..1;
  count_t:  COUNT_MIN..COUNT_MAX;
  arms_t:   0..2;
  timer_t:  2..BOUND+1;

  kind_t:   enum { K_DISPATCH, K_WAIT, K_ARM };

  -- Index is the record's bank for DISPATCH and the fence for WAIT and ARM
  packet_t: record
    kind:  kind_t;
    index: 0..1;
  end;

  queue_rec_t: record
    waiting:     boolean;
    fence:       fence_t;
    held_valid:  boolean;
    held:        packet_t;
    woken:       boolean;
    record_full: boolean;
    timer:       timer_t;
    written:     array [bank_t] of boolean;
    skipped:     0..2;
  end;

  -- Inputs of one cycle
  write_in_t:  0..4;
  decode_in_t: 0..12;
  drain_in_t:  0..2;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  queue:         array [queue_t] of queue_rec_t;
  count:         array [fence_t] of count_t;
  released:      array [fence_t] of boolean;
  write_valid:   boolean;
  write_bank:    bank_t;
  write_fence:   fence_t;
  decode_turn:   queue_t;
  request_turn:  queue_t;

-- ----------------------------------------------------------------------------
-- Input decoding
-- ----------------------------------------------------------------------------
function WriteBank(input: write_in_t): bank_t;
begin
  return (input - 1) % 2;
end;

function WriteFence(input: write_in_t): fence_t;
begin
  return (input - 1) / 2;
end;

function DecodeQueue(input: decode_in_t): queue_t;
begin
  return (input - 1) / 6;
end;

function DecodeKind(input: decode_in_t): kind_t;
var code: 0..2;
begin
  code := ((input - 1) % 6) / 2;
  if code = 0 then
    return K_DISPATCH;
  elsif code = 1 then
    return K_WAIT;
  endif;
  return K_ARM;
end;

function DecodeIndex(input: decode_in_t): 0..1;
begin
  return (input - 1) % 2;
end;

-- ----------------------------------------------------------------------------
-- Input limits
-- ----------------------------------------------------------------------------

-- Keeps every count inside the model's range
function WriteAllowed(input: write_in_t): boolean;
var f: fence_t;
begin
  if input = 0 then
    return true;
  endif;
  f := WriteFence(input);
  return count[f] - (write_valid & write_fence = f ? 1 : 0) - 1 >= COUNT_MIN;
end;

function HeldArms(f: fence_t): 0..2;
var total: 0..2;
begin
  total := 0;
  for q: queue_t do
    if queue[q].held_valid & queue[q].held.kind = K_ARM & queue[q].held.index = f then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function DecodeAllowed(input: decode_in_t): boolean;
var q: queue_t;
begin
  if input = 0 then
    return true;
  endif;
  q := DecodeQueue(input);
  if queue[q].held_valid then
    return false;
  endif;
  if DecodeKind(input) = K_ARM then
    return count[DecodeIndex(input)] + HeldArms(DecodeIndex(input)) + 1 <= COUNT_MAX;
  endif;
  return true;
end;

function DrainAllowed(input: drain_in_t): boolean;
begin
  return input = 0 | queue[input - 1].record_full;
end;

-- ----------------------------------------------------------------------------
-- Queue state changes
-- ----------------------------------------------------------------------------
function Tracked(q: queue_t): boolean;
begin
  return !isundefined(queue[q].timer);
end;

procedure Untrack(q: queue_t);
begin
  undefine queue[q].timer;
  undefine queue[q].written;
end;

-- A later write to the bank of the queue's record lifts the bound
function WrittenSince(q: queue_t): boolean;
begin
  return queue[q].held_valid & queue[q].held.kind = K_DISPATCH
         & queue[q].written[queue[q].held.index];
end;

procedure ClearHeld(q: queue_t);
begin
  queue[q].held_valid := false;
  undefine queue[q].held;
end;

procedure StartWait(q: queue_t; f: fence_t);
begin
  queue[q].waiting := true;
  queue[q].fence := f;
end;

procedure EndWait(q: queue_t);
begin
  queue[q].waiting := false;
  undefine queue[q].fence;
end;

-- A woken queue also waits for its own record register, or the response
-- would overwrite a record whose descriptor has not left
function Candidate(q: queue_t): boolean;
begin
  return queue[q].held_valid & queue[q].held.kind = K_DISPATCH & !queue[q].waiting
         & !queue[q].record_full;
end;

-- ----------------------------------------------------------------------------
-- One cycle
-- ----------------------------------------------------------------------------
ruleset write_in: write_in_t; decode_in: decode_in_t; drain_in: drain_in_t do
  rule "cycle"
    WriteAllowed(write_in) & DecodeAllowed(decode_in) & DrainAllowed(drain_in)
  ==>
  var
    arms:        array [fence_t] of arms_t;
    decrement:   array [fence_t] of 0..1;
    old_count:   array [fence_t] of count_t;
    woke:        array [queue_t] of boolean;
    was_waiting: array [queue_t] of boolean;
    can_decode:  array [queue_t] of boolean;
    was_full:    array [queue_t] of boolean;
    excused:     array [queue_t] of boolean;
    request:     boolean;
    requester:   queue_t;
    bank:        bank_t;
    granted:     boolean;
    first:       queue_t;
    target:      queue_t;
    packet:      packet_t;
    new_count:   -2..3;
  begin
    for f: fence_t do
      arms[f] := 0;
      decrement[f] := 0;
      old_count[f] := count[f];
    endfor;
    for q: queue_t do
      woke[q] := false;
      excused[q] := false;
      was_waiting[q] := queue[q].waiting;
      can_decode[q] := !queue[q].held_valid;
      was_full[q] := queue[q].record_full;
    endfor;

    -- Write stage: the write accepted last cycle reaches its bank
    if write_valid then
      decrement[write_fence] := 1;
    endif;

    -- Wake test on the registered release vector
    for q: queue_t do
      if queue[q].waiting then
        if released[queue[q].fence] then
          EndWait(q);
          woke[q] := true;
          queue[q].woken := true;
          if queue[q].held_valid then
            switch queue[q].held.kind
              case K_DISPATCH:
              case K_ARM:
                cover "ARM held behind a WAIT" true;
                arms[queue[q].held.index] := arms[queue[q].held.index] + 1;
                queue[q].woken := false;
                ClearHeld(q);
                excused[q] := true;
              case K_WAIT:
                StartWait(q, queue[q].held.index);
                queue[q].woken := false;
                ClearHeld(q);
                excused[q] := true;
            endswitch;
          endif;
        endif;
      endif;
    endfor;
    cover "both queues wake in one cycle" woke[0] & woke[1];

    -- Lane request, chosen again every cycle: a woken queue first, then the
    -- queue after the one offered last. A refused request is not held,
    -- because writes to one bank would then delay the partner's read on the
    -- other bank without limit.
    request := false;
    first := request_turn;
    if queue[1 - first].woken & Candidate(1 - first)
       & !(queue[first].woken & Candidate(first)) then
      first := 1 - first;
    endif;
    if Candidate(first) then
      request := true;
      requester := first;
    elsif Candidate(1 - first) then
      request := true;
      requester := 1 - first;
    endif;

    for q: queue_t do
      if Candidate(q) & !(request & requester = q) then
        queue[q].skipped := queue[q].skipped + 1;
      else
        queue[q].skipped := 0;
      endif;
    endfor;

    -- Bank read: the write has priority over the lane. A woken queue that is
    -- refused loses its priority, so that it cannot starve its partner.
    granted := false;
    if request then
      bank := queue[requester].held.index;
      cover "woken queue ahead of a ready partner"
        queue[requester].woken & Candidate(1 - requester) & !queue[1 - requester].woken;
      if write_valid & write_bank = bank then
        cover "woken read held off by a write" Tracked(requester);
        excused[requester] := true;
        queue[requester].woken := false;
      else
        granted := true;
      endif;
    endif;

    if granted then
      assert !(write_valid & write_bank = bank) "record read before an accepted write reached the bank";
      assert !queue[requester].record_full "record register overwritten";
      cover "partner streams while the other queue waits" queue[1 - requester].waiting;
      cover "woken read granted in the last cycle of the bound"
        Tracked(requester) & queue[requester].timer = BOUND;
      queue[requester].record_full := true;
      queue[requester].woken := false;
      ClearHeld(requester);
      Untrack(requester);
    endif;
    if request then
      request_turn := 1 - requester;
    endif;

    -- Decode slot: alternate between queues that can take a packet
    first := decode_turn;
    if !can_decode[first] then
      first := 1 - first;
    endif;
    if decode_in = 0 then
      for q: queue_t do
        if can_decode[q] then
          excused[q] := true;
        endif;
      endfor;
    else
      target := DecodeQueue(decode_in);
      if target != first & can_decode[first] then
        excused[first] := true;
      endif;
      packet.kind := DecodeKind(decode_in);
      packet.index := DecodeIndex(decode_in);
      if queue[target].waiting then
        queue[target].held_valid := true;
        queue[target].held := packet;
        if packet.kind != K_DISPATCH then
          excused[target] := true;
        endif;
      else
        switch packet.kind
          case K_DISPATCH:
            queue[target].held_valid := true;
            queue[target].held := packet;
          case K_WAIT:
            StartWait(target, packet.index);
            queue[target].woken := false;
            excused[target] := true;
          case K_ARM:
            arms[packet.index] := arms[packet.index] + 1;
            queue[target].woken := false;
            excused[target] := true;
        endswitch;
      endif;
      decode_turn := 1 - target;
    endif;

    -- Descriptor leaves the record register
    if drain_in != 0 then
      queue[drain_in - 1].record_full := false;
    endif;

    -- Bound timers run from the cycle after the last write reached its bank.
    -- A queue whose own earlier descriptor holds its record register waits
    -- for the output, which the bound does not cover.
    for q: queue_t do
      if Tracked(q) then
        if write_in != 0 then
          queue[q].written[WriteBank(write_in)] := true;
        endif;
        if excused[q] | was_full[q] | WrittenSince(q) then
          Untrack(q);
        else
          queue[q].timer := queue[q].timer + 1;
        endif;
      endif;
    endfor;

    -- Fence counts and the release vector, loaded with the next count
    for f: fence_t do
      cover "ARM and decrement on one fence in one cycle" arms[f] > 0 & decrement[f] = 1;
      new_count := count[f] - decrement[f] + arms[f];
      assert new_count >= COUNT_MIN & new_count <= COUNT_MAX "fence count outside the model's range";
      count[f] := new_count;
      released[f] := new_count <= 0;
      if decrement[f] = 1 & old_count[f] > 0 & new_count <= 0 then
        for q: queue_t do
          if queue[q].waiting & queue[q].fence = f then
            cover "WAIT decoded in the cycle of the last decrement"
              decode_in != 0 & DecodeQueue(decode_in) = q & DecodeKind(decode_in) = K_WAIT
              & !was_waiting[q];
            queue[q].timer := 2;
            for b: bank_t do
              queue[q].written[b] := write_in != 0 & WriteBank(write_in) = b;
            endfor;
          endif;
        endfor;
      endif;
    endfor;

    -- Port: accept this cycle's write
    if write_in = 0 then
      write_valid := false;
      undefine write_bank;
      undefine write_fence;
    else
      write_valid := true;
      write_bank := WriteBank(write_in);
      write_fence := WriteFence(write_in);
    endif;
  end;
endruleset;

startstate "reset"
begin
  for q: queue_t do
    queue[q].waiting := false;
    undefine queue[q].fence;
    queue[q].held_valid := false;
    undefine queue[q].held;
    queue[q].woken := false;
    queue[q].record_full := false;
    undefine queue[q].timer;
    undefine queue[q].written;
    queue[q].skipped := 0;
  endfor;
  for f: fence_t do
    count[f] := 0;
    released[f] := true;
  endfor;
  write_valid := false;
  undefine write_bank;
  undefine write_fence;
  decode_turn := 0;
  request_turn := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "argument read within the bound"
  forall q: queue_t do
    Tracked(q) -> queue[q].timer <= BOUND
  endforall;

invariant "no queue passed over twice"
  forall q: queue_t do
    queue[q].skipped <= 1
  endforall;

liveness "lane drains"
  forall q: queue_t do
    !queue[q].waiting & !queue[q].held_valid & !queue[q].record_full
  endforall;
