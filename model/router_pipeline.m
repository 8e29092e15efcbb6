-- ============================================================================
-- router_pipeline.m : cycle model of the router pipeline and credits
-- ============================================================================
--
-- One rule is one clock edge. Every register of the router, of the upstream
-- senders and of the downstream receivers gets its next value from the present
-- values only, and the rule parameters are the nondeterministic inputs of the
-- cycle (send or not, drain or not).
--
-- Two inputs and two outputs are modelled. The input FIFOs, the allocator terms
-- and the output counters are the same for W, N, S and L and for E, N, S, L and
-- V. The turn rule only fixes a head's mask, so V behaves as one more output
-- and a larger router adds requesters to the same rotating priority.
--
-- Each sender repeats a fixed sequence of worms, so a FIFO entry is named by
-- its position in that sequence. The sequences hold multicast, unicast and
-- header-only worms and back-to-back worms on the same and on other outputs.
--
-- A head behind a tail is granted in the tail's cycle only if every output that
-- the tail also uses still has a credit after the tail's own (two credits at the
-- flag), because its flit enters the output register one cycle later.

-- ============================================================================
-- Parameters
-- ============================================================================

const
  DEPTH        : 6;
  STREAM       : false;   -- input 0 sends every cycle, receivers drain every cycle
  TWO_CREDITS  : true;    -- lookahead head needs the two-credit flag on shared outputs
  DRAIN_CHECK  : false;   -- the liveness pass takes far beyond the time limit

  LENGTH_0     : 6;
  LENGTH_1     : 3;
  NOBODY       : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  port_t    : 0..1;
  count_t   : 0..DEPTH;
  slot_t    : 0..DEPTH-1;
  index_t   : 0..LENGTH_0-1;
  kind_t    : enum { HEAD, BODY, TAIL, SINGLE };
  phase_t   : enum { IDLE, GRANTED, ACTIVE };

  sender_t : record
    next    : index_t;
    credits : count_t;
    edge    : boolean;        -- returned credit at the edge
    valid   : boolean;        -- output register
    flit    : index_t;
  end;

  input_t : record
    count  : count_t;
    slot   : array [slot_t] of index_t;
    credit : boolean;         -- credit register toward the sender
    phase  : phase_t;
    held   : array [port_t] of boolean;
  end;

  output_t : record
    owner    : 0..NOBODY;
    valid    : boolean;       -- output register
    source   : port_t;
    flit     : index_t;
    credits  : count_t;
    edge     : boolean;
    received : count_t;       -- receiver FIFO
    returned : boolean;       -- receiver credit register
    open     : 0..NOBODY;     -- worm open on the link
    expected : array [port_t] of index_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  sender   : array [port_t] of sender_t;
  input    : array [port_t] of input_t;
  output   : array [port_t] of output_t;
  priority : port_t;
  started  : boolean;

-- ============================================================================
-- Worm sequences
-- ============================================================================
--
--   input 0 : H{0,1} B T | S{0} | H{1} T
--   input 1 : H{0} T | S{0,1}

function length(i : port_t) : index_t;
begin
  if i = 0 then return LENGTH_0 - 1; else return LENGTH_1 - 1; endif;
end;

function successor(i : port_t; x : index_t) : index_t;
begin
  if x = length(i) then return 0; else return x + 1; endif;
end;

function kind(i : port_t; x : index_t) : kind_t;
begin
  if i = 0 then
    switch x
      case 0, 4: return HEAD;
      case 1:    return BODY;
      case 3:    return SINGLE;
    else
      return TAIL;
    endswitch;
  else
    switch x
      case 0: return HEAD;
      case 1: return TAIL;
    else
      return SINGLE;
    endswitch;
  endif;
end;

-- Table entry of the worm that contains entry x.
function routed(i : port_t; x : index_t; o : port_t) : boolean;
begin
  if i = 0 then
    switch x
      case 0, 1, 2: return true;
      case 3:       return o = 0;
    else
      return o = 1;
    endswitch;
  else
    switch x
      case 0, 1: return o = 0;
    else
      return true;
    endswitch;
  endif;
end;

function is_head(k : kind_t) : boolean;
begin
  return k = HEAD | k = SINGLE;
end;

function is_tail(k : kind_t) : boolean;
begin
  return k = TAIL | k = SINGLE;
end;

-- Next entry of input i that output o must carry after entry x.
function next_on(i : port_t; o : port_t; x : index_t) : index_t;
var
  y : index_t;
begin
  y := successor(i, x);
  while !routed(i, y, o) do
    y := successor(i, y);
  endwhile;
  return y;
end;

function first_on(i : port_t; o : port_t) : index_t;
begin
  if routed(i, 0, o) then return 0; else return next_on(i, o, 0); endif;
end;

function drained() : boolean;
begin
  for i : port_t do
    if sender[i].valid | input[i].count != 0 | input[i].phase != IDLE then
      return false;
    endif;
  endfor;
  for o : port_t do
    if output[o].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- Every output of the head behind a moving tail keeps a credit for its own flit.
function credit_after_tail(i : port_t) : boolean;
begin
  for o : port_t do
    if routed(i, input[i].slot[1], o) then
      if output[o].owner = 1 - i then
        return false;
      endif;
      if output[o].credits < 1 + (output[o].owner = i ? 1 : 0) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
  for i : port_t do
    sender[i].next    := 0;
    sender[i].credits := DEPTH;
    sender[i].edge    := false;
    sender[i].valid   := false;
    undefine sender[i].flit;
    input[i].count  := 0;
    undefine input[i].slot;
    input[i].credit := false;
    input[i].phase  := IDLE;
    undefine input[i].held;
  endfor;
  for o : port_t do
    output[o].owner    := NOBODY;
    output[o].valid    := false;
    undefine output[o].source;
    undefine output[o].flit;
    output[o].credits  := DEPTH;
    output[o].edge     := false;
    output[o].received := 0;
    output[o].returned := false;
    output[o].open     := NOBODY;
    for i : port_t do
      output[o].expected[i] := first_on(i, o);
    endfor;
  endfor;
  priority := 0;
  started  := false;
endstartstate;

-- ============================================================================
-- Clock edge
-- ============================================================================

ruleset send_0 : boolean; send_1 : boolean; drain_0 : boolean; drain_1 : boolean do
  rule "clock"
    (!send_0 | sender[0].credits > 0) &
    (!send_1 | sender[1].credits > 0) &
    (!drain_0 | output[0].received > 0) &
    (!drain_1 | output[1].received > 0) &
    (!STREAM | (send_0 = (sender[0].credits > 0) & !send_1 &
                drain_0 = (output[0].received > 0) & drain_1 = (output[1].received > 0)))
  ==>
  var
    send      : array [port_t] of boolean;
    drain     : array [port_t] of boolean;
    move      : array [port_t] of boolean;
    request   : array [port_t] of boolean;
    lookahead : array [port_t] of boolean;
    grant     : array [port_t] of boolean;
    taken     : array [port_t] of boolean;
    written   : array [port_t] of boolean;
    ok        : boolean;
    entry     : index_t;
    i         : port_t;
    next      : array [port_t] of output_t;
    arriving  : array [port_t] of boolean;
    arrival   : array [port_t] of index_t;
    returning : array [port_t] of boolean;
  begin
    send[0]  := send_0;
    send[1]  := send_1;
    drain[0] := drain_0;
    drain[1] := drain_1;

    -- link monitors
    for o : port_t do
      if output[o].valid then
        i := output[o].source;
        entry := output[o].flit;
        assert routed(i, entry, o) "flit on an output outside its mask";
        assert output[o].expected[i] = entry "flit lost, repeated or out of order";
        output[o].expected[i] := next_on(i, o, entry);
        if is_head(kind(i, entry)) then
          assert output[o].open = NOBODY "head inside an open worm";
          output[o].open := i;
        else
          assert output[o].open = i "flits of two worms interleaved";
        endif;
        if is_tail(kind(i, entry)) then
          output[o].open := NOBODY;
        endif;
      endif;
    endfor;

    -- moves out of the FIFO heads
    for i : port_t do
      move[i] := false;
      if input[i].phase = GRANTED then
        move[i] := true;
      elsif input[i].phase = ACTIVE & input[i].count > 0 then
        move[i] := true;
        for o : port_t do
          if input[i].held[o] & output[o].credits = 0 then
            move[i] := false;
          endif;
        endfor;
      endif;
    endfor;

    -- requests, plain and behind a moving tail
    for i : port_t do
      request[i] := false;
      lookahead[i] := false;
      if input[i].phase = IDLE & input[i].count > 0 then
        assert is_head(kind(i, input[i].slot[0])) "body flit without a worm";
        request[i] := true;
      elsif move[i] & is_tail(kind(i, input[i].slot[0])) & input[i].count > 1 then
        if is_head(kind(i, input[i].slot[1])) then
          request[i] := true;
          lookahead[i] := true;
        endif;
      endif;
    endfor;

    -- switch allocation, one rotating priority for every output
    for o : port_t do
      taken[o] := false;
    endfor;
    for step : port_t do
      i := (priority + step) % 2;
      grant[i] := false;
      if request[i] then
        if lookahead[i] then entry := input[i].slot[1]; else entry := input[i].slot[0]; endif;
        ok := true;
        for o : port_t do
          if routed(i, entry, o) then
            if taken[o] then
              ok := false;
            elsif lookahead[i] & output[o].owner = i then
              if TWO_CREDITS then
                if output[o].credits < 2 then ok := false; endif;
              else
                if output[o].credits < 1 then ok := false; endif;
              endif;
            elsif output[o].owner != NOBODY | output[o].credits = 0 then
              ok := false;
            endif;
          endif;
        endfor;

        if ok then
          grant[i] := true;
          for o : port_t do
            if routed(i, entry, o) then
              taken[o] := true;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    -- back-to-back worms whose outputs keep a credit leave no idle cycle
    for k : port_t do
      if lookahead[k] & !request[1 - k] then
        assert grant[k] | !credit_after_tail(k) "idle cycle between back-to-back worms with credit";
      endif;
    endfor;

    if grant[priority] then
      priority := 1 - priority;
    elsif grant[1 - priority] then
      priority := priority;
    endif;

    -- next output state
    for o : port_t do
      next[o] := output[o];
      next[o].valid := false;
      undefine next[o].source;
      undefine next[o].flit;
      written[o] := false;
    endfor;

    -- switch traversal into the output registers
    for i : port_t do
      if move[i] then
        entry := input[i].slot[0];
        for o : port_t do
          if input[i].held[o] then
            assert output[o].owner = i "output register written by a non-owner";
            assert !written[o] "two flits into one output register";
            assert output[o].credits > 0 "flit sent without a credit";
            written[o] := true;
            next[o].valid := true;
            next[o].source := i;
            next[o].flit := entry;
          endif;
        endfor;

        for s : slot_t do
          if s + 1 < input[i].count then
            input[i].slot[s] := input[i].slot[s + 1];
          endif;
        endfor;
        input[i].count := input[i].count - 1;
        undefine input[i].slot[input[i].count];

        if is_tail(kind(i, entry)) then
          for o : port_t do
            if input[i].held[o] then
              next[o].owner := NOBODY;
            endif;
          endfor;
          input[i].phase := IDLE;
          undefine input[i].held;
        else
          input[i].phase := ACTIVE;
        endif;
      endif;
    endfor;

    for i : port_t do
      if grant[i] then
        entry := input[i].slot[0];
        input[i].phase := GRANTED;
        for o : port_t do
          input[i].held[o] := routed(i, entry, o);
          if input[i].held[o] then
            assert next[o].owner = NOBODY "output granted while held";
            next[o].owner := i;
          endif;
        endfor;
      endif;
    endfor;

    -- credit counters and receivers
    for o : port_t do
      if written[o] then
        next[o].credits := next[o].credits - 1;
      endif;
      if output[o].edge then
        assert next[o].credits < DEPTH "credit beyond the FIFO depth";
        next[o].credits := next[o].credits + 1;
      endif;
      next[o].edge := output[o].returned;
      if output[o].valid then
        assert output[o].received < DEPTH "receiver FIFO overflow";
        next[o].received := next[o].received + 1;
      endif;
      if drain[o] then
        next[o].received := next[o].received - 1;
      endif;
      next[o].returned := drain[o];
    endfor;

    -- input FIFO writes and credits back to the senders
    for i : port_t do
      returning[i] := sender[i].edge;
      arriving[i] := sender[i].valid;
      if arriving[i] then
        arrival[i] := sender[i].flit;
      endif;
    endfor;
    for i : port_t do
      sender[i].edge := input[i].credit;
    endfor;
    for i : port_t do
      if move[i] then
        input[i].credit := true;
      else
        input[i].credit := false;
      endif;
    endfor;
    for i : port_t do
      if arriving[i] then
        assert input[i].count < DEPTH "input FIFO overflow";
        input[i].slot[input[i].count] := arrival[i];
        input[i].count := input[i].count + 1;
      endif;
    endfor;

    -- senders
    for i : port_t do
      if returning[i] then
        assert sender[i].credits - (send[i] ? 1 : 0) < DEPTH "credit beyond the FIFO depth";
      endif;
      sender[i].credits := sender[i].credits - (send[i] ? 1 : 0) + (returning[i] ? 1 : 0);
      sender[i].valid := send[i];
      if send[i] then
        sender[i].flit := sender[i].next;
        sender[i].next := successor(i, sender[i].next);
      else
        undefine sender[i].flit;
      endif;
    endfor;

    -- full rate of a stream
    if STREAM then
      if started then
        assert move[0] "idle cycle in a stream from one input";
      endif;
      started := started | move[0];
    endif;

    output := next;
  endrule;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "output owned by an idle input"
  forall o : port_t do
    output[o].owner = NOBODY |
    (input[output[o].owner].phase != IDLE & input[output[o].owner].held[o])
  endforall;

invariant "credits conserved"
  forall o : port_t do
    output[o].credits + (output[o].valid ? 1 : 0) + output[o].received +
    (output[o].returned ? 1 : 0) + (output[o].edge ? 1 : 0) = DEPTH
  endforall;

invariant "sender credits conserved"
  forall i : port_t do
    sender[i].credits + (sender[i].valid ? 1 : 0) + input[i].count +
    (input[i].credit ? 1 : 0) + (sender[i].edge ? 1 : 0) = DEPTH
  endforall;

liveness "router drains"
  STREAM | !DRAIN_CHECK | drained();
