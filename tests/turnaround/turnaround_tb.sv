`timescale 1ns/1ps

module turnaround_tb;

  auklet_dir_tb bench ();

  // The bench's mesh stop drives a flit on a credit turnaround - 1 cycles after it saw the credit. At 7 a
  // flit taken at once closes its credit loop in 8 cycles, the longest that 8 credits sustain at one flit a
  // cycle, which is the 6-cycle mesh-stop turnaround of the integration notes.
  initial begin
    int turnaround;
    if (!$value$plusargs("turnaround=%d", turnaround))
      turnaround = 7;
    bench.credit_turnaround = turnaround;
  end

endmodule
