// Auklet-DIR lock directory slice.
module auklet_dir #(
  parameter NUM_BANKS = 8
) (
  input          core_clk,
  input          core_rst_n,

  input          mesh_req0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [127:0] mesh_req0_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output         mesh_req0_credit,
  input          mesh_req1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [127:0] mesh_req1_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output         mesh_req1_credit,
  input          mesh_ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  mesh_ack_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output         mesh_ack_credit,
  output         mesh_fwd_valid,
  output [127:0] mesh_fwd_flit,
  input          mesh_fwd_credit,
  output         mesh_gnt_valid,
  output [127:0] mesh_gnt_flit,
  input          mesh_gnt_credit,

  input          cfg_clk_phase,
  input          cfg_rst_n,
  input  [11:0]  cfg_awaddr,
  input          cfg_awvalid,
  output         cfg_awready,
  input  [31:0]  cfg_wdata,
  input  [3:0]   cfg_wstrb,
  input          cfg_wvalid,
  output         cfg_wready,
  output [1:0]   cfg_bresp,
  output         cfg_bvalid,
  input          cfg_bready,
  input  [11:0]  cfg_araddr,
  input          cfg_arvalid,
  output         cfg_arready,
  output [31:0]  cfg_rdata,
  output [1:0]   cfg_rresp,
  output         cfg_rvalid,
  input          cfg_rready,

  input          scan_clk,
  input          test_mode,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0]  scan_out
);

  // CLOCKS AND RESETS
  wire root_clk;
  wire cfg_clk;
  wire core_reset_seen;
  wire core_rst;
  wire cfg_rst;

  clock_switch u_clock_switch (
    .clk_a   (core_clk),
    .clk_b   (scan_clk),
    .sel     (test_mode),
    .rst_n   (core_rst_n | test_mode),
    .clk_out (root_clk)
  );

  clock_divider u_clock_divider (
    .clk       (root_clk),
    .phase     (cfg_clk_phase),
    .test_mode (test_mode),
    .clk_out   (cfg_clk)
  );

  reset_sync u_core_reset (
    .clk         (root_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_reset_seen)
  );

  // The core logic enters and leaves reset two cycles after the synchronizer output, so the AXI4-Lite slave,
  // which sees the synchronizer output, has lowered its readies before any core register is cleared.
  reg core_reset_delay1;
  reg core_reset_delay2;

  always @(posedge root_clk) begin
    core_reset_delay1 <= core_reset_seen;
    core_reset_delay2 <= core_reset_delay1;
  end

  assign core_rst = core_reset_delay2 & ~test_mode;

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst         (cfg_rst)
  );

  // Chains are stitched in the layout.
  assign scan_out = 16'd0;

  // INGRESS
  wire        init_done;
  wire        hold_requests;
  wire        req0_valid;
  wire [53:0] req0_flit;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [53:0] req0_next_flit;
  wire [53:0] req1_next_flit;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        req0_load;
  wire        req1_load;
  wire        req0_pop;
  wire [3:0]  req0_count;
  wire        req1_older;
  wire        req1_next;
  wire        req1_second_later;
  wire        req1_valid;
  wire [53:0] req1_flit;
  wire        req1_pop;
  wire        ack_valid;
  wire [6:0]  ack_flit;
  wire        ack_pop;

  dir_ingress #(
    .WIDTH (54)
  ) u_req0_ingress (
    .clk        (root_clk),
    .rst        (core_rst),
    .in_valid   (mesh_req0_valid),
    .in_flit    ({mesh_req0_flit[59:22], mesh_req0_flit[15:0]}),
    .credit     (mesh_req0_credit),
    .init_done  (init_done),
    .hold       (hold_requests),
    .head_valid (req0_valid),
    .head_flit  (req0_flit),
    .next_flit  (req0_next_flit),
    .head_load  (req0_load),
    .pop        (req0_pop),
    .count      (req0_count),
    .peer_count (4'd0),
    .peer_in    (1'b0),
    .peer_pop   (1'b0),
    .head_older   (),
    .head_next    (),
    .second_later ()
  );

  dir_ingress #(
    .WIDTH   (54),
    .ORDERED (1)
  ) u_req1_ingress (
    .clk        (root_clk),
    .rst        (core_rst),
    .in_valid   (mesh_req1_valid),
    .in_flit    ({mesh_req1_flit[59:22], mesh_req1_flit[15:0]}),
    .credit     (mesh_req1_credit),
    .init_done  (init_done),
    .hold       (hold_requests),
    .head_valid (req1_valid),
    .head_flit  (req1_flit),
    .next_flit  (req1_next_flit),
    .head_load  (req1_load),
    .pop        (req1_pop),
    .count      (),
    .peer_count (req0_count),
    .peer_in    (mesh_req0_valid),
    .peer_pop   (req0_pop),
    .head_older   (req1_older),
    .head_next    (req1_next),
    .second_later (req1_second_later)
  );

  dir_ingress #(
    .WIDTH (7)
  ) u_ack_ingress (
    .clk        (root_clk),
    .rst        (core_rst),
    .in_valid   (mesh_ack_valid),
    .in_flit    (mesh_ack_flit[6:0]),
    .credit     (mesh_ack_credit),
    .init_done  (init_done),
    .hold       (1'b0),
    .head_valid (ack_valid),
    .head_flit  (ack_flit),
    .next_flit  (),
    .head_load  (),
    .pop        (ack_pop),
    .count      (),
    .peer_count (4'd0),
    .peer_in    (1'b0),
    .peer_pop   (1'b0),
    .head_older   (),
    .head_next    (),
    .second_later ()
  );

  // TRANSIENT-STATE TABLE
  wire [NUM_BANKS-1:0]    new0_valid;
  wire [NUM_BANKS-1:0]    new0_here;
  wire [58:0]             new0_op;
  wire [NUM_BANKS-1:0]    new1_valid;
  wire [58:0]             new1_op;
  wire [NUM_BANKS-1:0]    new_credit;
  wire [NUM_BANKS-1:0]    int_valid;
  wire [68:0]             int_op;
  wire [NUM_BANKS-1:0]    int_credit;
  wire [NUM_BANKS-1:0]    upd_valid;
  wire [NUM_BANKS*22-1:0] upd_data;
  wire                    release_valid;
  wire [4:0]              release_id;
  wire [1:0]              gone_valid;
  wire [9:0]              gone_id;
  wire                    inv_sent;
  wire [4:0]              inv_id;
  wire [6:0]              inv_count;
  wire                    err_ack_inc;
  wire                    core_idle;

  dir_tst #(
    .NUM_BANKS (NUM_BANKS)
  ) u_tst (
    .clk            (root_clk),
    .test_en        (scan_en),
    .rst            (core_rst),
    .init_done      (init_done),
    .hold           (hold_requests),
    .req0_valid     (req0_valid),
    .req0_flit      (req0_flit),
    .req0_next_line (req0_next_flit[53:20]),
    .req0_load      (req0_load),
    .req0_pop       (req0_pop),
    .req1_valid     (req1_valid),
    .req1_flit      (req1_flit),
    .req1_next_line (req1_next_flit[53:20]),
    .req1_load      (req1_load),
    .req1_older     (req1_older),
    .req1_next      (req1_next),
    .req1_later     (req1_second_later),
    .req1_pop       (req1_pop),
    .ack_valid      (ack_valid),
    .ack_flit       (ack_flit),
    .ack_pop        (ack_pop),
    .new0_valid     (new0_valid),
    .new0_here      (new0_here),
    .new0_op        (new0_op),
    .new1_valid     (new1_valid),
    .new1_op        (new1_op),
    .new_credit     (new_credit),
    .int_valid      (int_valid),
    .int_op         (int_op),
    .int_credit     (int_credit),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .release_valid  (release_valid),
    .release_id     (release_id),
    .gone_valid     (gone_valid),
    .gone_id        (gone_id),
    .inv_sent       (inv_sent),
    .inv_id         (inv_id),
    .inv_count      (inv_count),
    .err_ack_inc    (err_ack_inc),
    .core_idle      (core_idle)
  );

  // BANKS
  wire [13:0]              bist_bus;
  wire [NUM_BANKS-1:0]     bank_init_done;
  wire [4*NUM_BANKS-1:0]   bank_fail;
  wire [NUM_BANKS-1:0]     gnt_valid;
  wire [NUM_BANKS*61-1:0]  gnt_slot;
  wire [NUM_BANKS*5-1:0]   gnt_id;
  wire [NUM_BANKS-1:0]     gnt_pop;
  wire [NUM_BANKS-1:0]     fwd_valid;
  wire [NUM_BANKS*120-1:0] fwd_data;
  wire [NUM_BANKS-1:0]     fwd_pop;

  genvar b;
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
      dir_bank u_bank (
        .clk           (root_clk),
        .test_en       (scan_en),
        .rst           (core_rst),
        .new0_valid    (new0_valid[b]),
        .new0_here     (new0_here[b]),
        .new0_op       (new0_op),
        .new1_valid    (new1_valid[b]),
        .new1_op       (new1_op),
        .new_credit    (new_credit[b]),
        .int_valid     (int_valid[b]),
        .int_op        (int_op),
        .int_credit    (int_credit[b]),
        .upd_valid     (upd_valid[b]),
        .upd_data      (upd_data[b*22 +: 22]),
        .release_valid (release_valid),
        .release_id    (release_id),
        .gnt_valid     (gnt_valid[b]),
        .gnt_slot      (gnt_slot[b*61 +: 61]),
        .gnt_id        (gnt_id[b*5 +: 5]),
        .gnt_pop       (gnt_pop[b]),
        .fwd_valid     (fwd_valid[b]),
        .fwd_data      (fwd_data[b*120 +: 120]),
        .fwd_pop       (fwd_pop[b]),
        .bist_bus      (bist_bus),
        .bist_fail     (bank_fail[b*4 +: 4]),
        .init_done     (bank_init_done[b])
      );
    end
  endgenerate

  assign init_done = &bank_init_done;

  // EGRESS
  wire [1:0] err_req_inc;
  wire [1:0] retry_inc;

  dir_egress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_egress (
    .clk             (root_clk),
    .test_en         (scan_en),
    .rst             (core_rst),
    .gnt_valid       (gnt_valid),
    .gnt_slot        (gnt_slot),
    .gnt_id          (gnt_id),
    .gnt_pop         (gnt_pop),
    .fwd_valid       (fwd_valid),
    .fwd_data        (fwd_data),
    .fwd_pop         (fwd_pop),
    .mesh_fwd_valid  (mesh_fwd_valid),
    .mesh_fwd_flit   (mesh_fwd_flit),
    .mesh_fwd_credit (mesh_fwd_credit),
    .mesh_gnt_valid  (mesh_gnt_valid),
    .mesh_gnt_flit   (mesh_gnt_flit),
    .mesh_gnt_credit (mesh_gnt_credit),
    .gone_valid      (gone_valid),
    .gone_id         (gone_id),
    .inv_sent        (inv_sent),
    .inv_id          (inv_id),
    .inv_count       (inv_count),
    .err_req_inc     (err_req_inc),
    .retry_inc       (retry_inc)
  );

  // MEMORY BIST
  wire bist_start;
  wire bist_running;
  wire bist_done;

  mbist_ctrl #(
    .NUM_BANKS (NUM_BANKS)
  ) u_mbist (
    .clk           (root_clk),
    .test_en       (scan_en),
    .rst           (core_rst),
    .start         (bist_start),
    .core_idle     (core_idle),
    .hold_requests (hold_requests),
    .bist_bus      (bist_bus),
    .running       (bist_running),
    .done          (bist_done)
  );

  wire [31:0] bist_fail;

  generate
    if (NUM_BANKS == 8) begin : g_fail_full
      assign bist_fail = bank_fail;
    end else begin : g_fail_half
      assign bist_fail = {{(32 - 4 * NUM_BANKS){1'b0}}, bank_fail};
    end
  endgenerate

  // CONFIGURATION
  dir_cfg #(
    .NUM_BANKS (NUM_BANKS)
  ) u_cfg (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .core_clk        (root_clk),
    .core_rst        (core_rst),
    .test_en         (scan_en),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .core_busy_reset (core_reset_seen | core_rst | ~init_done),
    .init_done       (init_done),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .ports_closed    (hold_requests),
    .err_req_inc     (err_req_inc),
    .err_ack_inc     (err_ack_inc),
    .retry_inc       (retry_inc),
    .bist_start      (bist_start)
  );

endmodule
