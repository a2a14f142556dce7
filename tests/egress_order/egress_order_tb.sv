`timescale 1ns/1ps

module egress_order_tb;

  localparam int NUM_BANKS = 8;
  localparam int QUEUE_DEPTH = 3;              // grant queue places in each bank
  localparam int ROUNDS = 16;
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 120;          // request flit to grant queued, with margin
  localparam int FLIT_WAIT_CYCLES = 40;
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
  int     grant_credits_given = 0;
  int     grant_flits = 0;
  int     grant_slots = 0;

  typedef struct {
    bit [37:0] line;
    int        bank;
  } open_request_t;

  open_request_t open_requests[int];           // by requester and request ID
  int            waiting[NUM_BANKS] = '{default: 0};
  int            next_bank = 0;                // where the search for the next flit starts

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
    if (slot[17:15] != 3'd0 || slot[23:18] != 6'd0 || slot[61:24] != request.line || slot[63:62] != 2'd0)
      fail($sformatf("slot %0d: grant 0x%016h for line 0x%010h, expected shared", index, slot, request.line));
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

  always @(negedge core_clk) begin
    if (mesh_active) begin
      request_credits[0] += int'(mesh_req0_credit);
      request_credits[1] += int'(mesh_req1_credit);
      if (mesh_fwd_valid)
        fail($sformatf("forward flit 0x%032h, and no request asks for one", mesh_fwd_flit));
      if (mesh_gnt_valid)
        check_flit(mesh_gnt_flit);
    end
  end

  // REQUESTS
  int requests_sent = 0;

  function automatic bit [127:0] read_flit(bit [37:0] line, int requester, int id);
    bit [127:0] flit = '0;
    flit[1:0] = 2'd0;
    flit[7:2] = 6'(requester);
    flit[15:8] = 8'(id);
    flit[59:22] = line;
    return flit;
  endfunction

  // Reads of fresh lines, counts[b] of them to bank b in random order, over both request ports
  task automatic send_reads(input int counts[NUM_BANKS]);
    int banks[$];
    for (int b = 0; b < NUM_BANKS; b++)
      repeat (counts[b]) banks.push_back(b);
    banks.shuffle();
    while (banks.size() != 0) begin
      @(negedge core_clk);
      mesh_req0_valid = 1'b0;
      mesh_req1_valid = 1'b0;
      for (int port = 0; port < 2 && banks.size() != 0; port++) begin
        int            bank;
        int            requester;
        int            id;
        open_request_t request;
        if (request_credits[port] == 0 || $urandom_range(3) == 0)
          continue;
        bank = banks.pop_front();
        requester = requests_sent % 64;
        id = (requests_sent / 64) % 256;
        request.line = new_line(bank);
        request.bank = bank;
        open_requests[{requester[5:0], id[7:0]}] = request;
        waiting[bank]++;
        request_credits[port]--;
        requests_sent++;
        if (port == 0) begin
          mesh_req0_valid = 1'b1;
          mesh_req0_flit = read_flit(request.line, requester, id);
        end else begin
          mesh_req1_valid = 1'b1;
          mesh_req1_flit = read_flit(request.line, requester, id);
        end
      end
    end
    @(negedge core_clk);
    mesh_req0_valid = 1'b0;
    mesh_req1_valid = 1'b0;
  endtask

  // Grant credits, one for each flit that the waiting grants need, each followed by up to max_gap idle cycles
  task automatic release_grants(input int max_gap);
    int flits = flits_for(waiting, next_bank);
    int target = grant_flits + flits;
    int waited = 0;
    for (int i = 0; i < flits; i++) begin
      @(negedge core_clk);
      mesh_gnt_credit = 1'b1;
      grant_credits_given++;
      @(negedge core_clk);
      mesh_gnt_credit = 1'b0;
      repeat ($urandom_range(max_gap)) @(negedge core_clk);
    end
    while (grant_flits < target && waited < FLIT_WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (grant_flits != target)
      fail($sformatf("%0d grant flits of %0d arrived", flits - (target - grant_flits), flits));
  endtask

  // ROUNDS
  // Each round queues grants in the banks while the grant channel has no credit, and then lets them go.
  task automatic run_round(input int counts[NUM_BANKS], input int max_gap);
    send_reads(counts);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    release_grants(max_gap);
    repeat (4) @(negedge core_clk);
    foreach (waiting[b])
      if (waiting[b] != 0)
        fail($sformatf("bank %0d still has %0d grants waiting", b, waiting[b]));
  endtask

  task automatic test_order();
    int counts[NUM_BANKS];

    // Every bank full: the search must move on past the bank in slot 1
    counts = '{default: QUEUE_DEPTH};
    run_round(counts, 0);

    // Random fills and credit gaps
    for (int round = 1; round < ROUNDS; round++) begin
      foreach (counts[b])
        counts[b] = $urandom_range(QUEUE_DEPTH);
      run_round(counts, (round % 2) * 3);
    end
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
    test_order();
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
    $display("egress order: %0d requests, %0d grant flits, %0d grant slots, %0d cycles", requests_sent,
             grant_flits, grant_slots, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_failure);
    $finish;
  endfunction

endmodule
