// One directory bank: queues, SRAM read-modify-write pipeline, waiter queues and responses.
module dir_bank (
  input          clk,
  input          test_en,
  input          rst,

  input          new0_valid,
  input          new0_here,
  input  [58:0]  new0_op,
  input          new1_valid,
  input  [58:0]  new1_op,
  output         new_credit,
  input          int_valid,
  input  [68:0]  int_op,
  output         int_credit,

  output         upd_valid,
  output [21:0]  upd_data,
  input          release_valid,
  input  [4:0]   release_id,

  output         gnt_valid,
  output [60:0]  gnt_slot,
  output [4:0]   gnt_id,
  input          gnt_pop,
  output         fwd_valid,
  output [119:0] fwd_data,
  input          fwd_pop,

  input  [13:0]  bist_bus,
  output [3:0]   bist_fail,
  output         init_done
);

  // OPERATION RECORD
  // next 68:61, op 60:59, id 58:54, type 53:52, requester 51:46, request ID 45:38, line 37:0
  localparam OP_REQUEST = 2'd0;
  localparam OP_ACQUIRE_DONE = 2'd1;
  localparam OP_HANDOFF_DONE = 2'd2;

  localparam TYPE_READ = 2'd0;
  localparam TYPE_ACQUIRE = 2'd1;
  localparam TYPE_RELEASE = 2'd2;

  localparam STATE_I = 2'd0;
  localparam STATE_S = 2'd1;
  localparam STATE_E = 2'd2;
  localparam STATE_T = 2'd3;

  localparam GRANT_SHARED = 3'd0;
  localparam GRANT_EXCLUSIVE = 3'd1;
  localparam GRANT_BUSY = 3'd2;
  localparam GRANT_RELEASED = 3'd3;
  localparam GRANT_RETRY = 3'd4;
  localparam GRANT_ERROR = 3'd5;

  integer i;

  // INITIALISATION WALK
  reg       walking;
  reg [7:0] walk_set;

  always @(posedge clk) begin
    if (rst) begin
      walking <= 1'b1;
      walk_set <= 8'd0;
    end else if (walking) begin
      walk_set <= walk_set + 8'd1;
      if (walk_set == 8'd255) begin
        walking <= 1'b0;
      end
    end
  end

  assign init_done = ~walking;

  // NEW QUEUE
  // The data select uses the bank hash alone, so the match result only reaches the write enables.
  reg [58:0] new_slots [0:3];
  reg [1:0]  new_write_ptr;
  reg [1:0]  new_read_ptr;
  reg [2:0]  new_fill;
  wire       new_in = new0_valid | new1_valid;
  wire       take_new;

  always @(posedge clk) begin
    if (new_in) begin
      new_slots[new_write_ptr] <= new0_here ? new0_op : new1_op;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      new_write_ptr <= 2'd0;
      new_read_ptr <= 2'd0;
      new_fill <= 3'd0;
    end else begin
      if (new_in) begin
        new_write_ptr <= new_write_ptr + 2'd1;
      end
      if (take_new) begin
        new_read_ptr <= new_read_ptr + 2'd1;
      end
      new_fill <= new_fill + {2'd0, new_in} - {2'd0, take_new};
    end
  end

  // INTERNAL QUEUE
  wire [68:0] int_slots [0:1];
  reg        int_write_ptr;
  reg        int_read_ptr;
  reg [1:0]  int_fill;
  wire       take_int;

  genvar j;
  generate
    for (j = 0; j < 2; j = j + 1) begin : g_int_slot
      wire slot_clk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (int_valid & (int_write_ptr == j)),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      reg [68:0] slot;

      always @(posedge slot_clk) begin
        slot <= int_op;
      end

      assign int_slots[j] = slot;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      int_write_ptr <= 1'b0;
      int_read_ptr <= 1'b0;
      int_fill <= 2'd0;
    end else begin
      if (int_valid) begin
        int_write_ptr <= ~int_write_ptr;
      end
      if (take_int) begin
        int_read_ptr <= ~int_read_ptr;
      end
      int_fill <= int_fill + {1'b0, int_valid} - {1'b0, take_int};
    end
  end

  // DISPATCH
  reg  [1:0] gnt_reserved;
  reg  [1:0] fwd_reserved;
  reg        dispatched;
  reg        new_credit_q;
  reg        int_credit_q;

  wire can_dispatch = ~walking & ~dispatched & (gnt_reserved != 2'd3) & (fwd_reserved != 2'd2);
  assign take_int = can_dispatch & (int_fill != 2'd0);
  assign take_new = can_dispatch & (int_fill == 2'd0) & (new_fill != 3'd0);
  wire dispatch = take_int | take_new;

  always @(posedge clk) begin
    if (rst) begin
      dispatched <= 1'b0;
      new_credit_q <= 1'b0;
      int_credit_q <= 1'b0;
    end else begin
      dispatched <= dispatch;
      new_credit_q <= take_new;
      int_credit_q <= take_int;
    end
  end

  assign new_credit = new_credit_q;
  assign int_credit = int_credit_q;

  // ADDRESS STAGE
  reg        a_valid;
  reg [68:0] a_op;

  always @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= dispatch;
    end
  end

  wire a_op_clk;

  clock_gate u_a_op_gate (
    .clk     (clk),
    .en      (dispatch),
    .test_en (test_en),
    .gclk    (a_op_clk)
  );

  always @(posedge a_op_clk) begin
    a_op <= take_int ? int_slots[int_read_ptr] : {8'd0, OP_REQUEST, new_slots[new_read_ptr]};
  end

  wire [7:0]  a_next = a_op[68:61];
  wire [1:0]  a_kind = a_op[60:59];
  wire [4:0]  a_id = a_op[58:54];
  wire [1:0]  a_type = a_op[53:52];
  wire [5:0]  a_requester = a_op[51:46];
  wire [7:0]  a_request_id = a_op[45:38];
  wire [37:0] a_line = a_op[37:0];
  wire [7:0]  a_set = a_line[11:4];

  // BIST REPEATER
  reg [13:0] bist_q;

  // The repeater is clocked only in reset and when the bus changes, which it does only during BIST.
  wire bist_clk;

  clock_gate u_bist_gate (
    .clk     (clk),
    .en      (rst | (bist_bus != bist_q)),
    .test_en (test_en),
    .gclk    (bist_clk)
  );

  always @(posedge bist_clk) begin
    if (rst) begin
      bist_q <= 14'd0;
    end else begin
      bist_q <= bist_bus;
    end
  end

  // CYCLE 3: VICTIM TABLE COMPARE
  // The previous operation writes its victim slot at the end of this cycle, so its eviction is compared from
  // its own cycle-5 registers and its slot is counted as taken.
  reg  [3:0]  victim_valid;
  wire [33:0] victim_line [0:3];
  wire [4:0]  victim_owner [0:3];
  wire [3:0]  victim_match;
  wire [3:0]  victim_taken;
  wire [3:0]  victim_free;
  reg  [4:0]  victim_blocker;
  reg         e_evict;
  reg  [3:0]  e_victim_slot;
  reg  [33:0] e_victim_line;
  reg  [4:0]  e_id;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_victim
      assign victim_match[j] = victim_valid[j] & (victim_line[j] == a_line[37:4]);
    end
  endgenerate

  wire pending_match = e_evict & (e_victim_line == a_line[37:4]);

  assign victim_taken = victim_valid | ({4{e_evict}} & e_victim_slot);
  assign victim_free = ~victim_taken & (victim_taken + 4'd1);

  always @(*) begin
    victim_blocker = pending_match ? e_id : 5'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (victim_match[i]) begin
        victim_blocker = victim_blocker | victim_owner[i];
      end
    end
  end

  // CYCLE 3: FREE NODE
  // The bitmap is written at the end of cycle 5, so the node taken or freed by the previous operation is
  // applied here first. The lowest free node is found in groups of 16 to keep the encoder shallow.
  reg  [255:0] node_free;
  reg          e_take_node;
  reg          e_give_node;
  reg  [7:0]   e_node;
  reg  [7:0]   e_head;
  wire [255:0] node_taken = e_take_node ? (256'd1 << e_node) : 256'd0;
  wire [255:0] node_given = e_give_node ? (256'd1 << e_head) : 256'd0;
  wire [255:0] node_view = (node_free & ~node_taken) | node_given;
  reg  [15:0]  group_any;
  reg  [3:0]   group_first [0:15];
  reg  [3:0]   first_group;
  reg  [7:0]   first_node;
  integer      k;

  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      group_any[i] = |node_view[16*i +: 16];
      group_first[i] = 4'd0;
      for (k = 15; k >= 0; k = k - 1) begin
        if (node_view[16*i + k]) begin
          group_first[i] = k[3:0];
        end
      end
    end
    first_group = 4'd0;
    for (i = 15; i >= 0; i = i - 1) begin
      if (group_any[i]) begin
        first_group = i[3:0];
      end
    end
    first_node = {first_group, group_first[first_group]};
  end

  // DATA STAGE REGISTERS
  reg       d_valid;
  reg       d_victim_hit;
  reg [4:0] d_victim_blocker;
  reg       d_victim_full;
  reg [3:0] d_victim_slot;
  reg       d_node_ok;
  reg [7:0] d_node;

  always @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= a_valid;
    end
  end

  wire d_stage_clk;

  clock_gate u_d_stage_gate (
    .clk     (clk),
    .en      (a_valid),
    .test_en (test_en),
    .gclk    (d_stage_clk)
  );

  always @(posedge d_stage_clk) begin
    d_victim_hit <= (|victim_match) | pending_match;
    d_victim_blocker <= victim_blocker;
    d_victim_full <= &victim_taken;
    d_victim_slot <= victim_free;
    d_node_ok <= |group_any;
    d_node <= first_node;
  end

  // COLLAR CLOCK
  // The collars' registers change only in BIST, in reset, or while a select or a mismatch is still set.
  wire [3:0] collar_busy;
  wire       collar_clk;

  clock_gate u_collar_gate (
    .clk     (clk),
    .en      (rst | bist_q[13] | bist_q[1] | (|collar_busy)),
    .test_en (test_en),
    .gclk    (collar_clk)
  );

  // SRAMS
  wire [127:0] tag_rdata;
  wire [127:0] sharer0_rdata;
  wire [127:0] sharer1_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0]  waiter_rdata;                 // bits 31:22 unused
  /* verilator lint_on UNUSEDSIGNAL */
  wire [127:0] tag_wdata;
  wire [127:0] sharer0_wdata;
  wire [127:0] sharer1_wdata;
  wire         tag_we;
  wire         sharer0_we;
  wire         sharer1_we;
  wire         waiter_read;
  wire [7:0]   head_node;
  wire         w_write;
  wire [7:0]   w_address;
  wire [21:0]  w_data;

  mbist_collar #(
    .WIDTH (128)
  ) u_tag (
    .clk        (clk),
    .test_en    (test_en),
    .register_clk (collar_clk),
    .rst        (rst),
    .func_ce    (walking | a_valid | tag_we),
    .func_we    (walking | tag_we),
    .func_addr  (walking ? walk_set : a_set),
    .func_wdata (tag_wdata),
    .func_rdata (tag_rdata),
    .bist_bus   (bist_q),
    .fail       (bist_fail[0]),
    .busy       (collar_busy[0])
  );

  mbist_collar #(
    .WIDTH (128)
  ) u_sharer0 (
    .clk        (clk),
    .test_en    (test_en),
    .register_clk (collar_clk),
    .rst        (rst),
    .func_ce    (a_valid | sharer0_we),
    .func_we    (sharer0_we),
    .func_addr  (a_set),
    .func_wdata (sharer0_wdata),
    .func_rdata (sharer0_rdata),
    .bist_bus   (bist_q),
    .fail       (bist_fail[1]),
    .busy       (collar_busy[1])
  );

  mbist_collar #(
    .WIDTH (128)
  ) u_sharer1 (
    .clk        (clk),
    .test_en    (test_en),
    .register_clk (collar_clk),
    .rst        (rst),
    .func_ce    (a_valid | sharer1_we),
    .func_we    (sharer1_we),
    .func_addr  (a_set),
    .func_wdata (sharer1_wdata),
    .func_rdata (sharer1_rdata),
    .bist_bus   (bist_q),
    .fail       (bist_fail[2]),
    .busy       (collar_busy[2])
  );

  mbist_collar #(
    .WIDTH (32)
  ) u_waiter (
    .clk        (clk),
    .test_en    (test_en),
    .register_clk (collar_clk),
    .rst        (rst),
    .func_ce    (waiter_read | w_write),
    .func_we    (w_write),
    .func_addr  (w_write ? w_address : head_node),
    .func_wdata ({10'd0, w_data}),
    .func_rdata (waiter_rdata),
    .bist_bus   (bist_q),
    .fail       (bist_fail[3]),
    .busy       (collar_busy[3])
  );

  // CYCLE 4: WAY DECODE
  wire [25:0] request_tag = a_line[37:12];
  wire [1:0]  way_state [0:3];
  wire [25:0] way_tag [0:3];
  wire [63:0] way_half [0:3];
  wire [3:0]  way_hit;
  wire [3:0]  way_invalid;
  wire [3:0]  way_shared;
  wire [63:0] requester_bit = 64'd1 << a_requester;
  wire [3:0]  way_others;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_way
      assign way_state[j] = tag_rdata[32*j +: 2];
      assign way_tag[j] = tag_rdata[32*j+2 +: 26];
      assign way_hit[j] = (way_state[j] != STATE_I) & (way_tag[j] == request_tag);
      assign way_invalid[j] = way_state[j] == STATE_I;
      assign way_shared[j] = way_state[j] == STATE_S;
      assign way_others[j] = |(way_half[j] & ~requester_bit);
    end
  endgenerate

  assign way_half[0] = sharer0_rdata[63:0];
  assign way_half[1] = sharer0_rdata[127:64];
  assign way_half[2] = sharer1_rdata[63:0];
  assign way_half[3] = sharer1_rdata[127:64];

  wire       hit = |way_hit;
  wire       any_invalid = |way_invalid;
  wire       any_shared = |way_shared;
  wire [3:0] first_invalid = way_invalid & (~way_invalid + 4'd1);
  wire [3:0] first_shared = way_shared & (~way_shared + 4'd1);
  wire [3:0] way_spare = any_invalid ? first_invalid : first_shared;
  wire [3:0] way_select = way_hit | ({4{~hit}} & way_spare);

  reg [1:0]  hit_state;
  reg [63:0] select_half;
  reg [25:0] select_tag;
  reg        others;

  always @(*) begin
    hit_state = STATE_I;
    select_half = 64'd0;
    select_tag = 26'd0;
    others = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
      if (way_hit[i]) begin
        hit_state = hit_state | way_state[i];
        others = others | way_others[i];
      end
      if (way_select[i]) begin
        select_half = select_half | way_half[i];
        select_tag = select_tag | way_tag[i];
      end
    end
  end

  wire [5:0] owner = select_half[5:0];
  wire [7:0] tail_node = select_half[21:14];
  assign head_node = select_half[13:6];
  wire       is_owner = owner == a_requester;
  wire       waiters = head_node != tail_node;

  // CYCLE 4: CASE SELECT
  wire is_request = a_kind == OP_REQUEST;
  wire is_read = d_valid & is_request & (a_type == TYPE_READ);
  wire is_acquire = d_valid & is_request & (a_type == TYPE_ACQUIRE);
  wire is_release = d_valid & is_request & (a_type == TYPE_RELEASE);
  wire is_unknown = d_valid & is_request & (a_type == 2'd3);
  wire acquire_done = d_valid & (a_kind == OP_ACQUIRE_DONE);
  wire handoff_done = d_valid & (a_kind == OP_HANDOFF_DONE);

  wire bounce = d_valid & is_request & (d_victim_hit | (hit & (hit_state == STATE_T)));
  wire hit_shared = hit & (hit_state == STATE_S) & ~d_victim_hit;
  wire hit_owned = hit & (hit_state == STATE_E) & ~d_victim_hit;
  wire miss = ~hit & ~d_victim_hit;
  wire room = any_invalid | (any_shared & ~d_victim_full);

  wire read_add = is_read & hit_shared;
  wire read_busy = is_read & hit_owned;
  wire read_install = is_read & miss & room;
  wire read_retry = is_read & miss & ~room;

  wire acquire_error = is_acquire & hit_owned & is_owner;
  wire acquire_queue = is_acquire & hit_owned & ~is_owner & d_node_ok;
  wire acquire_take = is_acquire & d_node_ok & ((hit_shared & ~others) | (miss & room));
  wire acquire_invalidate = is_acquire & d_node_ok & hit_shared & others;
  wire acquire_retry = is_acquire & ((hit_owned & ~is_owner & ~d_node_ok) | ((hit_shared | miss) & ~d_node_ok) | (miss & ~room));

  wire release_owner = is_release & hit_owned & is_owner;
  wire release_free = release_owner & ~waiters;
  wire release_handoff = release_owner & waiters;
  wire release_error = is_release & ~release_owner & ~bounce;
  wire unknown_error = is_unknown & ~bounce;

  wire evict = (read_install | acquire_take) & miss & ~any_invalid;

  // CYCLE 4: WRITE-BACK
  // Write enables are formed way by way from each way's own compare, state and owner, so neither the hit
  // select nor the sharer population count lies on the path back to the SRAMs.
  wire       release_op = (a_kind == OP_REQUEST) & (a_type == TYPE_RELEASE);
  wire       read_op = (a_kind == OP_REQUEST) & (a_type == TYPE_READ);
  wire       acquire_op = (a_kind == OP_REQUEST) & (a_type == TYPE_ACQUIRE);
  wire       handoff_op = a_kind == OP_HANDOFF_DONE;
  wire [3:0] way_owned;
  wire [3:0] way_mine;
  wire [3:0] tag_hit_change;
  wire [3:0] sharer_hit_change;
  wire       request_ok = d_valid & is_request & ~d_victim_hit;
  wire       install_ok = request_ok & ~hit & room & (read_op | (acquire_op & d_node_ok));

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_change
      assign way_owned[j] = way_state[j] == STATE_E;
      assign way_mine[j] = way_half[j][5:0] == a_requester;
      assign tag_hit_change[j] = way_hit[j] & request_ok &
                                 ((acquire_op & d_node_ok & way_shared[j]) | (release_op & way_owned[j] & way_mine[j]));
      assign sharer_hit_change[j] = way_hit[j] & request_ok &
                                    ((read_op & way_shared[j]) |
                                     (acquire_op & d_node_ok & (way_shared[j] | (way_owned[j] & ~way_mine[j]))));
    end
  endgenerate

  wire [1:0] way_new_state [0:3];

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_tag_write
      assign way_new_state[j] = ~way_hit[j] ? ((a_type == TYPE_READ) ? STATE_S : STATE_E) :
                                release_op ? ((way_half[j][13:6] != way_half[j][21:14]) ? STATE_T : STATE_I) :
                                (acquire_op & way_others[j]) ? STATE_T : STATE_E;
      assign tag_wdata[32*j +: 32] = walking ? 32'd0 :
                                     way_select[j] ? {4'd0, request_tag, way_new_state[j]} : tag_rdata[32*j +: 32];
    end
  endgenerate

  assign tag_we = (|tag_hit_change) | install_ok | acquire_done | handoff_done;

  // Sharer halves are rewritten as (read & keep) | set, with keep and set fixed by the request alone. Each way
  // decides between that and a fresh value from its own compare and state, to keep the hit OR off this path.
  wire [63:0] owned_fields = {42'd0, d_node, d_node, a_requester};
  wire [63:0] replace_value = read_op ? requester_bit : owned_fields;
  wire [63:0] tail_mask = {42'd0, 8'hff, 14'd0};
  wire [63:0] keep_mask = handoff_op ? tail_mask :
                          read_op ? {64{1'b1}} : ~tail_mask;
  wire [63:0] set_value = handoff_op ? {50'd0, a_next, a_requester} :
                          read_op ? requester_bit : {42'd0, d_node, 14'd0};
  wire [63:0] new_half [0:3];
  wire [3:0]  way_in_place;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_sharer_write
      assign way_in_place[j] = way_hit[j] & (handoff_op | (read_op & way_shared[j]) | (acquire_op & (way_state[j] == STATE_E)));
      assign new_half[j] = way_select[j] ? (way_in_place[j] ? ((way_half[j] & keep_mask) | set_value) : replace_value) : way_half[j];
    end
  endgenerate

  assign sharer0_wdata = {new_half[1], new_half[0]};
  assign sharer1_wdata = {new_half[3], new_half[2]};
  assign sharer0_we = sharer_hit_change[0] | sharer_hit_change[1] | ((install_ok | handoff_done) & (way_select[0] | way_select[1]));
  assign sharer1_we = sharer_hit_change[2] | sharer_hit_change[3] | ((install_ok | handoff_done) & (way_select[2] | way_select[3]));

  // CYCLE 4: WAITER READ
  assign waiter_read = is_release;

  // CYCLE 4: RESULT
  wire       grant = read_add | read_busy | read_install | read_retry | acquire_error | acquire_take | acquire_retry |
                     release_free | release_error | unknown_error | acquire_done;
  wire [2:0] grant_type = (read_add | read_install) ? GRANT_SHARED :
                          read_busy ? GRANT_BUSY :
                          (read_retry | acquire_retry) ? GRANT_RETRY :
                          (acquire_take | acquire_done) ? GRANT_EXCLUSIVE :
                          release_free ? GRANT_RELEASED : GRANT_ERROR;
  wire       forward = acquire_invalidate | evict | release_handoff;
  wire       take_node = acquire_take | acquire_invalidate | acquire_queue;
  wire       give_node = release_free | release_handoff;

  localparam UPDATE_DONE = 3'd0;
  localparam UPDATE_GRANT = 3'd1;
  localparam UPDATE_GRANT_VICTIM = 3'd2;
  localparam UPDATE_INVALIDATE = 3'd3;
  localparam UPDATE_HANDOFF = 3'd4;
  localparam UPDATE_BLOCKED = 3'd5;
  localparam UPDATE_BOUNCE = 3'd6;
  localparam UPDATE_WAITER = 3'd7;

  wire [2:0] outcome = (bounce & d_victim_hit) ? UPDATE_BLOCKED :
                       bounce ? UPDATE_BOUNCE :
                       evict ? UPDATE_GRANT_VICTIM :
                       grant ? UPDATE_GRANT :
                       acquire_invalidate ? UPDATE_INVALIDATE :
                       release_handoff ? UPDATE_HANDOFF : UPDATE_DONE;

  // CYCLE 5 REGISTERS
  // The outcome and the selected way are registered at the end of cycle 4, and the queue entries, the TST
  // update, the victim slot and the free bitmap are built from them in cycle 5.
  reg        e_valid;
  reg        e_grant;
  reg [2:0]  e_grant_type;
  reg        e_busy;
  reg        e_forward;
  reg        e_invalidate;
  reg        e_handoff;
  reg        e_queue;
  reg [2:0]  e_outcome;
  reg [63:0] e_half;
  reg [37:0] e_line;
  reg [5:0]  e_requester;
  reg [7:0]  e_request_id;
  reg [7:0]  e_tail;
  reg [4:0]  e_blocker;

  always @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
      e_grant <= 1'b0;
      e_forward <= 1'b0;
      e_evict <= 1'b0;
      e_handoff <= 1'b0;
      e_queue <= 1'b0;
      e_take_node <= 1'b0;
      e_give_node <= 1'b0;
    end else begin
      e_valid <= d_valid;
      e_grant <= grant;
      e_forward <= forward;
      e_evict <= evict;
      e_handoff <= release_handoff;
      e_queue <= acquire_queue;
      e_take_node <= take_node;
      e_give_node <= give_node;
    end
  end

  wire e_stage_clk;

  clock_gate u_e_stage_gate (
    .clk     (clk),
    .en      (d_valid),
    .test_en (test_en),
    .gclk    (e_stage_clk)
  );

  always @(posedge e_stage_clk) begin
    e_grant_type <= grant_type;
    e_busy <= read_busy;
    e_invalidate <= acquire_invalidate;
    e_outcome <= outcome;
    e_half <= select_half;
    e_victim_line <= {select_tag, a_set};
    e_victim_slot <= d_victim_slot;
    e_line <= a_line;
    e_id <= a_id;
    e_requester <= a_requester;
    e_request_id <= a_request_id;
    e_node <= d_node;
    e_head <= head_node;
    e_tail <= tail_node;
    e_blocker <= d_victim_blocker;
  end

  // CYCLE 5: GRANT
  wire [5:0] grant_owner = e_busy ? e_half[5:0] : 6'd0;

  // CYCLE 5: FORWARD
  // A handoff takes its waiter and request ID straight from the waiter SRAM, read at the end of cycle 4.
  wire [37:0]  forward_line = e_evict ? {e_victim_line, e_line[3:0]} : e_line;
  wire [63:0]  forward_vector = e_handoff ? {56'd0, waiter_rdata[13:6]} :
                                e_invalidate ? (e_half & ~(64'd1 << e_requester)) : e_half;
  wire [5:0]   forward_waiter = e_handoff ? waiter_rdata[5:0] : 6'd0;
  wire [119:0] forward_entry = {forward_vector, forward_waiter, e_handoff ? e_requester : 6'd0, forward_line, e_id, e_handoff};

  // GRANT QUEUE
  // Three entries, because a grant leaves in cycle 6 at the earliest and its reservation is held from
  // dispatch until then. With two, a bank dispatching every other cycle stalls on every third operation.
  wire [65:0] grant_slots [0:2];
  reg [1:0]  grant_write_ptr;
  reg [1:0]  grant_read_ptr;
  reg [1:0]  grant_fill;

  generate
    for (j = 0; j < 3; j = j + 1) begin : g_grant_slot
      wire slot_clk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (e_grant & (grant_write_ptr == j)),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      reg [65:0] slot;

      always @(posedge slot_clk) begin
        slot <= {e_id, e_line, grant_owner, e_grant_type, e_request_id, e_requester};
      end

      assign grant_slots[j] = slot;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      grant_write_ptr <= 2'd0;
      grant_read_ptr <= 2'd0;
      grant_fill <= 2'd0;
    end else begin
      if (e_grant) begin
        grant_write_ptr <= (grant_write_ptr == 2'd2) ? 2'd0 : grant_write_ptr + 2'd1;
      end
      if (gnt_pop) begin
        grant_read_ptr <= (grant_read_ptr == 2'd2) ? 2'd0 : grant_read_ptr + 2'd1;
      end
      grant_fill <= grant_fill + {1'b0, e_grant} - {1'b0, gnt_pop};
    end
  end

  assign gnt_valid = grant_fill != 2'd0;
  assign gnt_slot = grant_slots[grant_read_ptr][60:0];
  assign gnt_id = grant_slots[grant_read_ptr][65:61];

  // FORWARD QUEUE
  wire [119:0] forward_slots [0:1];
  reg         forward_write_ptr;
  reg         forward_read_ptr;
  reg [1:0]   forward_fill;
  reg         forward_any;

  generate
    for (j = 0; j < 2; j = j + 1) begin : g_forward_slot
      wire slot_clk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (e_forward & (forward_write_ptr == j)),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      reg [119:0] slot;

      always @(posedge slot_clk) begin
        slot <= forward_entry;
      end

      assign forward_slots[j] = slot;
    end
  endgenerate

  wire [1:0] forward_fill_next = forward_fill + {1'b0, e_forward} - {1'b0, fwd_pop};

  always @(posedge clk) begin
    if (rst) begin
      forward_write_ptr <= 1'b0;
      forward_read_ptr <= 1'b0;
      forward_fill <= 2'd0;
      forward_any <= 1'b0;
    end else begin
      if (e_forward) begin
        forward_write_ptr <= ~forward_write_ptr;
      end
      if (fwd_pop) begin
        forward_read_ptr <= ~forward_read_ptr;
      end
      forward_fill <= forward_fill_next;
      forward_any <= forward_fill_next != 2'd0;
    end
  end

  assign fwd_valid = forward_any;
  assign fwd_data = forward_slots[forward_read_ptr];

  // RESPONSE RESERVATIONS
  always @(posedge clk) begin
    if (rst) begin
      gnt_reserved <= 2'd0;
      fwd_reserved <= 2'd0;
    end else begin
      gnt_reserved <= gnt_reserved + {1'b0, dispatch} - {1'b0, gnt_pop} - {1'b0, e_valid & ~e_grant};
      fwd_reserved <= fwd_reserved + {1'b0, dispatch} - {1'b0, fwd_pop} - {1'b0, e_valid & ~e_forward};
    end
  end

  // TST UPDATES
  // U4 leaves at the end of cycle 5 and U5 of a handoff one cycle later, from the waiter data held for it.
  reg        f_handoff;
  reg [4:0]  f_id;
  reg [13:0] f_waiter;

  always @(posedge clk) begin
    if (rst) begin
      f_handoff <= 1'b0;
    end else begin
      f_handoff <= e_handoff;
    end
  end

  wire f_stage_clk;

  clock_gate u_f_stage_gate (
    .clk     (clk),
    .en      (e_handoff),
    .test_en (test_en),
    .gclk    (f_stage_clk)
  );

  always @(posedge f_stage_clk) begin
    f_id <= e_id;
    f_waiter <= {waiter_rdata[5:0], waiter_rdata[21:14]};
  end

  reg        upd_valid_q;
  reg [21:0] upd_data_q;

  always @(posedge clk) begin
    if (rst) begin
      upd_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= e_valid | f_handoff;
    end
  end

  wire update_clk;

  clock_gate u_update_gate (
    .clk     (clk),
    .en      (f_handoff | e_valid),
    .test_en (test_en),
    .gclk    (update_clk)
  );

  always @(posedge update_clk) begin
    upd_data_q <= f_handoff ? {f_id, UPDATE_WAITER, f_waiter} : {e_id, e_outcome, 9'd0, e_blocker};
  end

  assign upd_valid = upd_valid_q;
  assign upd_data = upd_data_q;

  // VICTIM TABLE
  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (rst) begin
        victim_valid[i] <= 1'b0;
      end else if (e_evict & e_victim_slot[i]) begin
        victim_valid[i] <= 1'b1;
      end else if (release_valid & (victim_owner[i] == release_id)) begin
        victim_valid[i] <= 1'b0;
      end
    end
  end

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_victim_entry
      wire entry_clk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (e_evict & e_victim_slot[j]),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      reg [33:0] entry_line;
      reg [4:0]  entry_owner;

      always @(posedge entry_clk) begin
        entry_line <= e_victim_line;
        entry_owner <= e_id;
      end

      assign victim_line[j] = entry_line;
      assign victim_owner[j] = entry_owner;
    end
  endgenerate

  // FREE BITMAP
  wire node_clk;

  clock_gate u_node_gate (
    .clk     (clk),
    .en      (rst | e_take_node | e_give_node),
    .test_en (test_en),
    .gclk    (node_clk)
  );

  always @(posedge node_clk) begin
    if (rst) begin
      node_free <= {256{1'b1}};
    end else begin
      node_free <= node_view;
    end
  end

  // WAITER WRITE
  // An enqueue writes the old tail node at the end of cycle 5.
  assign w_write = e_queue;
  assign w_address = e_tail;
  assign w_data = {e_node, e_request_id, e_requester};

endmodule
