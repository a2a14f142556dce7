// Reset synchronizer with an active-high synchronous output.
module reset_sync (
  input  clk,
  input  rst_n_async,
  input  test_mode,
  output rst
);

  reg stage1;
  reg stage2;

  // rst rises on the second clk edge after the pin falls and falls on the second edge after it rises
  always @(posedge clk) begin
    stage1 <= ~rst_n_async;
    stage2 <= stage1;
  end

  // Both stages sit on scan chains, so the output is gated to keep shift data off the reset tree.
  assign rst = stage2 & ~test_mode;

endmodule
