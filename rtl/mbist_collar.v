// BIST input muxes and read compare around one directory SRAM.
module mbist_collar #(
  parameter WIDTH = 128
) (
  input              clk,
  input              test_en,
  input              register_clk,   // gated, runs in BIST and reset
  input              rst,
  input              func_ce,
  input              func_we,
  input  [7:0]       func_addr,
  input  [WIDTH-1:0] func_wdata,
  output [WIDTH-1:0] func_rdata,
  input  [13:0]      bist_bus,
  output             fail,
  output             busy
);

  // BUS FIELDS
  wire       bus_sel    = bist_bus[13];
  wire       bus_ce     = bist_bus[12];
  wire       bus_we     = bist_bus[11];
  wire [7:0] bus_addr   = bist_bus[10:3];
  wire       bus_data   = bist_bus[2];
  wire       bus_cmp_en = bist_bus[1];
  wire       bus_expect = bist_bus[0];

  // LOCAL SELECT
  reg bist_sel;

  always @(posedge register_clk) begin
    if (rst) begin
      bist_sel <= 1'b0;
    end else begin
      bist_sel <= bus_sel;
    end
  end

  // INPUT MUXES
  // Nothing else may sit between the bank and the macro pins, because these muxes are on the read-modify-write path.
  wire             ram_ce    = bist_sel ? bus_ce : func_ce;
  wire             ram_we    = bist_sel ? bus_we : func_we;
  wire [7:0]       ram_addr  = bist_sel ? bus_addr : func_addr;
  wire [WIDTH-1:0] ram_wdata = bist_sel ? {WIDTH{bus_data}} : func_wdata;

  // MACRO
  generate
    if (WIDTH == 128) begin : g_wide
      sram_256x128 u_sram (
        .clk     (clk),
        .test_en (test_en),
        .ce      (ram_ce),
        .we      (ram_we),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (func_rdata)
      );
    end else begin : g_narrow
      sram_256x32 u_sram (
        .clk     (clk),
        .test_en (test_en),
        .ce      (ram_ce),
        .we      (ram_we),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (func_rdata)
      );
    end
  endgenerate

  // READ COMPARE
  // The mismatch is registered before it reaches the sticky flag to keep the compare tree off the macro's output timing.
  reg mismatch;
  reg fail_q;

  always @(posedge register_clk) begin
    if (rst) begin
      mismatch <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      mismatch <= bus_cmp_en & (|(func_rdata ^ {WIDTH{bus_expect}}));
      fail_q <= fail_q | mismatch;
    end
  end

  assign fail = fail_q;
  assign busy = bist_sel | mismatch;

endmodule
