// Simulation model of the kit's latch that is open while its clock is low.
module DLLx1_ASAP7_75t_L (
  output reg Q,
  input      D,
  input      CLK
);

  /* verilator lint_off LATCH */
  always @(CLK or D) begin
    if (!CLK) begin
      Q = D;
    end
  end
  /* verilator lint_on LATCH */

endmodule
