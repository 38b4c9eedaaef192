module tile_98_store (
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

  toggling_clock u_clock (.clk(clk));

  wire       store_write;
  wire [5:0] store_write_addr;
  wire       store_read;
  wire [5:0] store_read_addr;

  snook_window_ctrl u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .win_data         (win_data),
    .win_beat         (win_beat),
    .win_tap          (win_tap),
    .win_scale        (win_scale),
    .win_write        (win_write),
    .win_credit       (),
    .beat_write       (),
    .beat_bank        (),
    .beat_index       (),
    .beat_data        (),
    .beat_tap         (),
    .beat_scale       (),
    .bank_locked      (),
    .bank_tap         (bank_tap),
    .bank_scale       (bank_scale),
    .fwd_read         (),
    .fwd_bank         (),
    .fwd_index        (),
    .fwd_tap          (),
    .fwd_step         (),
    .fwd_last         (),
    .store_write      (store_write),
    .store_write_addr (store_write_addr),
    .store_read       (store_read),
    .store_read_addr  (store_read_addr),
    .bwd_read         (),
    .bwd_bank         (),
    .bwd_index        (),
    .bwd_tap          (),
    .bwd_step         (),
    .bwd_last         (),
    .llr_valid        (),
    .llr_pos          (),
    .llr_tag          (),
    .llr_scale        ()
  );

  // one store entry, any of them, is stale from a reset until its next write
  (* anyconst *) reg [5:0] entry;
  reg stale;

  always @(posedge clk)
    if (!rst_n)
      stale <= 1'b1;
    else if (store_write && store_write_addr == entry)
      stale <= 1'b0;

  always @*
    assert (!(store_read && store_read_addr == entry && stale));

endmodule
