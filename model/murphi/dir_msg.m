const
  NUM_CLUSTERS: 3;
  NUM_LINES: 2;
  NUM_WAYS: 1;
  NUM_ENTRIES: 3;              -- TST entries
  NUM_NODES: 3;                -- waiter nodes of the bank
  NUM_VICTIMS: 2;              -- victim table slots of the bank
  MAX_OUTSTANDING: 1;          -- requests in flight per cluster

  -- Fault switches, 0 in the checked model. Each one must give an error.
  --   1 a request to a victim line does not wait for the eviction acks
  --   2 a cluster caches a shared grant that an invalidation met
  --   3 the handoff completion does not take the next pointer from the entry,
  --     so the remaining waiters are lost
  --   4 an acquire on a shared line is granted before the acks
  --   5 a request to a line with a handoff outstanding does not wait for the handoff ack
  FAULT: 0;

type
  Cluster: scalarset(NUM_CLUSTERS);
  Line: scalarset(NUM_LINES);
  Way: 0..NUM_WAYS-1;
  Entry: 0..NUM_ENTRIES-1;
  Node: 0..NUM_NODES-1;
  Count: 0..NUM_ENTRIES;

  DirState: enum { DIR_I, DIR_S, DIR_E };
  ReqType: enum { REQ_READ, REQ_ACQUIRE, REQ_RELEASE };
  Phase: enum { PH_WAIT, PH_INV, PH_HANDOFF, PH_EVICT };
  GrantType: enum { GNT_NONE, GNT_SHARED, GNT_EXCLUSIVE, GNT_BUSY, GNT_RELEASED, GNT_RETRY, GNT_ERROR };
  AckType: enum { ACK_INV, ACK_HANDOFF };
  CacheState: enum { C_I, C_S, C_E };
  PendType: enum { P_NONE, P_READ, P_ACQUIRE, P_RELEASE };
  ClusterSet: array[Cluster] of boolean;

  WayRec: record
    state: DirState;
    tag: Line;
    sharers: ClusterSet;       -- S only
    owner: Cluster;            -- E only
    head: Node;                -- E only
    tail: Node;                -- E only, the sentinel
  end;

  NodeRec: record
    used: boolean;
    waiter: Cluster;
    next: Node;
  end;

  EntryRec: record
    busy: boolean;
    phase: Phase;
    rank: Count;               -- arrival order among waiting entries
    line: Line;
    kind: ReqType;
    requester: Cluster;
    victim: Line;              -- PH_EVICT, second match address
    acks: ClusterSet;          -- PH_INV and PH_EVICT, acks still expected
    node: Node;                -- PH_INV, sentinel taken for the new owner
    waiter: Cluster;           -- PH_HANDOFF, from the second update
    next: Node;                -- PH_HANDOFF, from the second update
  end;

  CacheRec: record
    state: CacheState;
    pend: PendType;
    no_cache: boolean;         -- P_READ only, an invalidation met the read
  end;

  InvRec: record
    valid: boolean;
    tid: Entry;
  end;

  FwdRec: record
    valid: boolean;
    tid: Entry;
    waiter: Cluster;
  end;

  AckRec: record
    valid: boolean;
    kind: AckType;
    tid: Entry;
  end;

var
  ways: array[Way] of WayRec;
  nodes: array[Node] of NodeRec;
  tst: array[Entry] of EntryRec;
  cache: array[Cluster] of array[Line] of CacheRec;

  -- mesh, one slot per cluster and line on each channel, unordered between slots
  req: array[Cluster] of array[Line] of boolean;
  gnt: array[Cluster] of array[Line] of GrantType;
  inv: array[Cluster] of array[Line] of InvRec;
  fwd: array[Cluster] of array[Line] of FwdRec;
  handoff: array[Cluster] of array[Line] of boolean;
  ack: array[Cluster] of array[Line] of AckRec;

  -- position in the waiter queue, 1 at the head, 0 when not queued; it follows
  -- from the node list and adds no states
  queue_rank: array[Line] of array[Cluster] of 0..NUM_CLUSTERS;


-- FUNCTIONS

function outstanding(c: Cluster): Count;
var n: Count;
begin
  n := 0;
  for l: Line do
    if cache[c][l].pend != P_NONE then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiting_count(): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if tst[e].busy & tst[e].phase = PH_WAIT then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiters_queued(l: Line): 0..NUM_CLUSTERS;
var n: 0..NUM_CLUSTERS;
begin
  n := 0;
  for c: Cluster do
    if queue_rank[l][c] != 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entry_exists(): boolean;
begin
  return exists e: Entry do !tst[e].busy endexists;
end;

function free_node_exists(): boolean;
begin
  return exists n: Node do !nodes[n].used endexists;
end;

function alloc_node(): Node;
begin
  for n: Node do
    if !nodes[n].used then
      nodes[n].used := true;
      undefine nodes[n].waiter;
      undefine nodes[n].next;
      return n;
    end;
  end;
  error "no free waiter node";
end;

procedure free_node(n: Node);
begin
  assert nodes[n].used "freeing a free node";
  nodes[n].used := false;
  undefine nodes[n].waiter;
  undefine nodes[n].next;
end;

function line_present(l: Line): boolean;
begin
  return exists w: Way do ways[w].state != DIR_I & ways[w].tag = l endexists;
end;

function way_of(l: Line): Way;
begin
  for w: Way do
    if ways[w].state != DIR_I & ways[w].tag = l then
      return w;
    end;
  end;
  error "line not present";
end;

-- a way whose line has invalidations or a handoff outstanding
function way_transient(w: Way): boolean;
begin
  return ways[w].state != DIR_I &
         exists e: Entry do
           tst[e].busy & (tst[e].phase = PH_INV | tst[e].phase = PH_HANDOFF) & tst[e].line = ways[w].tag
         endexists;
end;

function evictions_in_use(): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if tst[e].busy & tst[e].phase = PH_EVICT then
      n := n + 1;
    end;
  end;
  return n;
end;

function sharer_count(s: ClusterSet): 0..NUM_CLUSTERS;
var n: 0..NUM_CLUSTERS;
begin
  n := 0;
  for c: Cluster do
    if s[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a waiting request may go only when nothing older on its line waits and no
-- transaction holds its line as first or second match address
function line_blocked(e: Entry): boolean;
begin
  for f: Entry do
    if f != e & tst[f].busy then
      if tst[f].phase = PH_WAIT then
        if tst[f].line = tst[e].line & tst[f].rank < tst[e].rank then
          return true;
        end;
      else
        if tst[f].line = tst[e].line & !(FAULT = 5 & tst[f].phase = PH_HANDOFF) then
          return true;
        end;
        if tst[f].phase = PH_EVICT & tst[f].victim = tst[e].line & FAULT != 1 then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clear_entry(e: Entry);
begin
  undefine tst[e];
  tst[e].busy := false;
end;

-- leaving PH_WAIT closes the gap in the arrival ranks
procedure leave_wait(e: Entry);
var r: Count;
begin
  r := tst[e].rank;
  for f: Entry do
    if tst[f].busy & tst[f].phase = PH_WAIT & tst[f].rank > r then
      tst[f].rank := tst[f].rank - 1;
    end;
  end;
  undefine tst[e].rank;
end;

procedure send_grant(c: Cluster; l: Line; g: GrantType);
begin
  assert gnt[c][l] = GNT_NONE "second grant in flight to one cluster and line";
  gnt[c][l] := g;
end;

procedure send_inv(s: ClusterSet; l: Line; e: Entry);
begin
  for c: Cluster do
    if s[c] then
      assert !inv[c][l].valid "second invalidation in flight to one cluster and line";
      inv[c][l].valid := true;
      inv[c][l].tid := e;
    end;
  end;
end;

procedure send_ack(c: Cluster; l: Line; k: AckType; e: Entry);
begin
  assert !ack[c][l].valid "second ack in flight from one cluster and line";
  ack[c][l].valid := true;
  ack[c][l].kind := k;
  ack[c][l].tid := e;
end;

procedure make_owner(w: Way; l: Line; c: Cluster; n: Node);
begin
  undefine ways[w];
  ways[w].state := DIR_E;
  ways[w].tag := l;
  ways[w].owner := c;
  ways[w].head := n;
  ways[w].tail := n;
end;

procedure make_shared(w: Way; l: Line; c: Cluster);
begin
  undefine ways[w];
  ways[w].state := DIR_S;
  ways[w].tag := l;
  for d: Cluster do
    ways[w].sharers[d] := false;
  end;
  ways[w].sharers[c] := true;
end;

procedure free_way(w: Way);
begin
  undefine ways[w];
  ways[w].state := DIR_I;
end;


-- DIRECTORY OPERATIONS

-- install a line that is not present: a free way, else the lowest stable S way
-- as victim; returns false when the request must be retried
function install(e: Entry; kind: ReqType): boolean;
var victim_way: Way;
    found: boolean;
    l: Line;
    c: Cluster;
    n: Node;
begin
  l := tst[e].line;
  c := tst[e].requester;
  found := false;

  for w: Way do
    if !found & ways[w].state = DIR_I then
      found := true;
      victim_way := w;
    end;
  end;

  if found then
    if kind = REQ_READ then
      make_shared(victim_way, l, c);
      send_grant(c, l, GNT_SHARED);
    else
      n := alloc_node();
      make_owner(victim_way, l, c, n);
      send_grant(c, l, GNT_EXCLUSIVE);
    end;
    leave_wait(e);
    clear_entry(e);
    return true;
  end;

  for w: Way do
    if !found & ways[w].state = DIR_S & !way_transient(w) then
      found := true;
      victim_way := w;
    end;
  end;

  if !found | evictions_in_use() >= NUM_VICTIMS then
    return false;
  end;

  -- victim acks are counted by this entry, the new line is granted at once
  leave_wait(e);
  tst[e].phase := PH_EVICT;
  tst[e].victim := ways[victim_way].tag;
  tst[e].acks := ways[victim_way].sharers;
  send_inv(ways[victim_way].sharers, ways[victim_way].tag, e);
  if kind = REQ_READ then
    make_shared(victim_way, l, c);
    send_grant(c, l, GNT_SHARED);
  else
    n := alloc_node();
    make_owner(victim_way, l, c, n);
    send_grant(c, l, GNT_EXCLUSIVE);
  end;
  return true;
end;

procedure retry(e: Entry);
begin
  send_grant(tst[e].requester, tst[e].line, GNT_RETRY);
  leave_wait(e);
  clear_entry(e);
end;

procedure do_read(e: Entry);
var l: Line;
    c: Cluster;
    w: Way;
begin
  l := tst[e].line;
  c := tst[e].requester;
  if line_present(l) then
    w := way_of(l);
    if ways[w].state = DIR_S then
      ways[w].sharers[c] := true;
      send_grant(c, l, GNT_SHARED);
    else
      send_grant(c, l, GNT_BUSY);
    end;
    leave_wait(e);
    clear_entry(e);
  else
    if !install(e, REQ_READ) then
      retry(e);
    end;
  end;
end;

procedure do_acquire(e: Entry);
var l: Line;
    c: Cluster;
    w: Way;
    others: ClusterSet;
    n: Node;
begin
  l := tst[e].line;
  c := tst[e].requester;

  if !free_node_exists() then
    retry(e);
    return;
  end;

  if !line_present(l) then
    if !install(e, REQ_ACQUIRE) then
      retry(e);
    end;
    return;
  end;

  w := way_of(l);
  if ways[w].state = DIR_E then
    assert ways[w].owner != c "acquire by the owner";

    -- enqueue writes the waiter into the sentinel and takes a new sentinel
    n := alloc_node();
    nodes[ways[w].tail].waiter := c;
    nodes[ways[w].tail].next := n;
    ways[w].tail := n;
    queue_rank[l][c] := waiters_queued(l) + 1;
    leave_wait(e);
    clear_entry(e);
    return;
  end;

  others := ways[w].sharers;
  others[c] := false;
  if sharer_count(others) = 0 | FAULT = 4 then
    n := alloc_node();
    if FAULT = 4 then
      send_inv(others, l, e);
    end;
    make_owner(w, l, c, n);
    send_grant(c, l, GNT_EXCLUSIVE);
    leave_wait(e);
    if FAULT = 4 & sharer_count(others) != 0 then
      tst[e].phase := PH_EVICT;
      tst[e].victim := l;
      tst[e].acks := others;
    else
      clear_entry(e);
    end;
  else
    leave_wait(e);
    tst[e].phase := PH_INV;
    tst[e].acks := others;
    tst[e].node := alloc_node();
    send_inv(others, l, e);
  end;
end;

procedure do_release(e: Entry);
var l: Line;
    c: Cluster;
    w: Way;
    h: Node;
begin
  l := tst[e].line;
  c := tst[e].requester;
  assert line_present(l) "release of a line not present";
  w := way_of(l);
  assert ways[w].state = DIR_E & ways[w].owner = c "release by a cluster that does not own the line";

  h := ways[w].head;
  if h = ways[w].tail then
    free_node(h);
    free_way(w);
    send_grant(c, l, GNT_RELEASED);
    leave_wait(e);
    clear_entry(e);
  else
    -- the head node is freed here, so the second TST update must carry its
    -- waiter and next pointer to the handoff completion
    leave_wait(e);
    tst[e].phase := PH_HANDOFF;
    cover "handoff" true;
    tst[e].waiter := nodes[h].waiter;
    tst[e].next := nodes[h].next;
    free_node(h);
    if FAULT = 3 then
      undefine tst[e].next;
    end;
    assert !fwd[c][l].valid "second forward in flight";
    fwd[c][l].valid := true;
    fwd[c][l].tid := e;
    fwd[c][l].waiter := tst[e].waiter;
  end;
end;


-- CLUSTER REQUESTS

ruleset c: Cluster; l: Line do

  rule "cluster reads"
    cache[c][l].state = C_I & cache[c][l].pend = P_NONE & outstanding(c) < MAX_OUTSTANDING
  ==>
  begin
    cache[c][l].pend := P_READ;
    cache[c][l].no_cache := false;
    req[c][l] := true;
  end;

  rule "cluster acquires"
    cache[c][l].state != C_E & cache[c][l].pend = P_NONE & outstanding(c) < MAX_OUTSTANDING
  ==>
  begin
    cache[c][l].pend := P_ACQUIRE;
    req[c][l] := true;
  end;

  -- the interface has no message for it, so a shared copy goes silently
  rule "cluster drops a shared copy"
    cache[c][l].state = C_S
  ==>
  begin
    cache[c][l].state := C_I;
  end;

  rule "cluster releases"
    cache[c][l].state = C_E & cache[c][l].pend = P_NONE & outstanding(c) < MAX_OUTSTANDING
  ==>
  begin
    cache[c][l].state := C_I;
    cache[c][l].pend := P_RELEASE;
    req[c][l] := true;
  end;

end;


-- DIRECTORY

ruleset c: Cluster; l: Line do

  rule "request accepted"
    req[c][l] & free_entry_exists()
  ==>
  var e: Entry;
  begin
    for f: Entry do
      if !tst[f].busy then
        e := f;
      end;
    end;
    undefine tst[e];
    tst[e].busy := true;
    tst[e].phase := PH_WAIT;
    tst[e].rank := waiting_count() - 1;
    tst[e].line := l;
    tst[e].requester := c;
    switch cache[c][l].pend
      case P_READ: tst[e].kind := REQ_READ;
      case P_ACQUIRE: tst[e].kind := REQ_ACQUIRE;
      case P_RELEASE: tst[e].kind := REQ_RELEASE;
    else
      error "request without a pending operation";
    end;
    req[c][l] := false;
  end;

end;

ruleset e: Entry do

  rule "request processed"
    tst[e].busy & tst[e].phase = PH_WAIT & !line_blocked(e)
  ==>
  begin
    switch tst[e].kind
      case REQ_READ: do_read(e);
      case REQ_ACQUIRE: do_acquire(e);
      case REQ_RELEASE: do_release(e);
    end;
  end;

end;

ruleset c: Cluster; l: Line do

  rule "ack received"
    ack[c][l].valid
  ==>
  var e: Entry;
      w: Way;
  begin
    e := ack[c][l].tid;
    assert tst[e].busy "ack for a free entry";

    if ack[c][l].kind = ACK_INV then
      assert (tst[e].phase = PH_INV & tst[e].line = l) | (tst[e].phase = PH_EVICT & tst[e].victim = l)
        "invalidation ack for an entry not waiting for it";
      assert tst[e].acks[c] "invalidation ack from a cluster not invalidated";
      tst[e].acks[c] := false;
      if sharer_count(tst[e].acks) = 0 then
        if tst[e].phase = PH_INV then
          w := way_of(l);
          make_owner(w, l, tst[e].requester, tst[e].node);
          send_grant(tst[e].requester, l, GNT_EXCLUSIVE);
        end;
        clear_entry(e);
      end;
    else
      assert tst[e].phase = PH_HANDOFF & tst[e].line = l & tst[e].requester = c
        "handoff ack for an entry not waiting for it";
      w := way_of(l);
      ways[w].owner := tst[e].waiter;
      if FAULT = 3 then
        ways[w].head := ways[w].tail;
      else
        ways[w].head := tst[e].next;
      end;
      assert queue_rank[l][tst[e].waiter] = 1 "line handed to a waiter out of queue order";
      for d: Cluster do
        if queue_rank[l][d] != 0 then
          queue_rank[l][d] := queue_rank[l][d] - 1;
        end;
      end;
      clear_entry(e);
    end;

    undefine ack[c][l];
    ack[c][l].valid := false;
  end;

end;


-- CLUSTER RESPONSES

ruleset c: Cluster; l: Line do

  rule "grant received"
    gnt[c][l] != GNT_NONE
  ==>
  begin
    switch gnt[c][l]
      case GNT_SHARED:
        assert cache[c][l].pend = P_READ "shared grant without a read";
        cover "shared grant used once after an invalidation" cache[c][l].no_cache;
        if cache[c][l].no_cache & FAULT != 2 then
          cache[c][l].state := C_I;
        else
          cache[c][l].state := C_S;
        end;
      case GNT_EXCLUSIVE:
        assert cache[c][l].pend = P_ACQUIRE "exclusive grant without an acquire";
        cache[c][l].state := C_E;
      case GNT_BUSY:
        assert cache[c][l].pend = P_READ & cache[c][l].state = C_I "busy grant without a read";
      case GNT_RELEASED:
        assert cache[c][l].pend = P_RELEASE "released grant without a release";
      case GNT_RETRY:
        assert cache[c][l].pend = P_READ | cache[c][l].pend = P_ACQUIRE "retry grant for a release";
      case GNT_ERROR:
        error "error grant to a well-behaved cluster";
    end;
    cache[c][l].pend := P_NONE;
    undefine cache[c][l].no_cache;
    gnt[c][l] := GNT_NONE;
  end;

  rule "invalidation received"
    inv[c][l].valid
  ==>
  begin
    assert cache[c][l].state != C_E & cache[c][l].pend != P_RELEASE "invalidation to the owner";
    if cache[c][l].state = C_S then
      cache[c][l].state := C_I;
    elsif cache[c][l].pend = P_READ then
      cache[c][l].no_cache := true;
    end;
    send_ack(c, l, ACK_INV, inv[c][l].tid);
    undefine inv[c][l];
    inv[c][l].valid := false;
  end;

  rule "forward received"
    fwd[c][l].valid
  ==>
  begin
    assert cache[c][l].pend = P_RELEASE & cache[c][l].state = C_I "forward without a release";
    assert !handoff[fwd[c][l].waiter][l] "second line handoff in flight";
    handoff[fwd[c][l].waiter][l] := true;
    send_ack(c, l, ACK_HANDOFF, fwd[c][l].tid);
    cache[c][l].pend := P_NONE;
    undefine fwd[c][l];
    fwd[c][l].valid := false;
  end;

  rule "line handed over"
    handoff[c][l]
  ==>
  begin
    assert cache[c][l].pend = P_ACQUIRE & cache[c][l].state = C_I "line handed to a cluster that does not wait";
    cache[c][l].state := C_E;
    cache[c][l].pend := P_NONE;
    handoff[c][l] := false;
  end;

end;


startstate
begin
  for w: Way do
    undefine ways[w];
    ways[w].state := DIR_I;
  end;
  for n: Node do
    undefine nodes[n];
    nodes[n].used := false;
  end;
  for e: Entry do
    undefine tst[e];
    tst[e].busy := false;
  end;
  for c: Cluster do
    for l: Line do
      cache[c][l].state := C_I;
      cache[c][l].pend := P_NONE;
      undefine cache[c][l].no_cache;
      req[c][l] := false;
      gnt[c][l] := GNT_NONE;
      undefine inv[c][l];
      inv[c][l].valid := false;
      undefine fwd[c][l];
      fwd[c][l].valid := false;
      handoff[c][l] := false;
      queue_rank[l][c] := 0;
      undefine ack[c][l];
      ack[c][l].valid := false;
    end;
  end;
end;


-- PROPERTIES

-- a single line has no evictions and, with a node for every cluster, no retries
cover "eviction"
  NUM_LINES = 1 | exists e: Entry do tst[e].busy & tst[e].phase = PH_EVICT endexists;

cover "request waits for a victim"
  NUM_LINES = 1 |
  exists e: Entry do
    exists f: Entry do
      tst[e].busy & tst[e].phase = PH_WAIT & tst[f].busy & tst[f].phase = PH_EVICT & tst[f].victim = tst[e].line
    endexists
  endexists;

-- two clusters give one waiter at most
cover "two waiters queued"
  NUM_CLUSTERS < 3 | exists l: Line do exists c: Cluster do queue_rank[l][c] = 2 endexists endexists;

cover "retry grant"
  NUM_LINES = 1 | exists c: Cluster do exists l: Line do gnt[c][l] = GNT_RETRY endexists endexists;

cover "request held by a full TST"
  (exists c: Cluster do exists l: Line do req[c][l] endexists endexists) & !free_entry_exists();

invariant "at most one owner"
  forall l: Line do
    forall c: Cluster do
      forall d: Cluster do
        (c != d & cache[c][l].state = C_E) -> cache[d][l].state = C_I
      endforall
    endforall
  endforall;

invariant "shared copy covered by the directory"
  forall c: Cluster do
    forall l: Line do
      cache[c][l].state = C_S ->
        ((exists w: Way do
            ways[w].state != DIR_I & ways[w].tag = l &
            ((ways[w].state = DIR_S & ways[w].sharers[c]) | (ways[w].state = DIR_E & ways[w].owner = c))
          endexists) |
         (exists e: Entry do tst[e].busy & tst[e].phase = PH_EVICT & tst[e].victim = l & tst[e].acks[c] endexists))
    endforall
  endforall;

invariant "owner covered by the directory"
  forall c: Cluster do
    forall l: Line do
      cache[c][l].state = C_E ->
        exists w: Way do
          ways[w].state = DIR_E & ways[w].tag = l &
          (ways[w].owner = c |
           exists e: Entry do tst[e].busy & tst[e].phase = PH_HANDOFF & tst[e].line = l & tst[e].waiter = c endexists)
        endexists
    endforall
  endforall;

invariant "waiter nodes accounted"
  forall n: Node do
    nodes[n].used ->
      (exists w: Way do ways[w].state = DIR_E endexists |
       exists e: Entry do tst[e].busy & tst[e].phase = PH_INV & tst[e].node = n endexists)
  endforall;

invariant "every queued waiter waits"
  forall l: Line do
    forall c: Cluster do
      queue_rank[l][c] != 0 ->
        ((cache[c][l].pend = P_ACQUIRE & cache[c][l].state = C_I) |
         exists e: Entry do tst[e].busy & tst[e].phase = PH_HANDOFF & tst[e].line = l & tst[e].waiter = c endexists)
    endforall
  endforall;

liveness "every request answered"
  forall c: Cluster do
    forall l: Line do
      cache[c][l].pend = P_NONE
    endforall
  endforall;
