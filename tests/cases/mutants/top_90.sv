module top_90 (
  input         clk,
  input         rst_n,
  input [119:0] win_data,
  input [2:0]   win_beat,
  input [4:0]   win_tap,
  input [3:0]   win_scale,
  input         win_write,
  input [9:0]   bank_tap,
  input [7:0]   bank_scale
);

  wire       beat_write;
  wire [2:0] beat_index;
  wire       fwd_read;
  wire [6:0] fwd_index;

  window_ctrl_miter u_miter (
    .in_clk          (clk),
    .in_rst_n        (rst_n),
    .in_test_mode    (1'b0),
    .in_win_data     (win_data),
    .in_win_beat     (win_beat),
    .in_win_tap      (win_tap),
    .in_win_scale    (win_scale),
    .in_win_write    (win_write),
    .in_bank_tap     (bank_tap),
    .in_bank_scale   (bank_scale),
    .gold_beat_write (beat_write),
    .gold_beat_index (beat_index),
    .gold_fwd_read   (fwd_read),
    .gold_fwd_index  (fwd_index),
    .trigger         ()
  );

  // the spacing task proves this for tile 10 behind the top's dealer
  always @*
    assume (!(beat_write && beat_index == 3'd4 && fwd_read && fwd_index != 7'd79));

endmodule
