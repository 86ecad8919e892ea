// Test sequences of kedge_esp_tb, included in the bench module

  localparam real TICK_SLACK = 2 * D + 32;

  // a frame that a timeout seals must leave within its window
  function automatic void check_timeout_window(int id, int timeout, int prescaler, string what);
    real period;
    longint age;
    period = (prescaler + 1) * ref_period_ns / period_ns;
    if (rows[id].state != ROW_SEEN) begin
      fail($sformatf("%s: row %0d for destination %0d not sent by its timeout", what, id, rows[id].dest));
      return;
    end
    age = rows[id].seen_at - rows[id].accepted;
    $display("%s: destination %0d frame %0d cycles after its row (timeout %0d ticks of %0.0f cycles)", what, rows[id].seen_dest, age, timeout, period);
    if (age < (timeout - 1) * period) fail($sformatf("%s: destination %0d sealed after %0d cycles, before %0d ticks", what, rows[id].seen_dest, age, timeout - 1));
    if (age > timeout * period + TICK_SLACK) fail($sformatf("%s: destination %0d sealed after %0d cycles, later than %0d ticks", what, rows[id].seen_dest, age, timeout));
  endfunction

  function automatic void expect_seen(int id, string what);
    if (rows[id].state != ROW_SEEN) fail($sformatf("%s: row %0d for destination %0d not sent", what, id, rows[id].dest));
  endfunction

  function automatic void expect_waiting(int id, string what);
    if (rows[id].state == ROW_SEEN) fail($sformatf("%s: row %0d for destination %0d was sent", what, id, rows[id].dest));
  endfunction

  task automatic keep_busy(int cycles, int longest);
    for (int c = 0; c < cycles; c++) begin
      for (int p = 0; p < 2; p++) begin
        while (send_queue[p].size() < 3) void'(send_key(p, random_key(), $urandom_range(longest, 1), $urandom_range(16, 1), 0, 0));
      end
      @(negedge core_clk);
    end
  endtask

  task automatic settle();
    wait_sent(4000);
    wait_cycles(40);
  endtask

  // seal every open page by a timeout of one tick, then turn the timeout off
  task automatic close_pages();
    logic [127:0] commands [$];
    int waited;
    commands.push_back(command(kedge_pkg::OP_PRESCALER, 0, 0));
    commands.push_back(command(kedge_pkg::OP_TIMEOUT, 0, 1));
    void'(send_config(0, commands, 0));
    wait_sent(2000);
    waited = 0;
    while (rows_outstanding() > 0 && waited < 4000) begin
      wait_cycles(16);
      waited += 16;
    end
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 0, 0));
    settle();
  endtask

  // sustained traffic at the row ports
  task automatic test_workload();
    longint first_cycle;
    longint first_beats;
    longint beats;
    real figure;
    int warm;
    int window;
    warm = 1000;
    window = 6000;
    watchdog_cycles = warm + window + 12000;
    all_credits(1'b1);
    $display("workload: both ports always offering, uniform keys, lengths 1 to 16 beats, credits kept available");
    $display("workload: threshold %0d B, timeout off, transport always ready, window of %0d cycles after %0d", MAX_THRESHOLD, window, warm);
    for (int c = 0; c < warm + window; c++) begin
      for (int p = 0; p < 2; p++) begin
        while (send_queue[p].size() < 3) void'(send_random(p));
      end
      if (c == warm) begin
        first_cycle = cycle;
        first_beats = taken_beats[0] + taken_beats[1];
      end
      @(negedge core_clk);
    end
    beats = taken_beats[0] + taken_beats[1] - first_beats;
    figure = real'(beats) / real'(cycle - first_cycle);
    $display("workload: %0d beats in %0d cycles", beats, cycle - first_cycle);
    $display("FIGURE ingress_beats_per_cycle %0.3f", figure);
    if (figure < 1.8) $display("NOTE ingress_beats_per_cycle %0.3f is under the specified 1.8", figure);
    cancel_queued();
  endtask

  // credit beat to the first transport beat
  task automatic test_latency();
    int worst;
    int dest;
    int id;
    int waited;
    watchdog_cycles = 12000;
    worst = 0;
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 1, 0));
    settle();
    for (int trial = 0; trial < 16; trial++) begin
      dest = (trial % PARTS) * D + (trial * 5) % D;
      if (trial >= PARTS) dest = DESTS - 1 - dest;
      id = send_to(trial % 2, dest, 1 + trial % 4, 16, 0);
      settle();
      probe_dest = dest;
      probe_latency = -1;
      push_credit(dest, 1, 0);
      waited = 0;
      while (probe_latency < 0 && waited < 200) begin
        @(negedge core_clk);
        waited++;
      end
      wait_row(id, 200);
      if (probe_latency < 0) fail($sformatf("latency: no frame for destination %0d after its credit", dest));
      else begin
        $display("latency: destination %0d, credit to txN_tvalid %0d cycles", dest, probe_latency);
        if (probe_latency > worst) worst = probe_latency;
      end
      expect_seen(id, "latency");
      probe_dest = -1;
    end
    $display("FIGURE credit_to_tx_cycles %0d", worst);
    if (worst > 7) fail($sformatf("latency: credit to txN_tvalid %0d cycles, more than 7", worst));
  endtask

  // map writes, their timing against row1, and the settings
  task automatic test_config();
    int index;
    int old_dest;
    int new_dest;
    int id;
    int write;
    int first;
    int late;
    int blocker;
    int starved;
    int target;
    longint start;
    logic [127:0] commands [$];
    int taken_rows [$];
    int clamp [2] = '{0, 1040};

    watchdog_cycles = 30000;
    starved = 4 * D + 1;
    all_credits(1'b1);
    auto_credit[starved] = 1'b0;

    // every map entry at its reset value, on both ports
    for (int i = 0; i < MAP_SIZE; i++) if (map_now[i] != starved) void'(send_key(i % 2, keys[i][0], 1, 16, 1, 0));
    settle();

    // every map entry written, then used from row0 and row1
    commands.delete();
    for (int i = 0; i < MAP_SIZE; i++) begin
      commands.push_back(command(kedge_pkg::OP_MAP, i, (i * 37 + 11) % DESTS));
      if (commands.size() == 16) begin
        void'(send_config(0, commands, 0));
        commands.delete();
      end
    end
    for (int i = 0; i < MAP_SIZE; i++) if ((i * 37 + 11) % DESTS != starved) void'(send_key(0, keys[i][1], 1, 16, 1, 0));
    settle();
    for (int i = 0; i < MAP_SIZE; i++) if (map_now[i] != starved) void'(send_key(1, keys[i][2], 1, 16, 1, 0));
    settle();
    restore_map();
    settle();

    // a threshold of 0 or above 512 sets 512, so two 16-byte rows share one page
    foreach (clamp[k]) begin
      target = 7 * D + 2 + k;
      void'(set_one(kedge_pkg::OP_THRESHOLD, 0, clamp[k], 0));
      first = send_to(0, target, 1, 16, 0);
      id = send_to(0, target, 1, 16, 0);
      settle();
      wait_cycles(60);
      expect_waiting(first, $sformatf("config: first row under a threshold write of %0d", clamp[k]));
      expect_waiting(id, $sformatf("config: second row under a threshold write of %0d", clamp[k]));
    end
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
    close_pages();

    // map writes in order with row0 rows, several in one configuration row
    for (int trial = 0; trial < 6; trial++) begin
      index = 3 + trial * 11;
      old_dest = map_now[index];
      void'(send_key(0, keys[index][0], 2, 9, 2, 0));
      void'(set_one(kedge_pkg::OP_MAP, index, (old_dest + 29 + trial) % DESTS, 0));
      void'(send_key(0, keys[index][1], 1, 16, 1, 0));
      void'(set_one(kedge_pkg::OP_MAP, index, (old_dest + 61 + trial) % DESTS, 0));
      void'(send_key(0, keys[index][2], 3, 1, 3, 0));
    end
    commands.delete();
    commands.push_back(command(kedge_pkg::OP_MAP, 90, 7));
    commands.push_back(command(kedge_pkg::OP_NOP, 0, 0));
    commands.push_back(command(kedge_pkg::OP_MAP, 91, DESTS - 1));
    commands.push_back(command(8'hA5, 92, 3));
    void'(send_config(0, commands, 0));
    void'(send_key(0, keys[90][0], 1, 4, 1, 0));
    void'(send_key(0, keys[91][0], 1, 4, 1, 0));
    void'(send_key(0, keys[92][0], 1, 4, 1, 0));
    settle();

    // a row1 row near a map write: old, old, new with neither port stalled
    for (int delta = -1; delta <= 3; delta++) begin
      index = 20 + delta;
      old_dest = map_now[index];
      new_dest = (old_dest + 45) % DESTS;
      settle();
      start = cycle + 6;
      write = set_one(kedge_pkg::OP_MAP, index, new_dest, start);
      id = send_key(1, keys[index][3], 1, 16, 1, start + delta);
      settle();
      if (rows[id].accepted - rows[write].accepted != delta) fail($sformatf("config: row1 row taken %0d cycles after the map write, not %0d", rows[id].accepted - rows[write].accepted, delta));
      resolve(id);
      if ($countones(rows[id].allowed) != 1) fail($sformatf("config: a port stalled around the map write at offset %0d, so the case was not tested", delta));
      if (rows[id].dest != (delta >= 2 ? new_dest : old_dest)) fail("config: bench map timing model");
      $display("config: row1 row %0d cycles after a map write expects destination %0d (old %0d, new %0d)", delta, rows[id].dest, old_dest, new_dest);
    end

    // configuration rows on row1 are dropped
    commands.delete();
    commands.push_back(command(kedge_pkg::OP_MAP, 33, (map_now[33] + 1) % DESTS));
    commands.push_back(command(kedge_pkg::OP_THRESHOLD, 0, 1));
    void'(send_config(1, commands, 0));
    settle();
    void'(send_key(0, keys[33][0], 1, 16, 1, 0));
    void'(send_key(1, keys[33][1], 1, 16, 1, 0));
    void'(send_key(0, keys[33][2], 1, 16, 1, 0));

    // map values of 8*D or more are dropped
    void'(set_one(kedge_pkg::OP_MAP, 40, DESTS, 0));
    void'(set_one(kedge_pkg::OP_MAP, 41, DESTS + 5, 0));
    void'(set_one(kedge_pkg::OP_MAP, 42, 16'hFFFF, 0));
    void'(set_one(kedge_pkg::OP_MAP, 43, 255, 0));
    void'(set_one(kedge_pkg::OP_MAP, 44, 16'h8000 + 44, 0));
    for (int i = 40; i <= 44; i++) void'(send_key(0, keys[i][0], 1, 16, 1, 0));
    settle();
    for (int i = 40; i <= 44; i++) void'(send_key(1, keys[i][1], 1, 16, 1, 0));
    settle();
    restore_map();
    settle();

    // a threshold write does not overtake the row0 row in front of it
    target = 2 * D + 3;
    first = send_to(0, target, 3, 8, 0);
    late = send_to(0, D + 6, 3, 8, 0);
    settle();
    id = send_to(0, target, 1, 8, 0);
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 32, 0));
    settle();
    wait_row(late, 2 * D + 100);
    wait_row(id, 200);
    expect_seen(late, "config: open page under a lowered threshold");
    expect_seen(id, "config: row ahead of a threshold write");
    if (rows[id].state == ROW_SEEN && rows[id].frame_pos == 0) fail("config: the threshold write overtook the row0 row before it");
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
    settle();

    // the same while that row waits in its partition behind a destination at its page limit
    target = 4 * D + 9;
    settle();
    wait_cycles(100);
    for (int k = 0; k < 2 * PAGE_LIMIT; k++) void'(send_to(k % 2, starved, 16, 16, 0));
    first = send_to(0, target, 3, 8, 0);
    settle();
    wait_cycles(100);
    blocker = send_to(0, starved, 4, 16, 0);
    id = send_to(0, target, 1, 8, 0);
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 32, 0));
    wait_cycles(300);
    expect_waiting(blocker, "config: row over the page limit");
    expect_waiting(first, "config: page behind a blocked row");
    auto_credit[starved] = 1'b1;
    wait_row(id, 3000);
    expect_seen(id, "config: row behind a blocked row");
    if (rows[id].state == ROW_SEEN && rows[id].frame_pos == 0) fail("config: the threshold write overtook the waiting row0 row before it");
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
    settle();

    // a timeout write does not overtake the row0 row in front of it
    void'(set_one(kedge_pkg::OP_PRESCALER, 0, 0, 0));
    settle();
    target = 6 * D + 4;
    first = send_to(0, target, 3, 8, 0);
    settle();
    wait_cycles(40);
    id = send_to(0, target, 1, 8, 0);
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 2, 0));
    settle();
    wait_row(id, 300);
    expect_seen(id, "config: row ahead of a timeout write");
    if (rows[id].state == ROW_SEEN && rows[id].frame_pos == 0) fail("config: the timeout write overtook the row0 row before it");
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 0, 0));
    settle();

    // prescaler
    for (int trial = 0; trial < 3; trial++) begin
      int prescaler;
      int timeout;
      prescaler = trial == 0 ? 3 : (trial == 1 ? 7 : 47);
      timeout = trial == 0 ? 3 : 2;
      void'(set_one(kedge_pkg::OP_PRESCALER, 0, prescaler, 0));
      settle();
      wait_cycles(int'((prescaler + 2) * ref_period_ns / period_ns));
      void'(set_one(kedge_pkg::OP_TIMEOUT, 0, timeout, 0));
      settle();
      taken_rows.delete();
      wait_quiet(2000);
      for (int k = 0; k < 4; k++) taken_rows.push_back(send_to(k % 2, (k * 2 + 1) * D + trial, 1 + k, 16, 0));
      foreach (taken_rows[k]) wait_row(taken_rows[k], 3000);
      foreach (taken_rows[k]) check_timeout_window(taken_rows[k], timeout, prescaler, "config: prescaler");
      void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 0, 0));
      settle();
    end

    // A timeout write seals open pages that are already older than it, without waiting for a tick.
    // The prescaler goes to 60000 in the same row, so no tick comes before the check.
    void'(set_one(kedge_pkg::OP_PRESCALER, 0, 0, 0));
    settle();
    taken_rows.delete();
    for (int p = 0; p < PARTS; p++) begin
      taken_rows.push_back(send_to(p % 2, p * D + 3, 1, 16, 0));
      taken_rows.push_back(send_to(1 - p % 2, p * D + 8, 2, 16, 0));
    end
    settle();
    wait_cycles(100);
    commands.delete();
    commands.push_back(command(kedge_pkg::OP_PRESCALER, 0, 60000));
    commands.push_back(command(kedge_pkg::OP_TIMEOUT, 0, 2));
    write = send_config(0, commands, 0);
    wait_sent(200);
    foreach (taken_rows[k]) wait_row(taken_rows[k], 2 * D + 100);
    foreach (taken_rows[k]) begin
      id = taken_rows[k];
      expect_seen(id, "config: page older than a new timeout");
      if (rows[id].state == ROW_SEEN && rows[id].seen_at - rows[write].accepted > 2 * D + 80) fail($sformatf("config: destination %0d sealed %0d cycles after a timeout write that it was already past", rows[id].dest, rows[id].seen_at - rows[write].accepted));
    end
    commands.delete();
    commands.push_back(command(kedge_pkg::OP_TIMEOUT, 0, 0));
    commands.push_back(command(kedge_pkg::OP_PRESCALER, 0, 99));
    void'(send_config(0, commands, 0));
    settle();
  endtask

  // timeouts, ticks around a row, pauses across a seal, and the full-page seal
  task automatic test_seal();
    int id;
    int second;
    int dest;
    int rows_now [$];
    int limits [2] = '{MAX_THRESHOLD, 64};
    longint start;
    watchdog_cycles = 40000;
    all_credits(1'b1);

    // timeout seals in every partition
    void'(set_one(kedge_pkg::OP_PRESCALER, 0, 1, 0));
    settle();
    wait_cycles(40);
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 2, 0));
    settle();
    wait_quiet(2000);
    for (int p = 0; p < PARTS; p++) rows_now.push_back(send_to(p % 2, p * D + (p * 3) % D, 1 + p % 3, 5, 0));
    foreach (rows_now[k]) wait_row(rows_now[k], 2000);
    foreach (rows_now[k]) check_timeout_window(rows_now[k], 2, 1, "seal: timeout");

    // a tick in every cycle around the table access of a row that follows into the same page
    void'(set_one(kedge_pkg::OP_PRESCALER, 0, 0, 0));
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 1, 0));
    settle();
    for (int phase = 0; phase < 8; phase++) begin
      for (int gap = 1; gap <= 4; gap++) begin
        for (int shape = 0; shape < 2; shape++) begin
          dest = ((phase * 8 + gap * 2 + shape) * 5) % DESTS;
          @(posedge ref_clk);
          @(negedge core_clk);
          wait_cycles(phase);
          start = cycle + 2;
          id = send_to(0, dest, 1, 12, start);
          second = send_to(shape, dest, shape == 0 ? 1 : 3, 7, start + gap);
          wait_sent(200);
          wait_row(id, 80);
          wait_row(second, 80);
          expect_seen(id, "seal: first row near a tick");
          expect_seen(second, "seal: second row near a tick");
        end
      end
    end
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 0, 0));
    settle();

    // a tvalid pause inside a row across a threshold seal
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 64, 0));
    settle();
    for (int trial = 0; trial < 4; trial++) begin
      dest = trial * 2 * D + 5;
      void'(send_to(trial % 2, dest, 3, 16, 0));
      settle();
      id = send_to(trial % 2, dest, 4, 16, 0);
      rows[id].pause_at = 1 + trial % 3;
      rows[id].pause_len = trial == 0 ? 1 : trial * 12;
      settle();
      wait_row(id, 200);
      expect_seen(id, "seal: paused row across the threshold");
      if (rows[id].state == ROW_SEEN && rows[id].frame_pos != 3) fail("seal: the paused row did not join the page it fitted in");
    end
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));

    // a long pause inside a row while ticks seal by timeout
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 1, 0));
    settle();
    for (int trial = 0; trial < 3; trial++) begin
      dest = trial * 3 * D + 2;
      void'(send_to(0, dest, 2, 16, 0));
      id = send_to(0, dest, 6, 3, 0);
      rows[id].pause_at = 2 + trial;
      rows[id].pause_len = 30 + trial * 7;
      settle();
      wait_row(id, 200);
      expect_seen(id, "seal: paused row across ticks");
    end
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 0, 0));
    settle();

    // two 16-beat rows with one byte in their last beat fill the page at 482 bytes
    for (int trial = 0; trial < 2; trial++) begin
      dest = 5 * D + 7 + trial;
      id = send_to(trial, dest, 16, 1, 0);
      second = send_to(trial, dest, 16, 1, 0);
      settle();
      wait_row(second, 150);
      if (rows[second].state != ROW_SEEN) fail($sformatf("seal: destination %0d page of 32 beats and 482 bytes not sealed", dest));
    end

    // two-beat rows back to back for one destination, at two thresholds
    foreach (limits[k]) begin
      void'(set_one(kedge_pkg::OP_THRESHOLD, 0, limits[k], 0));
      settle();
      for (int p = 0; p < PARTS; p++) begin
        for (int r = 0; r < 20; r++) void'(send_to(p % 2, p * D + (p * 7 + 4) % D, 2, 1 + r % 16, 0));
      end
      settle();
    end

    // two one-beat rows for one destination with no idle cycle, and with one, between them
    close_pages();
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 16, 0));
    settle();
    for (int gap = 1; gap <= 2; gap++) begin
      rows_now.delete();
      start = cycle + 4;
      for (int p = 0; p < PARTS; p++) begin
        dest = p * D + (p * 5 + gap) % D;
        void'(send_to(p % 2, dest, 1, 8, start + 8 * p));
        rows_now.push_back(send_to(p % 2, dest, 1, 8, start + 8 * p + gap));
      end
      settle();
      foreach (rows_now[k]) begin
        wait_row(rows_now[k], 200);
        expect_seen(rows_now[k], "seal: second of two close rows");
        if (rows[rows_now[k]].state == ROW_SEEN && rows[rows_now[k]].frame_pos != 1) fail($sformatf("seal: destination %0d row %0d cycles behind the one before it opened its own page", rows[rows_now[k]].dest, gap));
      end
    end
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));

    // a one-beat row, two idle cycles, then a two-beat row that meets a tick on its first beat and pauses
    void'(set_one(kedge_pkg::OP_PRESCALER, 0, 0, 0));
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 1, 0));
    settle();
    for (int phase = 0; phase < 8; phase++) begin
      dest = ((phase * 3 + 1) * 7) % DESTS;
      @(posedge ref_clk);
      @(negedge core_clk);
      wait_cycles(phase);
      start = cycle + 2;
      id = send_to(0, dest, 1, 12, start);
      second = send_to(0, dest, 2, 7, start + 3);
      rows[second].pause_at = 1;
      rows[second].pause_len = 6;
      wait_sent(200);
      wait_row(id, 80);
      wait_row(second, 80);
      expect_seen(id, "seal: one-beat row before a paused row");
      expect_seen(second, "seal: paused two-beat row meeting a tick");
    end

    // A page opened by a two-beat row cannot time out at that row's last beat, because a timeout of
    // 2 ticks is due one tick period after the first row at the earliest. A row 3 cycles behind joins it.
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 2, 0));
    settle();
    for (int phase = 0; phase < 8; phase++) begin
      dest = ((phase * 5 + 3) * 11) % DESTS;
      @(posedge ref_clk);
      @(negedge core_clk);
      wait_cycles(phase);
      start = cycle + 2;
      id = send_to(1, dest, 2, 16, start);
      second = send_to(1, dest, 1, 5, start + 3);
      wait_sent(200);
      wait_row(second, 120);
      expect_seen(second, "seal: row behind a two-beat row near a tick");
      if (rows[second].state == ROW_SEEN && rows[second].frame_pos != 2) fail($sformatf("seal: destination %0d page timed out within one tick period of its first row", dest));
    end

    // a destination whose timer ran out while it had no open page starts its next page afresh
    close_pages();
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 16, 0));
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 3, 0));
    settle();
    // A second row one tick period behind the first joins its page, because a timeout of 3 ticks
    // is due two periods after the first row at the earliest.
    for (int d = 0; d < DESTS; d++) void'(send_to(d % 2, d, 1, 16, 0));
    settle();
    wait_cycles(40);
    rows_now.delete();
    start = cycle + 4;
    for (int n = 0; n < D; n++) begin
      for (int p = 0; p < PARTS; p++) void'(send_to(n % 2, p * D + n, 1, 4, start + 20 * (n / 2) + p));
      for (int p = 0; p < PARTS; p++) rows_now.push_back(send_to(n % 2, p * D + n, 1, 4, start + 20 * (n / 2) + p + 8));
    end
    settle();
    foreach (rows_now[k]) begin
      wait_row(rows_now[k], 200);
      expect_seen(rows_now[k], "seal: row behind the first row of a page");
      if (rows[rows_now[k]].state == ROW_SEEN && rows[rows_now[k]].frame_pos != 1) fail($sformatf("seal: destination %0d sealed its new page at once because its old timer had run out", rows[rows_now[k]].dest));
    end

    // A page's timeout is not restarted by the pages that another destination of its partition opens,
    // one every tick period at a fixed phase to ref_clk, swept over the eight phases. A row sent long
    // after the timeout must open a new page.
    close_pages();
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 4, 0));
    settle();
    for (int round = 0; round < 16; round++) begin
      int other;
      int parts [$];
      wait_quiet(2000);
      parts.delete();
      for (int p = round % 2; p < PARTS; p += 2) parts.push_back(p);
      other = (round * 5) % D;
      foreach (parts[k]) begin
        for (int n = 0; n < D; n++) if (n != other) void'(send_to(n % 2, parts[k] * D + n, 1, 4, 0));
      end
      wait_sent(200);
      @(posedge ref_clk);
      @(negedge core_clk);
      wait_cycles(round / 2);
      start = cycle + 8;
      rows_now.delete();
      for (int period = 0; period < 16; period++) begin
        foreach (parts[k]) void'(send_to(k % 2, parts[k] * D + other, 1, 16, start + 8 * period));
        if (period == 14) begin
          foreach (parts[k]) begin
            for (int n = 0; n < D; n++) if (n != other) rows_now.push_back(send_to(n % 2, parts[k] * D + n, 1, 4, start + 8 * period));
          end
        end
      end
      settle();
      foreach (rows_now[k]) begin
        wait_row(rows_now[k], 800);
        expect_seen(rows_now[k], "seal: row long after a timeout");
        if (rows[rows_now[k]].state == ROW_SEEN && rows[rows_now[k]].frame_pos != 0) fail($sformatf("seal: destination %0d page still open long after its timeout, while another destination opened pages", rows[rows_now[k]].dest));
      end
    end

    // a timeout of 6 ticks on every destination, and a row long after it opens a new page
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 6, 0));
    settle();
    wait_quiet(2000);
    for (int d = 0; d < DESTS; d++) void'(send_to(d % 2, d, 1, 4, 0));
    settle();
    wait_cycles(100);
    rows_now.delete();
    for (int d = 0; d < DESTS; d++) rows_now.push_back(send_to(d % 2, d, 1, 4, 0));
    settle();
    foreach (rows_now[k]) begin
      wait_row(rows_now[k], 400);
      expect_seen(rows_now[k], "seal: row after a timeout of 6 ticks");
      if (rows[rows_now[k]].state == ROW_SEEN && rows[rows_now[k]].frame_pos != 0) fail($sformatf("seal: destination %0d page still open long after its timeout of 6 ticks", rows[rows_now[k]].dest));
    end
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 0, 0));
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
    settle();

    // one-beat rows that seal two pages at once
    test_double_seal();

    // four sealed pages waiting behind a beat in the write buffer
    test_seal_queue();
  endtask

  // A one-beat row comes right behind a threshold write that its destination's open page already
  // meets, so it seals that page first and then its own new page, whose bytes meet the threshold
  // too. With a gap of 1 or 2 cycles the seal scan may close the old page first, which is also legal.
  task automatic test_double_seal();
    int first;
    int second;
    int dest;
    int gap;
    longint start;
    all_credits(1'b1);
    for (int trial = 0; trial < 3 * PARTS; trial++) begin
      dest = (trial % PARTS) * D + (trial * 5) % D;
      gap = trial / PARTS;
      void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
      first = send_to(0, dest, 1 + trial % 4, 16, 0);
      settle();

      start = cycle + 4;
      void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 4, start));
      second = send_to(0, dest, 1, 4 + trial % 13, start + 1 + gap);
      settle();
      wait_row(first, 200);
      wait_row(second, 200);
      expect_seen(first, "double_seal: open page under a new threshold of 4 B");
      expect_seen(second, "double_seal: one-beat row at or over a threshold of 4 B");
      if (rows[second].state == ROW_SEEN && rows[second].frame_pos != 0) fail($sformatf("double_seal: destination %0d row joined a page that met the threshold", dest));
    end
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
    settle();
  endtask

  // Four sealed pages wait in partition 0 while the oldest still has its beat in the write
  // buffer. The one-beat rows each open a page at bank 0, and the 32-beat frame read beside them
  // takes bank 0 every fourth cycle, so their beats pile up in the buffer. The last row's page is
  // sealed behind them, and the seal scan then seals three more under the new threshold of 16 B.
  // The state needs the right phases of the read, of the scan and of the queue's pointers, and
  // the bench sees none of them. The gap sets the read (the state was seen at gaps of 4 and 7),
  // and the other two are swept. We stay in partition 0 because the mutant check changes only
  // that instance, and its fault may sit in a single queue entry.
  // Each trial starts with a page of 4 B for destination 0 that only the scan can seal, under a
  // threshold of 4 B, so its frame marks the scan at destination 0. The delays after that frame
  // leave the scan at 10, 2 or 6 when the threshold goes back up (read from the RTL in a probe
  // run). The marker and the 12 pages of a trial move the queue's pointers on by one, so every
  // four trials meet each entry once.
  task automatic test_seal_queue();
    int gaps [4] = '{4, 4, 4, 7};
    int delays [4] = '{24, 28, 32, 28};
    int marker;
    longint start;
    all_credits(1'b1);
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 16, 0));
    for (int trial = 0; trial < 4 * $size(gaps); trial++) begin
      wait_quiet(400);
      marker = send_to(0, 0, 1, 4, 0);
      void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 4, 0));
      wait_row(marker, 200);
      expect_seen(marker, "seal_queue: page sealed by the scan");
      while (cycle < rows[marker].seen_at + delays[trial / 4]) @(negedge core_clk);

      void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
      start = cycle + 4;
      void'(send_to(0, D - 1, 16, 16, start));
      void'(send_to(0, D - 1, 16, 16, start));
      for (int n = 0; n < D - 2; n++) void'(send_to(0, n, 1, 16, n == 0 ? start + 32 + gaps[trial / 4] : 0));
      void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 16, 0));
      void'(send_to(0, D - 2, 1, 16, 0));
      wait_sent(400);
    end
    wait_quiet(400);
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
  endtask

  // one credit-starved destination up to its page limit
  task automatic test_starve();
    int starved;
    int blocker;
    int others [$];
    int behind [$];
    int blockers [$];
    int held [$];
    int dest;
    int other;
    watchdog_cycles = 60000;
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 16, 0));
    settle();

    // Every destination holds four sealed pages without a credit, then gets its credits one beat
    // of one at a time. Half of the destinations at a time, so that no partition runs out of pages.
    for (int half = 0; half < 2; half++) begin
      held.delete();
      for (int d = half; d < DESTS; d += 2) held.push_back(d);
      foreach (held[k]) for (int r = 0; r < 4; r++) void'(send_to((k + r) % 2, held[k], 1, 16, 0));
      settle();
      wait_cycles(40);
      foreach (held[k]) if (frames_seen[held[k]] != 0) fail($sformatf("starve: destination %0d sent %0d frames without a credit", held[k], frames_seen[held[k]]));
      for (int step = 1; step <= 4; step++) begin
        foreach (held[k]) push_credit(held[k], 1, 0);
        wait_cycles(200);
        foreach (held[k]) if (frames_seen[held[k]] != step) fail($sformatf("starve: destination %0d sent %0d frames for %0d credits", held[k], frames_seen[held[k]], step));
      end
      foreach (held[k]) frames_seen[held[k]] = 0;
    end

    // Every destination in turn, in all partitions at once, held at its page limit. The row over
    // the limit and 7 beats behind it fill the partition's input FIFO, which then drains and wraps.
    for (int local_dest = 0; local_dest < D; local_dest++) begin
      others.delete();
      blockers.delete();
      behind.delete();
      for (int p = 0; p < PARTS; p++) begin
        for (int k = 0; k < PAGE_LIMIT; k++) void'(send_to((p + k) % 2, p * D + local_dest, 1, 16, 0));
      end
      settle();
      for (int p = 0; p < PARTS; p++) begin
        other = p * D + (local_dest + 1) % D;
        push_credit(other, 3, 0);
        others.push_back(send_to(p % 2, other, 1, 16, 0));
      end
      settle();
      foreach (others[k]) wait_row(others[k], 200);
      foreach (others[k]) expect_seen(others[k], "starve: row behind a destination that reached its page limit");
      for (int p = 0; p < PARTS; p++) blockers.push_back(send_to(p % 2, p * D + local_dest, 1, 16, 0));
      for (int p = 0; p < PARTS; p++) behind.push_back(send_to(p % 2, p * D + (local_dest + 1) % D, 4, 16, 0));
      for (int p = 0; p < PARTS; p++) behind.push_back(send_to(1 - p % 2, p * D + (local_dest + 1) % D, 3, 16, 0));
      wait_cycles(100);
      foreach (blockers[k]) expect_waiting(blockers[k], "starve: row over the page limit");
      foreach (behind[k]) expect_waiting(behind[k], "starve: row behind a row over the page limit");
      for (int p = 0; p < PARTS; p++) push_credit(p * D + local_dest, PAGE_LIMIT + 1, 0);
      foreach (behind[k]) wait_row(behind[k], 2000);
      foreach (blockers[k]) wait_row(blockers[k], 2000);
      foreach (blockers[k]) expect_seen(blockers[k], "starve: row over the page limit after credit");
      foreach (behind[k]) expect_seen(behind[k], "starve: row behind the blocked row after credit");
    end
    settle();
    others.delete();
    behind.delete();
    foreach (frames_seen[d]) frames_seen[d] = 0;

    starved = 0;
    all_credits(1'b1);
    auto_credit[starved] = 1'b0;
    for (int k = 0; k < PAGE_LIMIT; k++) begin
      void'(send_to(0, starved, 1, 16, 0));
      others.push_back(send_to(0, 1 + k % (D - 1), 1, 16, 0));
      others.push_back(send_to(1, 1 + (k * 7) % (D - 1), 2, 16, 0));
      void'(send_to(1, D + k % D, 2, 16, 0));
    end
    settle();
    wait_cycles(300);
    foreach (others[k]) expect_seen(others[k], "starve: other destination of the partition");
    if (frames_seen[starved] != 0) fail("starve: a frame for the destination without credit");

    blocker = send_to(0, starved, 1, 16, 0);
    wait_cycles(20);
    behind.push_back(send_to(0, 2, 1, 16, 0));
    behind.push_back(send_to(0, 3, 2, 16, 0));
    for (int k = 0; k < 6; k++) void'(send_to(1, 2 * D + k, 2, 16, 0));
    wait_cycles(300);
    expect_waiting(blocker, "starve: row over the page limit");
    foreach (behind[k]) expect_waiting(behind[k], "starve: row behind the blocked row");

    auto_credit[starved] = 1'b1;
    settle();
    wait_row(blocker, 3000);
    expect_seen(blocker, "starve: row over the page limit after credit");
    foreach (behind[k]) wait_row(behind[k], 500);
    foreach (behind[k]) expect_seen(behind[k], "starve: row behind the blocked row after credit");

    // bursts of one-beat pages for one destination, listed while its earlier pages are read
    for (int d = 0; d < DESTS; d++) begin
      for (int r = 0; r < 10; r++) void'(send_to(d % 2, d, 1, 16, 0));
    end
    settle();
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
  endtask

  // tready low for 1 to 40 cycles from 8 before a trailer to 8 after it
  task automatic test_stall();
    int waited;
    int dest;
    int length;
    int pair [2];
    watchdog_cycles = 40000;
    all_credits(1'b1);
    sweep_on = 1'b1;
    waited = 0;
    while ((sweep_count[0] < 51 || sweep_count[1] < 51) && waited < 16000) begin
      for (int p = 0; p < 2; p++) begin
        if (send_queue[p].size() < 2 && rows_outstanding() < 40) void'(send_to(p, $urandom_range(PARTS - 1, 0) * D + $urandom_range(1, 0), $urandom_range(16, 9), $urandom_range(16, 1), 0));
      end
      @(negedge core_clk);
      waited++;
    end
    sweep_on = 1'b0;
    for (int p = 0; p < 2; p++) begin
      $display("stall: tx%0d had %0d stalls, offsets covered %b", p, sweep_count[p], sweep_offsets[p]);
      if (sweep_offsets[p] != '1) fail($sformatf("stall: tx%0d did not reach every offset around a trailer", p));
    end

    // Both ports held low while one partition sends two frames of one destination. At some
    // lengths the first frame ends with the slot FIFO full, so the second header waits for a credit.
    wait_quiet(4000);
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 16, 0));
    settle();
    for (int trial = 0; trial < 3 * PARTS; trial++) begin
      dest = (trial % PARTS) * D + 4;
      length = 6 + trial / PARTS;
      wait_quiet(2000);
      for (int p = 0; p < 2; p++) begin
        stall_from[p] = cycle + 1;
        stall_to[p] = cycle + 1 + 60;
      end
      pair[0] = send_to(0, dest, length, 16, 0);
      pair[1] = send_to(0, dest, length, 16, 0);
      foreach (pair[k]) wait_row(pair[k], 400);
      foreach (pair[k]) expect_seen(pair[k], "stall: frame behind a header that waited for slot credit");
    end
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
  endtask

  // tlast against the declared length, row-start maps, credit edge cases
  task automatic test_format();
    int id;
    int length;
    int dest;
    int count;
    int waited;
    int quiet [$];
    int held [2];
    int left [$];
    logic [127:0] commands [$];
    int gap_dest [5];
    watchdog_cycles = 30000;
    quiet = '{72, 0, DESTS - 1};
    held = '{3 * D + 5, 6 * D + 10};
    for (int gap = 1; gap <= 5; gap++) gap_dest[gap - 1] = gap * D + 1 + gap;
    all_credits(1'b1);
    foreach (quiet[k]) auto_credit[quiet[k]] = 1'b0;
    foreach (held[k]) auto_credit[held[k]] = 1'b0;
    foreach (gap_dest[k]) auto_credit[gap_dest[k]] = 1'b0;
    for (int d = 0; d < DESTS; d++) reserved[d] = !auto_credit[d];

    // tlast early and late
    for (int k = 0; k < 40; k++) begin
      length = $urandom_range(16, 2);
      dest = map_now[key_hash(random_key()) & 32'h7F];
      if (k % 2 == 0) id = send_key(k % 4 / 2, keys[index_for(dest)][0], length, $urandom_range(16, 1), $urandom_range(length - 1, 1), 0);
      else id = send_key(k % 4 / 2, keys[index_for(dest)][1], length, $urandom_range(16, 1), length + $urandom_range(4, 1), 0);
      void'(send_to(k % 4 / 2, dest, $urandom_range(4, 1), $urandom_range(16, 1), 0));
    end
    commands.delete();
    commands.push_back(command(kedge_pkg::OP_MAP, 50, 11));
    commands.push_back(command(kedge_pkg::OP_MAP, 51, 12));
    commands.push_back(command(kedge_pkg::OP_MAP, 52, 13));
    id = send_config(0, commands, 0);
    rows[id].sent = 1;
    commands.delete();
    commands.push_back(command(kedge_pkg::OP_MAP, 53, 14));
    commands.push_back(command(kedge_pkg::OP_MAP, 54, 15));
    commands.push_back(command(kedge_pkg::OP_MAP, 55, 16));
    id = send_config(0, commands, 0);
    rows[id].length = 1;
    rows[id].user[3:0] = 4'd0;
    for (int i = 50; i <= 55; i++) void'(send_key(0, keys[i][0], 1, 16, 1, 0));
    settle();
    restore_map();
    settle();

    // every last-beat byte count into a few pages
    for (int k = 0; k < 48; k++) void'(send_to(k % 2, 7 + (k % 3) * D, $urandom_range(5, 1), 1 + k % 16, 0));
    settle();

    // credit beats for destinations of 8*D or more, which a 7-bit index would alias to 72, 127 and 0
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 1, 0));
    settle();
    foreach (quiet[k]) left.push_back(send_to(k % 2, quiet[k], 2, 16, 0));
    settle();
    wait_cycles(40);
    push_credit(200, 3, 0);
    push_credit(255, 1, 0);
    push_credit(DESTS, 2, 0);
    if (DESTS <= 128) push_credit(128, 1, 0);
    wait_cycles(150);
    foreach (quiet[k]) if (frames_seen[quiet[k]] != 0) fail($sformatf("format: a credit beat for a destination of 8*D or more credited destination %0d", quiet[k]));
    foreach (quiet[k]) push_credit(quiet[k], 1, 0);
    foreach (left[k]) wait_row(left[k], 300);
    foreach (left[k]) expect_seen(left[k], "format: row after its credit");

    // a credit beat and a grant on one counter in one cycle
    for (int gap = 1; gap <= 5; gap++) begin
      dest = gap_dest[gap - 1];
      for (int k = 0; k < 3; k++) void'(send_to(0, dest, 1, 16, 0));
      settle();
      wait_cycles(20);
      push_credit(dest, 1, cycle + 4);
      push_credit(dest, 1, cycle + 4 + gap);
      wait_cycles(120);
      if (frames_seen[dest] != 2) fail($sformatf("format: two credits %0d cycles apart gave %0d frames for destination %0d", gap, frames_seen[dest], dest));
      push_credit(dest, 1, 0);
      wait_cycles(80);
      if (frames_seen[dest] != 3) fail($sformatf("format: third credit gave %0d frames in all for destination %0d", frames_seen[dest], dest));
    end

    // 255 credits held at once, in two beats and in one
    push_credit(held[0], 200, 0);
    push_credit(held[0], 55, 0);
    push_credit(held[1], 255, 0);
    for (int k = 0; k < 256; k++) begin
      void'(send_to(k % 2, held[0], 1, 1 + k % 16, 0));
      void'(send_to(1 - k % 2, held[1], 1, 16, 0));
    end
    waited = 0;
    while ((frames_seen[held[0]] < 255 || frames_seen[held[1]] < 255) && waited < 6000) begin
      wait_cycles(10);
      waited += 10;
    end
    wait_cycles(100);
    foreach (held[k]) begin
      count = frames_seen[held[k]];
      if (count != 255) fail($sformatf("format: 255 credits gave %0d frames for destination %0d", count, held[k]));
      push_credit(held[k], 1, 0);
    end
    wait_cycles(100);
    foreach (held[k]) if (frames_seen[held[k]] != 256) fail($sformatf("format: destination %0d has %0d frames after its 256th credit", held[k], frames_seen[held[k]]));
    all_credits(1'b1);
    for (int d = 0; d < DESTS; d++) reserved[d] = 1'b0;
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
  endtask

  // core reset alone in mid-traffic, at its minimum length
  task automatic test_reset_core();
    int id;
    int target;
    int first_rows [3];
    longint released;
    watchdog_cycles = 20000;
    all_credits(1'b1);
    for (int trial = 0; trial < 3; trial++) begin
      void'(set_one(kedge_pkg::OP_MAP, 5, 77 % DESTS, 0));
      void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 200, 0));
      void'(set_one(kedge_pkg::OP_PRESCALER, 0, 2, 0));
      void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 6, 0));
      idle_pct = '{10, 20};
      ready_pct = '{80, 90};
      keep_busy(300, 16);
      case (trial)
        0: while (!in_frame[0] && !in_frame[1]) keep_busy(1, 16);
        1: while (current[0] < 0 || beat_index[0] == 0) keep_busy(1, 16);
        default: keep_busy($urandom_range(40, 1), 16);
      endcase
      $display("reset_core: core reset at cycle %0d, frames open %b%b", cycle, in_frame[1], in_frame[0]);
      core_reset(16);
      keep_busy(400, 16);
      idle_pct = '{0, 0};
      ready_pct = '{100, 100};
      settle();
      drain(4000);
      final_checks();
    end

    // every destination holds an open or sealed page at a reset, and every one is used again after it
    wait_quiet(2000);
    for (int d = 0; d < DESTS; d += 5) auto_credit[d] = 1'b0;
    for (int d = 0; d < DESTS; d++) begin
      if (d % 5 == 0) begin
        void'(send_to(d % 2, d, 16, 1, 0));
        void'(send_to(d % 2, d, 16, 1, 0));
      end
      void'(send_to(d % 2, d, 1 + d % 4, 16, 0));
    end
    settle();
    keep_busy($urandom_range(30, 5), 16);
    $display("reset_core: core reset at cycle %0d with a page on every destination", cycle);
    core_reset(16);
    all_credits(1'b1);
    for (int d = 0; d < DESTS; d++) void'(send_to(d % 2, d, 1 + (d * 7) % 16, 16, 0));
    settle();
    drain(4000);
    final_checks();

    // Rows on both ports and a credit beat wait in the first cycle after the release. The credit is
    // the destination's only one, so the frame shows that the beat was counted.
    wait_quiet(2000);
    all_credits(1'b0);
    target = 3 * D + 4;
    fork
      core_reset(16);
      begin
        wait (in_reset);
        @(negedge core_clk);
        first_rows[0] = send_to(0, target, 16, 3, 0);
        first_rows[1] = send_to(0, target, 16, 5, 0);
        first_rows[2] = send_to(1, 6 * D + 2, 1, 16, 0);
        push_credit(target, 1, 0);
      end
    join
    @(negedge core_clk);
    $display("reset_core: offered in the first cycle after the release: tx ready %b, credit %b, row1 %b, row0 %b", core_first_offer[3], core_first_offer[2], core_first_offer[1], core_first_offer[0]);
    if (core_first_offer[2:0] != 3'b111) fail("reset_core: bench did not offer rows and a credit in the first cycle after the release");
    wait_row(first_rows[1], 400);
    expect_seen(first_rows[0], "reset_core: row offered in the first cycle after the release");
    expect_seen(first_rows[1], "reset_core: row behind the first one");
    if (rows[first_rows[0]].state == ROW_SEEN && rows[first_rows[0]].frame_pos != 0) fail("reset_core: the row offered first after the release is not the first of its page");
    all_credits(1'b1);
    wait_row(first_rows[2], 400);
    settle();

    // after a core reset alone, the first tick comes within prescaler + 2 periods
    wait_quiet(2000);
    core_reset(16);
    released = cycle;
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 1, 0));
    id = send_to(0, 9, 1, 16, 0);
    wait_row(id, 1200);
    expect_seen(id, "reset_core: first timeout after the reset");
    if (rows[id].state == ROW_SEEN) begin
      $display("reset_core: first timeout frame %0d cycles after the release", rows[id].seen_at - released);
      if (rows[id].seen_at - released > 101 * ref_period_ns / period_ns + TICK_SLACK) fail("reset_core: first tick later than prescaler + 2 periods after the core reset");
    end

    // the prescaler after reset gives ticks of 1 us
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 2, 0));
    settle();
    wait_quiet(2000);
    id = send_to(1, 4 * D + 7, 1, 16, 0);
    wait_row(id, 2400);
    check_timeout_window(id, 2, 99, "reset_core: timeout at the reset prescaler");
  endtask

  // ref reset alone, and both resets together
  task automatic test_reset_ref();
    int id;
    int kept;
    int kept_rows [$];
    longint released;
    watchdog_cycles = 20000;
    all_credits(1'b1);
    kept = 3 * D + 3;
    auto_credit[kept] = 1'b0;
    reserved[kept] = 1'b1;
    void'(set_one(kedge_pkg::OP_PRESCALER, 0, 0, 0));
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 4, 0));
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 300, 0));
    settle();
    push_credit(kept, 3, 0);
    ready_pct = '{85, 95};
    keep_busy(300, 16);

    // at its minimum length in mid-traffic: pages, credits and settings kept
    fork
      keep_busy(200, 16);
      ref_reset(4);
    join
    keep_busy(200, 16);
    for (int k = 0; k < 3; k++) kept_rows.push_back(send_to(k % 2, kept, 1, 16, 0));
    ready_pct = '{100, 100};
    settle();
    foreach (kept_rows[k]) wait_row(kept_rows[k], 400);
    foreach (kept_rows[k]) expect_seen(kept_rows[k], "reset_ref: credits held across a ref reset");
    reserved[kept] = 1'b0;
    auto_credit[kept] = 1'b1;

    // A credit beat is offered in every cycle around a ref reset alone, and the one in the first
    // cycle after the release is taken at once, because the core domain is out of reset.
    wait_quiet(2000);
    kept = 4 * D + 5;
    for (int k = 0; k < 80; k++) push_credit(kept, 1, 0);
    fork
      keep_busy(70, 16);
      begin
        wait_cycles(8);
        ref_reset(4);
      end
    join
    $display("reset_ref: first cycle after the release: offered %b, taken %b (tx, credit, row1, row0)", ref_first_offer, ref_first_taken);
    if (!ref_first_offer[2]) fail("reset_ref: bench offered no credit beat in the first cycle after the release");
    else if (!ref_first_taken[2]) fail("reset_ref: credit beat not taken in the first cycle after a ref reset alone");
    if (ref_first_offer[1:0] == 2'b00) fail("reset_ref: bench offered no row beat in the first cycle after the release");
    settle();

    // ticks resume after the release
    wait_quiet(2000);
    id = send_to(0, 2 * D + 2, 1, 16, 0);
    wait_row(id, 600);
    check_timeout_window(id, 4, 0, "reset_ref: timeout after a ref reset");

    // no tick while ref_rst_n is low
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 2, 0));
    wait_quiet(2000);
    @(negedge ref_clk);
    ref_rst_n = 1'b0;
    wait_cycles(24);
    id = send_to(1, 5 * D + 1, 1, 16, 0);
    wait_cycles(300);
    expect_waiting(id, "reset_ref: timeout seal while ref_rst_n is low");
    ref_rst_n = 1'b1;
    released = cycle;
    wait_row(id, 400);
    expect_seen(id, "reset_ref: timeout seal after the ref reset");
    if (rows[id].state == ROW_SEEN) begin
      $display("reset_ref: frame %0d cycles after the ref release", rows[id].seen_at - released);
      if (rows[id].seen_at - released > 3 * ref_period_ns / period_ns + TICK_SLACK) fail("reset_ref: timeout late after the ref reset");
    end

    // both resets together at their minimum lengths
    keep_busy(200, 16);
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #(16 * period_ns);
    core_rst_n = 1'b1;
    #(4 * ref_period_ns - 16 * period_ns);
    ref_rst_n = 1'b1;
    keep_busy(400, 16);
  endtask

  // Each reset alone and both together, at their minimum lengths, from random points in random
  // traffic. The release falls in each of the eight core cycles of a ref_clk period, so in each
  // cycle of the tick's crossing, and the tick rate is measured after it.
  task automatic test_reset_random();
    int kind;
    int offset;
    int ref_offset;
    int index;
    int probe;
    int id;
    real core_at;
    real ref_at;
    string names [3] = '{"core reset", "ref reset", "both resets"};
    logic [127:0] commands [$];
    watchdog_cycles = 60000;
    all_credits(1'b1);
    probe = 5 * D + 6;
    reserved[probe] = 1'b1;
    for (int trial = 0; trial < 24; trial++) begin
      do index = $urandom_range(127, 0);
      while (map_now[index] == probe);
      commands.delete();
      commands.push_back(command(kedge_pkg::OP_THRESHOLD, 0, $urandom_range(512, 48)));
      commands.push_back(command(kedge_pkg::OP_TIMEOUT, 0, $urandom_range(6, 0)));
      commands.push_back(command(kedge_pkg::OP_PRESCALER, 0, $urandom_range(2, 0)));
      commands.push_back(command(kedge_pkg::OP_MAP, index, $urandom_range(DESTS - 1, 0)));
      void'(send_config(0, commands, 0));
      idle_pct = '{$urandom_range(30, 0), $urandom_range(30, 0)};
      ready_pct = '{$urandom_range(100, 60), $urandom_range(100, 60)};
      keep_busy($urandom_range(300, 60), 16);

      // releases five ref_clk periods after this edge, each reset asserted for exactly its minimum
      kind = trial % 3;
      offset = trial % 8;
      ref_offset = kind == 2 ? $urandom_range(8, 0) - 4 : 0;
      @(posedge ref_clk);
      core_at = 5 * ref_period_ns + offset * period_ns + period_ns / 3.0;
      ref_at = core_at + ref_offset * period_ns;
      fork
        keep_busy(int'(6 * ref_period_ns / period_ns), 16);
        if (kind != 1) begin
          #(core_at - 16 * period_ns);
          core_rst_n = 1'b0;
          #(16 * period_ns);
          core_rst_n = 1'b1;
        end
        if (kind != 0) begin
          #(ref_at - 4 * ref_period_ns);
          ref_rst_n = 1'b0;
          #(4 * ref_period_ns);
          ref_rst_n = 1'b1;
        end
      join
      $display("reset_random: %s released in core cycle %0d of a ref_clk period%s", names[kind], offset, kind == 2 ? $sformatf(", ref release %0d cycles from the core release", ref_offset) : "");

      // one tick every ref_clk period after the release
      commands.delete();
      commands.push_back(command(kedge_pkg::OP_PRESCALER, 0, 0));
      commands.push_back(command(kedge_pkg::OP_TIMEOUT, 0, 8));
      void'(send_config(0, commands, 0));
      idle_pct = '{0, 0};
      ready_pct = '{100, 100};
      settle();
      wait_cycles(int'(3 * ref_period_ns / period_ns));
      id = send_to(trial % 2, probe, 1, 16, 0);
      wait_row(id, int'(8 * ref_period_ns / period_ns + TICK_SLACK) + 60);
      check_timeout_window(id, 8, 0, "reset_random: timeout after the release");
      drain(4000);
      final_checks();
    end
    reserved[probe] = 1'b0;
  endtask

  // arbiter fairness, and frame order of one destination across both ports
  task automatic test_fair();
    int late [2];
    int busy [$];
    int dest;
    int pages [$];
    int waited;
    int first;
    int second;
    int port;
    longint start;
    watchdog_cycles = 30000;
    all_credits(1'b1);
    for (int trial = 0; trial < 3; trial++) auto_credit[(3 + trial * 2) * D + 2 + trial] = 1'b0;
    for (int trial = 0; trial < 2; trial++) auto_credit[(2 + trial * 3) * D + 6] = 1'b0;
    for (int p = 0; p < PARTS; p++) auto_credit[p * D + 9] = 1'b0;
    for (int p = 0; p < PARTS; p++) busy.push_back(p * D);
    void'(set_one(kedge_pkg::OP_PRESCALER, 0, 0, 0));
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 2, 0));
    settle();
    for (int c = 0; c < 2600; c++) begin
      for (int p = 0; p < 2; p++) begin
        while (send_queue[p].size() < 2) void'(send_to(p, busy[$urandom_range(PARTS - 1, 0)], 16, 16, 0));
      end
      if (c == 400) late[0] = send_to(1, D - 1, 1, 16, 0);
      if (c == 600) late[1] = send_to(0, 2 * D - 1, 1, 16, 0);
      @(negedge core_clk);
    end
    cancel_queued();
    foreach (late[k]) begin
      if (rows[late[k]].state != ROW_SEEN) fail($sformatf("fair: destination %0d not sent within 2000 cycles among busy partitions", rows[late[k]].dest));
      else begin
        $display("fair: destination %0d sent %0d cycles after its row", rows[late[k]].seen_dest, rows[late[k]].seen_at - rows[late[k]].accepted);
        if (rows[late[k]].seen_at - rows[late[k]].accepted > 2000) fail($sformatf("fair: destination %0d waited more than 2000 cycles", rows[late[k]].seen_dest));
      end
    end
    wait_sent(4000);
    waited = 0;
    while (rows_outstanding() > 0 && waited < 6000) begin
      wait_cycles(16);
      waited += 16;
    end

    // two sealed pages of one destination with the first frame held on its port
    void'(set_one(kedge_pkg::OP_TIMEOUT, 0, 0, 0));
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 1, 0));
    settle();
    for (int trial = 0; trial < 3; trial++) begin
      dest = (3 + trial * 2) * D + 2 + trial;
      pages.delete();
      pages.push_back(send_to(0, dest, 6, 16, 0));
      pages.push_back(send_to(0, dest, 5, 16, 0));
      settle();
      hold_dest = dest;
      hold_count = 0;
      hold_len = 40 + trial * 20;
      push_credit(dest, 2, 0);
      waited = 0;
      while (frames_seen[dest] < 2 && waited < 400) begin
        @(negedge core_clk);
        waited++;
      end
      foreach (pages[k]) expect_seen(pages[k], "fair: page held behind a stalled frame");
      hold_dest = -1;
    end

    // A full page (seq 0) and a one-beat page sealed by threshold (seq 1) of one destination, with
    // 2 credits. Both ports start low, and the port that shows header 0 stays low for 40 more cycles
    // while the other one opens, so frame 1 must wait for frame 0's trailer.
    for (int trial = 0; trial < 2; trial++) begin
      dest = (2 + trial * 3) * D + 6;
      void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
      pages.delete();
      pages.push_back(send_to(0, dest, 16, 1, 0));
      pages.push_back(send_to(0, dest, 16, 1, 0));
      void'(set_one(kedge_pkg::OP_THRESHOLD, 0, 16, 0));
      pages.push_back(send_to(0, dest, 1, 16, 0));
      settle();
      for (int p = 0; p < 2; p++) begin
        stall_from[p] = cycle + 1;
        stall_to[p] = cycle + 1000;
      end
      first = frames_seen[dest];
      push_credit(dest, 2, 0);
      waited = 0;
      while (tx_valid == 2'b00 && waited < 100) begin
        @(negedge core_clk);
        waited++;
      end
      port = tx_valid[1] ? 1 : 0;
      if (tx_valid == 2'b00) fail("fair: no header of sequence 0 while both ports were held");
      else if (tx_data[port][15:0] != dest || tx_data[port][31:16] != 0) fail($sformatf("fair: tx%0d shows %h first, not header 0 of destination %0d", port, tx_data[port][31:0], dest));
      stall_to[1 - port] = cycle;
      stall_to[port] = cycle + 40;
      waited = 0;
      while (frames_seen[dest] < first + 2 && waited < 400) begin
        @(negedge core_clk);
        waited++;
      end
      foreach (pages[k]) expect_seen(pages[k], "fair: frame 1 behind frame 0 held on its port");
    end

    // Write buffer: A's page is sealed by threshold, B's one-beat page of the same partition two cycles
    // later, and A's credit beat swept from 8 cycles before B's row to 8 after. B's frame is checked.
    for (int offset = -8; offset <= 8; offset++) begin
      dest = ((offset + 8) % PARTS) * D + 9;
      wait_quiet(2000);
      start = cycle + 20;
      first = send_to(0, dest, 2, 16, start);
      second = send_to(1, dest + 1, 1, 16, start + 3);
      push_credit(dest, 1, start + 3 + offset);
      wait_row(first, 300);
      wait_row(second, 300);
      expect_seen(first, "fair: page A of the write-buffer case");
      expect_seen(second, "fair: page B of the write-buffer case");
    end
    void'(set_one(kedge_pkg::OP_THRESHOLD, 0, MAX_THRESHOLD, 0));
  endtask

  // a random mix
  task automatic test_random();
    logic [127:0] commands [$];
    int length;
    int sent;
    int id;
    int choice;
    watchdog_cycles = 30000;
    all_credits(1'b1);
    for (int phase = 0; phase < 8; phase++) begin
      idle_pct = '{$urandom_range(40, 0), $urandom_range(40, 0)};
      ready_pct = '{$urandom_range(100, 60), $urandom_range(100, 60)};
      for (int k = 0; k < 4; k++) auto_credit[$urandom_range(DESTS - 1, 0)] = $urandom_range(3, 0) != 0;
      for (int c = 0; c < 500; c++) begin
        for (int p = 0; p < 2; p++) begin
          if (send_queue[p].size() >= 2) continue;
          choice = $urandom_range(99, 0);
          length = $urandom_range(16, 1);
          if (choice < 3) begin
            commands.delete();
            for (int k = 0; k < $urandom_range(3, 1); k++) begin
              case ($urandom_range(4, 0))
                0: commands.push_back(command(kedge_pkg::OP_THRESHOLD, 0, $urandom_range(600, 0)));
                1: commands.push_back(command(kedge_pkg::OP_TIMEOUT, 0, $urandom_range(8, 0)));
                2: commands.push_back(command(kedge_pkg::OP_PRESCALER, 0, $urandom_range(3, 0)));
                default: commands.push_back(command(kedge_pkg::OP_MAP, $urandom_range(127, 0), $urandom_range(DESTS + 20, 0)));
              endcase
            end
            void'(send_config(p, commands, 0));
          end else begin
            sent = length;
            if (choice < 10) sent = $urandom_range(length + 3, 1);
            id = send_key(p, random_key(), length, $urandom_range(16, 1), sent, 0);
            if (choice >= 90 && length > 1) begin
              rows[id].pause_at = $urandom_range(length - 1, 1);
              rows[id].pause_len = $urandom_range(20, 1);
            end
          end
        end
        if ($urandom_range(999, 0) == 0) begin
          choice = $urandom_range(1, 0);
          stall_from[choice] = cycle + 2;
          stall_to[choice] = cycle + 2 + $urandom_range(60, 1);
        end
        @(negedge core_clk);
      end
      if (phase == 4 && seed % 2 == 1) begin
        $display("random: core reset at cycle %0d", cycle);
        core_reset(16 + $urandom_range(8, 0));
      end
      if (phase == 6) begin
        $display("random: ref reset at cycle %0d", cycle);
        ref_reset(4 + $urandom_range(3, 0));
      end
    end
    all_credits(1'b1);
  endtask

  // The timeout counters stop at 65,535 ticks. A page that has held data for longer is due as
  // soon as a timeout is set, and one that reaches 65,535 ticks is due at a timeout of 65,535.
  // At a prescaler of 0 this takes about 526,000 cycles, so it is not in the short set.
  task automatic test_saturation();
    localparam int TOP = 65535;
    int period;
    int held [$];
    int late [$];
    int fresh;
    int fresh_rows [2];
    int write;
    int waited;
    longint opened;
    longint wait_until;
    longint bound;
    period = int'(ref_period_ns / period_ns);
    watchdog_cycles = longint'(TOP + 200) * period + 20000;
    all_credits(1'b0);
    for (int d = 0; d < DESTS; d++) push_credit(d, 2, 0);
    void'(set_one(kedge_pkg::OP_PRESCALER, 0, 0, 0));
    settle();
    wait_cycles(4 * period);

    // Every destination but the last of each partition opens a page with the timeout off, and
    // those eight open theirs 100 ticks later.
    for (int d = 0; d < DESTS; d++) if (d % D != D - 1) held.push_back(send_to(d % 2, d, 1, 16, 0));
    settle();
    opened = rows[held[0]].accepted;
    wait_cycles(100 * period);
    for (int p = 0; p < PARTS; p++) late.push_back(send_to(p % 2, p * D + D - 1, 3, 16, 0));
    settle();

    // past the counters' 16-bit range
    wait_until = opened + longint'(TOP + 64) * period;
    while (cycle < wait_until) begin
      wait_cycles(wait_until - cycle > 8192 ? 8192 : int'(wait_until - cycle));
      if (cycle % 131072 < 8192) $display("saturation: cycle %0d of %0d", cycle, wait_until);
    end
    foreach (held[k]) expect_waiting(held[k], "saturation: page with the timeout off");
    foreach (late[k]) expect_waiting(late[k], "saturation: page with the timeout off");
    $display("saturation: timeout of %0d ticks written %0d ticks after the first pages opened", TOP, (cycle - opened) / period);

    // The older pages are due at once and wait only for the scan and for the frames ahead of
    // them on the two ports, three cycles each. A counter that wrapped would hold them 65,400 ticks.
    write = set_one(kedge_pkg::OP_TIMEOUT, 0, TOP, 0);
    wait_sent(600);
    bound = 2 * D + 80 + 3 * held.size() / 2;
    waited = 0;
    while (waited < bound + 200) begin
      wait_cycles(10);
      waited += 10;
    end
    foreach (held[k]) begin
      expect_seen(held[k], "saturation: page older than 65,535 ticks under a timeout of 65,535");
      if (rows[held[k]].state == ROW_SEEN && rows[held[k]].seen_at - rows[write].accepted > bound) fail($sformatf("saturation: destination %0d sealed %0d cycles after a timeout write that it was already past", rows[held[k]].dest, rows[held[k]].seen_at - rows[write].accepted));
    end
    $display("saturation: %0d pages older than 65,535 ticks sent, the last %0d cycles after the timeout write", held.size(), rows[held[$]].seen_at - rows[write].accepted);

    // a destination whose counter stands at 65,535 with no page starts its next page afresh
    fresh = rows[held[5]].dest;
    fresh_rows[0] = send_to(0, fresh, 1, 16, 0);
    fresh_rows[1] = send_to(0, fresh, 1, 16, cycle + 300);

    // the younger pages at 65,535 ticks
    for (int k = 0; k < late.size(); k++) begin
      wait_until = rows[late[k]].accepted + longint'(TOP) * period + longint'(TICK_SLACK) + 100;
      while (rows[late[k]].state != ROW_SEEN && cycle < wait_until) @(negedge core_clk);
    end
    foreach (late[k]) check_timeout_window(late[k], TOP, 0, "saturation: page reaching 65,535 ticks");

    expect_waiting(fresh_rows[0], "saturation: new page of a saturated destination");
    drain(4000);
    expect_seen(fresh_rows[1], "saturation: second row of a saturated destination");
    if (rows[fresh_rows[1]].state == ROW_SEEN && rows[fresh_rows[1]].frame_pos != 1) fail($sformatf("saturation: destination %0d sealed its new page at once after its counter saturated", fresh));
  endtask
