module snook_bwd_bmu
  import snook_pkg::*;
(
  input  logic                         clk,
  input  logic [SAMPLE_BITS-1:0]       sample,
  input  logic [TAP_BITS-1:0]          tap,
  output logic [3:0][7:0][BM_BITS-1:0] rbm,
  output logic [3:0][7:0]              dec,
  output logic [7:0][7:0][BM_BITS-1:0] bm
);

  logic [7:0][3:0] quotient;
  logic [7:0][4:0] residue;
  logic [7:0][3:0] square;
  logic [7:0][3:0] quotient_q;
  logic [7:0][4:0] residue_q;
  logic [7:0][3:0] square_q;
  logic [7:0][3:0][BM_BITS-1:0] value;
  logic [7:0][7:0][BM_BITS-1:0] bm_next;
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

  // all 64 metrics
  always_comb begin
    for (int ix = 0; ix < 8; ix++) begin
      for (int iu = 0; iu < 8; iu++) begin
        logic [4:0] offset;
        offset = 5'(quotient_q[iu]) - 5'(ix + 2);
        if (offset[4:2] == 3'b000) begin
          bm_next[ix][iu] = value[iu][offset[1:0]];
        end else begin
          bm_next[ix][iu] = 6'd63;
        end
      end
    end
  end

  // reduce over the two previous symbols of each subset
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int iv = 0; iv < 8; iv++) begin
        dec_next[s][iv] = bm_next[iv][s + 4] < bm_next[iv][s];
        if (dec_next[s][iv]) begin
          rbm_next[s][iv] = bm_next[iv][s + 4];
        end else begin
          rbm_next[s][iv] = bm_next[iv][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bm <= bm_next;
    rbm <= rbm_next;
    dec <= dec_next;
  end

endmodule
