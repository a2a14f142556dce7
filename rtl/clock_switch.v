// Glitch-free switch between the core clock and the scan clock.
module clock_switch (
  input  clk_a,
  input  clk_b,
  input  sel,
  input  rst_n,
  output clk_out
);

  reg a_stage1;
  reg a_stage2;
  reg b_stage1;
  reg b_stage2;

  // CLK_A SIDE
  // Reset sets this side, so clk_a reaches the output during reset even with clk_b stopped. Reset can cut a
  // pulse short only if it falls during a switch (test_mode falling while core_rst_n is low), and the core is in
  // reset then.
  always @(negedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      a_stage1 <= 1'b1;
      a_stage2 <= 1'b1;
    end else begin
      a_stage1 <= ~sel & ~b_stage2;
      a_stage2 <= a_stage1;
    end
  end

  // CLK_B SIDE
  always @(negedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      b_stage1 <= 1'b0;
      b_stage2 <= 1'b0;
    end else begin
      b_stage1 <= sel & ~a_stage2;
      b_stage2 <= b_stage1;
    end
  end

  // OUTPUT GATING
  // Each enable changes only while its own clock is low, and one side opens only after the other has closed.
  // This meets level L1 of "A Glitch-Free Clock Mux", section "Three acceptance levels".
  assign clk_out = (clk_a & a_stage2) | (clk_b & b_stage2);

endmodule
