module top_90_spacing (
  input         clk,
  input         core_rst_n,
  input         smp_valid,
  input         smp_first,
  input [119:0] smp_data,
  input [4:0]   tap,
  input [3:0]   scale,
  input [15:0]  win_credit,
  input [9:0]   bank_tap,
  input [7:0]   bank_scale
);

  toggling_clock u_clock (.clk(clk));

  // the top's reset pipeline and dealer, with tile 10 in column 2
  wire [15:0]  tile_rst_n;
  wire         dealer_rst_n;
  wire [479:0] column_data;
  wire [11:0]  column_beat;
  wire [19:0]  column_tap;
  wire [15:0]  column_scale;
  wire [15:0]  win_write;
  reg          window_rst_n;

  snook_reset_ctrl u_reset (
    .core_clk       (clk),
    .cfg_clk        (1'b0),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (1'b1),
    .tile_rst_n     (tile_rst_n),
    .dealer_rst_n   (dealer_rst_n),
    .cfg_sync_rst_n ()
  );

  // credits are left free, which covers every return pattern of the tiles
  snook_dealer u_dealer (
    .clk          (clk),
    .rst_n        (dealer_rst_n),
    .test_mode    (1'b0),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_data     (smp_data),
    .smp_ready    (),
    .tap          (tap),
    .scale        (scale),
    .dropped      (),
    .abandoned    (),
    .column_data  (column_data),
    .column_beat  (column_beat),
    .column_tap   (column_tap),
    .column_scale (column_scale),
    .win_write    (win_write),
    .win_credit   (win_credit)
  );

  always @(posedge clk)
    window_rst_n <= tile_rst_n[10];

  // the window controller as written, with its pending flag exposed
  wire       beat_write;
  wire [2:0] beat_index;
  wire       fwd_read;
  wire [6:0] fwd_index;
  wire       fwd_pending;

  snook_window_ctrl u_window (
    .clk              (clk),
    .rst_n            (window_rst_n),
    .test_mode        (1'b0),
    .win_data         (column_data[2*120 +: 120]),
    .win_beat         (column_beat[2*3 +: 3]),
    .win_tap          (column_tap[2*5 +: 5]),
    .win_scale        (column_scale[2*4 +: 4]),
    .win_write        (win_write[10]),
    .win_credit       (),
    .beat_write       (beat_write),
    .beat_bank        (),
    .beat_index       (beat_index),
    .beat_data        (),
    .beat_tap         (),
    .beat_scale       (),
    .bank_locked      (),
    .bank_tap         (bank_tap),
    .bank_scale       (bank_scale),
    .fwd_read         (fwd_read),
    .fwd_bank         (),
    .fwd_index        (fwd_index),
    .fwd_tap          (),
    .fwd_step         (),
    .fwd_last         (),
    .store_write      (),
    .store_write_addr (),
    .store_read       (),
    .store_read_addr  (),
    .bwd_read         (),
    .bwd_bank         (),
    .bwd_index        (),
    .bwd_tap          (),
    .bwd_step         (),
    .bwd_last         (),
    .llr_valid        (),
    .llr_pos          (),
    .llr_tag          (),
    .llr_scale        (),
    .fwd_pending      (fwd_pending)
  );

  // a window completes only while the forward pass is free, so none waits
  always @* begin
    assert (!(beat_write && beat_index == 3'd4 && fwd_read && fwd_index != 7'd79));
    assert (!fwd_pending);
    assert (fwd_index <= 7'd79);
  end

endmodule
