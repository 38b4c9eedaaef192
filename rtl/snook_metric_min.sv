module snook_metric_min
  import snook_pkg::*;
(
  input  logic [3:0][METRIC_BITS-1:0] value,
  output logic [3:0]                  winner,
  output logic [METRIC_BITS-1:0]      minimum
);

  // ahead[j][i]: value j is strictly below value i in the modulo order
  logic [3:0][3:0] ahead;

  always_comb begin
    ahead = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        logic [METRIC_BITS-1:0] difference;
        difference = value[j] - value[i];
        ahead[j][i] = difference[METRIC_BITS-1];
      end
    end
  end

  // the lowest index wins a tie
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      winner[s] = 1'b1;
      for (int i = 0; i < s; i++) begin
        winner[s] &= ahead[s][i];
      end
      for (int j = s + 1; j < 4; j++) begin
        winner[s] &= !ahead[j][s];
      end
    end
  end

  always_comb begin
    minimum = '0;
    for (int s = 0; s < 4; s++) begin
      minimum |= value[s] & {METRIC_BITS{winner[s]}};
    end
  end

endmodule
