module tile_2 #(
  parameter STALE_ALPHA = 63
) (
  input         clk,
  input         rst_n,
  input         in_valid,
  input [5:0]   in_pos,
  input [3:0]   in_tag,
  input [3:0]   in_scale,
  input [23:0]  alpha,
  input [3:0]   gold_fsurv,
  input [3:0]   mutant_fsurv,
  input [31:0]  beta,
  input [383:0] bm
);

  wire        gold_valid, mutant_valid;
  wire [5:0]  gold_pos, mutant_pos;
  wire [3:0]  gold_tag, mutant_tag;
  wire [14:0] gold_llr, mutant_llr;

  snook_llr u_gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_pos    (in_pos),
    .in_tag    (in_tag),
    .in_scale  (in_scale),
    .alpha     (alpha),
    .fsurv     (gold_fsurv),
    .beta      (beta),
    .bm        (bm),
    .out_valid (gold_valid),
    .out_pos   (gold_pos),
    .out_tag   (gold_tag),
    .out_llr   (gold_llr)
  );

  snook_llr u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_pos    (in_pos),
    .in_tag    (in_tag),
    .in_scale  (in_scale),
    .alpha     (alpha),
    .fsurv     (mutant_fsurv),
    .beta      (beta),
    .bm        (bm),
    .out_valid (mutant_valid),
    .out_pos   (mutant_pos),
    .out_tag   (mutant_tag),
    .out_llr   (mutant_llr)
  );

  // a store entry holds normalized metrics, so one of them is 0, and the two
  // stores differ only in the survivor of a state at the top of the range
  always @* begin
    assume (alpha[5:0] == 6'd0 || alpha[11:6] == 6'd0 || alpha[17:12] == 6'd0 || alpha[23:18] == 6'd0);
    assume (gold_fsurv[0] == mutant_fsurv[0] || alpha[5:0] >= STALE_ALPHA);
    assume (gold_fsurv[1] == mutant_fsurv[1] || alpha[11:6] >= STALE_ALPHA);
    assume (gold_fsurv[2] == mutant_fsurv[2] || alpha[17:12] >= STALE_ALPHA);
    assume (gold_fsurv[3] == mutant_fsurv[3] || alpha[23:18] >= STALE_ALPHA);
  end

  always @*
    assert ({gold_valid, gold_pos, gold_tag, gold_llr} == {mutant_valid, mutant_pos, mutant_tag, mutant_llr});

endmodule
