// Four-state check that no control output of the slice is unknown after reset.
`timescale 1ps/1ps
module reset_x_tb;

  // Minimum reset lengths in core cycles, and the check window after release
  localparam CORE_RESET_CYCLES = 16;
  localparam CFG_RESET_CYCLES = 16;
  localparam CHECK_CYCLES = 600;

  // CLOCKS
  reg core_clk;
  reg scan_clk;
  reg cfg_clk_phase;

  initial begin
    core_clk = 1'b0;
    forever begin
      #417 core_clk = 1'b1;
      #416 core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5000 scan_clk = ~scan_clk;
    end
  end

  // PORTS
  reg          core_rst_n;
  reg          cfg_rst_n;
  reg          mesh_req0_valid;
  reg  [127:0] mesh_req0_flit;
  reg          mesh_req1_valid;
  reg  [127:0] mesh_req1_flit;
  reg          mesh_ack_valid;
  reg  [63:0]  mesh_ack_flit;
  reg          mesh_fwd_credit;
  reg          mesh_gnt_credit;
  reg  [11:0]  cfg_awaddr;
  reg          cfg_awvalid;
  reg  [31:0]  cfg_wdata;
  reg  [3:0]   cfg_wstrb;
  reg          cfg_wvalid;
  reg          cfg_bready;
  reg  [11:0]  cfg_araddr;
  reg          cfg_arvalid;
  reg          cfg_rready;
  reg          test_mode;
  reg          scan_en;
  reg  [15:0]  scan_in;

  wire         mesh_req0_credit;
  wire         mesh_req1_credit;
  wire         mesh_ack_credit;
  wire         mesh_fwd_valid;
  wire [127:0] mesh_fwd_flit;
  wire         mesh_gnt_valid;
  wire [127:0] mesh_gnt_flit;
  wire         cfg_awready;
  wire         cfg_wready;
  wire [1:0]   cfg_bresp;
  wire         cfg_bvalid;
  wire         cfg_arready;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire         cfg_rvalid;
  wire [15:0]  scan_out;

  auklet_dir dut (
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
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CONTROL OUTPUTS
  wire [9:0]  control = {mesh_req0_credit, mesh_req1_credit, mesh_ack_credit, mesh_fwd_valid, mesh_gnt_valid,
                         cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid};
  wire [25:0] checked = {control, scan_out};

  // The phase input is launched by the core clock, as the tile's clock controller does.
  always @(posedge core_clk) begin
    cfg_clk_phase <= ~cfg_clk_phase;
  end

  // STIMULUS AND CHECK
  // Inputs and resets are driven after time zero, so every asynchronous reset sees a falling edge.
  integer cycle;
  integer failures;
  integer credits;

  initial begin
    failures = 0;
    credits = 0;
    #1;
    cfg_clk_phase = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    mesh_req0_valid = 1'b0;
    mesh_req0_flit = 128'd0;
    mesh_req1_valid = 1'b0;
    mesh_req1_flit = 128'd0;
    mesh_ack_valid = 1'b0;
    mesh_ack_flit = 64'd0;
    mesh_fwd_credit = 1'b0;
    mesh_gnt_credit = 1'b0;
    cfg_awaddr = 12'd0;
    cfg_awvalid = 1'b0;
    cfg_wdata = 32'd0;
    cfg_wstrb = 4'd0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = 12'd0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;

    // both resets at their minimum length, released on a core edge
    for (cycle = 0; cycle < CORE_RESET_CYCLES; cycle = cycle + 1) begin
      @(posedge core_clk);
      if (cycle == CFG_RESET_CYCLES - 1) begin
        cfg_rst_n <= 1'b1;
      end
    end
    core_rst_n <= 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (mesh_req0_credit === 1'b1) begin
        credits = credits + 1;
      end
      if (^checked === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("unknown control output %0d cycles after reset: credits %b%b%b valids %b%b ready/valid %b%b%b%b%b scan_out %b",
                   cycle, mesh_req0_credit, mesh_req1_credit, mesh_ack_credit, mesh_fwd_valid, mesh_gnt_valid,
                   cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, scan_out);
        end
      end
    end

    if (failures != 0) begin
      $display("RESET_X FAIL: %0d cycles with an unknown control output", failures);
      $error("unknown control output after reset");
    end else begin
      $display("RESET_X PASS: %0d cycles checked after both resets, %0d request credits seen", CHECK_CYCLES, credits);
    end
    $finish;
  end

endmodule
