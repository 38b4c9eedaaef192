`timescale 1ns / 1ps

module snook_tile_tb;

  import snook_pkg::*;

  localparam int L = WINDOW_LEN;
  localparam int B = WINDOW_BEATS;
  localparam int POOL = 64;
  localparam int LINES = POOL * 16;
  localparam int SWEEP = 192;
  localparam int WINDOW_BITS = WINDOW_SAMPLES * SAMPLE_BITS;
  localparam int PADDED_BITS = WINDOW_BEATS * BEAT_BITS;
  localparam int LINE_BITS = WINDOW_LEN * SYMBOL_LLR_BITS;

  // schedule, in cycles after c, the cycle in which the last beat is at the ports
  localparam int OUT_LAST = 2 * L + 26;
  localparam int CREDIT_AT = 2 * L + 14;
  localparam int CREDIT_TO_BEAT = 4;
  localparam int SPACING = L + 16;

  localparam int RECORDS = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int NEVER = 32'h3fffffff;

  localparam int EARLY = 0;
  localparam int PACKED = 1;
  localparam int SPREAD = 2;
  localparam int BURST = 3;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [BEAT_BITS-1:0] win_data = '0;
  logic [BEAT_INDEX_BITS-1:0] win_beat = '0;
  logic [TAP_BITS-1:0] win_tap = '0;
  logic [SCALE_BITS-1:0] win_scale = '0;
  logic win_write = 1'b0;
  logic win_credit;
  logic out_valid;
  logic [TAG_BITS-1:0] out_tag;
  logic [POS_BITS-1:0] out_pos;
  logic [SYMBOL_LLR_BITS-1:0] out_llr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  snook_tile dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .win_data   (win_data),
    .win_beat   (win_beat),
    .win_tap    (win_tap),
    .win_scale  (win_scale),
    .win_write  (win_write),
    .win_credit (win_credit),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_pos    (out_pos),
    .out_llr    (out_llr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run control
  string test_name = "";
  int seed = 0;
  int errors = 0;
  int cyc = 0;
  logic [31:0] rng_state = 32'h1;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR in cycle %0d: %s", cyc - 1, message);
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

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // vectors
  // sweep windows follow the pool, and their LLR lines follow the pool's
  logic [WINDOW_BITS-1:0] windows [POOL + SWEEP];
  logic [LINE_BITS-1:0] llr_lines [LINES + SWEEP];
  logic [TAP_BITS-1:0] taps [4];
  logic [SCALE_BITS-1:0] scales [4];
  logic [15:0] sweep_settings [SWEEP];

  task automatic load_vectors();
    string folder;
    int file;
    folder = (L == 48) ? "tests/cases/l48" : "tests/cases/l64";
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
    foreach (sweep_settings[i]) sweep_settings[i] = '1;
    $readmemh({folder, "/sweep_windows.hex"}, windows, POOL);
    $readmemh({folder, "/sweep_settings.hex"}, sweep_settings);
    $readmemh({folder, "/sweep_llr.hex"}, llr_lines, LINES);
    if (windows[POOL-1] == '0 || llr_lines[LINES-1] == '0)
      fail("the vectors are incomplete");
    if (windows[POOL+SWEEP-1] == '0 || llr_lines[LINES+SWEEP-1] == '0 || sweep_settings[SWEEP-1] === '1)
      fail("the sweep vectors are incomplete");
  endtask

  function automatic logic [BEAT_BITS-1:0] noise_beat();
    logic [BEAT_BITS-1:0] value;
    for (int i = 0; i < BEAT_BITS; i += 32)
      value[i +: 32] = rnd();
    return value;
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

  // clock
  real period = 1.111;
  real high_time;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    high_time = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_time) core_clk = 1'b1;
      #(period - high_time) core_clk = 1'b0;
    end
  end

  // beats by cycle, in cycle order
  int sched_cycle [$];
  int sched_pool [$];
  int sched_beat [$];
  int sched_tap [$];
  int sched_scale [$];

  // rst_n is low in cycles reset_from to reset_to - 1; in the first cycle of reset the outputs may show either
  // their scheduled values or their reset values
  int reset_from = 0;
  int reset_to = 6;
  int lenient_cycle = -1;

  // windows that complete, with their expected results
  // rec_c is the cycle c of the schedule, delayed where the window waits for the forward pass
  int rec_c [RECORDS];
  int rec_line [RECORDS];
  int rec_tag [RECORDS];
  int rec_kill [RECORDS];
  int rec_head = 0;
  int rec_tail = 0;
  int windows_out = 0;
  int credits_seen = 0;
  int beats_sent = 0;
  int windows_waited = 0;

  // planning state since the last reset
  int plan_next = 0;
  int plan_last_c = -NEVER;
  int plan_count = 0;
  int token_free [$];

  function automatic void schedule_beat(int cycle, int pool, int beat, int tap, int scale);
    if (sched_cycle.size() > 0 && sched_cycle[$] >= cycle)
      fail("bench: beats out of order");
    sched_cycle.push_back(cycle);
    sched_pool.push_back(pool);
    sched_beat.push_back(beat);
    sched_tap.push_back(tap);
    sched_scale.push_back(scale);
  endfunction

  // tap, scale and LLR line of a pool window, drawn at random, or of a sweep window, from its settings
  function automatic void pick_settings(int pick, output int tap, output int scale, output int line);
    int tap_index;
    int scale_index;
    if (pick >= POOL) begin
      tap = int'(sweep_settings[pick-POOL][4:0]);
      scale = int'(sweep_settings[pick-POOL][11:8]);
      line = LINES + pick - POOL;
    end else begin
      tap_index = rnd_range(0, 3);
      scale_index = rnd_range(0, 3);
      tap = int'(taps[tap_index]);
      scale = int'(scales[scale_index]);
      line = pick * 16 + tap_index * 4 + scale_index;
    end
  endfunction

  // one window, after restarts of random lengths; EARLY puts beat 0 on the first cycle that a bank is free and
  // the last beat on the first cycle that the spacing of forward passes allows, PACKED sends the beats back to
  // back as the top does at full rate, SPREAD leaves random gaps between them, and BURST sends the beats as soon
  // as a bank is free, so that the window may complete before the spacing allows and wait
  function automatic void plan_window(int mode, int extra, int gap, int restarts = 0, int pick = -1);
    int lengths [4];
    int total;
    int first;
    int cursor;
    int c;
    int start;
    int pool;
    int tap;
    int scale;
    int line;
    total = B;
    for (int k = 0; k < restarts; k++) begin
      lengths[k] = rnd_range(1, B - 1);
      total += lengths[k];
    end
    first = max2(plan_next + gap, token_free.pop_front());
    c = first + total - 1;
    if (mode != BURST)
      c = max2(c, plan_last_c + SPACING + extra);
    if (mode == PACKED)
      first = c - total + 1;
    cursor = first;
    for (int k = 0; k < restarts; k++) begin
      pool = rnd_range(0, POOL - 1);
      pick_settings(pool, tap, scale, line);
      for (int b = 0; b < lengths[k]; b++) begin
        schedule_beat(cursor, pool, b, tap, scale);
        cursor += (mode == SPREAD && chance(40)) ? rnd_range(2, 4) : 1;
      end
    end
    pool = (pick >= 0) ? pick : rnd_range(0, POOL - 1);
    pick_settings(pool, tap, scale, line);
    for (int b = 0; b < B - 1; b++) begin
      schedule_beat(cursor, pool, b, tap, scale);
      cursor += (mode == SPREAD && chance(40)) ? rnd_range(2, 4) : 1;
    end
    c = max2(c, cursor);
    schedule_beat(c, pool, B - 1, tap, scale);

    // the forward pass starts no earlier than SPACING cycles after the previous one
    start = max2(c, plan_last_c + SPACING);
    if (start > c)
      windows_waited++;
    rec_c[rec_tail % RECORDS] = start;
    rec_line[rec_tail % RECORDS] = line;
    rec_tag[rec_tail % RECORDS] = plan_count % 16;
    rec_kill[rec_tail % RECORDS] = NEVER;
    rec_tail++;
    plan_count++;
    plan_last_c = start;
    plan_next = c + 1;
    token_free.push_back(start + CREDIT_AT + CREDIT_TO_BEAT);
  endfunction

  // rst_n low in cycles from to from + length - 1; the tile is in reset from the next cycle on
  function automatic void plan_reset(int from, int length);
    while (sched_cycle.size() > 0 && sched_cycle[$] >= from) begin
      void'(sched_cycle.pop_back());
      void'(sched_pool.pop_back());
      void'(sched_beat.pop_back());
      void'(sched_tap.pop_back());
      void'(sched_scale.pop_back());
    end
    reset_from = from;
    reset_to = from + length;
    lenient_cycle = from + 1;
    for (int r = rec_head; r < rec_tail; r++)
      if (rec_kill[r % RECORDS] > from + 1)
        rec_kill[r % RECORDS] = from + 1;
    // the tile is still in reset in the first cycle with rst_n high
    plan_next = reset_to + 1;
    plan_last_c = -NEVER;
    plan_count = 0;
    token_free.delete();
    token_free.push_back(plan_next);
    token_free.push_back(plan_next);
  endfunction

  // driver and monitor
  always @(posedge core_clk) begin : monitor
    int t;
    int r;
    int p;
    bit exp_valid;
    bit exp_credit;
    logic [TAG_BITS-1:0] exp_tag;
    logic [POS_BITS-1:0] exp_pos;
    logic [SYMBOL_LLR_BITS-1:0] exp_llr;
    bit normal;
    bit zero;
    cyc = cyc + 1;
    t = cyc - 1;

    // the cycle that just ended
    if (t >= 2) begin
      exp_valid = 0;
      exp_credit = 0;
      exp_tag = '0;
      exp_pos = '0;
      exp_llr = '0;
      while (rec_head < rec_tail && rec_c[rec_head % RECORDS] + OUT_LAST < t - 1)
        rec_head++;
      for (int k = rec_head; k < rec_tail; k++) begin
        r = k % RECORDS;
        if (t > rec_kill[r])
          continue;
        p = rec_c[r] + OUT_LAST - t;
        if (p >= 0 && p < L) begin
          if (exp_valid)
            fail("bench: two windows due in one cycle");
          exp_valid = 1;
          exp_tag = TAG_BITS'(rec_tag[r]);
          exp_pos = POS_BITS'(p);
          exp_llr = llr_lines[rec_line[r]][SYMBOL_LLR_BITS*p +: SYMBOL_LLR_BITS];
          if (p == 0 && out_valid === 1'b1)
            windows_out++;
        end
        if (rec_c[r] + CREDIT_AT == t)
          exp_credit = 1;
      end
      normal = out_valid === exp_valid && out_tag === exp_tag && out_pos === exp_pos && out_llr === exp_llr;
      zero = out_valid === 1'b0 && out_tag === '0 && out_pos === '0 && out_llr === '0;
      if (!(normal || (t == lenient_cycle && zero)))
        fail($sformatf("slot shows valid %b tag %0d position %0d LLRs %h, expected valid %b tag %0d position %0d LLRs %h",
                       out_valid, out_tag, out_pos, out_llr, exp_valid, exp_tag, exp_pos, exp_llr));
      if (!(win_credit === exp_credit || (t == lenient_cycle && win_credit === 1'b0)))
        fail($sformatf("win_credit is %b, expected %b", win_credit, exp_credit));
      if (win_credit === 1'b1)
        credits_seen++;
    end

    // inputs for the cycle that starts now
    rst_n <= !(cyc >= reset_from && cyc < reset_to);
    while (sched_cycle.size() > 0 && sched_cycle[0] < cyc) begin
      fail("bench: a beat was planned too late");
      void'(sched_cycle.pop_front());
      void'(sched_pool.pop_front());
      void'(sched_beat.pop_front());
      void'(sched_tap.pop_front());
      void'(sched_scale.pop_front());
    end
    if (sched_cycle.size() > 0 && sched_cycle[0] == cyc) begin
      win_write <= 1'b1;
      win_beat <= BEAT_INDEX_BITS'(sched_beat[0]);
      win_data <= beat_data(sched_pool[0], sched_beat[0]);
      // only beat 0 loads the tap and scale
      win_tap <= (sched_beat[0] == 0) ? TAP_BITS'(sched_tap[0]) : TAP_BITS'(rnd());
      win_scale <= (sched_beat[0] == 0) ? SCALE_BITS'(sched_scale[0]) : SCALE_BITS'(rnd());
      beats_sent++;
      void'(sched_cycle.pop_front());
      void'(sched_pool.pop_front());
      void'(sched_beat.pop_front());
      void'(sched_tap.pop_front());
      void'(sched_scale.pop_front());
    end else begin
      win_write <= 1'b0;
      win_beat <= BEAT_INDEX_BITS'(rnd());
      win_data <= noise_beat();
      win_tap <= TAP_BITS'(rnd());
      win_scale <= SCALE_BITS'(rnd());
    end
  end

  task automatic wait_until(int cycle);
    while (cyc < cycle)
      @(posedge core_clk);
  endtask

  // plan ahead while keeping the schedule short enough that a reset can cut it
  task automatic keep_planned(int horizon);
    while (plan_next > cyc + horizon)
      @(posedge core_clk);
  endtask

  task automatic finish_run();
    int last;
    last = cyc;
    for (int r = rec_head; r < rec_tail; r++)
      if (rec_kill[r % RECORDS] == NEVER && rec_c[r % RECORDS] + OUT_LAST + 3 > last)
        last = rec_c[r % RECORDS] + OUT_LAST + 3;
    wait_until(last);
    if (sched_cycle.size() > 0)
      fail("bench: beats left over");
    $display("%s: %0d windows out, %0d beats, %0d credit pulses, %0d windows waited, %0d cycles", test_name, windows_out,
             beats_sent, credits_seen, windows_waited, cyc);
    $display("FIGURE cycles %0d", cyc);
    if (windows_out == 0)
      fail("no window came out");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic run_full_rate();
    for (int k = 0; k < 140; k++) begin
      keep_planned(3 * SPACING);
      plan_window(EARLY, 0, 0);
    end
  endtask

  task automatic run_restart();
    int restarts;
    for (int k = 0; k < 108; k++) begin
      keep_planned(3 * SPACING);
      restarts = (k % 4 == 3) ? 0 : 1 + k % 3;
      plan_window(k % 3, (k % 5 == 0) ? rnd_range(0, 30) : 0, 0, restarts);
    end
  endtask

  task automatic run_reset();
    int c;
    int point;
    int length;
    int lengths [4] = '{1, 2, 3, 6};
    plan_window(EARLY, 0, 0);
    plan_window(EARLY, 0, 0);
    for (int k = 0; k < 3 * (12 + B); k++) begin
      // one window more, then a reset somewhere in its life: at a beat, in the forward pass, in the backward
      // pass, at its credit pulse or while it is read out
      plan_window((k % (12 + B) < B || k % 2 == 1) ? PACKED : EARLY, 0, 0);
      c = plan_last_c;
      if (k % (12 + B) < B)
        point = c - (B - 1) + k % (12 + B);
      else
        case (k % (12 + B) - B)
          0: point = c + 1;
          1: point = c + 12;
          2: point = c + L + 4;
          3: point = c + L + 30;
          4: point = c + CREDIT_AT - 1;
          5: point = c + CREDIT_AT;
          6: point = c + CREDIT_AT + 1;
          7: point = c + CREDIT_AT + CREDIT_TO_BEAT;
          8: point = c + OUT_LAST - L / 2;
          9: point = c + OUT_LAST;
          10: point = c + SPACING - 1;
          default: point = c + OUT_LAST + 1;
        endcase
      length = lengths[(k + k / (12 + B)) % 4];
      wait_until(point - 3);
      plan_reset(point, length);
      // two windows as early as the tile allows, then one more
      plan_window(EARLY, 0, 0);
      plan_window(EARLY, 0, 0);
      plan_window(PACKED, 0, 0);
      keep_planned(SPACING);
    end
    for (int k = 0; k < 4; k++)
      plan_window(EARLY, 0, 0);
  endtask

  task automatic run_credit_edge();
    int mode;
    for (int k = 0; k < 132; k++) begin
      keep_planned(3 * SPACING);
      mode = (k % 3 == 2) ? PACKED : EARLY;
      case (k % 6)
        0, 1, 2: plan_window(mode, 0, 0);
        3: plan_window(mode, 1, 0);
        4: plan_window(mode, rnd_range(0, SPACING), 0);
        default: plan_window(mode, 0, rnd_range(0, 3 * SPACING));
      endcase
    end
  endtask

  task automatic run_tap_sweep();
    for (int k = 0; k < SWEEP; k++) begin
      keep_planned(3 * SPACING);
      plan_window(k % 3, 0, 0, 0, POOL + k);
    end
  endtask

  // windows that complete before the previous forward pass ends, with a reset now and then while one waits
  task automatic run_burst();
    int c;
    int wait_cycles;
    for (int k = 0; k < 150; k++) begin
      keep_planned(3 * SPACING);
      case (k % 6)
        0, 1: plan_window(BURST, 0, 0);
        2: plan_window(PACKED, -rnd_range(1, SPACING), 0);
        3: plan_window(EARLY, -1, 0);
        4: plan_window(PACKED, -rnd_range(1, 20), 0, 1 + k % 2);
        default: plan_window(EARLY, 0, rnd_range(0, 8));
      endcase
      c = sched_cycle[$];
      wait_cycles = plan_last_c - c;
      if (k % 25 == 24 && wait_cycles > 0) begin
        wait_until(c - 3);
        plan_reset(c + rnd_range(0, wait_cycles), 1 + k % 2);
        plan_window(BURST, 0, 0);
        plan_window(BURST, 0, 0);
      end
    end
  endtask

  // one-cycle resets across the life of a window, in the forward pass, while the store is written, in the
  // backward pass and while the LLRs leave, each followed by windows sent as early as the tile allows
  task automatic run_short_reset();
    int c;
    int offset;
    for (int k = 0; k < 48; k++) begin
      plan_window((k % 2 == 0) ? EARLY : PACKED, 0, 0);
      c = plan_last_c;
      offset = 2 + (k * 7) % (OUT_LAST + 4);
      wait_until(c + offset - 3);
      plan_reset(c + offset, (k % 8 == 7) ? 2 : 1);
      plan_window(BURST, 0, 0);
      plan_window(BURST, 0, 0);
      plan_window(PACKED, 0, 0);
      keep_planned(SPACING);
    end
    for (int k = 0; k < 4; k++)
      plan_window(BURST, 0, 0);
  endtask

  initial begin
    #(200000.0);
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = test_name.len() * 7919 + 17;
    rng_state = 32'(seed) * 32'h9e3779b9 ^ 32'h5bd1e995;
    if (rng_state == 0)
      rng_state = 32'h1;
    scan_in = TILE_CHAINS'(rnd());
    load_vectors();
    plan_next = reset_to + 1;
    token_free.push_back(plan_next);
    token_free.push_back(plan_next);
    case (test_name)
      "full_rate": run_full_rate();
      "restart": run_restart();
      "reset": run_reset();
      "credit_edge": run_credit_edge();
      "tap_sweep": run_tap_sweep();
      "burst": run_burst();
      "short_reset": run_short_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
