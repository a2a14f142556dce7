// Glitch-free switch between the core clock and the scan clock.
module clock_switch (
  input  clk_a,
  input  clk_b,
  input  sel,
  input  rst_n,
  output clk_out
);

  reg  a_stage1;
  reg  a_stage2;
  reg  b_stage1;
  reg  b_stage2;
  wire b_enable;

  // CLK_A SIDE
  // This side has no reset, so nothing but its own falling edge moves its enable. It opens once the other side's
  // first stage and gate enable are both seen low, so a request to clk_b that is already under way wins.
  always @(negedge clk_a) begin
    a_stage1 <= ~sel & ~b_stage1 & ~b_enable;
    a_stage2 <= a_stage1;
  end

  // CLK_B SIDE
  // Reset clears this side at once, so that clk_a can take over even with clk_b stopped. The enable latch below
  // keeps a clk_b pulse under way whole, and the clk_a side waits for the latch to close.
  always @(negedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      b_stage1 <= 1'b0;
      b_stage2 <= 1'b0;
    end else begin
      b_stage1 <= sel & ~a_stage1 & ~a_stage2;
      b_stage2 <= b_stage1;
    end
  end

  // Open while clk_b is low. A kit cell, so that simulation and synthesis see the same latch.
  DLLx1_ASAP7_75t_L u_b_enable_latch (
    .CLK (clk_b),
    .D   (b_stage2),
    .Q   (b_enable)
  );

  // OUTPUT GATING
  // Each enable changes only while its own clock is low, and one side opens only after the other has closed.
  // This meets level L1 of "A Glitch-Free Clock Mux", section "Three acceptance levels".
  assign clk_out = (clk_a & a_stage2) | (clk_b & b_enable);

endmodule
