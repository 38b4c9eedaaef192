// two register files whose store write strobes differ as the control task allows
module tile_98_regfile #(
  parameter CHECK_STALE = 1
) (
  input         clk,
  input         rst_n,
  input         beat_write,
  input         beat_bank,
  input [2:0]   beat_index,
  input [119:0] beat_data,
  input [4:0]   beat_tap,
  input [3:0]   beat_scale,
  input [1:0]   bank_locked,
  input         fwd_read,
  input         fwd_bank,
  input [6:0]   fwd_index,
  input         bwd_read,
  input         bwd_bank,
  input [6:0]   bwd_index,
  input         gold_store_write,
  input         mutant_store_write,
  input [5:0]   store_write_addr,
  input [27:0]  store_write_data,
  input         store_read,
  input [5:0]   store_read_addr
);

  wire [9:0]    gold_bank_tap, mutant_bank_tap;
  wire [7:0]    gold_bank_scale, mutant_bank_scale;
  wire [5:0]    gold_fwd_sample, mutant_fwd_sample;
  wire [5:0]    gold_bwd_sample, mutant_bwd_sample;
  wire [27:0]   gold_store_read_data, mutant_store_read_data;
  wire [1791:0] gold_entries, mutant_entries;

  snook_regfile u_gold (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .beat_write (beat_write), .beat_bank (beat_bank), .beat_index (beat_index), .beat_data (beat_data),
    .beat_tap (beat_tap), .beat_scale (beat_scale), .bank_locked (bank_locked),
    .bank_tap (gold_bank_tap), .bank_scale (gold_bank_scale),
    .fwd_read (fwd_read), .fwd_bank (fwd_bank), .fwd_index (fwd_index), .fwd_sample (gold_fwd_sample),
    .bwd_read (bwd_read), .bwd_bank (bwd_bank), .bwd_index (bwd_index), .bwd_sample (gold_bwd_sample),
    .store_write (gold_store_write), .store_write_addr (store_write_addr), .store_write_data (store_write_data),
    .store_read (store_read), .store_read_addr (store_read_addr), .store_read_data (gold_store_read_data),
    .entries (gold_entries)
  );

  snook_regfile u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .beat_write (beat_write), .beat_bank (beat_bank), .beat_index (beat_index), .beat_data (beat_data),
    .beat_tap (beat_tap), .beat_scale (beat_scale), .bank_locked (bank_locked),
    .bank_tap (mutant_bank_tap), .bank_scale (mutant_bank_scale),
    .fwd_read (fwd_read), .fwd_bank (fwd_bank), .fwd_index (fwd_index), .fwd_sample (mutant_fwd_sample),
    .bwd_read (bwd_read), .bwd_bank (bwd_bank), .bwd_index (bwd_index), .bwd_sample (mutant_bwd_sample),
    .store_write (mutant_store_write), .store_write_addr (store_write_addr), .store_write_data (store_write_data),
    .store_read (store_read), .store_read_addr (store_read_addr), .store_read_data (mutant_store_read_data),
    .entries (mutant_entries)
  );

  // what the control task proves of the strobes
  reg reset_last;

  always @(posedge clk)
    reset_last <= !rst_n;

  always @*
    assume (gold_store_write == (mutant_store_write && !reset_last));

  // what the store task proves of the reads: entries are stale from a reset
  // until their next write, and no read meets a stale entry
  reg [63:0] stale;

  always @(posedge clk)
    if (!rst_n)
      stale <= {64{1'b1}};
    else if (gold_store_write)
      stale[store_write_addr] <= 1'b0;

  always @*
    if (CHECK_STALE)
      assume (!(store_read && stale[store_read_addr]));

  always @*
    assert ({gold_bank_tap, gold_bank_scale, gold_fwd_sample, gold_bwd_sample, gold_store_read_data} ==
            {mutant_bank_tap, mutant_bank_scale, mutant_fwd_sample, mutant_bwd_sample, mutant_store_read_data});

  // the two stores differ only in stale entries
  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
      always @*
        assert (stale[entry] || gold_entries[28*entry +: 28] == mutant_entries[28*entry +: 28]);
    end
  endgenerate

endmodule
