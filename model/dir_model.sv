package dir_model_pkg;

  // FLIT CODES
  localparam int REQ_READ     = 0;
  localparam int REQ_ACQUIRE  = 1;
  localparam int REQ_RELEASE  = 2;
  localparam int REQ_UNKNOWN  = 3;

  localparam int GNT_SHARED    = 0;
  localparam int GNT_EXCLUSIVE = 1;
  localparam int GNT_BUSY      = 2;
  localparam int GNT_RELEASED  = 3;
  localparam int GNT_RETRY     = 4;
  localparam int GNT_ERROR     = 5;

  localparam int FWD_INVALIDATE = 0;
  localparam int FWD_FORWARD    = 1;

  localparam int ACK_INVALIDATE = 0;
  localparam int ACK_HANDOFF    = 1;

  // LINE STATES AND TRANSITIONS
  localparam int ST_I = 0;
  localparam int ST_S = 1;
  localparam int ST_E = 2;

  localparam int TR_NONE    = 0;
  localparam int TR_INV     = 1;
  localparam int TR_HANDOFF = 2;
  localparam int TR_EVICT   = 3;

  localparam int WAYS        = 4;
  localparam int BANK_NODES  = 256;
  localparam int BANK_VICTIMS = 4;

  function automatic string grant_name(int kind);
    case (kind)
      GNT_SHARED:    return "shared";
      GNT_EXCLUSIVE: return "exclusive";
      GNT_BUSY:      return "busy";
      GNT_RELEASED:  return "released";
      GNT_RETRY:     return "retry";
      GNT_ERROR:     return "error";
      default:       return $sformatf("type%0d", kind);
    endcase
  endfunction

  function automatic string request_name(int kind);
    case (kind)
      REQ_READ:    return "read";
      REQ_ACQUIRE: return "acquire";
      REQ_RELEASE: return "release";
      default:     return "unknown";
    endcase
  endfunction

  class Request;
    int          cluster;
    int          id;
    int          kind;
    bit [37:0]   line;
    bit [33:0]   key;
    int          port;
    longint      accepted;             // edge at which the flit was taken
    longint      first_output;         // edge of the first grant slot or forward it caused
    bit          queued;               // waiting in the line's waiter queue
    int          expect_mask;          // outcome fixed ahead of its grant, one bit a grant type
    bit          done;
  endclass

  class Output;
    bit [127:0]  flit;                 // a grant slot in [63:0], or a forward channel flit
    longint      cycle;
  endclass

  class Line;
    bit [33:0]   key;
    bit [37:0]   line;
    int          bank;
    int          set_id;
    int          state;
    bit [63:0]   sure;                 // sharers known to be in the vector
    bit [63:0]   maybe;                // sharers that races may or may not have left in the vector
    int          owner;
    Request      waiters[$];
    int          trans;
    int          tid;
    bit [63:0]   acks_left;
    Request      trans_request;        // acquirer (invalidation) or head waiter (handoff)
    bit [63:0]   after_evict_maybe;
    Request      pending[$];
    Output       grants[$];
    Output       forwards[$];
    string       why;
    longint      left_busy;            // last cycle the line left E or a transition
    bit          broken;               // a fault was reported; outputs are taken unchecked from then on
    bit          inv_maybe_evict;      // the invalidation fits an eviction of the line just as well
  endclass

  class DirModel;
    int          num_banks = 8;
    Line         lines[bit [33:0]];
    Request      requests[int];
    Line         open_tid[int];
    bit [63:0]   broken_tid[int];          // transactions of broken lines: acks still expected
    bit [33:0]   set_members[int][$];
    bit [33:0]   bank_members[int][$];
    bit          waiting_lines[bit [33:0]];
    int          bank_outstanding[int];
    int          bank_open_trans[int];
    longint      bank_last_busy[int];      // last cycle the bank had more than one thing going on
    longint      overfull_since[int];       // quiet sets holding more lines than ways
    longint      bank_evict_closed[int][$];
    string       errors[$];
    longint      now;

    // Figures compared with the counters of the slice
    int          error_grants;
    int          retry_grants;
    int          dropped_acks;
    int          evictions;
    int          forwards_seen;
    int          invalidations_seen;
    int          grants_seen;

    int          match_window = 24;
    longint      loose_since;              // start of the time in which a busy bank may have decided
    bit          verbose = 0;
    int          request_limit = 3000;
    bit          watchdog_on = 1;

    // Outputs that answered a request, for the latency figure and the cluster agents
    Request      answered[$];

    function new(int banks);
      num_banks = banks;
    endfunction

    // ADDRESS MAP
    function int bank_of(bit [37:0] l);
      if (num_banks == 4)
        return int'(l[5:4] ^ l[7:6] ^ l[9:8] ^ l[11:10] ^ l[13:12] ^ l[15:14]);
      return int'(l[6:4] ^ l[9:7] ^ l[12:10] ^ l[15:13] ^ l[18:16] ^ l[21:19]);
    endfunction

    function int set_of(bit [37:0] l);
      return bank_of(l) * 256 + int'(l[11:4]);
    endfunction

    function void fail(string text);
      if (errors.size() < 20)
        errors.push_back(text);
    endfunction

    function Line get_line(bit [37:0] l);
      bit [33:0] key = l[37:4];
      Line ln;
      if (lines.exists(key))
        return lines[key];
      ln = new;
      ln.key = key;
      ln.line = l;
      ln.bank = bank_of(l);
      ln.set_id = set_of(l);
      ln.state = ST_I;
      ln.trans = TR_NONE;
      ln.tid = -1;
      ln.left_busy = -100000;
      lines[key] = ln;
      set_members[ln.set_id].push_back(key);
      bank_members[ln.bank].push_back(key);
      return ln;
    endfunction

    // Forget everything, as a core reset does
    function void reset();
      lines.delete();
      requests.delete();
      open_tid.delete();
      broken_tid.delete();
      set_members.delete();
      bank_members.delete();
      waiting_lines.delete();
      bank_outstanding.delete();
      bank_open_trans.delete();
      bank_last_busy.delete();
      overfull_since.delete();
      bank_evict_closed.delete();
      error_grants = 0;
      retry_grants = 0;
      dropped_acks = 0;
    endfunction

    function int outstanding_count();
      return requests.num();
    endfunction

    function bit has_request(int cluster, int id);
      return requests.exists(cluster * 256 + id);
    endfunction

    // REQUESTS TAKEN AT A PORT
    function void accept(longint cycle, int port, bit [127:0] flit);
      Request r = new;
      Line ln;
      int index;
      now = cycle;
      r.kind = int'(flit[1:0]);
      r.cluster = int'(flit[7:2]);
      r.id = int'(flit[15:8]);
      r.line = flit[59:22];
      r.key = r.line[37:4];
      r.port = port;
      r.accepted = cycle;
      r.first_output = -1;
      index = r.cluster * 256 + r.id;
      if (requests.exists(index))
        fail($sformatf("bench reused request ID %0d of cluster %0d", r.id, r.cluster));
      requests[index] = r;
      ln = get_line(r.line);
      if (verbose)
        $display("%0d: take port %0d %s cluster %0d ID %0d line %h", cycle, port, request_name(r.kind), r.cluster,
                 r.id, r.line);
      ln.pending.push_back(r);
      bank_outstanding[ln.bank] = bank_outstanding.exists(ln.bank) ? bank_outstanding[ln.bank] + 1 : 1;
      if (bank_outstanding[ln.bank] > 1 || (bank_open_trans.exists(ln.bank) && bank_open_trans[ln.bank] > 0))
        bank_last_busy[ln.bank] = cycle;
    endfunction

    function void finish(Request r, Line ln, longint cycle);
      r.done = 1;
      if (r.first_output < 0)
        r.first_output = cycle;
      answered.push_back(r);
      requests.delete(r.cluster * 256 + r.id);
      if (!r.queued)
        bank_outstanding[ln.bank] = bank_outstanding[ln.bank] - 1;
      if (bank_outstanding[ln.bank] > 0 || bank_open_trans[ln.bank] > 0)
        bank_last_busy[ln.bank] = cycle;
    endfunction

    // CAPACITY VIEW
    function bit resident(Line ln);
      if (ln.trans == TR_INV || ln.trans == TR_HANDOFF)
        return 1;
      if (ln.trans == TR_EVICT)
        return 0;
      if (ln.state == ST_E)
        return 1;
      return ln.state == ST_S && ln.sure != 0;
    endfunction

    function bit maybe_resident(Line ln);
      return resident(ln) || (ln.trans == TR_NONE && ln.maybe != 0);
    endfunction

    function bit locked_way(Line ln);
      return ln.state == ST_E || ln.trans == TR_INV || ln.trans == TR_HANDOFF;
    endfunction

    // A bank is quiet when this request is its only one and nothing is in transition there,
    // so its state is the state the bank saw and capacity outcomes are exact.
    function bit bank_quiet(int bank, longint since);
      return bank_outstanding.exists(bank) && bank_outstanding[bank] <= 1 &&
             !(bank_open_trans.exists(bank) && bank_open_trans[bank] > 0) &&
             !(bank_last_busy.exists(bank) && bank_last_busy[bank] >= since);
    endfunction

    function bit set_has_maybe(int set_id);
      for (int i = 0; i < set_members[set_id].size(); i++) begin
        Line m = lines[set_members[set_id][i]];
        if (!resident(m) && m.trans == TR_NONE && m.maybe != 0)
          return 1;
      end
      return 0;
    endfunction

    function int set_resident(int set_id, bit [33:0] skip);
      int n = 0;
      for (int i = 0; i < set_members[set_id].size(); i++) begin
        Line m = lines[set_members[set_id][i]];
        if (m.key != skip && resident(m))
          n++;
      end
      return n;
    endfunction

    function string set_dump(int set_id);
      string text = "";
      for (int i = 0; i < set_members[set_id].size(); i++) begin
        Line m = lines[set_members[set_id][i]];
        text = {text, $sformatf(" %h:st%0d/tr%0d/p%0d/s%h/m%h/left%0d", m.line, m.state, m.trans, m.pending.size(),
                                m.sure, m.maybe, now - m.left_busy)};
      end
      return text;
    endfunction

    // Lines that hold a way, or whose oldest request may be taking one now
    function int set_claimed(int set_id);
      int n = 0;
      for (int i = 0; i < set_members[set_id].size(); i++) begin
        Line m = lines[set_members[set_id][i]];
        if (resident(m) || (m.trans == TR_NONE && m.pending.size() != 0))
          n++;
      end
      return n;
    endfunction

    function int set_loose_resident(int set_id, bit [33:0] skip);
      int n = 0;
      for (int i = 0; i < set_members[set_id].size(); i++) begin
        Line m = lines[set_members[set_id][i]];
        if (m.key != skip && (maybe_resident(m) || m.pending.size() != 0 || m.left_busy >= loose_since))
          n++;
      end
      return n;
    endfunction

    function int set_locked(int set_id, bit [33:0] skip, bit loose);
      int n = 0;
      for (int i = 0; i < set_members[set_id].size(); i++) begin
        Line m = lines[set_members[set_id][i]];
        if (m.key == skip)
          continue;
        if (locked_way(m) || (loose && (m.left_busy >= loose_since || m.pending.size() != 0)))
          n++;
      end
      return n;
    endfunction

    function bit set_has_s(int set_id, bit [33:0] skip);
      for (int i = 0; i < set_members[set_id].size(); i++) begin
        Line m = lines[set_members[set_id][i]];
        if (m.key != skip && m.trans == TR_NONE && m.state == ST_S && m.sure != 0)
          return 1;
      end
      return 0;
    endfunction

    function int bank_nodes(int bank);
      int n = 0;
      for (int i = 0; i < bank_members[bank].size(); i++) begin
        Line m = lines[bank_members[bank][i]];
        if (m.trans == TR_INV)
          n += 1;
        else if (m.state == ST_E || m.trans == TR_HANDOFF)
          n += 1 + m.waiters.size();
      end
      return n;
    endfunction

    function int bank_victims(int bank, bit loose);
      int n = 0;
      for (int i = 0; i < bank_members[bank].size(); i++) begin
        Line m = lines[bank_members[bank][i]];
        if (m.trans == TR_EVICT)
          n++;
      end
      if (loose && bank_evict_closed.exists(bank))
        for (int i = 0; i < bank_evict_closed[bank].size(); i++)
          if (bank_evict_closed[bank][i] >= loose_since)
            n++;
      return n;
    endfunction

    // Can the bank have answered r with a retry
    function bit retry_allowed(Line ln, Request r, output string reason);
      bit strict = bank_quiet(ln.bank, r.accepted) && !set_has_maybe(ln.set_id);
      bit needs_way = !resident(ln);
      bit needs_node = r.kind == REQ_ACQUIRE;
      int locked;
      int nodes = bank_nodes(ln.bank);
      loose_since = r.accepted - 8;
      locked = set_locked(ln.set_id, ln.key, !strict);
      if (r.kind == REQ_READ && ln.state == ST_E) begin
        reason = "read of an owned line";
        return 0;
      end
      if (r.kind == REQ_ACQUIRE && ln.state == ST_E && ln.owner == r.cluster) begin
        reason = "acquire by the owner";
        return 0;
      end
      if (needs_way && locked >= WAYS)
        return 1;
      if (needs_way && bank_victims(ln.bank, !strict) >= (strict ? BANK_VICTIMS : BANK_VICTIMS - 1) &&
          (strict ? set_resident(ln.set_id, ln.key) >= WAYS : set_loose_resident(ln.set_id, ln.key) >= WAYS))
        return 1;
      if (needs_node && nodes >= (strict ? BANK_NODES : BANK_NODES - 8 - 2 * bank_open_trans[ln.bank]))
        return 1;
      reason = $sformatf("set has %0d locked ways, bank %0d has %0d nodes in use and %0d victims since %0d [%s]", locked,
                         ln.bank, nodes, bank_victims(ln.bank, 1), loose_since, set_dump(ln.set_id));
      return 0;
    endfunction

    // An install of a line that holds no way
    function bit install_allowed(Line ln, Request r, output string reason);
      bit strict = bank_quiet(ln.bank, r.accepted) && !set_has_maybe(ln.set_id);
      int n;
      if (resident(ln))
        return 1;
      if (!strict)
        return 1;
      n = set_resident(ln.set_id, ln.key);
      if (set_locked(ln.set_id, ln.key, 0) >= WAYS) begin
        reason = "every way of the set is owned or in transition";
        return 0;
      end
      if (r.kind == REQ_ACQUIRE && bank_nodes(ln.bank) >= BANK_NODES) begin
        reason = "the bank has no free waiter node";
        return 0;
      end
      if (n >= WAYS && !overfull_since.exists(ln.set_id))
        overfull_since[ln.set_id] = now;
      return 1;
    endfunction

    // OUTPUTS SEEN AT THE PORTS
    function void grant_slot(longint cycle, bit [63:0] slot);
      Output o = new;
      Line ln;
      bit [37:0] l = slot[61:24];
      int index = int'(slot[6:1]) * 256 + int'(slot[14:7]);
      now = cycle;
      grants_seen++;
      if (!requests.exists(index)) begin
        fail($sformatf("%s grant to cluster %0d ID %0d answers no open request", grant_name(int'(slot[17:15])),
                       slot[6:1], slot[14:7]));
        return;
      end
      if (requests[index].line != l) begin
        fail($sformatf("grant to cluster %0d ID %0d names line %h, request was for %h", slot[6:1], slot[14:7],
                       l, requests[index].line));
        return;
      end
      if (slot[63:62] != 0)
        fail("grant slot reserved bits set");
      o.flit = {64'd0, slot};
      o.cycle = cycle;
      if (verbose)
        $display("%0d: grant %s to cluster %0d ID %0d line %h owner %0d", cycle, grant_name(int'(slot[17:15])),
                 slot[6:1], slot[14:7], l, slot[23:18]);
      ln = get_line(l);
      ln.grants.push_back(o);
      if (requests[index].first_output < 0)
        requests[index].first_output = cycle;
      work(ln);
    endfunction

    function void forward_flit(longint cycle, bit [127:0] flit);
      Output o = new;
      Line ln;
      now = cycle;
      if (flit[1:0] > 1) begin
        fail($sformatf("forward channel flit of type %0d", flit[1:0]));
        return;
      end
      if (flit[63:57] != 0)
        fail("forward channel flit reserved bits set");
      o.flit = flit;
      o.cycle = cycle;
      if (verbose)
        $display("%0d: %s tid %0d line %h to %0d waiter %0d vector %h", cycle, flit[1:0] == 0 ? "invalidation" : "forward",
                 flit[6:2], flit[44:7], flit[50:45], flit[56:51], flit[127:64]);
      ln = get_line(flit[44:7]);
      ln.forwards.push_back(o);
      work(ln);
    endfunction

    // An ack taken by the slice; returns 0 for one that the slice must drop
    function bit ack(longint cycle, bit [63:0] flit);
      int kind = int'(flit[1:0]);
      int tid = int'(flit[6:2]);
      int cluster = int'(flit[12:7]);
      Line ln;
      now = cycle;
      if (verbose)
        $display("%0d: ack type %0d tid %0d cluster %0d", cycle, kind, tid, cluster);
      // An ack for a forward channel flit that is still unmatched: report the flit now
      if (kind <= 1 && !open_tid.exists(tid) && !broken_tid.exists(tid)) begin
        bit [33:0] stuck[$];
        foreach (waiting_lines[key])
          foreach (lines[key].forwards[i])
            if (int'(lines[key].forwards[i].flit[6:2]) == tid)
              stuck.push_back(key);
        foreach (stuck[i])
          if (!lines[stuck[i]].broken)
            break_line(lines[stuck[i]], lines[stuck[i]].why);
      end
      if (kind <= 1 && broken_tid.exists(tid)) begin
        if (kind == ACK_HANDOFF)
          broken_tid.delete(tid);
        else begin
          broken_tid[tid][cluster] = 0;
          if (broken_tid[tid] == 0)
            broken_tid.delete(tid);
        end
        return 1;
      end
      if (kind > 1 || !open_tid.exists(tid)) begin
        dropped_acks++;
        return 0;
      end
      ln = open_tid[tid];
      if (kind == ACK_INVALIDATE && (ln.trans == TR_INV || ln.trans == TR_EVICT)) begin
        if (!ln.acks_left[cluster]) begin
          // An extra ack from a cluster already counted is dropped as unexpected
          dropped_acks++;
          return 0;
        end
        ln.acks_left[cluster] = 0;
        if (ln.acks_left == 0) begin
          open_tid.delete(tid);
          if (ln.trans == TR_EVICT) begin
            ln.trans = TR_NONE;
            ln.state = ST_I;
            ln.sure = 0;
            ln.maybe = ln.after_evict_maybe;
            ln.after_evict_maybe = 0;
            ln.left_busy = cycle;
            bank_open_trans[ln.bank] -= 1;
            bank_last_busy[ln.bank] = now;
            bank_evict_closed[ln.bank].push_back(cycle);
            if (bank_evict_closed[ln.bank].size() > 64)
              void'(bank_evict_closed[ln.bank].pop_front());
          end
        end
        work(ln);
        return 1;
      end
      if (kind == ACK_HANDOFF && ln.trans == TR_HANDOFF) begin
        open_tid.delete(tid);
        ln.owner = ln.trans_request.cluster;
        void'(ln.waiters.pop_front());
        ln.trans = TR_NONE;
        ln.state = ST_E;
        bank_open_trans[ln.bank] -= 1;
        bank_last_busy[ln.bank] = now;
        work(ln);
        return 1;
      end
      dropped_acks++;
      return 0;
    endfunction

    // MATCHING
    // Outputs of one line are taken against its requests in acceptance order. Grants and forwards of
    // a line may reach the ports in either order, so each channel keeps its own queue and both heads
    // are tried until neither moves.
    function void break_line(Line ln, string text);
      fail(text);
      ln.broken = 1;
      if (ln.trans != TR_NONE && ln.tid >= 0 && open_tid.exists(ln.tid) && open_tid[ln.tid] == ln) begin
        broken_tid[ln.tid] = ln.trans == TR_HANDOFF ? 64'd1 : ln.acks_left;
        open_tid.delete(ln.tid);
        bank_open_trans[ln.bank] -= 1;
        bank_last_busy[ln.bank] = now;
      end
      ln.trans = TR_NONE;
      consume_broken(ln);
    endfunction

    function void drop_pending(Line ln, Request r);
      foreach (ln.pending[i])
        if (ln.pending[i] == r) begin
          ln.pending.delete(i);
          return;
        end
      foreach (ln.waiters[i])
        if (ln.waiters[i] == r) begin
          ln.waiters.delete(i);
          return;
        end
    endfunction

    // Outputs of a broken line answer their requests without a check
    function void consume_broken(Line ln);
      while (ln.grants.size() != 0) begin
        Output o = ln.grants.pop_front();
        int index = int'(o.flit[6:1]) * 256 + int'(o.flit[14:7]);
        if (requests.exists(index)) begin
          Request r = requests[index];
          drop_pending(ln, r);
          if (o.flit[17:15] == GNT_RETRY)
            retry_grants++;
          if (o.flit[17:15] == GNT_ERROR)
            error_grants++;
          finish(r, ln, o.cycle);
        end
      end
      while (ln.forwards.size() != 0) begin
        Output o = ln.forwards.pop_front();
        int tid = int'(o.flit[6:2]);
        if (o.flit[1:0] == FWD_INVALIDATE)
          broken_tid[tid] = o.flit[127:64];
        else begin
          int waiter = int'(o.flit[56:51]) * 256 + int'(o.flit[71:64]);
          broken_tid[tid] = 64'd1;
          foreach (ln.pending[i])
            if (ln.pending[i].kind == REQ_RELEASE && ln.pending[i].cluster == int'(o.flit[50:45])) begin
              Request r = ln.pending[i];
              ln.pending.delete(i);
              finish(r, ln, o.cycle);
              break;
            end
          if (requests.exists(waiter)) begin
            Request r = requests[waiter];
            drop_pending(ln, r);
            finish(r, ln, o.cycle);
          end
        end
      end
      if (waiting_lines.exists(ln.key))
        waiting_lines.delete(ln.key);
    endfunction

    function void work(Line ln);
      bit moved;
      if (ln.broken) begin
        consume_broken(ln);
        return;
      end
      do begin
        moved = 0;
        if (ln.grants.size() != 0 && try_grant(ln, ln.grants[0])) begin
          void'(ln.grants.pop_front());
          moved = 1;
        end
        if (ln.broken)
          return;
        if (ln.forwards.size() != 0 && try_forward(ln, ln.forwards[0])) begin
          void'(ln.forwards.pop_front());
          moved = 1;
        end
        if (ln.broken)
          return;
      end while (moved);
      if (ln.grants.size() != 0 || ln.forwards.size() != 0)
        waiting_lines[ln.key] = 1;
      else if (waiting_lines.exists(ln.key))
        waiting_lines.delete(ln.key);
    endfunction

    // An acquire at the head of an owned line, with nothing in transition, was queued without a grant
    function bit settle_queued(Line ln);
      Request h;
      if (ln.pending.size() == 0 || ln.trans != TR_NONE || ln.state != ST_E)
        return 0;
      h = ln.pending[0];
      if (h.kind != REQ_ACQUIRE || ln.owner == h.cluster || h.expect_mask != 0)
        return 0;
      void'(ln.pending.pop_front());
      h.queued = 1;
      ln.waiters.push_back(h);
      bank_outstanding[ln.bank] = bank_outstanding[ln.bank] - 1;
      return 1;
    endfunction

    function bit try_grant(Line ln, Output o);
      bit [63:0] slot = o.flit[63:0];
      int index = int'(slot[6:1]) * 256 + int'(slot[14:7]);
      int kind = int'(slot[17:15]);
      int owner_field = int'(slot[23:18]);
      Request r;
      Request h;
      int outcome;
      string reason;
      if (!requests.exists(index)) begin
        fail($sformatf("grant to cluster %0d ID %0d answers no open request", slot[6:1], slot[14:7]));
        return 1;
      end
      r = requests[index];
      while (ln.pending.size() != 0 && ln.pending[0] != r && settle_queued(ln)) ;
      if (ln.pending.size() == 0 || ln.pending[0] != r) begin
        if (ln.pending.size() != 0)
          ln.why = $sformatf("%s grant to cluster %0d ID %0d for line %h leaves before the older %s by cluster %0d ID %0d",
                             grant_name(kind), r.cluster, r.id, r.line, request_name(ln.pending[0].kind),
                             ln.pending[0].cluster, ln.pending[0].id);
        else
          ln.why = $sformatf("%s grant to cluster %0d ID %0d for line %h is not due", grant_name(kind), r.cluster,
                             r.id, r.line);
        // Grants of one line leave in order, so this is final
        break_line(ln, ln.why);
        return 0;
      end
      h = r;

      // Outcome fixed when an eviction was matched ahead of its grant
      if (h.expect_mask != 0) begin
        if (!h.expect_mask[kind]) begin
          fail($sformatf("%s to cluster %0d line %h: %s grant, expected shared", request_name(h.kind), h.cluster,
                         h.line, grant_name(kind)));
        end
        if (kind == GNT_RETRY)
          retry_grants++;
        if (owner_field != 0)
          fail("grant names an owner on a non-busy grant");
        void'(ln.pending.pop_front());
        finish(h, ln, o.cycle);
        return 1;
      end

      if (ln.trans == TR_HANDOFF || ln.trans == TR_EVICT ||
          (ln.trans == TR_INV && !(ln.trans_request == h && ln.acks_left == 0))) begin
        // Acks reach the model before the slice, so a grant seen now is early for good
        break_line(ln, $sformatf("%s grant to cluster %0d for line %h while the line is in transition", grant_name(kind),
                                 h.cluster, h.line));
        return 0;
      end

      outcome = expected_grant(ln, h, kind, reason);
      if (outcome < 0) begin
        break_line(ln, $sformatf("%s by cluster %0d ID %0d line %h: %s grant, %s", request_name(h.kind), h.cluster,
                                 h.id, h.line, grant_name(kind), reason));
        return 0;
      end
      if ((kind == GNT_BUSY) ? (owner_field != ln.owner) : (owner_field != 0))
        fail($sformatf("%s grant to cluster %0d line %h names owner %0d, expected %0d", grant_name(kind), h.cluster,
                       h.line, owner_field, kind == GNT_BUSY ? ln.owner : 0));
      apply_grant(ln, h, kind);
      void'(ln.pending.pop_front());
      finish(h, ln, o.cycle);
      return 1;
    endfunction

    // Returns kind when the grant is a legal answer in the current state, else -1 with a reason
    function int expected_grant(Line ln, Request h, int kind, output string reason);
      bit [63:0] others = (ln.sure | ln.maybe) & ~(64'd1 << h.cluster);
      bit [63:0] sure_others = ln.sure & ~(64'd1 << h.cluster);
      case (h.kind)
        REQ_UNKNOWN: begin
          if (kind == GNT_ERROR)
            return kind;
          reason = "expected error";
        end
        REQ_READ: begin
          if (ln.state == ST_E) begin
            if (kind == GNT_BUSY)
              return kind;
            reason = "expected busy";
          end else if (kind == GNT_SHARED) begin
            if (install_allowed(ln, h, reason))
              return kind;
          end else if (kind == GNT_RETRY) begin
            if (retry_allowed(ln, h, reason))
              return kind;
          end else
            reason = "expected shared";
        end
        REQ_ACQUIRE: begin
          if (ln.state == ST_E) begin
            if (ln.owner == h.cluster) begin
              if (kind == GNT_ERROR)
                return kind;
              reason = "expected error for an acquire by the owner";
            end else if (kind == GNT_RETRY) begin
              if (retry_allowed(ln, h, reason))
                return kind;
            end else
              reason = "expected the acquire to be queued";
          end else if (kind == GNT_EXCLUSIVE) begin
            if (ln.trans == TR_INV) begin
              if (ln.acks_left == 0)
                return kind;
              reason = "acks outstanding";
            end else if (sure_others != 0)
              reason = $sformatf("sharers %h must be invalidated first", sure_others);
            else if (install_allowed(ln, h, reason))
              return kind;
          end else if (kind == GNT_RETRY) begin
            if (ln.trans == TR_INV && !(ln.inv_maybe_evict && ln.acks_left == 0))
              reason = "retry after invalidations";
            else begin
              // The invalidation was an eviction of the line; it came back as a request for a line in I
              if (ln.trans == TR_INV) begin
                ln.trans = TR_NONE;
                ln.state = ST_I;
                ln.sure = 0;
                ln.maybe = 0;
                ln.left_busy = now;
                bank_open_trans[ln.bank] -= 1;
                bank_last_busy[ln.bank] = now;
              end
              if (retry_allowed(ln, h, reason))
                return kind;
            end
          end else
            if (others != 0) reason = "expected an invalidation"; else reason = "expected exclusive";
        end
        REQ_RELEASE: begin
          if (ln.state == ST_E && ln.owner == h.cluster) begin
            if (ln.waiters.size() != 0)
              reason = "expected a forward to the head waiter";
            else if (kind == GNT_RELEASED)
              return kind;
            else
              reason = "expected released";
          end else if (kind == GNT_ERROR)
            return kind;
          else
            reason = "expected error for a release by a non-owner";
        end
      endcase
      return -1;
    endfunction

    function void apply_grant(Line ln, Request h, int kind);
      case (kind)
        GNT_SHARED: begin
          ln.state = ST_S;
          ln.sure[h.cluster] = 1;
        end
        GNT_EXCLUSIVE: begin
          if (ln.trans == TR_INV) begin
            ln.trans = TR_NONE;
            bank_open_trans[ln.bank] -= 1;
            bank_last_busy[ln.bank] = now;
          end
          ln.state = ST_E;
          ln.owner = h.cluster;
          ln.sure = 0;
          ln.maybe = 0;
          ln.waiters.delete();
        end
        GNT_RELEASED: begin
          ln.state = ST_I;
          ln.sure = 0;
          ln.maybe = 0;
          ln.left_busy = now;
        end
        GNT_RETRY: retry_grants++;
        GNT_ERROR: error_grants++;
        default: ;
      endcase
    endfunction

    function bit try_forward(Line ln, Output o);
      bit [127:0] f = o.flit;
      int tid = int'(f[6:2]);
      bit [63:0] vec = f[127:64];
      Request h;
      string reason;
      if (f[1:0] == FWD_FORWARD) begin
        int releaser = int'(f[50:45]);
        int waiter = int'(f[56:51]);
        int waiter_id = int'(f[71:64]);
        if (f[127:72] != 0)
          fail("forward flit with vector bits above the request ID");
        while (ln.pending.size() > 1 && ln.pending[0].kind == REQ_ACQUIRE && settle_queued(ln)) ;
        if (ln.pending.size() == 0 || ln.trans != TR_NONE) begin
          ln.why = $sformatf("forward for line %h with no release to answer", ln.line);
          return 0;
        end
        h = ln.pending[0];
        if (h.kind != REQ_RELEASE || ln.state != ST_E || ln.owner != h.cluster || ln.waiters.size() == 0) begin
          ln.why = $sformatf("forward for line %h does not follow from its oldest request (%s by %0d)", ln.line,
                             request_name(h.kind), h.cluster);
          return 0;
        end
        if (releaser != h.cluster || waiter != ln.waiters[0].cluster || waiter_id != ln.waiters[0].id) begin
          break_line(ln, $sformatf("forward for line %h names releaser %0d waiter %0d ID %0d, expected %0d, %0d, %0d",
                                   ln.line, releaser, waiter, waiter_id, h.cluster, ln.waiters[0].cluster,
                                   ln.waiters[0].id));
          return 0;
        end
        if (open_tid.exists(tid))
          fail($sformatf("transaction ID %0d reused while open", tid));
        forwards_seen++;
        ln.trans = TR_HANDOFF;
        ln.tid = tid;
        ln.trans_request = ln.waiters[0];
        open_tid[tid] = ln;
        bank_open_trans[ln.bank] = bank_open_trans.exists(ln.bank) ? bank_open_trans[ln.bank] + 1 : 1;
        void'(ln.pending.pop_front());
        finish(h, ln, o.cycle);
        finish(ln.waiters[0], ln, o.cycle);
        return 1;
      end

      // Invalidation: of the vector for the oldest acquire, or of an evicted line
      if (f[56:45] != 0)
        fail("invalidation with destination or waiter set");
      if (vec == 0)
        fail("invalidation with an empty vector");
      if (ln.trans != TR_NONE) begin
        ln.why = $sformatf("invalidation for line %h while it is in transition", ln.line);
        return 0;
      end
      if (open_tid.exists(tid)) begin
        fail($sformatf("transaction ID %0d reused while open", tid));
        return 1;
      end
      if (ln.pending.size() != 0 && ln.state == ST_S && ln.pending[0].kind == REQ_ACQUIRE &&
          ln.pending[0].expect_mask == 0 && o.cycle > ln.pending[0].accepted) begin
        bit [63:0] me = 64'd1 << ln.pending[0].cluster;
        bit [63:0] need = ln.sure & ~me;
        bit [63:0] allow = (ln.sure | ln.maybe) & ~me;
        if ((vec & ~allow) == 0 && (need & ~vec) == 0) begin
          h = ln.pending[0];
          if (bank_quiet(ln.bank, h.accepted) && bank_nodes(ln.bank) >= BANK_NODES)
            fail($sformatf("acquire by cluster %0d line %h invalidates with no free waiter node", h.cluster, h.line));
          invalidations_seen++;
          loose_since = now - 64;
          ln.inv_maybe_evict = (ln.sure & ~vec) == 0 && set_loose_resident(ln.set_id, 0) >= WAYS;
          ln.trans = TR_INV;
          ln.tid = tid;
          ln.acks_left = vec;
          ln.trans_request = h;
          open_tid[tid] = ln;
          bank_open_trans[ln.bank] = bank_open_trans.exists(ln.bank) ? bank_open_trans[ln.bank] + 1 : 1;
          if (h.first_output < 0)
            h.first_output = o.cycle;
          return 1;
        end
      end
      if (try_eviction(ln, vec, tid, reason))
        return 1;
      ln.why = $sformatf("invalidation for line %h vector %h matches neither an acquire nor an eviction: %s", ln.line,
                         vec, reason);
      return 0;
    endfunction

    // Reads at the head whose requester is in the vector may have been done before the eviction
    // and their grants may still be queued behind it.
    function bit try_eviction(Line ln, bit [63:0] vec, int tid, output string reason);
      bit [63:0] early = 0;
      bit [63:0] ambiguous = 0;
      int count = 0;
      bit strict;
      if (ln.state == ST_E) begin
        reason = "the line is owned";
        return 0;
      end
      // A read already placed before an earlier eviction may in fact come after it, and so before this one
      foreach (ln.pending[i]) begin
        Request p = ln.pending[i];
        if (p.kind != REQ_READ || !vec[p.cluster] || p.accepted >= now)
          break;
        if (p.expect_mask == (1 << GNT_SHARED))
          continue;
        if (p.expect_mask != 0 || ((ln.sure | ln.maybe | early) & (64'd1 << p.cluster)))
          ambiguous[p.cluster] = 1;
        early[p.cluster] = 1;
        count = i + 1;
      end
      if ((ln.sure | ln.maybe | early) == 0) begin
        reason = $sformatf("the line is not shared (state %0d, %0d requests open, head %s by %0d)", ln.state,
                           ln.pending.size(), ln.pending.size() != 0 ? request_name(ln.pending[0].kind) : "none",
                           ln.pending.size() != 0 ? ln.pending[0].cluster : -1);
        return 0;
      end
      if ((ln.sure & ~vec) != 0 || (vec & ~(ln.sure | ln.maybe | early)) != 0) begin
        reason = $sformatf("sharers %h, maybe %h", ln.sure, ln.maybe);
        return 0;
      end
      loose_since = now - 64;
      for (int i = 0; i < set_members[ln.set_id].size(); i++) begin
        Line m = lines[set_members[ln.set_id][i]];
        foreach (m.pending[k])
          if (m.pending[k].accepted - 8 < loose_since)
            loose_since = m.pending[k].accepted - 8;
      end
      strict = bank_quiet(ln.bank, loose_since) && !set_has_maybe(ln.set_id);
      if (strict ? set_claimed(ln.set_id) <= WAYS : set_loose_resident(ln.set_id, 0) < WAYS) begin
        reason = "the set is not full";
        return 0;
      end
      for (int i = 0; i < count; i++) begin
        if (ln.pending[i].expect_mask == (1 << GNT_SHARED))
          continue;
        ln.pending[i].expect_mask = ambiguous[ln.pending[i].cluster] ?
                                    ((1 << GNT_SHARED) | (1 << GNT_RETRY)) : (1 << GNT_SHARED);
      end
      evictions++;
      ln.after_evict_maybe = ambiguous;
      ln.trans = TR_EVICT;
      ln.tid = tid;
      ln.acks_left = vec;
      ln.trans_request = null;
      open_tid[tid] = ln;
      bank_open_trans[ln.bank] = bank_open_trans.exists(ln.bank) ? bank_open_trans[ln.bank] + 1 : 1;
      return 1;
    endfunction

    // WATCHDOGS
    function void tick(longint cycle);
      bit [33:0] keys[$];
      int sets[$];
      now = cycle;
      foreach (waiting_lines[key])
        keys.push_back(key);
      foreach (keys[k]) begin
        Line ln = lines[keys[k]];
        longint oldest = cycle;
        if (ln.grants.size() != 0)
          oldest = ln.grants[0].cycle;
        if (ln.forwards.size() != 0 && ln.forwards[0].cycle < oldest)
          oldest = ln.forwards[0].cycle;
        if (cycle - oldest > match_window)
          break_line(ln, $sformatf("output unmatched for %0d cycles: %s", cycle - oldest, ln.why));
      end
      foreach (overfull_since[s])
        sets.push_back(s);
      foreach (sets[k]) begin
        int s = sets[k];
        if (set_resident(s, 0) <= WAYS)
          overfull_since.delete(s);
        else if (cycle - overfull_since[s] > 10 * match_window) begin
          fail($sformatf("bank %0d set %0d holds %0d lines in %0d ways with no eviction", s / 256, s % 256,
                         set_resident(s, 0), WAYS));
          overfull_since.delete(s);
        end
      end
    endfunction

    // Acquires at the head of an owned line are queued unless a retry grant for them is still on its way
    function bit may_be_queued(Request r);
      Line ln = lines[r.key];
      if (r.queued)
        return 1;
      if (ln.trans != TR_NONE || ln.state != ST_E)
        return 0;
      foreach (ln.pending[i]) begin
        Request p = ln.pending[i];
        if (p.kind != REQ_ACQUIRE || p.cluster == ln.owner || p.expect_mask != 0)
          return 0;
        if (p == r)
          return 1;
      end
      return 0;
    endfunction

    function int active_count();
      int n = 0;
      foreach (requests[i])
        if (!may_be_queued(requests[i]))
          n++;
      return n;
    endfunction

    function void check_stuck(longint cycle, int limit, bit with_queued);
      int stuck[$];
      foreach (requests[i]) begin
        Request r = requests[i];
        if ((with_queued || !may_be_queued(r)) && cycle - r.accepted > limit)
          stuck.push_back(i);
      end
      foreach (stuck[k]) begin
        Request r = requests[stuck[k]];
        if (r.queued)
          fail($sformatf("queued acquire by cluster %0d ID %0d for line %h unanswered after %0d cycles", r.cluster,
                         r.id, r.line, cycle - r.accepted));
        else
          fail($sformatf("%s by cluster %0d ID %0d for line %h unanswered after %0d cycles", request_name(r.kind),
                         r.cluster, r.id, r.line, cycle - r.accepted));
        requests.delete(stuck[k]);
      end
    endfunction

    Line last_ack_line;

    function string waiting_reason();
      foreach (waiting_lines[key])
        return lines[key].why;
      return "no output waits for a match";
    endfunction

    function int open_transactions();
      return open_tid.num();
    endfunction

  endclass

endpackage
