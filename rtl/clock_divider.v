// Divide-by-two clock that follows the tile's phase input.
module clock_divider (
  input  clk,
  input  phase,
  input  test_mode,
  output clk_out
);

  // No reset, so the divided clock keeps running through every reset.
  reg phase_q;

  always @(posedge clk) begin
    phase_q <= phase;
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (phase_q),
    .test_en (test_mode),
    .gclk    (clk_out)
  );

endmodule
