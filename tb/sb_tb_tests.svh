// Store buffer testbench cases

  // Sustained stores to different banks, the drain burst, then mixed classes
  task automatic test_workload();
    int c0;
    int n0;
    int wait_all;
    real rate;

    phase("atomic reserve 4, so the atomic pool is short while stores run");
    ring_write(REG_ATOMIC_RESERVE, 4);

    phase("sustained pairs of stores to different banks");
    set_l1(100, 1, 3);
    mix_reuse = 10;
    max_inflight = 16;
    gen_mode = GEN_WORKLOAD;
    wait_cycles(300);
    c0 = cycle;
    n0 = commit_count;
    wait_cycles(2000);
    rate = real'(commit_count - n0) / real'(cycle - c0);
    $display("FIGURE commit_per_cycle %0.3f", rate);
    phase($sformatf("%0d commits in %0d cycles", commit_count - n0, cycle - c0));

    phase("fill every bank with its drain port held");
    set_l1(0, 1, 2);
    wait_cycles(40);
    gen_mode = GEN_NONE;

    // Measure from the third cycle after the ports are released, so that the
    // held drains and the refill behind them stay out of the window.
    set_l1(100, 1, 2);
    wait_cycles(3);
    wait_all = 0;
    while (!all_drain_valid) begin
      @(posedge clk);
      wait_all++;
      if (wait_all > 60) bench_fail("no cycle with a drain presented on every port");
    end
    c0 = cycle;
    n0 = drain_total;
    wait_cycles(10);
    rate = real'(drain_total - n0) / real'(cycle - c0);
    $display("FIGURE drain_per_cycle %0.3f", rate);
    wait_idle(2000, "drain burst");

    phase("mixed classes with random drain ready");
    ring_write(REG_ATOMIC_RESERVE, 0);
    mix_release = 4;
    mix_fence = 2;
    mix_atomic = 3;
    mix_reuse = 15;
    mix_zero = 2;
    set_l1(85, 1, 6);
    gen_mode = GEN_MIXED;
    wait_cycles(1200);
    gen_mode = GEN_NONE;
  endtask

  // Fences, releases and atomics, with the order of every drain checked
  task automatic test_ordering();
    sb_op op;
    sb_op fence;
    sb_op held[$];
    int last_ack;

    phase("random classes, random ready and acknowledge latency");
    mix_release = 15;
    mix_fence = 8;
    mix_atomic = 8;
    mix_reuse = 30;
    mix_zero = 3;
    pair_pct = 70;
    set_l1(70, 1, 12);
    gen_mode = GEN_MIXED;
    wait_cycles(1500);
    gen_mode = GEN_NONE;
    wait_idle(3000, "random classes");

    phase("fence after steady stores below the watermark");
    set_l1(100, 2, 2);
    for (int i = 0; i < 28; i++) held.push_back(push_op(CLASS_STORE, i % 4, 1'b0));
    fence = push_op(CLASS_FENCE, 0, 1'b0);
    for (int i = 0; i < 4; i++) void'(push_op(CLASS_STORE, i, 1'b0));
    wait_idle(400, "fence after stores");

    // the closed epoch drains every bank at once, well before the age limit
    last_ack = 0;
    foreach (held[i]) if (held[i].ack_cycle - held[i].commit_cycle > last_ack) last_ack = held[i].ack_cycle - held[i].commit_cycle;
    phase($sformatf("stores before the fence acknowledged at most %0d cycles after their commit", last_ack));
    if (last_ack > 24) bench_fail("stores below the watermark waited for the age limit after a fence");

    phase("fence with slow acknowledges on one bank");
    l1_ready_pct[2] = 100;
    ack_min[2] = 20;
    ack_max[2] = 30;
    for (int i = 0; i < 12; i++) void'(push_op(CLASS_STORE, i % 4, 1'b0));
    void'(push_op(CLASS_FENCE, 0, 1'b0));
    void'(push_op(CLASS_STORE, 2, 1'b0));
    void'(push_op(CLASS_FENCE, 0, 1'b0));
    void'(push_op(CLASS_FENCE, 0, 1'b0));
    for (int i = 0; i < 8; i++) void'(push_op(CLASS_STORE, i % 4, 1'b0));
    wait_idle(800, "fence with slow acknowledges");
    set_l1(100, 1, 4);

    phase("release after stores to the other banks");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 9; i++) void'(push_op(CLASS_STORE, (round + 1 + i % 3) % 4, 1'b0));
      op = push_op(CLASS_RELEASE, round, 1'b0);
      void'(push_op(CLASS_STORE, round, 1'b1));
      void'(push_op(CLASS_STORE, (round + 1) % 4, 1'b0));
    end
    wait_idle(800, "releases");

    phase("atomics back to back, to one granule and with stores");
    for (int i = 0; i < 6; i++) void'(push_op(CLASS_ATOMIC, 1, i > 0));
    void'(push_op(CLASS_STORE, 1, 1'b1));
    void'(push_op(CLASS_STORE, 1, 1'b1));
    void'(push_op(CLASS_ATOMIC, 1, 1'b1));
    void'(push_op(CLASS_STORE, 1, 1'b1));
    wait_idle(800, "atomics");

    phase("several releases, fences and atomics in one cycle");
    for (int round = 0; round < 6; round++) begin
      void'(push_op(CLASS_STORE, round % 4, 1'b0));
      void'(push_op(CLASS_RELEASE, (round + 1) % 4, 1'b0));
      void'(push_op(CLASS_FENCE, 0, 1'b0));
      void'(push_op(CLASS_ATOMIC, (round + 2) % 4, 1'b0));
      void'(push_op(CLASS_RELEASE, (round + 3) % 4, 1'b0));
      void'(push_op(CLASS_ATOMIC, round % 4, 1'b0));
      void'(push_op(CLASS_FENCE, 0, 1'b0));
      void'(push_op(CLASS_FENCE, 0, 1'b0));
    end
    wait_idle(1500, "closing operations in one cycle");
  endtask

  // One run of stores into a single entry of each bank in banks. Two
  // atomics go ahead of the run in each of these banks, and the first one
  // stays unacknowledged, so no entry of the run's epoch can be selected and
  // every store of the run merges.
  // The last store writes kept_byte alone and gives every other byte the
  // opposite parity of the entry's byte, so a merge that replaced the
  // parity of a byte it does not write would set PARITY_STATUS.
  task automatic long_runs(int banks[$], int length, int kept_byte);
    logic [47:0] granule [$];
    logic [127:0] merged [$];
    int waited;

    foreach (banks[i]) begin
      ack_hold[banks[i]] = 1'b1;
      void'(push_op(CLASS_ATOMIC, banks[i], 1'b0));
      void'(push_op(CLASS_ATOMIC, banks[i], 1'b0));
    end

    // Dispatch the atomics alone, so the run's stores go four a cycle and the
    // store pool's last credits are not stranded by the throttle's margin.
    while (program_q.size() > 0) @(posedge clk);

    // interleave the banks, so each one sees its run in consecutive commits
    for (int n = 0; n < length; n++) begin
      foreach (banks[i]) begin
        sb_op op;
        if (n == 0) begin
          granule.push_back(fresh_addr(banks[i]));
          op = push_store((i == 0) ? CLASS_RELEASE : CLASS_STORE, granule[i], 16'hffff);
          merged.push_back('0);
        end else if (n == length - 1) begin
          op = push_store(CLASS_STORE, granule[i], 16'h0001 << kept_byte);
          for (int j = 0; j < 16; j++) begin
            if (^op.data[8*j +: 8] == ^merged[i][8*j +: 8]) op.data[8*j] = ~op.data[8*j];
          end
        end else begin
          op = push_store(CLASS_STORE, granule[i], random_mask());
        end
        for (int j = 0; j < 16; j++) begin
          if (op.mask[j]) merged[i][8*j +: 8] = op.data[8*j +: 8];
        end
      end
    end

    // let the last commit reach its entry, then release the older epoch
    waited = 0;
    while (program_q.size() > 0 || commit_q.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * length + 200) bench_fail($sformatf("run of %0d stores not committed in %0d cycles", length, waited));
    end
    wait_cycles(8);
    foreach (banks[i]) ack_hold[banks[i]] = 1'b0;
    wait_idle(400, "long run");
    foreach (banks[i]) begin
      sb_entry entry = model.last_entry[banks[i]];
      if (entry == null || entry.stores.size() != length) begin
        bench_fail($sformatf("bank %0d drained a run of %0d stores as %0d", banks[i], length,
                             (entry == null) ? 0 : entry.stores.size()));
      end
    end
  endtask

  // Runs into every entry of every bank. Each round takes three entries of
  // a bank, and one extra store per bank shifts the runs where three divides
  // the entry count.
  task automatic runs_into_every_entry(int length, bit paired, int kept_byte);
    for (int round = 0; round < BANK_ENTRIES; round++) begin
      if (BANK_ENTRIES % 3 == 0 && round > 0 && round % (BANK_ENTRIES / 3) == 0) begin
        for (int b = 0; b < 4; b++) void'(push_op(CLASS_STORE, b, 1'b0));
        void'(push_op(CLASS_FENCE, 0, 1'b0));
        wait_idle(200, "entry shift");
      end
      if (paired) begin
        long_runs('{0, 2}, length, kept_byte);
        long_runs('{1, 3}, length, kept_byte);
      end else begin
        for (int b = 0; b < 4; b++) long_runs('{b}, length, kept_byte);
      end
    end
  endtask

  // A store reserve of 88 leaves exactly the eight usable credits that keep
  // the store bit low, so a credit lost by any drain return shows at the
  // throttle. No run before this injects parity, so the status must be clear.
  task automatic check_after_runs();
    ring_write(REG_STORE_RESERVE, 88);
    wait_cycles(24);
    ring_write(REG_STORE_RESERVE, 0);

    // check the atomic pool the same way, at its ceiling reserve
    ring_write(REG_ATOMIC_RESERVE, 4);
    wait_cycles(24);
    ring_write(REG_ATOMIC_RESERVE, 0);
    ring_expect_read(REG_PARITY_STATUS, 0);
  endtask

  // Coalescing, same-bank pairs, idle drain and watermark
  task automatic test_coalesce();
    logic [47:0] granule;
    logic [47:0] granules [4];
    int t0;
    int drains;
    sb_entry entry;

    phase("two halves of one granule as a pair, every bank");
    set_l1(100, 1, 3);
    pair_pct = 100;
    for (int b = 0; b < 4; b++) begin
      granule = fresh_addr(b);
      void'(push_store(CLASS_STORE, granule, 16'h00ff));
      void'(push_store(CLASS_STORE, granule, 16'hff00));
      granule = fresh_addr(b);
      void'(push_store(CLASS_STORE, granule, 16'h0ff0));
      void'(push_store(CLASS_STORE, granule, 16'h0ff0));
    end
    wait_idle(300, "pairs to one granule");

    phase("one granule on port 0 in consecutive cycles");
    pair_pct = 0;
    for (int b = 0; b < 4; b++) begin
      granule = fresh_addr(b);
      for (int i = 0; i < 5; i++) void'(push_store(CLASS_STORE, granule, 16'h0001 << (3 * i)));
    end
    wait_idle(300, "consecutive stores to one granule");

    phase("one granule in consecutive cycles, its epoch already closed");
    for (int b = 0; b < 4; b++) begin
      granule = fresh_addr(b);
      void'(push_store(CLASS_STORE, granule, 16'h00ff));
      void'(push_store(CLASS_STORE, granule, 16'h0f00));
      if (b % 2 == 0) void'(push_store(CLASS_ATOMIC, granule, 16'hffff));
      else void'(push_op(CLASS_RELEASE, (b + 1) % 4, 1'b0));
    end
    wait_idle(300, "consecutive stores of a closed epoch");
    disp_width = 1;
    for (int b = 0; b < 4; b++) begin
      granule = fresh_addr(b);
      void'(push_op(CLASS_FENCE, 0, 1'b0));
      void'(push_op(CLASS_STORE, (b + 2) % 4, 1'b0));
      void'(push_store(CLASS_STORE, granule, 16'h00ff));
      void'(push_store(CLASS_STORE, granule, 16'h0f00));
      void'(push_store(CLASS_ATOMIC, granule, 16'hffff));
      void'(push_op(CLASS_STORE, (b + 2) % 4, 1'b0));
      wait_idle(300, "consecutive stores of a closed epoch, one dispatch a cycle");
    end

    // The throttle of a one-cycle reset's only cycle still comes from the
    // logic, so an operation may be dispatched in the next cycle while rst_q
    // is low. Every later commit is tagged from the order window behind it.
    phase("one granule in consecutive cycles after a dispatch right after a one-cycle core reset");
    for (int b = 0; b < 4; b++) begin
      int first_class [4] = '{CLASS_STORE, CLASS_RELEASE, CLASS_ATOMIC, CLASS_FENCE};
      sb_op first;
      core_reset_left = 1;
      wait_cycles(1);
      t0 = cycle;
      first = push_op(first_class[b], (b + 2) % 4, 1'b0);
      granule = fresh_addr(b);
      void'(push_store(CLASS_STORE, granule, 16'h00ff));
      void'(push_store(CLASS_STORE, granule, 16'h0f00));
      void'(push_store(CLASS_ATOMIC, granule, 16'hffff));
      void'(push_op(CLASS_STORE, (b + 2) % 4, 1'b0));
      wait_idle(300, "consecutive stores after a one-cycle core reset");
      if (first.disp_cycle != t0) begin
        bench_fail($sformatf("class %0d meant for the cycle after the reset was dispatched in cycle %0d, expected %0d",
                             first_class[b], first.disp_cycle, t0));
      end
    end
    disp_width = 4;

    phase("one granule in consecutive cycles with a store to the same bank between, epoch closed");
    pair_pct = 100;
    for (int b = 0; b < 4; b++) begin
      void'(push_op(CLASS_STORE, (b + 1) % 4, 1'b0));
      granule = fresh_addr(b);
      void'(push_store(CLASS_STORE, granule, 16'h00ff));
      void'(push_op(CLASS_STORE, b, 1'b0));
      void'(push_store(CLASS_STORE, granule, 16'h0f00));
      void'(push_store(CLASS_ATOMIC, granule, 16'hffff));
      wait_idle(300, "one granule around a same-bank pair");
    end

    phase("one granule across a release, an atomic and a fence");
    pair_pct = 100;
    granule = fresh_addr(3);
    void'(push_store(CLASS_STORE, granule, 16'h000f));
    void'(push_store(CLASS_RELEASE, granule, 16'h00f0));
    void'(push_store(CLASS_STORE, granule, 16'h0f00));
    void'(push_store(CLASS_ATOMIC, granule, 16'hf000));
    void'(push_store(CLASS_STORE, granule, 16'hffff));
    void'(push_op(CLASS_FENCE, 0, 1'b0));
    void'(push_store(CLASS_STORE, granule, 16'h0003));
    void'(push_store(CLASS_STORE, granule, 16'h0030));
    wait_idle(400, "granule across epochs");

    phase("same-bank pairs of different granules");
    for (int i = 0; i < 24; i++) void'(push_op(CLASS_STORE, 2, 1'b0));
    for (int i = 0; i < 12; i++) begin
      void'(push_op(CLASS_STORE, 1, 1'b0));
      void'(push_op(CLASS_STORE, 1, 1'b1));
    end
    wait_idle(400, "same-bank pairs");

    phase("one granule every cycle while its entry ages and drains");
    pair_pct = 50;
    granule = fresh_addr(2);
    for (int i = 0; i < 70; i++) void'(push_store(CLASS_STORE, granule, random_mask()));
    wait_idle(600, "dense stores to one granule");

    phase("sparse stores to one granule drain 32 cycles after allocation");
    granule = fresh_addr(2);
    watch_addr = granule;
    watch_commit = -1;
    watch_first_valid = -1;
    drains = model.drain_count[2];
    for (int i = 0; i < 5; i++) begin
      void'(push_store(CLASS_STORE, granule, 16'h0001 << i));
      wait_cycles(20);
    end
    wait_idle(200, "sparse stores");
    if (model.drain_count[2] - drains < 2) bench_fail("sparse stores drained in fewer than two entries");
    if (watch_first_valid < 0 || watch_commit < 0) bench_fail("the first sparse store or its drain was not seen");
    t0 = watch_first_valid - watch_commit;
    phase($sformatf("sparse granule drained %0d cycles after its first commit", t0));
    if (t0 < AGE_MIN_LATENCY || t0 > AGE_LIMIT + 14) begin
      bench_fail($sformatf("idle head drained %0d cycles after its commit, expected %0d to %0d",
                           t0, AGE_MIN_LATENCY, AGE_LIMIT + 14));
    end

    phase("watermark 4: three entries wait, the fourth starts the drain");
    ring_write(REG_DRAIN_WATERMARK, 4);
    ring_expect_read(REG_DRAIN_WATERMARK, 4);
    drains = model.drain_count[3];
    for (int i = 0; i < 3; i++) void'(push_op(CLASS_STORE, 3, 1'b0));
    wait_cycles(15);
    if (model.drain_count[3] != drains) bench_fail("bank 3 drained below the watermark before the age limit");
    void'(push_op(CLASS_STORE, 3, 1'b0));
    t0 = cycle;
    while (model.drain_count[3] == drains) begin
      @(posedge clk);
      if (cycle - t0 > 18) bench_fail("bank 3 did not drain on reaching the watermark");
    end
    phase($sformatf("watermark drain %0d cycles after the fourth store was queued", cycle - t0));
    wait_idle(200, "watermark");

    phase("watermark 1 and 0 drain a single store at once");
    for (int wm = 1; wm >= 0; wm--) begin
      ring_write(REG_DRAIN_WATERMARK, wm);
      drains = model.drain_count[0];
      void'(push_op(CLASS_STORE, 0, 1'b0));
      t0 = cycle;
      while (model.drain_count[0] == drains) begin
        @(posedge clk);
        if (cycle - t0 > 24) bench_fail($sformatf("watermark %0d: a single store did not drain", wm));
      end
      wait_idle(100, "low watermark");
    end
    ring_write(REG_DRAIN_WATERMARK, 8);

    // On port 0 alone, each bank of a pair sees its stores two cycles apart,
    // so they merge into the written entry and not into the allocation in flight.
    phase("runs of 47 stores into every entry of every bank, two banks at a time, every other cycle");
    pair_pct = 0;
    max_inflight = 200;
    runs_into_every_entry(47, 1'b1, 15);
    check_after_runs();

    phase("one granule again after each drain, through every entry of every bank");
    ring_write(REG_DRAIN_WATERMARK, 1);
    pair_pct = 100;
    for (int b = 0; b < 4; b++) granules[b] = fresh_addr(b);
    for (int round = 0; round <= BANK_ENTRIES; round++) begin
      for (int b = 0; b < 4; b++) void'(push_store(CLASS_STORE, granules[b], random_mask()));
      wait_idle(100, "granule after its drain");
      for (int b = 0; b < 4; b++) begin
        if (model.last_entry[b].stores.size() != 1) bench_fail($sformatf("bank %0d merged a store into a drained entry", b));
      end
    end
    ring_write(REG_DRAIN_WATERMARK, 8);
  endtask

  // Credit pools, epoch rows, a full bank, acknowledge depth and reserves at their ceilings
  task automatic test_limits();
    int accepted;
    int start_count [4];

    phase("store pool: 100 stores with every drain port held");
    set_l1(0, 1, 3);
    max_inflight = 200;
    for (int i = 0; i < 100; i++) void'(push_op(CLASS_STORE, i % 4, 1'b0));
    wait_cycles(150);
    if (!throttle_prev[CLASS_STORE] || !throttle_prev[CLASS_RELEASE]) bench_fail("store pool empty but stores not throttled");
    if (program_q.size() != 4) bench_fail($sformatf("%0d stores waiting at dispatch, expected 4", program_q.size()));
    set_l1(100, 1, 3);
    wait_idle(600, "store pool");

    phase("fence pool: eight fences behind held stores");
    set_l1(0, 1, 3);
    for (int i = 0; i < 4; i++) void'(push_op(CLASS_STORE, i, 1'b0));
    for (int i = 0; i < 8; i++) void'(push_op(CLASS_FENCE, 0, 1'b0));
    for (int i = 0; i < 4; i++) void'(push_op(CLASS_STORE, i, 1'b0));
    wait_cycles(40);
    set_l1(100, 1, 3);
    wait_idle(600, "fence pool");

    phase("atomic pool: twelve atomics with every drain port held");
    set_l1(0, 1, 3);
    for (int i = 0; i < 12; i++) void'(push_op(CLASS_ATOMIC, i % 4, 1'b0));
    wait_cycles(60);
    if (!throttle_prev[CLASS_ATOMIC]) bench_fail("atomic pool empty but atomics not throttled");
    set_l1(100, 1, 3);
    wait_idle(800, "atomic pool");

    phase("epoch rows: releases and atomics back to back from a nearly full pool");
    set_l1(0, 1, 3);
    for (int i = 0; i < 24; i++) void'(push_op(CLASS_RELEASE, i % 4, 1'b0));
    for (int i = 0; i < 4; i++) begin
      void'(push_op(CLASS_ATOMIC, i, 1'b0));
      void'(push_op(CLASS_RELEASE, i, 1'b0));
      void'(push_op(CLASS_ATOMIC, (i + 1) % 4, 1'b0));
    end
    for (int i = 0; i < 8; i++) void'(push_op(CLASS_RELEASE, i % 4, 1'b0));
    wait_cycles(80);
    if (!throttle_prev[CLASS_RELEASE]) bench_fail("epoch rows used up but releases not throttled");
    set_l1(60, 1, 5);
    wait_idle(1500, "epoch rows");

    // A few releases one a cycle set where the count of free rows falls,
    // so that four releases a cycle pass every count near the atomic limit.
    phase("epoch rows: four releases a cycle from each starting count, acknowledges held");
    for (int start = 0; start < 4; start++) begin
      for (int p = 0; p < 4; p++) ack_hold[p] = 1'b1;
      disp_width = 1;
      for (int i = 0; i < start; i++) void'(push_op(CLASS_RELEASE, i % 4, 1'b0));
      while (program_q.size() > 0) @(posedge clk);
      disp_width = 4;
      for (int i = 0; i < 28; i++) void'(push_op(CLASS_RELEASE, i % 4, 1'b0));
      wait_cycles(40);
      for (int p = 0; p < 4; p++) ack_hold[p] = 1'b0;
      wait_idle(800, "releases four a cycle");
    end

    phase("full bank: 60 stores to bank 0 with its drain port held");
    set_l1(100, 1, 3);
    l1_ready_pct[0] = 0;
    capacity_check = 1'b1;
    start_count[0] = model.cum_commit[0];
    for (int i = 0; i < 60; i++) void'(push_op(CLASS_STORE, 0, 1'b0));
    wait_cycles(150);
    accepted = model.cum_commit[0] - start_count[0];
    phase($sformatf("bank 0 took %0d stores, ready %b", accepted, ready_seen));
    if (accepted > BANK_ENTRIES || accepted < BANK_ENTRIES - 5) bench_fail($sformatf("full bank took %0d stores", accepted));
    if (ready_seen) bench_fail("commit ready high with bank 0 full");
    l1_ready_pct[0] = 100;
    wait_idle(800, "full bank");
    capacity_check = 1'b0;

    // A pair of bank 1 and bank 0 followed at once by a pair all to bank 0
    // puts three stores in flight to bank 0 after ready was decided. The
    // leading stores move the pattern across every count of free entries.
    for (int lead = 0; lead < 3; lead++) begin
      phase($sformatf("full bank: pairs of banks 1 and 0, then pairs of bank 0, after %0d leading stores", lead));
      l1_ready_pct[0] = 0;
      capacity_check = 1'b1;
      start_count[0] = model.cum_commit[0];
      for (int i = 0; i < lead; i++) void'(push_op(CLASS_STORE, 0, 1'b0));
      for (int i = 0; i < 16; i++) begin
        void'(push_op(CLASS_STORE, 1, 1'b0));
        void'(push_op(CLASS_STORE, 0, 1'b0));
        void'(push_op(CLASS_STORE, 0, 1'b0));
        void'(push_op(CLASS_STORE, 0, 1'b0));
      end
      wait_cycles(150);
      accepted = model.cum_commit[0] - start_count[0];
      phase($sformatf("bank 0 took %0d stores, ready %b", accepted, ready_seen));
      if (accepted > BANK_ENTRIES || accepted < BANK_ENTRIES - 5) bench_fail($sformatf("full bank took %0d stores", accepted));
      if (ready_seen) bench_fail("commit ready high with bank 0 full");
      l1_ready_pct[0] = 100;
      wait_idle(800, "full bank behind mixed pairs");
      capacity_check = 1'b0;
    end

    phase("acknowledge depth: slow acknowledges on every port");
    set_l1(100, 200, 200);
    for (int i = 0; i < 96; i++) void'(push_op(CLASS_STORE, i % 4, 1'b0));
    void'(push_op(CLASS_FENCE, 0, 1'b0));
    wait_cycles(100);
    for (int p = 0; p < 4; p++) begin
      if (owed[p].size() != ACK_DEPTH) bench_fail($sformatf("port %0d owes %0d acknowledges, expected %0d", p, owed[p].size(), ACK_DEPTH));
    end
    set_l1(100, 1, 3);
    wait_idle(1200, "acknowledge depth");

    phase("reserves written above their ceilings");
    ring_write(REG_STORE_RESERVE, 8'hff);
    ring_expect_read(REG_STORE_RESERVE, 92);
    ring_write(REG_FENCE_RESERVE, 8'hff);
    ring_expect_read(REG_FENCE_RESERVE, 4);
    ring_write(REG_ATOMIC_RESERVE, 8'h07);
    ring_expect_read(REG_ATOMIC_RESERVE, 4);
    set_l1(100, 1, 4);
    for (int k = 0; k < 4; k++) begin
      start_count[k] = cycle;
      for (int i = 0; i < 12; i++) void'(push_op(k, i % 4, 1'b0));
      void'(push_op(CLASS_STORE, k, 1'b0));
      wait_idle(1500, $sformatf("class %0d at its ceiling reserve", k));
      phase($sformatf("12 operations of class %0d done in %0d cycles at the ceiling reserves", k, cycle - start_count[k]));
    end
    ring_write(REG_STORE_RESERVE, 0);
    ring_write(REG_FENCE_RESERVE, 0);
    ring_write(REG_ATOMIC_RESERVE, 0);

    phase("store reserve 60 in mid-traffic");
    gen_mode = GEN_WORKLOAD;
    wait_cycles(100);
    ring_write(REG_STORE_RESERVE, 60);
    wait_cycles(200);
    ring_write(REG_STORE_RESERVE, 0);
    gen_mode = GEN_NONE;
    wait_idle(600, "store reserve in mid-traffic");

    phase("runs of 95 stores into every entry of every bank");
    set_l1(100, 1, 3);
    pair_pct = 100;
    max_inflight = 200;
    runs_into_every_entry(95, 1'b0, 0);
    check_after_runs();
  endtask

  // Every register, pass-through flits, parity injection and status
  task automatic test_ring();
    int value;
    logic [47:0] granule;
    int rob;
    int backlog;
    int group;
    int group_first;

    phase("reset values");
    ring_expect_read(REG_STORE_RESERVE, 0);
    ring_expect_read(REG_FENCE_RESERVE, 0);
    ring_expect_read(REG_ATOMIC_RESERVE, 0);
    ring_expect_read(REG_DRAIN_WATERMARK, 8);
    ring_expect_read(REG_PARITY_STATUS, 0);
    ring_expect_read(REG_PARITY_INJECT, 0);
    ring_expect_read(REG_STATUS, 0);
    ring_expect_read(8'h08, 0);
    ring_expect_read(8'h3f, 0);

    // Run this step first, from the reset state, so that earlier traffic does
    // not decide where its operations fall. Groups of four, three, two and one
    // fill every slot position, and every second group has complemented tags.
    phase("oldest ROB tag of every operation of a full backlog, committed one at a time");
    backlog = STORE_CREDITS + ATOMIC_CREDITS;
    commit_enable = 1'b0;
    max_inflight = backlog;
    pair_pct = 0;
    group = 0;
    group_first = 0;
    while (group_first < backlog) begin
      for (int i = group_first; i < group_first + 4 - group % 4 && i < backlog; i++) begin
        sb_op op = push_op(CLASS_STORE, i % 4, 1'b0);
        op.rob = group[0] ? ~8'(i) : 8'(i);
      end
      group_first += 4 - group % 4;
      group++;
      wait_cycles(1);
    end
    wait_cycles(12);
    phase($sformatf("%0d operations held before the first commit", model.uncommitted.size()));
    while (model.uncommitted.size() > 0 || program_q.size() > 0) begin
      ring_read(REG_OLDEST_ROB_TAG, value);
      wait_cycles(1);
      commit_enable = 1'b1;
      wait_cycles(1);
      commit_enable = 1'b0;
      wait_cycles(8);
    end
    commit_enable = 1'b1;
    max_inflight = 24;
    pair_pct = 100;
    wait_idle(400, "full backlog");

    phase("writes, clamps and ignored bits");
    ring_write(REG_STORE_RESERVE, 8'h5a);
    ring_expect_read(REG_STORE_RESERVE, 8'h5a);
    ring_write(REG_STORE_RESERVE, 8'hda);
    ring_expect_read(REG_STORE_RESERVE, 92);
    ring_write(REG_STORE_RESERVE, 8'h5d);
    ring_expect_read(REG_STORE_RESERVE, 92);
    ring_write(REG_STORE_RESERVE, 8'h5c);
    ring_expect_read(REG_STORE_RESERVE, 92);
    ring_write(REG_STORE_RESERVE, 8'h25);
    ring_expect_read(REG_STORE_RESERVE, 8'h25);
    ring_write(REG_FENCE_RESERVE, 3);
    ring_expect_read(REG_FENCE_RESERVE, 3);
    ring_write(REG_FENCE_RESERVE, 8'hf3);
    ring_expect_read(REG_FENCE_RESERVE, 4);
    ring_write(REG_FENCE_RESERVE, 5);
    ring_expect_read(REG_FENCE_RESERVE, 4);
    ring_write(REG_ATOMIC_RESERVE, 2);
    ring_expect_read(REG_ATOMIC_RESERVE, 2);
    ring_write(REG_ATOMIC_RESERVE, 8'h0a);
    ring_expect_read(REG_ATOMIC_RESERVE, 4);
    ring_write(REG_ATOMIC_RESERVE, 6);
    ring_expect_read(REG_ATOMIC_RESERVE, 4);
    ring_write(REG_DRAIN_WATERMARK, 8'hea);
    ring_expect_read(REG_DRAIN_WATERMARK, 8'h2a);
    ring_write(REG_DRAIN_WATERMARK, 8'h15);
    ring_expect_read(REG_DRAIN_WATERMARK, 8'h15);
    ring_write(REG_OLDEST_ROB_TAG, 8'h55);
    ring_write(REG_STATUS, 8'hff);
    ring_expect_read(REG_STATUS, 0);
    ring_write(8'h08, 8'hff);
    ring_expect_read(8'h08, 0);
    ring_write(8'h20, 8'h81);
    ring_expect_read(8'h20, 0);
    ring_expect_read(REG_STORE_RESERVE, 8'h25);
    ring_expect_read(REG_FENCE_RESERVE, 4);
    ring_expect_read(REG_ATOMIC_RESERVE, 4);

    phase("traffic with the written reserves and watermark");
    mix_release = 10;
    mix_fence = 5;
    mix_atomic = 10;
    set_l1(100, 1, 4);
    gen_mode = GEN_MIXED;
    wait_cycles(300);
    gen_mode = GEN_NONE;
    wait_idle(800, "traffic with reserves");
    ring_write(REG_STORE_RESERVE, 0);
    ring_write(REG_FENCE_RESERVE, 0);
    ring_write(REG_ATOMIC_RESERVE, 0);
    ring_write(REG_DRAIN_WATERMARK, 8);

    phase("flits for other nodes pass with the hop reduced");
    ring_frame(8'h81, 8'h03, 8'h00);
    ring_frame(8'h82, 8'h83, 8'h5a);
    ring_frame(8'hbf, 8'h85, 8'hff);
    ring_frame(8'ha5, 8'h00, 8'h00);
    ring_frame(8'hc0, 8'h03, 8'h77);
    ring_frame(8'hc5, 8'h84, 8'h00);
    ring_frame(8'hff, 8'h3f, 8'h80);
    ring_expect_read(REG_DRAIN_WATERMARK, 8);
    ring_expect_read(REG_PARITY_STATUS, 0);

    phase("parity injection on each bank");
    for (int b = 0; b < 4; b++) begin
      ring_write(REG_PARITY_INJECT, 1 << b);
      ring_expect_read(REG_PARITY_INJECT, 1 << b);

      // Clear every status bit as the last ring access before the error, so
      // the bit must be set by the error and stay set until the next write.
      ring_write(REG_PARITY_STATUS, 8'h0f);
      void'(push_op(CLASS_STORE, b, 1'b0));
      void'(push_op(CLASS_STORE, (b + 1) % 4, 1'b0));
      void'(push_op(CLASS_FENCE, 0, 1'b0));
      wait_idle(200, "injected store");
      wait_cycles(10);
      ring_expect_read(REG_PARITY_INJECT, 0);
      ring_expect_read(REG_PARITY_STATUS, 1 << b);
      ring_expect_read(REG_PARITY_STATUS, 1 << b);
      ring_write(REG_PARITY_STATUS, ~(1 << b));
      ring_expect_read(REG_PARITY_STATUS, 1 << b);
      ring_write(REG_PARITY_STATUS, 1 << b);
      ring_expect_read(REG_PARITY_STATUS, 0);
    end

    phase("injected bytes overwritten by a merge, and partly overwritten");
    ring_write(REG_PARITY_INJECT, 4'b0110);
    ring_write(REG_PARITY_INJECT, 4'b0000);
    ring_expect_read(REG_PARITY_INJECT, 4'b0110);
    granule = fresh_addr(1);
    void'(push_store(CLASS_STORE, granule, 16'h00ff));
    void'(push_store(CLASS_STORE, granule, 16'h00ff));
    granule = fresh_addr(2);
    void'(push_store(CLASS_STORE, granule, 16'h0fff));
    void'(push_store(CLASS_STORE, granule, 16'h00ff));
    void'(push_op(CLASS_FENCE, 0, 1'b0));
    wait_idle(200, "merged injected stores");
    wait_cycles(10);
    ring_expect_read(REG_PARITY_STATUS, 4'b0100);
    ring_write(REG_PARITY_STATUS, 8'hff);
    ring_expect_read(REG_PARITY_STATUS, 0);

    phase("oldest ROB tag and status with commits held");
    commit_enable = 1'b0;
    rob = rob_next;
    for (int i = 0; i < 3; i++) void'(push_op(CLASS_STORE, i, 1'b0));
    wait_cycles(12);
    ring_expect_read(REG_STATUS, 1);
    ring_expect_read(REG_OLDEST_ROB_TAG, rob & 8'hff);
    commit_enable = 1'b1;
    wait_idle(200, "held commits");
    ring_expect_read(REG_STATUS, 0);
    commit_enable = 1'b0;
    void'(push_op(CLASS_FENCE, 0, 1'b0));
    rob = rob_next;
    void'(push_op(CLASS_ATOMIC, 3, 1'b0));
    wait_cycles(12);
    ring_expect_read(REG_OLDEST_ROB_TAG, rob & 8'hff);
    commit_enable = 1'b1;

    // Tags are random, commits come one or two at a time, and a fence and
    // atomics in the dispatch groups move stores to other slots, so the
    // register is read after every kind of step of the window.
    phase("oldest ROB tag as the order window moves by one and by two");
    for (int round = 0; round < 3; round++) begin
      commit_enable = 1'b0;
      disp_width = 4 - round;
      for (int i = 0; i < 14; i++) begin
        sb_op op = push_op((i == 5) ? CLASS_FENCE : (i % 6 == 3) ? CLASS_ATOMIC : CLASS_STORE, i % 4, 1'b0);
        op.rob = 8'($urandom);
      end
      wait_cycles(12);
      while (model.uncommitted.size() > 0 || program_q.size() > 0) begin
        ring_read(REG_OLDEST_ROB_TAG, value);
        pair_pct = $urandom_range(1) * 100;

        // align to the core clock, so the core model sees the enable once
        wait_cycles(1);
        commit_enable = 1'b1;
        wait_cycles(1);
        commit_enable = 1'b0;
        wait_cycles(8);
      end
    end
    commit_enable = 1'b1;
    disp_width = 4;
    pair_pct = 100;
    wait_idle(400, "tags along the window");

    phase("register reads during traffic");
    gen_mode = GEN_MIXED;
    for (int i = 0; i < 8; i++) begin
      ring_read(REG_OLDEST_ROB_TAG, value);
      ring_read(REG_STATUS, value);
    end
    gen_mode = GEN_NONE;
  endtask

  // Each reset alone in mid-traffic, and accesses right after it
  task automatic test_resets();
    int value;
    int drains;
    logic [47:0] granules [4];
    int offsets [5] = '{0, 5, 11, 19, 31};

    phase("core reset in mid-traffic with acknowledges owed");
    mix_release = 8;
    mix_fence = 4;
    mix_atomic = 4;
    mix_reuse = 20;
    set_l1(80, 4, 20);
    gen_mode = GEN_MIXED;
    wait_cycles(300);
    while (owed[0].size() + owed[1].size() + owed[2].size() + owed[3].size() < 3) @(posedge clk);
    core_reset_left = 4;
    wait_cycles(6);
    if (owed_at_reset == 0) bench_fail("no acknowledge was owed at the core reset");
    wait_cycles(300);

    phase("one-cycle core reset with a fence pending");
    set_l1(100, 15, 25);
    void'(push_op(CLASS_FENCE, 0, 1'b0));
    wait_cycles(3);
    core_reset_left = 1;
    wait_cycles(200);

    phase("core reset with drains held and the store pool empty");
    set_l1(0, 1, 3);
    wait_cycles(80);
    core_reset_left = 3;
    wait_cycles(5);
    set_l1(100, 1, 3);
    wait_cycles(150);
    gen_mode = GEN_NONE;
    wait_idle(1000, "after core resets");

    // The L1 banks drop what they owe at a core reset. An acknowledge sent
    // anyway for a drain from before the reset finds none owed and must be
    // ignored, both in the first cycle out of reset and on an idle port later.
    phase("stale acknowledges after a core reset with drains owed on every port");
    set_l1(100, 30, 40);
    for (int i = 0; i < 16; i++) void'(push_op(CLASS_STORE, i % 4, 1'b0));
    void'(push_op(CLASS_FENCE, 0, 1'b0));
    while (owed[0].size() == 0 || owed[1].size() == 0 || owed[2].size() == 0 || owed[3].size() == 0) @(posedge clk);
    core_reset_left = 2;
    for (int p = 0; p < 4; p++) stale_ack[p] = 1;
    wait_cycles(8);
    for (int p = 0; p < 4; p++) begin
      if (stale_ack[p] != 0) bench_fail($sformatf("no stale acknowledge sent on port %0d after the core reset", p));
    end

    // check that traffic after them drains and returns its credits
    set_l1(100, 1, 3);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 24; i++) void'(push_op((i % 8 == 7) ? CLASS_RELEASE : CLASS_STORE, i % 4, 1'b0));
      void'(push_op(CLASS_ATOMIC, round, 1'b0));
      void'(push_op(CLASS_FENCE, 0, 1'b0));
      wait_idle(600, "traffic after stale acknowledges");
      for (int p = 0; p < 4; p++) stale_ack[p] = 1;
      wait_cycles(4);
    end
    check_after_runs();

    phase("ring reset alone in mid-traffic, during a ring write");
    gen_mode = GEN_MIXED;
    set_l1(90, 1, 6);
    ring_busy = 1'b1;
    ring_reply_done = 1'b0;
    ring_aborted = 1'b0;
    ring_tx.push_back(8'h80);
    ring_tx.push_back(8'h80 | REG_DRAIN_WATERMARK);
    ring_tx.push_back(8'd20);
    wait_ring(4);
    ring_after_reset.push_back(8'h80);
    ring_after_reset.push_back(8'h00 | REG_DRAIN_WATERMARK);
    ring_after_reset.push_back(8'h00);
    ring_reset_left = 3;
    wait_ring(4);
    if (!ring_aborted || ring_reply_done) bench_fail("the ring reset did not cut the write");
    value = 0;
    while (!ring_reply_done) begin
      @(posedge ring_clk);
      value++;
      if (value > 100) bench_fail("no reply to the request sent in the first ring cycle after the ring reset");
    end
    phase($sformatf("read after the ring reset gives watermark %0d", ring_reply_value));
    ring_busy = 1'b0;
    wait_ring(2);

    phase("ring reset during a frame passing through");
    ring_tx.push_back(8'h84);
    ring_tx.push_back(8'h85);
    ring_tx.push_back(8'h11);
    wait_ring(2);
    ring_reset_left = 2;
    wait_ring(6);
    ring_expect_read(REG_PARITY_STATUS, 0);
    ring_write(REG_DRAIN_WATERMARK, 8);
    gen_mode = GEN_NONE;
    wait_idle(1000, "ring resets");

    phase("core reset during a ring read");
    gen_mode = GEN_MIXED;
    foreach (offsets[i]) begin
      ring_write(REG_DRAIN_WATERMARK, 21);
      fork
        ring_read(REG_DRAIN_WATERMARK, value);
        begin
          while (!node_busy) @(posedge clk);
          wait_cycles(offsets[i]);
          core_reset_left = 2;
        end
      join
      phase($sformatf("core reset %0d cycles into a read: read %0d", offsets[i], value));
      ring_expect_read(REG_DRAIN_WATERMARK, 8);
    end

    phase("core reset during a ring write");
    foreach (offsets[i]) begin
      ring_write(REG_STORE_RESERVE, 30);
      fork
        ring_write(REG_STORE_RESERVE, 45);
        begin
          while (!node_busy) @(posedge clk);
          wait_cycles(offsets[i]);
          core_reset_left = 2;
        end
      join
      ring_read(REG_STORE_RESERVE, value);
      phase($sformatf("core reset %0d cycles into a write: reserve reads %0d", offsets[i], value));
    end
    ring_write(REG_STORE_RESERVE, 0);

    phase("ring request in the first cycle after a core reset");
    core_reset_left = 3;
    wait_cycles(3);
    fork
      ring_expect_read(REG_DRAIN_WATERMARK, 8);
    join
    gen_mode = GEN_NONE;
    wait_idle(1000, "ring request after a core reset");

    // Each round leaves eight epochs committed with acknowledges held and
    // eight more dispatched and not committed, at a quarter turn of the
    // epoch numbers from the last round. Traffic after the reset then passes
    // every row, and a row that kept a count would never complete.
    phase("core reset with sixteen live epochs, then traffic through every row");
    for (int offset = 0; offset < 32; offset += 8) begin
      core_reset_left = 2;
      wait_cycles(4);
      for (int i = 0; i < offset; i++) void'(push_op(CLASS_RELEASE, i % 4, 1'b0));
      wait_idle(600, "epochs moved on before the reset");
      for (int p = 0; p < 4; p++) ack_hold[p] = 1'b1;
      for (int e = 0; e < 8; e++) begin
        for (int b = 0; b < 4; b++) void'(push_op((b == 0) ? CLASS_RELEASE : CLASS_STORE, (b + e) % 4, 1'b0));
      end
      while (program_q.size() > 0 || commit_q.size() > 0) @(posedge clk);
      commit_enable = 1'b0;
      for (int i = 0; i < 8; i++) void'(push_op(CLASS_RELEASE, i % 4, 1'b0));
      wait_cycles(20);
      core_reset_left = 2;
      wait_cycles(4);
      for (int p = 0; p < 4; p++) ack_hold[p] = 1'b0;
      commit_enable = 1'b1;
      for (int i = 0; i < 40; i++) void'(push_op(CLASS_RELEASE, i % 4, 1'b0));
      wait_idle(1500, "epochs after a reset with sixteen live");
    end

    // The first store of each bank after a reset takes its first entry,
    // and the store after the next reset must not find that entry again.
    phase("the same granules before and after a core reset, first entries held");
    core_reset_left = 2;
    wait_cycles(4);
    drains = drain_total;
    for (int b = 0; b < 4; b++) begin
      granules[b] = fresh_addr(b);
      void'(push_store(CLASS_STORE, granules[b], 16'h00ff));
    end
    while (program_q.size() > 0 || commit_q.size() > 0) @(posedge clk);
    wait_cycles(8);
    if (drain_total != drains) bench_fail("a store drained before the second reset");
    core_reset_left = 2;
    wait_cycles(4);
    for (int b = 0; b < 4; b++) void'(push_store(CLASS_STORE, granules[b], 16'hff00));
    wait_idle(200, "granules after a core reset");

    // The L1 bank is ready only in the cycle after the first reset cycle,
    // when the drain output is already gated, so the error is never taken.
    phase("one-cycle core reset while a drain with a parity error waits");
    ring_write(REG_PARITY_INJECT, 4'b0010);
    l1_ready_pct[1] = 0;
    void'(push_op(CLASS_STORE, 1, 1'b0));
    void'(push_op(CLASS_FENCE, 0, 1'b0));
    while (drain_cur[1] == null) @(posedge clk);
    wait_cycles(4);
    core_reset_left = 1;
    wait_cycles(1);
    l1_ready_pct[1] = 100;
    wait_cycles(20);
    ring_expect_read(REG_PARITY_STATUS, 0);
  endtask

  // Random classes, ready, latency, ring accesses and resets
  bit random_ring_run = 1'b0;

  task automatic random_ring();
    int value;
    while (random_ring_run) begin
      int r = $urandom_range(99);
      int addr = $urandom_range(9);
      if (r < 50) begin
        ring_read(addr, value);
      end else if (r < 80 && addr <= REG_DRAIN_WATERMARK) begin
        ring_write(addr, (addr == REG_DRAIN_WATERMARK) ? $urandom_range(20) : $urandom_range(255));
      end else if (r < 90) begin
        ring_frame({2'b10, 6'($urandom_range(63, 1))}, 8'($urandom), 8'($urandom));
      end else begin
        ring_frame({2'b11, 6'($urandom)}, 8'($urandom), 8'($urandom));
      end
      wait_ring($urandom_range(10));
    end
  endtask

  task automatic test_random(int seed);
    phase($sformatf("seed %0d", seed));
    random_ring_run = 1'b1;
    fork
      random_ring();
    join_none
    for (int segment = 0; segment < 20; segment++) begin
      mix_release = $urandom_range(20);
      mix_fence = $urandom_range(10);
      mix_atomic = $urandom_range(10);
      mix_reuse = $urandom_range(50);
      mix_zero = $urandom_range(5);
      mix_banks = $urandom_range(15, 1);
      pair_pct = $urandom_range(100);
      disp_width = $urandom_range(4, 1);
      max_inflight = $urandom_range(40, 4);
      for (int p = 0; p < 4; p++) begin
        l1_ready_pct[p] = ($urandom_range(3) == 0) ? 100 : $urandom_range(100, 20);
        ack_min[p] = $urandom_range(8, 1);
        ack_max[p] = ack_min[p] + $urandom_range(20);
      end
      gen_mode = GEN_MIXED;
      phase($sformatf("segment %0d: release %0d%% fence %0d%% atomic %0d%% banks %b", segment,
                      mix_release, mix_fence, mix_atomic, 4'(mix_banks)));
      wait_cycles(200);
      if ($urandom_range(9) == 0) core_reset_left = $urandom_range(4, 1);
      if ($urandom_range(9) == 0) ring_reset_left = $urandom_range(3, 1);
    end
    gen_mode = GEN_NONE;
    random_ring_run = 1'b0;
    mix_banks = 4'hf;
    disp_width = 4;
    set_l1(100, 1, 3);
    while (ring_busy) @(posedge clk);
  endtask
