const
  NUM_CLUSTERS: 3;
  NUM_LINES: 3;
  NUM_WAYS: 2;                 -- one set
  NUM_ENTRIES: 3;              -- TST entries
  NUM_NODES: 3;                -- waiter nodes
  NUM_VICTIMS: 2;              -- victim table slots
  NEW_DEPTH: 2;                -- bank new queue
  INT_DEPTH: 2;                -- bank internal queue
  GRANT_DEPTH: 3;              -- grant queue
  FORWARD_DEPTH: 2;            -- forward queue
  REQUEST_BUDGET: 4;           -- requests the clusters may send in one run
  PRELOAD: 0;                  -- 1: start with the set full, line i in S at cluster i

  -- Fault switches, 0 in the checked model. Each one must give an error.
  --   1 no victim table compare in the bank
  --   2 a read entry retires before its grant has left
  --   3 victim release frees the slot and clears the entry flag in the same cycle
  --   4 the handoff completion reads the freed head node instead of the entry
  --   5 port 0's head is always taken first, whatever the arrival order
  --   6 the last victim ack starts no victim release
  --   7 victim release clears the entry flag in stage 2, a cycle before a late bounce arrives
  FAULT: 0;

  -- 1 adds a second match address for the victim line in the TST. The RTL has none and relies on the
  -- victim table compare alone.
  SECOND_MATCH: 0;

type
  Cluster: scalarset(NUM_CLUSTERS);
  Line: scalarset(NUM_LINES);
  Way: 0..NUM_WAYS-1;
  Entry: 0..NUM_ENTRIES-1;
  Node: 0..NUM_NODES-1;
  Slot: 0..NUM_VICTIMS-1;
  Port: 0..1;
  Budget: 0..REQUEST_BUDGET;
  ClusterSet: array[Cluster] of boolean;

  WayState: enum { WAY_I, WAY_S, WAY_E, WAY_T };
  ReqType: enum { REQ_READ, REQ_ACQUIRE, REQ_RELEASE };
  EntryState: enum { ST_WAIT, ST_READY, ST_BANK, ST_HOLD };
  OpType: enum { OP_REQUEST, OP_ACQUIRE_DONE, OP_HANDOFF_DONE };
  GrantType: enum { GNT_NONE, GNT_SHARED, GNT_EXCLUSIVE, GNT_BUSY, GNT_RELEASED, GNT_RETRY, GNT_ERROR };
  Bounce: enum { BOUNCE_NONE, BOUNCE_BLOCKER, BOUNCE_FREE };
  CacheState: enum { C_I, C_S, C_E };
  PendType: enum { P_NONE, P_READ, P_ACQUIRE, P_RELEASE };

  WayRec: record
    state: WayState;
    tag: Line;
    sharers: ClusterSet;       -- S
    owner: Cluster;            -- E and T
    head: Node;                -- E and T
    tail: Node;                -- E and T
  end;

  NodeRec: record
    free: boolean;
    waiter: Cluster;
    next: Node;
  end;

  EntryRec: record
    valid: boolean;
    line: Line;
    kind: ReqType;
    requester: Cluster;
    state: EntryState;
    op: OpType;                -- READY and BANK
    wait_on: Entry;            -- WAIT
    has_next: boolean;
    grant_due: boolean;
    grant_gone: boolean;
    inv_wait: boolean;
    victim: boolean;
    handoff_wait: boolean;
    ack_count: 0..NUM_CLUSTERS;
    victim_line: Line;         -- aux with victim
    aux_valid: boolean;        -- aux with the head waiter, from U5
    aux_waiter: Cluster;
    aux_next: Node;
    order: 0..NUM_ENTRIES;     -- ghost: earlier same-line requests not yet applied
    applied: boolean;          -- ghost: the request operation has been applied
  end;

  SlotRec: record
    valid: boolean;
    line: Line;
    entry: Entry;
  end;

  StageRec: record
    valid: boolean;
    entry: Entry;
    victim_hit: boolean;       -- cycle 3 compare
    blocker: Entry;
    node_free: boolean;        -- cycle 3 priority encoder
    node: Node;
  end;

  Stage5Rec: record
    valid: boolean;
    entry: Entry;
    write: boolean;            -- enqueue: waiter SRAM write
    write_node: Node;
    write_waiter: Cluster;
    write_next: Node;
    read: boolean;             -- handoff: waiter read data into forward and U5
    read_waiter: Cluster;
    read_next: Node;
    forward: boolean;          -- a forward queue entry to make visible
    grant: boolean;            -- a grant queue entry to make visible
  end;

  UpdateRec: record
    valid: boolean;
    entry: Entry;
    bounce: Bounce;
    blocker: Entry;
    grant_due: boolean;
    inv_wait: boolean;
    victim: boolean;
    victim_line: Line;
    handoff_wait: boolean;
  end;

  Update5Rec: record
    valid: boolean;
    entry: Entry;
    waiter: Cluster;
    next: Node;
  end;

  GrantRec: record
    visible: boolean;
    entry: Entry;
    dest: Cluster;
    line: Line;
    kind: GrantType;
  end;

  GrantOut: record
    valid: boolean;
    grant: GrantRec;
  end;

  ForwardRec: record
    visible: boolean;
    is_inv: boolean;
    tid: Entry;
    line: Line;
    vector: ClusterSet;        -- invalidation
    dest: Cluster;             -- forward: releasing owner
    waiter: Cluster;           -- forward: from the waiter SRAM in cycle 5
  end;

  ForwardOut: record
    valid: boolean;
    flit: ForwardRec;
  end;

  PortRec: record
    valid: boolean;
    cluster: Cluster;
    fresh: boolean;            -- arrived since the last clock edge
    order: 0..NUM_ENTRIES+1;   -- ghost: earlier same-line requests not yet applied
  end;

  PipeRec: record
    valid: boolean;
    entry: Entry;
  end;

  CacheRec: record
    state: CacheState;
  end;

  PendRec: record
    kind: PendType;
    line: Line;
    no_cache: boolean;         -- read only
  end;

  FwdMsg: record
    valid: boolean;
    tid: Entry;
    line: Line;
    waiter: Cluster;
  end;

  InvMsg: record
    valid: boolean;
    tid: Entry;
  end;

  AckMsg: record
    valid: boolean;
    tid: Entry;
  end;

  AckLatch: record
    valid: boolean;
    handoff: boolean;
    tid: Entry;
  end;

var
  -- directory of the set
  ways: array[Way] of WayRec;
  nodes: array[Node] of NodeRec;
  slots: array[Slot] of SlotRec;

  -- TST
  tst: array[Entry] of EntryRec;
  new_credits: 0..NEW_DEPTH;
  int_credits: 0..INT_DEPTH;
  internal_out: PipeRec;       -- internal output register, at the bank queue a cycle later
  release1: PipeRec;           -- victim release, stage 1
  release2: PipeRec;           -- victim release, stage 2
  release3: PipeRec;           -- victim release, stage 3

  -- bank
  new_queue: array[0..NEW_DEPTH-1] of Entry;
  new_count: 0..NEW_DEPTH;
  int_queue: array[0..INT_DEPTH-1] of Entry;
  int_count: 0..INT_DEPTH;
  new_credit_pulse: boolean;
  int_credit_pulse: boolean;
  dispatched: boolean;         -- dispatched in the previous cycle
  stage3: StageRec;
  stage4: StageRec;
  stage5: Stage5Rec;
  update4: UpdateRec;          -- outcome registered at the end of cycle 4
  update5: Update5Rec;         -- waiter data registered at the end of cycle 5
  update4_out: UpdateRec;      -- U4 on the update bus, registered at the end of cycle 5
  update5_out: Update5Rec;     -- U5 on the update bus, a cycle later
  grant_queue: array[0..GRANT_DEPTH-1] of GrantRec;
  grant_entries: 0..GRANT_DEPTH;
  grant_reserved: 0..GRANT_DEPTH;   -- entries plus reservations
  forward_queue: array[0..FORWARD_DEPTH-1] of ForwardRec;
  forward_entries: 0..FORWARD_DEPTH;
  forward_reserved: 0..FORWARD_DEPTH;

  -- egress
  grant_out: GrantOut;
  forward_out: ForwardOut;
  grant_credit: boolean;
  forward_credit: boolean;

  -- ports
  port: array[Port] of PortRec;
  port1_older: boolean;        -- with both heads valid, port 1's arrived first
  ack_in: AckLatch;

  -- clusters and mesh
  cache: array[Cluster] of array[Line] of CacheRec;
  pend: array[Cluster] of PendRec;
  gnt: array[Cluster] of GrantType;
  fwd: array[Cluster] of FwdMsg;
  handoff: array[Cluster] of boolean;     -- line from the releaser, for pend[c].line
  inv: array[Cluster] of array[Line] of InvMsg;
  handoff_ack: array[Cluster] of array[Line] of AckMsg;
  budget: Budget;
  finished: boolean;

  -- ghost: position in the waiter queue, 1 at the head
  queue_rank: array[Line] of array[Cluster] of 0..NUM_CLUSTERS;


-- FUNCTIONS

function slice_idle(): boolean;
begin
  return !port[0].valid & !port[1].valid & !ack_in.valid &
         (forall e: Entry do !tst[e].valid endforall) &
         !internal_out.valid & !release1.valid & !release2.valid & !release3.valid &
         new_count = 0 & int_count = 0 & !new_credit_pulse & !int_credit_pulse & !dispatched &
         !stage3.valid & !stage4.valid & !stage5.valid & !update4.valid & !update5.valid &
         !update4_out.valid & !update5_out.valid &
         grant_entries = 0 & forward_entries = 0 & !grant_out.valid & !forward_out.valid;
end;

function cluster_idle(): boolean;
begin
  return forall c: Cluster do
           pend[c].kind = P_NONE & gnt[c] = GNT_NONE & !fwd[c].valid & !handoff[c] &
           forall l: Line do
             cache[c][l].state != C_E & !inv[c][l].valid & !handoff_ack[c][l].valid
           endforall
         endforall;
end;

function count_set(s: ClusterSet): 0..NUM_CLUSTERS;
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

procedure clear_entry(e: Entry);
begin
  undefine tst[e];
  tst[e].valid := false;
end;

procedure clear_way(w: Way);
begin
  undefine ways[w];
  ways[w].state := WAY_I;
end;

procedure free_node(n: Node);
begin
  assert !nodes[n].free "freeing a free node";
  nodes[n].free := true;
  if FAULT != 4 then
    undefine nodes[n].waiter;
    undefine nodes[n].next;
  end;
end;

procedure push_grant(e: Entry; c: Cluster; l: Line; g: GrantType);
begin
  assert grant_entries < GRANT_DEPTH "grant queue overflow";
  grant_queue[grant_entries].visible := false;
  grant_queue[grant_entries].entry := e;
  grant_queue[grant_entries].dest := c;
  grant_queue[grant_entries].line := l;
  grant_queue[grant_entries].kind := g;
  grant_entries := grant_entries + 1;
end;

procedure push_inv(e: Entry; l: Line; v: ClusterSet);
begin
  assert forward_entries < FORWARD_DEPTH "forward queue overflow";
  undefine forward_queue[forward_entries];
  forward_queue[forward_entries].visible := false;
  forward_queue[forward_entries].is_inv := true;
  forward_queue[forward_entries].tid := e;
  forward_queue[forward_entries].line := l;
  forward_queue[forward_entries].vector := v;
  forward_entries := forward_entries + 1;
end;

procedure push_forward(e: Entry; l: Line; c: Cluster);
begin
  assert forward_entries < FORWARD_DEPTH "forward queue overflow";
  undefine forward_queue[forward_entries];
  forward_queue[forward_entries].visible := false;
  forward_queue[forward_entries].is_inv := false;
  forward_queue[forward_entries].tid := e;
  forward_queue[forward_entries].line := l;
  forward_queue[forward_entries].dest := c;
  forward_entries := forward_entries + 1;
end;

-- ghost order: the request operation of e takes effect now
procedure apply_request(e: Entry);
begin
  assert !tst[e].applied "request applied twice";
  assert tst[e].order = 0 "request applied before an earlier request to its line";
  for f: Entry do
    if f != e & tst[f].valid & !tst[f].applied & tst[f].line = tst[e].line then
      assert tst[f].order > 0 "order of same-line requests";
      tst[f].order := tst[f].order - 1;
    end;
  end;
  for p: Port do
    if port[p].valid & pend[port[p].cluster].line = tst[e].line then
      assert port[p].order > 0 "order of same-line requests";
      port[p].order := port[p].order - 1;
    end;
  end;
  tst[e].applied := true;
  undefine tst[e].order;
end;

-- a request flit into a port's head register
procedure arrive(c: Cluster; p: Port);
var q: Port;
    n: 0..NUM_ENTRIES+1;
begin
  q := 1 - p;
  n := 0;
  for f: Entry do
    if tst[f].valid & !tst[f].applied & tst[f].line = pend[c].line then
      n := n + 1;
    end;
  end;
  port[p].valid := true;
  port[p].cluster := c;
  port[p].fresh := true;
  if port[q].valid then
    if port[q].fresh & p = 0 then
      -- same cycle, port 0 first
      port1_older := false;
      if pend[port[q].cluster].line = pend[c].line then
        port[q].order := port[q].order + 1;
      end;
    else
      port1_older := (q = 1);
      if pend[port[q].cluster].line = pend[c].line then
        n := n + 1;
      end;
    end;
  end;
  port[p].order := n;
end;


-- BANK OPERATION (cycle 4)

procedure bank_cycle4(s: StageRec);
var e: Entry;
    l: Line;
    c: Cluster;
    hit: boolean;
    w: Way;
    found: boolean;
    victim_way: Way;
    victim_found: boolean;
    slot_found: boolean;
    free_slot: Slot;
    others: ClusterSet;
    grant: GrantType;
    made_forward: boolean;
    n: Node;
begin
  e := s.entry;
  l := tst[e].line;
  c := tst[e].requester;
  assert tst[e].valid & tst[e].state = ST_BANK "bank operation for an entry not in BANK";

  grant := GNT_NONE;
  made_forward := false;
  undefine update4;
  update4.valid := true;
  update4.entry := e;
  update4.bounce := BOUNCE_NONE;
  update4.grant_due := false;
  update4.inv_wait := false;
  update4.victim := false;
  update4.handoff_wait := false;
  undefine stage5;
  stage5.valid := false;
  stage5.write := false;
  stage5.read := false;
  stage5.forward := false;
  stage5.grant := false;

  hit := false;
  for v: Way do
    if ways[v].state != WAY_I & ways[v].tag = l then
      hit := true;
      w := v;
    end;
  end;

  if tst[e].op = OP_REQUEST then

    if s.victim_hit & FAULT != 1 then
      update4.bounce := BOUNCE_BLOCKER;
      update4.blocker := s.blocker;
    elsif hit & ways[w].state = WAY_T then
      update4.bounce := BOUNCE_FREE;
    else
      apply_request(e);

      -- way for a miss: lowest I, else lowest S as victim
      found := false;
      victim_found := false;
      if !hit then
        for v: Way do
          if !found & ways[v].state = WAY_I then
            found := true;
            w := v;
          end;
        end;
        if !found then
          for v: Way do
            if !victim_found & ways[v].state = WAY_S then
              victim_found := true;
              victim_way := v;
            end;
          end;
        end;
      end;
      slot_found := false;
      for v: Slot do
        if !slot_found & !slots[v].valid then
          slot_found := true;
          free_slot := v;
        end;
      end;

      switch tst[e].kind
      case REQ_READ:
        if hit then
          if ways[w].state = WAY_S then
            ways[w].sharers[c] := true;
            grant := GNT_SHARED;
          else
            grant := GNT_BUSY;
          end;
        elsif found then
          undefine ways[w];
          ways[w].state := WAY_S;
          ways[w].tag := l;
          for d: Cluster do ways[w].sharers[d] := false; end;
          ways[w].sharers[c] := true;
          grant := GNT_SHARED;
        elsif victim_found & slot_found then
          slots[free_slot].valid := true;
          slots[free_slot].line := ways[victim_way].tag;
          slots[free_slot].entry := e;
          push_inv(e, ways[victim_way].tag, ways[victim_way].sharers);
          made_forward := true;
          update4.victim := true;
          update4.victim_line := ways[victim_way].tag;
          w := victim_way;
          undefine ways[w];
          ways[w].state := WAY_S;
          ways[w].tag := l;
          for d: Cluster do ways[w].sharers[d] := false; end;
          ways[w].sharers[c] := true;
          grant := GNT_SHARED;
        else
          grant := GNT_RETRY;
        end;

      case REQ_ACQUIRE:
        if hit & ways[w].state = WAY_E & ways[w].owner = c then
          grant := GNT_ERROR;
        elsif !s.node_free then
          grant := GNT_RETRY;
        elsif hit & ways[w].state = WAY_E then
          -- enqueue into the sentinel, which is written in cycle 5
          n := s.node;
          nodes[n].free := false;
          stage5.write := true;
          stage5.write_node := ways[w].tail;
          stage5.write_waiter := c;
          stage5.write_next := n;
          ways[w].tail := n;
          queue_rank[l][c] := waiters_queued(l) + 1;
        elsif hit then
          others := ways[w].sharers;
          others[c] := false;
          n := s.node;
          nodes[n].free := false;
          undefine ways[w];
          ways[w].tag := l;
          ways[w].owner := c;
          ways[w].head := n;
          ways[w].tail := n;
          if count_set(others) = 0 then
            ways[w].state := WAY_E;
            grant := GNT_EXCLUSIVE;
          else
            ways[w].state := WAY_T;
            push_inv(e, l, others);
            made_forward := true;
            update4.inv_wait := true;
          end;
        elsif found | (victim_found & slot_found) then
          if !found then
            slots[free_slot].valid := true;
            slots[free_slot].line := ways[victim_way].tag;
            slots[free_slot].entry := e;
            push_inv(e, ways[victim_way].tag, ways[victim_way].sharers);
            made_forward := true;
            update4.victim := true;
            update4.victim_line := ways[victim_way].tag;
            w := victim_way;
          end;
          n := s.node;
          nodes[n].free := false;
          undefine ways[w];
          ways[w].state := WAY_E;
          ways[w].tag := l;
          ways[w].owner := c;
          ways[w].head := n;
          ways[w].tail := n;
          grant := GNT_EXCLUSIVE;
        else
          grant := GNT_RETRY;
        end;

      case REQ_RELEASE:
        if hit & ways[w].state = WAY_E & ways[w].owner = c then
          n := ways[w].head;
          if n = ways[w].tail then
            free_node(n);
            clear_way(w);
            grant := GNT_RELEASED;
          else
            -- waiter SRAM read at the end of cycle 4, the head node freed with it
            stage5.read := true;
            stage5.read_waiter := nodes[n].waiter;
            stage5.read_next := nodes[n].next;
            free_node(n);
            ways[w].state := WAY_T;
            push_forward(e, l, c);
            made_forward := true;
            update4.handoff_wait := true;
          end;
        else
          grant := GNT_ERROR;
        end;
      end;
    end;

  elsif tst[e].op = OP_ACQUIRE_DONE then
    assert hit & ways[w].state = WAY_T & ways[w].owner = c "acquire completion without its T way";
    ways[w].state := WAY_E;
    grant := GNT_EXCLUSIVE;

  else
    assert hit & ways[w].state = WAY_T "handoff completion without its T way";
    assert tst[e].aux_valid "handoff completion before the second update";
    assert queue_rank[l][tst[e].aux_waiter] = 1 "line handed to a waiter out of queue order";
    for d: Cluster do
      if queue_rank[l][d] != 0 then
        queue_rank[l][d] := queue_rank[l][d] - 1;
      end;
    end;
    ways[w].state := WAY_E;
    if FAULT = 4 then
      ways[w].owner := nodes[ways[w].head].waiter;
      ways[w].head := nodes[ways[w].head].next;
    else
      ways[w].owner := tst[e].aux_waiter;
      ways[w].head := tst[e].aux_next;
    end;
  end;

  assert grant != GNT_ERROR "error grant to a well-behaved cluster";
  cover "retry grant" grant = GNT_RETRY;
  cover "eviction" update4.victim;
  cover "two waiters queued" waiters_queued(l) = 2;

  -- response queues: entries are made visible in cycle 5, when unused reservations are returned
  if grant != GNT_NONE then
    push_grant(e, c, l, grant);
    update4.grant_due := true;
  end;
  stage5.valid := true;
  stage5.entry := e;
  stage5.forward := made_forward;
  stage5.grant := grant != GNT_NONE;
end;


-- CLOCK

procedure clock();
var old: array[Entry] of EntryRec;
    old_stage3: StageRec;
    old_stage4: StageRec;
    old_stage5: Stage5Rec;
    old_update4: UpdateRec;
    old_update5: Update5Rec;
    old_update4_out: UpdateRec;
    old_update5_out: Update5Rec;
    old_internal: PipeRec;
    old_release1: PipeRec;
    old_release2: PipeRec;
    old_release3: PipeRec;
    old_dispatched: boolean;
    old_new_pulse: boolean;
    old_int_pulse: boolean;
    old_new_count: 0..NEW_DEPTH;
    old_int_count: 0..INT_DEPTH;
    e: Entry;
    k: Entry;
    free_count: 0..NUM_ENTRIES;
    accept: array[Port] of boolean;
    older: Port;
    alloc: array[Port] of Entry;
    primary_found: boolean;
    primary: Entry;
    victim_seen: boolean;
    secondary_found: boolean;
    secondary: Entry;
    l: Line;
    c: Cluster;
    picked: boolean;
    pick: Entry;
    ack_entry: Entry;
    victim_hit: boolean;
    blocker: Entry;
    node_found: boolean;
    node: Node;
    release_slot: boolean;
begin
  old := tst;
  old_stage3 := stage3;
  old_stage4 := stage4;
  old_stage5 := stage5;
  old_update4 := update4;
  old_update5 := update5;
  old_update4_out := update4_out;
  old_update5_out := update5_out;
  old_internal := internal_out;
  old_release1 := release1;
  old_release2 := release2;
  old_release3 := release3;
  old_dispatched := dispatched;
  old_new_pulse := new_credit_pulse;
  old_int_pulse := int_credit_pulse;
  old_new_count := new_count;
  old_int_count := int_count;

  assert !(old_stage3.valid & old_stage4.valid) "cycle 3 and cycle 4 of two operations together";
  assert !(old_stage4.valid & old_stage5.valid & old_stage5.write) "waiter read and write in one cycle";

  -- EGRESS AT THE PORTS

  if grant_out.valid then
    e := grant_out.grant.entry;
    assert tst[e].valid & tst[e].grant_due & !tst[e].grant_gone "grant left for an entry not expecting it";
    tst[e].grant_gone := true;
    c := grant_out.grant.dest;
    assert gnt[c] = GNT_NONE "second grant in flight to one cluster";
    gnt[c] := grant_out.grant.kind;
  end;
  if forward_out.valid then
    e := forward_out.flit.tid;
    l := forward_out.flit.line;
    if forward_out.flit.is_inv then
      assert tst[e].valid & (tst[e].inv_wait | tst[e].victim) & tst[e].ack_count = 0
        "invalidation left for an entry not expecting it";
      tst[e].ack_count := count_set(forward_out.flit.vector);
      for d: Cluster do
        if forward_out.flit.vector[d] then
          assert !inv[d][l].valid "second invalidation in flight to one cluster and line";
          inv[d][l].valid := true;
          inv[d][l].tid := e;
        end;
      end;
    else
      assert tst[e].valid & tst[e].handoff_wait "forward left for an entry not expecting it";
      c := forward_out.flit.dest;
      assert !fwd[c].valid "second forward in flight to one cluster";
      fwd[c].valid := true;
      fwd[c].tid := e;
      fwd[c].line := l;
      fwd[c].waiter := forward_out.flit.waiter;
    end;
  end;

  -- load the output registers
  undefine grant_out;
  grant_out.valid := false;
  if grant_entries > 0 & grant_credit & grant_queue[0].visible then
    grant_out.valid := true;
    grant_out.grant := grant_queue[0];
    for i: 0..GRANT_DEPTH-2 do
      if i + 1 < grant_entries then
        grant_queue[i] := grant_queue[i+1];
      else
        undefine grant_queue[i];
      end;
    end;
    undefine grant_queue[GRANT_DEPTH-1];
    grant_entries := grant_entries - 1;
    grant_reserved := grant_reserved - 1;
    grant_credit := false;
  end;
  undefine forward_out;
  forward_out.valid := false;
  if forward_entries > 0 & forward_credit then
    if forward_queue[0].visible then
      forward_out.valid := true;
      forward_out.flit := forward_queue[0];
      for i: 0..FORWARD_DEPTH-2 do
        if i + 1 < forward_entries then
          forward_queue[i] := forward_queue[i+1];
        else
          undefine forward_queue[i];
        end;
      end;
      undefine forward_queue[FORWARD_DEPTH-1];
      forward_entries := forward_entries - 1;
      forward_reserved := forward_reserved - 1;
      forward_credit := false;
    end;
  end;

  -- TST: BANK UPDATES

  if old_update4_out.valid then
    e := old_update4_out.entry;
    assert tst[e].valid & tst[e].state = ST_BANK "U4 for an entry not in BANK";
    switch old_update4_out.bounce
    case BOUNCE_BLOCKER:
      assert tst[old_update4_out.blocker].valid "bounce names a free entry";
      cover "victim table bounce" true;
      tst[e].state := ST_WAIT;
      tst[e].wait_on := old_update4_out.blocker;
      undefine tst[e].op;
    case BOUNCE_FREE:
      error "a request met a way in T";
      tst[e].state := ST_READY;
      tst[e].op := OP_REQUEST;
    else
      tst[e].state := ST_HOLD;
      undefine tst[e].op;
      tst[e].grant_due := old_update4_out.grant_due;
      tst[e].inv_wait := old_update4_out.inv_wait;
      tst[e].victim := old_update4_out.victim;
      if old_update4_out.victim then
        tst[e].victim_line := old_update4_out.victim_line;
      end;
      tst[e].handoff_wait := old_update4_out.handoff_wait;
      if old_update4_out.inv_wait | old_update4_out.victim then
        tst[e].ack_count := 0;
      end;
    end;
  end;
  undefine update4_out;
  update4_out.valid := false;
  if old_update4.valid then
    update4_out := old_update4;
  end;
  undefine update4;
  update4.valid := false;

  if old_update5_out.valid then
    e := old_update5_out.entry;
    assert tst[e].valid & tst[e].handoff_wait "U5 for an entry without a handoff";
    tst[e].aux_valid := true;
    tst[e].aux_waiter := old_update5_out.waiter;
    tst[e].aux_next := old_update5_out.next;
  end;
  undefine update5_out;
  update5_out.valid := false;
  if old_update5.valid then
    update5_out := old_update5;
  end;
  undefine update5;
  update5.valid := false;

  -- TST: ACK PORT

  undefine release1;
  release1.valid := false;
  if ack_in.valid then
    ack_entry := ack_in.tid;
    if ack_in.handoff then
      assert tst[ack_entry].valid & tst[ack_entry].handoff_wait "handoff ack dropped";
      tst[ack_entry].handoff_wait := false;
      tst[ack_entry].state := ST_READY;
      tst[ack_entry].op := OP_HANDOFF_DONE;
      cover "handoff ack" true;
    else
      assert tst[ack_entry].valid & tst[ack_entry].ack_count != 0 "invalidation ack dropped";
      tst[ack_entry].ack_count := tst[ack_entry].ack_count - 1;
      if tst[ack_entry].ack_count = 0 then
        if tst[ack_entry].inv_wait then
          assert tst[ack_entry].state = ST_HOLD "last ack before U4";
          tst[ack_entry].inv_wait := false;
          tst[ack_entry].state := ST_READY;
          tst[ack_entry].op := OP_ACQUIRE_DONE;
          cover "acquire completion" true;
        else
          assert tst[ack_entry].victim "last ack for an entry without invalidation";
          cover "victim release" true;
          if FAULT != 6 then
            release1.valid := true;
            release1.entry := ack_entry;
          end;
        end;
        undefine tst[ack_entry].ack_count;
      end;
    end;
    undefine ack_in;
    ack_in.valid := false;
  end;

  -- victim release stage 3 clears the entry flag
  undefine release3;
  release3.valid := false;
  if old_release3.valid then
    tst[old_release3.entry].victim := false;
    undefine tst[old_release3.entry].victim_line;
  end;
  if old_release2.valid then
    if FAULT = 7 then
      tst[old_release2.entry].victim := false;
      undefine tst[old_release2.entry].victim_line;
    else
      release3 := old_release2;
    end;
  end;
  undefine release2;
  release2.valid := false;
  if old_release1.valid then
    release2 := old_release1;
  end;
  if FAULT = 3 & release1.valid then
    tst[release1.entry].victim := false;
    undefine tst[release1.entry].victim_line;
  end;

  -- TST: RETIRE AND WAKE

  for f: Entry do
    if old[f].valid then
      if old[f].state = ST_HOLD &
         (!old[f].grant_due | old[f].grant_gone | (FAULT = 2 & old[f].kind = REQ_READ)) &
         !old[f].inv_wait & !old[f].victim & !old[f].handoff_wait then
        assert old[f].applied "entry retired before its request took effect";
        clear_entry(f);
      elsif old[f].state = ST_WAIT then
        if !old[old[f].wait_on].valid then
          tst[f].state := ST_READY;
          tst[f].op := OP_REQUEST;
          undefine tst[f].wait_on;
        end;
      end;
    end;
  end;

  -- TST: INTERNAL PICKER

  if old_int_pulse then
    int_credits := int_credits + 1;
  end;
  if old_new_pulse then
    new_credits := new_credits + 1;
  end;
  picked := false;
  if int_credits > 0 then
    for f: Entry do
      if !picked & old[f].valid & old[f].state = ST_READY & old[f].op != OP_REQUEST then
        picked := true;
        pick := f;
      end;
    end;
    for f: Entry do
      if !picked & old[f].valid & old[f].state = ST_READY then
        picked := true;
        pick := f;
      end;
    end;
  end;
  undefine internal_out;
  internal_out.valid := false;
  if picked then
    int_credits := int_credits - 1;
    tst[pick].state := ST_BANK;
    internal_out.valid := true;
    internal_out.entry := pick;
  end;

  -- TST: MATCH AND ALLOCATION (cycle 1)

  free_count := 0;
  for f: Entry do
    if !old[f].valid then
      free_count := free_count + 1;
    end;
  end;
  -- the older head goes when ready; the younger would go with it only to another bank
  if port[0].valid & port[1].valid then
    older := 0;
    if port1_older & FAULT != 5 then
      older := 1;
    end;
  elsif port[1].valid then
    older := 1;
  else
    older := 0;
  end;
  accept[0] := false;
  accept[1] := false;
  accept[older] := port[older].valid & free_count >= 1 & new_credits >= 1;

  -- port 0 takes the lowest free index, port 1 the highest
  for f: Entry do
    if !old[f].valid then
      alloc[1] := f;
    end;
    if !old[NUM_ENTRIES-1-f].valid then
      alloc[0] := NUM_ENTRIES-1-f;
    end;
  end;

  cover "request stalled by a full TST" (port[0].valid | port[1].valid) & free_count = 0;
  cover "port 1 accepted" accept[1];
  cover "port 1 taken ahead of a port 0 head" accept[1] & port[0].valid;
  -- needs three entries
  cover "dispatch held by the response queues"
    NUM_ENTRIES < 3 |
    ((old_int_count > 0 | old_new_count > 0) & !old_dispatched &
     (grant_reserved = GRANT_DEPTH | forward_reserved = FORWARD_DEPTH));
  cover "three grants queued" NUM_ENTRIES < 3 | grant_entries = GRANT_DEPTH;

  for p: Port do
    if accept[p] then
      e := alloc[p];
      c := port[p].cluster;
      l := pend[c].line;
      primary_found := false;
      victim_seen := false;
      secondary_found := false;
      for f: Entry do
        if old[f].valid & !old[f].has_next & old[f].line = l then
          assert !primary_found "two chain tails for one line";
          primary_found := true;
          primary := f;
        end;
        if old[f].valid & old[f].victim & old[f].victim_line = l then
          victim_seen := true;
          if SECOND_MATCH = 1 then
            assert !secondary_found "two victim matches for one line";
            secondary_found := true;
            secondary := f;
          end;
        end;
      end;
      undefine tst[e];
      tst[e].valid := true;
      tst[e].line := l;
      tst[e].requester := c;
      switch pend[c].kind
      case P_READ: tst[e].kind := REQ_READ;
      case P_ACQUIRE: tst[e].kind := REQ_ACQUIRE;
      case P_RELEASE: tst[e].kind := REQ_RELEASE;
      end;
      tst[e].has_next := false;
      tst[e].grant_due := false;
      tst[e].grant_gone := false;
      tst[e].inv_wait := false;
      tst[e].victim := false;
      tst[e].handoff_wait := false;
      tst[e].aux_valid := false;
      tst[e].applied := false;
      tst[e].order := port[p].order;
      cover "request for a victim line at allocation" victim_seen & !primary_found;
      if primary_found then
        cover "primary match" true;
        tst[e].state := ST_WAIT;
        tst[e].wait_on := primary;
        tst[primary].has_next := true;
      elsif secondary_found then
        tst[e].state := ST_WAIT;
        tst[e].wait_on := secondary;
      else
        tst[e].state := ST_BANK;
        tst[e].op := OP_REQUEST;
        new_credits := new_credits - 1;
        assert new_count < NEW_DEPTH "new queue overflow";
        new_queue[new_count] := e;
        new_count := new_count + 1;
      end;
      undefine port[p];
      port[p].valid := false;
    end;
  end;
  for p: Port do
    if port[p].valid then
      port[p].fresh := false;
    end;
  end;
  if !(port[0].valid & port[1].valid) then
    port1_older := false;
  end;

  -- BANK: INTERNAL QUEUE WRITE

  if old_internal.valid then
    assert int_count < INT_DEPTH "internal queue overflow";
    int_queue[int_count] := old_internal.entry;
    int_count := int_count + 1;
  end;

  -- BANK: CYCLE 5

  undefine stage5;
  stage5.valid := false;
  if old_stage5.valid then
    if old_stage5.write then
      nodes[old_stage5.write_node].waiter := old_stage5.write_waiter;
      nodes[old_stage5.write_node].next := old_stage5.write_next;
    end;
    if old_stage5.forward then
      for i: 0..FORWARD_DEPTH-1 do
        if i < forward_entries then
          if forward_queue[i].tid = old_stage5.entry & !forward_queue[i].visible then
            forward_queue[i].visible := true;
            if !forward_queue[i].is_inv then
              assert old_stage5.read "forward without its waiter read";
              forward_queue[i].waiter := old_stage5.read_waiter;
              assert queue_rank[forward_queue[i].line][old_stage5.read_waiter] = 1 "forward names a waiter out of queue order";
            end;
          end;
        end;
      end;
    end;
    if old_stage5.grant then
      for i: 0..GRANT_DEPTH-1 do
        if i < grant_entries then
          if grant_queue[i].entry = old_stage5.entry & !grant_queue[i].visible then
            grant_queue[i].visible := true;
          end;
        end;
      end;
    else
      grant_reserved := grant_reserved - 1;
    end;
    if !old_stage5.forward then
      forward_reserved := forward_reserved - 1;
    end;
    if old_stage5.read then
      update5.valid := true;
      update5.entry := old_stage5.entry;
      update5.waiter := old_stage5.read_waiter;
      update5.next := old_stage5.read_next;
    end;
  end;

  -- BANK: CYCLE 4

  undefine stage4;
  stage4.valid := false;
  if old_stage4.valid then
    bank_cycle4(old_stage4);
  end;

  -- BANK: CYCLE 3, victim compare before this cycle's slot release

  if old_stage3.valid then
    e := old_stage3.entry;
    victim_hit := false;
    if tst[e].op = OP_REQUEST then
      for v: Slot do
        if slots[v].valid & slots[v].line = tst[e].line then
          victim_hit := true;
          blocker := slots[v].entry;
        end;
      end;
    end;
    node_found := false;
    for n: Node do
      if !node_found & nodes[n].free then
        node_found := true;
        node := n;
      end;
    end;
    stage4.valid := true;
    stage4.entry := e;
    stage4.victim_hit := victim_hit;
    if victim_hit then
      stage4.blocker := blocker;
    end;
    stage4.node_free := node_found;
    if node_found then
      stage4.node := node;
    end;
  end;
  undefine stage3;
  stage3.valid := false;

  if FAULT = 3 then
    release_slot := release1.valid;
    if release1.valid then
      k := release1.entry;
    end;
  else
    release_slot := old_release1.valid;
    if old_release1.valid then
      k := old_release1.entry;
    end;
  end;
  if release_slot then
    for v: Slot do
      if slots[v].valid & slots[v].entry = k then
        undefine slots[v];
        slots[v].valid := false;
      end;
    end;
  end;

  -- BANK: DISPATCH (cycle 2)

  new_credit_pulse := false;
  int_credit_pulse := false;
  dispatched := false;
  if !old_dispatched & grant_reserved < GRANT_DEPTH & forward_reserved < FORWARD_DEPTH &
     (old_int_count > 0 | old_new_count > 0) then
    dispatched := true;
    grant_reserved := grant_reserved + 1;
    forward_reserved := forward_reserved + 1;
    stage3.valid := true;
    if old_int_count > 0 then
      stage3.entry := int_queue[0];
      for i: 0..INT_DEPTH-2 do
        if i + 1 < int_count then
          int_queue[i] := int_queue[i+1];
        else
          undefine int_queue[i];
        end;
      end;
      undefine int_queue[INT_DEPTH-1];
      int_count := int_count - 1;
      int_credit_pulse := true;
    else
      stage3.entry := new_queue[0];
      for i: 0..NEW_DEPTH-2 do
        if i + 1 < new_count then
          new_queue[i] := new_queue[i+1];
        else
          undefine new_queue[i];
        end;
      end;
      undefine new_queue[NEW_DEPTH-1];
      new_count := new_count - 1;
      new_credit_pulse := true;
    end;
  end;
end;


-- CLUSTERS

ruleset c: Cluster; l: Line; p: Port do

  rule "cluster reads"
    pend[c].kind = P_NONE & cache[c][l].state = C_I & budget > 0 & !port[p].valid
  ==>
  begin
    pend[c].kind := P_READ;
    pend[c].line := l;
    pend[c].no_cache := false;
    arrive(c, p);
    budget := budget - 1;
  end;

  rule "cluster acquires"
    pend[c].kind = P_NONE & cache[c][l].state != C_E & budget > 0 & !port[p].valid
  ==>
  begin
    pend[c].kind := P_ACQUIRE;
    pend[c].line := l;
    arrive(c, p);
    budget := budget - 1;
  end;

  rule "cluster releases"
    pend[c].kind = P_NONE & cache[c][l].state = C_E & !port[p].valid
  ==>
  begin
    cache[c][l].state := C_I;
    pend[c].kind := P_RELEASE;
    pend[c].line := l;
    arrive(c, p);
  end;

end;

ruleset c: Cluster; l: Line do

  -- the ack reaches the ack port with the invalidation's receipt; a late ack is
  -- a late receipt
  rule "invalidation received"
    inv[c][l].valid & !ack_in.valid
  ==>
  begin
    assert cache[c][l].state != C_E & !(pend[c].kind = P_RELEASE & pend[c].line = l) "invalidation to the owner";
    if cache[c][l].state = C_S then
      cache[c][l].state := C_I;
    elsif pend[c].kind = P_READ & pend[c].line = l then
      pend[c].no_cache := true;
    end;
    ack_in.valid := true;
    ack_in.handoff := false;
    ack_in.tid := inv[c][l].tid;
    undefine inv[c][l];
    inv[c][l].valid := false;
  end;

  rule "handoff ack at the ack port"
    handoff_ack[c][l].valid & !ack_in.valid
  ==>
  begin
    ack_in.valid := true;
    ack_in.handoff := true;
    ack_in.tid := handoff_ack[c][l].tid;
    undefine handoff_ack[c][l];
    handoff_ack[c][l].valid := false;
  end;

end;

ruleset c: Cluster do

  rule "grant received"
    gnt[c] != GNT_NONE
  ==>
  var l: Line;
  begin
    l := pend[c].line;
    switch gnt[c]
    case GNT_SHARED:
      assert pend[c].kind = P_READ "shared grant without a read";
      cover "shared grant used once after an invalidation" pend[c].no_cache;
      if !pend[c].no_cache then
        cache[c][l].state := C_S;
      end;
    case GNT_EXCLUSIVE:
      assert pend[c].kind = P_ACQUIRE "exclusive grant without an acquire";
      cache[c][l].state := C_E;
    case GNT_BUSY:
      assert pend[c].kind = P_READ "busy grant without a read";
    case GNT_RELEASED:
      assert pend[c].kind = P_RELEASE "released grant without a release";
    case GNT_RETRY:
      assert pend[c].kind = P_READ | pend[c].kind = P_ACQUIRE "retry grant for a release";
    else
      error "unexpected grant";
    end;
    undefine pend[c];
    pend[c].kind := P_NONE;
    gnt[c] := GNT_NONE;
  end;

  rule "forward received"
    fwd[c].valid
  ==>
  var w: Cluster;
  begin
    assert pend[c].kind = P_RELEASE & pend[c].line = fwd[c].line "forward without a release";
    w := fwd[c].waiter;
    assert pend[w].kind = P_ACQUIRE & pend[w].line = fwd[c].line "forward names a cluster that does not wait";
    assert !handoff[w] "second handoff in flight";
    handoff[w] := true;
    assert !handoff_ack[c][fwd[c].line].valid "second handoff ack in flight";
    handoff_ack[c][fwd[c].line].valid := true;
    handoff_ack[c][fwd[c].line].tid := fwd[c].tid;
    undefine pend[c];
    pend[c].kind := P_NONE;
    undefine fwd[c];
    fwd[c].valid := false;
  end;

  rule "line handed over"
    handoff[c]
  ==>
  begin
    assert pend[c].kind = P_ACQUIRE "line handed to a cluster that does not wait";
    cover "line handed over before the handoff ack" exists e: Entry do tst[e].valid & tst[e].handoff_wait endexists;
    cache[c][pend[c].line].state := C_E;
    undefine pend[c];
    pend[c].kind := P_NONE;
    handoff[c] := false;
  end;

end;

-- MESH STOP CREDITS

rule "grant credit"
  !grant_credit & grant_entries > 0
==>
begin
  grant_credit := true;
end;

rule "forward credit"
  !forward_credit & forward_entries > 0
==>
begin
  forward_credit := true;
end;


-- CLOCK

-- an idle slice stays as it is, so the clock is stopped there to let the
-- deadlock check see a stuck state
rule "cycle"
  !slice_idle()
==>
begin
  clock();
end;

-- a finished run (budget spent, everything answered) ticks between two states
rule "run finished"
  budget = 0 & slice_idle() & cluster_idle()
==>
begin
  finished := !finished;
end;


startstate
var i: 0..NUM_LINES;
    j: 0..NUM_CLUSTERS;
begin
  for w: Way do
    clear_way(w);
  end;
  for n: Node do
    undefine nodes[n];
    nodes[n].free := true;
  end;
  for s: Slot do
    undefine slots[s];
    slots[s].valid := false;
  end;
  for e: Entry do
    clear_entry(e);
  end;
  new_credits := NEW_DEPTH;
  int_credits := INT_DEPTH;
  undefine internal_out;
  internal_out.valid := false;
  undefine release1;
  release1.valid := false;
  undefine release2;
  release2.valid := false;
  undefine release3;
  release3.valid := false;
  undefine new_queue;
  new_count := 0;
  undefine int_queue;
  int_count := 0;
  new_credit_pulse := false;
  int_credit_pulse := false;
  dispatched := false;
  undefine stage3;
  stage3.valid := false;
  undefine stage4;
  stage4.valid := false;
  undefine stage5;
  stage5.valid := false;
  undefine update4;
  update4.valid := false;
  undefine update5;
  update5.valid := false;
  undefine update4_out;
  update4_out.valid := false;
  undefine update5_out;
  update5_out.valid := false;
  undefine grant_queue;
  grant_entries := 0;
  grant_reserved := 0;
  undefine forward_queue;
  forward_entries := 0;
  forward_reserved := 0;
  undefine grant_out;
  grant_out.valid := false;
  undefine forward_out;
  forward_out.valid := false;
  grant_credit := false;
  forward_credit := false;
  for p: Port do
    undefine port[p];
    port[p].valid := false;
  end;
  port1_older := false;
  undefine ack_in;
  ack_in.valid := false;
  for c: Cluster do
    undefine pend[c];
    pend[c].kind := P_NONE;
    gnt[c] := GNT_NONE;
    undefine fwd[c];
    fwd[c].valid := false;
    handoff[c] := false;
    for l: Line do
      cache[c][l].state := C_I;
      undefine inv[c][l];
      inv[c][l].valid := false;
      undefine handoff_ack[c][l];
      handoff_ack[c][l].valid := false;
      queue_rank[l][c] := 0;
    end;
  end;
  budget := REQUEST_BUDGET;
  finished := false;

  if PRELOAD = 1 then
    i := 0;
    for l: Line do
      if i < NUM_WAYS then
        ways[i].state := WAY_S;
        ways[i].tag := l;
        j := 0;
        for c: Cluster do
          ways[i].sharers[c] := (i = j);
          if i = j then
            cache[c][l].state := C_S;
          end;
          j := j + 1;
        end;
      end;
      i := i + 1;
    end;
  end;
end;


-- PROPERTIES

invariant "at most one owner"
  forall l: Line do
    forall c: Cluster do
      forall d: Cluster do
        (c != d & cache[c][l].state = C_E) -> cache[d][l].state = C_I
      endforall
    endforall
  endforall;

-- a shared copy is in the vector, or is the requester's own upgrade, or has its
-- invalidation on the way (forward queue, output register or mesh)
invariant "shared copy covered by the directory"
  forall c: Cluster do
    forall l: Line do
      cache[c][l].state = C_S ->
        ((exists w: Way do
            ways[w].state != WAY_I & ways[w].tag = l &
            ((ways[w].state = WAY_S & ways[w].sharers[c]) |
             ((ways[w].state = WAY_E | ways[w].state = WAY_T) & ways[w].owner = c))
          endexists) |
         inv[c][l].valid |
         (forward_out.valid & forward_out.flit.is_inv & forward_out.flit.line = l & forward_out.flit.vector[c]) |
         (exists i: 0..FORWARD_DEPTH-1 do
            i < forward_entries & forward_queue[i].is_inv & forward_queue[i].line = l & forward_queue[i].vector[c]
          endexists))
    endforall
  endforall;

invariant "owner covered by the directory"
  forall c: Cluster do
    forall l: Line do
      cache[c][l].state = C_E ->
        exists w: Way do
          ways[w].state != WAY_I & ways[w].state != WAY_S & ways[w].tag = l &
          (ways[w].owner = c |
           exists e: Entry do
             tst[e].valid & tst[e].line = l & tst[e].kind = REQ_RELEASE & tst[e].aux_valid & tst[e].aux_waiter = c
           endexists)
        endexists
    endforall
  endforall;

invariant "one bank operation a line"
  forall e: Entry do
    forall f: Entry do
      (e != f & tst[e].valid & tst[f].valid & tst[e].state = ST_BANK & tst[f].state = ST_BANK) ->
        tst[e].line != tst[f].line
    endforall
  endforall;

invariant "response queue accounting"
  grant_entries <= grant_reserved & forward_entries <= forward_reserved;
