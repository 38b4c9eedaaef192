module snook_fwd_bmu
  import snook_pkg::*;
(
  input  logic                         clk,
  input  logic [SAMPLE_BITS-1:0]       sample,
  input  logic [TAP_BITS-1:0]          tap,
  output logic [3:0][7:0][BM_BITS-1:0] rbm,
  output logic [3:0][7:0]              dec
);

  logic [7:0][3:0] quotient;
  logic [7:0][4:0] residue;
  logic [7:0][3:0] square;
  logic [7:0][3:0] quotient_q;
  logic [7:0][4:0] residue_q;
  logic [7:0][3:0] square_q;
  logic [7:0][3:0][BM_BITS-1:0] value;
  logic [3:0][7:0][BM_BITS-1:0] rbm_next;
  logic [3:0][7:0] dec_next;

  // distances
  snook_branch_base u_base (
    .sample   (sample),
    .tap      (tap),
    .quotient (quotient),
    .residue  (residue),
    .square   (square)
  );

  always_ff @(posedge clk) begin
    quotient_q <= quotient;
    residue_q <= residue;
    square_q <= square;
  end

  // metrics near each quotient
  for (genvar iu = 0; iu < 8; iu++) begin : g_values
    snook_branch_values u_values (
      .residue (residue_q[iu]),
      .square  (square_q[iu]),
      .value   (value[iu])
    );
  end

  // reduce over the two symbols of each subset
  // offsets 0..3 bring the lower symbol within |d| < 64 and 4..7 the upper one,
  // except offset 4 with residue 0, where both sit at |d| = 64 and the lower one keeps the tie
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int iu = 0; iu < 8; iu++) begin
        logic [4:0] offset;
        offset = 5'(quotient_q[iu]) - 5'(t + 2);
        if (offset[4:3] == 2'b00) begin
          rbm_next[t][iu] = value[iu][offset[1:0]];
        end else begin
          rbm_next[t][iu] = 6'd63;
        end
        dec_next[t][iu] = (offset[4:3] == 2'b00) && offset[2] && ((offset[1:0] != 2'b00) || (residue_q[iu] != 5'd0));
      end
    end
  end

  always_ff @(posedge clk) begin
    rbm <= rbm_next;
    dec <= dec_next;
  end

endmodule
