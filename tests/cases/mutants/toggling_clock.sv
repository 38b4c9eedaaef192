// a clock that stalls would let an induction hold an unreachable state for as
// long as it likes, so the clock toggles at every step
module toggling_clock (
  input clk
);

  reg clk_last;

  always @($global_clock)
    clk_last <= clk;

  always @*
    assume (clk != clk_last);

endmodule
