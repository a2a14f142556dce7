// AXI4-Lite register slave with the core-clock counters and BIST control.
module dir_cfg #(
  parameter NUM_BANKS = 8
) (
  input         cfg_clk,
  input         cfg_rst,
  input         core_clk,
  input         core_rst,
  input         test_en,

  input         cfg_awvalid,
  output        cfg_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [11:0] cfg_awaddr,
  input  [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [3:0]  cfg_wstrb,
  input         cfg_wvalid,
  output        cfg_wready,
  output [1:0]  cfg_bresp,
  output        cfg_bvalid,
  input         cfg_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [11:0] cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input         cfg_arvalid,
  output        cfg_arready,
  output [31:0] cfg_rdata,
  output [1:0]  cfg_rresp,
  output        cfg_rvalid,
  input         cfg_rready,

  input         core_busy_reset,
  input         init_done,
  input         bist_running,
  input         bist_done,
  input  [31:0] bist_fail,
  input         ports_closed,
  input  [1:0]  err_req_inc,
  input         err_ack_inc,
  input  [1:0]  retry_inc,
  output        bist_start
);

  // WORD ADDRESSES
  localparam ADDR_ID      = 10'h000;
  localparam ADDR_STATUS  = 10'h001;
  localparam ADDR_CONTROL = 10'h002;
  localparam ADDR_ERR_REQ = 10'h004;
  localparam ADDR_ERR_ACK = 10'h005;
  localparam ADDR_RETRY   = 10'h006;
  localparam ADDR_FAIL    = 10'h008;

  localparam RESP_OKAY   = 2'd0;
  localparam RESP_SLVERR = 2'd2;

  localparam [31:0] ID_VALUE = {16'hA71D, 8'd32, NUM_BANKS[7:0]};
  localparam [31:0] FAIL_MASK = (NUM_BANKS >= 8) ? 32'hFFFF_FFFF : ((32'd1 << (4 * NUM_BANKS)) - 32'd1);

  // CORE-CLOCK COUNTERS
  reg [15:0] err_req_count;
  reg [15:0] err_ack_count;
  reg [15:0] retry_count;

  // CFG_CLK DOMAIN

  // The readies are driven from cfg_clk registers only, because a core-clock path to these ports has one core cycle.
  reg core_busy_q;

  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      core_busy_q <= 1'b1;
    end else begin
      core_busy_q <= core_busy_reset;
    end
  end

  // WRITE CHANNELS
  reg        aw_full;
  reg [9:0]  aw_word;
  reg        w_full;
  reg [1:0]  w_data;
  reg        w_any_strobe;
  reg        bvalid_q;
  reg [1:0]  bresp_q;
  reg        start_pulse;
  reg        clear_pulse;

  assign cfg_awready = ~aw_full & ~core_busy_q & ~cfg_rst;
  assign cfg_wready = ~w_full & ~core_busy_q & ~cfg_rst;

  wire aw_take = cfg_awvalid & cfg_awready;
  wire w_take = cfg_wvalid & cfg_wready;
  wire write_go = aw_full & w_full & ~bvalid_q;

  wire write_mapped = (aw_word == ADDR_ID) |
                      (aw_word == ADDR_STATUS) |
                      (aw_word == ADDR_CONTROL) |
                      (aw_word == ADDR_ERR_REQ) |
                      (aw_word == ADDR_ERR_ACK) |
                      (aw_word == ADDR_RETRY) |
                      (aw_word == ADDR_FAIL);
  wire control_write = write_go & (aw_word == ADDR_CONTROL) & w_any_strobe;

  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      aw_full <= 1'b0;
      aw_word <= 10'd0;
      w_full <= 1'b0;
      w_data <= 2'd0;
      w_any_strobe <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      start_pulse <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
        aw_word <= cfg_awaddr[11:2];
      end else if (write_go) begin
        aw_full <= 1'b0;
      end

      if (w_take) begin
        w_full <= 1'b1;
        w_data <= cfg_wdata[1:0];
        w_any_strobe <= |cfg_wstrb;
      end else if (write_go) begin
        w_full <= 1'b0;
      end

      if (write_go) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (cfg_bready) begin
        bvalid_q <= 1'b0;
      end

      start_pulse <= control_write & w_data[0];
      clear_pulse <= control_write & w_data[1];
    end
  end

  assign cfg_bvalid = bvalid_q & ~cfg_rst;
  assign cfg_bresp = bresp_q;

  // READ CHANNELS
  reg        ar_full;
  reg [9:0]  ar_word;
  reg        rvalid_q;
  reg [1:0]  rresp_q;
  reg [31:0] rdata_q;

  assign cfg_arready = ~ar_full & ~rvalid_q & ~core_busy_q & ~cfg_rst;

  wire ar_take = cfg_arvalid & cfg_arready;

  // Register read mux
  reg [31:0] read_value;
  reg        read_mapped;

  always @(*) begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (ar_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {27'd0, ports_closed, |(bist_fail & FAIL_MASK), bist_done, bist_running, init_done};
      ADDR_CONTROL: read_value = 32'd0;
      ADDR_ERR_REQ: read_value = {16'd0, err_req_count};
      ADDR_ERR_ACK: read_value = {16'd0, err_ack_count};
      ADDR_RETRY: read_value = {16'd0, retry_count};
      ADDR_FAIL: read_value = bist_fail & FAIL_MASK;
      default: read_mapped = 1'b0;
    endcase
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ar_full <= 1'b0;
      ar_word <= 10'd0;
      rvalid_q <= 1'b0;
    end else begin
      if (ar_take) begin
        ar_full <= 1'b1;
        ar_word <= cfg_araddr[11:2];
      end else if (ar_full) begin
        ar_full <= 1'b0;
      end

      if (ar_full) begin
        rvalid_q <= 1'b1;
      end else if (cfg_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // READ DATA
  wire read_clk;

  clock_gate u_read_gate (
    .clk     (cfg_clk),
    .en      (cfg_rst | ar_full),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    if (cfg_rst) begin
      rresp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end else begin
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      rdata_q <= read_value;
    end
  end

  assign cfg_rvalid = rvalid_q & ~cfg_rst;
  assign cfg_rresp = rresp_q;
  assign cfg_rdata = rdata_q;

  // CORE_CLK DOMAIN

  // A cfg_clk pulse lasts two core cycles, so only its rising edge is taken.
  reg start_seen;
  reg clear_seen;
  reg bist_start_q;
  reg clear_q;

  always @(posedge core_clk) begin
    if (core_rst) begin
      start_seen <= 1'b0;
      clear_seen <= 1'b0;
      bist_start_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      start_seen <= start_pulse;
      clear_seen <= clear_pulse;
      bist_start_q <= start_pulse & ~start_seen;
      clear_q <= clear_pulse & ~clear_seen;
    end
  end

  assign bist_start = bist_start_q;

  // Counters
  wire [16:0] err_req_sum = {1'b0, err_req_count} + {15'd0, err_req_inc};
  wire [16:0] err_ack_sum = {1'b0, err_ack_count} + {16'd0, err_ack_inc};
  wire [16:0] retry_sum = {1'b0, retry_count} + {15'd0, retry_inc};

  wire count_clk;

  clock_gate u_count_gate (
    .clk     (core_clk),
    .en      (core_rst | clear_q | (|err_req_inc) | err_ack_inc | (|retry_inc)),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  always @(posedge count_clk) begin
    if (core_rst | clear_q) begin
      err_req_count <= 16'd0;
      err_ack_count <= 16'd0;
      retry_count <= 16'd0;
    end else begin
      err_req_count <= err_req_sum[16] ? 16'hFFFF : err_req_sum[15:0];
      err_ack_count <= err_ack_sum[16] ? 16'hFFFF : err_ack_sum[15:0];
      retry_count <= retry_sum[16] ? 16'hFFFF : retry_sum[15:0];
    end
  end

endmodule
