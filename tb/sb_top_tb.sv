// Store buffer top-level testbench

module sb_top_tb;
  import sb_ref_pkg::*;

  // clocks
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase so that its edges never meet the core clock's
  initial begin
    #1.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // design ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] disp_valid = '0;
  logic [7:0] disp_class = '0;
  logic [31:0] disp_rob_tag = '0;
  logic [3:0] disp_throttle;
  logic commit_valid [2] = '{default: 1'b0};
  logic commit_ready [2];
  logic [47:0] commit_addr [2] = '{default: '0};
  logic [127:0] commit_data [2] = '{default: '0};
  logic [15:0] commit_mask [2] = '{default: '0};
  logic drain_valid [4];
  logic drain_ready [4] = '{default: 1'b0};
  logic [47:0] drain_addr [4];
  logic [127:0] drain_data [4];
  logic [15:0] drain_mask [4];
  logic drain_ack [4] = '{default: 1'b0};
  logic [7:0] ring_in = '0;
  logic [7:0] ring_out;
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  sb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_valid     (disp_valid),
    .disp_class     (disp_class),
    .disp_rob_tag   (disp_rob_tag),
    .disp_throttle  (disp_throttle),
    .commit0_valid  (commit_valid[0]),
    .commit0_ready  (commit_ready[0]),
    .commit0_addr   (commit_addr[0]),
    .commit0_data   (commit_data[0]),
    .commit0_mask   (commit_mask[0]),
    .commit1_valid  (commit_valid[1]),
    .commit1_ready  (commit_ready[1]),
    .commit1_addr   (commit_addr[1]),
    .commit1_data   (commit_data[1]),
    .commit1_mask   (commit_mask[1]),
    .drain0_valid   (drain_valid[0]),
    .drain0_ready   (drain_ready[0]),
    .drain0_addr    (drain_addr[0]),
    .drain0_data    (drain_data[0]),
    .drain0_mask    (drain_mask[0]),
    .drain0_ack     (drain_ack[0]),
    .drain1_valid   (drain_valid[1]),
    .drain1_ready   (drain_ready[1]),
    .drain1_addr    (drain_addr[1]),
    .drain1_data    (drain_data[1]),
    .drain1_mask    (drain_mask[1]),
    .drain1_ack     (drain_ack[1]),
    .drain2_valid   (drain_valid[2]),
    .drain2_ready   (drain_ready[2]),
    .drain2_addr    (drain_addr[2]),
    .drain2_data    (drain_data[2]),
    .drain2_mask    (drain_mask[2]),
    .drain2_ack     (drain_ack[2]),
    .drain3_valid   (drain_valid[3]),
    .drain3_ready   (drain_ready[3]),
    .drain3_addr    (drain_addr[3]),
    .drain3_data    (drain_data[3]),
    .drain3_mask    (drain_mask[3]),
    .drain3_ack     (drain_ack[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  sb_ref_model model;
  string test_name = "workload";
  int cycle = 0;

  // core model: program, dispatch and commit
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_MIXED = 2;

  sb_op program_q[$];
  sb_op commit_q[$];
  int seq_next = 0;
  int rob_next = 0;
  logic [47:0] last_addr [4] = '{default: '0};
  bit last_valid [4] = '{default: 1'b0};
  int gen_mode = GEN_NONE;
  int mix_release = 0;
  int mix_fence = 0;
  int mix_atomic = 0;
  int mix_reuse = 10;
  int mix_zero = 0;
  int mix_banks = 4'hf;
  int disp_width = 4;
  int max_inflight = 24;
  bit commit_enable = 1'b1;
  int pair_pct = 100;
  bit present [2] = '{default: 1'b0};
  int core_reset_left = 8;
  bit rst_d1 = 1'b0;
  bit rst_d2 = 1'b0;
  int reset_count = 0;
  logic [3:0] throttle_prev = 4'hf;
  bit hold_next = 1'b0;
  bit ready_needed = 1'b0;
  bit capacity_check = 1'b0;

  // L1 bank models
  sb_entry drain_cur [4] = '{default: null};
  sb_entry owed [4][$];
  int owed_due [4][$];
  int last_due [4] = '{default: 0};
  int l1_ready_pct [4] = '{default: 100};
  int ack_min [4] = '{default: 1};
  int ack_max [4] = '{default: 3};
  bit l1_ready_now [4] = '{default: 1'b0};
  int quiet_from [4] = '{default: 0};
  bit ack_hold [4] = '{default: 1'b0};
  int stale_ack [4] = '{default: 0};

  // statistics
  int commit_count = 0;
  int drain_total = 0;
  int dispatch_count [4] = '{default: 0};
  int owed_at_reset = 0;
  bit all_drain_valid = 1'b0;
  logic ready_seen = 1'b0;
  logic [47:0] watch_addr = '0;
  int watch_commit = -1;
  int watch_first_valid = -1;

  // ring master and node expectation
  logic [7:0] ring_tx[$];
  logic [7:0] ring_after_reset[$];
  int ring_cycle = 0;
  int ring_reset_left = 4;
  bit ring_rst_d1 = 1'b0;
  logic [7:0] ring_expect = '0;
  int in_pos = 0;
  bit in_take = 1'b0;
  bit node_busy = 1'b0;
  bit node_write = 1'b0;
  logic [5:0] node_addr = '0;
  int reply_pos = 0;
  bit ring_busy = 1'b0;
  bit ring_reply_done = 1'b0;
  bit ring_aborted = 1'b0;
  int ring_reply_value = 0;
  int ring_request_cycle = 0;
  int trace_from = -1;

  function automatic void bench_fail(string msg);
    bench_stop(cycle, msg);
  endfunction

  function automatic void phase(string msg);
    $display("[%0d] %s: %s", cycle, test_name, msg);
  endfunction

  // Stimulus
  function automatic logic [15:0] random_mask();
    int r = $urandom_range(99);
    if (r < 30) return 16'hffff;
    if (r < 45) return 16'h00ff;
    if (r < 60) return 16'hff00;
    if (r < 75) return 16'h000f << (4 * $urandom_range(3));
    return 16'($urandom) | 16'h0001;
  endfunction

  function automatic logic [47:0] fresh_addr(int bank);
    return {14'($urandom), 32'($urandom), 2'(bank)};
  endfunction

  function automatic sb_op new_op(int cls, int bank, bit reuse);
    sb_op op = new();
    op.seq = seq_next;
    seq_next++;
    op.cls = cls;
    op.rob = 8'(rob_next);
    rob_next++;
    if (cls != CLASS_FENCE) begin
      op.data = {$urandom, $urandom, $urandom, $urandom};

      // Zero masks go to a granule of their own, since a run with one has the same payload either way
      if (mix_zero > 0 && $urandom_range(99) < mix_zero) begin
        op.addr = fresh_addr(bank);
        op.mask = '0;
      end else begin
        op.addr = (reuse && last_valid[bank]) ? last_addr[bank] : fresh_addr(bank);
        op.mask = random_mask();
        last_addr[bank] = op.addr;
        last_valid[bank] = 1'b1;
      end
    end
    return op;
  endfunction

  function automatic sb_op push_op(int cls, int bank, bit reuse);
    sb_op op = new_op(cls, bank, reuse);
    program_q.push_back(op);
    return op;
  endfunction

  function automatic sb_op push_store(int cls, logic [47:0] addr, logic [15:0] mask);
    sb_op op = new_op(cls, int'(addr[1:0]), 1'b0);
    op.addr = addr;
    op.mask = mask;
    program_q.push_back(op);
    return op;
  endfunction

  function automatic int pick_bank();
    int bank;
    do bank = $urandom_range(3); while (!mix_banks[bank]);
    return bank;
  endfunction

  function automatic void generate_ops();
    while (gen_mode != GEN_NONE && program_q.size() < 8) begin
      if (gen_mode == GEN_WORKLOAD) begin
        int first = $urandom_range(3);
        int second = (first + 1 + $urandom_range(2)) % 4;
        void'(push_op(CLASS_STORE, first, $urandom_range(99) < mix_reuse));
        void'(push_op(CLASS_STORE, second, $urandom_range(99) < mix_reuse));
      end else begin
        int r = $urandom_range(99);
        int cls = CLASS_STORE;
        if (r < mix_release) cls = CLASS_RELEASE;
        else if (r < mix_release + mix_fence) cls = CLASS_FENCE;
        else if (r < mix_release + mix_fence + mix_atomic) cls = CLASS_ATOMIC;
        void'(push_op(cls, pick_bank(), $urandom_range(99) < mix_reuse));
      end
    end
  endfunction

  // Core clock step: check the outputs of this cycle, drive the inputs, update the model
  always @(negedge clk) begin
    if (model != null && !bench_failed) core_step();
    cycle++;
  end

  function automatic void core_step();
    logic [3:0] throttle = disp_throttle;
    logic ready = commit_ready[0];
    bit rst_now;
    bit first_out;
    sb_op slots[$];
    logic [3:0] valid_now;
    logic [7:0] class_now;
    logic [31:0] tag_now;
    bit ack_now [4];
    bit stale_now;
    bit same_bank;

    model.cycle = cycle;
    first_out = rst_d1 && !rst_d2;
    all_drain_valid = drain_valid[0] && drain_valid[1] && drain_valid[2] && drain_valid[3];
    ready_seen = ready;

    // check outputs in reset, in the first cycle after it, and in normal operation
    if (!rst_d1) begin
      if (throttle !== 4'hf) bench_fail($sformatf("disp_throttle %b in reset, expected 1111", throttle));
      if (commit_ready[0] !== 1'b0 || commit_ready[1] !== 1'b0) bench_fail("commit ready high in reset");
      for (int p = 0; p < 4; p++) begin
        if (drain_valid[p] !== 1'b0) bench_fail($sformatf("drain%0d_valid high in reset", p));
      end
    end else begin
      if (commit_ready[0] !== commit_ready[1] || $isunknown(ready)) begin
        bench_fail($sformatf("commit ready outputs %b %b differ or are unknown", commit_ready[0], commit_ready[1]));
      end
      if ($isunknown(throttle)) bench_fail("disp_throttle unknown");
      if (!first_out) begin
        for (int k = 0; k < 4; k++) begin
          if (model.must_high[k] && !throttle[k]) begin
            bench_fail($sformatf("disp_throttle[%0d] low, expected high (%s)", k, model.throttle_note));
          end
          if (model.must_low[k] && throttle[k]) begin
            bench_fail($sformatf("disp_throttle[%0d] high, expected low (%s)", k, model.throttle_note));
          end
        end
        if (hold_next && ready) bench_fail("commit ready high in the cycle after a same-bank pair");
        if (!hold_next && ready_needed && !ready) bench_fail("commit ready low while every bank has room");
      end
      for (int p = 0; p < 4; p++) begin
        check_drain(p, first_out);
      end
    end

    // reset of the core and the L1 banks
    rst_now = 1'b1;
    if (core_reset_left > 0) begin
      rst_now = 1'b0;
      core_reset_left--;
    end

    // dispatch, only what the throttle of the last cycle allows
    generate_ops();
    valid_now = '0;
    class_now = '0;
    tag_now = '0;
    if (rst_now) begin
      for (int slot = 0; slot < disp_width; slot++) begin
        sb_op op;
        if (program_q.size() == 0) break;
        op = program_q[0];
        if (op.cls != CLASS_FENCE && commit_q.size() + slots.size() >= max_inflight) break;
        if (throttle_prev[op.cls]) break;
        void'(program_q.pop_front());
        slots.push_back(op);
        valid_now[slot] = 1'b1;
        class_now[2*slot +: 2] = 2'(op.cls);
        tag_now[8*slot +: 8] = op.rob;
      end
    end
    foreach (slots[i]) begin
      if (throttle_prev[slots[i].cls]) bench_fail("core model dispatched against the throttle");
    end
    disp_valid = valid_now;
    disp_class = class_now;
    disp_rob_tag = tag_now;

    // commit: the oldest store on port 0, held until taken
    if (!rst_now) begin
      present[0] = 1'b0;
      present[1] = 1'b0;
    end else begin
      if (!present[0] && commit_enable && commit_q.size() > 0 && commit_q[0].disp_cycle <= cycle - 4) begin
        present[0] = 1'b1;
      end
      if (present[0] && !present[1] && commit_q.size() > 1 && commit_q[1].disp_cycle <= cycle - 4
          && $urandom_range(99) < pair_pct) begin
        present[1] = 1'b1;
      end
    end
    // Dereference commit_q only under an if, because a coverage build may
    // evaluate both arms of a wide conditional and meet a null handle.
    for (int n = 0; n < 2; n++) begin
      commit_valid[n] = present[n];
      commit_addr[n] = '0;
      commit_data[n] = '0;
      commit_mask[n] = '0;
      if (present[n]) begin
        commit_addr[n] = commit_q[n].addr;
        commit_data[n] = commit_q[n].data;
        commit_mask[n] = commit_q[n].mask;
        if (commit_q[n].disp_cycle > cycle - 4) bench_fail("core model commits within 4 cycles of dispatch");
      end
    end
    if (present[1] && !present[0]) bench_fail("core model presents port 1 without port 0");

    // L1 banks: ready and acknowledges in drain order
    for (int p = 0; p < 4; p++) begin
      l1_ready_now[p] = (l1_ready_pct[p] >= 100) ? 1'b1 : ($urandom_range(99) < l1_ready_pct[p]);
      ack_now[p] = rst_now && !ack_hold[p] && owed[p].size() > 0 && owed_due[p][0] <= cycle;
      if (ack_now[p] && owed[p].size() == 0) bench_fail($sformatf("L1 bank %0d acknowledges with nothing owed", p));

      // Send a requested stale acknowledge only out of reset, with nothing
      // owed and no drain presented, so that the block owes none for it.
      stale_now = rst_now && rst_d1 && stale_ack[p] > 0 && owed[p].size() == 0 && !drain_valid[p];
      if (stale_now) begin
        stale_ack[p]--;
        phase($sformatf("L1 bank %0d sends an acknowledge with none owed", p));
      end
      drain_ready[p] = l1_ready_now[p];
      drain_ack[p] = ack_now[p] || stale_now;
    end
    rst_n = rst_now;

    // transfers at the end of this cycle
    same_bank = 1'b0;
    if (!rst_now) begin
      // a transfer in a reset cycle is discarded with the state
      if (rst_d1) begin
        reset_count++;
        owed_at_reset = 0;
        for (int p = 0; p < 4; p++) owed_at_reset += owed[p].size();
        phase($sformatf("core reset with %0d acknowledges owed", owed_at_reset));
      end
      program_q.delete();
      commit_q.delete();
      for (int p = 0; p < 4; p++) begin
        owed[p].delete();
        owed_due[p].delete();
        drain_cur[p] = null;
        last_due[p] = 0;
        quiet_from[p] = cycle + 1;
      end
      model.reset_state();
    end else begin
      foreach (slots[i]) begin
        model.dispatch(slots[i], cycle);
        dispatch_count[slots[i].cls]++;
        if (slots[i].cls != CLASS_FENCE) commit_q.push_back(slots[i]);
      end
      if (present[0] && ready) begin
        if (watch_commit < 0 && commit_q[0].addr == watch_addr) watch_commit = cycle;
        if (trace_from >= 0 && cycle >= trace_from) begin
          string second = "";
          if (present[1]) second = $sformatf(", %h mask %h class %0d", commit_q[1].addr, commit_q[1].mask, commit_q[1].cls);
          $display("[%0d] commit %h mask %h class %0d%s", cycle, commit_q[0].addr, commit_q[0].mask, commit_q[0].cls, second);
        end
        model.commit(commit_q[0], cycle);
        commit_count++;
        if (present[1]) begin
          model.commit(commit_q[1], cycle);
          commit_count++;
          same_bank = commit_q[0].addr[1:0] == commit_q[1].addr[1:0];
          void'(commit_q.pop_front());
        end
        void'(commit_q.pop_front());
        present[0] = 1'b0;
        present[1] = 1'b0;
      end
      for (int p = 0; p < 4; p++) begin
        if (drain_cur[p] != null && l1_ready_now[p]) begin
          int due = cycle + $urandom_range(ack_max[p], ack_min[p]);
          if (due <= last_due[p]) due = last_due[p] + 1;
          last_due[p] = due;
          model.drain_transfer(drain_cur[p], cycle);
          owed[p].push_back(drain_cur[p]);
          owed_due[p].push_back(due);
          drain_cur[p] = null;
          drain_total++;
        end
        if (ack_now[p]) begin
          sb_entry entry = owed[p].pop_front();
          void'(owed_due[p].pop_front());
          model.ack(entry, cycle);
        end
      end
    end
    hold_next = same_bank;

    model.end_cycle(cycle, throttle);
    if (trace_from >= 0 && cycle >= trace_from) begin
      $display("[%0d] throttle %b dispatch %b/%h commit %b%b ready %b drain %b%b%b%b ack %b%b%b%b next high %b low %b: %s",
               cycle, throttle, valid_now, class_now, present[0], present[1], ready,
               drain_valid[0], drain_valid[1], drain_valid[2], drain_valid[3],
               ack_now[0], ack_now[1], ack_now[2], ack_now[3], model.must_high, model.must_low, model.throttle_note);
    end

    // room in every bank by a bound on the top's count
    ready_needed = rst_now;
    for (int b = 0; b < 4; b++) begin
      int used = model.cum_commit[b] - model.hist_freed[b][(cycle - 6) & 63];
      if (used > BANK_ENTRIES - 6) ready_needed = 1'b0;
      if (capacity_check && model.cum_commit[b] - model.cum_freed[b] > BANK_ENTRIES) begin
        bench_fail($sformatf("bank %0d holds more distinct stores than its %0d entries", b, BANK_ENTRIES));
      end
    end

    throttle_prev = throttle;
    rst_d2 = rst_d1;
    rst_d1 = rst_now;
  endfunction

  // Drain port p: a new drain is matched to the model, a held one must not change
  function automatic void check_drain(int p, bit first_out);
    if ($isunknown(drain_valid[p])) bench_fail($sformatf("drain%0d_valid unknown", p));
    if (drain_valid[p]) begin
      if (first_out) bench_fail($sformatf("drain%0d_valid high in the first cycle after reset", p));
      if (drain_addr[p][1:0] !== 2'(p)) bench_fail($sformatf("drain%0d_addr %h has the wrong bank bits", p, drain_addr[p]));
      if (drain_cur[p] == null) begin
        if (owed[p].size() >= ACK_DEPTH) begin
          bench_fail($sformatf("drain %0d presented with %0d acknowledges owed", p, owed[p].size()));
        end
        if (trace_from >= 0 && cycle >= trace_from) begin
          $display("[%0d] drain %0d addr %h mask %h", cycle, p, drain_addr[p], drain_mask[p]);
        end
        drain_cur[p] = model.drain_first(p, drain_addr[p], drain_data[p], drain_mask[p], cycle, quiet_from[p]);
        if (watch_first_valid < 0 && drain_addr[p] == watch_addr) watch_first_valid = cycle;
      end else if (drain_addr[p] !== drain_cur[p].addr || drain_mask[p] !== drain_cur[p].mask
                   || !model.masked_equal(drain_data[p], drain_cur[p].data, drain_cur[p].mask)) begin
        bench_fail($sformatf("drain %0d payload changed while waiting for ready", p));
      end
    end else if (drain_cur[p] != null) begin
      bench_fail($sformatf("drain %0d valid dropped before its transfer", p));
    end
    if (drain_valid[p] || owed[p].size() >= ACK_DEPTH) quiet_from[p] = cycle + 1;
  endfunction

  // Ring clock step: check ring_out against forwarding and replies, drive ring_in
  always @(negedge ring_clk) begin
    if (model != null && !bench_failed) ring_step();
    ring_cycle++;
  end

  function automatic void ring_step();
    logic [7:0] seen = ring_out;
    logic [7:0] flit;
    bit rr;

    // check
    if (!ring_rst_d1) begin
      if (seen !== 8'h00) bench_fail($sformatf("ring_out %h during ring reset", seen));
    end else if (ring_expect != 8'h00) begin
      if (seen !== ring_expect) bench_fail($sformatf("ring_out %h, expected forwarded flit %h", seen, ring_expect));
      if (reply_pos != 0) bench_fail("reply frame cut by a forwarded flit");
    end else begin
      case (reply_pos)
        0: begin
          if (seen === 8'hc0 && node_busy) begin
            reply_pos = 1;
          end else if (seen !== 8'h00) begin
            bench_fail($sformatf("ring_out %h, expected idle", seen));
          end
        end
        1: begin
          if (seen !== {node_write, 1'b0, node_addr}) bench_fail($sformatf("reply F1 %h, expected %h", seen, {node_write, 1'b0, node_addr}));
          reply_pos = 2;
        end
        default: begin
          if (node_write) begin
            if (seen !== 8'h00) bench_fail($sformatf("write reply F2 %h, expected 00", seen));
            model.write_end(cycle);
          end else begin
            if ($isunknown(seen)) bench_fail("read reply F2 unknown");
            model.read_end(int'(seen));
          end
          reply_pos = 0;
          node_busy = 1'b0;
          ring_reply_value = int'(seen);
          ring_reply_done = 1'b1;
        end
      endcase
    end

    // drive
    rr = 1'b1;
    if (ring_reset_left > 0) begin
      rr = 1'b0;
      ring_reset_left--;
    end
    if (!rr) begin
      ring_tx.delete();
    end else if (!ring_rst_d1) begin
      while (ring_after_reset.size() > 0) ring_tx.push_back(ring_after_reset.pop_front());
    end
    flit = (rr && ring_tx.size() > 0) ? ring_tx.pop_front() : 8'h00;
    ring_in = flit;
    ring_rst_n = rr;

    // expected output in the next ring cycle
    if (!rr) begin
      ring_expect = 8'h00;
      in_pos = 0;
      reply_pos = 0;
      if (ring_busy) ring_aborted = 1'b1;
      if (node_busy) begin
        if (node_write) model.write_abort();
        else model.reading = 0;
        node_busy = 1'b0;
        ring_aborted = 1'b1;
      end
    end else begin
      case (in_pos)
        0: begin
          ring_expect = 8'h00;
          if (flit[7]) begin
            in_pos = 1;
            in_take = !flit[6] && flit[5:0] == 6'd0;
            if (flit[6]) ring_expect = flit;
            else if (flit[5:0] != 6'd0) ring_expect = {2'b10, flit[5:0] - 6'd1};
          end
        end
        1: begin
          ring_expect = in_take ? 8'h00 : flit;
          if (in_take) begin
            node_write = flit[7];
            node_addr = flit[5:0];
          end
          in_pos = 2;
        end
        default: begin
          ring_expect = in_take ? 8'h00 : flit;
          if (in_take) begin
            if (node_busy) bench_fail("ring master sent a second request before the reply");
            node_busy = 1'b1;
            ring_request_cycle = cycle;
            if (node_write) model.write_begin(int'(node_addr), int'(flit));
            else model.read_begin(int'(node_addr));
          end
          in_pos = 0;
        end
      endcase
    end
    ring_rst_d1 = rr;
  endfunction

  // Waiting
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ring(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  function automatic bit core_idle();
    if (program_q.size() != 0 || commit_q.size() != 0 || model.outstanding() != 0) return 0;
    for (int p = 0; p < 4; p++) begin
      if (owed[p].size() != 0 || drain_cur[p] != null) return 0;
    end
    return model.fences.size() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!core_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: %0d stores still outstanding after %0d cycles", what, model.outstanding(), limit));
      end
    end
  endtask

  task automatic set_l1(int ready_pct, int lat_min, int lat_max);
    for (int p = 0; p < 4; p++) begin
      l1_ready_pct[p] = ready_pct;
      ack_min[p] = lat_min;
      ack_max[p] = lat_max;
    end
  endtask

  // Ring accesses from the master
  task automatic ring_frame(logic [7:0] f0, logic [7:0] f1, logic [7:0] f2);
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
    ring_tx.push_back(f0);
    ring_tx.push_back(f1);
    ring_tx.push_back(f2);
    while (ring_tx.size() > 0) @(posedge ring_clk);
    wait_ring(2);
    ring_busy = 1'b0;
  endtask

  task automatic ring_access(bit write, int addr, int data, output int value);
    int waited = 0;
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
    ring_reply_done = 1'b0;
    ring_aborted = 1'b0;
    ring_tx.push_back(8'h80);
    ring_tx.push_back({write, 1'b0, 6'(addr)});
    ring_tx.push_back(write ? 8'(data) : 8'h00);
    while (!ring_reply_done && !ring_aborted) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 100) bench_fail($sformatf("no ring reply to the %s of register %0h", write ? "write" : "read", addr));
    end
    value = ring_aborted ? -1 : ring_reply_value;
    wait_ring(2);
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(int addr, int data);
    int value;
    ring_access(1'b1, addr, data, value);
  endtask

  task automatic ring_read(int addr, output int value);
    ring_access(1'b0, addr, 0, value);
  endtask

  task automatic ring_expect_read(int addr, int expected);
    int value;
    ring_read(addr, value);
    if (value != expected) bench_fail($sformatf("register %0h reads %h, expected %h", addr, value, expected));
  endtask

  // Tests
  `include "sb_tb_tests.svh"

  initial begin
    int seed = 1;
    int limit_cycles = 60000;
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_from));
    void'($urandom(seed));
    fork
      begin
        #(period_ns * limit_cycles);
        bench_fail("watchdog: the run did not finish");
      end
    join_none
    wait_cycles(16);
    wait_ring(6);
    phase("out of reset");
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "coalesce": test_coalesce();
      "limits":   test_limits();
      "ring":     test_ring();
      "resets":   test_resets();
      "random":   test_random(seed);
      default:    bench_fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(4000, "end of test");
    phase($sformatf("%0d commits, %0d drains, %0d core resets", commit_count, drain_total, reset_count));
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
