-- ============================================================================
-- link.m : flit and credit protocol of a two-by-two router mesh
-- ============================================================================
--
-- Routers (0,0) (0,1) (1,0) (1,1) run as independent agents, and every rule is
-- one atomic step of one agent or one link. Time is abstracted, so the model
-- covers every relative speed of the routers, links, sources and consumers.
--
-- One allocator step grants one head when every output of its mask is free and
-- has a credit. Any grantable head may go first, which covers every state of
-- the rotating priority, because that arbiter always grants one of them.
--
-- Not modelled: the local input L of each router (it allocates exactly like W),
-- the east outputs of column 1 (an egress sink behaves like L), table writes,
-- disabled outputs and dropped worms.

-- ============================================================================
-- Parameters
-- ============================================================================

const
  FIFO_DEPTH      : 2;
  WORM_FLITS      : 4;
  SHARED_LOCAL    : false;   -- arrivals from N or S take L instead of V
  COUPLED_SOURCES : false;   -- the ingress sends both rows in one beat
  TREE_SET        : 0;       -- 0 every tree, 1 crossing, 2 turn into a held L, 3 every output

  LINKS           : 16;
  ROUTER_INPUTS   : 8;
  NOBODY          : 16;

-- ============================================================================
-- Types
-- ============================================================================

type
  worm_t     : 1..2;
  index_t    : 0..WORM_FLITS-1;
  count_t    : 0..FIFO_DEPTH;
  slot_t     : 0..FIFO_DEPTH-1;
  link_t     : 0..LINKS-1;
  input_t    : 0..ROUTER_INPUTS-1;
  owner_t    : 0..NOBODY;
  tree_mask  : 0..7;         -- bit 0 E, bit 1 vertical, bit 2 L
  sent_t     : 0..WORM_FLITS;

  flit_t : record
    worm  : worm_t;
    index : index_t;
  end;

  queue_t : record
    count : count_t;
    slot  : array [slot_t] of flit_t;
  end;

  link_state : record
    credits   : count_t;       -- sender counter
    fifo      : queue_t;       -- receiver FIFO
    open      : 0..2;          -- worm open on this link, 0 for none
  end;

  input_state : record
    active : boolean;
    worm   : worm_t;
    held   : array [link_t] of boolean;
  end;

  tree_t : record
    first  : tree_mask;        -- mask at column 0 of the own row
    second : tree_mask;        -- mask at column 1, only with E at column 0
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  link      : array [link_t] of link_state;
  input     : array [input_t] of input_state;
  owner     : array [link_t] of owner_t;
  tree      : array [worm_t] of tree_t;
  sent      : array [worm_t] of sent_t;
  delivered : array [worm_t] of array [link_t] of sent_t;

-- ============================================================================
-- Topology
-- ============================================================================
--
-- Link numbers:
--    0, 1  ingress row 0 and row 1 into W of (r,0)
--    2, 3  E of (0,0) and (1,0) into W of column 1
--    4, 5  S of (0,0) and (0,1) into N of (1,c)
--    6, 7  N of (1,0) and (1,1) into S of (0,c)
--    8-11  L of router 2r+c into its consumer
--   12-15  V of router 2r+c into its consumer

function router_of_input(l : input_t) : 0..3;
begin
  switch l
    case 0: return 0;
    case 1: return 2;
    case 2: return 1;
    case 3: return 3;
    case 4: return 2;
    case 5: return 3;
    case 6: return 0;
  else
    return 1;
  endswitch;
end;

function vertical_input(l : input_t) : boolean;
begin
  return l >= 4;
end;

function row_of(router : 0..3) : 0..1;
begin
  return router / 2;
end;

function column_of(router : 0..3) : 0..1;
begin
  return router % 2;
end;

function east_link(router : 0..3) : link_t;
begin
  return 2 + row_of(router);
end;

function vertical_link(router : 0..3) : link_t;
begin
  if row_of(router) = 0 then
    return 4 + column_of(router);
  else
    return 6 + column_of(router);
  endif;
end;

function local_link(router : 0..3) : link_t;
begin
  return 8 + router;
end;

function through_link(router : 0..3) : link_t;
begin
  if SHARED_LOCAL then
    return 8 + router;
  else
    return 12 + router;
  endif;
end;

function is_sink(l : link_t) : boolean;
begin
  return l >= 8;
end;

function has_bit(mask : tree_mask; bit : 0..2) : boolean;
begin
  switch bit
    case 0: return mask % 2 = 1;
    case 1: return (mask / 2) % 2 = 1;
  else
    return mask / 4 = 1;
  endswitch;
end;

-- ============================================================================
-- Routing
-- ============================================================================

-- Table entry of a worm at one router, after the turn rule.
function route(router : 0..3; arrival_vertical : boolean; w : worm_t; o : link_t) : boolean;
var
  mask : tree_mask;
begin
  if arrival_vertical then
    return o = through_link(router);
  endif;

  if row_of(router) != w - 1 then
    return false;
  endif;
  if column_of(router) = 0 then
    mask := tree[w].first;
  else
    mask := tree[w].second;
  endif;

  if column_of(router) = 0 & has_bit(mask, 0) & o = east_link(router) then
    return true;
  endif;
  if has_bit(mask, 1) & o = vertical_link(router) then
    return true;
  endif;
  if has_bit(mask, 2) & o = local_link(router) then
    return true;
  endif;
  return false;
end;

-- Consumers that a worm's tree reaches.
function destination(w : worm_t; sink : link_t) : boolean;
var
  mask   : tree_mask;
  router : 0..3;
  other  : 0..3;
begin
  for c : 0..1 do
    router := 2 * (w - 1) + c;
    other  := 2 * (2 - w) + c;
    if c = 0 then
      mask := tree[w].first;
    elsif has_bit(tree[w].first, 0) then
      mask := tree[w].second;
    else
      mask := 0;
    endif;
    if has_bit(mask, 2) & sink = local_link(router) then
      return true;
    endif;
    if has_bit(mask, 1) & sink = through_link(other) then
      return true;
    endif;
  endfor;
  return false;
end;

-- ============================================================================
-- Queues
-- ============================================================================

procedure push(var q : queue_t; f : flit_t);
begin
  assert q.count < FIFO_DEPTH "flit arrives without a credit";
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for s : slot_t do
    if s + 1 < q.count then
      q.slot[s] := q.slot[s + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- A link carries flits in order and loses none, so a flit is written into the
-- receiver FIFO in the step that sends it. Credits keep their own transit.
procedure deliver(l : link_t; f : flit_t);
begin
  if f.index = 0 then
    assert link[l].open = 0 "head inside an open worm";
    link[l].open := f.worm;
  else
    assert link[l].open = f.worm "flits of two worms interleaved";
  endif;
  if f.index = WORM_FLITS - 1 then
    link[l].open := 0;
  endif;
  push(link[l].fifo, f);
end;

-- A credit in transit can only delay a send, so it adds no failure that an
-- immediate return misses, and a hang leaves no credit in transit. Credits
-- therefore reach the sender in the step that frees the entry.
procedure return_credit(l : link_t);
begin
  assert link[l].credits < FIFO_DEPTH "credit beyond the FIFO depth";
  link[l].credits := link[l].credits + 1;
end;

-- One flit leaves a router input on every held output, then its entry is freed.
procedure forward(l : input_t);
var
  f : flit_t;
begin
  f := link[l].fifo.slot[0];
  for o : link_t do
    if input[l].held[o] then
      assert link[o].credits > 0 "flit sent without a credit";
      link[o].credits := link[o].credits - 1;
      deliver(o, f);
    endif;
  endfor;
  pop(link[l].fifo);
  return_credit(l);

  if f.index = WORM_FLITS - 1 then
    for o : link_t do
      if input[l].held[o] then
        owner[o] := NOBODY;
      endif;
    endfor;
    input[l].active := false;
    undefine input[l].worm;
    undefine input[l].held;
  endif;
end;

-- ============================================================================
-- Predicates
-- ============================================================================

function all_delivered() : boolean;
begin
  for w : worm_t do
    if sent[w] != WORM_FLITS then
      return false;
    endif;
    for l : link_t do
      if is_sink(l) & destination(w, l) & delivered[w][l] != WORM_FLITS then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function quiescent() : boolean;
begin
  for l : link_t do
    if link[l].fifo.count != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Start states
-- ============================================================================

ruleset first_1 : 1..7; second_1 : 1..3; first_2 : 1..7; second_2 : 1..3 do
  startstate "trees"
    for l : link_t do
      link[l].credits   := FIFO_DEPTH;
      link[l].fifo.count := 0;
      undefine link[l].fifo.slot;
      link[l].open := 0;
      owner[l] := NOBODY;
    endfor;
    for l : input_t do
      input[l].active := false;
      undefine input[l].worm;
      undefine input[l].held;
    endfor;

    if TREE_SET = 0 then
      tree[1].first  := first_1;
      tree[1].second := second_1 * 2;
      tree[2].first  := first_2;
      tree[2].second := second_2 * 2;
    elsif TREE_SET = 1 then
      tree[1].first  := 1;
      tree[1].second := 6;
      tree[2].first  := 1;
      tree[2].second := 6;
    elsif TREE_SET = 2 then
      tree[1].first  := 2;
      tree[1].second := 0;
      tree[2].first  := 4;
      tree[2].second := 0;
    else
      tree[1].first  := 7;
      tree[1].second := 6;
      tree[2].first  := 7;
      tree[2].second := 6;
    endif;
    for w : worm_t do
      if !has_bit(tree[w].first, 0) then
        undefine tree[w].second;
      endif;
      sent[w] := 0;
      for l : link_t do
        delivered[w][l] := 0;
      endfor;
    endfor;
  endstartstate;
endruleset;

-- ============================================================================
-- Sources
-- ============================================================================

ruleset w : worm_t do
  rule "inject"
    !COUPLED_SOURCES & sent[w] < WORM_FLITS & link[w - 1].credits > 0
  ==>
  var
    f : flit_t;
  begin
    f.worm  := w;
    f.index := sent[w];
    link[w - 1].credits := link[w - 1].credits - 1;
    deliver(w - 1, f);
    sent[w] := sent[w] + 1;
  endrule;
endruleset;

-- Both rows of a beat leave together, as at the ingress.
rule "inject beat"
  COUPLED_SOURCES & sent[1] < WORM_FLITS & link[0].credits > 0 & link[1].credits > 0
==>
var
  f : flit_t;
begin
  for w : worm_t do
    f.worm  := w;
    f.index := sent[w];
    link[w - 1].credits := link[w - 1].credits - 1;
    deliver(w - 1, f);
    sent[w] := sent[w] + 1;
  endfor;
endrule;

-- ============================================================================
-- Links
-- ============================================================================

-- ============================================================================
-- Routers
-- ============================================================================

function wanted(l : input_t; o : link_t) : boolean;
begin
  return route(router_of_input(l), vertical_input(l), link[l].fifo.slot[0].worm, o);
end;

-- A refused head waits without a step, so a hang shows as a stuck state.
function grantable(l : input_t) : boolean;
begin
  if input[l].active | link[l].fifo.count = 0 then
    return false;
  endif;
  for o : link_t do
    if wanted(l, o) & (owner[o] != NOBODY | link[o].credits = 0) then
      return false;
    endif;
  endfor;
  return true;
end;

function ready(l : input_t) : boolean;
begin
  if !input[l].active | link[l].fifo.count = 0 then
    return false;
  endif;
  for o : link_t do
    if input[l].held[o] & link[o].credits = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

ruleset l : input_t do
  rule "allocate"
    grantable(l)
  ==>
  var
    f   : flit_t;
    any : boolean;
  begin
    f := link[l].fifo.slot[0];
    assert f.index = 0 "body flit without a worm";

    any := false;
    for o : link_t do
      input[l].held[o] := wanted(l, o);
      if input[l].held[o] then
        assert owner[o] = NOBODY "output granted twice";
        owner[o] := l;
        any := true;
      endif;
    endfor;
    assert any "head without a route";
    input[l].active := true;
    input[l].worm   := f.worm;

    forward(l);
  endrule;

  rule "move"
    ready(l)
  ==>
  begin
    assert link[l].fifo.slot[0].worm = input[l].worm & link[l].fifo.slot[0].index != 0
      "flit of another worm at a held input";
    for o : link_t do
      if input[l].held[o] then
        assert owner[o] = l "held output owned by another input";
      endif;
    endfor;
    forward(l);
  endrule;
endruleset;

-- ============================================================================
-- Consumers
-- ============================================================================

ruleset l : link_t do
  rule "consume"
    is_sink(l) & link[l].fifo.count > 0
  ==>
  var
    f : flit_t;
  begin
    f := link[l].fifo.slot[0];
    assert destination(f.worm, l) "flit at a consumer outside its tree";
    assert delivered[f.worm][l] = f.index "flit lost, repeated or out of order";
    delivered[f.worm][l] := delivered[f.worm][l] + 1;
    pop(link[l].fifo);
    return_credit(l);
  endrule;
endruleset;

rule "complete"
  all_delivered() & quiescent()
==>
begin
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "output owned by an idle input"
  forall o : link_t do
    owner[o] = NOBODY | (owner[o] < ROUTER_INPUTS & input[owner[o]].active & input[owner[o]].held[o])
  endforall;

invariant "credits conserved"
  forall l : link_t do
    link[l].credits + link[l].fifo.count = FIFO_DEPTH
  endforall;

invariant "quiescent with worms undelivered"
  (quiescent() & sent[1] = WORM_FLITS & sent[2] = WORM_FLITS) -> all_delivered();

liveness "every worm delivered"
  all_delivered();
