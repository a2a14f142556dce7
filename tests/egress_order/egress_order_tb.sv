`timescale 1ns/1ps

module egress_order_tb;

  localparam int NUM_BANKS = 8;
  localparam int QUEUE_DEPTH = 3;              // grant queue places in each bank
  localparam int FORWARD_DEPTH = 2;            // forward queue places in each bank
  localparam int ROUNDS = 16;
  localparam int FORWARD_ROUNDS = 12;
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 120;          // request flit to grant queued, with margin
  localparam int FLIT_WAIT_CYCLES = 40;
  localparam int ANSWER_WAIT_CYCLES = 400;     // requests sent to all their grants arrived
  localparam int GRANT_CREDITS_OUT = 4;        // grant credits kept at the slice while grants run free
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam bit [3:0] LINE_LOW = 4'h9;

  // PORTS
  reg          core_clk = 1'b0;
  reg          core_rst_n = 1'b1;
  reg          mesh_req0_valid = 1'b0;
  reg  [127:0] mesh_req0_flit = '0;
  wire         mesh_req0_credit;
  reg          mesh_req1_valid = 1'b0;
  reg  [127:0] mesh_req1_flit = '0;
  wire         mesh_req1_credit;
  reg          mesh_ack_valid = 1'b0;
  reg  [63:0]  mesh_ack_flit = '0;
  wire         mesh_ack_credit;
  wire         mesh_fwd_valid;
  wire [127:0] mesh_fwd_flit;
  reg          mesh_fwd_credit = 1'b0;
  wire         mesh_gnt_valid;
  wire [127:0] mesh_gnt_flit;
  reg          mesh_gnt_credit = 1'b0;
  reg          cfg_clk_phase = 1'b0;
  reg          cfg_rst_n = 1'b1;
  wire [11:0]  cfg_awaddr = 12'h000;
  wire         cfg_awvalid = 1'b0;
  wire         cfg_awready;
  wire [31:0]  cfg_wdata = 32'h0;
  wire [3:0]   cfg_wstrb = 4'h0;
  wire         cfg_wvalid = 1'b0;
  wire         cfg_wready;
  wire [1:0]   cfg_bresp;
  wire         cfg_bvalid;
  wire         cfg_bready = 1'b0;
  wire [11:0]  cfg_araddr = 12'h000;
  wire         cfg_arvalid = 1'b0;
  wire         cfg_arready;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire         cfg_rvalid;
  wire         cfg_rready = 1'b0;
  wire         scan_clk = 1'b0;
  wire         scan_en = 1'b0;
  wire [15:0]  scan_in = 16'h0000;
  wire [15:0]  scan_out;
  wire         test_mode = 1'b0;

  auklet_dir dut (.*);

  // RUN STATE
  longint cycle = 0;
  int     seed = 1;
  int     failures = 0;
  string  first_failure = "";
  bit     finished = 0;

  function automatic void fail(string text);
    failures++;
    if (failures == 1)
      first_failure = text;
    if (failures <= 10)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // CLOCKS
  initial begin
    real period_ns;
    int  period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) * 1ps) core_clk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps) core_clk = 1'b1;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(negedge core_clk)
    cfg_clk_phase = ~cfg_clk_phase;

  // LINES
  function automatic int bank_of(bit [37:0] line);
    return int'(line[6:4] ^ line[9:7] ^ line[12:10] ^ line[15:13] ^ line[18:16] ^ line[21:19]);
  endfunction

  // A fresh line of the bank, in a set that no earlier line of the bank took
  int sets_used[NUM_BANKS] = '{default: 0};

  function automatic bit [37:0] new_line(int bank);
    bit [37:0] line = {$urandom, $urandom};
    line[3:0] = LINE_LOW;
    line[11:4] = 8'(sets_used[bank]);
    line[15:13] = 3'd0;
    line[15:13] = 3'(bank_of(line) ^ bank);
    sets_used[bank]++;
    return line;
  endfunction

  // MESH STOP
  // Outputs are sampled and inputs driven at the falling edge.
  bit     mesh_active = 0;
  int     request_credits[2] = '{default: 0};
  int     ack_credits = 0;
  int     grant_credits_given = 0;
  int     grant_flits = 0;
  int     grant_slots = 0;
  bit     grants_free = 0;                     // grant credits kept up, grants checked in any order
  int     forward_credits_given = 0;
  int     forward_flits = 0;
  int     handoff_flits = 0;                   // forward channel flits that are forwards, not invalidations

  typedef struct {
    bit [37:0] line;
    int        bank;
    int        kind;                           // request type: 0 read, 1 acquire
    int        requester;
  } open_request_t;

  open_request_t open_requests[int];           // by requester and request ID
  int            waiting[NUM_BANKS] = '{default: 0};
  int            next_bank = 0;                // where the search for the next flit starts

  // Forward channel flits due, and those sent and not yet acked. An invalidation goes to the line's reader
  // (cluster) for another cluster's acquire (waiter); a forward goes to the line's releasing owner (cluster)
  // and names the acquire that waits for the line (waiter).
  typedef struct {
    bit [37:0] line;
    int        bank;
    bit        forward;
    int        cluster;
    int        waiter;
    int        transaction;
  } flit_due_t;

  flit_due_t due_flits[$];
  flit_due_t sent_flits[$];
  int            forwards_waiting[NUM_BANKS] = '{default: 0};
  int            next_forward_bank = 0;        // where the search for the next forward channel flit starts

  // ROUND-ROBIN ORDER
  // The first two banks with a grant waiting, searching upward from next_bank
  function automatic void predict(input int counts[NUM_BANKS], input int start, output int first,
                                  output int second);
    first = -1;
    second = -1;
    for (int i = 0; i < NUM_BANKS; i++) begin
      int b = (start + i) % NUM_BANKS;
      if (counts[b] == 0)
        continue;
      if (first < 0)
        first = b;
      else if (second < 0)
        second = b;
    end
  endfunction

  function automatic int flits_for(input int counts[NUM_BANKS], input int start);
    int left[NUM_BANKS] = counts;
    int flits = 0;
    int first;
    int second;
    forever begin
      predict(left, start, first, second);
      if (first < 0)
        return flits;
      flits++;
      left[first]--;
      if (second >= 0)
        left[second]--;
      start = ((second >= 0 ? second : first) + 1) % NUM_BANKS;
    end
  endfunction

  // GRANT CHECK
  function automatic int check_slot(bit [63:0] slot, int expected_bank, int index);
    int key = {slot[6:1], slot[14:7]};
    open_request_t request;
    if (!slot[0]) begin
      fail($sformatf("slot %0d empty, expected a grant of bank %0d", index, expected_bank));
      return expected_bank;
    end
    grant_slots++;
    if (!open_requests.exists(key)) begin
      fail($sformatf("slot %0d: grant to cluster %0d ID %0d, which has no request open", index, slot[6:1],
                     slot[14:7]));
      return expected_bank;
    end
    request = open_requests[key];
    open_requests.delete(key);
    if (slot[17:15] != 3'(request.kind) || slot[23:18] != 6'd0 || slot[61:24] != request.line ||
        slot[63:62] != 2'd0)
      fail($sformatf("slot %0d: grant 0x%016h for line 0x%010h, expected %s", index, slot, request.line,
                     request.kind == 0 ? "shared" : "exclusive"));
    if (grants_free)
      return request.bank;
    if (request.bank != expected_bank)
      fail($sformatf("slot %0d: grant from bank %0d, expected bank %0d (search from bank %0d)", index,
                     request.bank, expected_bank, next_bank));
    waiting[request.bank]--;
    return request.bank;
  endfunction

  function automatic void check_flit(bit [127:0] flit);
    int first;
    int second;
    int last;
    grant_flits++;
    if (grant_flits > grant_credits_given)
      fail("grant flit without a grant credit");
    if (grants_free) begin
      void'(check_slot(flit[63:0], -1, 0));
      if (flit[64])
        void'(check_slot(flit[127:64], -1, 1));
      else if (flit[127:64] != 64'd0)
        fail($sformatf("slot 1 holds 0x%016h and is not valid", flit[127:64]));
      return;
    end
    predict(waiting, next_bank, first, second);
    if (first < 0) begin
      fail($sformatf("grant flit 0x%032h with no grant waiting", flit));
      return;
    end
    last = check_slot(flit[63:0], first, 0);
    if (second >= 0)
      last = check_slot(flit[127:64], second, 1);
    else if (flit[127:64] != 64'd0)
      fail($sformatf("slot 1 holds 0x%016h with only bank %0d waiting", flit[127:64], first));
    next_bank = (last + 1) % NUM_BANKS;
  endfunction

  // FORWARD CHANNEL CHECK
  // Each flit must come from the first bank with a flit waiting, searching upward from next_forward_bank.
  function automatic void check_forward(bit [127:0] flit);
    int        first;
    int        unused;
    int        found = -1;
    int        waiter_key = -1;
    int        answered[$];
    bit [63:0] vector;
    flit_due_t due;
    forward_flits++;
    if (forward_flits > forward_credits_given)
      fail("forward channel flit without a forward credit");
    foreach (due_flits[i])
      if (due_flits[i].line == flit[44:7])
        found = i;
    if (found < 0) begin
      fail($sformatf("forward channel flit 0x%032h, and nothing is due for its line", flit));
      return;
    end
    due = due_flits[found];
    due_flits.delete(found);
    if (due.forward) begin
      handoff_flits++;
      // The waiting acquire and the release are answered by this flit
      foreach (open_requests[key])
        if (open_requests[key].line == due.line) begin
          answered.push_back(key);
          if (open_requests[key].kind == 1 && open_requests[key].requester == due.waiter)
            waiter_key = key;
        end
      vector = {56'd0, 8'(waiter_key)};
      if (waiter_key < 0 || answered.size() != 2)
        fail($sformatf("forward for line 0x%010h: %0d requests open, the waiting acquire %s", due.line,
                       answered.size(), waiter_key < 0 ? "not among them" : "among them"));
      foreach (answered[i])
        open_requests.delete(answered[i]);
      if (flit[1:0] != 2'd1 || flit[50:45] != 6'(due.cluster) || flit[56:51] != 6'(due.waiter) ||
          flit[63:57] != 7'd0 || flit[127:64] != vector)
        fail($sformatf("forward channel flit 0x%032h, expected a forward of line 0x%010h to cluster %0d for cluster %0d",
                       flit, due.line, due.cluster, due.waiter));
    end else if (flit[1:0] != 2'd0 || flit[63:45] != 19'd0 || flit[127:64] != 64'd1 << due.cluster)
      fail($sformatf("forward channel flit 0x%032h, expected an invalidation of line 0x%010h to cluster %0d",
                     flit, due.line, due.cluster));
    predict(forwards_waiting, next_forward_bank, first, unused);
    if (due.bank != first)
      fail($sformatf("forward from bank %0d, expected bank %0d (search from bank %0d)", due.bank, first,
                     next_forward_bank));
    forwards_waiting[due.bank]--;
    next_forward_bank = (due.bank + 1) % NUM_BANKS;
    due.transaction = int'(flit[6:2]);
    sent_flits.push_back(due);
  endfunction

  always @(negedge core_clk) begin
    if (mesh_active) begin
      request_credits[0] += int'(mesh_req0_credit);
      request_credits[1] += int'(mesh_req1_credit);
      ack_credits += int'(mesh_ack_credit);
      if (mesh_fwd_valid)
        check_forward(mesh_fwd_flit);
      if (mesh_gnt_valid)
        check_flit(mesh_gnt_flit);
      // While grants run free, a credit pulse every other cycle keeps GRANT_CREDITS_OUT at the slice
      if (grants_free)
        mesh_gnt_credit = !mesh_gnt_credit && grant_credits_given - grant_flits < GRANT_CREDITS_OUT;
      grant_credits_given += int'(grants_free && mesh_gnt_credit);
    end
  end

  // REQUESTS
  int requests_sent = 0;

  function automatic bit [127:0] request_flit(open_request_t request, int id);
    bit [127:0] flit = '0;
    flit[1:0] = 2'(request.kind);
    flit[7:2] = 6'(request.requester);
    flit[15:8] = 8'(id);
    flit[59:22] = request.line;
    return flit;
  endfunction

  // The requests in the order given, over both request ports as credits allow. A requester below zero is
  // replaced by the next one of a rotation over all clusters.
  task automatic send_requests(input open_request_t requests[$]);
    while (requests.size() != 0) begin
      @(negedge core_clk);
      mesh_req0_valid = 1'b0;
      mesh_req1_valid = 1'b0;
      for (int port = 0; port < 2 && requests.size() != 0; port++) begin
        int            id;
        open_request_t request;
        if (request_credits[port] == 0 || $urandom_range(3) == 0)
          continue;
        request = requests.pop_front();
        if (request.requester < 0)
          request.requester = requests_sent % 64;
        id = requests_sent % 256;
        if (open_requests.exists({request.requester[5:0], id[7:0]}))
          fail($sformatf("bench: cluster %0d ID %0d already open", request.requester, id));
        open_requests[{request.requester[5:0], id[7:0]}] = request;
        if (!grants_free)
          waiting[request.bank]++;
        request_credits[port]--;
        requests_sent++;
        if (port == 0) begin
          mesh_req0_valid = 1'b1;
          mesh_req0_flit = request_flit(request, id);
        end else begin
          mesh_req1_valid = 1'b1;
          mesh_req1_flit = request_flit(request, id);
        end
      end
    end
    @(negedge core_clk);
    mesh_req0_valid = 1'b0;
    mesh_req1_valid = 1'b0;
  endtask

  // Reads of fresh lines, counts[b] of them to bank b, in random order
  task automatic send_reads(input int counts[NUM_BANKS]);
    open_request_t requests[$];
    for (int b = 0; b < NUM_BANKS; b++)
      repeat (counts[b]) begin
        open_request_t request;
        request.line = new_line(b);
        request.bank = b;
        request.kind = 0;
        request.requester = -1;
        requests.push_back(request);
      end
    requests.shuffle();
    send_requests(requests);
  endtask

  // Waits until every open request has its grant
  task automatic wait_answers(string what);
    int waited = 0;
    while (open_requests.num() != 0 && waited < ANSWER_WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (open_requests.num() != 0)
      fail($sformatf("%s: %0d requests have no grant after %0d cycles", what, open_requests.num(), waited));
  endtask

  // Credits for flits flits of the grant or the forward channel, each followed by up to max_gap idle cycles,
  // and a wait for the flits
  task automatic release_credits(input bit forward, input int flits, input int max_gap);
    int target = (forward ? forward_flits : grant_flits) + flits;
    int waited = 0;
    for (int i = 0; i < flits; i++) begin
      @(negedge core_clk);
      if (forward) begin
        mesh_fwd_credit = 1'b1;
        forward_credits_given++;
      end else begin
        mesh_gnt_credit = 1'b1;
        grant_credits_given++;
      end
      @(negedge core_clk);
      if (forward)
        mesh_fwd_credit = 1'b0;
      else
        mesh_gnt_credit = 1'b0;
      repeat ($urandom_range(max_gap)) @(negedge core_clk);
    end
    while ((forward ? forward_flits : grant_flits) < target && waited < FLIT_WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if ((forward ? forward_flits : grant_flits) != target)
      fail($sformatf("%0d %s flits of %0d arrived", flits - (target - (forward ? forward_flits : grant_flits)),
                     forward ? "forward channel" : "grant", flits));
  endtask

  // ROUNDS
  // Each round queues grants in the banks while the grant channel has no credit, and then lets them go.
  task automatic run_round(input int counts[NUM_BANKS], input int max_gap);
    send_reads(counts);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    // One credit for each flit that the waiting grants need
    release_credits(0, flits_for(waiting, next_bank), max_gap);
    repeat (4) @(negedge core_clk);
    foreach (waiting[b])
      if (waiting[b] != 0)
        fail($sformatf("bank %0d still has %0d grants waiting", b, waiting[b]));
  endtask

  // FORWARD ROUNDS
  // An ack for each forward channel flit sent, in random order, as ack credits allow: an invalidation ack from
  // the reader, or a handoff ack from the releasing owner
  task automatic send_acks();
    sent_flits.shuffle();
    while (sent_flits.size() != 0) begin
      @(negedge core_clk);
      mesh_ack_valid = 1'b0;
      if (ack_credits != 0 && $urandom_range(3) != 0) begin
        flit_due_t due = sent_flits.pop_front();
        mesh_ack_flit = '0;
        mesh_ack_flit[1:0] = due.forward ? 2'd1 : 2'd0;
        mesh_ack_flit[6:2] = 5'(due.transaction);
        mesh_ack_flit[12:7] = 6'(due.cluster);
        mesh_ack_valid = 1'b1;
        ack_credits--;
      end
    end
    @(negedge core_clk);
    mesh_ack_valid = 1'b0;
  endtask

  function automatic open_request_t request_of(bit [37:0] line, int bank, int kind, int requester);
    open_request_t request;
    request.line = line;
    request.bank = bank;
    request.kind = kind;
    request.requester = requester;
    return request;
  endfunction

  // Each round takes counts[b] fresh lines of bank b while the forward channel has no credit, and queues one
  // forward channel flit in the bank for each, at random of two kinds:
  //   invalidation: cluster A reads the line, and then cluster B acquires it
  //   forward:      A acquires the line, B acquires it and waits, and then A releases it to B
  // The flits are then let go and set against the round-robin order, and acked. B's acquire after the
  // invalidation ack gets an exclusive grant; the forward answers both B's acquire and A's release.
  task automatic run_forward_round(input int counts[NUM_BANKS], input int max_gap);
    open_request_t firsts[$];
    open_request_t acquires[$];
    open_request_t releases[$];
    int            flits = 0;
    for (int b = 0; b < NUM_BANKS; b++)
      repeat (counts[b]) begin
        flit_due_t due;
        due.line = new_line(b);
        due.bank = b;
        due.forward = $urandom_range(1);
        due.cluster = $urandom_range(63);
        due.waiter = (due.cluster + 1 + $urandom_range(62)) % 64;
        due.transaction = -1;
        due_flits.push_back(due);
        firsts.push_back(request_of(due.line, b, due.forward ? 1 : 0, due.cluster));
        acquires.push_back(request_of(due.line, b, 1, due.waiter));
        if (due.forward)
          releases.push_back(request_of(due.line, b, 2, due.cluster));
        flits++;
      end
    firsts.shuffle();
    acquires.shuffle();
    releases.shuffle();
    send_requests(firsts);
    wait_answers("reads and acquires of the fresh lines");
    foreach (counts[b])
      forwards_waiting[b] = counts[b];
    send_requests(acquires);
    send_requests(releases);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    release_credits(1, flits, max_gap);
    if (due_flits.size() != 0)
      fail($sformatf("%0d forward channel flits never sent", due_flits.size()));
    due_flits.delete();
    send_acks();
    wait_answers("acquires after their invalidation acks");
    foreach (forwards_waiting[b])
      if (forwards_waiting[b] != 0)
        fail($sformatf("bank %0d still has %0d forward channel flits waiting", b, forwards_waiting[b]));
  endtask

  // ORDER TESTS
  // The grant channel's order, or the forward channel's. The first round fills every bank's queue, so the
  // search must move on past the bank just sent while that bank has more waiting. Later rounds take random
  // fills and credit gaps.
  task automatic test_order(input bit forward);
    int depth = forward ? FORWARD_DEPTH : QUEUE_DEPTH;
    int counts[NUM_BANKS] = '{default: depth};
    grants_free = forward;
    for (int round = 0; round < (forward ? FORWARD_ROUNDS : ROUNDS); round++) begin
      if (round > 0)
        foreach (counts[b])
          counts[b] = $urandom_range(depth);
      if (forward)
        run_forward_round(counts, (round % 2) * 3);
      else
        run_round(counts, (round % 2) * 3);
    end
    grants_free = 0;
    @(negedge core_clk);
    mesh_gnt_credit = 1'b0;
  endtask

  // RUN CONTROL
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    #0.1ns;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    mesh_active = 1;

    while (request_credits[0] < 8 || request_credits[1] < 8)
      @(negedge core_clk);
    test_order(0);
    test_order(1);
    finish_run();
  end

  // WATCHDOG
  always @(posedge core_clk)
    if (cycle == WATCHDOG_CYCLES && !finished) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end

  function automatic void finish_run();
    if (open_requests.num() != 0)
      fail($sformatf("%0d requests never answered", open_requests.num()));
    finished = 1;
    $display("egress order: %0d requests, %0d grant flits, %0d grant slots, %0d forward channel flits (%0d forwards), %0d cycles",
             requests_sent, grant_flits, grant_slots, forward_flits, handoff_flits, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_failure);
    $finish;
  endfunction

endmodule
