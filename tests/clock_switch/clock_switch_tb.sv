// Root clock of the clock switch from a random start, through test_mode entries, exits and core resets.
`timescale 1ps/1ps
module clock_switch_tb #(
  parameter int RESET_ROUNDS = 60
);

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
  wire switch_rst_n = core_rst_n | test_mode;
  int seed = 1;
  int source_delay = 0;                      // ps, source pin to root, in a run with cell delays
  int set_delay = 0;                         // ps, reset pin to root

  initial begin
    int core_offset;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("source_delay=%d", source_delay));
    void'($value$plusargs("set_delay=%d", set_delay));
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
    .rst_n   (switch_rst_n),
    .clk_out (root_clk)
  );

  // SOURCE EDGES
  // The last two of each kind are kept, because with cell delays a root edge is judged after the next source
  // edge may have come.
  time core_rises[2] = '{0, 0};
  time core_falls[2] = '{0, 0};
  time scan_rises[2] = '{0, 0};
  time scan_falls[2] = '{0, 0};

  always @(posedge core_clk) core_rises = '{$time, core_rises[0]};
  always @(negedge core_clk) core_falls = '{$time, core_falls[0]};
  always @(posedge scan_clk) scan_rises = '{$time, scan_rises[0]};
  always @(negedge scan_clk) scan_falls = '{$time, scan_falls[0]};

  function automatic bit caused_by(time edges[2], time at);
    foreach (edges[i])
      if (edges[i] != 0 && edges[i] <= at && edges[i] + source_delay >= at)
        return 1;
    return 0;
  endfunction

  // ROOT PULSE CHECK
  // Root edges are queued and judged at least a picosecond later, once every source edge of their time step
  // is recorded. A high pulse must rise and fall with one source and last its half period. A low pulse must
  // last at least half the period of the source whose rising edge ends it. Where both sources have an edge at
  // the same time, either may be the one. With cell delays a source edge may lead the root edge by up to
  // source_delay, and the widths get the same tolerance.
  int    failures = 0;
  int    core_root_rises = 0;
  int    scan_root_rises = 0;
  int    both_root_rises = 0;
  time   check_from = 64'd1_000_000_000_000;
  time   last_edge = 0;
  bit    width_skip = 1;
  bit [1:0] high_sources = 0;
  time   edge_times[$];
  logic  edge_levels[$];

  // A reset that falls during a switch may cut the pulse under way, and the root may carry a short pulse
  // until the first core_clk rise after the set has reached the root. Only the set itself and core_clk edges
  // may move the root then, and that rise ends the last pulse left untimed.
  bit    set_exempt = 0;
  time   set_start = 0;
  time   set_end = 0;
  bit    set_open = 0;
  bit    set_cut = 0;
  int    cut_resets = 0;

  function automatic void report(string text, time at, time width);
    failures++;
    if (failures <= 10)
      $display("ERROR %0t ps: %s (%0t ps)", at, text, width);
  endfunction

  function automatic void judge(time edge_time, logic level_value);
    time width = edge_time - last_edge;
    int  tolerance = TOLERANCE + source_delay;
    bit  level = level_value === 1'b1;
    bit [1:0] sources;
    bit [1:0] common;
    bit long_enough = 0;
    bit in_set;
    if (level)
      sources = {caused_by(scan_rises, edge_time), caused_by(core_rises, edge_time)};
    else
      sources = {caused_by(scan_falls, edge_time), caused_by(core_falls, edge_time)};
    common = sources & high_sources;
    if (level) begin
      if ((sources[0] && width + tolerance >= CORE_LOW) || (sources[1] && width + tolerance >= SCAN_HALF))
        long_enough = 1;
    end else begin
      if ((common[0] && width + tolerance >= CORE_HIGH) || (common[1] && width + tolerance >= SCAN_HALF))
        long_enough = 1;
    end
    in_set = set_open && edge_time >= set_start && (set_end == 0 || edge_time < set_end);
    if (edge_time >= check_from && $isunknown(level_value)) begin
      report("root is unknown", edge_time, width);
    end else if (in_set) begin
      if (edge_time > set_start + set_delay && !sources[0])
        report(level ? "root rises in a reset on no core_clk edge" : "root falls in a reset on no core_clk edge",
               edge_time, width);
      if (!long_enough && !set_cut) begin
        cut_resets++;
        set_cut = 1;
      end
      width_skip = 1;
    end else if (edge_time >= check_from) begin
      // the pulse under way at the set ends here at the latest
      if (set_open && set_end != 0 && edge_time >= set_start && edge_time <= set_end + source_delay) begin
        if (!long_enough && !set_cut) begin
          cut_resets++;
          set_cut = 1;
        end
        width_skip = 1;
      end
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

  always @(negedge switch_rst_n) begin
    if (set_exempt) begin
      set_start = $time;
      set_end = 0;
      set_open = 1;
      set_cut = 0;
      #(set_delay);
      @(posedge core_clk);
      set_end = $time;
    end
  end

  initial forever begin
    #50;
    while (edge_times.size() != 0 && edge_times[0] < $time)
      judge(edge_times.pop_front(), edge_levels.pop_front());
  end

  // Root rises over a window of one source's cycles must all come from that source. Where the switch is
  // settled, every cycle must reach the root.
  task automatic expect_source(int which, int cycles, string what, bit every = 0);
    int core_before = core_root_rises;
    int scan_before = scan_root_rises;
    int both_before = both_root_rises;
    if (which == 1)
      repeat (cycles) @(posedge core_clk);
    else
      repeat (cycles) @(posedge scan_clk);
    #(100 + source_delay);
    if (which == 1 && (core_root_rises + both_root_rises - core_before - both_before < cycles - !every ||
                       scan_root_rises != scan_before))
      report({what, ": root does not follow core_clk"}, $time, 0);
    if (which == 2 && (scan_root_rises + both_root_rises - scan_before - both_before < cycles - !every ||
                       core_root_rises != core_before))
      report({what, ": root does not follow scan_clk"}, $time, 0);
  endtask

  // HANDSHAKE STEP
  // Falling edges that move the stages since the last test_mode change: two on the side that closes, then
  // two on the side that opens. Step 4 is a finished switch.
  int step = 4;
  int exit_resets[5] = '{0, 0, 0, 0, 0};
  int entry_resets[5] = '{0, 0, 0, 0, 0};
  int idle_resets = 0;

  always @(negedge core_clk) if (test_mode ? step < 2 : step inside {[2:3]}) step++;
  always @(negedge scan_clk) if (test_mode ? step inside {[2:3]} : step < 2) step++;

  // The step restarts with test_mode, in the same process, so that a wait right after it sees step 0
  task automatic change_test_mode(bit value);
    test_mode = value;
    step = 0;
  endtask

  function automatic bit closing_on_scan(int at_step);
    return test_mode ? at_step >= 2 : at_step < 2;
  endfunction

  // Waits for a step of the switch under way, then for a random time before its next edge
  task automatic wait_step(int target);
    time next;
    wait (step >= target);
    if (step == 4)
      next = $time + 2 * (CORE_HIGH + CORE_LOW);
    else if (closing_on_scan(step))
      next = scan_falls[0] + 2 * SCAN_HALF;
    else
      next = core_falls[0] + CORE_HIGH + CORE_LOW;
    if (next > $time + 1)
      #($urandom % (next - $time - 1));
  endtask

  // scan_clk stops at its present level, at a random time before its next edge
  task automatic stop_scan;
    time last = scan_rises[0] > scan_falls[0] ? scan_rises[0] : scan_falls[0];
    if (last + SCAN_HALF > $time + 1)
      #($urandom % (last + SCAN_HALF - $time - 1));
    scan_running = 1'b0;
  endtask

  task automatic enter_test_mode(string what);
    scan_running = 1'b1;
    repeat (4 + $urandom % 3) @(posedge scan_clk);
    #($urandom % 10000);
    change_test_mode(1'b1);
    repeat (4) @(posedge scan_clk);
    expect_source(2, 6, what);
  endtask

  // A reset during a switch, held for the specification's 16 core cycles or more
  task automatic hold_reset(string what);
    @(posedge core_clk);
    expect_source(1, CORE_RESET_CYCLES + $urandom % 16, what, 1);
    core_rst_n = 1'b1;
    set_exempt = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    // Reset from the random start of the switch's stages, with scan_clk idle. The pulse that the set may
    // cut short is not counted, so the check starts at the first core_clk rise after the set reaches the root.
    #($urandom % 3000);
    core_rst_n = 1'b0;
    #(set_delay);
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

    // Resets during switches, each kind in turn, at each step of the handshake in turn
    for (int n = 0; n < RESET_ROUNDS; n++) begin
      automatic int target = (n / 4) % 5;
      case (n % 4)
        // core_rst_n falls during an exit, scan_clk running
        0: begin
          enter_test_mode("in test mode");
          #($urandom % 10000);
          change_test_mode(1'b0);
          wait_step(target);
          exit_resets[step]++;
          set_exempt = 1'b1;
          core_rst_n = 1'b0;
          hold_reset("in a reset during an exit");
          expect_source(1, 50, "after a reset during an exit", 1);
        end

        // scan_clk stops too early in an exit, and core_rst_n falls later
        1: begin
          enter_test_mode("in test mode");
          #($urandom % 10000);
          change_test_mode(1'b0);
          wait_step(target % 3);
          stop_scan();
          #($urandom % 20000);
          exit_resets[step]++;
          idle_resets++;
          set_exempt = 1'b1;
          core_rst_n = 1'b0;
          hold_reset("in a reset after scan_clk stopped in an exit");
          expect_source(1, 50, "after a reset with scan_clk stopped in an exit", 1);
        end

        // core_rst_n falls during an entry and is held off. Then it rises in test mode, or it is still low
        // when test_mode falls, with scan_clk running or idle.
        2: begin
          scan_running = 1'b1;
          repeat (4 + $urandom % 3) @(posedge scan_clk);
          #($urandom % 10000);
          change_test_mode(1'b1);
          wait_step(target);
          entry_resets[step]++;
          core_rst_n = 1'b0;
          repeat (4) @(posedge scan_clk);
          expect_source(2, 6, "in test mode with core_rst_n low");
          if ($urandom % 2) begin
            #($urandom % 10000);
            core_rst_n = 1'b1;
            #($urandom % 10000);
            change_test_mode(1'b0);
            repeat (4) @(posedge scan_clk);
            expect_source(1, 50, "after test mode with core_rst_n low in it");
          end else begin
            if ($urandom % 2) begin
              stop_scan();
              idle_resets++;
            end
            #($urandom % 10000);
            set_exempt = 1'b1;
            change_test_mode(1'b0);
            hold_reset("in a reset from test mode");
            expect_source(1, 50, "after a reset from test mode", 1);
          end
        end

        // test_mode rises in a reset, which releases the switch
        default: begin
          scan_running = 1'b1;
          repeat (4 + $urandom % 3) @(posedge scan_clk);
          #($urandom % 10000);
          core_rst_n = 1'b0;
          expect_source(1, CORE_RESET_CYCLES + $urandom % 8, "in a reset", 1);
          #($urandom % 10000);
          change_test_mode(1'b1);
          repeat (4) @(posedge scan_clk);
          expect_source(2, 6, "in test mode entered in a reset");
          #($urandom % 10000);
          core_rst_n = 1'b1;
          expect_source(2, 3, "in test mode after core_rst_n rose");
          #($urandom % 10000);
          change_test_mode(1'b0);
          repeat (4) @(posedge scan_clk);
          expect_source(1, 50, "after test mode entered in a reset");
        end
      endcase
    end

    // Every step of the handshake met a reset, in an exit and in an entry
    foreach (exit_resets[i])
      if (exit_resets[i] == 0 || entry_resets[i] == 0)
        report($sformatf("no reset in step %0d of an exit or an entry", i), $time, 0);

    if (failures == 0 && core_root_rises > 0 && scan_root_rises > 0) begin
      $write("CLOCK_SWITCH PASS seed %0d, %0d entries and exits, %0d resets in switches ", seed,
             SWITCHES + RESET_ROUNDS, RESET_ROUNDS);
      $write("(exit steps %0d %0d %0d %0d %0d, entry steps %0d %0d %0d %0d %0d, ", exit_resets[0], exit_resets[1],
             exit_resets[2], exit_resets[3], exit_resets[4], entry_resets[0], entry_resets[1], entry_resets[2],
             entry_resets[3], entry_resets[4]);
      $display("%0d with scan_clk idle, %0d cut a root pulse), %0d core, %0d scan and %0d ambiguous rises on the root",
               idle_resets, cut_resets, core_root_rises, scan_root_rises, both_root_rises);
    end else begin
      $error("CLOCK_SWITCH FAIL seed %0d, %0d errors", seed, failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd200_000_000);
    $error("CLOCK_SWITCH FAIL seed %0d, watchdog", seed);
    $finish;
  end

endmodule
