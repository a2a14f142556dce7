// Root clock of the clock switch from a random start, through test_mode entries and exits.
`timescale 1ps/1ps
module clock_switch_tb;

  localparam int CORE_HIGH = 417;
  localparam int CORE_LOW = 416;
  localparam int SCAN_HALF = 5000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int SWITCHES = 40;
  localparam int TOLERANCE = 1;

  // CLOCKS
  reg core_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg scan_running = 1'b0;
  reg core_rst_n = 1'b1;
  reg test_mode = 1'b0;
  wire root_clk;
  int seed = 1;

  initial begin
    int core_offset;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_offset = $urandom(seed) % 833;
    scan_clk = $urandom % 2;
    #(core_offset);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_LOW);
    end
  end

  // scan_clk idles at its level and resumes on its own grid of half periods
  initial begin
    #($urandom % 10000);
    forever begin
      #(SCAN_HALF);
      if (scan_running)
        scan_clk = ~scan_clk;
    end
  end

  clock_switch dut (
    .clk_a   (core_clk),
    .clk_b   (scan_clk),
    .sel     (test_mode),
    .rst_n   (core_rst_n | test_mode),
    .clk_out (root_clk)
  );

  // SOURCE EDGES
  time core_rise = 0;
  time core_fall = 0;
  time scan_rise = 0;
  time scan_fall = 0;

  always @(posedge core_clk) core_rise = $time;
  always @(negedge core_clk) core_fall = $time;
  always @(posedge scan_clk) scan_rise = $time;
  always @(negedge scan_clk) scan_fall = $time;

  // ROOT PULSE CHECK
  // Root edges are queued and judged at least a picosecond later, once every source edge of their time step
  // is recorded. A high pulse must rise and fall with one source and last its half period. A low pulse must
  // last at least half the period of the source whose rising edge ends it. Where both sources have an edge at
  // the same time, either may be the one.
  int    failures = 0;
  int    core_root_rises = 0;
  int    scan_root_rises = 0;
  int    both_root_rises = 0;
  time   check_from = 64'd1_000_000_000_000;
  time   last_edge = 0;
  bit    width_skip = 1;
  bit [1:0] high_sources = 0;
  time   edge_times[$];
  bit    edge_levels[$];

  function automatic void report(string text, time at, time width);
    failures++;
    if (failures <= 10)
      $display("ERROR %0t ps: %s (%0t ps)", at, text, width);
  endfunction

  function automatic void judge(time edge_time, bit level);
    time width = edge_time - last_edge;
    bit [1:0] sources;
    bit [1:0] common;
    bit long_enough = 0;
    if (level)
      sources = {scan_rise == edge_time, core_rise == edge_time};
    else
      sources = {scan_fall == edge_time, core_fall == edge_time};
    common = sources & high_sources;
    if (level) begin
      if ((sources[0] && width + TOLERANCE >= CORE_LOW) || (sources[1] && width + TOLERANCE >= SCAN_HALF))
        long_enough = 1;
    end else begin
      if ((common[0] && width + TOLERANCE >= CORE_HIGH) || (common[1] && width + TOLERANCE >= SCAN_HALF))
        long_enough = 1;
    end
    if (edge_time >= check_from) begin
      if (sources == 0)
        report(level ? "root rises on no source edge" : "root falls on no source edge", edge_time, width);
      else if (level && !width_skip && !long_enough)
        report("short low pulse on the root", edge_time, width);
      else if (!level && common == 0)
        report("high pulse on the root rises and falls with different sources", edge_time, width);
      else if (!level && !long_enough)
        report("short high pulse on the root", edge_time, width);
      width_skip = 0;
    end
    if (level) begin
      high_sources = sources;
      case (sources)
        2'b01: core_root_rises++;
        2'b10: scan_root_rises++;
        2'b11: both_root_rises++;
        default: ;
      endcase
    end
    last_edge = edge_time;
  endfunction

  always @(root_clk) begin
    edge_times.push_back($time);
    edge_levels.push_back(root_clk);
  end

  // Source edges are at least 416 ps apart, so each is still the latest of its kind when judged
  initial forever begin
    #50;
    while (edge_times.size() != 0 && edge_times[0] < $time)
      judge(edge_times.pop_front(), edge_levels.pop_front());
  end

  // Root rises over a window of one source's cycles must all come from that source
  task automatic expect_source(int which, int cycles, string what);
    int core_before = core_root_rises;
    int scan_before = scan_root_rises;
    int both_before = both_root_rises;
    if (which == 1)
      repeat (cycles) @(posedge core_clk);
    else
      repeat (cycles) @(posedge scan_clk);
    #100;
    if (which == 1 && (core_root_rises + both_root_rises - core_before - both_before < cycles - 1 ||
                       scan_root_rises != scan_before))
      report({what, ": root does not follow core_clk"}, $time, 0);
    if (which == 2 && (scan_root_rises + both_root_rises - scan_before - both_before < cycles - 1 ||
                       core_root_rises != core_before))
      report({what, ": root does not follow scan_clk"}, $time, 0);
  endtask

  // SEQUENCE
  initial begin
    // Reset from the random start of the switch's stages, with scan_clk idle. The pulse that the set may
    // cut short is not counted, so the check starts at the first core_clk rise after the pin falls.
    #($urandom % 3000);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    check_from = $time;
    expect_source(1, CORE_RESET_CYCLES, "in reset with scan_clk idle");
    core_rst_n = 1'b1;
    expect_source(1, 200, "after reset with scan_clk idle");

    // Entries and exits at random times, with scan_clk running a few cycles around each
    for (int n = 0; n < SWITCHES; n++) begin
      scan_running = 1'b1;
      repeat (2 + $urandom % 3) @(posedge scan_clk);
      #($urandom % 10000);
      test_mode = 1'b1;
      repeat (3) @(posedge scan_clk);
      expect_source(2, 6, "in test mode");
      #($urandom % 10000);
      test_mode = 1'b0;
      repeat (3 + $urandom % 3) @(posedge scan_clk);
      if (n % 2 == 1) begin
        @(negedge scan_clk);
        #($urandom % SCAN_HALF);
        scan_running = 1'b0;
      end
      expect_source(1, 50, "after test mode");
    end

    if (failures == 0 && core_root_rises > 0 && scan_root_rises > 0)
      $display("CLOCK_SWITCH PASS seed %0d, %0d entries and exits, %0d core and %0d scan rises on the root", seed,
               SWITCHES, core_root_rises, scan_root_rises);
    else
      $error("CLOCK_SWITCH FAIL seed %0d, %0d errors", seed, failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd50_000_000);
    $error("CLOCK_SWITCH FAIL seed %0d, watchdog", seed);
    $finish;
  end

endmodule
