// Root clock of the clock switch from a random start, through test_mode changes, core resets and stopped clocks.
`timescale 1ps/1ps
module clock_switch_tb #(
  parameter int RESET_ROUNDS = 90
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

  // core_clk pauses at its present level while core_running is low
  reg core_running = 1'b1;

  initial begin
    int core_offset;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("source_delay=%d", source_delay));
    core_offset = $urandom(seed) % 833;
    #(core_offset);
    forever begin
      if (core_running)
        core_clk = ~core_clk;
      #(core_clk ? CORE_HIGH : CORE_LOW);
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
  // source_delay, and the widths get the same tolerance. Every pulse counts from the first core reset on.
  int    failures = 0;
  int    short_pulses = 0;
  int    core_root_rises = 0;
  int    scan_root_rises = 0;
  int    both_root_rises = 0;
  time   check_from = 64'd1_000_000_000_000;
  time   last_edge = 0;
  bit    width_skip = 1;
  bit [1:0] high_sources = 0;
  time   edge_times[$];
  logic  edge_levels[$];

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
    if (edge_time >= check_from) begin
      if ($isunknown(level_value)) begin
        report("root is unknown", edge_time, width);
      end else if (sources == 0) begin
        report(level ? "root rises on no source edge" : "root falls on no source edge", edge_time, width);
      end else if (level && !width_skip && !long_enough) begin
        short_pulses++;
        report("short low pulse on the root", edge_time, width);
      end else if (!level && common == 0) begin
        report("high pulse on the root rises and falls with different sources", edge_time, width);
      end else if (!level && !long_enough) begin
        short_pulses++;
        report("short high pulse on the root", edge_time, width);
      end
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
  int turns[5] = '{0, 0, 0, 0, 0};
  int idle_resets = 0;
  int high_stops = 0;
  int core_pauses = 0;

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
    if (scan_clk)
      high_stops++;
  endtask

  // A scan_clk stopped high holds a scan pulse on the root until it falls, so it is brought low, once, some
  // time later. It idles low from then on.
  task automatic scan_low_later;
    if (scan_clk) begin
      if (scan_rises[0] + SCAN_HALF > $time)
        #(scan_rises[0] + SCAN_HALF - $time);
      #($urandom % 20000);
      scan_clk = 1'b0;
    end
  endtask

  // core_clk pauses at its present level for up to 20 cycles
  task automatic pause_core;
    core_pauses++;
    core_running = 1'b0;
    #(CORE_HIGH + $urandom % (20 * (CORE_HIGH + CORE_LOW)));
    core_running = 1'b1;
  endtask

  task automatic enter_test_mode(string what);
    scan_running = 1'b1;
    repeat (4 + $urandom % 3) @(posedge scan_clk);
    #($urandom % 10000);
    change_test_mode(1'b1);
    repeat (4) @(posedge scan_clk);
    expect_source(2, 6, what);
  endtask

  // A reset in a switch, held for the specification's 16 core cycles or more once core_clk has the root. The
  // handover waits for scan_clk to be low and then takes two core_clk falls.
  task automatic hold_reset(string what);
    if (scan_clk)
      @(negedge scan_clk);
    repeat (3) @(posedge core_clk);
    expect_source(1, CORE_RESET_CYCLES + $urandom % 16, what, 1);
    core_rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    // Reset from the random start of the switch's stages, with scan_clk idle low or running. Before the reset
    // has handed the root to core_clk nothing is judged.
    scan_running = $urandom % 2;
    #($urandom % 3000);
    core_rst_n = 1'b0;
    if (scan_running)
      @(negedge scan_clk);
    repeat (2) @(negedge core_clk);
    @(posedge core_clk);
    check_from = $time;
    expect_source(1, CORE_RESET_CYCLES, "in the first reset", 1);
    core_rst_n = 1'b1;
    if (scan_running) begin
      @(negedge scan_clk);
      scan_running = 1'b0;
    end
    expect_source(1, 200, "after the first reset");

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

    // Resets, turns of test_mode and core_clk pauses in switches, each kind in turn, at each step of the
    // handshake in turn
    for (int n = 0; n < RESET_ROUNDS; n++) begin
      automatic int target = (n / 6) % 5;
      case (n % 6)
        // core_rst_n falls during an exit, scan_clk running
        0: begin
          enter_test_mode("in test mode");
          #($urandom % 10000);
          change_test_mode(1'b0);
          wait_step(target);
          exit_resets[step]++;
          core_rst_n = 1'b0;
          hold_reset("in a reset during an exit");
          expect_source(1, 50, "after a reset during an exit", 1);
        end

        // scan_clk stops too early in an exit, at either level, and core_rst_n falls later
        1: begin
          enter_test_mode("in test mode");
          #($urandom % 10000);
          change_test_mode(1'b0);
          wait_step(target % 3);
          stop_scan();
          #($urandom % 20000);
          exit_resets[step]++;
          idle_resets++;
          core_rst_n = 1'b0;
          scan_low_later();
          hold_reset("in a reset after scan_clk stopped in an exit");
          expect_source(1, 50, "after a reset with scan_clk stopped in an exit", 1);
        end

        // core_rst_n falls during an entry and is held off. Then it rises in test mode, or it is still low
        // when test_mode falls, with scan_clk running or stopped.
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
            change_test_mode(1'b0);
            scan_low_later();
            hold_reset("in a reset from test mode");
            expect_source(1, 50, "after a reset from test mode", 1);
          end
        end

        // test_mode rises in a reset, which releases the switch
        3: begin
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

        // test_mode turns back during an entry or an exit, scan_clk running
        4: begin
          bit entry = $urandom % 2;
          scan_running = 1'b1;
          if (entry) begin
            repeat (4 + $urandom % 3) @(posedge scan_clk);
            #($urandom % 10000);
            change_test_mode(1'b1);
          end else begin
            enter_test_mode("in test mode");
            #($urandom % 10000);
            change_test_mode(1'b0);
          end
          wait_step(target);
          turns[step]++;
          test_mode = ~test_mode;
          repeat (6) @(posedge scan_clk);
          if (test_mode) begin
            expect_source(2, 6, "in test mode after a turn");
            #($urandom % 10000);
            change_test_mode(1'b0);
            repeat (4) @(posedge scan_clk);
          end
          expect_source(1, 50, "after a turn of test_mode");
        end

        // core_clk pauses during an entry or an exit, and core_rst_n may fall in the pause
        default: begin
          bit entry = $urandom % 2;
          bit with_reset = $urandom % 2;
          scan_running = 1'b1;
          if (entry) begin
            repeat (4 + $urandom % 3) @(posedge scan_clk);
            #($urandom % 10000);
            change_test_mode(1'b1);
          end else begin
            enter_test_mode("in test mode");
            #($urandom % 10000);
            change_test_mode(1'b0);
          end
          wait_step(target);
          fork
            pause_core();
            if (with_reset) begin
              #($urandom % (10 * (CORE_HIGH + CORE_LOW)));
              core_rst_n = 1'b0;
            end
          join
          repeat (6) @(posedge scan_clk);
          if (test_mode) begin
            expect_source(2, 6, "in test mode after a core_clk pause");
            #($urandom % 10000);
            change_test_mode(1'b0);
            repeat (4) @(posedge scan_clk);
          end
          if (!core_rst_n)
            hold_reset("in a reset after a core_clk pause");
          expect_source(1, 50, "after a core_clk pause", 1);
        end
      endcase
    end

    // Every step of the handshake met a reset, in an exit and in an entry, and a turn of test_mode
    foreach (exit_resets[i])
      if (exit_resets[i] == 0 || entry_resets[i] == 0 || turns[i] == 0)
        report($sformatf("no reset or turn in step %0d of an exit or an entry", i), $time, 0);
    if (high_stops == 0 || core_pauses == 0)
      report("scan_clk never stopped high, or core_clk never paused", $time, 0);

    if (failures == 0 && core_root_rises > 0 && scan_root_rises > 0) begin
      $write("CLOCK_SWITCH PASS seed %0d, %0d short pulses, %0d entries and exits, %0d rounds in switches ", seed,
             short_pulses, SWITCHES + RESET_ROUNDS, RESET_ROUNDS);
      $write("(reset in exit steps %0d %0d %0d %0d %0d, entry steps %0d %0d %0d %0d %0d, turns %0d %0d %0d %0d %0d, ",
             exit_resets[0], exit_resets[1], exit_resets[2], exit_resets[3], exit_resets[4], entry_resets[0],
             entry_resets[1], entry_resets[2], entry_resets[3], entry_resets[4], turns[0], turns[1], turns[2],
             turns[3], turns[4]);
      $display("%0d with scan_clk stopped, %0d of them high, %0d core_clk pauses), %0d core, %0d scan and %0d ambiguous rises on the root",
               idle_resets, high_stops, core_pauses, core_root_rises, scan_root_rises, both_root_rises);
    end else begin
      $error("CLOCK_SWITCH FAIL seed %0d, %0d errors, %0d short pulses", seed, failures, short_pulses);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd400_000_000);
    $error("CLOCK_SWITCH FAIL seed %0d, watchdog", seed);
    $finish;
  end

endmodule
