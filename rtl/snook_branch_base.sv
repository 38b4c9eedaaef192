module snook_branch_base
  import snook_pkg::*;
(
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [TAP_BITS-1:0]    tap,
  output logic [7:0][3:0]        quotient,
  output logic [7:0][4:0]        residue,
  output logic [7:0][3:0]        square
);

  // z = 4y - h*u + 240 lies in 0..476 and d = z - 128 - 32i for symbol index i,
  // so the eight symbols of one u share the residue z mod 32
  logic signed [9:0] centre;
  logic signed [9:0] tap_x1;
  logic signed [9:0] tap_x3;
  logic signed [9:0] tap_x5;
  logic signed [9:0] tap_x7;
  logic [7:0][8:0] distance;
  logic [7:0][9:0] residue_square;

  // tap multiples
  always_comb begin
    tap_x1 = 10'(signed'(tap));
    tap_x3 = tap_x1 + (tap_x1 <<< 1);
    tap_x5 = tap_x1 + (tap_x1 <<< 2);
    tap_x7 = (tap_x1 <<< 3) - tap_x1;
    centre = (10'(signed'(sample)) <<< 2) + 10'sd240;
  end

  // u = -7 .. +7
  always_comb begin
    distance[0] = 9'(centre + tap_x7);
    distance[1] = 9'(centre + tap_x5);
    distance[2] = 9'(centre + tap_x3);
    distance[3] = 9'(centre + tap_x1);
    distance[4] = 9'(centre - tap_x1);
    distance[5] = 9'(centre - tap_x3);
    distance[6] = 9'(centre - tap_x5);
    distance[7] = 9'(centre - tap_x7);
  end

  always_comb begin
    for (int iu = 0; iu < 8; iu++) begin
      quotient[iu] = distance[iu][8:5];
      residue[iu] = distance[iu][4:0];
      residue_square[iu] = 10'(residue[iu]) * 10'(residue[iu]);
      square[iu] = residue_square[iu][9:6];
    end
  end

endmodule
