// Output arbitration and registers for the forward and grant channels.
module dir_egress #(
  parameter NUM_BANKS = 8
) (
  input                      clk,
  input                      test_en,
  input                      rst,

  input  [NUM_BANKS-1:0]     gnt_valid,
  input  [NUM_BANKS*61-1:0]  gnt_slot,
  input  [NUM_BANKS*5-1:0]   gnt_id,
  output [NUM_BANKS-1:0]     gnt_pop,
  input  [NUM_BANKS-1:0]     fwd_valid,
  input  [NUM_BANKS*120-1:0] fwd_data,
  output [NUM_BANKS-1:0]     fwd_pop,

  output                     mesh_fwd_valid,
  output [127:0]             mesh_fwd_flit,
  input                      mesh_fwd_credit,
  output                     mesh_gnt_valid,
  output [127:0]             mesh_gnt_flit,
  input                      mesh_gnt_credit,

  output [1:0]               gone_valid,
  output [9:0]               gone_id,
  output                     inv_sent,
  output [4:0]               inv_id,
  output [6:0]               inv_count,
  output [1:0]               err_req_inc,
  output [1:0]               retry_inc
);

  localparam BANK_BITS = (NUM_BANKS == 8) ? 3 : 2;

  localparam GRANT_RETRY = 3'd4;
  localparam GRANT_ERROR = 3'd5;

  // Round-robin pick of one request, searching upward from start.
  function [NUM_BANKS-1:0] rr_pick;
    input [NUM_BANKS-1:0] request;
    input [BANK_BITS-1:0] start;
    reg   [NUM_BANKS-1:0] rotated;
    reg   [NUM_BANKS-1:0] first;
    reg   [BANK_BITS-1:0] position;
    integer i;
    begin
      for (i = 0; i < NUM_BANKS; i = i + 1) begin
        position = i[BANK_BITS-1:0] + start;
        rotated[i] = request[position];
      end
      first = rotated & (~rotated + {{(NUM_BANKS-1){1'b0}}, 1'b1});
      for (i = 0; i < NUM_BANKS; i = i + 1) begin
        position = i[BANK_BITS-1:0] + start;
        rr_pick[position] = first[i];
      end
    end
  endfunction

  function [BANK_BITS-1:0] encode;
    input [NUM_BANKS-1:0] onehot;
    integer i;
    begin
      encode = {BANK_BITS{1'b0}};
      for (i = 0; i < NUM_BANKS; i = i + 1) begin
        if (onehot[i]) begin
          encode = encode | i[BANK_BITS-1:0];
        end
      end
    end
  endfunction

  // GRANT CREDITS
  reg [3:0] gnt_credits;
  wire      gnt_send = (gnt_credits != 4'd0) & (|gnt_valid);

  always @(posedge clk) begin
    if (rst) begin
      gnt_credits <= 4'd0;
    end else begin
      gnt_credits <= gnt_credits + {3'd0, mesh_gnt_credit} - {3'd0, gnt_send};
    end
  end

  // GRANT ARBITRATION
  reg  [BANK_BITS-1:0] gnt_start;
  wire [NUM_BANKS-1:0] pick0 = rr_pick(gnt_valid, gnt_start);
  wire [NUM_BANKS-1:0] rest = gnt_valid & ~pick0;
  wire [NUM_BANKS-1:0] pick1 = rr_pick(rest, gnt_start);
  wire                 second = |rest;
  wire [BANK_BITS-1:0] pick0_index = encode(pick0);
  wire [BANK_BITS-1:0] pick1_index = encode(pick1);
  wire [BANK_BITS-1:0] last_index = second ? pick1_index : pick0_index;

  wire [60:0] slot0 = gnt_slot[pick0_index*61 +: 61];
  wire [60:0] slot1 = gnt_slot[pick1_index*61 +: 61];
  wire [4:0]  slot0_id = gnt_id[pick0_index*5 +: 5];
  wire [4:0]  slot1_id = gnt_id[pick1_index*5 +: 5];

  always @(posedge clk) begin
    if (rst) begin
      gnt_start <= {BANK_BITS{1'b0}};
    end else if (gnt_send) begin
      gnt_start <= last_index + {{(BANK_BITS-1){1'b0}}, 1'b1};
    end
  end

  assign gnt_pop = gnt_send ? (pick0 | (second ? pick1 : {NUM_BANKS{1'b0}})) : {NUM_BANKS{1'b0}};

  // GRANT OUTPUT REGISTER
  reg         gnt_out_valid;
  reg [127:0] gnt_out_flit;
  reg [4:0]   gnt_out_id0;
  reg [4:0]   gnt_out_id1;

  always @(posedge clk) begin
    if (rst) begin
      gnt_out_valid <= 1'b0;
    end else begin
      gnt_out_valid <= gnt_send;
    end
  end

  wire gnt_out_clk;

  clock_gate u_gnt_out_gate (
    .clk     (clk),
    .en      (gnt_send),
    .test_en (test_en),
    .gclk    (gnt_out_clk)
  );

  always @(posedge gnt_out_clk) begin
    gnt_out_flit[63:0] <= {2'b00, slot0, 1'b1};
    gnt_out_flit[127:64] <= second ? {2'b00, slot1, 1'b1} : 64'd0;
    gnt_out_id0 <= slot0_id;
    gnt_out_id1 <= slot1_id;
  end

  assign mesh_gnt_valid = gnt_out_valid;
  assign mesh_gnt_flit = gnt_out_flit;

  // GRANT EVENTS
  wire       slot0_out = gnt_out_valid;
  wire       slot1_out = gnt_out_valid & gnt_out_flit[64];
  wire [2:0] slot0_type = gnt_out_flit[17:15];
  wire [2:0] slot1_type = gnt_out_flit[81:79];

  assign gone_valid = {slot1_out, slot0_out};
  assign gone_id = {gnt_out_id1, gnt_out_id0};
  assign err_req_inc = {1'b0, slot0_out & (slot0_type == GRANT_ERROR)} + {1'b0, slot1_out & (slot1_type == GRANT_ERROR)};
  assign retry_inc = {1'b0, slot0_out & (slot0_type == GRANT_RETRY)} + {1'b0, slot1_out & (slot1_type == GRANT_RETRY)};

  // FORWARD CREDITS
  reg [3:0] fwd_credits;
  wire      fwd_send = (fwd_credits != 4'd0) & (|fwd_valid);

  always @(posedge clk) begin
    if (rst) begin
      fwd_credits <= 4'd0;
    end else begin
      fwd_credits <= fwd_credits + {3'd0, mesh_fwd_credit} - {3'd0, fwd_send};
    end
  end

  // FORWARD ARBITRATION
  reg  [BANK_BITS-1:0] fwd_start;
  wire [NUM_BANKS-1:0] fwd_pick = rr_pick(fwd_valid, fwd_start);
  wire [BANK_BITS-1:0] fwd_index = encode(fwd_pick);
  wire [119:0]         fwd_entry = fwd_data[fwd_index*120 +: 120];

  always @(posedge clk) begin
    if (rst) begin
      fwd_start <= {BANK_BITS{1'b0}};
    end else if (fwd_send) begin
      fwd_start <= fwd_index + {{(BANK_BITS-1){1'b0}}, 1'b1};
    end
  end

  assign fwd_pop = fwd_send ? fwd_pick : {NUM_BANKS{1'b0}};

  // FORWARD OUTPUT REGISTER
  // Entry layout: vector 119:56, waiter 55:50, destination 49:44, line 43:6, transaction 5:1, forward 0.
  reg         fwd_out_valid;
  reg [127:0] fwd_out_flit;

  always @(posedge clk) begin
    if (rst) begin
      fwd_out_valid <= 1'b0;
    end else begin
      fwd_out_valid <= fwd_send;
    end
  end

  wire fwd_out_clk;

  clock_gate u_fwd_out_gate (
    .clk     (clk),
    .en      (fwd_send),
    .test_en (test_en),
    .gclk    (fwd_out_clk)
  );

  always @(posedge fwd_out_clk) begin
    fwd_out_flit <= {fwd_entry[119:56], 7'd0, fwd_entry[55:1], 1'b0, fwd_entry[0]};
  end

  assign mesh_fwd_valid = fwd_out_valid;
  assign mesh_fwd_flit = fwd_out_flit;

  // INVALIDATION COUNT
  reg [6:0] ones;
  integer k;

  always @(*) begin
    ones = 7'd0;
    for (k = 64; k < 128; k = k + 1) begin
      ones = ones + {6'd0, fwd_out_flit[k]};
    end
  end

  assign inv_sent = fwd_out_valid & ~fwd_out_flit[0];
  assign inv_id = fwd_out_flit[6:2];
  assign inv_count = ones;

endmodule
