`timescale 1ns / 1ps

module snook_sod_tb;

  import snook_pkg::*;

  localparam int L = WINDOW_LEN;
  localparam int B = WINDOW_BEATS;
  localparam int TILES = NUM_TILES;
  localparam int POOL = 64;
  localparam int LINES = POOL * 16;
  localparam int WINDOW_BITS = WINDOW_SAMPLES * SAMPLE_BITS;
  localparam int PADDED_BITS = WINDOW_BEATS * BEAT_BITS;
  localparam int LINE_BITS = WINDOW_LEN * SYMBOL_LLR_BITS;

  // port timing, in core edges after the last beat's edge A
  localparam int LAST_OUT = 2 * L + 29;
  localparam int CREDIT_DELAY = 2 * L + 17;
  localparam int READY_EDGE = 7;
  localparam int RESET_EDGES = 3;
  localparam int CFG_RESET_EDGE = 2;
  localparam int PORT_SETTLE = 15;
  localparam int ACK_LIMIT = 8;
  localparam int ACK_LIMIT_AFTER_RESET = 12;
  localparam int FIRST_TAKE_EDGE = 4;
  localparam int ACK_RETURN_EDGES = 2;
  localparam int TRANSFER_HOLD = 2;
  localparam int TRANSFER_EDGES_MAX = 40;

  // a STATUS bit is taken as unknown for this many core cycles after its event, because the delay from the
  // transfer to the register is not specified
  localparam int STATUS_SLACK = 8;
  localparam int HISTORY = 4096;
  localparam int RECORDS = 256;
  localparam int WRITES = 1024;
  localparam int MAX_ERRORS = 20;

  localparam int CFG_LENIENT = 0;
  localparam int CFG_ZERO = 1;
  localparam int CFG_NORMAL = 2;

  localparam int M_RESET = 0;
  localparam int M_IDLE = 1;
  localparam int M_WAIT_ACK = 2;
  localparam int M_HOLD = 3;
  localparam int M_WAIT_LOW = 4;
  localparam int M_WAIT_FALL = 5;

  localparam int SRC_IDLE = 0;
  localparam int SRC_FULL = 1;
  localparam int SRC_RANDOM = 2;

  localparam int ITEM_BEAT = 0;
  localparam int ITEM_GAP = 1;
  localparam int ITEM_JUNK = 2;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic smp_first = 1'b0;
  logic [BEAT_BITS-1:0] smp_data = '0;
  logic [TILES-1:0] llr_valid;
  logic [TILES*TAG_BITS-1:0] llr_tag;
  logic [TILES*POS_BITS-1:0] llr_pos;
  logic [TILES*SYMBOL_LLR_BITS-1:0] llr_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  snook_sod dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_first  (smp_first),
    .smp_data   (smp_data),
    .llr_valid  (llr_valid),
    .llr_tag    (llr_tag),
    .llr_pos    (llr_pos),
    .llr_data   (llr_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run control
  string test_name = "";
  int seed = 0;
  int errors = 0;
  bit verbose = 0;
  logic [31:0] rng_state = 32'h1;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0t ps, core cycle %0d: %s", $realtime, cyc, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // vectors
  logic [WINDOW_BITS-1:0] windows [POOL];
  logic [LINE_BITS-1:0] llr_lines [LINES];
  logic [TAP_BITS-1:0] taps [4];
  logic [SCALE_BITS-1:0] scales [4];

  function automatic int tap_index(logic [TAP_BITS-1:0] value);
    for (int i = 0; i < 4; i++)
      if (taps[i] == value)
        return i;
    return -1;
  endfunction

  function automatic int scale_index(logic [SCALE_BITS-1:0] value);
    for (int i = 0; i < 4; i++)
      if (scales[i] == value)
        return i;
    return -1;
  endfunction

  function automatic logic [BEAT_BITS-1:0] beat_data(int pool, int beat);
    logic [PADDED_BITS-1:0] padded;
    padded = '0;
    padded[WINDOW_BITS-1:0] = windows[pool];
    // samples past the window are ignored, so they carry noise
    for (int i = WINDOW_BITS; i < PADDED_BITS; i++)
      padded[i] = rnd() & 1;
    return padded[beat*BEAT_BITS +: BEAT_BITS];
  endfunction

  function automatic logic [BEAT_BITS-1:0] noise_beat();
    logic [BEAT_BITS-1:0] value;
    for (int i = 0; i < BEAT_BITS; i += 32)
      value[i +: 32] = rnd();
    return value;
  endfunction

  task automatic load_vectors();
    string folder;
    int file;
    folder = (L == 48) ? "tests/cases/l48" : "tests/cases/l64";
    foreach (taps[i]) taps[i] = '0;
    foreach (scales[i]) scales[i] = '0;
    foreach (windows[i]) windows[i] = '0;
    foreach (llr_lines[i]) llr_lines[i] = '0;
    file = $fopen({folder, "/llr.hex"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s/llr.hex", folder);
      $finish;
    end
    $fclose(file);
    $readmemh({folder, "/taps.hex"}, taps);
    $readmemh({folder, "/scales.hex"}, scales);
    $readmemh({folder, "/windows.hex"}, windows);
    $readmemh({folder, "/llr.hex"}, llr_lines);
    if (windows[POOL-1] == '0 || llr_lines[LINES-1] == '0)
      fail("the vectors are incomplete");
    if (tap_index(5'd0) < 0 || scale_index(SCALE_RESET) < 0)
      fail("the vectors lack the reset tap 0 or the reset scale");
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < i; k++)
        if (taps[i] == taps[k] || scales[i] == scales[k])
          fail("the vectors repeat a tap or a scale");
  endtask

  // clocks
  real core_period = 1.111;
  real cfg_period = 10.0;
  real cfg_phase = 3.2;
  real core_high;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_high) core_clk = 1'b1;
      #(core_period - core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #(cfg_phase);
    forever begin
      #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  // core-side state
  int cyc = 0;
  event core_tick;
  bit core_checking = 0;
  int rst_low_idx = -1;
  int rst_high_idx = -1;
  int since_release = -1;
  bit port_live = 0;
  int core_assert_stamp = 0;
  int core_release_stamp = 0;
  bit exp_ready = 0;

  // dealer model
  int credits [TILES];
  int target = 0;
  int beat_count = 0;
  bit waiting = 1;
  int window_count = 0;
  int return_due [$];
  int return_tile [$];

  // window under assembly
  int asm_pool = 0;
  bit asm_ok = 0;
  int asm_first_edge = 0;
  logic [TAP_BITS-1:0] asm_tap [2];
  logic [SCALE_BITS-1:0] asm_scale [2];
  int asm_ntap = 1;
  int asm_nscale = 1;
  int asm_tap_wid = 0;
  int asm_scale_wid = 0;

  // completed windows and output slots
  int rec_next = 0;
  int rec_w [RECORDS];
  int rec_pool [RECORDS];
  int rec_first [RECORDS];
  int rec_done [RECORDS];
  logic [TAP_BITS-1:0] rec_tap [RECORDS][2];
  logic [SCALE_BITS-1:0] rec_scale [RECORDS][2];
  int rec_ntap [RECORDS];
  int rec_nscale [RECORDS];
  int rec_tap_wid [RECORDS];
  int rec_scale_wid [RECORDS];
  logic [3:0] rec_alive [RECORDS];
  bit rec_reported [RECORDS];
  int slot_queue [TILES][$];

  // figures
  int windows_out = 0;
  int worst_latency = 0;
  bit meas_active = 0;
  int meas_cycles = 0;
  int meas_symbols = 0;
  int events_dropped = 0;
  int events_abandoned = 0;

  // TAP (0) and SCALE (1) as the bench knows them
  logic [TAP_BITS-1:0] rv_cur [2];
  logic [TAP_BITS-1:0] rv_new [2];
  bit rv_pending [2];
  int rv_start [2];
  int rv_end [2];
  int rv_wid [2];
  bit rv_unsure [2];
  logic [TAP_BITS-1:0] rv_saved [2][2];
  bit rv_saved_both [2];
  int wid_next = 1;
  int mono_old_max [WRITES];
  int mono_new_min [WRITES];

  // STATUS as the bench knows it, with a history for reads
  logic [1:0] st_val = '0;
  logic [1:0] st_unk = 2'b11;
  int st_settle [2];
  int st_last_event [2];
  logic [1:0] st_hist_val [HISTORY];
  logic [1:0] st_hist_unk [HISTORY];
  bit clr_open = 0;
  bit clr_open_req = 0;
  bit clr_close_req = 0;
  bit clr_unsure = 0;
  logic [1:0] clr_mask = '0;
  logic [1:0] clr_hit = '0;
  int clr_start = 0;

  // source
  int src_mode = SRC_IDLE;
  int src_kind [$];
  int src_pool [$];
  int src_beat [$];
  bit src_first [$];
  int src_len [$];
  bit cur_active = 0;
  int cur_kind = ITEM_GAP;
  int cur_pool = 0;
  int cur_beat = 0;
  bit cur_first = 0;
  int cur_left = 0;
  int src_junk_until = 0;
  bit off_cur = 0;
  int off_kind = ITEM_JUNK;
  int off_pool = 0;
  int off_beat = 0;
  int pool_next = 0;
  int gap_percent = 0;
  int restart_percent = 0;
  int stray_percent = 0;
  int transfers = 0;
  bit src_open = 0;

  function automatic int next_pool();
    int pool;
    pool = pool_next;
    pool_next = (pool_next + 1) % POOL;
    return pool;
  endfunction

  function automatic void push_item(int kind, int pool, int beat, bit first, int length);
    src_kind.push_back(kind);
    src_pool.push_back(pool);
    src_beat.push_back(beat);
    src_first.push_back(first);
    src_len.push_back(length);
  endfunction

  function automatic void push_beats(int pool, int count);
    for (int b = 0; b < count; b++)
      push_item(ITEM_BEAT, pool, b, b == 0, 1);
  endfunction

  function automatic void push_window();
    push_beats(next_pool(), B);
    src_open = 0;
  endfunction

  function automatic void push_gap(int length);
    if (length > 0)
      push_item(ITEM_GAP, 0, 0, 0, length);
  endfunction

  // a beat that is not the first of a window, dropped when it arrives between windows
  function automatic void push_stray();
    push_item(ITEM_BEAT, next_pool(), rnd_range(1, B - 1), 0, 1);
  endfunction

  // a stray beat only follows a complete window, since it would otherwise extend an open one
  function automatic void push_random_segment();
    int pool;
    int count;
    if (!src_open && chance(stray_percent)) begin
      push_stray();
    end else if (chance(restart_percent)) begin
      src_open = 1;
      pool = next_pool();
      count = rnd_range(1, B - 1);
      for (int b = 0; b < count; b++) begin
        if (chance(gap_percent))
          push_gap(rnd_range(1, 3));
        push_item(ITEM_BEAT, pool, b, b == 0, 1);
      end
    end else begin
      src_open = 0;
      pool = next_pool();
      for (int b = 0; b < B; b++) begin
        if (chance(gap_percent))
          push_gap(rnd_range(1, 4));
        push_item(ITEM_BEAT, pool, b, b == 0, 1);
      end
    end
    if (chance(gap_percent / 2))
      push_gap(rnd_range(1, 20));
  endfunction

  // register value classification at a first beat
  function automatic void classify(int r, int edge_count, output logic [TAP_BITS-1:0] options [2], output int count, output int wid);
    options[0] = rv_cur[r];
    options[1] = rv_new[r];
    count = 1;
    wid = 0;
    if (rv_pending[r] && edge_count >= rv_start[r]) begin
      if (rv_end[r] >= 0 && edge_count > rv_end[r]) begin
        options[0] = rv_new[r];
      end else begin
        count = 2;
        wid = rv_wid[r];
      end
    end
  endfunction

  function automatic void status_event(int bit_index, int edge_count);
    st_last_event[bit_index] = edge_count;
    st_unk[bit_index] = 1'b1;
    st_settle[bit_index] = edge_count + STATUS_SLACK;
    if (clr_open && clr_mask[bit_index])
      clr_hit[bit_index] = 1'b1;
    if (bit_index == 0)
      events_dropped++;
    else
      events_abandoned++;
  endfunction

  function automatic void start_window(int edge_count);
    logic [TAP_BITS-1:0] options [2];
    int count;
    int wid;
    asm_first_edge = edge_count;
    classify(0, edge_count, options, count, wid);
    asm_tap = options;
    asm_ntap = count;
    asm_tap_wid = wid;
    classify(1, edge_count, options, count, wid);
    asm_scale[0] = options[0][SCALE_BITS-1:0];
    asm_scale[1] = options[1][SCALE_BITS-1:0];
    asm_nscale = count;
    asm_scale_wid = wid;
  endfunction

  function automatic void complete_window(int edge_count, bit lost);
    int s;
    if (credits[target] <= 0)
      fail($sformatf("tile %0d took a window with no credit", target));
    credits[target]--;
    return_due.push_back(edge_count + CREDIT_DELAY);
    return_tile.push_back(target);
    if (!asm_ok && !lost)
      fail("a window was assembled from beats of different windows");
    if (!lost && asm_ok) begin
      s = rec_next;
      rec_next = (rec_next + 1) % RECORDS;
      rec_w[s] = window_count;
      rec_pool[s] = asm_pool;
      rec_first[s] = asm_first_edge;
      rec_done[s] = edge_count;
      rec_tap[s] = asm_tap;
      rec_scale[s] = asm_scale;
      rec_ntap[s] = asm_ntap;
      rec_nscale[s] = asm_nscale;
      rec_tap_wid[s] = asm_tap_wid;
      rec_scale_wid[s] = asm_scale_wid;
      rec_alive[s] = '0;
      for (int t = 0; t < asm_ntap; t++)
        for (int c = 0; c < asm_nscale; c++)
          rec_alive[s][t*2+c] = 1'b1;
      rec_reported[s] = 0;
      slot_queue[window_count % TILES].push_back(s);
    end
    window_count++;
    target = (target + 1) % TILES;
    waiting = 1;
    beat_count = 0;
  endfunction

  function automatic void model_transfer(int edge_count, bit first, int kind, int pool, int beat, bit lost);
    transfers++;
    if (first) begin
      if (!waiting && !lost)
        status_event(1, edge_count);
      waiting = 0;
      beat_count = 1;
      asm_pool = pool;
      asm_ok = (kind == ITEM_BEAT) && (beat == 0);
      start_window(edge_count);
    end else if (waiting) begin
      if (!lost)
        status_event(0, edge_count);
    end else begin
      asm_ok = asm_ok && (kind == ITEM_BEAT) && (pool == asm_pool) && (beat == beat_count);
      beat_count++;
    end
    if (!waiting && beat_count == B)
      complete_window(edge_count, lost);
  endfunction

  function automatic void resolve_monotone(int s);
    bit only_new_tap;
    bit only_old_tap;
    bit only_new_scale;
    bit only_old_scale;
    logic [3:0] alive;
    alive = rec_alive[s];
    only_old_tap = alive[3:2] == 2'b00;
    only_new_tap = alive[1:0] == 2'b00;
    only_old_scale = (alive[1] | alive[3]) == 1'b0;
    only_new_scale = (alive[0] | alive[2]) == 1'b0;
    if (rec_ntap[s] == 2)
      mono_update(rec_tap_wid[s], rec_first[s], only_old_tap, only_new_tap, "TAP");
    if (rec_nscale[s] == 2)
      mono_update(rec_scale_wid[s], rec_first[s], only_old_scale, only_new_scale, "SCALE");
  endfunction

  function automatic void mono_update(int wid, int first_edge, bit used_old, bit used_new, string name);
    int k;
    k = wid % WRITES;
    if (used_new) begin
      if (first_edge < mono_old_max[k])
        fail($sformatf("%s: a window used the new value before a later window used the old one", name));
      if (first_edge < mono_new_min[k])
        mono_new_min[k] = first_edge;
    end
    if (used_old) begin
      if (first_edge > mono_new_min[k])
        fail($sformatf("%s: a window used the old value after an earlier window used the new one", name));
      if (first_edge > mono_old_max[k])
        mono_old_max[k] = first_edge;
    end
  endfunction

  function automatic void check_slots(int cycle);
    int s;
    int p;
    int t;
    int c;
    int line;
    bit got_valid;
    bit have_want;
    logic [TAG_BITS-1:0] got_tag;
    logic [POS_BITS-1:0] got_pos;
    logic [SYMBOL_LLR_BITS-1:0] got_llr;
    logic [SYMBOL_LLR_BITS-1:0] want;
    for (int j = 0; j < TILES; j++) begin
      got_valid = llr_valid[j];
      got_tag = llr_tag[TAG_BITS*j +: TAG_BITS];
      got_pos = llr_pos[POS_BITS*j +: POS_BITS];
      got_llr = llr_data[SYMBOL_LLR_BITS*j +: SYMBOL_LLR_BITS];
      p = -1;
      s = -1;
      while (slot_queue[j].size() > 0) begin
        s = slot_queue[j][0];
        p = rec_done[s] + LAST_OUT - cycle;
        if (p >= 0)
          break;
        void'(slot_queue[j].pop_front());
        s = -1;
      end
      if (s >= 0 && p < L) begin
        if (got_valid !== 1'b1) begin
          fail($sformatf("slot %0d: window %0d position %0d missing", j, rec_w[s], p));
        end else begin
          if (got_tag !== TAG_BITS'((rec_w[s] / TILES) % 16) || got_pos !== POS_BITS'(p))
            fail($sformatf("slot %0d: window %0d position %0d came with tag %0d position %0d", j, rec_w[s], p, got_tag, got_pos));
          want = '0;
          have_want = 0;
          for (c = 0; c < 4; c++) begin
            if (rec_alive[s][c]) begin
              t = tap_index(rec_tap[s][c/2]);
              line = scale_index(rec_scale[s][c%2]);
              if (t < 0 || line < 0) begin
                fail("a window used a tap or scale outside the vectors");
                rec_alive[s][c] = 1'b0;
              end else begin
                line = rec_pool[s] * 16 + t * 4 + line;
                if (!have_want)
                  want = llr_lines[line][SYMBOL_LLR_BITS*p +: SYMBOL_LLR_BITS];
                have_want = 1;
                if (llr_lines[line][SYMBOL_LLR_BITS*p +: SYMBOL_LLR_BITS] !== got_llr)
                  rec_alive[s][c] = 1'b0;
              end
            end
          end
          if (rec_alive[s] == '0 && !rec_reported[s]) begin
            rec_reported[s] = 1;
            fail($sformatf("slot %0d: window %0d (pool %0d, tap %0d, scale %0d) position %0d LLRs %h, expected %h", j, rec_w[s],
                           rec_pool[s], $signed(rec_tap[s][0]), rec_scale[s][0], p, got_llr, want));
          end
        end
        if (p == 0) begin
          if (got_valid === 1'b1 && cycle - (rec_done[s] - 1) > worst_latency)
            worst_latency = cycle - (rec_done[s] - 1);
          resolve_monotone(s);
          windows_out++;
          void'(slot_queue[j].pop_front());
        end
      end else if (got_valid !== 1'b0 || got_tag !== '0 || got_pos !== '0 || got_llr !== '0) begin
        fail($sformatf("slot %0d: valid %b tag %0d position %0d LLRs %h where no symbol is due", j, got_valid, got_tag, got_pos, got_llr));
      end
      if (meas_active && got_valid === 1'b1)
        meas_symbols++;
    end
  endfunction

  function automatic void on_core_assert(int edge_count);
    int r;
    if (verbose)
      $display("core cycle %0d: core_rst_n sampled low", edge_count);
    core_assert_stamp = edge_count;
    port_live = 0;
    for (int k = 0; k < 2; k++) begin
      rv_saved[k][0] = (rv_pending[k] && rv_end[k] >= 0) ? rv_new[k] : rv_cur[k];
      rv_saved[k][1] = rv_new[k];
      rv_saved_both[k] = rv_pending[k] && rv_end[k] < 0;
    end
    st_unk = 2'b11;
    st_settle[0] = -1;
    st_settle[1] = -1;

    // a write whose handshake is not over may be performed again after the reset
    if (m_write && (m_state == M_WAIT_ACK || m_state == M_HOLD || m_state == M_WAIT_LOW)) begin
      if (m_addr == ADDR_TAP || m_addr == ADDR_SCALE) begin
        r = (m_addr == ADDR_TAP) ? 0 : 1;
        rv_new[r] = (r == 0) ? m_wdata[TAP_BITS-1:0] : TAP_BITS'(m_wdata[SCALE_BITS-1:0]);
        rv_pending[r] = 1;
        rv_unsure[r] = 1;
        rv_end[r] = -1;
      end
      if (m_addr == ADDR_STATUS && m_wdata[1:0] != 0) begin
        clr_mask = m_wdata[1:0];
        clr_open = 1;
        clr_open_req = 0;
        clr_close_req = 0;
        clr_unsure = 1;
      end
    end
  endfunction

  function automatic void flush_windows();
    for (int j = 0; j < TILES; j++)
      slot_queue[j].delete();
  endfunction

  function automatic void on_core_release(int edge_count);
    if (verbose)
      $display("core cycle %0d: core_rst_n sampled high", edge_count);
    flush_windows();
    core_release_stamp = edge_count;
    foreach (credits[i]) credits[i] = 2;
    target = 0;
    beat_count = 0;
    waiting = 1;
    window_count = 0;
    return_due.delete();
    return_tile.delete();
    st_val = '0;
    st_unk = '0;
    clr_hit = '0;
    for (int r = 0; r < 2; r++) begin
      rv_cur[r] = (r == 0) ? TAP_BITS'(0) : TAP_BITS'(SCALE_RESET);
      if (rv_pending[r]) begin
        if (rv_end[r] >= 0 && rv_end[r] < core_assert_stamp && !rv_unsure[r]) begin
          rv_pending[r] = 0;
        end else begin
          // an access that the reset interrupted is performed again after it
          if (rv_end[r] >= 0)
            rv_unsure[r] = 1;
          if (rv_unsure[r])
            rv_end[r] = -1;
          rv_start[r] = edge_count;
          rv_wid[r] = wid_next;
          mono_old_max[wid_next % WRITES] = -1;
          mono_new_min[wid_next % WRITES] = 32'h7fffffff;
          wid_next++;
        end
      end
    end
  endfunction

  function automatic void status_step(int edge_count);
    for (int b = 0; b < 2; b++) begin
      if (st_settle[b] >= 0 && edge_count >= st_settle[b]) begin
        if (!(clr_open && clr_mask[b])) begin
          st_val[b] = 1'b1;
          st_unk[b] = 1'b0;
        end
        st_settle[b] = -1;
      end
    end
    if (clr_open_req) begin
      clr_open_req = 0;
      clr_open = 1;
      clr_hit = '0;
      for (int b = 0; b < 2; b++) begin
        if (clr_mask[b]) begin
          if (st_val[b] || st_unk[b])
            st_unk[b] = 1'b1;
          if (st_settle[b] >= 0 || st_last_event[b] + STATUS_SLACK >= clr_start - 1)
            clr_hit[b] = 1'b1;
        end
      end
    end
    if (clr_close_req) begin
      clr_close_req = 0;
      clr_open = 0;
      for (int b = 0; b < 2; b++) begin
        if (clr_mask[b]) begin
          if (clr_hit[b]) begin
            st_unk[b] = 1'b1;
            st_settle[b] = -1;
          end else begin
            st_val[b] = 1'b0;
            st_unk[b] = 1'b0;
          end
        end
      end
    end
    st_hist_val[edge_count % HISTORY] = st_val;
    st_hist_unk[edge_count % HISTORY] = st_unk;
  endfunction

  always @(posedge core_clk) begin : core_monitor
    bit s_rst;
    bit s_valid;
    bit s_ready;
    bit s_first;
    bit taken;
    bit live;
    int n;
    cyc = cyc + 1;
    n = cyc;
    s_rst = core_rst_n;
    s_valid = smp_valid;
    s_ready = smp_ready;
    s_first = smp_first;

    // the cycle that just ended
    if (core_checking) begin
      if (s_ready !== exp_ready)
        fail($sformatf("smp_ready is %b, expected %b (target tile %0d, %0d credits)", s_ready, exp_ready, target, credits[target]));
      check_slots(n - 1);
      if (meas_active)
        meas_cycles++;
    end

    // reset phase of this edge
    if (!s_rst) begin
      if (rst_low_idx < 0) begin
        rst_low_idx = 0;
        on_core_assert(n);
      end else begin
        rst_low_idx++;
      end
      rst_high_idx = -1;
      if (rst_low_idx == RESET_EDGES) begin
        flush_windows();
        core_checking = 1;
      end
    end else begin
      if (rst_high_idx < 0) begin
        if (rst_low_idx >= 0)
          on_core_release(n);
        rst_high_idx = 0;
      end else if (rst_high_idx < 1000000) begin
        rst_high_idx++;
      end
      rst_low_idx = -1;
    end
    port_live = rst_high_idx >= READY_EDGE + PORT_SETTLE;
    if (rst_high_idx == 0)
      since_release = 0;
    else if (since_release >= 0 && since_release < 1000000)
      since_release++;

    // transfer at this edge
    taken = s_valid && s_ready;
    // smp_ready is unknown at power-up until the reset acts at edge RESET_EDGES, so a beat taken up to that edge is
    // lost as in a reset in traffic
    live = (rst_low_idx >= 0 && rst_low_idx <= RESET_EDGES && (since_release > READY_EDGE || since_release < 0)) ||
           rst_high_idx > READY_EDGE;
    // a beat taken at the last edge of a minimum reset is lost with the others
    if (taken && core_checking && !(rst_high_idx == 0)) begin
      if (!live)
        fail("a beat was taken while the core is in reset");
      else
        model_transfer(n, s_first, off_kind, off_pool, off_beat, rst_low_idx >= 0);
    end

    // credits returned at this edge
    while (return_due.size() > 0 && return_due[0] <= n) begin
      if (return_due[0] == n)
        credits[return_tile[0]]++;
      void'(return_due.pop_front());
      void'(return_tile.pop_front());
    end

    status_step(n);
    for (int r = 0; r < 2; r++)
      if (rv_pending[r] && rv_end[r] >= 0 && n > rv_end[r] + 1) begin
        rv_cur[r] = rv_new[r];
        rv_pending[r] = 0;
      end

    if (rst_low_idx >= RESET_EDGES)
      exp_ready = 0;
    else if (rst_low_idx >= 0)
      exp_ready = since_release >= READY_EDGE && credits[target] > 0;
    else if (rst_high_idx >= READY_EDGE)
      exp_ready = credits[target] > 0;
    else
      exp_ready = 0;

    source_step(n, taken);
    -> core_tick;
  end

  function automatic void flush_source();
    cur_active = 0;
    src_kind.delete();
    src_pool.delete();
    src_beat.delete();
    src_first.delete();
    src_len.delete();
  endfunction

  function automatic void source_step(int n, bit taken);
    if (cur_active && off_cur) begin
      if (cur_kind == ITEM_BEAT) begin
        if (taken)
          cur_active = 0;
      end else begin
        cur_left--;
        if (cur_left <= 0)
          cur_active = 0;
      end
    end
    if (n < src_junk_until) begin
      // offered while smp_ready is low, and changed in every cycle
      smp_valid <= 1'b1;
      smp_first <= rnd() & 1;
      smp_data <= noise_beat();
      off_cur = 0;
      off_kind = ITEM_JUNK;
      return;
    end
    if (!cur_active) begin
      if (src_kind.size() == 0) begin
        if (src_mode == SRC_FULL)
          push_window();
        else if (src_mode == SRC_RANDOM)
          push_random_segment();
      end
      if (src_kind.size() > 0) begin
        cur_active = 1;
        cur_kind = src_kind.pop_front();
        cur_pool = src_pool.pop_front();
        cur_beat = src_beat.pop_front();
        cur_first = src_first.pop_front();
        cur_left = src_len.pop_front();
      end
    end
    off_cur = cur_active;
    off_kind = cur_active ? cur_kind : ITEM_GAP;
    off_pool = cur_pool;
    off_beat = cur_beat;
    if (cur_active && cur_kind == ITEM_BEAT) begin
      smp_valid <= 1'b1;
      smp_first <= cur_first;
      smp_data <= beat_data(cur_pool, cur_beat);
    end else begin
      smp_valid <= 1'b0;
      smp_first <= rnd() & 1;
      smp_data <= noise_beat();
    end
  endfunction

  // register port master and monitor
  int cfg_cyc = 0;
  event cfg_tick;
  bit cfg_checking = 0;
  int cfg_low_idx = -1;
  int cfg_high_idx = -1;
  int cfg_mode = CFG_LENIENT;
  int stamp_now = 0;
  int stamp_prev = 0;
  bit prev_ack = 0;
  logic [15:0] prev_rdata = '0;
  logic [15:0] held_rdata = '0;

  bit cmd_write [$];
  logic [7:0] cmd_addr [$];
  logic [15:0] cmd_wdata [$];
  int cmd_hold [$];
  int cmd_gap [$];
  bit cmd_early [$];
  int cmd_issued = 0;
  int cmd_done = 0;
  logic [15:0] res_rdata [RECORDS];
  int res_ack_cfg [RECORDS];
  int res_ack_core [RECORDS];
  bit res_dropped [RECORDS];

  int m_state = M_RESET;
  bit m_write = 0;
  logic [7:0] m_addr = '0;
  logic [15:0] m_wdata = '0;
  int m_hold = 0;
  int m_hold_left = 0;
  bit m_early = 0;
  int m_gap_left = -1;
  int m_start = 0;
  int m_limit = ACK_LIMIT;
  int m_release_edge = -1;
  bit m_in_core_reset = 0;
  bit m_acked = 0;
  int m_id = 0;
  int ack_wait = 0;
  int fall_wait = 0;
  bit fall_pending = 0;
  bit next_write = 0;
  logic [7:0] next_addr = '0;
  logic [15:0] next_wdata = '0;
  int next_hold = 0;
  bit next_early = 0;

  function automatic int cfg_in_core(int count);
    return int'($floor(count * cfg_period / core_period));
  endfunction

  // a request that the last core reset met was either performed before it, with its acknowledge already on the way
  // back, or held and performed once after it; the latter is performed 15 cycles after the core leaves reset at the
  // earliest and its acknowledge crosses a two-flop synchronizer, so the master can't see it before this stamp
  function automatic bit performed_after_reset(int ack_stamp);
    return core_release_stamp > core_assert_stamp &&
           ack_stamp >= core_release_stamp + READY_EDGE + PORT_SETTLE + cfg_in_core(ACK_RETURN_EDGES);
  endfunction

  function automatic void expect_read(logic [7:0] addr, logic [15:0] value);
    int r;
    logic [1:0] may1;
    logic [1:0] may0;
    logic [1:0] bits;
    logic [1:0] wrong;
    string dropped;
    string abandoned;
    case (addr)
      ADDR_TAP, ADDR_SCALE: begin
        r = (addr == ADDR_TAP) ? 0 : 1;
        if (m_start <= core_assert_stamp && core_assert_stamp > 0 && !performed_after_reset(stamp_now)) begin
          // performed before the last core reset
          if (value !== 16'(rv_saved[r][0]) && !(rv_saved_both[r] && value === 16'(rv_saved[r][1])))
            fail($sformatf("register %0h read %h before a core reset, expected %h", addr, value, rv_saved[r][0]));
        end else if (stamp_prev >= core_assert_stamp && stamp_prev < core_release_stamp + READY_EDGE) begin
          if (value !== 16'(rv_saved[r][0]) && !(rv_saved_both[r] && value === 16'(rv_saved[r][1])) &&
              value !== 16'(rv_cur[r]) && value !== 16'(rv_new[r]))
            fail($sformatf("register %0h read %h in a core reset", addr, value));
        end else if (rv_pending[r] && rv_end[r] < 0) begin
          if (value === 16'(rv_new[r])) begin
            rv_end[r] = stamp_prev;
          end else if (value === 16'(rv_cur[r])) begin
            rv_pending[r] = 0;
          end else begin
            fail($sformatf("register %0h read %h, expected %h or %h", addr, value, rv_cur[r], rv_new[r]));
          end
          rv_unsure[r] = 0;
        end else if (rv_pending[r]) begin
          if (value !== 16'(rv_new[r]))
            fail($sformatf("register %0h read %h, expected %h", addr, value, rv_new[r]));
        end else if (value !== 16'(rv_cur[r])) begin
          fail($sformatf("register %0h read %h, expected %h", addr, value, rv_cur[r]));
        end
      end
      ADDR_WINDOW_LENGTH:
        if (value !== 16'(L))
          fail($sformatf("WINDOW_LENGTH read %h, expected %0d", value, L));
      ADDR_STATUS: begin
        may1 = '0;
        may0 = '0;
        for (int e = m_start - 1; e <= stamp_prev + 1; e++) begin
          may1 |= st_hist_val[e % HISTORY] | st_hist_unk[e % HISTORY];
          may0 |= ~st_hist_val[e % HISTORY] | st_hist_unk[e % HISTORY];
        end
        bits = value[1:0];
        wrong = (bits & ~may1) | (~bits & ~may0);
        if (value[15:2] !== 14'd0 || wrong !== 2'b00) begin
          dropped = may1[0] ? (may0[0] ? "either" : "1") : "0";
          abandoned = may1[1] ? (may0[1] ? "either" : "1") : "0";
          fail($sformatf("STATUS read %h, expected DROPPED %s and ABANDONED %s", value, dropped, abandoned));
        end
      end
      default:
        if (value !== 0)
          fail($sformatf("unmapped address %h read %h", addr, value));
    endcase
  endfunction

  function automatic void on_request(bit write, logic [7:0] addr, logic [15:0] wdata, int stamp);
    int r;
    if (write && (addr == ADDR_TAP || addr == ADDR_SCALE)) begin
      r = (addr == ADDR_TAP) ? 0 : 1;
      if (rv_pending[r] && rv_end[r] < 0)
        fail("bench: a write overtakes an unresolved write to the same register");
      if (rv_pending[r])
        rv_cur[r] = rv_new[r];
      rv_pending[r] = 1;
      rv_unsure[r] = 0;
      rv_new[r] = (r == 0) ? wdata[TAP_BITS-1:0] : TAP_BITS'(wdata[SCALE_BITS-1:0]);
      rv_start[r] = stamp;
      rv_end[r] = -1;
      rv_wid[r] = wid_next;
      mono_old_max[wid_next % WRITES] = -1;
      mono_new_min[wid_next % WRITES] = 32'h7fffffff;
      wid_next++;
    end
    if (write && addr == ADDR_STATUS && wdata[1:0] != 0) begin
      if (clr_open || clr_open_req)
        fail("bench: two STATUS clears overlap");
      clr_mask = wdata[1:0];
      clr_start = stamp;
      clr_open_req = 1;
    end
  endfunction

  function automatic void on_ack(bit write, logic [7:0] addr, logic [15:0] value);
    int r;
    if (verbose)
      $display("core cycle %0d: reg_ack for request %0d, data %h", stamp_prev, m_id, value);
    if (clr_unsure) begin
      clr_unsure = 0;
      clr_close_req = 1;
    end
    if (write) begin
      if (addr == ADDR_TAP || addr == ADDR_SCALE) begin
        r = (addr == ADDR_TAP) ? 0 : 1;
        if (!rv_unsure[r])
          rv_end[r] = stamp_prev;
      end
      if (addr == ADDR_STATUS && m_wdata[1:0] != 0)
        clr_close_req = 1;
    end else begin
      expect_read(addr, value);
    end
  endfunction

  // a request cut off by a register port reset
  function automatic void on_drop();
    int r;
    if (!m_write)
      return;
    if (m_addr == ADDR_TAP || m_addr == ADDR_SCALE) begin
      r = (m_addr == ADDR_TAP) ? 0 : 1;
      rv_unsure[r] = 1;
      rv_end[r] = -1;
    end
    if (m_addr == ADDR_STATUS && m_wdata[1:0] != 0)
      clr_unsure = 1;
  endfunction

  function automatic void finish_command(bit dropped);
    res_dropped[m_id % RECORDS] = dropped;
    cmd_done = m_id + 1;
  endfunction

  function automatic bit issue(int stamp);
    if (cmd_addr.size() == 0)
      return 0;
    if (m_gap_left < 0)
      m_gap_left = cmd_gap[0];
    if (m_gap_left > 0) begin
      m_gap_left--;
      return 0;
    end
    m_gap_left = -1;
    m_write = cmd_write.pop_front();
    m_addr = cmd_addr.pop_front();
    m_wdata = cmd_wdata.pop_front();
    m_hold = cmd_hold.pop_front();
    m_early = cmd_early.pop_front();
    void'(cmd_gap.pop_front());
    m_id = cmd_issued;
    cmd_issued++;
    reg_req <= 1'b1;
    reg_write <= m_write;
    reg_addr <= m_addr;
    reg_wdata <= m_wdata;
    m_start = stamp;
    m_limit = (cfg_high_idx == 0) ? ACK_LIMIT_AFTER_RESET : ACK_LIMIT;
    m_release_edge = (cfg_high_idx == 0) ? cfg_cyc : -1;
    m_in_core_reset = !port_live;
    m_acked = 0;
    res_ack_cfg[m_id % RECORDS] = -1;
    ack_wait = 0;
    if (verbose)
      $display("core cycle %0d: request %0d %s %h data %h", stamp, m_id, m_write ? "write" : "read", m_addr, m_wdata);
    on_request(m_write, m_addr, m_wdata, stamp);
    return 1;
  endfunction

  function automatic void cfg_step();
    bit s_rst;
    bit s_ack;
    bit s_req;
    logic [15:0] s_rdata;
    bit rose;
    cfg_cyc++;
    stamp_prev = stamp_now;
    stamp_now = cyc;
    s_rst = cfg_rst_n;
    s_ack = reg_ack;
    s_req = reg_req;
    s_rdata = reg_rdata;
    rose = 0;

    // the cycle that just ended
    if (cfg_checking) begin
      case (cfg_mode)
        // the reset reaches the handshake logic through its synchronizer
        CFG_LENIENT:
          if (s_ack !== 1'b1 && s_rdata !== 0)
            fail($sformatf("reg_rdata is %h while reg_ack is low", s_rdata));
        CFG_ZERO:
          if (s_ack !== 1'b0 || s_rdata !== 0)
            fail($sformatf("reg_ack %b reg_rdata %h in a register port reset", s_ack, s_rdata));
        default: begin
          if (s_ack !== 1'b1 && s_rdata !== 0)
            fail($sformatf("reg_rdata is %h while reg_ack is low", s_rdata));
          if (s_ack === 1'b1 && !prev_ack) begin
            rose = 1;
            if (m_state != M_WAIT_ACK) begin
              fail("reg_ack rose with no request waiting");
            end else begin
              if (m_write && s_rdata !== 0)
                fail($sformatf("reg_rdata is %h after a write", s_rdata));
              if (m_release_edge >= 0 && cfg_cyc - 1 - m_release_edge < 4)
                fail("reg_ack rose before the request could be taken after the register port reset");
              if (m_in_core_reset && (rst_low_idx >= 0 || stamp_prev < core_release_stamp + READY_EDGE - 1 + PORT_SETTLE))
                fail("a request that arrived in a core reset was acknowledged before the core left it");
            end
            held_rdata = s_rdata;
          end else if (s_ack === 1'b1) begin
            if (s_rdata !== held_rdata)
              fail($sformatf("reg_rdata changed from %h to %h while reg_ack is high", held_rdata, s_rdata));
            if (!(m_state == M_HOLD || m_state == M_WAIT_LOW || m_state == M_WAIT_FALL || (m_state == M_WAIT_ACK && m_acked)))
              fail("reg_ack is high with no request");
          end else if (prev_ack) begin
            if (!fall_pending)
              fail("reg_ack fell while reg_req is high");
          end
        end
      endcase
      if (cfg_mode == CFG_NORMAL) begin
        if (m_state == M_WAIT_ACK && !rose && s_ack !== 1'b1) begin
          if (port_live)
            ack_wait++;
          else
            ack_wait = 0;
          if (ack_wait == m_limit + 1)
            fail($sformatf("reg_ack did not rise within %0d cfg_clk cycles of reg_req", m_limit));
        end
        if (fall_pending && s_ack === 1'b1) begin
          if (port_live)
            fall_wait++;
          else
            fall_wait = 0;
          if (fall_wait == ACK_LIMIT + 1)
            fail("reg_ack did not fall within 8 cfg_clk cycles of reg_req falling");
        end
      end
    end
    prev_ack = (s_ack === 1'b1);
    prev_rdata = s_rdata;

    // reset phase of this edge
    if (!s_rst) begin
      if (cfg_low_idx < 0) begin
        cfg_low_idx = 0;
        if (verbose)
          $display("core cycle %0d: cfg_rst_n sampled low", stamp_now);
        if (m_state == M_WAIT_ACK && !rose) begin
          on_drop();
          finish_command(1);
        end else if (m_state == M_WAIT_ACK || m_state == M_HOLD || m_state == M_WAIT_LOW || m_state == M_WAIT_FALL) begin
          if (rose) begin
            on_ack(m_write, m_addr, s_rdata);
            res_rdata[m_id % RECORDS] = s_rdata;
            res_ack_cfg[m_id % RECORDS] = cfg_cyc;
            res_ack_core[m_id % RECORDS] = stamp_now;
          end
          if (m_state == M_WAIT_FALL) begin
            on_drop();
            finish_command(1);
          end else begin
            finish_command(0);
          end
        end
        m_state = M_RESET;
        fall_pending = 0;
        reg_req <= 1'b0;
      end else begin
        cfg_low_idx++;
      end
      cfg_high_idx = -1;
      cfg_mode = (cfg_low_idx < CFG_RESET_EDGE) ? CFG_LENIENT : CFG_ZERO;
      if (cfg_low_idx == RESET_EDGES)
        cfg_checking = 1;
      return;
    end
    if (cfg_high_idx < 0) begin
      cfg_high_idx = 0;
      if (cfg_low_idx >= 0) begin
        m_state = M_IDLE;
        m_gap_left = -1;
      end
    end else if (cfg_high_idx < 1000000) begin
      cfg_high_idx++;
    end
    cfg_low_idx = -1;
    cfg_mode = CFG_NORMAL;

    // master
    case (m_state)
      M_WAIT_ACK:
        if (rose) begin
          m_acked = 1;
          on_ack(m_write, m_addr, s_rdata);
          res_rdata[m_id % RECORDS] = s_rdata;
          res_ack_cfg[m_id % RECORDS] = cfg_cyc;
          res_ack_core[m_id % RECORDS] = stamp_now;
          if (m_hold > 0) begin
            m_state = M_HOLD;
            m_hold_left = m_hold;
          end else begin
            reg_req <= 1'b0;
            m_state = M_WAIT_LOW;
            fall_pending = 1;
            fall_wait = 0;
          end
        end
      M_HOLD: begin
        m_hold_left--;
        if (m_hold_left <= 0) begin
          reg_req <= 1'b0;
          m_state = M_WAIT_LOW;
          fall_pending = 1;
          fall_wait = 0;
        end
      end
      M_WAIT_LOW:
        if (s_ack !== 1'b1) begin
          fall_pending = 0;
          finish_command(0);
          m_state = M_IDLE;
        end else if (m_early && s_req == 1'b0 && cmd_addr.size() > 0) begin
          // the next request goes up while reg_ack is still high
          finish_command(0);
          cmd_gap[0] = 0;
          void'(issue(stamp_now));
          m_state = M_WAIT_FALL;
        end
      M_WAIT_FALL:
        if (s_ack !== 1'b1) begin
          fall_pending = 0;
          m_state = M_WAIT_ACK;
          ack_wait = 0;
        end
      default: ;
    endcase
    if (m_state == M_IDLE)
      if (issue(stamp_now))
        m_state = M_WAIT_ACK;
  endfunction

  always @(posedge cfg_clk) begin
    cfg_step();
    -> cfg_tick;
  end

  // test helpers
  task automatic wait_core(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_cfg(int count);
    repeat (count) @(cfg_tick);
  endtask

  function automatic int push_command(bit write, logic [7:0] addr, logic [15:0] wdata, int hold = 0, int gap = 0, bit early = 0);
    cmd_write.push_back(write);
    cmd_addr.push_back(addr);
    cmd_wdata.push_back(wdata);
    cmd_hold.push_back(hold);
    cmd_gap.push_back(gap);
    cmd_early.push_back(early);
    return cmd_issued + cmd_addr.size() - 1;
  endfunction

  task automatic wait_command(int id);
    int limit;
    limit = 0;
    while (cmd_done <= id) begin
      @(cfg_tick);
      limit++;
      if (limit > 400) begin
        fail("register command did not complete");
        return;
      end
    end
  endtask

  task automatic reg_write_wait(logic [7:0] addr, logic [15:0] wdata, int hold = 0);
    wait_command(push_command(1, addr, wdata, hold));
  endtask

  task automatic reg_read_wait(logic [7:0] addr, output logic [15:0] value, input int hold = 0);
    int id;
    id = push_command(0, addr, '0, hold);
    wait_command(id);
    value = res_rdata[id % RECORDS];
  endtask

  task automatic wait_port_idle();
    while (cmd_addr.size() > 0 || !(m_state == M_IDLE || m_state == M_RESET))
      @(cfg_tick);
  endtask

  task automatic wait_drained();
    int limit;
    bit busy;
    limit = 0;
    do begin
      @(core_tick);
      busy = 0;
      for (int j = 0; j < TILES; j++)
        if (slot_queue[j].size() > 0)
          busy = 1;
      limit++;
    end while (busy && limit < 4 * LAST_OUT);
  endtask

  task automatic core_reset(int low_edges);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (low_edges) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int low_edges);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (low_edges) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (rst_high_idx <= READY_EDGE)
      @(core_tick);
  endtask

  task automatic start_up(bit offer_in_reset);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    if (offer_in_reset)
      src_junk_until = 32'h7fffffff;
    repeat (RESET_EDGES + 2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (rnd_range(1, 5)) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    if (offer_in_reset) begin
      @(core_tick);
      src_junk_until = cyc + rnd_range(1, READY_EDGE - 2);
      push_window();
    end
    wait_ready();
    wait_cfg(1);
  endtask

  task automatic check_registers();
    logic [15:0] value;
    reg_read_wait(ADDR_TAP, value);
    reg_read_wait(ADDR_SCALE, value);
    reg_read_wait(ADDR_WINDOW_LENGTH, value);
    reg_read_wait(ADDR_STATUS, value);
  endtask

  task automatic clear_status();
    reg_write_wait(ADDR_STATUS, 16'h0003);
  endtask

  task automatic finish_run();
    src_mode = SRC_IDLE;
    while (src_kind.size() > 0 || cur_active)
      @(core_tick);
    wait_port_idle();
    wait_drained();
    wait_core(4);
    for (int j = 0; j < TILES; j++)
      if (slot_queue[j].size() > 0)
        fail($sformatf("slot %0d still owes %0d windows at the end", j, slot_queue[j].size()));
    $display("%s: %0d windows out, %0d beats taken, %0d dropped and %0d abandoned events, %0d register accesses, %0d core cycles",
             test_name, windows_out, transfers, events_dropped, events_abandoned, cmd_done, cyc);
    $display("FIGURE cycles %0d", cyc);
    if (windows_out == 0)
      fail("no window came out");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic logic [TAP_BITS-1:0] other_tap(logic [TAP_BITS-1:0] value);
    int i;
    i = tap_index(value);
    return taps[(i < 0 ? 0 : i + rnd_range(1, 3)) % 4];
  endfunction

  function automatic logic [SCALE_BITS-1:0] other_scale(logic [SCALE_BITS-1:0] value);
    int i;
    i = scale_index(value);
    return scales[(i < 0 ? 0 : i + rnd_range(1, 3)) % 4];
  endfunction

  // the TAP or SCALE value that the bench will have once every write is done
  function automatic logic [TAP_BITS-1:0] latest(int r);
    return rv_pending[r] ? rv_new[r] : rv_cur[r];
  endfunction

  task automatic random_register_access(bit allow_status_clear);
    int choice;
    logic [7:0] addr;
    choice = rnd_range(0, 9);
    case (choice)
      0, 1: void'(push_command(1, ADDR_TAP, {11'(rnd()), other_tap(latest(0))}, chance(20) ? rnd_range(1, 6) : 0,
                               rnd_range(0, 2), chance(15)));
      2, 3: void'(push_command(1, ADDR_SCALE, {12'(rnd()), other_scale(latest(1)[SCALE_BITS-1:0])}, chance(20) ? rnd_range(1, 6) : 0,
                               rnd_range(0, 2), chance(15)));
      4: void'(push_command(0, ADDR_TAP, '0, 0, rnd_range(0, 2)));
      5: void'(push_command(0, ADDR_SCALE, '0, 0, rnd_range(0, 2)));
      6: void'(push_command(0, ADDR_STATUS, '0, chance(30) ? rnd_range(1, 6) : 0, rnd_range(0, 2)));
      7: if (allow_status_clear)
           void'(push_command(1, ADDR_STATUS, 16'(rnd_range(1, 3)), 0, rnd_range(0, 2)));
         else
           void'(push_command(0, ADDR_WINDOW_LENGTH, '0, 0, 0));
      8: begin
        addr = 8'(rnd_range(4, 255));
        void'(push_command(chance(50), addr, 16'(rnd()), 0, rnd_range(0, 2), chance(15)));
      end
      default: void'(push_command(0, ADDR_WINDOW_LENGTH, '0, 0, rnd_range(0, 3)));
    endcase
  endtask

  // the register that a dropped write left unsure must be read before the next write to it
  task automatic resolve_unsure();
    logic [15:0] value;
    wait_port_idle();
    if (rv_unsure[0] || (rv_pending[0] && rv_end[0] < 0))
      reg_read_wait(ADDR_TAP, value);
    if (rv_unsure[1] || (rv_pending[1] && rv_end[1] < 0))
      reg_read_wait(ADDR_SCALE, value);
    if (clr_unsure)
      reg_read_wait(ADDR_STATUS, value);
  endtask

  // tests
  task automatic run_workload();
    src_mode = SRC_FULL;
    while (window_count < 64)
      @(core_tick);
    meas_cycles = 0;
    meas_symbols = 0;
    meas_active = 1;
    while (meas_cycles < 6 * (L + 16))
      @(core_tick);
    meas_active = 0;
    src_mode = SRC_IDLE;
    wait_drained();
    $display("FIGURE window_length %0d", L);
    $display("FIGURE soft_symbols %0d", meas_symbols);
    $display("FIGURE measured_cycles %0d", meas_cycles);
    $display("FIGURE worst_latency_cycles %0d", worst_latency);
    if (meas_symbols * (L + 16) < 16 * L * meas_cycles)
      fail($sformatf("%0d soft symbols in %0d cycles is short of 16L/(L+16) a cycle", meas_symbols, meas_cycles));
    if (worst_latency != 2 * L + 30)
      fail($sformatf("worst latency %0d cycles, expected %0d", worst_latency, 2 * L + 30));
  endtask

  task automatic run_regs_at_rate();
    logic [15:0] value;
    int stop_cycle;
    src_mode = SRC_FULL;
    wait_core(rnd_range(10, 40));
    stop_cycle = cyc + 2600;
    while (cyc < stop_cycle) begin
      if (chance(50))
        reg_write_wait(ADDR_TAP, {11'(rnd()), other_tap(latest(0))});
      else
        reg_write_wait(ADDR_SCALE, {12'(rnd()), other_scale(latest(1)[SCALE_BITS-1:0])});
      if (chance(25))
        reg_read_wait(chance(50) ? ADDR_TAP : ADDR_SCALE, value);
    end
    check_registers();
  endtask

  task automatic run_stalls();
    int pool;

    // gaps before every beat index, of several lengths
    for (int b = 0; b < B; b++) begin
      for (int length = 1; length <= 5; length += 2) begin
        pool = next_pool();
        for (int k = 0; k < B; k++) begin
          if (k == b)
            push_gap(length);
          push_item(ITEM_BEAT, pool, k, k == 0, 1);
        end
      end
    end
    while (src_kind.size() > 0)
      @(core_tick);

    // dense and sparse random gaps
    gap_percent = 40;
    src_mode = SRC_RANDOM;
    wait_core(500);
    gap_percent = 10;
    wait_core(400);

    // idle to drain, then full rate again
    src_mode = SRC_IDLE;
    wait_drained();
    wait_core(rnd_range(1, 9));
    src_mode = SRC_FULL;
    wait_core(300);

    // reset in traffic, with beats offered and changing while smp_ready is low
    core_reset(RESET_EDGES);
    src_junk_until = cyc + 1 + rnd_range(2, READY_EDGE);
    flush_source();
    push_window();
    wait_core(READY_EDGE + 2);
    gap_percent = 25;
    src_mode = SRC_RANDOM;
    wait_core(400);
    check_registers();
  endtask

  task automatic run_framing();
    logic [15:0] value;
    src_mode = SRC_IDLE;

    // beats before any first beat are dropped
    push_stray();
    push_stray();
    push_gap(2);
    push_stray();
    push_window();
    push_window();
    while (src_kind.size() > 0)
      @(core_tick);
    wait_core(STATUS_SLACK + 2);
    reg_read_wait(ADDR_STATUS, value);
    if (value !== 16'h0001)
      fail($sformatf("STATUS %h after dropped beats, expected 0001", value));

    // tile 0's first window restarted once, twice and three times after a reset, then full rate
    for (int restarts = 1; restarts <= 3; restarts++) begin
      src_mode = SRC_IDLE;
      wait_port_idle();
      core_reset(RESET_EDGES);
      flush_source();
      for (int k = 0; k < restarts; k++)
        push_beats(next_pool(), (k == 0) ? 1 : rnd_range(1, B - 1));
      push_window();
      src_mode = SRC_FULL;
      wait_ready();
      wait_core(2 * LAST_OUT + 64);
      reg_read_wait(ADDR_STATUS, value);
      if (value !== 16'h0002)
        fail($sformatf("STATUS %h after %0d restarts, expected 0002", value, restarts));
    end

    // a restart after every beat index, in traffic
    clear_status();
    for (int b = 1; b < B; b++) begin
      push_beats(next_pool(), b);
      push_window();
      push_beats(next_pool(), b);
      push_beats(next_pool(), B - b);
      push_window();
    end
    push_beats(next_pool(), 1);
    push_beats(next_pool(), 1);
    push_window();
    while (src_kind.size() > 0)
      @(core_tick);
    wait_core(STATUS_SLACK + 2);
    reg_read_wait(ADDR_STATUS, value);
    if (value !== 16'h0002)
      fail($sformatf("STATUS %h after restarts, expected 0002", value));

    // each bit clears alone, and a write of 0 clears nothing
    push_stray();
    push_window();
    while (src_kind.size() > 0)
      @(core_tick);
    wait_core(STATUS_SLACK + 2);
    reg_write_wait(ADDR_STATUS, 16'hfffc);
    reg_read_wait(ADDR_STATUS, value);
    if (value !== 16'h0003)
      fail($sformatf("STATUS %h, expected 0003", value));
    reg_write_wait(ADDR_STATUS, 16'h0002);
    reg_read_wait(ADDR_STATUS, value);
    if (value !== 16'h0001)
      fail($sformatf("STATUS %h after clearing ABANDONED, expected 0001", value));
    reg_write_wait(ADDR_STATUS, 16'h0001);
    reg_read_wait(ADDR_STATUS, value);
    if (value !== 16'h0000)
      fail($sformatf("STATUS %h after clearing DROPPED, expected 0000", value));

    // framing faults mixed in at rate
    stray_percent = 8;
    restart_percent = 12;
    gap_percent = 10;
    src_mode = SRC_RANDOM;
    wait_core(900);
    src_mode = SRC_FULL;
    wait_core(100);
    check_registers();
  endtask

  task automatic run_core_reset();
    logic [15:0] value;
    int limit;
    int id_scale;
    int id_tap;
    src_mode = SRC_FULL;
    wait_core(LAST_OUT + rnd_range(0, 40));

    // minimum reset with beat b taken at its first edge; the source then goes on with the beat that it holds,
    // or starts a new window
    for (int b = 0; b < B; b++) begin
      for (int fresh = 0; fresh < 2; fresh++) begin
        limit = 0;
        while (!(cur_active && cur_kind == ITEM_BEAT && cur_beat == b && rst_high_idx > READY_EDGE)) begin
          @(core_tick);
          limit++;
          if (limit > 100) begin
            fail("bench: the source never offered the beat index");
            break;
          end
        end
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (RESET_EDGES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        if (fresh) begin
          flush_source();
          push_window();
        end
        wait_core(READY_EDGE + 1 + LAST_OUT + B * TILES + rnd_range(0, 20));
        reg_read_wait(ADDR_STATUS, value);
        if (value[1] !== 1'b0)
          fail($sformatf("STATUS %h after a reset with no restart", value));
        if (value[0] !== 1'b0)
          clear_status();
      end
    end

    // requests that arrive while the core is in reset wait for it
    reg_write_wait(ADDR_SCALE, {12'h0, other_scale(SCALE_RESET)});
    reg_write_wait(ADDR_TAP, {11'h0, other_tap(5'd0)});
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(RESET_EDGES + 2);
    id_scale = push_command(0, ADDR_SCALE, '0);
    id_tap = push_command(1, ADDR_TAP, {11'h0, other_tap(5'd0)});
    wait_cfg(ACK_LIMIT + 4);
    if (cmd_done > id_scale)
      fail("a request completed while the core is in reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_command(id_tap);
    if (res_rdata[id_scale % RECORDS] !== 16'(SCALE_RESET))
      fail($sformatf("SCALE read %h after the reset, expected the reset value", res_rdata[id_scale % RECORDS]));
    reg_read_wait(ADDR_TAP, value);
    wait_core(LAST_OUT);
    check_registers();
  endtask

  task automatic run_cfg_reset();
    logic [15:0] value;
    int id;
    src_mode = SRC_FULL;
    wait_core(rnd_range(20, 60));

    // idle port, in traffic
    cfg_reset(RESET_EDGES);
    reg_read_wait(ADDR_SCALE, value);

    // every phase of a handshake, for reads and writes
    for (int phase = 0; phase < 14; phase++) begin
      for (int kind = 0; kind < 3; kind++) begin
        wait_port_idle();
        if (kind == 0)
          id = push_command(0, ADDR_TAP, '0, phase % 3);
        else if (kind == 1)
          id = push_command(1, ADDR_SCALE, {12'(rnd()), other_scale(latest(1)[SCALE_BITS-1:0])}, phase % 3);
        else
          id = push_command(1, ADDR_TAP, {11'(rnd()), other_tap(latest(0))}, phase % 3);
        while (cmd_issued <= id)
          @(cfg_tick);
        wait_cfg(phase);
        cfg_reset(RESET_EDGES);
        // the next request goes up in the first cycle after the release
        if (rv_unsure[1] || (rv_pending[1] && rv_end[1] < 0))
          id = push_command(0, ADDR_SCALE, '0);
        else
          id = push_command(0, ADDR_TAP, '0);
        wait_command(id);
        resolve_unsure();
        if (phase % 4 == 3) begin
          push_stray();
          wait_core(B * 2 + STATUS_SLACK + 2);
          reg_read_wait(ADDR_STATUS, value);
          clear_status();
        end
      end
    end
    check_registers();
    wait_core(LAST_OUT);
  endtask

  task automatic run_both_resets();
    int id;
    int variant;
    real delay;
    id = 0;
    for (int round = 0; round < 6; round++) begin
      // random start state
      src_mode = SRC_RANDOM;
      gap_percent = rnd_range(0, 30);
      restart_percent = rnd_range(0, 10);
      stray_percent = rnd_range(0, 10);
      for (int k = rnd_range(2, 6); k > 0; k--) begin
        random_register_access(0);
        wait_core(rnd_range(5, 60));
      end
      while (cmd_addr.size() > 0)
        @(cfg_tick);
      wait_cfg(rnd_range(0, 8));

      // both at minimum length: asserted together, released together, or the core released last
      variant = round % 3;
      delay = (variant == 0) ? 0.0 : (variant == 1) ? cfg_period * RESET_EDGES - core_period * 4.0
                                                     : cfg_period * RESET_EDGES - core_period * 1.5;
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      fork
        begin
          repeat (RESET_EDGES) @(posedge cfg_clk);
          @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
          // a request in the first cycle after the release
          if (rv_unsure[0] || (rv_pending[0] && rv_end[0] < 0))
            id = push_command(0, ADDR_TAP, '0);
          else if (rv_unsure[1] || (rv_pending[1] && rv_end[1] < 0))
            id = push_command(0, ADDR_SCALE, '0);
          else
            id = push_command(0, ADDR_STATUS, '0);
        end
        begin
          #(delay);
          @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (RESET_EDGES) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
          // a beat offered in the first cycle after the release
          flush_source();
          push_window();
          src_mode = SRC_FULL;
        end
      join
      wait_command(id);
      resolve_unsure();
      wait_core(LAST_OUT + 20);
      check_registers();
    end
  endtask

  // TAP values that never read back as the same word as SCALE, so that a read answered with another
  // register's data is seen
  function automatic logic [TAP_BITS-1:0] distinct_tap(logic [TAP_BITS-1:0] current, bit nonzero);
    logic [TAP_BITS-1:0] value;
    do
      value = taps[rnd_range(0, 3)];
    while (value == current || (nonzero && value == '0) || value == latest(1));
    return value;
  endfunction

  function automatic logic [SCALE_BITS-1:0] distinct_scale(logic [SCALE_BITS-1:0] current);
    logic [SCALE_BITS-1:0] value;
    do
      value = scales[rnd_range(0, 3)];
    while (value == current || TAP_BITS'(value) == rv_cur[0] || TAP_BITS'(value) == rv_new[0]);
    return value;
  endfunction

  int met_before = 0;
  int met_after = 0;
  int met_dropped = 0;
  int met_written = 0;

  // returns at the cfg_clk edge that raises reg_req
  task automatic raise_tap_transfer(bit write, logic [TAP_BITS-1:0] value, output int id, output string name);
    if (write) begin
      id = push_command(1, ADDR_TAP, {11'(rnd()), value}, TRANSFER_HOLD);
      name = "write";
    end else begin
      id = push_command(0, ADDR_TAP, '0, TRANSFER_HOLD);
      name = "read";
    end
    while (cmd_issued <= id)
      @(cfg_tick);
  endtask

  // cfg_rst_n alone, sampled low offset + 1 cfg_clk edges after the edge that raises reg_req. A request still in
  // progress is dropped, and a TAP write that reached the core may have taken effect. The next request goes up in
  // the first cycle after the release; it is taken at edge 4 at the earliest and its acknowledge returns through a
  // two-flop synchronizer, so reg_ack is seen at edge 7 at the earliest and edge 13 at the latest, and a stale
  // acknowledge shows as an earlier reg_ack or as another register's data.
  task automatic cfg_reset_in_transfer(bit write, int offset, bit next_write, output bit ended);
    logic [TAP_BITS-1:0] tap_before;
    logic [TAP_BITS-1:0] tap_written;
    logic [SCALE_BITS-1:0] scale_before;
    logic [SCALE_BITS-1:0] scale_written;
    logic [15:0] value;
    int met;
    int id;
    int release_edge;
    int seen;
    int earliest;
    int latest_edge;
    string name;
    string where;
    resolve_unsure();
    wait_port_idle();
    if (latest(0) == latest(1))
      reg_write_wait(ADDR_SCALE, {12'h0, distinct_scale(latest(1)[SCALE_BITS-1:0])});
    tap_before = latest(0);
    scale_before = latest(1)[SCALE_BITS-1:0];
    tap_written = distinct_tap(tap_before, 0);

    // the transfer that the reset meets
    raise_tap_transfer(write, tap_written, met, name);
    where = $sformatf("cfg_rst_n sampled low at cfg_clk edge %0d of a TAP %s", offset + 1, name);
    wait_cfg(offset);
    ended = cmd_done > met;
    cfg_reset(RESET_EDGES);
    if (res_dropped[met % RECORDS])
      met_dropped++;
    else
      met_before++;

    // the next request
    release_edge = cfg_cyc + 1;
    scale_written = distinct_scale(scale_before);
    if (next_write)
      id = push_command(1, ADDR_SCALE, {12'(rnd()), scale_written});
    else
      id = push_command(0, ADDR_SCALE, '0);
    wait_command(id);
    seen = res_ack_cfg[id % RECORDS] - release_edge;
    earliest = FIRST_TAKE_EDGE + ACK_RETURN_EDGES + 1;
    latest_edge = ACK_LIMIT_AFTER_RESET + 1;
    if (res_ack_cfg[id % RECORDS] < 0 || seen < earliest || seen > latest_edge)
      fail($sformatf("%s: the next request's reg_ack was seen at edge %0d after the release, expected %0d to %0d", where,
                     seen, earliest, latest_edge));
    if (next_write) begin
      reg_read_wait(ADDR_SCALE, value);
      if (value !== 16'(scale_written))
        fail($sformatf("%s: SCALE read %h after the next request wrote %h", where, value, 16'(scale_written)));
    end else if (res_rdata[id % RECORDS] !== 16'(scale_before)) begin
      fail($sformatf("%s: the next request read SCALE as %h, expected %h", where, res_rdata[id % RECORDS],
                     16'(scale_before)));
    end

    // the dropped request, as it left TAP
    reg_read_wait(ADDR_TAP, value);
    if (write && value === 16'(tap_written) && res_dropped[met % RECORDS])
      met_written++;
    if (value !== 16'(tap_before) && !(write && value === 16'(tap_written)))
      fail($sformatf("%s: TAP read %h, expected %h%s", where, value, 16'(tap_before),
                     write ? $sformatf(" or the written %h", 16'(tap_written)) : ""));
  endtask

  // core_rst_n alone at its minimum length, sampled low delay + 1 core edges after the cfg_clk edge that raises
  // reg_req. An access whose acknowledge reached the port before the reset is not performed again, so a read
  // returns TAP as it was and a write is lost with the reset. Any other is held and performed once after the
  // reset, on the registers at their reset values. The next request reads a register whose value differs from
  // the last data that the port returned and from a write's zero, so that a stale acknowledge is seen: SCALE,
  // never written here and 8 after the reset, after a read of TAP, and WINDOW_LENGTH after a write.
  task automatic core_reset_in_transfer(bit write, int delay, output bit ended);
    logic [TAP_BITS-1:0] tap_before;
    logic [TAP_BITS-1:0] tap_written;
    logic [15:0] value;
    logic [15:0] want;
    int id;
    bit after;
    string name;
    string where;
    string source;
    resolve_unsure();
    wait_port_idle();
    while (!port_live)
      @(core_tick);
    tap_before = latest(0);
    if (!write && tap_before == '0) begin
      tap_before = distinct_tap(tap_before, 1);
      reg_write_wait(ADDR_TAP, {11'h0, tap_before});
    end
    tap_written = distinct_tap(tap_before, 1);

    // the transfer that the reset meets
    raise_tap_transfer(write, tap_written, id, name);
    where = $sformatf("core_rst_n sampled low at core edge %0d of a TAP %s", delay + 1, name);
    wait_core(delay);
    ended = cmd_done > id;
    core_reset(RESET_EDGES);
    flush_source();
    push_window();
    wait_core(1);
    wait_command(id);
    after = performed_after_reset(res_ack_core[id % RECORDS]);
    if (after) begin
      met_after++;
      source = "an access after";
    end else begin
      met_before++;
      source = "an access before";
    end
    if (verbose)
      $display("%s: reg_ack seen at core cycle %0d, reset released at %0d, so from %s it", where,
               res_ack_core[id % RECORDS], core_release_stamp, source);
    if (!write) begin
      want = after ? 16'h0000 : 16'(tap_before);
      if (res_rdata[id % RECORDS] !== want)
        fail($sformatf("%s: read %h, expected %h as reg_ack came from %s the reset", where, res_rdata[id % RECORDS],
                       want, source));
    end

    // the next request
    if (write) begin
      reg_read_wait(ADDR_WINDOW_LENGTH, value);
      if (value !== 16'(L))
        fail($sformatf("%s: the next request read WINDOW_LENGTH as %h, expected %h", where, value, 16'(L)));
      reg_read_wait(ADDR_TAP, value);
      want = after ? 16'(tap_written) : 16'h0000;
      if (value !== want)
        fail($sformatf("%s: TAP read %h, expected %h as reg_ack came from %s the reset", where, value, want, source));
    end else begin
      reg_read_wait(ADDR_SCALE, value);
      if (value !== 16'(SCALE_RESET))
        fail($sformatf("%s: the next request read SCALE as %h, expected %h", where, value, 16'(SCALE_RESET)));
    end
  endtask

  // from the edge that raises reg_req on, until the reset meets a port whose transfers have ended
  task automatic run_transfer_cfg_reset();
    bit ended [2];
    int offset;
    src_mode = SRC_FULL;
    wait_core(rnd_range(20, 60));
    ended = '{0, 0};
    for (offset = 0; !(ended[0] && ended[1]) && offset < TRANSFER_EDGES_MAX; offset++)
      for (int write = 0; write < 2; write++)
        cfg_reset_in_transfer(write, offset, (offset + write) % 2 == 1, ended[write]);
    if (offset == TRANSFER_EDGES_MAX)
      fail("bench: the register transfer never ended");
    check_registers();
    wait_core(LAST_OUT);
    $display("%s: %0d transfers met by cfg_rst_n, %0d dropped (%0d writes of them took effect) and %0d acknowledged before it",
             test_name, met_dropped + met_before, met_dropped, met_written, met_before);
  endtask

  task automatic report_core_points();
    $display("%s: %0d transfers met by core_rst_n, %0d acknowledged from before it and %0d performed after it",
             test_name, met_before + met_after, met_before, met_after);
  endtask

  // one core cycle in each cfg_clk cycle of the transfer, a different one for each edge and direction, until the
  // reset meets a port whose transfers have ended
  task automatic run_transfer_core_reset();
    bit ended [2];
    int ratio;
    int edge_index;
    ratio = cfg_in_core(1);
    src_mode = SRC_FULL;
    wait_core(rnd_range(20, 60));
    ended = '{0, 0};
    for (edge_index = 0; !(ended[0] && ended[1]) && edge_index < TRANSFER_EDGES_MAX; edge_index++)
      for (int write = 0; write < 2; write++)
        core_reset_in_transfer(write, cfg_in_core(edge_index) + (4 * edge_index + 5 * write) % ratio, ended[write]);
    if (edge_index == TRANSFER_EDGES_MAX)
      fail("bench: the register transfer never ended");
    check_registers();
    wait_core(LAST_OUT);
    report_core_points();
  endtask

  // every core cycle from the first cfg_clk edge that can take the request to the second after it, in which the
  // acknowledge crosses back, reads and writes in turn
  task automatic run_crossing_core_reset();
    bit ended;
    int ratio;
    ratio = cfg_in_core(1);
    src_mode = SRC_FULL;
    wait_core(rnd_range(20, 60));
    for (int delay = ratio; delay < 3 * ratio; delay++)
      core_reset_in_transfer(delay % 2, delay, ended);
    check_registers();
    wait_core(LAST_OUT);
    report_core_points();
  endtask

  task automatic run_reg_protocol();
    logic [15:0] value;
    int id;
    logic [7:0] unmapped [14] = '{8'h04, 8'h05, 8'h0f, 8'h10, 8'h20, 8'h40, 8'h41, 8'h42, 8'h43, 8'h80, 8'h81, 8'h83, 8'hc0, 8'hff};
    src_mode = SRC_FULL;
    wait_core(rnd_range(5, 30));

    // reset values and the read-only register
    check_registers();
    reg_write_wait(ADDR_WINDOW_LENGTH, 16'hffff);
    reg_write_wait(ADDR_WINDOW_LENGTH, 16'h0000);
    reg_read_wait(ADDR_WINDOW_LENGTH, value);

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      reg_read_wait(unmapped[i], value);
      reg_write_wait(unmapped[i], 16'hffff);
    end
    check_registers();

    // bits above a field are ignored
    reg_write_wait(ADDR_TAP, {11'h7ff, other_tap(5'd0)});
    reg_read_wait(ADDR_TAP, value);
    reg_write_wait(ADDR_SCALE, {12'hfff, other_scale(SCALE_RESET)});
    reg_read_wait(ADDR_SCALE, value);

    // a request held high after reg_ack is performed once
    reg_read_wait(ADDR_SCALE, value, 25);
    src_mode = SRC_IDLE;
    push_stray();
    push_window();
    wait_core(30);
    reg_read_wait(ADDR_STATUS, value);
    if (value !== 16'h0001)
      fail($sformatf("STATUS %h, expected 0001", value));
    id = push_command(1, ADDR_STATUS, 16'h0001, 30);
    while (!(cmd_issued > id && m_id == id && m_acked))
      @(cfg_tick);
    wait_cfg(2);
    push_stray();
    push_window();
    wait_command(id);
    wait_core(STATUS_SLACK + 2);
    reg_read_wait(ADDR_STATUS, value);
    if (value !== 16'h0001)
      fail($sformatf("STATUS %h: a clear held high ran again over a later event", value));

    push_beats(next_pool(), 2);
    push_window();
    wait_core(30);
    id = push_command(1, ADDR_STATUS, 16'h0003, 20);
    while (!(cmd_issued > id && m_id == id && m_acked))
      @(cfg_tick);
    wait_cfg(2);
    push_beats(next_pool(), 1);
    push_window();
    wait_command(id);
    wait_core(STATUS_SLACK + 2);
    reg_read_wait(ADDR_STATUS, value);
    if (value !== 16'h0002)
      fail($sformatf("STATUS %h, expected 0002 after a held clear", value));
    clear_status();

    // back-to-back requests
    src_mode = SRC_FULL;
    void'(push_command(1, ADDR_SCALE, {12'h0, other_scale(latest(1)[SCALE_BITS-1:0])}));
    void'(push_command(0, ADDR_SCALE, '0));
    void'(push_command(1, ADDR_TAP, {11'h0, other_tap(latest(0))}));
    void'(push_command(0, ADDR_TAP, '0));
    void'(push_command(0, ADDR_WINDOW_LENGTH, '0));
    void'(push_command(0, ADDR_STATUS, '0));
    void'(push_command(0, 8'h44, '0));
    id = push_command(0, ADDR_TAP, '0);
    wait_command(id);

    // requests that go up while reg_ack is still high
    void'(push_command(1, ADDR_SCALE, {12'h0, other_scale(latest(1)[SCALE_BITS-1:0])}, 0, 0, 1));
    void'(push_command(0, ADDR_SCALE, '0, 0, 0, 1));
    void'(push_command(1, ADDR_STATUS, 16'h0003, 0, 0, 1));
    void'(push_command(1, ADDR_TAP, {11'h0, other_tap(latest(0))}, 0, 0, 1));
    id = push_command(0, ADDR_TAP, '0);
    wait_command(id);

    // random requests
    for (int k = 0; k < 24; k++)
      random_register_access(1);
    wait_port_idle();
    check_registers();
  endtask

  task automatic run_random();
    int stop_cycle;
    int action;
    stop_cycle = cyc + 3200;
    src_mode = SRC_RANDOM;
    while (cyc < stop_cycle) begin
      gap_percent = rnd_range(0, 35);
      restart_percent = rnd_range(0, 12);
      stray_percent = rnd_range(0, 8);
      src_mode = chance(20) ? SRC_FULL : SRC_RANDOM;
      action = rnd_range(0, 19);
      if (action < 12) begin
        random_register_access(1);
        wait_core(rnd_range(10, 120));
      end else if (action < 14) begin
        wait_port_idle();
        core_reset(RESET_EDGES + (chance(30) ? rnd_range(1, 20) : 0));
        wait_core(rnd_range(0, 100));
      end else if (action < 16) begin
        if (chance(50))
          random_register_access(1);
        while (cmd_addr.size() > 0)
          @(cfg_tick);
        wait_cfg(rnd_range(0, 6));
        cfg_reset(RESET_EDGES + (chance(30) ? rnd_range(1, 3) : 0));
        resolve_unsure();
      end else if (action < 17) begin
        while (cmd_addr.size() > 0)
          @(cfg_tick);
        fork
          cfg_reset(RESET_EDGES);
          core_reset(RESET_EDGES);
        join
        resolve_unsure();
      end else begin
        wait_core(rnd_range(50, 300));
      end
    end
    resolve_unsure();
    check_registers();
  endtask

  // watchdog
  initial begin
    #(60000.0);
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = test_name.len() * 7919 + 17;
    rng_state = 32'(seed) * 32'h9e3779b9 ^ 32'h5bd1e995;
    if (rng_state == 0)
      rng_state = 32'h1;
    cfg_phase = 0.5 + 0.1 * rnd_range(0, 90);
    if (test_name == "cfg_reset" || test_name == "transfer_cfg_reset" || test_name == "random")
      cfg_period = 10.037;
    foreach (credits[i]) credits[i] = 2;
    foreach (st_hist_val[i]) st_hist_val[i] = '0;
    foreach (st_hist_unk[i]) st_hist_unk[i] = 2'b11;
    st_settle[0] = -1;
    st_settle[1] = -1;
    st_last_event[0] = -1000;
    st_last_event[1] = -1000;
    rv_cur[0] = '0;
    rv_cur[1] = TAP_BITS'(SCALE_RESET);
    rv_new = rv_cur;
    rv_pending = '{0, 0};
    rv_unsure = '{0, 0};
    rv_start = '{0, 0};
    rv_end = '{-1, -1};
    rv_wid = '{0, 0};
    foreach (mono_old_max[i]) mono_old_max[i] = -1;
    foreach (mono_new_min[i]) mono_new_min[i] = 32'h7fffffff;
    for (int i = 0; i < SCAN_CHAINS; i += 32)
      scan_in = (scan_in << 32) | SCAN_CHAINS'(rnd());
    load_vectors();
    start_up(test_name == "stalls");
    case (test_name)
      "workload": run_workload();
      "regs_at_rate": run_regs_at_rate();
      "stalls": run_stalls();
      "framing": run_framing();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_resets": run_both_resets();
      "transfer_cfg_reset": run_transfer_cfg_reset();
      "transfer_core_reset": run_transfer_core_reset();
      "crossing_core_reset": run_crossing_core_reset();
      "reg_protocol": run_reg_protocol();
      "random": run_random();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
