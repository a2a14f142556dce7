`timescale 1ns/1ps

module auklet_dir_tb;
  import dir_model_pkg::*;

`ifdef AUKLET_FOUR_BANKS
  localparam int NUM_BANKS = 4;
  localparam real THROUGHPUT_FLOOR = 1.2;
`else
  localparam int NUM_BANKS = 8;
  localparam real THROUGHPUT_FLOOR = 1.5;
`endif

  localparam int LINE_LOW = 4'h9;              // L[3:0] of every line homed here
  localparam int WALK_CYCLES = 256;
  localparam int INGRESS_CREDITS = 8;
  localparam int EGRESS_CREDITS = 15;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 16;        // 8 cfg_clk cycles
  localparam int SWITCH_SET_CYCLES = 2;        // core_clk falls before the switch first passes core_clk
  localparam int CFG_CLOCK_START_CYCLES = 2;   // one cfg_clk cycle from the switch's set to cfg_clk in phase
  localparam int LATENCY_LIMIT = 8;
  localparam int BIST_LIMIT = 40000;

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
  reg  [11:0]  cfg_awaddr = '0;
  reg          cfg_awvalid = 1'b0;
  wire         cfg_awready;
  reg  [31:0]  cfg_wdata = '0;
  reg  [3:0]   cfg_wstrb = '0;
  reg          cfg_wvalid = 1'b0;
  wire         cfg_wready;
  wire [1:0]   cfg_bresp;
  wire         cfg_bvalid;
  reg          cfg_bready = 1'b0;
  reg  [11:0]  cfg_araddr = '0;
  reg          cfg_arvalid = 1'b0;
  wire         cfg_arready;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire         cfg_rvalid;
  reg          cfg_rready = 1'b0;
  reg          scan_clk = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = '0;
  wire [15:0]  scan_out;
  reg          test_mode = 1'b0;

`ifdef AUKLET_FOUR_BANKS
  auklet_dir #(.NUM_BANKS(4)) dut (
`else
  auklet_dir dut (
`endif
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .mesh_req0_valid  (mesh_req0_valid),
    .mesh_req0_flit   (mesh_req0_flit),
    .mesh_req0_credit (mesh_req0_credit),
    .mesh_req1_valid  (mesh_req1_valid),
    .mesh_req1_flit   (mesh_req1_flit),
    .mesh_req1_credit (mesh_req1_credit),
    .mesh_ack_valid   (mesh_ack_valid),
    .mesh_ack_flit    (mesh_ack_flit),
    .mesh_ack_credit  (mesh_ack_credit),
    .mesh_fwd_valid   (mesh_fwd_valid),
    .mesh_fwd_flit    (mesh_fwd_flit),
    .mesh_fwd_credit  (mesh_fwd_credit),
    .mesh_gnt_valid   (mesh_gnt_valid),
    .mesh_gnt_flit    (mesh_gnt_flit),
    .mesh_gnt_credit  (mesh_gnt_credit),
    .cfg_clk_phase    (cfg_clk_phase),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_bresp        (cfg_bresp),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_araddr       (cfg_araddr),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .test_mode        (test_mode)
  );

  // RUN STATE
  DirModel     model;
  string       test_name = "";
  int          seed = 0;
  longint      cycle = 0;
  int          failures = 0;
  string       first_failure = "";
  bit          finished = 0;
  real         period_ns = 0;

  function automatic void fail(string text);
    failures++;
    if (failures == 1)
      first_failure = text;
    if (failures <= 10)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // CLOCKS
  initial begin
    int period_ps;
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(high_ps * 1ps) core_clk = 1'b0;
      #(low_ps * 1ps) core_clk = 1'b1;
    end
  end

  bit scan_running = 0;

  initial begin
    forever begin
      if (scan_running) begin
        #5ns scan_clk = 1'b1;
        #5ns scan_clk = 1'b0;
      end else
        #1ns;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // The tile's phase input toggles every core cycle
  bit bench_phase_q = 0;

  always @(posedge core_clk)
    bench_phase_q <= cfg_clk_phase;

  // MESH STOP: INGRESS CREDITS
  bit          mesh_active = 0;
  longint      credit_ready[int][$];          // request 0, request 1, ack: cycle a credit may be used
  int          credits_taken[3] = '{default: 0};
  int          flits_sent[3] = '{default: 0};
  longint      reset_fall_edge = -1000;
  longint      reset_rise_edge = -1000;
  longint      first_credit_edge = -1;
  bit          walk_watch = 0;
  int          credit_turnaround = 4;
  longint      accepted_total = 0;

  // MESH STOP: EGRESS CREDITS
  int          egress_given[2] = '{default: 0};             // forward, grant
  int          egress_used[2] = '{default: 0};
  int          egress_initial[2] = '{default: 0};
  longint      egress_return[int][$];
  bit          egress_hold[2] = '{default: 0};
  int          egress_held[2] = '{default: 0};
  bit          egress_started = 0;
  bit          egress_random_stall = 0;

  // CLUSTERS
  typedef struct {
    int        kind;
    bit [37:0] line;
    bit        special;
  } open_request_t;

  typedef struct {
    longint    due;                 // the cluster acts
    longint    send_at;             // the ack may enter the port, after its trip through the mesh
    bit        acted;
    bit [63:0] flit;
    bit        expect_drop;
    int        new_owner;
    bit [33:0] key;
  } ack_item_t;

  typedef struct {
    bit [127:0] flit;
    bit         paired;
  } request_item_t;

  open_request_t open_request[int];
  int            next_id[64] = '{default: 0};
  bit [63:0]     view_sharers[bit [33:0]];
  int            view_owner[bit [33:0]];
  int            reads_open[bit [39:0]];
  int            reads_poisoned[bit [39:0]];
  bit            acquire_open[bit [39:0]];
  bit [33:0]     held_list[$];
  ack_item_t     ack_queue[$];
  request_item_t request_queue[int][$];
  int            ack_delay_min = 4;
  int            ack_delay_max = 12;
  int            ack_mesh_max = 0;
  int            ack_act_override[int];      // cluster: cycles from the flit to its ack
  int            ack_send_extra[int];        // cluster: further cycles before the ack reaches the port
  int            forward_reacquire_delay = -1;
  int            ack_sweep_mc1[4] = '{1, 4, 8, 12};
  int            ack_sweep_mc7[3] = '{1, 6, 12};

  typedef struct {
    longint    due;
    int        port;
    int        kind;
    int        cluster;
    bit [37:0] line;
  } timed_request_t;

  timed_request_t timed_requests[$];
  bit            reacquire_after_handoff = 0;
  int            auto_release_delay = 0;
  longint        auto_release_due[$];
  bit [33:0]     auto_release_key[$];
  int            wrong_kind_injections = 0;
  int            poisoned_uses = 0;
  bit            inject_wrong_kind = 0;

  // Generator for the random runs
  bit          generate_on = 0;
  bit [37:0]   data_lines[$];
  bit [37:0]   lock_lines[$];
  int          mix_read_data = 70;
  int          mix_read_lock = 10;
  int          mix_acquire = 10;
  int          mix_error = 0;

  function automatic bit [33:0] key_of(bit [37:0] l);
    return l[37:4];
  endfunction

  function automatic bit [39:0] cluster_key(int c, bit [37:0] l);
    return {c[5:0], l[37:4]};
  endfunction

  function automatic bit [127:0] request_flit(int kind, int cluster, int id, bit [37:0] l);
    bit [127:0] f = '0;
    f[1:0] = kind[1:0];
    f[7:2] = cluster[5:0];
    f[15:8] = id[7:0];
    f[59:22] = l;
    return f;
  endfunction

  function automatic int alloc_id(int c);
    for (int k = 0; k < 256; k++) begin
      int id = (next_id[c] + k) % 256;
      if (!open_request.exists(c * 256 + id)) begin
        next_id[c] = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void held_remove(bit [33:0] key);
    foreach (held_list[i])
      if (held_list[i] == key) begin
        held_list.delete(i);
        return;
      end
  endfunction

  function automatic bit owns(int c, bit [37:0] l);
    return view_owner.exists(key_of(l)) && view_owner[key_of(l)] == c;
  endfunction

  // Queue a request of a cluster; special ones are protocol errors that leave the cluster's view alone
  function automatic bit issue(int port, int kind, int cluster, bit [37:0] l, bit special = 0, bit paired = 0);
    int id = alloc_id(cluster);
    request_item_t item;
    open_request_t o;
    bit [33:0] key = key_of(l);
    if (id < 0)
      return 0;
    o.kind = kind;
    o.line = l;
    o.special = special;
    open_request[cluster * 256 + id] = o;
    if (!special) begin
      if (kind == REQ_READ)
        reads_open[cluster_key(cluster, l)] = reads_open.exists(cluster_key(cluster, l)) ?
                                               reads_open[cluster_key(cluster, l)] + 1 : 1;
      if (kind == REQ_ACQUIRE)
        acquire_open[cluster_key(cluster, l)] = 1;
      if (kind == REQ_RELEASE) begin
        if (!owns(cluster, l))
          fail($sformatf("bench releases line %h by cluster %0d, not its owner", l, cluster));
        view_owner.delete(key);
        held_remove(key);
      end
    end
    item.flit = request_flit(kind, cluster, id, l);
    item.paired = paired;
    request_queue[port].push_back(item);
    return 1;
  endfunction

  function automatic void schedule_ack(int kind, int tid, int c, int new_owner, bit [33:0] key, bit drop,
                                       int delay);
    ack_item_t a;
    if (!drop && ack_act_override.exists(c))
      delay = ack_act_override[c];
    a.due = cycle + delay;
    a.send_at = a.due + (ack_mesh_max > 0 ? int'($urandom_range(ack_mesh_max)) : 0);
    if (!drop && ack_send_extra.exists(c))
      a.send_at = a.due + ack_send_extra[c];
    a.acted = 0;
    a.flit = '0;
    a.flit[1:0] = kind[1:0];
    a.flit[6:2] = tid[4:0];
    a.flit[12:7] = c[5:0];
    a.expect_drop = drop;
    a.new_owner = new_owner;
    a.key = key;
    ack_queue.push_back(a);
  endfunction

  function automatic int ack_delay();
    return ack_delay_min + int'($urandom_range(ack_delay_max - ack_delay_min));
  endfunction

  function automatic void take_ownership(int c, bit [37:0] l);
    bit [33:0] key = key_of(l);
    if (view_owner.exists(key))
      fail($sformatf("line %h given to cluster %0d while cluster %0d owns it", l, c, view_owner[key]));
    if (view_sharers.exists(key) && (view_sharers[key] & ~(64'd1 << c)) != 0)
      fail($sformatf("line %h given to cluster %0d while clusters %h hold it shared", l, c, view_sharers[key]));
    view_owner[key] = c;
    view_sharers[key] = 0;
    held_list.push_back(key);
    if (auto_release_delay > 0) begin
      auto_release_due.push_back(cycle + auto_release_delay);
      auto_release_key.push_back(key);
    end
  endfunction

  // Keep every line address with its L[3:0] for the auto releases
  bit [37:0] line_of_key[bit [33:0]];

  // CLUSTER SIDE OF A GRANT SLOT
  function automatic void deliver_grant(bit [63:0] slot);
    int c = int'(slot[6:1]);
    int id = int'(slot[14:7]);
    int kind = int'(slot[17:15]);
    int index = c * 256 + id;
    open_request_t o;
    bit [33:0] key;
    bit [39:0] ck;
    if (!open_request.exists(index))
      return;
    o = open_request[index];
    open_request.delete(index);
    key = key_of(o.line);
    ck = cluster_key(c, o.line);
    if (o.kind == REQ_READ && !o.special) begin
      bit poisoned = reads_poisoned.exists(ck) && reads_poisoned[ck] > 0;
      if (poisoned) begin
        reads_poisoned[ck] -= 1;
        poisoned_uses++;
      end
      reads_open[ck] -= 1;
      if (reads_open[ck] == 0)
        reads_open.delete(ck);
      if (kind == GNT_SHARED) begin
        if (view_owner.exists(key))
          fail($sformatf("shared grant of line %h to cluster %0d while cluster %0d owns it", o.line, c,
                         view_owner[key]));
        if (!poisoned)
          view_sharers[key] = (view_sharers.exists(key) ? view_sharers[key] : 64'd0) | (64'd1 << c);
      end
    end
    if (o.kind == REQ_ACQUIRE && !o.special) begin
      acquire_open.delete(ck);
      if (kind == GNT_EXCLUSIVE)
        take_ownership(c, o.line);
    end
  endfunction

  // CLUSTER SIDE OF A FORWARD CHANNEL FLIT
  function automatic void deliver_forward(bit [127:0] f);
    bit [37:0] l = f[44:7];
    bit [33:0] key = key_of(l);
    int tid = int'(f[6:2]);
    if (f[1:0] == FWD_INVALIDATE) begin
      for (int c = 0; c < 64; c++) begin
        if (!f[64 + c])
          continue;
        if (owns(c, l))
          fail($sformatf("invalidation of line %h sent to its owner %0d", l, c));
        if (view_sharers.exists(key))
          view_sharers[key][c] = 1'b0;
        // A read still open meets the invalidation: its grant is used once and not cached
        if (reads_open.exists(cluster_key(c, l)))
          reads_poisoned[cluster_key(c, l)] = reads_open[cluster_key(c, l)];
        schedule_ack(ACK_INVALIDATE, tid, c, -1, key, 0, ack_delay());
        if (inject_wrong_kind) begin
          schedule_ack(ACK_HANDOFF, tid, c, -1, key, 1, 1);
          wrong_kind_injections++;
          inject_wrong_kind = 0;
        end
      end
    end else begin
      int releaser = int'(f[50:45]);
      int waiter = int'(f[56:51]);
      int waiter_id = int'(f[71:64]);
      int rel_index = -1;
      foreach (open_request[i])
        if (i / 256 == releaser && open_request[i].kind == REQ_RELEASE && key_of(open_request[i].line) == key &&
            !open_request[i].special)
          rel_index = i;
      if (rel_index < 0)
        fail($sformatf("forward of line %h to cluster %0d, which has no release open", l, releaser));
      else
        open_request.delete(rel_index);
      if (!open_request.exists(waiter * 256 + waiter_id) || open_request[waiter * 256 + waiter_id].kind != REQ_ACQUIRE)
        fail($sformatf("forward of line %h names cluster %0d ID %0d, which has no acquire open", l, waiter,
                       waiter_id));
      else begin
        open_request.delete(waiter * 256 + waiter_id);
        acquire_open.delete(cluster_key(waiter, l));
      end
      schedule_ack(ACK_HANDOFF, tid, releaser, waiter, key, 0, ack_delay());
      if (forward_reacquire_delay >= 0) begin
        timed_request_t t;
        t.due = cycle + forward_reacquire_delay;
        t.port = 1;
        t.kind = REQ_ACQUIRE;
        t.cluster = releaser;
        t.line = l;
        timed_requests.push_back(t);
      end
      if (inject_wrong_kind) begin
        schedule_ack(ACK_INVALIDATE, tid, releaser, -1, key, 1, 1);
        wrong_kind_injections++;
        inject_wrong_kind = 0;
      end
    end
  endfunction

  // REQUEST GENERATOR
  function automatic bit generate_one(int port);
    int pick = int'($urandom_range(99));
    int c;
    bit [37:0] l;
    if (pick < mix_error) begin
      c = int'($urandom_range(63));
      l = lock_lines[$urandom_range(lock_lines.size() - 1)];
      case ($urandom_range(2))
        0: return issue(port, REQ_UNKNOWN, c, l, 1);
        1: return (owns(c, l) || acquire_open.exists(cluster_key(c, l))) ? 0 : issue(port, REQ_RELEASE, c, l, 1);
        default: return owns(c, l) ? issue(port, REQ_ACQUIRE, c, l, 1) : 0;
      endcase
    end
    pick = pick - mix_error;
    if (pick < mix_read_data && data_lines.size() != 0)
      return issue(port, REQ_READ, int'($urandom_range(63)), data_lines[$urandom_range(data_lines.size() - 1)]);
    if (pick < mix_read_data + mix_read_lock)
      return issue(port, REQ_READ, int'($urandom_range(63)), lock_lines[$urandom_range(lock_lines.size() - 1)]);
    if (pick >= mix_read_data + mix_read_lock + mix_acquire && held_list.size() != 0) begin
      int k = int'($urandom_range(held_list.size() - 1));
      bit [33:0] key = held_list[k];
      return issue(port, REQ_RELEASE, view_owner[key], line_of_key[key]);
    end
    for (int tries = 0; tries < 8; tries++) begin
      c = int'($urandom_range(63));
      l = lock_lines[$urandom_range(lock_lines.size() - 1)];
      if (!owns(c, l) && !acquire_open.exists(cluster_key(c, l)))
        return issue(port, REQ_ACQUIRE, c, l);
    end
    return issue(port, REQ_READ, int'($urandom_range(63)), lock_lines[$urandom_range(lock_lines.size() - 1)]);
  endfunction

  // EDGE PROBE
  // Every change of an output must fall on a rising edge of the clock that drives the root, and no
  // output level may last less than a core half period; a short root pulse breaks one of the two.
  bit          probe_on = 0;
  realtime     core_rises[$];
  realtime     scan_rises[$];
  realtime     probe_changes[$];
  realtime     probe_last[8] = '{default: 0};
  int          probe_count = 0;
  realtime     scan_only_from = -1;             // window in which only scan_clk may drive the root
  realtime     scan_only_to = -1;

  always @(posedge core_clk) begin
    core_rises.push_back($realtime);
    if (core_rises.size() > 64)
      void'(core_rises.pop_front());
  end

  always @(posedge scan_clk) begin
    scan_rises.push_back($realtime);
    if (scan_rises.size() > 64)
      void'(scan_rises.pop_front());
  end

  function automatic void probe_event(int which);
    realtime t = $realtime;
    if (!probe_on)
      return;
    probe_count++;
    if (probe_last[which] > 0 && t - probe_last[which] < 0.5 * period_ns - 0.002)
      fail($sformatf("output %0d held for %0.3f ns, shorter than a clock half period", which, t - probe_last[which]));
    probe_last[which] = t;
    probe_changes.push_back(t);
  endfunction

  always @(mesh_req0_credit) probe_event(0);
  always @(mesh_req1_credit) probe_event(1);
  always @(mesh_ack_credit)  probe_event(2);
  always @(mesh_fwd_valid)   probe_event(3);
  always @(mesh_gnt_valid)   probe_event(4);
  always @(cfg_arready)      probe_event(5);
  always @(cfg_awready)      probe_event(6);

  function automatic void probe_check();
    while (probe_changes.size() != 0 && probe_changes[0] < $realtime - 2.0 * period_ns) begin
      realtime t = probe_changes.pop_front();
      bit found = 0;
      bit scan_only = scan_only_from >= 0 && t >= scan_only_from && (scan_only_to < 0 || t < scan_only_to);
      if (!scan_only)
        foreach (core_rises[i])
          if (t - core_rises[i] < 0.0015 && core_rises[i] - t < 0.0015)
            found = 1;
      foreach (scan_rises[i])
        if (t - scan_rises[i] < 0.0015 && scan_rises[i] - t < 0.0015)
          found = 1;
      if (!found && scan_only)
        fail($sformatf("output changed at %0.3f ns, %0.3f ns after test_mode fell, on no rising edge of scan_clk",
                       t, t - scan_only_from));
      else if (!found)
        fail($sformatf("output changed at %0.3f ns, on no rising edge of core_clk or scan_clk", t));
    end
  endfunction

  // MESH STOP, ONCE A CYCLE
  // Outputs are sampled and inputs driven on the falling edge, half a cycle away from every
  // edge that the slice uses. A flit driven here is valid at the port on the next rising edge.
  int  latency_worst = 0;
  bit  latency_watch = 0;
  int  latency_samples = 0;
  longint measure_from = -1;
  longint measure_to = -1;
  longint measured_flits = 0;

  function automatic void mesh_outputs();
    bit [1:0] chan_valid;
    // Ingress credits
    bit credit[3];
    credit[0] = mesh_req0_credit;
    credit[1] = mesh_req1_credit;
    credit[2] = mesh_ack_credit;
    for (int p = 0; p < 3; p++) begin
      if (credit[p] === 1'b1) begin
        if (first_credit_edge < 0 && walk_watch) begin
          first_credit_edge = cycle;
          if (cycle - reset_rise_edge < WALK_CYCLES)
            fail($sformatf("first credit %0d cycles after the reset, before the %0d-cycle walk can end",
                           cycle - reset_rise_edge, WALK_CYCLES));
        end
        credits_taken[p]++;
        if (credits_taken[p] > flits_sent[p] + INGRESS_CREDITS)
          fail($sformatf("ingress channel %0d returned credit %0d for %0d flits", p, credits_taken[p], flits_sent[p]));
        credit_ready[p].push_back(cycle + credit_turnaround - 1);
      end else if (credit[p] !== 1'b0)
        fail($sformatf("ingress channel %0d credit unknown", p));
    end

    // Forward channel
    if (mesh_fwd_valid === 1'b1) begin
      egress_used[0]++;
      if (egress_used[0] > egress_given[0])
        fail("forward flit sent without a credit");
      egress_return[0].push_back(cycle + 1);
      model.forward_flit(cycle, mesh_fwd_flit);
      deliver_forward(mesh_fwd_flit);
    end else if (mesh_fwd_valid !== 1'b0)
      fail("mesh_fwd_valid unknown");

    // Grant channel
    if (mesh_gnt_valid === 1'b1) begin
      egress_used[1]++;
      if (egress_used[1] > egress_given[1])
        fail("grant flit sent without a credit");
      egress_return[1].push_back(cycle + 1);
      if (!mesh_gnt_flit[0])
        fail("grant flit with slot 0 empty");
      if (mesh_gnt_flit[64] && !mesh_gnt_flit[0])
        fail("grant slot 1 valid without slot 0");
      if (mesh_gnt_flit[0]) begin
        model.grant_slot(cycle, mesh_gnt_flit[63:0]);
        deliver_grant(mesh_gnt_flit[63:0]);
      end
      if (mesh_gnt_flit[64]) begin
        model.grant_slot(cycle, mesh_gnt_flit[127:64]);
        deliver_grant(mesh_gnt_flit[127:64]);
      end
    end else if (mesh_gnt_valid !== 1'b0)
      fail("mesh_gnt_valid unknown");
  endfunction

  // Quiet outputs while the core is in reset and walking
  function automatic void reset_outputs_check();
    bit pin_low = reset_rise_edge <= reset_fall_edge;
    if (cycle >= reset_fall_edge + 4 && (pin_low || (first_credit_edge < 0 && walk_watch))) begin
      if (mesh_fwd_valid !== 1'b0 || mesh_gnt_valid !== 1'b0)
        fail("flit valid while the core is in reset");
      if (mesh_req0_credit !== 1'b0 || mesh_req1_credit !== 1'b0 || mesh_ack_credit !== 1'b0) begin
        if (!core_rst_n || cycle < reset_rise_edge + WALK_CYCLES)
          fail("credit returned while the core is in reset");
      end
    end
  endfunction

  function automatic bit credit_usable(int p);
    return credit_ready[p].size() != 0 && credit_ready[p][0] <= cycle;
  endfunction

  function automatic void send_request(int p, bit [127:0] f);
    void'(credit_ready[p].pop_front());
    flits_sent[p]++;
    accepted_total++;
    if (cycle + 1 >= measure_from && cycle + 1 < measure_to)
      measured_flits++;
    model.accept(cycle + 1, p, f);
    line_of_key[key_of(f[59:22])] = f[59:22];
  endfunction

  function automatic void mesh_inputs();
    bit [127:0] flit[2];
    bit valid[2];
    valid[0] = 0;
    valid[1] = 0;
    flit[0] = '0;
    flit[1] = '0;

    // Requests timed against an output
    for (int i = timed_requests.size() - 1; i >= 0; i--)
      if (timed_requests[i].due <= cycle) begin
        timed_request_t t = timed_requests[i];
        timed_requests.delete(i);
        void'(issue(t.port, t.kind, t.cluster, t.line));
      end

    // Auto releases by new owners
    while (auto_release_due.size() != 0 && auto_release_due[0] <= cycle) begin
      bit [33:0] key = auto_release_key.pop_front();
      void'(auto_release_due.pop_front());
      if (view_owner.exists(key))
        void'(issue(int'($urandom_range(1)), REQ_RELEASE, view_owner[key], line_of_key[key]));
    end

    // Requests
    for (int p = 0; p < 2; p++)
      if (generate_on && request_queue[p].size() == 0 && credit_usable(p))
        void'(generate_one(p));
    if (request_queue[0].size() != 0 && request_queue[0][0].paired) begin
      if (credit_usable(0) && credit_usable(1) && request_queue[1].size() != 0 && request_queue[1][0].paired) begin
        for (int p = 0; p < 2; p++) begin
          flit[p] = request_queue[p].pop_front().flit;
          valid[p] = 1;
        end
      end
    end else begin
      for (int p = 0; p < 2; p++)
        if (request_queue[p].size() != 0 && !request_queue[p][0].paired && credit_usable(p)) begin
          flit[p] = request_queue[p].pop_front().flit;
          valid[p] = 1;
        end
    end
    for (int p = 0; p < 2; p++)
      if (valid[p])
        send_request(p, flit[p]);
    mesh_req0_valid = valid[0];
    mesh_req0_flit = valid[0] ? flit[0] : '0;
    mesh_req1_valid = valid[1];
    mesh_req1_flit = valid[1] ? flit[1] : '0;

    // A releaser hands the line to the new owner when it sends its ack, which may reach the slice later
    foreach (ack_queue[i])
      if (!ack_queue[i].acted && ack_queue[i].due <= cycle) begin
        ack_queue[i].acted = 1;
        if (ack_queue[i].new_owner >= 0 && !ack_queue[i].expect_drop) begin
          take_ownership(ack_queue[i].new_owner, line_of_key[ack_queue[i].key]);
          if (reacquire_after_handoff)
            void'(issue(int'($urandom_range(1)), REQ_ACQUIRE, int'(ack_queue[i].flit[12:7]),
                        line_of_key[ack_queue[i].key]));
        end
      end

    // Acks, oldest first
    mesh_ack_valid = 0;
    mesh_ack_flit = '0;
    if (credit_usable(2)) begin
      int best = -1;
      foreach (ack_queue[i])
        if (ack_queue[i].send_at <= cycle && (best < 0 || ack_queue[i].send_at < ack_queue[best].send_at))
          best = i;
      if (best >= 0) begin
        ack_item_t a = ack_queue[best];
        bit legal;
        ack_queue.delete(best);
        void'(credit_ready[2].pop_front());
        flits_sent[2]++;
        mesh_ack_valid = 1;
        mesh_ack_flit = a.flit;
        legal = model.ack(cycle + 1, a.flit);
        if (legal && a.expect_drop)
          fail($sformatf("bad ack type %0d ID %0d from cluster %0d matches an open transaction", a.flit[1:0],
                         a.flit[6:2], a.flit[12:7]));
        if (!legal && !a.expect_drop)
          fail($sformatf("ack type %0d ID %0d from cluster %0d matches no open transaction (%s)", a.flit[1:0],
                         a.flit[6:2], a.flit[12:7], model.waiting_reason()));
      end
    end

    // Egress credits: initial ones after the first request credit, then one back per flit
    if (!egress_started && (credits_taken[0] + credits_taken[1]) > 0) begin
      egress_started = 1;
      egress_initial[0] = EGRESS_CREDITS;
      egress_initial[1] = EGRESS_CREDITS;
    end
    for (int ch = 0; ch < 2; ch++) begin
      bit pulse = 0;
      while (egress_return[ch].size() != 0 && egress_return[ch][0] <= cycle) begin
        void'(egress_return[ch].pop_front());
        egress_held[ch]++;
      end
      if (egress_initial[ch] > 0) begin
        egress_initial[ch]--;
        pulse = 1;
      end else if (egress_held[ch] > 0 && !egress_hold[ch] && !(egress_random_stall && $urandom_range(3) == 0)) begin
        egress_held[ch]--;
        pulse = 1;
      end
      if (pulse) begin
        egress_given[ch]++;
        if (egress_given[ch] - egress_used[ch] > EGRESS_CREDITS)
          fail("bench gave more egress credits than the counter holds");
      end
      if (ch == 0)
        mesh_fwd_credit = pulse;
      else
        mesh_gnt_credit = pulse;
    end
  endfunction

  // Everything the mesh stop and the clusters forget on a core reset
  function automatic void mesh_reset();
    mesh_active = 0;
    model.reset();
    for (int p = 0; p < 3; p++) begin
      credit_ready[p].delete();
      credits_taken[p] = 0;
      flits_sent[p] = 0;
    end
    for (int ch = 0; ch < 2; ch++) begin
      egress_given[ch] = 0;
      egress_used[ch] = 0;
      egress_initial[ch] = 0;
      egress_return[ch].delete();
      egress_held[ch] = 0;
    end
    egress_started = 0;
    open_request.delete();
    view_sharers.delete();
    view_owner.delete();
    reads_open.delete();
    reads_poisoned.delete();
    acquire_open.delete();
    held_list.delete();
    ack_queue.delete();
    request_queue[0].delete();
    request_queue[1].delete();
    auto_release_due.delete();
    auto_release_key.delete();
    timed_requests.delete();
    mesh_req0_valid = 0;
    mesh_req1_valid = 0;
    mesh_ack_valid = 0;
    mesh_fwd_credit = 0;
    mesh_gnt_credit = 0;
  endfunction

  always @(negedge core_clk) begin
    cfg_clk_phase = ~cfg_clk_phase;
    if (model != null && !finished) begin
      reset_pins();
      reset_outputs_check();
      if (mesh_active && !test_mode) begin
        mesh_outputs();
        mesh_inputs();
        model.tick(cycle);
        if (model.watchdog_on && cycle % 64 == 0)
          model.check_stuck(cycle, model.request_limit, 0);
      end
      probe_check();
      while (model.errors.size() != 0)
        fail(model.errors.pop_front());
      if (latency_watch)
        while (model.answered.size() != 0) begin
          Request r;
          r = model.answered.pop_front();
          if (r.first_output >= 0 && !r.queued) begin
            latency_samples++;
            if (int'(r.first_output - r.accepted) > latency_worst)
              latency_worst = int'(r.first_output - r.accepted);
          end
        end
      else
        model.answered.delete();
    end
  end

  // AXI4-LITE MASTER
  // cfg_clk rises on the core edge after one that sampled cfg_clk_phase high. The master samples
  // on the falling edge before such an edge and drives on the falling edge after it.
  int  axi_stall_limit = 2000;
  longint axi_accept_edge = 0;

  task automatic cfg_sample_point();
    do @(negedge core_clk); while (!bench_phase_q);
  endtask

  task automatic cfg_drive_point();
    cfg_sample_point();
    @(negedge core_clk);
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
    int waited = 0;
    cfg_drive_point();
    cfg_araddr = address;
    cfg_arvalid = 1;
    cfg_rready = 1;
    do begin
      cfg_sample_point();
      waited++;
    end while (cfg_arready !== 1'b1 && waited < axi_stall_limit);
    if (waited >= axi_stall_limit)
      fail($sformatf("read of 0x%03h never accepted", address));
    axi_accept_edge = cycle + 1;
    @(negedge core_clk);
    cfg_arvalid = 0;
    waited = 0;
    do begin
      cfg_sample_point();
      waited++;
    end while (cfg_rvalid !== 1'b1 && waited < axi_stall_limit);
    if (waited >= axi_stall_limit)
      fail($sformatf("read of 0x%03h never answered", address));
    data = cfg_rdata;
    resp = cfg_rresp;
    @(negedge core_clk);
    cfg_rready = 0;
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] resp);
    int waited = 0;
    bit aw_done = 0;
    bit w_done = 0;
    cfg_drive_point();
    cfg_awaddr = address;
    cfg_awvalid = 1;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_wvalid = 1;
    cfg_bready = 1;
    while (!(aw_done && w_done) && waited < axi_stall_limit) begin
      cfg_sample_point();
      waited++;
      if (cfg_awvalid && cfg_awready === 1'b1)
        aw_done = 1;
      if (cfg_wvalid && cfg_wready === 1'b1)
        w_done = 1;
      axi_accept_edge = cycle + 1;
      @(negedge core_clk);
      if (aw_done)
        cfg_awvalid = 0;
      if (w_done)
        cfg_wvalid = 0;
    end
    if (waited >= axi_stall_limit)
      fail($sformatf("write of 0x%03h never accepted", address));
    waited = 0;
    do begin
      cfg_sample_point();
      waited++;
    end while (cfg_bvalid !== 1'b1 && waited < axi_stall_limit);
    if (waited >= axi_stall_limit)
      fail($sformatf("write of 0x%03h never answered", address));
    resp = cfg_bresp;
    @(negedge core_clk);
    cfg_bready = 0;
  endtask

  // Write data sent ahead of its address. The slave must hold the data, take no more while it holds it,
  // and complete the write once the address arrives.
  task automatic axi_write_data_first(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                      input int lead, output bit [1:0] resp);
    int waited = 0;
    cfg_drive_point();
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_wvalid = 1;
    cfg_bready = 1;
    do begin
      cfg_sample_point();
      waited++;
    end while (cfg_wready !== 1'b1 && waited < axi_stall_limit);
    if (waited >= axi_stall_limit)
      fail($sformatf("write data for 0x%03h never accepted", address));
    @(negedge core_clk);
    cfg_wvalid = 0;
    cfg_wdata = ~data;
    repeat (lead) begin
      cfg_sample_point();
      if (cfg_wready !== 1'b0)
        fail($sformatf("wready high while the data for 0x%03h waits for its address", address));
      if (cfg_bvalid !== 1'b0)
        fail($sformatf("write of 0x%03h answered before its address", address));
    end
    cfg_drive_point();
    cfg_awaddr = address;
    cfg_awvalid = 1;
    waited = 0;
    do begin
      cfg_sample_point();
      waited++;
    end while (cfg_awready !== 1'b1 && waited < axi_stall_limit);
    if (waited >= axi_stall_limit)
      fail($sformatf("write address 0x%03h never accepted", address));
    axi_accept_edge = cycle + 1;
    @(negedge core_clk);
    cfg_awvalid = 0;
    waited = 0;
    do begin
      cfg_sample_point();
      waited++;
    end while (cfg_bvalid !== 1'b1 && waited < axi_stall_limit);
    if (waited >= axi_stall_limit)
      fail($sformatf("write of 0x%03h never answered", address));
    resp = cfg_bresp;
    @(negedge core_clk);
    cfg_bready = 0;
  endtask

  task automatic read_expect(input bit [11:0] address, input bit [31:0] expect_data, input string what);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(address, data, resp);
    if (resp != 0 || data != expect_data)
      fail($sformatf("%s: read 0x%03h gave 0x%08h resp %0d, expected 0x%08h", what, address, data, resp, expect_data));
  endtask

  function automatic bit [31:0] id_value();
    return {16'hA71D, 8'd32, 8'(NUM_BANKS)};
  endfunction

  // AXI4-Lite monitor: nothing taken while a reset holds the logic behind the port
  longint cfg_reset_fall = -1000;
  longint cfg_reset_rise = -1000;

  // The core logic's reset lags the edge that first samples core_rst_n by the two synchronizer stages and the
  // two delay flops, so it is high from the third cycle after that edge. The walk follows its release.
  localparam int CORE_RESET_LAG = 3;

  function automatic bit core_logic_busy();
    if (cycle < reset_fall_edge + CORE_RESET_LAG)
      return 0;
    return reset_rise_edge <= reset_fall_edge || cycle < reset_rise_edge + CORE_RESET_LAG + WALK_CYCLES;
  endfunction

  // Readies are checked in every core cycle, whether or not a valid is offered.
  always @(negedge core_clk) begin
    bit cfg_busy;
    if (model != null && !test_mode) begin
      if (core_logic_busy() && (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0))
        fail($sformatf("AXI4-Lite ready high in core cycle %0d of a core reset (pin sampled low at %0d, high at %0d)",
                       cycle, reset_fall_edge, reset_rise_edge));
      cfg_busy = !cfg_rst_n && cycle >= cfg_reset_fall + 6;
      if (bench_phase_q && cfg_busy && (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0 ||
                                         cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0))
        fail("AXI4-Lite ready or valid high while cfg_rst_n is low");
    end
  end

  // COUNTER CHECK AGAINST THE MODEL
  task automatic check_counters(input string what);
    read_expect(12'h010, model.error_grants, {what, ": ERR_REQ"});
    read_expect(12'h014, model.dropped_acks, {what, ": ERR_ACK"});
    read_expect(12'h018, model.retry_grants, {what, ": RETRY_COUNT"});
  endtask

  // RESETS
  // Resets are driven from the per-cycle process, so a test can go on with an access while one runs
  longint core_reset_at = -1;
  longint core_release_at = -1;
  longint cfg_reset_at = -1;
  longint cfg_release_at = -1;

  function automatic void schedule_core_reset(int delay, int length);
    core_reset_at = cycle + delay;
    core_release_at = cycle + delay + length;
  endfunction

  function automatic void schedule_cfg_reset(int delay, int length);
    cfg_reset_at = cycle + delay;
    cfg_release_at = cycle + delay + length;
  endfunction

  function automatic void reset_pins();
    if (cycle == core_reset_at) begin
      core_rst_n = 0;
      reset_fall_edge = cycle + 1;
      mesh_reset();
    end
    if (cycle == core_release_at) begin
      core_rst_n = 1;
      reset_rise_edge = cycle + 1;
      first_credit_edge = -1;
      walk_watch = 1;
      mesh_active = 1;
    end
    if (cycle == cfg_reset_at) begin
      cfg_rst_n = 0;
      cfg_reset_fall = cycle + 1;
    end
    if (cycle == cfg_release_at) begin
      cfg_rst_n = 1;
      cfg_reset_rise = cycle + 1;
    end
  endfunction

  task automatic wait_resets();
    while (cycle < core_release_at || cycle < cfg_release_at)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic core_reset(input int length);
    schedule_core_reset(1, length);
    wait_resets();
  endtask

  task automatic cfg_reset(input int length);
    schedule_cfg_reset(1, length);
    wait_resets();
  endtask

  task automatic wait_ready(input int limit = 2000);
    int waited = 0;
    while ((first_credit_edge < 0 || credit_ready[0].size() < INGRESS_CREDITS ||
            credit_ready[1].size() < INGRESS_CREDITS) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("slice never returned its initial credits (%0d, %0d, first at %0d, %0d %0d)", credits_taken[0],
                     credits_taken[1], first_credit_edge, credit_ready[0].size(), credit_ready[1].size()));
    repeat (credit_turnaround + 1) @(negedge core_clk);
  endtask

  task automatic wait_idle(input int limit = 5000);
    int waited = 0;
    while ((model.active_count() != 0 || ack_queue.size() != 0 || model.open_transactions() != 0 ||
            request_queue[0].size() != 0 || request_queue[1].size() != 0 || auto_release_due.size() != 0 ||
            model.waiting_lines.num() != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("slice not idle after %0d cycles: %0d requests open, %0d transactions, %0d acks queued", limit,
                     model.active_count(), model.open_transactions(), ack_queue.size()));
    repeat (12) @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  // LINES
  // A line of bank b and set s with its tag drawn at random
  function automatic bit [37:0] line_in_set(int bank, int set_index);
    bit [37:0] l;
    l = {$urandom, $urandom};
    l[3:0] = LINE_LOW;
    l[11:4] = set_index[7:0];
    if (NUM_BANKS == 4) begin
      l[15:14] = 0;
      l[15:14] = 2'(model.bank_of(l)) ^ 2'(bank);
    end else begin
      l[15:13] = 0;
      l[15:13] = 3'(model.bank_of(l)) ^ 3'(bank);
    end
    return l;
  endfunction

  function automatic bit [37:0] random_line();
    bit [37:0] l = {$urandom, $urandom};
    l[3:0] = LINE_LOW;
    return l;
  endfunction

  function automatic void make_footprint(int data_count, int lock_count);
    bit seen[bit [33:0]];
    data_lines.delete();
    lock_lines.delete();
    while (data_lines.size() + lock_lines.size() < data_count + lock_count) begin
      bit [37:0] l = random_line();
      if (seen.exists(key_of(l)))
        continue;
      seen[key_of(l)] = 1;
      if (data_lines.size() < data_count)
        data_lines.push_back(l);
      else
        lock_lines.push_back(l);
    end
  endfunction

  // Let every owner release, and wait until nothing is open
  task automatic drain(input int limit);
    int waited = 0;
    generate_on = 0;
    auto_release_delay = 1;
    foreach (held_list[i]) begin
      auto_release_due.push_back(cycle + 1 + i / 2);
      auto_release_key.push_back(held_list[i]);
    end
    while ((model.outstanding_count() != 0 || held_list.size() != 0 || ack_queue.size() != 0 ||
            model.open_transactions() != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("drain not finished after %0d cycles: %0d requests open, %0d locks held", limit,
                     model.outstanding_count(), held_list.size()));
      model.check_stuck(cycle, 0, 1);
    end
    auto_release_delay = 0;
    wait_idle();
  endtask

  // TESTS

  task automatic test_workload();
    realtime window_from_ns;
    realtime window_to_ns;
    int warm = 2000;
    int window = 14000;
    real rate;
    make_footprint(3584, 512);
    generate_on = 1;
    wait_cycles(warm);
    measure_from = cycle + 1;
    measure_to = measure_from + window;
    measured_flits = 0;
    window_from_ns = $realtime;
    wait_cycles(window + 1);
    window_to_ns = $realtime;
    rate = real'(measured_flits) / real'(window);
    $display("FIGURE requests_per_cycle %0.3f", rate);
    $display("FIGURE workload_from_ns %0d", $rtoi(window_from_ns));
    $display("FIGURE workload_to_ns %0d", $rtoi(window_to_ns));
    $display("workload: %0d evictions, %0d invalidations, %0d forwards, %0d retries", model.evictions,
             model.invalidations_seen, model.forwards_seen, model.retry_grants);
    if (rate < THROUGHPUT_FLOOR)
      fail($sformatf("sustained %0.3f requests a cycle, below %0.1f", rate, THROUGHPUT_FLOOR));
    drain(20000);
    check_counters("after the workload");
  endtask

  // One request at a time to an idle slice, for each kind of first answer and every bank
  task automatic test_latency();
    latency_watch = 1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bit [37:0] data = line_in_set(b, 3 + b);
      bit [37:0] lock = line_in_set(b, 40 + b);
      int p = b % 2;
      wait_idle();
      void'(issue(p, REQ_READ, 1, data));
      wait_idle();
      void'(issue(1 - p, REQ_READ, 2, data));
      wait_idle();
      void'(issue(p, REQ_ACQUIRE, 3, lock));
      wait_idle();
      void'(issue(1 - p, REQ_READ, 4, lock));
      wait_idle();
      void'(issue(p, REQ_ACQUIRE, 5, lock));
      wait_idle();
      void'(issue(1 - p, REQ_RELEASE, 3, lock));
      wait_idle();
      void'(issue(p, REQ_RELEASE, 5, lock));
      wait_idle();
      void'(issue(1 - p, REQ_ACQUIRE, 6, data));
      wait_idle();
      void'(issue(p, REQ_UNKNOWN, 7, data, 1));
      wait_idle();
      void'(issue(1 - p, REQ_RELEASE, 6, data));
      wait_idle();
    end
    latency_watch = 0;
    $display("FIGURE uncontended_latency_cycles %0d", latency_worst);
    if (latency_samples < NUM_BANKS * 9)
      fail($sformatf("only %0d latency samples", latency_samples));
    if (latency_worst > LATENCY_LIMIT)
      fail($sformatf("uncontended latency %0d cycles, above %0d", latency_worst, LATENCY_LIMIT));
    check_counters("after the latency run");
  endtask

  // BIST with a full transient-state table and invalidations outstanding. In this run the macro model
  // gives the tag macros of banks 1 and 3 a coupling fault that only the descending elements find.
  localparam bit [31:0] BIST_FAULTS = (32'd1 << 4) | (32'd1 << 12);

  task automatic test_bist();
    bit [31:0] data;
    bit [1:0] resp;
    bit [37:0] shared[8];
    longint start_edge;
    longint done_edge;
    int polls = 0;
    int credits_before;
    read_expect(12'h004, 32'h1, "STATUS before BIST");
    for (int k = 0; k < 8; k++) begin
      shared[k] = line_in_set(k % NUM_BANKS, 100 + k);
      for (int c = 0; c < 12; c++)
        void'(issue(c % 2, REQ_READ, 8 + c, shared[k]));
    end
    wait_idle();

    // Acquires invalidate twelve sharers each; reads pile up behind them
    for (int k = 0; k < 8; k++)
      void'(issue(k % 2, REQ_ACQUIRE, 40 + k, shared[k]));
    for (int n = 0; n < 40; n++)
      void'(issue(n % 2, REQ_READ, 48 + n % 16, shared[n % 8]));
    model.watchdog_on = 0;
    wait_cycles(8);
    axi_write(12'h008, 32'h1, 4'hF, resp);
    start_edge = axi_accept_edge;
    if (resp != 0)
      fail("BIST start write not OKAY");
    if (model.open_transactions() == 0)
      fail("no invalidation outstanding when BIST started");
    credits_before = credits_taken[0] + credits_taken[1];
    do begin
      axi_read(12'h004, data, resp);
      polls++;
    end while (!data[2] && cycle - start_edge < BIST_LIMIT + 2000);
    done_edge = cycle;
    $display("FIGURE bist_cycles %0d", done_edge - start_edge);
    if (done_edge - start_edge >= BIST_LIMIT)
      fail($sformatf("BIST took %0d cycles", done_edge - start_edge));
    if (!data[3] || data[1] || !data[4])
      fail($sformatf("STATUS after BIST 0x%02h, expected done, a fail, ports closed", data));
    read_expect(12'h020, BIST_FAULTS, "BIST_FAIL with the tag macros of banks 1 and 3 faulty");
    if (model.open_transactions() != 0 || ack_queue.size() != 0)
      fail("acks not drained by BIST");

    // The ports stay closed: credits held, no answers, until a core reset
    wait_cycles(300);
    if (credits_taken[0] + credits_taken[1] > credits_before + 2 * INGRESS_CREDITS)
      fail("request credits returned after BIST");
    credits_before = credits_taken[0] + credits_taken[1];
    for (int n = 0; n < 16; n++)
      void'(issue(n % 2, REQ_READ, 20, shared[n % 8]));
    wait_cycles(500);
    if (credits_taken[0] + credits_taken[1] != credits_before)
      fail("request credits returned while the ports are closed");
    if (model.grants_seen != 0 && model.outstanding_count() == 0)
      fail("requests answered while the ports are closed");
    read_expect(12'h004, 32'h1D, "STATUS while closed");

    // Core reset reopens the ports
    core_reset(CORE_RESET_CYCLES);
    model.watchdog_on = 1;
    wait_ready();
    read_expect(12'h004, 32'h1, "STATUS after the core reset");
    read_expect(12'h020, 32'h0, "BIST_FAIL after the core reset");
    make_footprint(64, 16);
    generate_on = 1;
    wait_cycles(600);
    drain(4000);
    if (model.grants_seen < 200)
      fail("too little traffic after BIST");
    check_counters("after BIST and reset");
  endtask

  // Same-line races, waiter queues and grant back-pressure
  task automatic test_races();
    bit [37:0] lock;
    bit [37:0] x;
    bit [37:0] pool[8];

    // Two ports, one line, one cycle: port 0 goes first
    for (int k = 0; k < 8; k++)
      pool[k] = line_in_set(k % NUM_BANKS, 20 + k);
    for (int n = 0; n < 300; n++) begin
      bit [37:0] l = pool[$urandom_range(7)];
      for (int p = 0; p < 2; p++) begin
        int c = int'($urandom_range(15));
        int pick = int'($urandom_range(3));
        if (pick == 0 || (pick == 1 && owns(c, l)) || (pick == 2 && !owns(c, l)))
          void'(issue(p, REQ_READ, c, l, 0, 1));
        else if (pick == 1 && !acquire_open.exists(cluster_key(c, l)))
          void'(issue(p, REQ_ACQUIRE, c, l, 0, 1));
        else if (pick == 2)
          void'(issue(p, REQ_RELEASE, c, l, 0, 1));
        else
          void'(issue(p, REQ_UNKNOWN, c, l, 1, 1));
      end
      if (n % 3 == 2)
        wait_cycles(int'($urandom_range(6)));
      if (n % 50 == 49)
        drain(6000);
    end
    drain(6000);

    // A queue of five waiters handed the line in turn, with reads naming each owner
    lock = line_in_set(0, 60);
    void'(issue(0, REQ_ACQUIRE, 10, lock));
    wait_idle();
    for (int c = 11; c < 16; c++) begin
      void'(issue(c % 2, REQ_ACQUIRE, c, lock));
      wait_cycles(1);
    end
    wait_idle();
    for (int c = 10; c < 16; c++) begin
      void'(issue(0, REQ_READ, 30, lock));
      void'(issue(1, REQ_RELEASE, c, lock));
      wait_cycles(1);
      void'(issue(0, REQ_READ, 31, lock));
      wait_idle();
      if (c < 15 && !owns(c + 1, lock))
        fail($sformatf("waiter %0d does not own the lock after the handoff", c + 1));
    end

    // Waiters that queue behind a handoff in progress
    auto_release_delay = 3;
    for (int round = 0; round < 20; round++) begin
      void'(issue(round % 2, REQ_ACQUIRE, 16 + round % 8, lock));
      void'(issue(1 - round % 2, REQ_ACQUIRE, 24 + round % 8, lock));
      wait_cycles(int'($urandom_range(10)));
    end
    drain(6000);

    // Grant back-pressure: a read's grant held while an acquire of the line waits behind it
    for (int round = 0; round < 6; round++) begin
      x = line_in_set(round % NUM_BANKS, 70 + round);
      void'(issue(0, REQ_READ, 1, x));
      void'(issue(1, REQ_READ, 2, x));
      wait_idle();
      egress_hold[1] = 1;
      for (int n = 0; n < 40; n++)
        void'(issue(n % 2, REQ_READ, 3 + n % 4, line_in_set(n % NUM_BANKS, 200 + n)));
      wait_cycles(30);
      void'(issue(round % 2, REQ_READ, 9, x));
      wait_cycles(round);
      void'(issue(1 - round % 2, REQ_ACQUIRE, 10, x));
      wait_cycles(150 + 20 * round);
      egress_hold[1] = 0;
      wait_idle();
      if (!owns(10, x))
        fail("acquire after a held read grant did not end in ownership");
      void'(issue(0, REQ_RELEASE, 10, x));
      wait_idle();
    end
    check_counters("after the races");
  endtask

  // Four victims outstanding in one bank. A read and an acquire that each need a fifth victim get retries, and
  // an acquire of each victim waits on the entry that evicted it, until that victim's ack and no longer. Each
  // of these acquires evicts in turn, so a freed slot is taken again while the other acquires still wait, and
  // a read of the second victim arrives after the first slot has been freed.
  task automatic victim_slots(input int b);
    int delay[4] = '{60, 160, 260, 360};
    bit [37:0] victims[4];
    longint answered[4] = '{default: -1};
    longint start;
    int retries_before;
    for (int s = 0; s < 5; s++) begin
      bit [37:0] first = line_in_set(b, 150 + s);
      if (s < 4)
        victims[s] = first;
      fill_set('{first, line_in_set(b, 150 + s), line_in_set(b, 150 + s), line_in_set(b, 150 + s)},
               '{20 + s, 19, 19, 19});
    end
    for (int v = 0; v < 4; v++)
      ack_act_override[20 + v] = delay[v];
    retries_before = model.retry_grants;
    start = cycle;
    for (int v = 0; v < 4; v++)
      void'(issue(v % 2, REQ_READ, 1, line_in_set(b, 150 + v)));
    wait_cycles(30);
    void'(issue(0, REQ_READ, 2, line_in_set(b, 154)));
    void'(issue(1, REQ_ACQUIRE, 3, line_in_set(b, 154)));
    for (int v = 0; v < 4; v++)
      void'(issue(v % 2, REQ_ACQUIRE, 30 + v, victims[v]));
    while (cycle - start < 2000 && answered[3] < 0) begin
      wait_cycles(1);
      for (int v = 0; v < 4; v++)
        if (answered[v] < 0 && owns(30 + v, victims[v])) begin
          answered[v] = cycle - start;
          // The first slot is free again, and a new request for the next victim must still wait
          if (v == 0)
            void'(issue(1, REQ_READ, 40, victims[1]));
        end
    end
    wait_idle();
    ack_act_override.delete();
    $display("victim slots of bank %0d: acquires answered at %0d %0d %0d %0d cycles, acks due at %0d %0d %0d %0d", b,
             answered[0], answered[1], answered[2], answered[3], delay[0], delay[1], delay[2], delay[3]);
    for (int v = 0; v < 4; v++) begin
      if (answered[v] < delay[v] || answered[v] > delay[v] + 60)
        fail($sformatf("bank %0d: acquire of victim %0d answered at cycle %0d, its ack was due at cycle %0d", b, v,
                       answered[v], delay[v]));
      if (owns(30 + v, victims[v]))
        void'(issue(v % 2, REQ_RELEASE, 30 + v, victims[v]));
    end
    if (model.retry_grants - retries_before != 2)
      fail($sformatf("bank %0d: %0d retries with four victims outstanding, expected 2", b,
                     model.retry_grants - retries_before));
    wait_idle();
  endtask

  // Evictions with a request for the victim in each cycle around them
  task automatic test_evict();
    for (int k = 0; k < 26; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int b = (k + kind) % NUM_BANKS;
        int s = 2 * k + kind + 1;
        bit [37:0] owned[3];
        bit [37:0] victim = line_in_set(b, s);
        bit [37:0] x = line_in_set(b, s);
        for (int w = 0; w < 3; w++) begin
          owned[w] = line_in_set(b, s);
          void'(issue(w % 2, REQ_ACQUIRE, 1 + w, owned[w]));
        end
        void'(issue(0, REQ_READ, 5, victim));
        void'(issue(1, REQ_READ, 6, victim));
        wait_idle();
        if (k == 0) begin
          // Read of X on port 0 and acquire of the victim on port 1 in one cycle
          void'(issue(0, REQ_READ, 7, x, 0, 1));
          void'(issue(1, kind == 0 ? REQ_ACQUIRE : REQ_READ, 8, victim, 0, 1));
        end else begin
          void'(issue(0, REQ_READ, 7, x));
          wait_cycles(k - 1);
          void'(issue(1, kind == 0 ? REQ_ACQUIRE : REQ_READ, 8, victim));
        end
        wait_idle();
        for (int w = 0; w < 3; w++)
          void'(issue(w % 2, REQ_RELEASE, 1 + w, owned[w]));
        if (owns(8, victim))
          void'(issue(0, REQ_RELEASE, 8, victim));
        wait_idle();
      end
    end
    if (model.evictions < 40)
      fail($sformatf("only %0d evictions seen", model.evictions));
    for (int b = 0; b < NUM_BANKS; b++)
      victim_slots(b);

    // A few crowded sets: evictions, retries and races together
    data_lines.delete();
    lock_lines.delete();
    for (int s = 0; s < 3; s++)
      for (int n = 0; n < 10; n++) begin
        if (n < 6)
          data_lines.push_back(line_in_set(s, 90 + s));
        else
          lock_lines.push_back(line_in_set(s, 90 + s));
      end
    mix_read_data = 45;
    mix_read_lock = 15;
    mix_acquire = 20;
    generate_on = 1;
    wait_cycles(3000);
    drain(8000);
    $display("evict: %0d evictions, %0d retries", model.evictions, model.retry_grants);
    check_counters("after the evictions");
  endtask

  // Retries: a set with every way owned, and a bank with every waiter node taken
  task automatic test_capacity();
    bit [37:0] owned[4];
    bit [37:0] extra;
    bit [37:0] bank_locks[$];
    int b = NUM_BANKS - 1;

    for (int w = 0; w < 4; w++) begin
      owned[w] = line_in_set(2, 17);
      void'(issue(w % 2, REQ_ACQUIRE, 1 + w, owned[w]));
    end
    wait_idle();
    extra = line_in_set(2, 17);
    void'(issue(0, REQ_READ, 9, extra));
    wait_idle();
    void'(issue(1, REQ_ACQUIRE, 9, extra));
    wait_idle();
    void'(issue(0, REQ_READ, 10, owned[1]));
    wait_idle();
    void'(issue(0, REQ_RELEASE, 3, owned[2]));
    wait_idle();
    void'(issue(1, REQ_READ, 9, extra));
    wait_idle();
    void'(issue(0, REQ_ACQUIRE, 11, line_in_set(2, 17)));
    wait_idle();
    if (model.retry_grants != 2)
      fail($sformatf("set with every way owned: %0d retries, expected 2", model.retry_grants));
    for (int w = 0; w < 4; w++)
      if (owns(1 + w, owned[w]))
        void'(issue(w % 2, REQ_RELEASE, 1 + w, owned[w]));
    wait_idle();
    drain(3000);

    // 256 owned lines fill the waiter nodes of one bank
    for (int n = 0; n < 256; n++) begin
      bank_locks.push_back(line_in_set(b, n));
      void'(issue(n % 2, REQ_ACQUIRE, n % 64, bank_locks[n]));
      if (n % 16 == 15)
        wait_cycles(4);
    end
    wait_idle();
    begin
      int retries_before = model.retry_grants;
      void'(issue(0, REQ_ACQUIRE, 1, line_in_set(b, 7)));
      wait_idle();
      void'(issue(1, REQ_ACQUIRE, 63, bank_locks[5]));
      wait_idle();
      void'(issue(0, REQ_READ, 2, line_in_set(b, 9)));
      wait_idle();
      if (model.retry_grants - retries_before != 2)
        fail($sformatf("bank with no free node: %0d retries, expected 2", model.retry_grants - retries_before));
      // One release frees one node, taken by the next waiter
      void'(issue(1, REQ_RELEASE, 10, bank_locks[10]));
      wait_idle();
      void'(issue(0, REQ_ACQUIRE, 20, bank_locks[12]));
      wait_idle();
      void'(issue(1, REQ_ACQUIRE, 21, bank_locks[13]));
      wait_idle();
      if (model.retry_grants - retries_before != 3)
        fail($sformatf("after one release: %0d retries, expected 3", model.retry_grants - retries_before));
    end
    check_counters("with the nodes exhausted");
    drain(6000);
    node_pool();
    check_counters("after the capacity run");
  endtask

  // Every bank holds exactly 256 waiter nodes, and an acquire answered with an error or a retry leaves the
  // tag and sharer half of its way unchanged. Four owned lines fill set 251 and four shared lines set 250 of
  // each bank, so every way is tried. A filler line takes node 0 first, because the free-node encoder gives
  // node 0 when none is free, and a tail rewritten to it must differ from the owned lines' heads.
  task automatic node_pool();
    bit [37:0] owned[NUM_BANKS][4];
    bit [37:0] shared[NUM_BANKS][4];
    bit [37:0] fill_lines[$];
    int        fill_owners[$];
    int        retries_before;
    int        missing = 0;

    // Node 0 of every bank
    for (int b = 0; b < NUM_BANKS; b++) begin
      fill_lines.push_back(line_in_set(b, 252));
      fill_owners.push_back(32 + b);
      void'(issue(b % 2, REQ_ACQUIRE, 32 + b, fill_lines[b]));
    end
    wait_idle();

    // Owned and shared ways
    for (int b = 0; b < NUM_BANKS; b++)
      for (int w = 0; w < 4; w++) begin
        owned[b][w] = line_in_set(b, 251);
        shared[b][w] = line_in_set(b, 250);
        void'(issue(w % 2, REQ_ACQUIRE, 1 + w, owned[b][w]));
        void'(issue(1 - w % 2, REQ_READ, 10, shared[b][w]));
        void'(issue(w % 2, REQ_READ, 11, shared[b][w]));
      end
    wait_idle();

    // The owner's own acquire is an error, with a free node at hand
    for (int b = 0; b < NUM_BANKS; b++)
      for (int w = 0; w < 4; w++)
        void'(issue(w % 2, REQ_ACQUIRE, 1 + w, owned[b][w], 1));
    wait_idle();

    // The other 251 nodes of every bank, one owned line a set
    for (int b = 0; b < NUM_BANKS; b++)
      for (int s = 0; s < 254; s++)
        if (s < 250 || s == 253) begin
          fill_lines.push_back(line_in_set(b, s));
          fill_owners.push_back(32 + (s + b) % 32);
          void'(issue(s % 2, REQ_ACQUIRE, fill_owners[$], fill_lines[$]));
        end
    wait_idle(20000);
    foreach (fill_lines[i])
      if (!owns(fill_owners[i], fill_lines[i]))
        missing++;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int w = 0; w < 4; w++)
        if (!owns(1 + w, owned[b][w]))
          missing++;
    if (missing != 0)
      fail($sformatf("%0d of %0d lines not owned with 256 nodes a bank in use", missing, 256 * NUM_BANKS));

    // A 257th line in each bank, and acquires of owned and shared ways, need a node that no bank has
    retries_before = model.retry_grants;
    for (int b = 0; b < NUM_BANKS; b++) begin
      void'(issue(b % 2, REQ_ACQUIRE, 5, line_in_set(b, 254)));
      for (int w = 0; w < 4; w++) begin
        void'(issue(w % 2, REQ_ACQUIRE, 20, owned[b][w]));
        void'(issue(1 - w % 2, REQ_ACQUIRE, 12, shared[b][w]));
        void'(issue(w % 2, REQ_ACQUIRE, 10, shared[b][w]));
      end
    end
    wait_idle();
    if (model.retry_grants - retries_before != 13 * NUM_BANKS)
      fail($sformatf("with every node in use: %0d retries, expected %0d", model.retry_grants - retries_before,
                     13 * NUM_BANKS));

    // With the nodes back, an owned way must release without a handoff, and a shared way must invalidate
    // exactly its two readers
    foreach (fill_lines[i])
      void'(issue(i % 2, REQ_RELEASE, fill_owners[i], fill_lines[i]));
    wait_idle(20000);
    for (int b = 0; b < NUM_BANKS; b++)
      for (int w = 0; w < 4; w++) begin
        void'(issue(w % 2, REQ_RELEASE, 1 + w, owned[b][w]));
        void'(issue(1 - w % 2, REQ_ACQUIRE, 12, shared[b][w]));
      end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++)
      for (int w = 0; w < 4; w++)
        if (!owns(12, shared[b][w]))
          fail($sformatf("acquire of shared line %h after the retries not granted", shared[b][w]));
    drain(6000);
  endtask

  // Every unexpected message, then the registers
  task automatic test_errors();
    bit [37:0] lock = line_in_set(1, 33);
    bit [37:0] shared = line_in_set(2, 34);
    bit [37:0] free_line = line_in_set(3, 35);
    bit [31:0] data;
    bit [1:0] resp;
    int errors_expected;

    read_expect(12'h000, id_value(), "ID");
    void'(issue(0, REQ_ACQUIRE, 4, lock));
    void'(issue(1, REQ_READ, 5, shared));
    wait_idle();
    void'(issue(0, REQ_RELEASE, 6, lock, 1));
    wait_idle();
    void'(issue(1, REQ_RELEASE, 5, shared, 1));
    wait_idle();
    void'(issue(0, REQ_RELEASE, 7, free_line, 1));
    wait_idle();
    void'(issue(1, REQ_UNKNOWN, 8, free_line, 1));
    wait_idle();
    void'(issue(0, REQ_ACQUIRE, 4, lock, 1));
    wait_idle();
    if (model.error_grants != 5)
      fail($sformatf("%0d error grants for 5 bad requests", model.error_grants));

    // Acks for a free entry and of unknown types
    for (int t = 0; t < 4; t++)
      schedule_ack(t % 2, 3 + 7 * t, 9, -1, 0, 1, 0);
    schedule_ack(2, 1, 9, -1, 0, 1, 0);
    schedule_ack(3, 30, 9, -1, 0, 1, 0);
    wait_idle();

    // Wrong kind: a handoff ack to an invalidation, an invalidation ack to a handoff
    inject_wrong_kind = 1;
    void'(issue(0, REQ_ACQUIRE, 12, shared));
    wait_idle();
    void'(issue(1, REQ_ACQUIRE, 13, lock));
    wait_idle();
    inject_wrong_kind = 1;
    void'(issue(0, REQ_RELEASE, 4, lock));
    wait_idle();
    if (wrong_kind_injections != 2)
      fail("wrong-kind acks not injected");
    check_counters("after the bad messages");

    // Counters survive reads and are cleared by CONTROL[1]; a zero strobe changes nothing
    axi_write(12'h008, 32'h2, 4'h0, resp);
    check_counters("after a zero-strobe clear");
    axi_write_data_first(12'h008, 32'h2, 4'h0, 4, resp);
    if (resp != 0)
      fail("zero-strobe CONTROL write with its data first not OKAY");
    check_counters("after a zero-strobe clear with its data first");
    axi_write(12'h010, 32'h0, 4'hF, resp);
    if (resp != 0)
      fail("write to ERR_REQ not OKAY");
    check_counters("after a write to a read-only counter");
    axi_write(12'h008, 32'h2, 4'hF, resp);
    if (resp != 0)
      fail("CONTROL write not OKAY");
    model.error_grants = 0;
    model.dropped_acks = 0;
    model.retry_grants = 0;
    check_counters("after CONTROL[1]");
    read_expect(12'h008, 32'h0, "CONTROL reads zero");
    read_expect(12'h004, 32'h1, "STATUS");
    read_expect(12'h020, 32'h0, "BIST_FAIL");
    axi_read(12'h00C, data, resp);
    if (resp != 2)
      fail($sformatf("read of unmapped 0x00C answered %0d", resp));
    axi_read(12'hFFC, data, resp);
    if (resp != 2)
      fail($sformatf("read of unmapped 0xFFC answered %0d", resp));
    axi_write(12'h01C, 32'h0, 4'hF, resp);
    if (resp != 2)
      fail($sformatf("write of unmapped 0x01C answered %0d", resp));
    axi_write(12'h000, 32'h0, 4'hF, resp);
    read_expect(12'h000, id_value(), "ID after a write");

    // Random traffic with bad requests mixed in, counters compared at the end
    make_footprint(48, 24);
    mix_error = 10;
    generate_on = 1;
    wait_cycles(1500);
    drain(6000);
    mix_error = 0;
    errors_expected = model.error_grants;
    if (errors_expected < 20)
      fail("too few error grants in the mixed traffic");
    check_counters("after mixed bad requests");

    // A clear with its data three cycles ahead of the address
    axi_write_data_first(12'h008, 32'h2, 4'hF, 3, resp);
    if (resp != 0)
      fail("CONTROL write with its data first not OKAY");
    model.error_grants = 0;
    model.dropped_acks = 0;
    model.retry_grants = 0;
    check_counters("after a clear with its data first");
  endtask

  // Resets alone and together, at their minimum lengths, on both cfg_clk phases
  task automatic access_across_core_reset(input int phase);
    bit [31:0] data;
    bit [1:0] resp;
    // A request ending in an error grant leaves ERR_REQ nonzero for the reset to clear
    void'(issue(0, REQ_UNKNOWN, 2, lock_lines[0], 1));
    wait_cycles(20 + phase);
    schedule_core_reset(1, CORE_RESET_CYCLES);
    wait_cycles(8);
    axi_read(12'h010, data, resp);
    if (data != 0 || resp != 0)
      fail($sformatf("ERR_REQ read across a core reset gave %0d", data));
    if (axi_accept_edge < reset_rise_edge + WALK_CYCLES)
      fail("read taken before the walk ended");
    if (axi_accept_edge > first_credit_edge + 40 || first_credit_edge < 0)
      fail($sformatf("read taken %0d cycles after the walk ended", axi_accept_edge - first_credit_edge));
    wait_resets();
    wait_ready();
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [1:0] resp;
    make_footprint(96, 32);

    for (int phase = 0; phase < 2; phase++) begin
      // Core reset alone in mid-traffic
      generate_on = 1;
      mix_error = 2;
      wait_cycles(300 + phase);
      generate_on = 0;
      access_across_core_reset(phase);
      read_expect(12'h004, 32'h1, "STATUS after a core reset");

      // cfg reset alone in mid-traffic: traffic and counters carry on
      generate_on = 1;
      wait_cycles(200 + phase);
      schedule_cfg_reset(1, CFG_RESET_CYCLES);
      wait_cycles(9);
      // Held from inside the reset, so it is taken in the first cycle the slave can
      axi_read(12'h000, data, resp);
      if (data != id_value() || resp != 0)
        fail("ID read across a cfg reset");
      if (axi_accept_edge > cfg_reset_rise + 8)
        fail($sformatf("read taken %0d cycles after cfg_rst_n rose", axi_accept_edge - cfg_reset_rise));
      wait_resets();
      wait_cycles(100);
      generate_on = 0;
      drain(6000);
      check_counters("after a cfg reset");

      // Both together
      generate_on = 1;
      wait_cycles(150 + phase);
      generate_on = 0;
      schedule_cfg_reset(1, CFG_RESET_CYCLES);
      access_across_core_reset(phase);
      check_counters("after both resets");
    end

    // Core reset with full ingress buffers, then a burst of 8 flits a port
    egress_hold[1] = 1;
    for (int n = 0; n < 160; n++)
      void'(issue(n % 2, REQ_READ, n % 64, data_lines[n % data_lines.size()]));
    wait_cycles(200);
    if (credit_usable(0) || credit_usable(1))
      fail("request buffers did not fill behind a held grant channel");
    egress_hold[1] = 0;
    core_reset(CORE_RESET_CYCLES);
    wait_ready();
    for (int n = 0; n < 16; n++)
      void'(issue(n % 2, REQ_READ, n, data_lines[n]));
    wait_idle();
    if (model.grants_seen < 16)
      fail("burst after the reset not answered");

    // Reset asserted on each core cycle of a cfg_clk transfer
    for (int offset = 0; offset < 4; offset++) begin
      generate_on = 1;
      wait_cycles(50 + offset);
      generate_on = 0;
      schedule_core_reset(1, CORE_RESET_CYCLES + offset % 2);
      schedule_cfg_reset(1 + offset / 2, CFG_RESET_CYCLES);
      wait_resets();
      wait_ready();
      read_expect(12'h000, id_value(), "ID after resets");
    end
    generate_on = 1;
    wait_cycles(400);
    drain(6000);
    check_counters("after the reset run");
  endtask

  // test_mode entry and exit with scan_clk running. The run starts from a random state with scan_clk idle,
  // so the first reset, the walk and the first traffic run on core_clk alone.
  task automatic test_testmode();
    int guard = 0;
    scan_running = 1;
    make_footprint(64, 16);
    generate_on = 1;
    wait_cycles(300);
    drain(4000);

    // Enter test mode during the walk and leave it while the initial credits are returned
    probe_on = 1;
    core_reset(CORE_RESET_CYCLES);
    mesh_active = 0;
    walk_watch = 0;
    wait_cycles(100);
    @(negedge scan_clk);
    test_mode = 1;
    while (mesh_req0_credit !== 1'b1 && guard < 10000) begin
      @(negedge core_clk);
      guard++;
    end
    if (guard >= 10000)
      fail("no credit returned in test mode");

    // The switch keeps scan_clk on the root until its scan side has closed, two scan_clk falling edges
    // after test_mode falls. The credits still running must keep to scan_clk edges until then.
    #12ns;
    test_mode = 0;
    scan_only_from = $realtime;
    scan_only_to = -1;
    repeat (2) @(negedge scan_clk);
    scan_only_to = $realtime;
    wait_cycles(200);
    probe_on = 0;
    if (probe_count < 6)
      fail($sformatf("edge probe saw %0d changes", probe_count));

    // Back to functional mode: a core reset and normal traffic
    core_reset(CORE_RESET_CYCLES);
    wait_ready();
    read_expect(12'h000, id_value(), "ID after test mode");
    generate_on = 1;
    wait_cycles(600);
    drain(6000);
    check_counters("after test mode");

    // Test mode holds both resets off: pins low inside it change nothing, and traffic goes on after it
    @(negedge scan_clk);
    test_mode = 1;
    repeat (4) @(negedge scan_clk);
    core_rst_n = 0;
    cfg_rst_n = 0;
    repeat (40) begin
      @(negedge scan_clk);
      if (cfg_awready !== 1'b1 || cfg_arready !== 1'b1)
        fail("AXI4-Lite slave reset while test_mode holds the resets off");
      if (mesh_req0_credit !== 1'b0 || mesh_ack_credit !== 1'b0 || mesh_gnt_valid !== 1'b0)
        fail("mesh port active while test_mode holds the resets off");
    end
    core_rst_n = 1;
    cfg_rst_n = 1;
    repeat (10) @(negedge scan_clk);
    #3ns;
    test_mode = 0;
    wait_cycles(300);
    read_expect(12'h004, 32'h1, "STATUS after test mode");
    generate_on = 1;
    wait_cycles(600);
    drain(6000);
    check_counters("after resets held off in test mode");
  endtask

  // Footprint of 16,384 lines: nearly every read evicts
  task automatic test_footprint();
    longint flits_before;
    make_footprint(16384 - 512, 512);
    generate_on = 1;
    wait_cycles(6000);
    flits_before = accepted_total;
    wait_cycles(4000);
    $display("footprint: %0.3f requests a cycle, %0d evictions, %0d retries", real'(accepted_total - flits_before) / 4000.0,
             model.evictions, model.retry_grants);
    drain(8000);
    if (model.evictions < 2000)
      fail($sformatf("only %0d evictions over 16,384 lines", model.evictions));
    check_counters("after the large footprint");
  endtask

  // Random mix with back-pressure and bad messages
  task automatic test_random();
    int sets = 2 + int'($urandom_range(6));
    data_lines.delete();
    lock_lines.delete();
    for (int n = 0; n < 8 * sets; n++) begin
      bit [37:0] l = line_in_set(n % NUM_BANKS, n % sets);
      if (n % 3 == 0)
        lock_lines.push_back(l);
      else
        data_lines.push_back(l);
    end
    mix_read_data = 40;
    mix_read_lock = 15;
    mix_acquire = 25;
    mix_error = 3;
    ack_mesh_max = 6;
    egress_random_stall = 1;
    generate_on = 1;
    for (int k = 0; k < 6; k++) begin
      wait_cycles(500);
      if (k % 2 == 1) begin
        egress_hold[k % 4 == 1 ? 1 : 0] = 1;
        wait_cycles(60);
        egress_hold[0] = 0;
        egress_hold[1] = 0;
      end
    end
    drain(8000);
    egress_random_stall = 0;
    $display("random: %0d grants, %0d evictions, %0d retries, %0d errors", model.grants_seen, model.evictions,
             model.retry_grants, model.error_grants);
    check_counters("after the random run");
  endtask

  // Directed cases from the protocol model's counterexamples
  task automatic release_set(bit [37:0] set_lines[$]);
    foreach (set_lines[i])
      if (view_owner.exists(key_of(set_lines[i])))
        void'(issue(i % 2, REQ_RELEASE, view_owner[key_of(set_lines[i])], set_lines[i]));
    wait_idle();
  endtask

  // Use up the grant credits with reads to other banks, and return none until released
  task automatic hold_grant_channel(input int avoid_bank);
    int n = 0;
    egress_hold[1] = 1;
    while (egress_given[1] - egress_used[1] > 0 && n < 4 * EGRESS_CREDITS) begin
      int b = (avoid_bank + 1 + n % (NUM_BANKS - 1)) % NUM_BANKS;
      void'(issue(n % 2, REQ_READ, 40 + n % 8, line_in_set(b, 150 + int'($urandom_range(100)))));
      n++;
      wait_cycles(1);
    end
    wait_cycles(20);
    if (egress_given[1] != egress_used[1])
      fail("grant credits not used up");
  endtask

  // Lines of one set, read in order so that the first takes way 0
  task automatic fill_set(input bit [37:0] set_lines[$], input int readers[$]);
    foreach (set_lines[i]) begin
      void'(issue(0, REQ_READ, readers[i], set_lines[i]));
      wait_idle();
    end
  endtask

  task automatic check_case(input string name);
    if (model.error_grants != 0 || model.dropped_acks != 0)
      fail($sformatf("%s: %0d error grants, %0d dropped acks", name, model.error_grants, model.dropped_acks));
    check_counters(name);
    $display("case %s done at cycle %0d", name, cycle);
  endtask

  task automatic mc7_once(input int b, input int s, input int o, input int d);
    bit [37:0] v = line_in_set(b, s);
    bit [37:0] x = line_in_set(b, s);
    fill_set('{v, line_in_set(b, s), line_in_set(b, s), line_in_set(b, s)}, '{2, 1, 1, 1});
    ack_act_override[2] = d;
    if (o == 0) begin
      void'(issue(0, REQ_READ, 1, x, 0, 1));
      void'(issue(1, REQ_ACQUIRE, 0, v, 0, 1));
    end else begin
      void'(issue(0, REQ_READ, 1, x));
      wait_cycles(o);
      void'(issue(1, REQ_ACQUIRE, 0, v));
    end
    wait_idle();
    ack_act_override.delete();
    void'(issue(0, REQ_RELEASE, 0, v));
    wait_idle();
  endtask

  task automatic test_cases();
    int iteration = 0;
    int poisoned_before;
    int forwards_before;

    // MC1: acquire of a victim before the victim's ack, two victims in flight
    foreach (ack_sweep_mc1[di])
      for (int k = 0; k <= 12; k++) begin
        int b = iteration % NUM_BANKS;
        int s = 1 + iteration / NUM_BANKS;
        bit [37:0] v = line_in_set(b, s);
        bit [37:0] x = line_in_set(b, s);
        fill_set('{v, line_in_set(b, s), line_in_set(b, s), line_in_set(b, s)}, '{2, 1, 1, 1});
        ack_act_override[2] = ack_sweep_mc1[di];
        void'(issue(0, REQ_READ, 1, x));
        wait_cycles(k);
        void'(issue(1, REQ_ACQUIRE, 0, v));
        wait_idle();
        ack_act_override.delete();
        if (!owns(0, v))
          fail("MC1: acquire of the victim did not end in ownership");
        void'(issue(0, REQ_RELEASE, 0, v));
        iteration++;
      end
    wait_idle();
    check_case("MC1");

    // MC2: a shared grant held back while an acquire of its line waits behind it
    poisoned_before = poisoned_uses;
    for (int k = 0; k < 4; k++) begin
      bit [37:0] a = line_in_set(k, 200);
      hold_grant_channel(k);
      ack_act_override[1] = 1;
      void'(issue(0, REQ_READ, 1, a));
      wait_cycles(1);
      void'(issue(1, REQ_ACQUIRE, 0, a));
      wait_cycles(20);
      egress_hold[1] = 0;
      wait_idle();
      ack_act_override.delete();
      if (!owns(0, a) || (view_sharers.exists(key_of(a)) && view_sharers[key_of(a)] != 0))
        fail("MC2: acquire after a held shared grant");
      void'(issue(0, REQ_RELEASE, 0, a));
      wait_idle();
    end
    if (poisoned_uses != poisoned_before)
      fail("MC2: an invalidation left before the shared grant of the read ahead of it");
    check_case("MC2");

    // MC3: three waiters handed the line in turn, with the bank's nodes nearly used up so a leak shows
    begin
      int b = 1;
      bit [37:0] a = line_in_set(b, 250);
      bit [37:0] held[$];
      for (int n = 0; n < 240; n++) begin
        held.push_back(line_in_set(b, n));
        void'(issue(n % 2, REQ_ACQUIRE, n % 64, held[n]));
      end
      wait_idle();
      for (int round = 0; round < 30; round++) begin
        void'(issue(0, REQ_ACQUIRE, 0, a));
        wait_idle();
        for (int c = 1; c < 4; c++)
          void'(issue(0, REQ_ACQUIRE, c, a));
        wait_idle();
        for (int c = 0; c < 4; c++) begin
          void'(issue(0, REQ_RELEASE, c, a));
          wait_idle();
          if (c < 3 && !owns(c + 1, a))
            fail($sformatf("MC3: cluster %0d is not the owner after the handoff", c + 1));
        end
      end
      foreach (held[n])
        void'(issue(n % 2, REQ_RELEASE, n % 64, held[n]));
      wait_idle();
    end
    check_case("MC3");

    // MC4: an acquire of a shared line waits for both acks, in either order
    for (int k = 0; k < 13; k++) begin
      bit [37:0] a = line_in_set(k % NUM_BANKS, 210);
      int d1 = k < 10 ? k + 1 : 1 + 4 * (k - 10);
      int d2 = k < 10 ? 10 - k : d1;
      void'(issue(0, REQ_READ, 1, a));
      void'(issue(0, REQ_READ, 2, a));
      wait_idle();
      ack_act_override[1] = d1;
      ack_act_override[2] = d2;
      void'(issue(1, REQ_ACQUIRE, 0, a));
      wait_idle();
      ack_act_override.delete();
      void'(issue(0, REQ_RELEASE, 0, a));
      wait_idle();
    end
    check_case("MC4");

    // MC5: the releaser's next acquire, or the new owner's release, ahead of the handoff ack
    for (int j = 0; j <= 6; j++)
      for (int hi = 0; hi < 3; hi++) begin
        int h = j + 1 + 4 * hi + (hi == 2 ? 1 : 0);
        bit [37:0] a = line_in_set((j + hi) % NUM_BANKS, 220);
        void'(issue(0, REQ_ACQUIRE, 0, a));
        wait_idle();
        void'(issue(0, REQ_ACQUIRE, 1, a));
        wait_idle();
        forward_reacquire_delay = j;
        ack_act_override[0] = h;
        void'(issue(0, REQ_RELEASE, 0, a));
        wait_idle();
        forward_reacquire_delay = -1;
        ack_act_override.delete();
        void'(issue(0, REQ_RELEASE, 1, a));
        wait_idle();
        void'(issue(0, REQ_RELEASE, 0, a));
        wait_idle();

        // The new owner releases before the old owner's ack is taken
        void'(issue(0, REQ_ACQUIRE, 0, a));
        wait_idle();
        void'(issue(0, REQ_ACQUIRE, 1, a));
        wait_idle();
        ack_act_override[0] = j + 1;
        ack_send_extra[0] = h;
        auto_release_delay = 1;
        void'(issue(0, REQ_RELEASE, 0, a));
        wait_idle();
        auto_release_delay = 0;
        ack_act_override.delete();
        ack_send_extra.delete();
      end
    check_case("MC5");

    // MC6: a line installed by an eviction is evicted before its own shared grant leaves
    poisoned_before = poisoned_uses;
    for (int k = 0; k < 4; k++) begin
      int b = (k + 2) % NUM_BANKS;
      fill_set('{line_in_set(b, 230), line_in_set(b, 230), line_in_set(b, 230), line_in_set(b, 230)},
               '{2, 2, 2, 2});
      hold_grant_channel(b);
      void'(issue(0, REQ_READ, 1, line_in_set(b, 230)));
      wait_cycles(2 + k);
      void'(issue(0, REQ_READ, 3, line_in_set(b, 230)));
      wait_cycles(20);
      egress_hold[1] = 0;
      wait_idle();
    end
    $display("MC6: %0d grants used once", poisoned_uses - poisoned_before);
    check_case("MC6");

    // MC7: read evicting V on port 0 racing an acquire of V on port 1, on every bank
    iteration = 0;
    foreach (ack_sweep_mc7[di])
      for (int o = 0; o <= 8; o++) begin
        mc7_once((iteration + di) % NUM_BANKS, 100 + iteration / NUM_BANKS, o, ack_sweep_mc7[di]);
        iteration++;
      end
    for (int b = 0; b < NUM_BANKS; b++)
      for (int o = 0; o <= 3; o++) begin
        mc7_once(b, 100 + iteration / NUM_BANKS, o, 6);
        iteration++;
      end
    check_case("MC7");

    // MC8: a read's entry holds its line until its grant has left
    poisoned_before = poisoned_uses;
    for (int k = 0; k < 6; k++) begin
      bit [37:0] a = line_in_set(k % NUM_BANKS, 240);
      if (k % 3 != 0)
        hold_grant_channel(k % NUM_BANKS);
      void'(issue(0, REQ_READ, 1, a, 0, 1));
      void'(issue(1, k < 3 ? REQ_READ : REQ_ACQUIRE, 0, a, 0, 1));
      wait_cycles(10 * (k % 3));
      egress_hold[1] = 0;
      wait_idle();
      if (k >= 3) begin
        void'(issue(0, REQ_RELEASE, 0, a));
        wait_idle();
      end
    end
    if (poisoned_uses != poisoned_before)
      fail("MC8: an invalidation left before the shared grant of the read ahead of it");
    check_case("MC8");

    // MC9: the last victim ack around the cycle of the victim table compare
    iteration = 0;
    for (int arrive = 4; arrive <= 8; arrive++)
      for (int last = 2; last <= 8; last++) begin
        int b = iteration % NUM_BANKS;
        int s = 120 + iteration / NUM_BANKS;
        bit [37:0] v = line_in_set(b, s);
        fill_set('{v, line_in_set(b, s), line_in_set(b, s), line_in_set(b, s)}, '{0, 1, 1, 1});
        ack_act_override[0] = 1;
        ack_act_override[2] = last;
        void'(issue(1, REQ_READ, 2, v));
        wait_cycles(3);
        void'(issue(1, REQ_READ, 0, line_in_set(b, s)));
        wait_cycles(arrive - 3);
        void'(issue(0, REQ_ACQUIRE, 2, v));
        wait_idle();
        ack_act_override.delete();
        if (owns(2, v))
          void'(issue(0, REQ_RELEASE, 2, v));
        wait_idle();
        iteration++;
      end
    check_case("MC9");

    // MC10: the freed head node taken by another line before the handoff ack
    for (int k = 0; k < 4; k++) begin
      bit [37:0] a = line_in_set(k, 245);
      bit [37:0] b = line_in_set(k, 246);
      void'(issue(0, REQ_ACQUIRE, 1, a));
      wait_idle();
      void'(issue(0, REQ_ACQUIRE, 0, a));
      wait_idle();
      forwards_before = model.forwards_seen;
      ack_act_override[1] = 40;
      void'(issue(0, REQ_RELEASE, 1, a));
      while (model.forwards_seen == forwards_before)
        wait_cycles(1);
      void'(issue(1, REQ_ACQUIRE, 2, b));
      wait_cycles(12);
      void'(issue(0, REQ_ACQUIRE, 1, b));
      wait_idle();
      ack_act_override.delete();
      void'(issue(0, REQ_RELEASE, 0, a));
      wait_idle();
      void'(issue(0, REQ_RELEASE, 2, b));
      wait_idle();
      void'(issue(0, REQ_RELEASE, 1, b));
      wait_idle();
    end
    check_case("MC10");

    // MC11: arrival order over both ports
    for (int other_bank = 0; other_bank < 2; other_bank++)
      for (int o = 0; o <= 3; o++) begin
        int b = o % NUM_BANKS;
        bit [37:0] a = line_in_set(b, 248);
        bit [37:0] lb = line_in_set(other_bank ? (b + 1) % NUM_BANKS : b, 249);
        if (o == 0) begin
          void'(issue(0, REQ_READ, 2, a, 0, 1));
          void'(issue(1, REQ_ACQUIRE, 0, a, 0, 1));
        end else begin
          void'(issue(0, REQ_ACQUIRE, 1, lb, 0, 1));
          void'(issue(1, REQ_ACQUIRE, 0, a, 0, 1));
          wait_cycles(o);
          void'(issue(0, REQ_READ, 2, a));
        end
        wait_idle();
        if (!owns(0, a))
          fail("MC11: cluster 0 does not own the line");
        void'(issue(0, REQ_RELEASE, 0, a));
        if (owns(1, lb))
          void'(issue(1, REQ_RELEASE, 1, lb));
        wait_idle();
      end
    check_case("MC11");

    // MC12: the slice drains; BIST can only start on an empty TST
    begin
      bit [31:0] data;
      bit [1:0] resp;
      longint start_edge;
      axi_write(12'h008, 32'h1, 4'hF, resp);
      start_edge = axi_accept_edge;
      do
        axi_read(12'h004, data, resp);
      while (!data[2] && cycle - start_edge < BIST_LIMIT);
      if (!data[2])
        fail("MC12: BIST did not finish, so the TST did not drain");
      if (data[3])
        fail("MC12: BIST failed on fault-free macros");
      read_expect(12'h020, 32'h0, "MC12: BIST_FAIL");
      core_reset(CORE_RESET_CYCLES);
      wait_ready();
      read_expect(12'h004, 32'h1, "MC12: STATUS after the core reset");
    end
  endtask

  // RUN CONTROL
  localparam longint watchdog_cycles = 200000;

  bit [31:0] start_data = 0;
  bit [1:0]  start_resp = 0;

  initial begin
    model = new(NUM_BANKS);
    model.verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < 64; c++)
      next_id[c] = c * 4;

    // Both resets from the first cycle at their minimum lengths, which count from the set of the clock switch.
    // The pins fall after time zero, so the asynchronous reset of the switch sees an edge from any start state,
    // and with scan_clk low the core side opens at the second core_clk fall.
    #0.1ns;
    core_rst_n = 0;
    cfg_rst_n = 0;
    reset_fall_edge = 1 + SWITCH_SET_CYCLES;
    // cfg_clk runs only once the switch is set, and its first pulse in the tile's phase may come one cfg_clk
    // cycle after that (specification, "Minimum length", the clock row), so at power-up the configuration
    // reset's edges count from there. The check below then allows the edge that meets the pin and the two
    // synchronizer stages, as it does for a cfg_rst_n alone.
    cfg_reset_fall = 1 + SWITCH_SET_CYCLES + CFG_CLOCK_START_CYCLES;
    mesh_reset();
    core_release_at = CORE_RESET_CYCLES + SWITCH_SET_CYCLES;
    cfg_release_at = CFG_RESET_CYCLES + SWITCH_SET_CYCLES;

    // An access held from inside the resets is taken as soon as both end
    wait_cycles(8);
    axi_read(12'h000, start_data, start_resp);
    if (start_data != id_value() || start_resp != 0)
      fail($sformatf("ID read at start gave 0x%08h", start_data));
    wait_resets();
    wait_ready();

    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "bist":      test_bist();
      "races":     test_races();
      "evict":     test_evict();
      "capacity":  test_capacity();
      "errors":    test_errors();
      "resets":    test_resets();
      "testmode":  test_testmode();
      "footprint": test_footprint();
      "random":    test_random();
      "cases":     test_cases();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  always @(posedge core_clk)
    if (cycle == watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

  task automatic finish_run();
    if (model.outstanding_count() != 0)
      fail($sformatf("%0d requests never answered", model.outstanding_count()));
    if (cycle < watchdog_cycles && (model.open_transactions() != 0 || ack_queue.size() != 0))
      fail("transactions still open at the end");
    finished = 1;
    while (model.errors.size() != 0)
      fail(model.errors.pop_front());
    $display("test %s: %0d requests, %0d grant slots, %0d cycles", test_name, accepted_total, model.grants_seen,
             cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_failure);
    $finish;
  endtask

endmodule
