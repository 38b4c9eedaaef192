module snook_bwd_acs
  import snook_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         step,
  input  logic                         last,
  input  logic [3:0][7:0][BM_BITS-1:0] rbm,
  input  logic [3:0][7:0]              dec,
  output logic [3:0][METRIC_BITS-1:0]  metric,
  output logic [3:0]                   surv
);

  // the backward step pairs the new state s with the current state t exactly
  // as the forward step pairs t with s, so the same loop serves
  snook_acs u_acs (
    .clk    (clk),
    .rst_n  (rst_n),
    .step   (step),
    .last   (last),
    .rbm    (rbm),
    .dec    (dec),
    .metric (metric),
    .surv   (surv)
  );

endmodule
