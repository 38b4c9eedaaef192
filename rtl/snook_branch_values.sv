module snook_branch_values
  import snook_pkg::*;
(
  input  logic [4:0]              residue,
  input  logic [3:0]              square,
  output logic [3:0][BM_BITS-1:0] value
);

  logic [6:0] wide_residue;
  logic [6:0] wide_square;

  // value[n] is the metric for d = 32*(n-2) + residue, using
  // (32m + r)^2 >> 6 = 16m^2 + m*r + (r^2 >> 6)
  always_comb begin
    wide_residue = 7'(residue);
    wide_square = 7'(square);
    if (residue == 5'd0) begin
      value[0] = 6'd63;
    end else begin
      value[0] = 6'(wide_square + 7'd64 - (wide_residue << 1));
    end
    value[1] = 6'(wide_square + 7'd16 - wide_residue);
    value[2] = 6'(square);
    value[3] = 6'(wide_square + 7'd16 + wide_residue);
  end

endmodule
