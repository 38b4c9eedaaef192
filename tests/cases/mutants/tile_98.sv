`define WINDOW_PORTS(prefix) \
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), \
    .win_data (win_data), .win_beat (win_beat), .win_tap (win_tap), .win_scale (win_scale), .win_write (win_write), \
    .win_credit (prefix``_win_credit), .beat_write (prefix``_beat_write), .beat_bank (prefix``_beat_bank), \
    .beat_index (prefix``_beat_index), .beat_data (prefix``_beat_data), .beat_tap (prefix``_beat_tap), \
    .beat_scale (prefix``_beat_scale), .bank_locked (prefix``_bank_locked), .bank_tap (bank_tap), .bank_scale (bank_scale), \
    .fwd_read (prefix``_fwd_read), .fwd_bank (prefix``_fwd_bank), .fwd_index (prefix``_fwd_index), .fwd_tap (prefix``_fwd_tap), \
    .fwd_step (prefix``_fwd_step), .fwd_last (prefix``_fwd_last), \
    .store_write (prefix``_store_write), .store_write_addr (prefix``_store_write_addr), \
    .store_read (prefix``_store_read), .store_read_addr (prefix``_store_read_addr), \
    .bwd_read (prefix``_bwd_read), .bwd_bank (prefix``_bwd_bank), .bwd_index (prefix``_bwd_index), .bwd_tap (prefix``_bwd_tap), \
    .bwd_step (prefix``_bwd_step), .bwd_last (prefix``_bwd_last), \
    .llr_valid (prefix``_llr_valid), .llr_pos (prefix``_llr_pos), .llr_tag (prefix``_llr_tag), .llr_scale (prefix``_llr_scale)

`define WINDOW_WIRES(prefix) \
  wire         prefix``_win_credit; \
  wire         prefix``_beat_write; \
  wire         prefix``_beat_bank; \
  wire [2:0]   prefix``_beat_index; \
  wire [119:0] prefix``_beat_data; \
  wire [4:0]   prefix``_beat_tap; \
  wire [3:0]   prefix``_beat_scale; \
  wire [1:0]   prefix``_bank_locked; \
  wire         prefix``_fwd_read; \
  wire         prefix``_fwd_bank; \
  wire [6:0]   prefix``_fwd_index; \
  wire [4:0]   prefix``_fwd_tap; \
  wire         prefix``_fwd_step; \
  wire         prefix``_fwd_last; \
  wire         prefix``_store_write; \
  wire [5:0]   prefix``_store_write_addr; \
  wire         prefix``_store_read; \
  wire [5:0]   prefix``_store_read_addr; \
  wire         prefix``_bwd_read; \
  wire         prefix``_bwd_bank; \
  wire [6:0]   prefix``_bwd_index; \
  wire [4:0]   prefix``_bwd_tap; \
  wire         prefix``_bwd_step; \
  wire         prefix``_bwd_last; \
  wire         prefix``_llr_valid; \
  wire [5:0]   prefix``_llr_pos; \
  wire [3:0]   prefix``_llr_tag; \
  wire [3:0]   prefix``_llr_scale; \
  wire [196:0] prefix``_outputs = { \
    prefix``_win_credit, prefix``_beat_write, prefix``_beat_bank, prefix``_beat_index, prefix``_beat_data, \
    prefix``_beat_tap, prefix``_beat_scale, prefix``_bank_locked, \
    prefix``_fwd_read, prefix``_fwd_bank, prefix``_fwd_index, prefix``_fwd_tap, prefix``_fwd_step, prefix``_fwd_last, \
    prefix``_store_write_addr, prefix``_store_read, prefix``_store_read_addr, \
    prefix``_bwd_read, prefix``_bwd_bank, prefix``_bwd_index, prefix``_bwd_tap, prefix``_bwd_step, prefix``_bwd_last, \
    prefix``_llr_valid, prefix``_llr_pos, prefix``_llr_tag, prefix``_llr_scale};

// the window controller as written and with the mutation, on the same inputs
module tile_98 (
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

  `WINDOW_WIRES(gold)
  `WINDOW_WIRES(mutant)

  snook_window_ctrl u_gold (`WINDOW_PORTS(gold));
  snook_window_ctrl_mutant u_mutant (`WINDOW_PORTS(mutant));

  reg reset_last;

  always @(posedge clk)
    reset_last <= !rst_n;

  // every output but the store write strobe matches, and the mutant adds a
  // strobe only in the cycle after a reset cycle
  always @* begin
    assert (gold_outputs == mutant_outputs);
    assert (gold_store_write == (mutant_store_write && !reset_last));
  end

endmodule
