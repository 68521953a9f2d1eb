// Test sequences of the testbench, one per +test= value

  string test_name;
  int seed;
  int watchdog_cycles;
  int seed_changes;
  logic [31:0] enable_mask;
  int seq_counts [1024];
  int seq_trial [1024];

  // Waiting
  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic axi_wait(int cycles);
    repeat (cycles) @(posedge axi_clk);
  endtask

  // Moves a reset edge off the clock edges, to a fraction of the clk period after the next rising edge
  task automatic at_fraction(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
  endtask

  task automatic wait_sweep();
    int waited;
    waited = 0;
    while ((core_in_reset || core_sweep_wait || !judging) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 400, "rx_tready never rose after rst_n");
    clk_wait(2);
  endtask

  task automatic start_run();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    clk_wait(20);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_sweep();
  endtask

  // Traffic
  task automatic traffic(int base, int count, int packets, int valid_percent);
    src_base = base;
    src_count = count;
    src_next = random_range(0, count - 1);
    if (base == ROM_ROWS)
      src_next = 0;
    src_valid_percent = valid_percent;
    src_packets_left = packets;
    src_enable = 1'b1;
  endtask

  task automatic wait_sent(int target, int timeout);
    int waited;
    waited = 0;
    while (packets_sent < target && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    check(waited < timeout, $sformatf("only %0d of %0d packets sent", packets_sent, target));
  endtask

  function automatic int threads_owned();
    int owned;
    owned = 0;
    for (int c = 0; c < CLUSTERS; c++)
      for (int t = 0; t < THREADS; t++)
        if (thread_state[c][t] != FREE)
          owned++;
    return owned;
  endfunction

  // Stops the source at a packet boundary and waits until every header and body segment is out
  task automatic drain(bit releases, int timeout = 3000);
    int waited;
    src_packets_left = 0;
    waited = 0;
    while ((src_active || delivered_total + discarded_total < accepted_total || body_queue_packet.size() > 0
            || (releases && (threads_owned() > 0 || inject_queue.size() > 0))) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout)
      error($sformatf("drain timed out: %0d accepted, %0d delivered, %0d discarded, %0d body segments and %0d threads left",
                      accepted_total, delivered_total, discarded_total, body_queue_packet.size(), threads_owned()));
    clk_wait(12);
  endtask

  // Counters: a read accepted at edge E returns the headers whose beat 2 was on the port in a cycle that
  // ended at E-4 or earlier, and the releases sampled at E-5 or earlier. Admission is not seen at the ports,
  // so ADMITTED is held between the headers seen and the first segments accepted.
  function automatic int counter_lag(int counter);
    if (counter == C_RELEASES || counter == C_RELEASE_ERRORS)
      return 5;
    return 4;
  endfunction

  function automatic void counter_bounds(int counter, int at, output int low, output int high);
    if (counter == C_ADMITTED) begin
      low = history(E_BEAT0, at - 4);
      high = history(E_ACCEPTED, at);
    end else begin
      low = history(counter_event(counter), at - counter_lag(counter));
      high = low;
    end
  endfunction

  task automatic check_counters(string when);
    int ids [COUNTERS];
    logic [31:0] value;
    int low;
    int high;
    int at;
    for (int k = 0; k < COUNTERS; k++)
      ids[k] = read_push(REG_ADMITTED + 12'(4 * k), 0);
    for (int k = 0; k < COUNTERS; k++) begin
      read_wait(ids[k], value);
      at = read_ar_edge[ids[k] % RING];
      counter_bounds(k, at, low, high);
      low -= counter_base_high[k];
      high -= counter_base_low[k];
      if (low < 0)
        low = 0;
      if (!(int'(value) >= low && int'(value) <= high)) begin
        // Which event delay would explain the value, for the diagnosis
        int delay;
        delay = -1;
        for (int d = 12; d >= 0; d--)
          if (history(counter_event(k), at - d) - counter_base_low[k] == int'(value))
            delay = d;
        error($sformatf("%s: counter at %03h read at edge %0d is %0d, expected %0d to %0d (%0s)",
                        when, REG_ADMITTED + 12'(4 * k), at, value, low, high, delay >= 0 ? $sformatf("it holds the events up to edge E-%0d", delay) : "no event delay fits"));
      end
      // At rest the range closes, and the read value becomes the new reference
      if (counter_base_low[k] != counter_base_high[k]) begin
        counter_bounds(k, at, low, high);
        if (low == high) begin
          counter_base_low[k] = low - int'(value);
          counter_base_high[k] = low - int'(value);
        end
      end
    end
  endtask

  // A clear written at axi_clk edge W drops the headers of the cycles that end at W+1 and earlier, and the
  // releases sampled at W and earlier
  task automatic counter_clear();
    int id;
    int taken;
    int low;
    int high;
    id = write_push(REG_CONTROL, 32'h5, 4'hF, 0, 0);
    write_wait(id);
    clk_wait(12);
    taken = write_take_edge[id % RING];
    for (int k = 0; k < COUNTERS; k++) begin
      counter_bounds(k, taken + 5, low, high);
      counter_base_low[k] = low;
      counter_base_high[k] = high;
    end
  endtask

  // Sequence-table clear: the split lies between the packets accepted around the command
  task automatic seq_clear(bit second_while_busy);
    int id;
    int low;
    logic [31:0] status;
    int waited;
    int done_edge;
    low = accepted_total - 16;
    if (low < epoch_base)
      low = epoch_base;
    id = write_push(REG_CONTROL, 32'h3, 4'hF, 0, 0);
    write_wait(id);
    reg_read(REG_STATUS, status);
    check(status[0] === 1'b1, "STATUS.SEQ_CLEAR_BUSY not set just after a clear");
    if (second_while_busy)
      reg_write(REG_CONTROL, 32'h3);
    waited = 0;
    while (status[0] && waited < 100) begin
      reg_read(REG_STATUS, status);
      waited++;
    end
    done_edge = cycle;
    check(status[0] === 1'b0, "STATUS.SEQ_CLEAR_BUSY never cleared");
    check(done_edge - write_b_edge[id % RING] < 220,
          $sformatf("the clear took %0d cycles", done_edge - write_b_edge[id % RING]));
    if (splits < 64) begin
      split_low[splits] = low;
      split_high[splits] = history(E_ACCEPTED, write_b_edge[id % RING] + 4);
      splits++;
    end
  endtask

  // Hash seed: packets not yet at beat 0 may be hashed with either seed
  task automatic seed_write(logic [31:0] value);
    mark_seed_window();
    reg_write(REG_HASH_SEED, value);
    clk_wait(4);
    src_seed_mode = (value == ALTERNATE_SEED) ? 1 : 0;
  endtask

  function automatic void mark_seed_window();
    for (int g = epoch_base; g < accepted_total; g++)
      if (pkt_state[g] == P_ACCEPTED && pkt_cluster[g] < 0)
        pkt_seed_mode[g] = 2;
    src_seed_mode = 2;
  endfunction

  // Cluster enable: a cluster counts as enabled from the write until the new mask surely acts
  task automatic enable_write(logic [31:0] mask);
    enable_possible = enable_mask | mask;
    reg_write(REG_CLUSTER_ENABLE, mask);
    clk_wait(4);
    enable_possible = mask;
    enable_mask = mask;
  endtask

  function automatic void inject_release(int c, int t);
    inject_queue.push_back(c * THREADS + t);
  endfunction

  // Sequence numbers: count per bucket since the last split, searching each clear's window
  function automatic int sequence_range(int first, int last, bit report);
    int mismatches;
    int bucket;
    mismatches = 0;
    for (int g = first; g < last; g++) begin
      bucket = pkt_bucket[g];
      if (pkt_state[g] == P_DELIVERED && pkt_sequence[g] !== 32'(seq_trial[bucket])) begin
        mismatches++;
        if (report && mismatches <= 5)
          error($sformatf("packet %0d (order tag %0d, bucket %03h): sequence %0d, expected %0d", g,
                          g - epoch_of(g), bucket, pkt_sequence[g], seq_trial[bucket]));
      end
      seq_trial[bucket]++;
    end
    return mismatches;
  endfunction

  function automatic int epoch_of(int g);
    int base;
    base = 0;
    for (int k = 0; k < splits; k++)
      if (split_low[k] == split_high[k] && split_low[k] <= g)
        base = split_low[k];
    return base;
  endfunction

  function automatic void check_sequences();
    int position;
    int next_low;
    int found;
    int bad;
    for (int b = 0; b < 1024; b++)
      seq_counts[b] = 0;
    position = 0;
    for (int k = 0; k <= splits; k++) begin
      next_low = (k < splits) ? split_low[k] : accepted_total;
      if (k > 0) begin
        // Split k-1 lies in [split_low, split_high]: try every point of it
        found = -1;
        for (int s = split_low[k - 1]; s <= split_high[k - 1] && found < 0; s++) begin
          for (int b = 0; b < 1024; b++)
            seq_trial[b] = seq_counts[b];
          bad = sequence_range(position, s, 1'b0);
          for (int b = 0; b < 1024; b++)
            seq_trial[b] = 0;
          bad += sequence_range(s, next_low, 1'b0);
          if (bad == 0)
            found = s;
        end
        if (found < 0) begin
          error($sformatf("no split point in packets %0d to %0d explains the sequence numbers",
                          split_low[k - 1], split_high[k - 1]));
          found = split_low[k - 1];
        end
        for (int b = 0; b < 1024; b++)
          seq_trial[b] = seq_counts[b];
        void'(sequence_range(position, found, 1'b1));
        for (int b = 0; b < 1024; b++)
          seq_trial[b] = 0;
        position = found;
      end else begin
        for (int b = 0; b < 1024; b++)
          seq_trial[b] = 0;
      end
      void'(sequence_range(position, next_low, 1'b1));
      for (int b = 0; b < 1024; b++)
        seq_counts[b] = seq_trial[b];
      position = next_low;
    end
  endfunction

  // A seed change leaves one switch point
  function automatic void check_seed_switches();
    int switches;
    bit have;
    bit last;
    switches = 0;
    have = 1'b0;
    last = 1'b0;
    for (int g = 0; g < accepted_total; g++) begin
      if (pkt_state[g] != P_DELIVERED)
        continue;
      if (have && pkt_seed_used[g] != last && pkt_seed_mode[g] == 2)
        switches++;
      have = 1'b1;
      last = pkt_seed_used[g];
    end
    check(switches <= seed_changes, $sformatf("the hash seed switched %0d times for %0d changes", switches,
                                              seed_changes));
  endfunction

  // A header admitted at E1, the edge after its segment, has beat 0 on the port within the limit of 13
  // edges when no other header of its writer bank is still waiting for beat 0 at its admission, whatever
  // is admitted after it; a header admitted later takes the same 8 edges from admission to beat 0. So
  // for such a header beat 0 comes at most 12 edges after admission. Such a header is not queued behind
  // another, so no header write holds back its beat 1, which comes on the edge after beat 0.
  //
  // Admission is not seen at the ports. It comes no earlier than the edge after acceptance, so a header
  // is surely of that kind when every earlier header of its bank launched beat 0 at that edge or
  // before. It comes no later than the acceptance of the second segment behind the header (the skid
  // holds two) and no later than the admission of the packet after it; without such a bound the
  // latency is not judged. Behind a header that never came out (discarded by rst_n) the bank is not
  // known, so the headers after it up to the next reset are not judged either.
  localparam int ADMISSION_TO_BEAT0_LIMIT = HEADER_LATENCY_LIMIT - 1;
  localparam int NO_BOUND = 32'h7FFF_FFFF;

  function automatic void check_covered_headers(output int covered, output int judged, output int longest);
    int bank_launch [BANKS];
    int admit_late [MAX_PACKETS];
    bit unknown;
    int bank;
    int launch;
    int latency;
    covered = 0;
    judged = 0;
    longest = 0;
    for (int g = accepted_total - 1; g >= 0; g--) begin
      admit_late[g] = pkt_left_by[g] >= 0 ? pkt_left_by[g] : NO_BOUND;
      if (g < accepted_total - 1 && pkt_epoch[g + 1] == pkt_epoch[g] && admit_late[g + 1] < admit_late[g])
        admit_late[g] = admit_late[g + 1];
    end
    unknown = 1'b0;
    for (int b = 0; b < BANKS; b++)
      bank_launch[b] = -1000000;
    for (int g = 0; g < accepted_total; g++) begin
      if (g > 0 && pkt_epoch[g] != pkt_epoch[g - 1])
        unknown = 1'b0;
      if (pkt_state[g] != P_DELIVERED) begin
        unknown = 1'b1;
        continue;
      end
      bank = pkt_cluster[g] / 4;
      launch = pkt_beat0_edge[g] - 1;
      if (!unknown && bank_launch[bank] <= pkt_accept_edge[g] + 1) begin
        covered++;
        check(pkt_beat1_edge[g] == pkt_beat0_edge[g] + 1,
              $sformatf("packet %0d (order tag %0d) to cluster %0d: beat 1 %0d edges after beat 0, with no header of bank %0d waiting at its admission",
                        g, g - epoch_of(g), pkt_cluster[g], pkt_beat1_edge[g] - pkt_beat0_edge[g], bank));
        if (admit_late[g] != NO_BOUND) begin
          judged++;
          latency = launch - admit_late[g];
          if (latency > longest)
            longest = latency;
          check(latency <= ADMISSION_TO_BEAT0_LIMIT,
                $sformatf("packet %0d (order tag %0d) to cluster %0d: beat 0 at least %0d edges after its admission, with no header of bank %0d waiting then; the limit is %0d",
                          g, g - epoch_of(g), pkt_cluster[g], latency, bank, ADMISSION_TO_BEAT0_LIMIT));
        end
      end
      if (launch > bank_launch[bank])
        bank_launch[bank] = launch;
    end
  endfunction

  task automatic finish_run(bit counters);
    int covered;
    int judged;
    int longest;
    drain(1'b1, 6000);
    for (int g = 0; g < accepted_total; g++)
      if (pkt_state[g] == P_ACCEPTED) begin
        error($sformatf("packet %0d (order tag %0d) was never delivered", g, g - epoch_base));
        break;
      end
    check(body_queue_packet.size() == 0, $sformatf("%0d body segments never came out", body_queue_packet.size()));
    check_sequences();
    check_seed_switches();
    check_covered_headers(covered, judged, longest);
    $display("run %s: %0d headers with no header of their writer bank waiting at admission; of %0d with a bound on admission, beat 0 at most %0d edges after it",
             test_name, covered, judged, longest);
    if (counters)
      check_counters("end of run");
    $display("run %s: %0d packets accepted, %0d delivered, %0d discarded by rst_n, %0d body segments, %0d cycles, %0d bad releases sent, %0d metadata port ties",
             test_name, accepted_total, delivered_total, discarded_total, body_segments_seen, cycle, injected_errors,
             metadata_ties);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Shares: with every cluster eligible and idle most of the time, the rotating tie-break gives each
  // cluster at least a quarter of an even share of the packets
  function automatic void check_shares(int first, int last);
    int count [CLUSTERS];
    int least;
    for (int c = 0; c < CLUSTERS; c++)
      count[c] = 0;
    for (int g = first; g <= last; g++)
      if (pkt_state[g] == P_DELIVERED)
        count[pkt_cluster[g]]++;
    least = (last - first + 1) / (4 * CLUSTERS);
    for (int c = 0; c < CLUSTERS; c++)
      check(count[c] >= least, $sformatf("cluster %0d took %0d of %0d packets, fewer than %0d", c, count[c],
                                         last - first + 1, least));
  endfunction

  // Preference, over a stretch without resets, reclaims or mask changes. Admission is not seen at
  // the ports, so we bound it: after acceptance and the previous admission, and no later than 8
  // edges before beat 0, the next admission, or the acceptance of the second segment behind (the
  // skid holds two). Selection lags by two cycles, so a cluster is surely eligible only while it
  // keeps three claimable threads and three free queue entries. Such a cluster must never be
  // PREFERENCE_MARGIN headers less occupied than the chosen one over the whole window.
  localparam int QUEUE_ENTRIES = 16;
  localparam int PREFERENCE_MARGIN = 3;
  localparam int PREFERENCE_LOOKBACK = 8;
  localparam int COUNT_RETURN = 4;
  localparam int RELEASE_TO_CLAIM = 5;

  int admit_low [MAX_PACKETS];
  int admit_high [MAX_PACKETS];

  function automatic void add_span(ref int counts [], input int c, int from, int to, int start, int span);
    if (from < start)
      from = start;
    if (to > start + span - 1)
      to = start + span - 1;
    for (int t = from; t <= to; t++)
      counts[c * span + t - start]++;
  endfunction

  function automatic void check_preference(int first, int last, logic [31:0] candidates);
    int start;
    int span;
    int occupancy_low [];
    int occupancy_high [];
    int busy [];
    int x;
    int reported;
    bit outranked;
    int index;

    // Admission windows
    for (int g = epoch_base; g < accepted_total; g++) begin
      admit_low[g] = pkt_accept_edge[g] + 1;
      if (g > epoch_base && admit_low[g - 1] + 1 > admit_low[g])
        admit_low[g] = admit_low[g - 1] + 1;
    end
    for (int g = accepted_total - 1; g >= epoch_base; g--) begin
      admit_high[g] = (pkt_state[g] == P_DELIVERED) ? pkt_beat0_edge[g] - 9 : cycle;
      if (pkt_left_by[g] >= 0 && pkt_left_by[g] < admit_high[g])
        admit_high[g] = pkt_left_by[g];
      if (g < accepted_total - 1 && admit_high[g + 1] - 1 < admit_high[g])
        admit_high[g] = admit_high[g + 1] - 1;
      if (admit_high[g] < admit_low[g])
        error($sformatf("order tag %0d: no admission edge fits between %0d and %0d", g - epoch_base,
                        admit_low[g], admit_high[g]));
    end

    // Occupancy bounds and threads not surely claimable, per cluster and edge. The high bound keeps a
    // header four edges past beat 2, for the return of its count.
    start = admit_low[first] - PREFERENCE_LOOKBACK;
    span = cycle - start + 1;
    occupancy_low = new[CLUSTERS * span];
    occupancy_high = new[CLUSTERS * span];
    busy = new[CLUSTERS * span];
    foreach (busy[i]) begin
      occupancy_low[i] = 0;
      occupancy_high[i] = 0;
      busy[i] = 0;
    end
    for (int h = epoch_base; h < accepted_total; h++) begin
      if (pkt_state[h] != P_DELIVERED)
        continue;
      x = pkt_cluster[h];
      add_span(occupancy_low, x, admit_high[h], pkt_beat2_edge[h] - 2, start, span);
      add_span(occupancy_high, x, admit_low[h], pkt_beat2_edge[h] - 1 + COUNT_RETURN, start, span);
      add_span(busy, x, admit_low[h], pkt_release_edge[h] >= 0 ? pkt_release_edge[h] + RELEASE_TO_CLAIM : cycle,
               start, span);
    end

    // Every packet against every surely eligible cluster
    reported = 0;
    for (int g = first; g <= last; g++) begin
      if (pkt_state[g] != P_DELIVERED)
        continue;
      x = pkt_cluster[g];
      for (int z = 0; z < CLUSTERS; z++) begin
        if (z == x || !candidates[z])
          continue;
        outranked = 1'b1;
        for (int t = admit_low[g] - PREFERENCE_LOOKBACK; t <= admit_high[g] && outranked; t++) begin
          index = t - start;
          if (busy[z * span + index] > THREADS - 3 || occupancy_high[z * span + index] > QUEUE_ENTRIES - 3
              || occupancy_low[x * span + index] < occupancy_high[z * span + index] + PREFERENCE_MARGIN)
            outranked = 1'b0;
        end
        if (outranked) begin
          reported++;
          if (reported <= 5)
            error($sformatf("order tag %0d went to cluster %0d (occupancy at least %0d) while cluster %0d had %0d claimable threads and occupancy at most %0d",
                            g - epoch_base, x, occupancy_low[x * span + admit_high[g] - start], z,
                            THREADS - busy[z * span + admit_high[g] - start],
                            occupancy_high[z * span + admit_high[g] - start]));
        end
      end
    end
  endfunction

  // Releases withheld: claims every thread that is still free
  task automatic fill_threads();
    int free_count;
    drain(1'b0);
    free_count = 0;
    for (int c = 0; c < CLUSTERS; c++)
      for (int t = 0; t < THREADS; t++)
        if (thread_state[c][t] == FREE)
          free_count++;
    if (free_count > 0) begin
      traffic(ROM_MIN, 512, free_count, 100);
      wait_sent(packets_sent + free_count, 2000);
      drain(1'b0);
    end
  endtask

  // Three free threads: three of one group of four, two of one group and one of the next, or one in
  // each of three groups
  function automatic logic [15:0] three_threads(int combination);
    int n;
    int m;
    int k;
    n = combination / 6;
    m = (n + 1) % 4;
    k = (n + 2) % 4;
    case (combination % 6)
      0: return 16'h7 << (4 * n);
      1: return 16'hE << (4 * n);
      2: return (16'h5 << (4 * n)) | (16'h2 << (4 * m));
      3: return (16'h3 << (4 * n)) | (16'h8 << (4 * m));
      4: return (16'hC << (4 * n)) | (16'h1 << (4 * m));
      default: return (16'h2 << (4 * n)) | (16'h4 << (4 * m)) | (16'h8 << (4 * k));
    endcase
  endfunction

  // Rotation: isolated headers into an idle unit with every cluster enabled, so that every key is equal
  // and only the tie-break decides. The acceptances are 33 edges apart, so that they meet every position
  // of a rotation over the 32 clusters, and every cluster must take a share of them.
  localparam int ROTATION_SPACING = 33;
  localparam int ROTATION_PACKETS = 64;

  task automatic check_rotation();
    int count [CLUSTERS];
    int first;
    int sent;
    int start;
    drain(1'b1);
    first = accepted_total;
    sent = packets_sent;
    start = cycle + 4;
    for (int k = 0; k < ROTATION_PACKETS; k++) begin
      while (cycle < start + ROTATION_SPACING * k)
        @(posedge clk);
      traffic(ROM_MIN, 512, 1, 100);
    end
    wait_sent(sent + ROTATION_PACKETS, 100);
    drain(1'b1);

    // Even spacing, then a share for every cluster
    check(accepted_total - first == ROTATION_PACKETS,
          $sformatf("%0d of %0d isolated headers accepted", accepted_total - first, ROTATION_PACKETS));
    for (int g = first + 1; g < accepted_total; g++)
      check(pkt_accept_edge[g] - pkt_accept_edge[g - 1] == ROTATION_SPACING,
            $sformatf("order tag %0d accepted %0d edges after the one before, into an idle unit", g - epoch_base,
                      pkt_accept_edge[g] - pkt_accept_edge[g - 1]));
    for (int c = 0; c < CLUSTERS; c++)
      count[c] = 0;
    for (int g = first; g < accepted_total; g++)
      if (pkt_state[g] == P_DELIVERED)
        count[pkt_cluster[g]]++;
    for (int c = 0; c < CLUSTERS; c++)
      check(count[c] > 0, $sformatf("cluster %0d took none of %0d isolated headers into an idle unit", c,
                                    accepted_total - first));

    if ($test$plusargs("trace_select")) begin
      string line;
      line = "";
      for (int c = 0; c < CLUSTERS; c++)
        line = {line, $sformatf(" %0d", count[c])};
      $display("isolated headers per cluster:%s", line);
    end
  endtask

  task automatic run_select();
    int first;
    int burst;
    int sent;
    int loaded;
    logic [15:0] pattern;
    // The lone-cluster sweep at the end makes this the longest run
    watchdog_cycles = 50000;

    // Each cluster alone, idle: it stays eligible through 16 claims, and so does the state that
    // selection sees two cycles late, so no claim fails and the 16 are accepted on consecutive edges
    hold_min = 20;
    hold_max = 40;
    for (int c = 0; c < CLUSTERS; c++) begin
      enable_write(32'h1 << c);
      first = accepted_total;
      traffic(ROM_MIN, 512, THREADS, 100);
      wait_sent(packets_sent + THREADS, 400);
      check(pkt_accept_edge[first + THREADS - 1] - pkt_accept_edge[first] == THREADS - 1,
            $sformatf("cluster %0d alone: %0d packets took %0d edges", c, THREADS,
                      pkt_accept_edge[first + THREADS - 1] - pkt_accept_edge[first] + 1));
      drain(1'b1);
    end
    enable_write('1);
    check_rotation();

    // Preference: every thread held but the loaded cluster's, which takes a burst. Once it has taken
    // a few, eight clusters of one partition get three threads back, each in its own pattern. They
    // become eligible while the loaded cluster is about twelve headers deep.
    first = accepted_total;
    withhold = 1'b1;
    for (int round = 0; round < 24; round++) begin
      for (int part = 0; part < 4; part++) begin
        loaded = 8 * ((part + 2) % 4) + round % 8;
        fill_threads();
        for (int t = 0; t < THREADS; t++)
          if (thread_state[loaded][t] == DELIVERED)
            inject_release(loaded, t);
        clk_wait(THREADS + 8);
        burst = accepted_total;
        sent = packets_sent;
        traffic(ROM_MIN, 512, 32, 100);
        while (accepted_total < burst + 3)
          clk_wait(1);
        for (int c = 8 * part; c < 8 * part + 8; c++) begin
          pattern = three_threads((round + 7 * c) % 24);
          for (int t = 0; t < THREADS; t++)
            if (pattern[t])
              inject_release(c, t);
        end
        wait_sent(sent + 32, 400);
        drain(1'b0);
        if ($test$plusargs("trace_select")) begin
          string line;
          line = "";
          for (int g = burst; g < accepted_total; g++)
            line = {line, $sformatf(" %0d", pkt_cluster[g])};
          $display("round %0d partition %0d loaded %0d:%s", round, part, loaded, line);
        end
      end
    end
    withhold = 1'b0;
    drain(1'b1);
    check_preference(first, accepted_total - 1, '1);
    check_lone_preference();
    finish_run(1'b1);
  endtask

  // Preference of a lone cluster with three free threads. Every thread is held but all sixteen of a
  // loaded cluster in another partition and three of the cluster under test, which lie in one nibble
  // of its thread map. A burst takes all nineteen. The cluster under test has three free threads and an
  // empty queue, so it is preferred, and the loaded cluster must not take headers while it is three or
  // more headers fuller (check_preference). Every cluster in turn, with two sets of three threads in
  // each nibble: both low threads of the nibble and one high thread, and both high threads and one low
  // thread. Even clusters take the lower thread as the single one, odd clusters the higher.
  localparam int LONE_PATTERNS = 8;
  localparam int LONE_BURST = THREADS + 3;

  function automatic logic [15:0] lone_threads(int c, int pattern);
    logic [3:0] bits;
    if (pattern % 2 == 0)
      bits = (c % 2 == 0) ? 4'h7 : 4'hB;
    else
      bits = (c % 2 == 0) ? 4'hD : 4'hE;
    return 16'(bits) << (4 * (pattern / 2));
  endfunction

  task automatic check_lone_preference();
    int z;
    int loaded;
    int first;
    int target;
    int waited;
    bit ready;
    logic [15:0] pattern;
    withhold = 1'b1;
    fill_threads();
    first = accepted_total;
    for (int scenario = 0; scenario < CLUSTERS * LONE_PATTERNS; scenario++) begin
      z = scenario / LONE_PATTERNS;
      pattern = lone_threads(z, scenario % LONE_PATTERNS);
      loaded = 8 * ((z / 8 + 1 + scenario % 3) % 4) + scenario % 8;

      // The threads to release must have been delivered
      ready = 1'b0;
      waited = 0;
      while (!ready && waited < 400) begin
        ready = 1'b1;
        for (int t = 0; t < THREADS; t++)
          if (thread_state[loaded][t] != DELIVERED || (pattern[t] && thread_state[z][t] != DELIVERED))
            ready = 1'b0;
        if (!ready) begin
          clk_wait(1);
          waited++;
        end
      end
      if (!ready) begin
        error($sformatf("cluster %0d, threads %04h: the threads to release were not delivered", z, pattern));
        break;
      end
      for (int t = 0; t < THREADS; t++) begin
        inject_release(loaded, t);
        if (pattern[t])
          inject_release(z, t);
      end
      while (inject_queue.size() > 0)
        clk_wait(1);
      clk_wait(RELEASE_TO_CLAIM + 2);

      // The burst takes every free thread; the next releases wait until it has been admitted
      target = accepted_total + LONE_BURST;
      traffic(ROM_MIN, 512, LONE_BURST, 100);
      waited = 0;
      while (accepted_total < target && waited < 200) begin
        clk_wait(1);
        waited++;
      end
      check(accepted_total == target, $sformatf("cluster %0d, threads %04h: %0d of %0d packets accepted", z,
                                                pattern, accepted_total - target + LONE_BURST, LONE_BURST));
      clk_wait(8);
    end
    withhold = 1'b0;
    drain(1'b1, 6000);
    check_preference(first, accepted_total - 1, '1);
  endtask

  // Runs
  task automatic run_workload();
    real rate;
    int first;
    int last;
    int target;
    hold_min = 20;
    hold_max = 200;
    body_mode = 0;
    target = 2600;
    traffic(ROM_MIN, 512, target, 100);
    r_mode = 1;
    while (packets_sent < target && cycle < 20000) begin
      clk_wait(150);
      check_counters("workload");
    end
    drain(1'b1);
    first = 400;
    last = 2400;
    rate = real'(last - first) / real'(pkt_accept_edge[last] - pkt_accept_edge[first]);
    $display("FIGURE packets_per_cycle %0.4f", rate);
    check(rate >= 0.99, $sformatf("%0.4f packets per cycle with every cluster eligible", rate));
    check_shares(first, last);
    check_preference(epoch_base, accepted_total - 1, '1);
    finish_run(1'b1);
  endtask

  // Burst into an idle unit: one-segment packets of 64 bytes accepted on consecutive edges, with only
  // the clusters of the mask enabled. The first packet of the burst finds no header of its writer bank
  // waiting, so beat 0 must come within 13 edges of its segment, whatever follows it into the bank.
  localparam int BURST_IDLE = 40;

  task automatic latency_burst(logic [31:0] mask, int size);
    int first;
    int sent;
    int latency;
    drain(1'b1);
    clk_wait(BURST_IDLE - 12);
    check(threads_owned() == 0 && delivered_total + discarded_total == accepted_total && !src_active,
          $sformatf("mask %08h, burst of %0d: the unit is not idle at the start", mask, size));
    first = accepted_total;
    sent = packets_sent;
    traffic(ROM_MIN, 512, size, 100);
    wait_sent(sent + size, 200);
    drain(1'b1);
    if (accepted_total - first != size) begin
      error($sformatf("mask %08h, burst of %0d: %0d packets accepted", mask, size, accepted_total - first));
      return;
    end

    // The burst as sent: one segment of 64 bytes each, on consecutive edges, into enabled clusters
    for (int g = first; g < first + size; g++) begin
      check(rom_segments(pkt_rom[g]) == 1 && rom_length(pkt_rom[g]) == 16'd64,
            $sformatf("mask %08h, burst of %0d: order tag %0d is not one segment of 64 bytes", mask, size,
                      g - epoch_base));
      check(pkt_accept_edge[g] - pkt_accept_edge[first] == g - first,
            $sformatf("mask %08h, burst of %0d: packet %0d of the burst accepted %0d edges after the first",
                      mask, size, g - first, pkt_accept_edge[g] - pkt_accept_edge[first]));
      check(pkt_state[g] == P_DELIVERED && mask[pkt_cluster[g]],
            $sformatf("mask %08h, burst of %0d: order tag %0d not delivered to an enabled cluster", mask, size,
                      g - epoch_base));
    end
    if (pkt_state[first] != P_DELIVERED)
      return;

    // Beat 0 of the first packet, launched one edge before the edge that samples it
    latency = pkt_beat0_edge[first] - 1 - pkt_accept_edge[first];
    header_latency_samples++;
    if (latency > header_latency_max)
      header_latency_max = latency;
    $display("latency mask %08h burst %0d: beat 0 of the first packet %0d edges after its segment (cluster %0d)",
             mask, size, latency, pkt_cluster[first]);
    check(latency <= HEADER_LATENCY_LIMIT,
          $sformatf("mask %08h, burst of %0d: beat 0 of the first packet %0d edges after its segment, the limit is %0d",
                    mask, size, latency, HEADER_LATENCY_LIMIT));
  endtask

  task automatic run_latency();
    int base;
    int c;
    int t;
    int earlier;
    logic [31:0] masks [6];
    int sizes [4];
    masks = '{32'h0000_0001, 32'h0000_000F, 32'hFFFF_FFFF, 32'h0000_00F0, 32'h0000_0011, 32'hF000_0000};
    sizes = '{1, 4, 8, 16};
    hold_min = 5;
    hold_max = 20;

    // Isolated packets into an idle machine
    for (int i = 0; i < 8; i++) begin
      drain(1'b1);
      clk_wait(20);
      latency_probe_packet = accepted_total;
      traffic(i % 2 ? ROM_MIXED : ROM_MIN, 512, 1, 100);
      wait_sent(packets_sent + 1, 100);
    end
    drain(1'b1);
    check(header_latency_samples == 8, "not every latency probe was delivered");
    latency_probe_packet = -1;

    // Bursts into an idle unit: one cluster, one writer bank, every cluster, the other bank of
    // partition 0, one cluster of each of its banks, and a bank of partition 3. Threads come back a few
    // cycles after beat 2.
    hold_min = 2;
    hold_max = 6;
    body_mode = 0;
    for (int m = 0; m < 6; m++) begin
      enable_write(masks[m]);
      for (int s = 0; s < 4; s++)
        latency_burst(masks[m], sizes[s]);
    end
    enable_write('1);
    check(header_latency_samples == 8 + 6 * 4, $sformatf("%0d of %0d latency cases measured",
                                                         header_latency_samples, 8 + 6 * 4));
    $display("FIGURE header_latency_cycles %0d", header_latency_max);
    hold_min = 5;
    hold_max = 20;

    // Every thread busy and one packet waiting
    withhold = 1'b1;
    base = delivered_total;
    traffic(ROM_MIN, 512, 513, 100);
    while (delivered_total - base < 512 && cycle < 20000)
      clk_wait(1);
    clk_wait(60);
    check(delivered_total - base == 512, $sformatf("%0d headers delivered into a full machine, expected 512",
                                                   delivered_total - base));
    check(accepted_total - epoch_base > delivered_total - epoch_base, "the 513th packet was not accepted");
    for (int r = 0; r < 4; r++) begin
      c = random_range(0, CLUSTERS - 1);
      t = random_range(0, THREADS - 1);
      earlier = delivered_total;
      probe_release_cluster = c;
      probe_release_thread = t;
      probe_release_edge = -1000;
      probe_release_armed = 1'b1;
      inject_release(c, t);
      clk_wait(40);
      check(delivered_total == earlier + 1, "the waiting packet did not take the released thread");
      check(!probe_release_armed, "no beat 0 after a release into a full machine");
      traffic(ROM_MIN, 512, 1, 100);
      clk_wait(30);
    end
    $display("FIGURE release_latency_cycles %0d", release_latency_max);
    withhold = 1'b0;
    drain(1'b1);

    // Beats of isolated headers, each writer bank alone
    hold_min = 2;
    hold_max = 8;
    check_beat_spacing();
    check_metadata_turns();
    check_staging();
    finish_run(1'b1);
  endtask

  // Beat spacing with the unit idle: one header at a time to a single enabled cluster, every cluster
  // in turn. No header write reaches the bank and the other writer of the partition has nothing to
  // send, so nothing may hold back a beat and the three come on consecutive edges.
  task automatic check_beat_spacing();
    int c;
    int g;
    int headers;
    headers = 0;
    for (int round = 0; round < 4; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        c = 4 * bank + (round + bank) % 4;
        enable_write(32'h1 << c);
        drain(1'b1);
        clk_wait(8);
        g = accepted_total;
        traffic(ROM_MIN, 512, 1, 100);
        wait_sent(packets_sent + 1, 100);
        drain(1'b1);
        if (pkt_state[g] != P_DELIVERED) begin
          error($sformatf("order tag %0d to cluster %0d was not delivered", g - epoch_base, c));
          continue;
        end
        check(pkt_cluster[g] == c, $sformatf("order tag %0d went to cluster %0d, the only one enabled is %0d",
                                             g - epoch_base, pkt_cluster[g], c));
        check(pkt_beat2_edge[g] - pkt_beat0_edge[g] == 2,
              $sformatf("cluster %0d, idle unit: beat 2 of order tag %0d came %0d edges after beat 0, expected 2",
                        pkt_cluster[g], g - epoch_base, pkt_beat2_edge[g] - pkt_beat0_edge[g]));
        headers++;
      end
    end
    check(headers == 32, $sformatf("%0d of 32 headers judged for beat spacing", headers));
    enable_write('1);
  endtask

  // Both writers of a partition busy: one cluster of each bank enabled, and packets with random gaps,
  // so that the two writers often send beat 1 at the same edge and meet at the metadata port
  task automatic check_metadata_turns();
    int ties;
    for (int p = 0; p < PARTITIONS; p++) begin
      ties = metadata_ties;
      enable_write((32'h1 << (8 * p)) | (32'h1 << (8 * p + 4)));
      traffic(ROM_MIN, 512, 160, 80);
      wait_sent(packets_sent + 160, 1000);
      drain(1'b1);
      ties = metadata_ties - ties;
      check(ties >= 2, $sformatf("partition %0d: %0d ties at the metadata port, too few to judge its turns", p, ties));
    end
    enable_write('1);
  endtask

  // Staged headers while the writer is busy. Two clusters of one writer bank enabled, and groups of
  // packets: two on consecutive edges, then three on consecutive edges from five edges after the
  // first. The second pair's header waits behind the first header's reads, the next header finds the
  // bank's queues empty while the writer is still held on the second header by the header writes, and
  // headers for the other cluster reach the partition before it starts. Every header must still reach
  // its own cluster and thread, whole and in order. Each bank of each partition in turn.
  localparam int STAGING_GROUPS = 20;
  localparam int STAGING_PERIOD = 20;
  localparam int STAGING_SECOND_OFFSET = 5;

  task automatic check_staging();
    int first;
    int sent;
    int start;
    for (int bank = 0; bank < BANKS; bank++) begin
      enable_write(32'h3 << (4 * bank));
      drain(1'b1);
      first = accepted_total;
      sent = packets_sent;
      start = cycle + 4;
      for (int k = 0; k < STAGING_GROUPS; k++) begin
        while (cycle < start + STAGING_PERIOD * k)
          @(posedge clk);
        traffic(ROM_MIN, 512, 2, 100);
        while (cycle < start + STAGING_PERIOD * k + STAGING_SECOND_OFFSET)
          @(posedge clk);
        traffic(ROM_MIN, 512, 3, 100);
      end
      wait_sent(sent + 5 * STAGING_GROUPS, 100);
      drain(1'b1);
      check(accepted_total - first == 5 * STAGING_GROUPS,
            $sformatf("bank %0d: %0d of %0d staging packets accepted", bank, accepted_total - first,
                      5 * STAGING_GROUPS));
    end
    enable_write('1);
  endtask

  task automatic run_mixed();
    hold_min = 2;
    hold_max = 60;
    body_mode = 1;
    traffic(ROM_MIXED, 512, 160, 85);
    wait_sent(160, 12000);
    body_mode = 2;
    body_percent = 60;
    traffic(ROM_MIXED, 512, 1000, 90);
    wait_sent(packets_sent + 40, 6000);
    seed_changes = 1;
    seed_write(ALTERNATE_SEED);
    wait_sent(packets_sent + 50, 6000);
    body_mode = 1;
    wait_sent(packets_sent + 10, 6000);
    drain(1'b1, 8000);
    expect_read(REG_HASH_SEED, ALTERNATE_SEED, "HASH_SEED");
    finish_run(1'b1);
  endtask

  task automatic run_exhaust();
    int base;
    int c;
    int t;
    int free_thread;
    int sent;
    hold_min = 0;
    hold_max = 0;

    // Exhaustion: nothing is released until no cluster is eligible
    withhold = 1'b1;
    base = delivered_total;
    traffic(ROM_MIN, 512, 540, 100);
    while (delivered_total - base < 512 && cycle < 8000)
      clk_wait(1);
    clk_wait(80);
    check(delivered_total - base == 512, $sformatf("%0d headers delivered with releases withheld, expected 512",
                                                   delivered_total - base));
    check(rx_tready === 1'b0, "rx_tready high with every thread busy and the skid full");

    // A good release followed by duplicates, on four clusters at once
    for (int k = 0; k < 4; k++) begin
      c = k * 9;
      t = random_range(0, THREADS - 1);
      for (int d = 0; d < 6; d++)
        inject_release(c, t);
    end
    clk_wait(30);

    // Everything released at once: 32 releases per cycle
    withhold = 1'b0;
    drain(1'b1);
    check_counters("after exhaustion");

    // Sole free thread: a release of it in every cycle from admission to past beat 2. Only the one
    // sampled after the edge where the cluster takes beat 2 may be accepted, the rest are errors.
    c = random_range(0, CLUSTERS - 1);
    enable_write(32'h1 << c);
    cluster_release_enable[c] = 1'b0;
    traffic(ROM_MIN, 512, 15, 100);
    wait_sent(packets_sent + 15, 400);
    drain(1'b0);
    free_thread = -1;
    for (int i = 0; i < THREADS; i++)
      if (thread_state[c][i] == FREE)
        free_thread = i;
    check(free_thread >= 0, "no free thread left in the sole cluster");
    for (int offset = 6; offset < 17; offset++) begin
      sent = accepted_total;
      traffic(ROM_MIN, 512, 1, 100);
      while (accepted_total == sent)
        clk_wait(1);
      clk_wait(offset);
      inject_release(c, free_thread);
      clk_wait(24);
      check_counters($sformatf("release %0d edges after acceptance", offset + 1));
      if (thread_state[c][free_thread] == DELIVERED)
        inject_release(c, free_thread);
      clk_wait(10);
      check(thread_state[c][free_thread] == FREE, "the sole thread was not freed by a good release");
    end

    // The same thread claimed again: releases while its header is on the way never free it
    sent = accepted_total;
    traffic(ROM_MIN, 512, 1, 100);
    while (accepted_total == sent)
      clk_wait(1);
    for (int d = 0; d < 4; d++)
      inject_release(c, free_thread);
    clk_wait(3);
    traffic(ROM_MIN, 512, 1, 100);
    clk_wait(80);
    check(delivered_total == accepted_total - 1, "a packet went through with no free thread");
    inject_release(c, free_thread);
    clk_wait(40);
    check(delivered_total == accepted_total, "the waiting packet did not take the released thread");

    // A release on the cluster in the cycles around a claim on it
    for (int offset = 0; offset < 4; offset++) begin
      t = -1;
      for (int i = 0; i < THREADS; i++)
        if (thread_state[c][i] == DELIVERED && i != free_thread)
          t = i;
      sent = accepted_total;
      traffic(ROM_MIN, 512, 1, 100);
      while (accepted_total == sent)
        clk_wait(1);
      clk_wait(offset);
      if (t >= 0)
        inject_release(c, t);
      clk_wait(30);
      inject_release(c, free_thread);
      for (int i = 0; i < THREADS; i++)
        if (thread_state[c][i] == DELIVERED && i != t && i != free_thread) begin
          free_thread = i;
          break;
        end
      clk_wait(20);
    end
    cluster_release_enable[c] = 1'b1;
    enable_write('1);
    drain(1'b1);
    check_counters("after releases in flight");

    // Each writer bank alone at full rate: its writer waits behind the header writes, so all 64 slots
    // of the bank fill before the first header goes out
    hold_min = 0;
    hold_max = 12;
    for (int bank = 0; bank < 8; bank++) begin
      enable_write(32'hF << (4 * bank));
      traffic(ROM_MIN, 512, 80, 100);
      wait_sent(packets_sent + 80, 2000);
      drain(1'b1);
    end
    enable_write('1);

    // Full rate with bad releases of free threads and a counter clear in the middle
    hold_min = 0;
    hold_max = 6;
    traffic(ROM_MIN, 512, 600, 100);
    for (int i = 0; i < 280; i++) begin
      clk_wait(1);
      if (chance(6)) begin
        c = random_range(0, CLUSTERS - 1);
        t = random_range(0, THREADS - 1);
        if (thread_state[c][t] == FREE)
          inject_release(c, t);
      end
    end
    counter_clear();
    wait_sent(packets_sent + 100, 2000);
    drain(1'b1);
    check_counters("after a clear under traffic");

    // Clear at rest, then a known burst
    counter_clear();
    check_counters("after a clear at rest");
    traffic(ROM_MIN, 512, 64, 100);
    drain(1'b1);
    check_counters("after a burst of 64 packets");
    finish_run(1'b1);
  endtask

  task automatic run_rows();
    hold_min = 2;
    hold_max = 30;
    traffic(ROM_ROWS, 256, 256, 100);
    wait_sent(256, 2000);

    // Clear with a packet in every stage
    traffic(ROM_MIN, 512, 600, 100);
    wait_sent(packets_sent + 300, 2000);
    seq_clear(1'b1);
    wait_sent(856, 3000);

    // Clear in the middle of same-row traffic, which resumes on the same rows after the sweep
    traffic(ROM_ROWS, 256, 256, 100);
    src_next = 0;
    wait_sent(packets_sent + 100, 2000);
    seq_clear(1'b0);
    wait_sent(856 + 256, 2000);
    finish_run(1'b1);
  endtask

  task automatic read_burst(int count, int mode, logic [11:0] address, logic [31:0] value, string name);
    int ids [16];
    logic [31:0] data;
    r_mode = mode;
    for (int i = 0; i < count; i++)
      ids[i] = read_push(address, 0);
    for (int i = 0; i < count; i++) begin
      read_wait(ids[i], data);
      check(data === value, $sformatf("%s read %0d of a burst: %08h, expected %08h", name, i, data, value));
    end
    if (mode == 0)
      check(read_r_axi_edge[ids[count - 1] % RING] - read_r_axi_edge[ids[0] % RING] == count - 1,
            $sformatf("%0d reads with rready high took %0d cycles", count,
                      read_r_axi_edge[ids[count - 1] % RING] - read_r_axi_edge[ids[0] % RING] + 1));
    r_mode = 0;
  endtask

  task automatic write_burst(int count, int mode, logic [11:0] address, logic [31:0] value);
    int ids [16];
    b_mode = mode;
    for (int i = 0; i < count; i++)
      ids[i] = write_push(address, value + 32'(i), 4'hF, 0, 0);
    write_wait(ids[count - 1]);
    if (mode == 0)
      check(write_b_axi_edge[ids[count - 1] % RING] - write_b_axi_edge[ids[0] % RING] == count - 1,
            $sformatf("%0d writes with bready high took %0d cycles", count,
                      write_b_axi_edge[ids[count - 1] % RING] - write_b_axi_edge[ids[0] % RING] + 1));
    b_mode = 0;
  endtask

  task automatic check_register_values(string when, logic [31:0] control, logic [31:0] enable,
                                       logic [31:0] seed_expected);
    expect_read(REG_ID, ID_VALUE, {when, ": ID"});
    expect_read(REG_CONTROL, control, {when, ": CONTROL"});
    expect_read(REG_STATUS, 32'h0, {when, ": STATUS"});
    expect_read(REG_CLUSTER_ENABLE, enable, {when, ": CLUSTER_ENABLE"});
    expect_read(REG_RECLAIM, 32'h0, {when, ": RECLAIM"});
    expect_read(REG_HASH_SEED, seed_expected, {when, ": HASH_SEED"});
  endtask

  // A read and a write of one register meeting at one edge
  task automatic read_write_same(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value);
    int write_id;
    int read_id;
    logic [31:0] data;
    int taken;
    write_id = write_push(address, new_value, 4'hF, 0, 0);
    read_id = read_push(address, 0);
    write_wait(write_id);
    read_wait(read_id, data);
    taken = write_take_edge[write_id % RING];
    if (read_ar_edge[read_id % RING] <= taken)
      check(data === old_value, $sformatf("read of %03h at edge %0d, write taking place at %0d: %08h, expected the old %08h",
                                          address, read_ar_edge[read_id % RING], taken, data, old_value));
    else
      check(data === new_value, $sformatf("read of %03h at edge %0d after the write at %0d: %08h, expected %08h",
                                          address, read_ar_edge[read_id % RING], taken, data, new_value));
    expect_read(address, new_value, "register after a meeting read and write");
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [8];
    int earlier;
    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h080, 12'h400, 12'h7FC, 12'hFFC};

    // Reset values and unmapped addresses
    check_register_values("after reset", 32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++)
      expect_read(unmapped[i], 32'h0, $sformatf("unmapped %03h", unmapped[i]));
    expect_read(12'h001, ID_VALUE, "ID at 001");
    expect_read(12'h00F, 32'hFFFF_FFFF, "CLUSTER_ENABLE at 00F");
    for (int i = 0; i < 8; i++)
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int k = 0; k < COUNTERS; k++)
      reg_write(REG_ADMITTED + 12'(4 * k), 32'h1234_5678);
    check_register_values("after writes to read-only and unmapped addresses", 32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++)
      expect_read(unmapped[i], 32'h0, $sformatf("unmapped %03h after a write", unmapped[i]));
    check_counters("after writes to counters");

    // Write strobes
    reg_write(REG_HASH_SEED, 32'h1122_3344);
    expect_read(REG_HASH_SEED, 32'h1122_3344, "HASH_SEED");
    reg_write(REG_HASH_SEED, 32'hAABB_CCDD, 4'b0101);
    expect_read(REG_HASH_SEED, 32'h11BB_33DD, "HASH_SEED after strobes 0101");
    reg_write(REG_HASH_SEED, 32'h5566_7788, 4'b1010);
    expect_read(REG_HASH_SEED, 32'h55BB_77DD, "HASH_SEED after strobes 1010");
    reg_write(REG_HASH_SEED, 32'h0, 4'b0000);
    expect_read(REG_HASH_SEED, 32'h55BB_77DD, "HASH_SEED after strobes 0000");
    reg_write(12'h016, 32'hFFFF_FFFF);
    expect_read(REG_HASH_SEED, 32'hFFFF_FFFF, "HASH_SEED written at 016");
    reg_write(REG_CLUSTER_ENABLE, 32'h0000_0000, 4'b0100);
    expect_read(REG_CLUSTER_ENABLE, 32'hFF00_FFFF, "CLUSTER_ENABLE after strobes 0100");
    reg_write(REG_CLUSTER_ENABLE, 32'hFFFF_FFFF);
    reg_write(REG_CONTROL, 32'hFFFF_FFF8);
    expect_read(REG_CONTROL, 32'h0, "CONTROL after writing 0 to DISPATCH_ENABLE");
    reg_write(REG_CONTROL, 32'h0000_0007, 4'b1110);
    expect_read(REG_STATUS, 32'h0, "STATUS after a clear command without its strobe");
    expect_read(REG_CONTROL, 32'h0, "CONTROL after a write without byte 0");
    reg_write(REG_CONTROL, 32'h0000_0001, 4'b0001);
    expect_read(REG_CONTROL, 32'h1, "CONTROL after setting DISPATCH_ENABLE");

    // Response throughput and hold rules with bready and rready high, toggling and random
    for (int mode = 0; mode < 3; mode++) begin
      read_burst(12, mode, REG_ID, ID_VALUE, "ID");
      write_burst(8, mode, REG_HASH_SEED, 32'hA000_0000);
      expect_read(REG_HASH_SEED, 32'hA000_0007, "HASH_SEED after a write burst");
    end

    // A read and a write meeting on one register
    read_write_same(REG_HASH_SEED, 32'hA000_0007, 32'h0BAD_F00D);
    read_write_same(REG_HASH_SEED, 32'h0BAD_F00D, 32'hFFFF_FFFF);
    read_write_same(REG_CLUSTER_ENABLE, 32'hFFFF_FFFF, 32'h7FFF_FFFF);
    read_write_same(REG_CLUSTER_ENABLE, 32'h7FFF_FFFF, 32'hFFFF_FFFF);
    read_write_same(REG_CONTROL, 32'h1, 32'h1);

    // Traffic with reads under way, then dispatch disabled and enabled again
    hold_min = 2;
    hold_max = 40;
    traffic(ROM_MIN, 512, 4000, 100);
    r_mode = 2;
    for (int i = 0; i < 6; i++) begin
      clk_wait(40);
      check_counters("under traffic");
    end
    r_mode = 0;
    reg_write(REG_CONTROL, 32'h0);
    clk_wait(40);
    earlier = event_total[E_BEAT0];
    clk_wait(150);
    check(event_total[E_BEAT0] == earlier, "headers dispatched with DISPATCH_ENABLE 0");
    check(accepted_total - delivered_total - discarded_total <= 2,
          $sformatf("%0d packets accepted past a stopped dispatch", accepted_total - delivered_total - discarded_total));
    expect_read(REG_CONTROL, 32'h0, "CONTROL with dispatch disabled");
    check_counters("dispatch disabled");
    reg_write(REG_CONTROL, 32'h1);
    clk_wait(100);
    check(event_total[E_BEAT0] > earlier, "no header dispatched after DISPATCH_ENABLE returned to 1");

    // Command writes without the strobe of byte 0 under traffic
    reg_write(REG_CONTROL, 32'h7, 4'b0010);
    expect_read(REG_STATUS, 32'h0, "STATUS after a clear command with only the strobe of byte 1");
    drain(1'b1);
    check_counters("at rest");
    finish_run(1'b1);
  endtask

  task automatic run_reclaim();
    int id;
    int read_id;
    int hung;
    int second;
    int request_edge;
    int busy_edge;
    int held [$];
    logic [31:0] value;
    logic [31:0] mask;
    int waited;
    int sent;
    hung = random_range(0, CLUSTERS - 1);
    hold_min = 5;
    hold_max = 60;
    traffic(ROM_MIN, 512, 3000, 90);

    // Masks under traffic
    for (int i = 0; i < 6; i++) begin
      clk_wait(60);
      mask = random32() | random32();
      mask[hung] = 1'b1;
      enable_write(mask);
    end
    clk_wait(60);
    enable_write('1);

    // The hung cluster keeps its threads, and a reclaim while it is enabled is ignored
    cluster_release_enable[hung] = 1'b0;
    clk_wait(100);
    reg_write(REG_RECLAIM, 32'h1 << hung);
    expect_read(REG_RECLAIM, 32'h0, "RECLAIM of an enabled cluster");
    expect_read(REG_STATUS, 32'h0, "STATUS after a reclaim of an enabled cluster");

    // Few clusters enabled, so that headers to the hung one are on their way when it is disabled
    mask = 32'h1 << hung;
    for (int i = 0; i < 3; i++)
      mask[(hung + 7 * i + 5) % CLUSTERS] = 1'b1;
    enable_write(mask);
    clk_wait(24);

    // Disable and reclaim back to back, then wait until the reclaim is done
    mask[hung] = 1'b0;
    enable_possible = enable_mask | mask;
    id = write_push(REG_CLUSTER_ENABLE, mask, 4'hF, 0, 0);
    id = write_push(REG_RECLAIM, 32'h1 << hung, 4'hF, 1, 1);
    hook_cluster = hung;
    hook_fired_edge = -1;
    hook_write_id = id;
    write_wait(id);
    check(hook_fired_edge >= 0, "no good release was sent just ahead of the reclaim");
    clk_wait(4);
    enable_possible = mask;
    enable_mask = mask;
    value = 32'h1 << hung;
    waited = 0;
    while (value[hung] && waited < 60) begin
      reg_read(REG_RECLAIM, value);
      waited++;
    end
    check(value === 32'h0, $sformatf("RECLAIM still reads %08h", value));
    expect_read(REG_STATUS, 32'h0, "STATUS after the reclaim");
    check(write_beat[hung] == 0, "a header to the reclaimed cluster is still on its way");
    cluster_reclaimed[hung] = 1'b1;
    for (int t = 0; t < THREADS; t++)
      if (thread_state[hung][t] != FREE)
        held.push_back(t);
    check(held.size() > 0, "the hung cluster held no thread");
    for (int t = 0; t < THREADS; t++) begin
      thread_state[hung][t] = FREE;
      thread_release_edge[hung][t] = cycle;
    end

    // Releases from before the cluster's reset are errors, whatever the thread
    for (int t = 0; t < THREADS; t++)
      inject_release(hung, t);
    clk_wait(30);

    // Only the reclaimed cluster enabled: stale releases while a new header is on its way
    drain(1'b0);
    cluster_reclaimed[hung] = 1'b0;
    enable_write(32'h1 << hung);
    sent = accepted_total;
    traffic(ROM_MIN, 512, 1, 100);
    while (accepted_total == sent)
      clk_wait(1);
    for (int t = 0; t < 8; t++)
      inject_release(hung, t);
    clk_wait(40);
    cluster_release_enable[hung] = 1'b1;
    traffic(ROM_MIN, 512, 40, 100);
    wait_sent(packets_sent + 40, 2000);
    drain(1'b1);
    enable_write('1);

    // Reclaim with the enable bit set again in the next write: no claim while RECLAIM reads 1
    second = (hung + 11) % CLUSTERS;
    traffic(ROM_MIN, 512, 3000, 90);
    cluster_release_enable[second] = 1'b0;
    clk_wait(100);
    enable_write(~(32'h1 << second));
    clk_wait(80);
    check(write_beat[second] == 0, "headers still arriving at a disabled cluster");
    for (int t = 0; t < THREADS; t++) begin
      thread_state[second][t] = FREE;
      thread_release_edge[second][t] = cycle;
    end
    id = write_push(REG_RECLAIM, 32'h1 << second, 4'hF, 0, 0);
    enable_possible[second] = 1'b1;
    enable_mask = '1;
    write_wait(write_push(REG_CLUSTER_ENABLE, '1, 4'hF, 0, 0));
    request_edge = write_take_edge[id % RING];
    busy_edge = request_edge;
    value = 32'h1 << second;
    waited = 0;
    while (value[second] && waited < 60) begin
      read_id = read_push(REG_RECLAIM, 0);
      read_wait(read_id, value);
      if (value[second])
        busy_edge = read_ar_edge[read_id % RING];
      waited++;
    end
    check(value === 32'h0, $sformatf("RECLAIM still reads %08h", value));
    cluster_release_enable[second] = 1'b1;
    clk_wait(60);
    for (int g = epoch_base; g < accepted_total; g++)
      if (pkt_state[g] == P_DELIVERED && pkt_cluster[g] == second && pkt_accept_edge[g] > request_edge + 2
          && pkt_beat0_edge[g] - 9 < busy_edge)
        error($sformatf("order tag %0d was claimed on cluster %0d while RECLAIM read 1", g - epoch_base, second));
    drain(1'b1);

    // Every cluster reclaimed by one write, at rest
    enable_write('0);
    reg_write(REG_RECLAIM, '1);
    reg_read(REG_STATUS, value);
    check(value[1] === 1'b1, "STATUS.RECLAIM_BUSY not set after a reclaim of every cluster");
    waited = 0;
    value = '1;
    while (value != '0 && waited < 400) begin
      reg_read(REG_RECLAIM, value);
      waited++;
    end
    check(value === 32'h0, $sformatf("RECLAIM still reads %08h after a reclaim of every cluster", value));
    expect_read(REG_STATUS, 32'h0, "STATUS after a reclaim of every cluster");
    enable_write('1);
    traffic(ROM_MIN, 512, 200, 100);
    wait_sent(packets_sent + 200, 2000);
    drain(1'b1);
    finish_run(1'b1);
  endtask

  // rst_n alone, at minimum length, with the source, body receiver and clusters reset with it
  task automatic core_reset_pulse(int cycles, real fraction);
    int id;
    logic [31:0] value;
    at_fraction(fraction);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
    id = read_push(REG_ADMITTED, 0);
    read_wait(id, value);
    check(value === 32'h0, $sformatf("ADMITTED reads %0d in the first cycle after rst_n", value));
    wait_sweep();
  endtask

  task automatic run_reset_core();
    int sent;
    real fractions [4];
    fractions = '{0.2, 0.5, 0.8, 0.95};
    hold_min = 2;
    hold_max = 40;
    body_mode = 2;
    body_percent = 70;

    // The register file survives rst_n
    seed_changes = 1;
    seed_write(ALTERNATE_SEED);
    enable_write(32'hFFFF_FF0F);

    // One packet in flight, reset at every stage of its path
    for (int k = 0; k < 14; k++) begin
      drain(1'b1);
      sent = accepted_total;
      traffic(ROM_MIXED, 512, 2, 100);
      while (accepted_total == sent)
        clk_wait(1);
      clk_wait(k);
      core_reset_pulse(16, fractions[k % 4]);
      traffic(ROM_MIN, 512, 3, 100);
      wait_sent(packets_sent + 3, 400);
    end

    // Resets in mid-traffic
    traffic(ROM_MIXED, 512, 3000, 95);
    for (int k = 0; k < 3; k++) begin
      clk_wait(random_range(150, 400));
      core_reset_pulse(16 + random_range(0, 6), real'(random_range(5, 95)) / 100.0);
    end
    clk_wait(300);
    drain(1'b1, 8000);
    check_register_values("after rst_n", 32'h1, 32'hFFFF_FF0F, ALTERNATE_SEED);
    finish_run(1'b1);
  endtask

  // axi_rst_n alone: registers return to reset values while traffic goes on
  task automatic axi_reset_pulse(real fraction);
    at_fraction(fraction);
    mark_seed_window();
    enable_possible = '1;
    axi_rst_n = 1'b0;
    #(period_ns * 16);
    axi_rst_n = 1'b1;
    enable_mask = '1;
  endtask

  task automatic run_reset_axi();
    int id;
    int read_id;
    logic [31:0] enable_value;
    int check_id;
    hold_min = 2;
    hold_max = 60;
    body_mode = 1;
    seed_changes = 1;
    seed_write(ALTERNATE_SEED);
    traffic(ROM_MIN, 512, 3000, 95);
    for (int k = 0; k < 8; k++) begin
      enable_write(~(32'h1 << (k + 3)));
      clk_wait(random_range(20, 60));
      enable_possible = '1;
      case (k)
        // Write address and data offered, reset before the next edge
        0: begin
          id = write_push(REG_CLUSTER_ENABLE, 32'hFFFF_FFFE, 4'hF, 0, 0);
          axi_reset_pulse(0.3);
        end
        // Address taken, data not yet
        1: begin
          id = write_push(REG_CLUSTER_ENABLE, 32'hFFFF_FFFE, 4'hF, 0, 4);
          axi_wait(2);
          axi_reset_pulse(0.3);
        end
        // Response waiting on bready
        2: begin
          b_mode = 3;
          id = write_push(REG_HASH_SEED, 32'hFFFF_FFFF, 4'hF, 0, 0);
          axi_wait(5);
          axi_reset_pulse(0.6);
          b_mode = 0;
        end
        // Read data waiting on rready
        3: begin
          r_mode = 3;
          id = read_push(REG_ID, 0);
          axi_wait(5);
          axi_reset_pulse(0.3);
          r_mode = 0;
        end
        // Reset right after the edge of the handshakes
        4: begin
          id = write_push(REG_CLUSTER_ENABLE, 32'hFFFF_FFFE, 4'hF, 0, 0);
          read_id = read_push(REG_ID, 0);
          @(posedge axi_clk);
          #(period_ns * 0.1);
          axi_reset_pulse(0.1);
        end
        // Reset between two axi_clk edges, on the other clk edge
        5: begin
          read_id = read_push(REG_CLUSTER_ENABLE, 1);
          @(posedge axi_clk);
          axi_reset_pulse(0.5);
        end
        default: begin
          id = write_push(REG_CLUSTER_ENABLE, 32'hFFFF_FFFE, 4'hF, random_range(0, 2), random_range(0, 2));
          read_id = read_push(REG_ADMITTED, random_range(0, 2));
          axi_wait(random_range(0, 3));
          axi_reset_pulse(real'(random_range(5, 95)) / 100.0);
        end
      endcase

      // An access in the first cycle after the reset, then the reset values
      read_id = read_push(REG_CLUSTER_ENABLE, 0);
      check_id = write_push(REG_HASH_SEED, 32'hFFFF_FFFF, 4'hF, 0, 0);
      read_wait(read_id, enable_value);
      write_wait(check_id);
      check(enable_value === 32'hFFFF_FFFF, $sformatf("CLUSTER_ENABLE reads %08h in the first cycle after axi_rst_n",
                                                      enable_value));
      src_seed_mode = 0;
      check_register_values("after axi_rst_n", 32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      check_counters("after axi_rst_n");
    end
    drain(1'b1, 8000);
    finish_run(1'b1);
  endtask

  task automatic run_reset_both();
    int id;
    logic [31:0] value;

    // Random start: inputs toggle at random before any reset
    core_garbage = 1'b1;
    axi_garbage = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    clk_wait(40);
    at_fraction(real'(random_range(5, 95)) / 100.0);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_garbage = 1'b0;
    axi_garbage = 1'b0;
    #(period_ns * 16);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    id = read_push(REG_HASH_SEED, 0);
    wait_sweep();
    read_wait(id, value);
    check(value === 32'hFFFF_FFFF, "HASH_SEED after the first reset");
    check_register_values("after the first reset", 32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_counters("after the first reset");

    hold_min = 2;
    hold_max = 50;
    body_mode = 2;
    body_percent = 80;
    traffic(ROM_MIXED, 512, 3000, 95);
    for (int k = 0; k < 4; k++) begin
      clk_wait(random_range(150, 300));
      r_mode = 3;
      id = read_push(REG_ID, 0);
      id = write_push(REG_HASH_SEED, 32'hFFFF_FFFF, 4'hF, 0, 1);
      axi_wait(random_range(0, 2));
      at_fraction(real'(random_range(5, 95)) / 100.0);
      rst_n = 1'b0;
      case (k)
        0: axi_rst_n = 1'b0;
        1: begin
          #(period_ns * 1.5);
          axi_rst_n = 1'b0;
        end
        default: axi_rst_n = 1'b0;
      endcase
      r_mode = 0;
      #(period_ns * 16);
      if (k == 2) begin
        axi_rst_n = 1'b1;
        #(period_ns * 3);
        rst_n = 1'b1;
      end else if (k == 3) begin
        rst_n = 1'b1;
        #(period_ns * 2);
        axi_rst_n = 1'b1;
      end else begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
      id = read_push(REG_CLUSTER_ENABLE, 0);
      read_wait(id, value);
      check(value === 32'hFFFF_FFFF, "CLUSTER_ENABLE in the first cycle after both resets");
      wait_sweep();
      check_counters("after both resets");
    end
    clk_wait(200);
    drain(1'b1, 8000);
    check_register_values("at the end", 32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    finish_run(1'b1);
  endtask

  // Watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles && watchdog_cycles > 0) begin
      $display("ERROR watchdog: run %s still going at cycle %0d", test_name, cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end

  initial begin
    watchdog_cycles = 0;
    clear_bench_state();
    seed_changes = 0;
    enable_mask = '1;
    for (int b = 0; b < 1024; b++) begin
      seq_counts[b] = 0;
      seq_trial[b] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("run %s, seed %0d, clk period %0.5f ns, axi_clk period %0.5f ns", test_name, seed, period_ns,
             2.0 * period_ns);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h1000_0000_01B3;
    if (random_state == 0)
      random_state = 1;
    $readmemh("tests/cases/packets_min.hex", rom, ROM_MIN, ROM_MIN + 511);
    $readmemh("tests/cases/packets_mixed.hex", rom, ROM_MIXED, ROM_MIXED + 511);
    $readmemh("tests/cases/packets_rows.hex", rom, ROM_ROWS, ROM_ROWS + 255);

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tuser = '0;
    body_tready = 1'b0;
    cr_valid = '0;
    cr_thread = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    watchdog_cycles = 30000;

    if (test_name != "reset_both")
      start_run();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "mixed": run_mixed();
      "exhaust": run_exhaust();
      "rows": run_rows();
      "registers": run_registers();
      "reclaim": run_reclaim();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "select": run_select();
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_run(1'b0);
      end
    endcase
  end
