// Transient-state table: request matching, wait chains, ack counting and replay.
module dir_tst #(
  parameter NUM_BANKS = 8
) (
  input                       clk,
  input                       test_en,
  input                       rst,
  input                       init_done,
  input                       hold,

  input                       req0_valid,
  input  [53:0]               req0_flit,
  input  [53:20]              req0_next_line,
  input                       req0_load,
  output                      req0_pop,
  input                       req1_valid,
  input  [53:0]               req1_flit,
  input  [53:20]              req1_next_line,
  input                       req1_load,
  input                       req1_older,
  input                       req1_next,
  input                       req1_later,
  output                      req1_pop,
  input                       ack_valid,
  input  [6:0]                ack_flit,
  output                      ack_pop,

  output [NUM_BANKS-1:0]      new0_valid,
  output [NUM_BANKS-1:0]      new0_here,
  output [58:0]               new0_op,
  output [NUM_BANKS-1:0]      new1_valid,
  output [58:0]               new1_op,
  input  [NUM_BANKS-1:0]      new_credit,
  output [NUM_BANKS-1:0]      int_valid,
  output [68:0]               int_op,
  input  [NUM_BANKS-1:0]      int_credit,
  input  [NUM_BANKS-1:0]      upd_valid,
  input  [NUM_BANKS*22-1:0]   upd_data,
  output                      release_valid,
  output [4:0]                release_id,

  input  [1:0]                gone_valid,
  input  [9:0]                gone_id,
  input                       inv_sent,
  input  [4:0]                inv_id,
  input  [6:0]                inv_count,
  output                      err_ack_inc,
  output                      core_idle
);

  localparam BANK_BITS = (NUM_BANKS == 8) ? 3 : 2;

  localparam WAIT = 2'd0;
  localparam READY = 2'd1;
  localparam BANK = 2'd2;
  localparam HOLD = 2'd3;

  localparam OP_REQUEST = 2'd0;
  localparam OP_ACQUIRE_DONE = 2'd1;
  localparam OP_HANDOFF_DONE = 2'd2;

  localparam ACK_INVALIDATION = 2'd0;
  localparam ACK_HANDOFF = 2'd1;

  integer e;
  integer b;

  /* verilator lint_off UNUSEDSIGNAL */
  function [BANK_BITS-1:0] bank_of;
    input [37:0] line;
    reg   [2:0]  fold8;
    reg   [1:0]  fold4;
    reg   [2:0]  fold;
    begin
      fold8 = line[6:4] ^ line[9:7] ^ line[12:10] ^ line[15:13] ^ line[18:16] ^ line[21:19];
      fold4 = line[5:4] ^ line[7:6] ^ line[9:8] ^ line[11:10] ^ line[13:12] ^ line[15:14];
      fold = (NUM_BANKS == 8) ? fold8 : {1'b0, fold4};
      bank_of = fold[BANK_BITS-1:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function [4:0] encode;
    input [31:0] onehot;
    integer k;
    begin
      encode = 5'd0;
      for (k = 0; k < 32; k = k + 1) begin
        if (onehot[k]) begin
          encode = encode | k[4:0];
        end
      end
    end
  endfunction

  // ENTRIES
  reg [31:0]          valid;
  wire [37:0]          line [0:31];
  wire [1:0]           request_type [0:31];
  wire [5:0]           requester [0:31];
  wire [7:0]           request_id [0:31];
  wire [BANK_BITS-1:0] bank [0:31];
  reg [1:0]           state [0:31];
  reg [1:0]           op [0:31];
  reg [4:0]           wait_on [0:31];
  reg [31:0]          has_next;
  reg [31:0]          grant_due;
  reg [31:0]          grant_gone;
  reg [31:0]          inv_wait;
  reg [31:0]          victim;
  reg [31:0]          handoff_wait;
  reg [6:0]           ack_count [0:31];
  reg [13:0]          aux [0:31];

  // REQUEST FIELDS
  wire [37:0] line0 = req0_flit[53:16];
  wire [37:0] line1 = req1_flit[53:16];

  // ALLOCATION
  // The lowest and highest free entries are found as one-hot vectors, which enable the entry writes directly.
  reg  [31:0] free_reversed;
  reg  [31:0] high_free_onehot;

  wire [31:0] free = ~valid;
  wire [31:0] low_free_onehot = free & (~free + 32'd1);
  wire [31:0] high_free_reversed = free_reversed & (~free_reversed + 32'd1);

  always @(*) begin
    for (e = 0; e < 32; e = e + 1) begin
      free_reversed[e] = free[31 - e];
      high_free_onehot[e] = high_free_reversed[31 - e];
    end
  end

  wire [4:0] low_free = encode(low_free_onehot);
  wire [4:0] high_free = encode(high_free_onehot);
  // Free count of at least one and at least two, by a tree of pairs
  reg [31:0] any_level;
  reg [31:0] two_level;
  integer    width;

  always @(*) begin
    any_level = free;
    two_level = 32'd0;
    for (width = 16; width >= 1; width = width / 2) begin
      for (e = 0; e < width; e = e + 1) begin
        two_level[e] = two_level[2*e] | two_level[2*e+1] | (any_level[2*e] & any_level[2*e+1]);
        any_level[e] = any_level[2*e] | any_level[2*e+1];
      end
    end
  end

  wire any_free = any_level[0];
  wire two_free = two_level[0];

  // HEAD MATCH AND BANK REGISTERS
  // The line compare of each head with every entry is made a cycle ahead, on the flit that the ingress unit loads
  // into its head register, and kept up to date for entries written while the head waits. The head's bank hash
  // is registered the same way, so cycle 1 starts from flops.
  reg  [31:0]          same0;
  reg  [31:0]          same1;
  reg  [BANK_BITS-1:0] bank0;
  reg  [BANK_BITS-1:0] bank1;
  reg  [31:0]          next_same0;
  reg  [31:0]          next_same1;
  wire [31:0]          alloc0;
  wire [31:0]          alloc1;

  wire heads_same = line0[37:4] == line1[37:4];
  wire next0_is0 = req0_next_line == line0[37:4];
  wire next0_is1 = req0_next_line == line1[37:4];
  wire next1_is0 = req1_next_line == line0[37:4];
  wire next1_is1 = req1_next_line == line1[37:4];

  always @(*) begin
    for (e = 0; e < 32; e = e + 1) begin
      if (alloc0[e]) begin
        next_same0[e] = req0_load ? next0_is0 : 1'b1;
        next_same1[e] = req1_load ? next1_is0 : heads_same;
      end else if (alloc1[e]) begin
        next_same0[e] = req0_load ? next0_is1 : heads_same;
        next_same1[e] = req1_load ? next1_is1 : 1'b1;
      end else begin
        next_same0[e] = req0_load ? (line[e][37:4] == req0_next_line) : same0[e];
        next_same1[e] = req1_load ? (line[e][37:4] == req1_next_line) : same1[e];
      end
    end
  end

  always @(posedge clk) begin
    same0 <= next_same0;
    same1 <= next_same1;
    if (req0_load) begin
      bank0 <= bank_of({req0_next_line, 4'd0});
    end
    if (req1_load) begin
      bank1 <= bank_of({req1_next_line, 4'd0});
    end
  end

  // MATCH
  // A victim line needs no second match here, because every bank operation is compared with its bank's victim
  // table and bounced behind the evicting entry.
  wire [31:0] tail = valid & ~has_next;
  wire [31:0] primary0 = same0 & tail;
  wire [31:0] primary1 = same1 & tail;
  wire        match0 = |primary0;
  wire        match1 = |primary1;
  wire [4:0]  target0 = encode(primary0);
  wire [4:0]  target1 = encode(primary1);

  // NEW QUEUE CREDITS
  reg  [2:0]           new_credits [0:NUM_BANKS-1];
  reg  [NUM_BANKS-1:0] new_room;

  always @(*) begin
    for (b = 0; b < NUM_BANKS; b = b + 1) begin
      new_room[b] = new_credits[b] != 3'd0;
    end
  end

  // ACCEPT
  // Requests are taken in their order of arrival across both ports, port 0 first within a cycle. The second head
  // goes along with the first only when no flit of the first port lies between them in that order, and only to
  // another bank, so at most one new request goes to a bank in a cycle.
  wire open = init_done & ~hold;
  wire ready0 = open & req0_valid & any_free & new_room[bank0];
  wire ready1 = open & req1_valid & any_free & new_room[bank1];
  wire same_bank = bank0 == bank1;
  wire both = req0_valid & req1_valid;
  wire first1 = both & req1_older;
  wire pair = ~same_bank & two_free;
  wire accept0 = ready0 & (~first1 | (ready1 & pair & req1_later));
  wire accept1 = ready1 & (~req0_valid | first1 | (ready0 & pair & req1_next));
  wire send0 = accept0 & ~match0;
  wire send1 = accept1 & ~match1;

  assign req0_pop = accept0;
  assign req1_pop = accept1;

  assign new0_valid = send0 ? ({{(NUM_BANKS-1){1'b0}}, 1'b1} << bank0) : {NUM_BANKS{1'b0}};
  assign new1_valid = send1 ? ({{(NUM_BANKS-1){1'b0}}, 1'b1} << bank1) : {NUM_BANKS{1'b0}};
  assign new0_here = (req0_valid & ~(first1 & same_bank)) ? ({{(NUM_BANKS-1){1'b0}}, 1'b1} << bank0) : {NUM_BANKS{1'b0}};
  assign new0_op = {low_free, req0_flit[1:0], req0_flit[7:2], req0_flit[15:8], line0};
  assign new1_op = {high_free, req1_flit[1:0], req1_flit[7:2], req1_flit[15:8], line1};

  always @(posedge clk) begin
    for (b = 0; b < NUM_BANKS; b = b + 1) begin
      if (rst) begin
        new_credits[b] <= 3'd4;
      end else begin
        new_credits[b] <= new_credits[b] + {2'd0, new_credit[b]} - {2'd0, new0_valid[b] | new1_valid[b]};
      end
    end
  end

  // INTERNAL PICK
  // Ack completions go ahead of replays, lowest index first.
  reg  [1:0]           int_credits [0:NUM_BANKS-1];
  reg  [NUM_BANKS-1:0] int_room;
  reg  [31:0]          ready_done;
  reg  [31:0]          ready_replay;

  always @(*) begin
    for (b = 0; b < NUM_BANKS; b = b + 1) begin
      int_room[b] = int_credits[b] != 2'd0;
    end
    for (e = 0; e < 32; e = e + 1) begin
      ready_done[e] = valid[e] & (state[e] == READY) & (op[e] != OP_REQUEST) & int_room[bank[e]];
      ready_replay[e] = valid[e] & (state[e] == READY) & (op[e] == OP_REQUEST) & int_room[bank[e]];
    end
  end

  // Both classes are priority-picked in parallel, and the fields are selected with the one-hot pick.
  wire [31:0] pick_done = ready_done & (~ready_done + 32'd1);
  wire [31:0] pick_replay = ready_replay & (~ready_replay + 32'd1);
  wire [31:0] pick = (|ready_done) ? pick_done : pick_replay;
  wire        picked = (|ready_done) | (|ready_replay);
  wire [4:0]  pick_id = encode(pick);

  reg [1:0]            pick_op;
  reg [13:0]           pick_aux;
  reg [1:0]            pick_type;
  reg [5:0]            pick_requester;
  reg [7:0]            pick_request_id;
  reg [37:0]           pick_line;
  reg [NUM_BANKS-1:0]  int_send;

  always @(*) begin
    pick_op = 2'd0;
    pick_aux = 14'd0;
    pick_type = 2'd0;
    pick_requester = 6'd0;
    pick_request_id = 8'd0;
    pick_line = 38'd0;
    int_send = {NUM_BANKS{1'b0}};
    for (e = 0; e < 32; e = e + 1) begin
      pick_op = pick_op | ({2{pick[e]}} & op[e]);
      pick_aux = pick_aux | ({14{pick[e]}} & aux[e]);
      pick_type = pick_type | ({2{pick[e]}} & request_type[e]);
      pick_requester = pick_requester | ({6{pick[e]}} & requester[e]);
      pick_request_id = pick_request_id | ({8{pick[e]}} & request_id[e]);
      pick_line = pick_line | ({38{pick[e]}} & line[e]);
      for (b = 0; b < NUM_BANKS; b = b + 1) begin
        int_send[b] = int_send[b] | (pick[e] & (bank[e] == b[BANK_BITS-1:0]));
      end
    end
  end

  wire pick_handoff = pick_op == OP_HANDOFF_DONE;

  // The picked operation is registered before it travels to its bank.
  reg [NUM_BANKS-1:0] int_valid_q;
  reg [68:0]          int_op_q;

  always @(posedge clk) begin
    if (rst) begin
      int_valid_q <= {NUM_BANKS{1'b0}};
    end else begin
      int_valid_q <= int_send;
    end
  end

  always @(posedge clk) begin
    if (picked) begin
      int_op_q <= {pick_aux[7:0], pick_op, pick_id, pick_type, pick_handoff ? pick_aux[13:8] : pick_requester,
                   pick_request_id, pick_line};
    end
  end

  assign int_valid = int_valid_q;
  assign int_op = int_op_q;

  always @(posedge clk) begin
    for (b = 0; b < NUM_BANKS; b = b + 1) begin
      if (rst) begin
        int_credits[b] <= 2'd2;
      end else begin
        int_credits[b] <= int_credits[b] + {1'b0, int_credit[b]} - {1'b0, int_send[b]};
      end
    end
  end

  // BANK UPDATES
  // Only an entry's own bank updates it, so each entry takes the bus of its bank.
  localparam UPDATE_GRANT = 3'd1;
  localparam UPDATE_GRANT_VICTIM = 3'd2;
  localparam UPDATE_INVALIDATE = 3'd3;
  localparam UPDATE_HANDOFF = 3'd4;
  localparam UPDATE_BLOCKED = 3'd5;
  localparam UPDATE_BOUNCE = 3'd6;
  localparam UPDATE_WAITER = 3'd7;

  reg [31:0] update;
  reg [2:0]  update_kind [0:31];
  reg [13:0] update_data [0:31];
  reg [21:0] bus;

  always @(*) begin
    for (e = 0; e < 32; e = e + 1) begin
      bus = upd_data[bank[e]*22 +: 22];
      update[e] = upd_valid[bank[e]] & (bus[21:17] == e[4:0]);
      update_kind[e] = bus[16:14];
      update_data[e] = bus[13:0];
    end
  end

  // ACKS
  wire [1:0] ack_type = ack_flit[1:0];
  wire [4:0] ack_id = ack_flit[6:2];
  wire       ack_inv_ok = valid[ack_id] & (ack_count[ack_id] != 7'd0);
  wire       ack_handoff_ok = valid[ack_id] & handoff_wait[ack_id];
  wire       ack_inv = ack_valid & (ack_type == ACK_INVALIDATION) & ack_inv_ok;
  wire       ack_handoff = ack_valid & (ack_type == ACK_HANDOFF) & ack_handoff_ok;
  wire       ack_last = ack_inv & (ack_count[ack_id] == 7'd1);

  assign ack_pop = ack_valid;
  assign err_ack_inc = ack_valid & ~ack_inv & ~ack_handoff;

  // VICTIM RELEASE
  // The slot is freed two cycles before the entry may retire, because a bank operation that still saw the
  // slot reports its bounce at the end of its cycle 5 and the entry must still be valid when it is applied.
  reg       release1;
  reg [4:0] release1_id;
  reg       release2;
  reg [4:0] release2_id;
  reg       release3;
  reg [4:0] release3_id;

  always @(posedge clk) begin
    if (rst) begin
      release1 <= 1'b0;
      release2 <= 1'b0;
      release3 <= 1'b0;
    end else begin
      release1 <= ack_last & victim[ack_id];
      release2 <= release1;
      release3 <= release2;
    end
  end

  always @(posedge clk) begin
    release1_id <= ack_id;
    release2_id <= release1_id;
    release3_id <= release2_id;
  end

  assign release_valid = release1;
  assign release_id = release1_id;

  // RETIREMENT
  reg [31:0] retire;
  reg [31:0] wake;

  always @(*) begin
    for (e = 0; e < 32; e = e + 1) begin
      retire[e] = valid[e] & (state[e] == HOLD) & (~grant_due[e] | grant_gone[e]) & ~inv_wait[e] & ~victim[e] & ~handoff_wait[e];
      wake[e] = valid[e] & (state[e] == WAIT) & ~valid[wait_on[e]];
    end
  end

  assign core_idle = ~|valid;

  // ENTRY UPDATE
  assign alloc0 = accept0 ? low_free_onehot : 32'd0;
  assign alloc1 = accept1 ? high_free_onehot : 32'd0;

  always @(posedge clk) begin
    for (e = 0; e < 32; e = e + 1) begin
      if (rst) begin
        valid[e] <= 1'b0;
      end else if (alloc0[e] | alloc1[e]) begin
        valid[e] <= 1'b1;
      end else if (retire[e]) begin
        valid[e] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < 32; e = e + 1) begin
      // ALLOCATION
      if (alloc0[e]) begin
        state[e] <= match0 ? WAIT : BANK;
        wait_on[e] <= target0;
      end else if (alloc1[e]) begin
        state[e] <= match1 ? WAIT : BANK;
        wait_on[e] <= target1;
      end

      // STATE
      if (wake[e]) begin
        state[e] <= READY;
        op[e] <= OP_REQUEST;
      end else if (pick[e]) begin
        state[e] <= BANK;
      end else if (update[e] & (state[e] == BANK)) begin
        if (update_kind[e] == UPDATE_BLOCKED) begin
          state[e] <= WAIT;
          wait_on[e] <= update_data[e][4:0];
        end else if (update_kind[e] == UPDATE_BOUNCE) begin
          state[e] <= READY;
          op[e] <= OP_REQUEST;
        end else begin
          state[e] <= HOLD;
        end
      end else if (ack_last & (ack_id == e[4:0]) & inv_wait[e]) begin
        state[e] <= READY;
        op[e] <= OP_ACQUIRE_DONE;
      end else if (ack_handoff & (ack_id == e[4:0])) begin
        state[e] <= READY;
        op[e] <= OP_HANDOFF_DONE;
      end

      // AUX
      if (update[e] & (update_kind[e] == UPDATE_WAITER)) begin
        aux[e] <= update_data[e];
      end

      // ACK COUNT
      if (alloc0[e] | alloc1[e]) begin
        ack_count[e] <= 7'd0;
      end else if (inv_sent & (inv_id == e[4:0])) begin
        ack_count[e] <= inv_count;
      end else if (ack_inv & (ack_id == e[4:0])) begin
        ack_count[e] <= ack_count[e] - 7'd1;
      end
    end
  end

  // REQUEST FIELDS OF AN ENTRY
  // Only the lowest and highest free entries can be allocated in a cycle, so only their clocks run. The
  // allocation still selects the write, because the one-hot vectors are ready long before the late accept.
  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_entry
      wire                 entry_clk;
      reg  [37:0]          entry_line;
      reg  [1:0]           entry_type;
      reg  [5:0]           entry_requester;
      reg  [7:0]           entry_request_id;
      reg  [BANK_BITS-1:0] entry_bank;

      clock_gate u_gate (
        .clk     (clk),
        .en      (low_free_onehot[g] | high_free_onehot[g]),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (alloc0[g]) begin
          entry_line <= line0;
          entry_type <= req0_flit[1:0];
          entry_requester <= req0_flit[7:2];
          entry_request_id <= req0_flit[15:8];
          entry_bank <= bank0;
        end else if (alloc1[g]) begin
          entry_line <= line1;
          entry_type <= req1_flit[1:0];
          entry_requester <= req1_flit[7:2];
          entry_request_id <= req1_flit[15:8];
          entry_bank <= bank1;
        end
      end

      assign line[g] = entry_line;
      assign request_type[g] = entry_type;
      assign requester[g] = entry_requester;
      assign request_id[g] = entry_request_id;
      assign bank[g] = entry_bank;
    end
  endgenerate

  // FLAGS
  wire [31:0] gone0 = gone_valid[0] ? (32'd1 << gone_id[4:0]) : 32'd0;
  wire [31:0] gone1 = gone_valid[1] ? (32'd1 << gone_id[9:5]) : 32'd0;
  wire [31:0] link0 = accept0 ? primary0 : 32'd0;
  wire [31:0] link1 = accept1 ? primary1 : 32'd0;
  wire [31:0] acked = ack_valid ? (32'd1 << ack_id) : 32'd0;
  wire [31:0] released = release3 ? (32'd1 << release3_id) : 32'd0;
  reg  [31:0] update_grant;
  reg  [31:0] update_inv;
  reg  [31:0] update_victim;
  reg  [31:0] update_handoff;

  always @(*) begin
    for (e = 0; e < 32; e = e + 1) begin
      update_grant[e] = update[e] & ((update_kind[e] == UPDATE_GRANT) | (update_kind[e] == UPDATE_GRANT_VICTIM));
      update_victim[e] = update[e] & (update_kind[e] == UPDATE_GRANT_VICTIM);
      update_inv[e] = update[e] & (update_kind[e] == UPDATE_INVALIDATE);
      update_handoff[e] = update[e] & (update_kind[e] == UPDATE_HANDOFF);
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < 32; e = e + 1) begin
      if (alloc0[e] | alloc1[e]) begin
        has_next[e] <= 1'b0;
        grant_due[e] <= 1'b0;
        grant_gone[e] <= 1'b0;
        inv_wait[e] <= 1'b0;
        victim[e] <= 1'b0;
        handoff_wait[e] <= 1'b0;
      end else begin
        if (link0[e] | link1[e]) begin
          has_next[e] <= 1'b1;
        end
        if (update_grant[e]) begin
          grant_due[e] <= 1'b1;
        end
        if (gone0[e] | gone1[e]) begin
          grant_gone[e] <= 1'b1;
        end
        if (update_inv[e]) begin
          inv_wait[e] <= 1'b1;
        end else if (ack_last & acked[e]) begin
          inv_wait[e] <= 1'b0;
        end
        if (update_victim[e]) begin
          victim[e] <= 1'b1;
        end else if (released[e]) begin
          victim[e] <= 1'b0;
        end
        if (update_handoff[e]) begin
          handoff_wait[e] <= 1'b1;
        end else if (ack_handoff & acked[e]) begin
          handoff_wait[e] <= 1'b0;
        end
      end
    end
  end

endmodule
