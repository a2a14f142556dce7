// March C- controller for every directory SRAM in parallel.
module mbist_ctrl #(
  /* verilator lint_off UNUSEDPARAM */
  parameter NUM_BANKS = 8    // same parameter list as the other BIST units
  /* verilator lint_on UNUSEDPARAM */
) (
  input         clk,
  input         test_en,
  input         rst,
  input         start,
  input         core_idle,
  output        hold_requests,
  output [13:0] bist_bus,
  output        running,
  output        done
);

  // STATES
  localparam IDLE     = 3'd0;
  localparam QUIESCE  = 3'd1;
  localparam TAKE     = 3'd2;
  localparam MARCH    = 3'd3;
  localparam FLUSH    = 3'd4;
  localparam FINISHED = 3'd5;

  // core_idle can lag an allocation made in the cycle of start, or a write-back after an entry retires, so idle
  // must hold this long before the macros are taken.
  localparam IDLE_CYCLES = 4'd8;

  // The last compare reaches the fail flags four cycles after it leaves this block. Two more cycles leave room
  // for a register stage on the fail flags, so done never rises ahead of a fail bit.
  localparam FLUSH_CYCLES = 4'd6;

  reg [2:0]  state;
  reg [3:0]  wait_count;
  reg [2:0]  element;        // March element 0 to 5
  reg [7:0]  count;          // address step within the element
  reg        phase;          // second operation of a two-operation element
  reg [13:0] bus_q;

  // OPERATION DECODE
  wire two_op     = (element != 3'd0) & (element != 3'd5);
  wire op_write   = (element == 3'd0) | (two_op & phase);
  wire background = (element == 3'd2) | (element == 3'd4);
  wire descending = (element == 3'd3) | (element == 3'd4);
  wire op_data    = op_write ? ((element != 3'd0) & ~background) : background;
  wire [7:0] op_addr = descending ? ~count : count;
  wire last_step  = (element == 3'd5) & (count == 8'd255);

  // CLOCK GATE
  // Outside a run the controller holds its state and a cleared bus, and only a start or a reset changes them.
  wire ctrl_clk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (rst | start | ((state != IDLE) & (state != FINISHED)) | (bus_q != 14'd0)),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  // SEQUENCER
  always @(posedge ctrl_clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= 4'd0;
      element <= 3'd0;
      count <= 8'd0;
      phase <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUIESCE;
          end
        end

        QUIESCE: begin
          if (!core_idle) begin
            wait_count <= 4'd0;
          end else if (wait_count == IDLE_CYCLES - 4'd1) begin
            wait_count <= 4'd0;
            state <= TAKE;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        // The collars register the select, so it leads the first access by one cycle.
        TAKE: begin
          state <= MARCH;
        end

        MARCH: begin
          if (two_op & ~phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            count <= count + 8'd1;
            if (count == 8'd255) begin
              element <= element + 3'd1;
            end
            if (last_step) begin
              state <= FLUSH;
            end
          end
        end

        FLUSH: begin
          if (wait_count == FLUSH_CYCLES - 4'd1) begin
            state <= FINISHED;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // BUS REGISTER
  // A read's compare follows it by one cycle and takes its expected value from the read's data bit.
  wire bus_ce   = bus_q[12];
  wire bus_we   = bus_q[11];
  wire bus_data = bus_q[2];

  always @(posedge ctrl_clk) begin
    if (rst) begin
      bus_q <= 14'd0;
    end else begin
      bus_q[13] <= (state == TAKE) | (state == MARCH) | (state == FLUSH);
      bus_q[12] <= state == MARCH;
      bus_q[11] <= (state == MARCH) & op_write;
      bus_q[10:3] <= op_addr;
      bus_q[2] <= op_data;
      bus_q[1] <= bus_ce & ~bus_we;
      bus_q[0] <= bus_data;
    end
  end

  // OUTPUTS
  assign bist_bus = bus_q;
  assign hold_requests = state != IDLE;
  assign running = (state != IDLE) & (state != FINISHED);
  assign done = state == FINISHED;

endmodule
