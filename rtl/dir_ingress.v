// Eight-flit ingress buffer with credit return for one mesh channel.
module dir_ingress #(
  parameter WIDTH = 54,
  parameter ORDERED = 0
) (
  input              clk,
  input              rst,
  input              in_valid,
  input  [WIDTH-1:0] in_flit,
  output             credit,
  input              init_done,
  input              hold,
  output             head_valid,
  output [WIDTH-1:0] head_flit,
  output [WIDTH-1:0] next_flit,
  output             head_load,
  input              pop,
  output [3:0]       count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]       peer_count,
  input              peer_in,
  input              peer_pop,
  /* verilator lint_on UNUSEDSIGNAL */
  output             head_older,
  output             head_next,
  output             second_later
);

  // BUFFER
  // The head sits in its own register so the TST match starts from a flop; seven slots hold the rest.
  reg [WIDTH-1:0] slots [0:6];
  reg [2:0]       write_ptr;
  reg [2:0]       read_ptr;
  reg [2:0]       fill;
  reg             head_full;
  reg [WIDTH-1:0] head;

  wire head_free = ~head_full | pop;
  wire from_slots = head_free & (fill != 3'd0);
  wire bypass = head_free & (fill == 3'd0) & in_valid;
  wire store = in_valid & ~bypass;

  always @(posedge clk) begin
    if (store) begin
      slots[write_ptr] <= in_flit;
    end
    if (from_slots) begin
      head <= slots[read_ptr];
    end else if (bypass) begin
      head <= in_flit;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      fill <= 3'd0;
      head_full <= 1'b0;
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == 3'd6) ? 3'd0 : write_ptr + 3'd1;
      end
      if (from_slots) begin
        read_ptr <= (read_ptr == 3'd6) ? 3'd0 : read_ptr + 3'd1;
      end
      fill <= fill + {2'd0, store} - {2'd0, from_slots};
      head_full <= ~head_free | from_slots | bypass;
    end
  end

  assign head_valid = head_full;
  assign head_flit = head;
  assign next_flit = (fill != 3'd0) ? slots[read_ptr] : in_flit;
  assign head_load = from_slots | bypass;
  assign count = {1'b0, fill} + {3'd0, head_full};

  // ARRIVAL ORDER
  // Each flit counts the peer port's flits that arrived before it or in its cycle and are still held. A head
  // count of zero means this head is older than the peer's head, and one means it comes right after it.
  generate
    if (ORDERED != 0) begin : g_order
      reg  [3:0] slot_ahead [0:6];
      reg  [3:0] head_ahead;
      wire [3:0] arrive = peer_count + {3'd0, peer_in} - {3'd0, peer_pop};
      wire [3:0] next_ahead = (peer_pop & (slot_ahead[read_ptr] != 4'd0)) ? slot_ahead[read_ptr] - 4'd1 : slot_ahead[read_ptr];
      integer i;

      always @(posedge clk) begin
        for (i = 0; i < 7; i = i + 1) begin
          if (store & (write_ptr == i[2:0])) begin
            slot_ahead[i] <= arrive;
          end else if (peer_pop & (slot_ahead[i] != 4'd0)) begin
            slot_ahead[i] <= slot_ahead[i] - 4'd1;
          end
        end
        if (from_slots) begin
          head_ahead <= next_ahead;
        end else if (bypass) begin
          head_ahead <= arrive;
        end else if (peer_pop & (head_ahead != 4'd0)) begin
          head_ahead <= head_ahead - 4'd1;
        end
      end

      assign head_older = head_ahead == 4'd0;
      assign head_next = head_ahead == 4'd1;
      assign second_later = (fill == 3'd0) | (slot_ahead[read_ptr] != 4'd0);
    end else begin : g_plain
      assign head_older = 1'b0;
      assign head_next = 1'b0;
      assign second_later = 1'b0;
    end
  endgenerate

  // CREDITS
  // The count starts at the buffer depth, so the first 8 pulses after the walk are the initial credits. Both
  // outcomes are prepared from registers, and the late pop only selects between them.
  reg  [3:0] owed;
  reg        credit_q;

  wire       open = init_done & ~hold;
  wire       send_idle = open & (owed != 4'd0);
  wire [3:0] owed_idle = owed - {3'd0, send_idle};
  wire [3:0] owed_taken = open ? owed : owed + 4'd1;

  always @(posedge clk) begin
    if (rst) begin
      owed <= 4'd8;
      credit_q <= 1'b0;
    end else begin
      owed <= pop ? owed_taken : owed_idle;
      credit_q <= pop ? open : send_idle;
    end
  end

  assign credit = credit_q;

endmodule
