module snook_tile
  import snook_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  input  logic [BEAT_BITS-1:0]        win_data,
  input  logic [BEAT_INDEX_BITS-1:0]  win_beat,
  input  logic [TAP_BITS-1:0]         win_tap,
  input  logic [SCALE_BITS-1:0]       win_scale,
  input  logic                        win_write,
  output logic                        win_credit,

  output logic                        out_valid,
  output logic [TAG_BITS-1:0]         out_tag,
  output logic [POS_BITS-1:0]         out_pos,
  output logic [SYMBOL_LLR_BITS-1:0]  out_llr,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  localparam int INDEX_BITS = $clog2(BANK_SAMPLES);
  localparam int ENTRY_BITS = $clog2(WINDOW_LEN);
  localparam int STORE_BITS = 4 * NORM_BITS + 4;

  logic tile_rst_n;

  logic beat_write;
  logic beat_bank;
  logic [BEAT_INDEX_BITS-1:0] beat_index;
  logic [BEAT_BITS-1:0] beat_data;
  logic [TAP_BITS-1:0] beat_tap;
  logic [SCALE_BITS-1:0] beat_scale;
  logic [1:0] bank_locked;
  logic [1:0][TAP_BITS-1:0] bank_tap;
  logic [1:0][SCALE_BITS-1:0] bank_scale;

  logic fwd_read;
  logic fwd_bank;
  logic [INDEX_BITS-1:0] fwd_index;
  logic [SAMPLE_BITS-1:0] fwd_sample;
  logic [TAP_BITS-1:0] fwd_tap;
  logic fwd_step;
  logic fwd_last;
  logic [3:0][7:0][BM_BITS-1:0] fwd_rbm;
  logic [3:0][7:0] fwd_dec;
  logic [3:0][NORM_BITS-1:0] fwd_norm;
  logic [3:0] fwd_norm_surv;

  logic store_write;
  logic [ENTRY_BITS-1:0] store_write_addr;
  logic store_read;
  logic [ENTRY_BITS-1:0] store_read_addr;
  logic [STORE_BITS-1:0] store_read_data;

  logic bwd_read;
  logic bwd_bank;
  logic [INDEX_BITS-1:0] bwd_index;
  logic [SAMPLE_BITS-1:0] bwd_sample;
  logic [TAP_BITS-1:0] bwd_tap;
  logic bwd_step;
  logic bwd_last;
  logic [3:0][7:0][BM_BITS-1:0] bwd_rbm;
  logic [3:0][7:0] bwd_dec;
  logic [7:0][7:0][BM_BITS-1:0] bwd_bm;
  logic [3:0][METRIC_BITS-1:0] bwd_metric;

  logic llr_valid;
  logic [POS_BITS-1:0] llr_pos;
  logic [TAG_BITS-1:0] llr_tag;
  logic [SCALE_BITS-1:0] llr_scale;

  // reset register
  always_ff @(posedge core_clk) begin
    tile_rst_n <= rst_n;
  end

  // chains are stitched in the flow
  assign scan_out = '0;

  snook_window_ctrl u_window_ctrl (
    .clk              (core_clk),
    .rst_n            (tile_rst_n),
    .test_mode        (test_mode),
    .win_data         (win_data),
    .win_beat         (win_beat),
    .win_tap          (win_tap),
    .win_scale        (win_scale),
    .win_write        (win_write),
    .win_credit       (win_credit),
    .beat_write       (beat_write),
    .beat_bank        (beat_bank),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .beat_tap         (beat_tap),
    .beat_scale       (beat_scale),
    .bank_locked      (bank_locked),
    .bank_tap         (bank_tap),
    .bank_scale       (bank_scale),
    .fwd_read         (fwd_read),
    .fwd_bank         (fwd_bank),
    .fwd_index        (fwd_index),
    .fwd_tap          (fwd_tap),
    .fwd_step         (fwd_step),
    .fwd_last         (fwd_last),
    .store_write      (store_write),
    .store_write_addr (store_write_addr),
    .store_read       (store_read),
    .store_read_addr  (store_read_addr),
    .bwd_read         (bwd_read),
    .bwd_bank         (bwd_bank),
    .bwd_index        (bwd_index),
    .bwd_tap          (bwd_tap),
    .bwd_step         (bwd_step),
    .bwd_last         (bwd_last),
    .llr_valid        (llr_valid),
    .llr_pos          (llr_pos),
    .llr_tag          (llr_tag),
    .llr_scale        (llr_scale)
  );

  snook_regfile u_regfile (
    .clk              (core_clk),
    .rst_n            (tile_rst_n),
    .test_mode        (test_mode),
    .beat_write       (beat_write),
    .beat_bank        (beat_bank),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .beat_tap         (beat_tap),
    .beat_scale       (beat_scale),
    .bank_locked      (bank_locked),
    .bank_tap         (bank_tap),
    .bank_scale       (bank_scale),
    .fwd_read         (fwd_read),
    .fwd_bank         (fwd_bank),
    .fwd_index        (fwd_index),
    .fwd_sample       (fwd_sample),
    .bwd_read         (bwd_read),
    .bwd_bank         (bwd_bank),
    .bwd_index        (bwd_index),
    .bwd_sample       (bwd_sample),
    .store_write      (store_write),
    .store_write_addr (store_write_addr),
    .store_write_data ({fwd_norm_surv, fwd_norm}),
    .store_read       (store_read),
    .store_read_addr  (store_read_addr),
    .store_read_data  (store_read_data)
  );

  snook_fwd_bmu u_fwd_bmu (
    .clk    (core_clk),
    .sample (fwd_sample),
    .tap    (fwd_tap),
    .rbm    (fwd_rbm),
    .dec    (fwd_dec)
  );

  snook_fwd_acs u_fwd_acs (
    .clk       (core_clk),
    .rst_n     (tile_rst_n),
    .step      (fwd_step),
    .last      (fwd_last),
    .rbm       (fwd_rbm),
    .dec       (fwd_dec),
    .metric    (),
    .surv      (),
    .norm      (fwd_norm),
    .norm_surv (fwd_norm_surv)
  );

  snook_bwd_bmu u_bwd_bmu (
    .clk    (core_clk),
    .sample (bwd_sample),
    .tap    (bwd_tap),
    .rbm    (bwd_rbm),
    .dec    (bwd_dec),
    .bm     (bwd_bm)
  );

  snook_bwd_acs u_bwd_acs (
    .clk    (core_clk),
    .rst_n  (tile_rst_n),
    .step   (bwd_step),
    .last   (bwd_last),
    .rbm    (bwd_rbm),
    .dec    (bwd_dec),
    .metric (bwd_metric),
    .surv   ()
  );

  snook_llr u_llr (
    .clk       (core_clk),
    .rst_n     (tile_rst_n),
    .in_valid  (llr_valid),
    .in_pos    (llr_pos),
    .in_tag    (llr_tag),
    .in_scale  (llr_scale),
    .alpha     (store_read_data[4*NORM_BITS-1:0]),
    .fsurv     (store_read_data[STORE_BITS-1:4*NORM_BITS]),
    .beta      (bwd_metric),
    .bm        (bwd_bm),
    .out_valid (out_valid),
    .out_pos   (out_pos),
    .out_tag   (out_tag),
    .out_llr   (out_llr)
  );

endmodule
