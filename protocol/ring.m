-- Ring protocol of Azulene-CCE: credit classes, slot reserves and the bubble rule

const
  PEERS: 3;
  CONTEXTS: 3;
  CHUNKS: 2;
  SLOTS: 4;
  RING_RESERVE: 2;
  SCATTER_RESERVE: 1;
  RING_ADV_MAX: 2;
  SCATTER_ADV_MAX: 1;
  TXQ_DEPTH: 2;

  -- configurations, set by the make fragment
  MIXED_ORDER: 0;
  LATE_CREDIT: 0;

  CLASS_SCATTER: 0;
  CLASS_RING: 1;

type
  peer_t: 0..PEERS-1;
  ctx_t: 0..CONTEXTS-1;
  chunk_t: 0..CHUNKS-1;
  class_t: 0..1;
  pos_t: 0..PEERS-1;
  count_t: 0..15;
  credit_t: 0..RING_ADV_MAX;
  egress_t: 0..CONTEXTS*CHUNKS*PEERS;
  message_count_t: 0..CHUNKS;

  hold_t: enum { HOLD_NONE, HOLD_HOST, HOLD_STORED };
  kind_t: enum { KIND_SCATTER, KIND_LAP_ENTRY, KIND_CONTINUE };
  work_t: enum { WORK_WAITING, WORK_GRANTED };

  -- A peer holds a chunk in at most one slot, so slots are kept by chunk.
  held_r: record
    hold: hold_t;
    class: class_t;
    forward: work_t;
  end;

  header_r: record
    present: boolean;
    class: class_t;
    pos: pos_t;
  end;

var
  held: array [peer_t] of array [ctx_t] of array [chunk_t] of held_r;
  aside: array [peer_t] of array [class_t] of credit_t;
  scatter_credit: array [peer_t] of credit_t;
  ring_credit: array [peer_t] of egress_t;
  ring_pending: array [peer_t] of egress_t;
  link: array [peer_t] of array [ctx_t] of array [chunk_t] of header_r;
  host_next: array [ctx_t] of message_count_t;
  received: array [peer_t] of array [ctx_t] of array [chunk_t] of boolean;
  delivered: array [peer_t] of array [ctx_t] of array [chunk_t] of boolean;

-- ring order
function root_of(x: ctx_t): peer_t;
begin
  return x;
end;

-- In the mixed configuration context 1 runs A-C-B (entries B, A, C from its
-- root B). Every other context starts at its root and runs A-B-C.
function rank_at(x: ctx_t; q: pos_t): peer_t;
begin
  if MIXED_ORDER = 1 & x = 1 then
    if q = 0 then return 1; end;
    if q = 1 then return 0; end;
    return 2;
  end;
  return (root_of(x) + q) % PEERS;
end;

function position_of(x: ctx_t; p: peer_t): pos_t;
begin
  for q: pos_t do
    if rank_at(x, q) = p then
      return q;
    end;
  end;
  error "peer missing from the ring order";
end;

function successor(x: ctx_t; p: peer_t): peer_t;
begin
  return rank_at(x, (position_of(x, p) + 1) % PEERS);
end;

function predecessor(x: ctx_t; p: peer_t): peer_t;
begin
  return rank_at(x, (position_of(x, p) + PEERS - 1) % PEERS);
end;

function owner_of(x: ctx_t; i: chunk_t): peer_t;
begin
  return rank_at(x, i % PEERS);
end;

function hops(x: ctx_t; source: peer_t; target: peer_t): pos_t;
begin
  return (position_of(x, target) + PEERS - position_of(x, source)) % PEERS;
end;

-- slot pool
function stored(p: peer_t; c: class_t): count_t;
var n: count_t;
begin
  n := 0;
  for x: ctx_t do
    for i: chunk_t do
      if held[p][x][i].hold = HOLD_STORED then
        if held[p][x][i].class = c then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function occupied(p: peer_t): count_t;
var n: count_t;
begin
  n := aside[p][CLASS_SCATTER] + aside[p][CLASS_RING];
  for x: ctx_t do
    for i: chunk_t do
      if held[p][x][i].hold != HOLD_NONE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function free_slots(p: peer_t): count_t;
begin
  if occupied(p) > SLOTS then
    error "more slots in use than the pool holds";
  end;
  return SLOTS - occupied(p);
end;

function reserve(c: class_t): count_t;
begin
  if c = CLASS_RING then
    return RING_RESERVE;
  end;
  return SCATTER_RESERVE;
end;

function advance_limit(c: class_t): count_t;
begin
  if c = CLASS_RING then
    return RING_ADV_MAX;
  end;
  return SCATTER_ADV_MAX;
end;

-- A class's reserve counts as in use for its set-aside and stored slots.
function unused_reserve(p: peer_t; c: class_t): count_t;
var used: count_t;
begin
  used := aside[p][c] + stored(p, c);
  if used >= reserve(c) then
    return 0;
  end;
  return reserve(c) - used;
end;

function granted_forwards(p: peer_t): count_t;
var n: count_t;
begin
  n := 0;
  for x: ctx_t do
    for i: chunk_t do
      if held[p][x][i].hold != HOLD_NONE then
        if held[p][x][i].forward = WORK_GRANTED then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- outgoing header
function kind_of(p: peer_t; x: ctx_t; i: chunk_t): kind_t;
begin
  if held[p][x][i].hold = HOLD_HOST then
    if owner_of(x, i) = p then
      return KIND_LAP_ENTRY;
    end;
    return KIND_SCATTER;
  end;
  if held[p][x][i].class = CLASS_SCATTER then
    return KIND_LAP_ENTRY;
  end;
  return KIND_CONTINUE;
end;

function dest_of(p: peer_t; x: ctx_t; i: chunk_t): peer_t;
begin
  if kind_of(p, x, i) = KIND_SCATTER then
    return owner_of(x, i);
  end;
  return successor(x, p);
end;

function class_of(k: kind_t): class_t;
begin
  if k = KIND_SCATTER then
    return CLASS_SCATTER;
  end;
  return CLASS_RING;
end;

function credit_needed(k: kind_t): credit_t;
begin
  if k = KIND_LAP_ENTRY then
    return 2;
  end;
  return 1;
end;

function ready(p: peer_t; x: ctx_t; i: chunk_t): boolean;
var k: kind_t;
begin
  if held[p][x][i].hold = HOLD_NONE then
    return false;
  end;
  if held[p][x][i].forward != WORK_WAITING then
    return false;
  end;
  k := kind_of(p, x, i);
  if granted_forwards(p) >= TXQ_DEPTH then
    return false;
  end;
  if class_of(k) = CLASS_SCATTER then
    return scatter_credit[dest_of(p, x, i)] >= credit_needed(k);
  end;
  return ring_credit[p] >= credit_needed(k);
end;

procedure release(p: peer_t; x: ctx_t; i: chunk_t);
begin
  undefine held[p][x][i];
  held[p][x][i].hold := HOLD_NONE;
end;

procedure take_credit(p: peer_t; x: ctx_t; i: chunk_t);
var d: peer_t;
begin
  d := dest_of(p, x, i);
  if class_of(kind_of(p, x, i)) = CLASS_SCATTER then
    if scatter_credit[d] = 0 then
      error "egress started a chunk with no credit left";
    end;
    scatter_credit[d] := scatter_credit[d] - 1;
  else
    if ring_credit[p] = 0 then
      error "egress started a chunk with no credit left";
    end;
    ring_credit[p] := ring_credit[p] - 1;
  end;
end;

-- The egress sends the chunk and its last bank read frees the slot.
procedure send(p: peer_t; x: ctx_t; i: chunk_t);
var d: peer_t;
    k: kind_t;
begin
  d := dest_of(p, x, i);
  k := kind_of(p, x, i);
  if link[d][x][i].present then
    error "second copy of a chunk on its way to one peer";
  end;
  link[d][x][i].present := true;
  link[d][x][i].class := class_of(k);
  if k = KIND_SCATTER then
    link[d][x][i].pos := 0;
  else
    link[d][x][i].pos := hops(x, owner_of(x, i), p) + 1;
  end;
  release(p, x, i);
end;

function class_on_link(p: peer_t; x: ctx_t; i: chunk_t): class_t;
begin
  if link[p][x][i].present then
    return link[p][x][i].class;
  end;
  return CLASS_SCATTER;
end;

function quiet(): boolean;
begin
  for x: ctx_t do
    if host_next[x] != CHUNKS then return false; end;
  end;
  for p: peer_t do
    for x: ctx_t do
      for i: chunk_t do
        if held[p][x][i].hold != HOLD_NONE | link[p][x][i].present then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  for p: peer_t do
    for c: class_t do
      aside[p][c] := 0;
    end;
    scatter_credit[p] := 0;
    ring_credit[p] := 0;
    ring_pending[p] := 0;
    for x: ctx_t do
      for i: chunk_t do
        release(p, x, i);
        undefine link[p][x][i];
        link[p][x][i].present := false;
        received[p][x][i] := false;
        delivered[p][x][i] := false;
      end;
    end;
  end;
  for x: ctx_t do
    host_next[x] := 0;
  end;
end;

ruleset p: peer_t do

  -- Ingress sets a slot aside and advertises it. Scatter credits are pooled
  -- per receiving peer, since a root scatters to every owner. Ring credits go
  -- to a sender's counter, as on ring_tx_credit.
  ruleset c: class_t do
    rule "set aside"
      aside[p][c] < advance_limit(c) & free_slots(p) > unused_reserve(p, 1 - c)
    ==>
    begin
      aside[p][c] := aside[p][c] + 1;
      if c = CLASS_SCATTER then
        scatter_credit[p] := scatter_credit[p] + 1;
      elsif MIXED_ORDER = 0 then
        ring_credit[predecessor(0, p)] := ring_credit[predecessor(0, p)] + 1;
      else
        ring_pending[p] := ring_pending[p] + 1;
      end;
    end;
  end;

  -- With two ring orders a peer has a ring predecessor in each, and the
  -- transport engine may hand a freed ring slot to either.
  ruleset x: ctx_t do
    rule "transport returns ring credit"
      MIXED_ORDER = 1 & ring_pending[p] > 0
    ==>
    var q: peer_t;
    begin
      q := predecessor(x, p);
      ring_pending[p] := ring_pending[p] - 1;
      ring_credit[q] := ring_credit[q] + 1;
    end;
  end;

  -- host chunk at the root
  ruleset x: ctx_t do
    rule "host chunk"
      root_of(x) = p & host_next[x] < CHUNKS &
      free_slots(p) > unused_reserve(p, CLASS_SCATTER) + unused_reserve(p, CLASS_RING)
    ==>
    var i: chunk_t;
    begin
      i := host_next[x];
      held[p][x][i].hold := HOLD_HOST;
      held[p][x][i].forward := WORK_WAITING;
      host_next[x] := host_next[x] + 1;
    end;
  end;

  ruleset x: ctx_t do
    ruleset i: chunk_t do

      -- egress grant
      rule "grant forward"
        ready(p, x, i)
      ==>
      begin
        if LATE_CREDIT = 1 then
          held[p][x][i].forward := WORK_GRANTED;
        else
          take_credit(p, x, i);
          send(p, x, i);
        end;
      end;

      -- Only the late-credit configuration keeps a grant waiting in the
      -- egress unit, which takes its credits when it starts the chunk.
      rule "start chunk"
        held[p][x][i].hold != HOLD_NONE & held[p][x][i].forward = WORK_GRANTED
      ==>
      begin
        take_credit(p, x, i);
        send(p, x, i);
      end;

      -- Ingress accepts a chunk into a set-aside slot of its class. Host
      -- delivery is taken in the same step, because the host always drains.
      -- With two ring orders the transport engine holds a chunk until its
      -- receiver has a slot of the class set aside.
      rule "arrive"
        link[p][x][i].present &
        (MIXED_ORDER = 0 | aside[p][class_on_link(p, x, i)] > 0)
      ==>
      var c: class_t;
          o: peer_t;
      begin
        c := link[p][x][i].class;
        o := owner_of(x, i);

        if received[p][x][i] | held[p][x][i].hold != HOLD_NONE then
          error "chunk arrived twice at one peer";
        end;
        if c = CLASS_SCATTER & (o != p | link[p][x][i].pos != 0) then
          error "scatter chunk at a peer that does not own it";
        end;
        if c = CLASS_RING & link[p][x][i].pos != hops(x, o, p) then
          error "lap chunk out of ring order";
        end;
        if aside[p][c] = 0 then
          error "chunk arrived with no set-aside slot of its class";
        end;

        aside[p][c] := aside[p][c] - 1;
        received[p][x][i] := true;
        if p != root_of(x) then
          if delivered[p][x][i] then
            error "chunk delivered twice";
          end;
          delivered[p][x][i] := true;
        end;
        if successor(x, p) != o & link[p][x][i].pos + 1 <= PEERS - 1 then
          held[p][x][i].hold := HOLD_STORED;
          held[p][x][i].class := c;
          held[p][x][i].forward := WORK_WAITING;
        end;
        undefine link[p][x][i];
        link[p][x][i].present := false;
      end;
    end;
  end;
end;

-- Keeps the finished state from counting as a deadlock.
rule "finished"
  quiet()
==>
begin
end;

-- credit conservation
function owed(p: peer_t; c: class_t): count_t;
var n: count_t;
begin
  if c = CLASS_SCATTER then
    n := scatter_credit[p];
  else
    n := ring_credit[predecessor(0, p)];
  end;
  for q: peer_t do
    for x: ctx_t do
      for i: chunk_t do
        if held[q][x][i].hold != HOLD_NONE then
          if held[q][x][i].forward = WORK_GRANTED & dest_of(q, x, i) = p &
             class_of(kind_of(q, x, i)) = c then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for x: ctx_t do
    for i: chunk_t do
      if link[p][x][i].present then
        if link[p][x][i].class = c then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every credit and every chunk on its way has a set-aside slot"
  LATE_CREDIT = 1 | MIXED_ORDER = 1 |
  forall p: peer_t do
    forall c: class_t do
      owed(p, c) = aside[p][c]
    end
  end;

invariant "slot pool never overcommitted"
  forall p: peer_t do
    occupied(p) <= SLOTS
  end;

-- data check
invariant "every peer ends with every chunk, delivered once"
  quiet() ->
  forall p: peer_t do
    forall x: ctx_t do
      forall i: chunk_t do
        (p = root_of(x) & !delivered[p][x][i]) |
        (p != root_of(x) & delivered[p][x][i])
      end
    end
  end;
