// Store buffer reference model

package sb_ref_pkg;

  // sizes and limits
  localparam int BANKS = 4;
  localparam int BANK_ENTRIES = sb_pkg::BANK_ENTRIES;
  localparam int STORE_CREDITS = 96;
  localparam int FENCE_CREDITS = 8;
  localparam int ATOMIC_CREDITS = 8;
  localparam int EPOCH_ROWS = 32;
  localparam int ACK_DEPTH = 16;
  localparam int AGE_LIMIT = 32;
  localparam int WATERMARK_RESET = 8;

  // classes and pools
  localparam int CLASS_STORE = 0;
  localparam int CLASS_RELEASE = 1;
  localparam int CLASS_FENCE = 2;
  localparam int CLASS_ATOMIC = 3;
  localparam int POOL_STORE = 0;
  localparam int POOL_FENCE = 1;
  localparam int POOL_ATOMIC = 2;
  localparam int POOL_EPOCH = 3;

  // register ring addresses
  localparam int REG_STORE_RESERVE = 0;
  localparam int REG_FENCE_RESERVE = 1;
  localparam int REG_ATOMIC_RESERVE = 2;
  localparam int REG_DRAIN_WATERMARK = 3;
  localparam int REG_PARITY_STATUS = 4;
  localparam int REG_PARITY_INJECT = 5;
  localparam int REG_OLDEST_ROB_TAG = 6;
  localparam int REG_STATUS = 7;

  // Pipeline bounds where no cycle is fixed. A drain of an idle
  // head is not seen before its first store's commit plus AGE_MIN_LATENCY. A
  // store committed MERGE_WINDOW or more cycles before a drain of its granule
  // and epoch must be in that drain when the port had no drain presented and
  // fewer than ACK_DEPTH owed since that commit, because the entry can then
  // have been selected only a few cycles before it was presented.
  localparam int AGE_MIN_LATENCY = AGE_LIMIT + 3;
  localparam int MERGE_WINDOW = 10;
  localparam int CLOSE_MIN_LATENCY = 3;

  class sb_op;
    int seq;
    int cls;
    logic [7:0] rob;
    logic [47:0] addr;
    logic [127:0] data;
    logic [15:0] mask;
    int epoch;
    int disp_cycle;
    int commit_cycle;
    int ack_cycle;
    bit inject;

    function new();
      seq = 0;
      cls = 0;
      rob = '0;
      addr = '0;
      data = '0;
      mask = '0;
      epoch = 0;
      disp_cycle = -1;
      commit_cycle = -1;
      ack_cycle = -1;
      inject = 0;
    endfunction

    function int bank();
      return int'(addr[1:0]);
    endfunction
  endclass

  class sb_entry;
    sb_op stores[$];
    int bank;
    int epoch;
    bit atomic;
    bit bad_parity;
    int first_valid;
    int transfer_cycle;
    logic [47:0] addr;
    logic [127:0] data;
    logic [15:0] mask;

    function new();
      bank = 0;
      epoch = 0;
      atomic = 0;
      bad_parity = 0;
      first_valid = -1;
      transfer_cycle = -1;
      addr = '0;
      data = '0;
      mask = '0;
    endfunction
  endclass

  // the first failure ends the run, and later checks of its time step stay silent
  bit bench_failed = 0;

  function automatic void bench_stop(int cycle, string msg);
    if (bench_failed) return;
    bench_failed = 1;
    $display("BENCH FAIL: cycle %0d: %s", cycle, msg);
    $finish;
  endfunction

  typedef struct {
    int pool;
    int amount;
    int early;
    int late;
    bit done_hi;
    bit done_lo;
  } credit_return_t;

  typedef struct {
    int dispatch_cycle;
    int epoch;
    int release_lo;
    int release_hi;
  } fence_t;

  class sb_ref_model;
    int cycle;

    // epochs, numbered without wrap since the last core reset
    int cur_epoch;
    int ep_closed[int];
    int ep_total[int];
    int ep_acked[int];
    int ep_last_ack[int];
    int ep_complete[int];
    bit ep_by_close[int];
    int ep_prefix_max[int];
    int next_step_epoch;
    int last_step;
    bit last_lag;
    int prefix_max;
    bit prefix_by_close;
    fence_t fences[$];

    // credit pools, pessimistic and optimistic
    int pool_lo[4];
    int pool_hi[4];
    credit_return_t returns[$];

    // stores committed and not drained, per bank in allocation order
    sb_op pending[BANKS][$];
    sb_op uncommitted[$];
    int cum_commit[BANKS];
    int cum_freed[BANKS];
    int hist_commit[BANKS][64];
    int hist_freed[BANKS][64];
    int drain_count[BANKS];
    sb_entry last_entry[BANKS];

    // register file as seen from the core side
    int cand[4][$];
    bit writing;
    int writing_addr;
    int writing_value;
    int writing_bits;
    bit writing_reset_overlap;
    int settle_at;
    logic [3:0] inject_armed;
    logic [3:0] status_lo;
    logic [3:0] status_hi;
    int status_due[BANKS];

    // read window of the ring access in flight
    bit reading;
    int reading_addr;
    int read_seen[$];
    bit read_any_tag;
    bit read_saw_reset;
    logic [3:0] read_status_and;
    logic [3:0] read_status_or;

    // throttle expected for the next cycle
    logic [3:0] must_high;
    logic [3:0] must_low;
    string throttle_note;

    function new();
      cycle = 0;
      cur_epoch = 0;
      next_step_epoch = 0;
      last_step = -1000;
      prefix_max = -1000;
      prefix_by_close = 0;
      writing = 0;
      writing_addr = 0;
      writing_value = 0;
      writing_bits = 0;
      writing_reset_overlap = 0;
      settle_at = -1;
      reading = 0;
      reading_addr = 0;
      read_any_tag = 0;
      read_saw_reset = 0;
      read_status_and = '0;
      read_status_or = '0;
      must_high = '0;
      must_low = '0;
      throttle_note = "";
      for (int b = 0; b < BANKS; b++) begin
        cum_commit[b] = 0;
        cum_freed[b] = 0;
        drain_count[b] = 0;
        last_entry[b] = null;
        status_due[b] = -1;
        for (int i = 0; i < 64; i++) begin
          hist_commit[b][i] = 0;
          hist_freed[b][i] = 0;
        end
      end
      inject_armed = '0;
      status_lo = '0;
      status_hi = '0;
      reset_state();
    endfunction

    function void fail(string msg);
      bench_stop(cycle, msg);
    endfunction

    // Clear everything that a core reset clears
    function void reset_state();
      ep_closed.delete();
      ep_total.delete();
      ep_acked.delete();
      ep_last_ack.delete();
      ep_complete.delete();
      ep_by_close.delete();
      ep_prefix_max.delete();
      fences.delete();
      returns.delete();
      uncommitted.delete();
      cur_epoch = 0;
      ep_new(0);
      next_step_epoch = 0;
      last_step = -1000;
      last_lag = 0;
      prefix_max = -1000;
      prefix_by_close = 0;
      ep_prefix_max[0] = -1000;
      pool_lo[POOL_STORE] = STORE_CREDITS;
      pool_lo[POOL_FENCE] = FENCE_CREDITS;
      pool_lo[POOL_ATOMIC] = ATOMIC_CREDITS;
      pool_lo[POOL_EPOCH] = EPOCH_ROWS - 1;
      pool_hi = pool_lo;
      for (int b = 0; b < BANKS; b++) begin
        pending[b].delete();
        status_due[b] = -1;
        cum_freed[b] = cum_commit[b];
        for (int i = 0; i < 64; i++) begin
          hist_commit[b][i] = cum_commit[b];
          hist_freed[b][i] = cum_commit[b];
        end
      end
      for (int r = 0; r < 4; r++) begin
        cand[r].delete();
        cand[r].push_back(reg_default(r));
      end
      if (writing) begin
        if (writing_addr < 4) cand_add(writing_addr, writing_value);
        writing_reset_overlap = 1;
      end
      read_saw_reset = 1;
      inject_armed = '0;
      status_lo = '0;
      status_hi = '0;
      must_high = '0;
      must_low = '0;
    endfunction

    // Epoch bookkeeping
    function void ep_new(int e);
      ep_closed[e] = -1;
      ep_total[e] = 0;
      ep_acked[e] = 0;
      ep_last_ack[e] = -1000;
      ep_complete[e] = -1;
      ep_by_close[e] = 0;
    endfunction

    function void ep_close(int e, int c);
      ep_closed[e] = c;
      ep_try_complete(e);
    endfunction

    // An epoch counts as complete in the first cycle whose throttle update can
    // see it: one cycle after its closing dispatch, or four after its last
    // acknowledge (bank acknowledge and return registers, credit manager input
    // register, scoreboard counters).
    function void ep_try_complete(int e);
      int close_term;
      int ack_term;
      if (ep_complete[e] >= 0 || ep_closed[e] < 0 || ep_acked[e] != ep_total[e]) begin
        return;
      end
      close_term = ep_closed[e] + 1;
      ack_term = (ep_total[e] > 0) ? ep_last_ack[e] + 4 : -1000;
      ep_complete[e] = (close_term > ack_term) ? close_term : ack_term;
      ep_by_close[e] = close_term >= ack_term;
      advance_steps();
    endfunction

    // The closed bit of an epoch closed by a dispatch is registered once
    // more than the model counts, so its step, and every step that follows
    // it back to back, may come one cycle later.
    function void advance_steps();
      int step;
      bit lag;
      while (ep_complete.exists(next_step_epoch) && ep_complete[next_step_epoch] >= 0) begin
        int e = next_step_epoch;
        step = (last_step + 1 > ep_complete[e]) ? last_step + 1 : ep_complete[e];
        lag = (step == ep_complete[e] && ep_by_close[e]) || (step == last_step + 1 && last_lag);
        schedule(POOL_EPOCH, 1, ep_complete[e], step + 2 + lag);
        last_lag = lag;
        if (ep_complete[e] > prefix_max) begin
          prefix_max = ep_complete[e];
          prefix_by_close = ep_by_close[e];
        end else if (ep_complete[e] == prefix_max && !ep_by_close[e]) begin
          prefix_by_close = 0;
        end
        last_step = step;
        next_step_epoch++;
        ep_prefix_max[next_step_epoch] = prefix_max;
        resolve_fences();
      end
    endfunction

    // A fence holds dispatch until every older epoch is complete. The release
    // is exact when an acknowledge decides it, and may take one more cycle when
    // only the closing of an epoch does.
    function void resolve_fences();
      foreach (fences[i]) begin
        if (fences[i].release_lo < 0 && fences[i].epoch <= next_step_epoch) begin
          fences[i].release_lo = prefix_max + 1;
          fences[i].release_hi = prefix_by_close ? prefix_max + 2 : prefix_max + 1;
          schedule(POOL_FENCE, 1, fences[i].release_lo - 1, fences[i].release_hi);
        end
      end
    endfunction

    function void schedule(int pool, int amount, int early, int late);
      credit_return_t r;
      r.pool = pool;
      r.amount = amount;
      r.early = early;
      r.late = late;
      r.done_hi = 0;
      r.done_lo = 0;
      returns.push_back(r);
    endfunction

    // Dispatch of one operation in program order
    function void dispatch(sb_op op, int c);
      op.disp_cycle = c;
      case (op.cls)
        CLASS_STORE: begin
          op.epoch = cur_epoch;
          ep_total[cur_epoch]++;
          take(POOL_STORE, 1);
        end
        CLASS_RELEASE: begin
          ep_close(cur_epoch, c);
          cur_epoch++;
          ep_new(cur_epoch);
          op.epoch = cur_epoch;
          ep_total[cur_epoch]++;
          take(POOL_STORE, 1);
          take(POOL_EPOCH, 1);
        end
        CLASS_FENCE: begin
          fence_t f;
          ep_close(cur_epoch, c);
          cur_epoch++;
          ep_new(cur_epoch);
          op.epoch = cur_epoch;
          take(POOL_FENCE, 1);
          take(POOL_EPOCH, 1);
          f.dispatch_cycle = c;
          f.epoch = cur_epoch;
          f.release_lo = -1;
          f.release_hi = -1;
          fences.push_back(f);
          resolve_fences();
        end
        default: begin
          ep_close(cur_epoch, c);
          cur_epoch++;
          ep_new(cur_epoch);
          op.epoch = cur_epoch;
          ep_total[cur_epoch]++;
          ep_close(cur_epoch, c);
          cur_epoch++;
          ep_new(cur_epoch);
          take(POOL_ATOMIC, 1);
          take(POOL_EPOCH, 2);
        end
      endcase
      if (op.cls != CLASS_FENCE) begin
        uncommitted.push_back(op);
      end
    endfunction

    function void take(int pool, int amount);
      pool_lo[pool] -= amount;
      pool_hi[pool] -= amount;
      if (pool_hi[pool] < 0) begin
        fail($sformatf("credit pool %0d overdrawn by dispatch", pool));
      end
    endfunction

    // Commit accepted at the pins
    function void commit(sb_op op, int c);
      int b = op.bank();
      if (uncommitted.size() == 0 || uncommitted[0] != op) begin
        fail("commit out of program order in the core model");
      end
      void'(uncommitted.pop_front());
      op.commit_cycle = c;
      if (inject_armed[b] && !writing_inject_bank(b)) begin
        op.inject = 1;
        inject_armed[b] = 1'b0;
      end
      pending[b].push_back(op);
      cum_commit[b]++;
    endfunction

    function bit writing_inject_bank(int b);
      return writing && writing_addr == REG_PARITY_INJECT && writing_bits[b];
    endfunction

    // Upper bound of entries a bank holds when it selects a drain seen in cycle d
    function int held_bound(int b, int d);
      return hist_commit[b][(d - 4) & 63] - hist_freed[b][(d - 8) & 63];
    endfunction

    // First cycle of a drain: match it to the oldest stores of its bank
    function sb_entry drain_first(int port, logic [47:0] addr, logic [127:0] data,
                                  logic [15:0] mask, int d, int quiet_from);
      sb_entry entry;
      sb_op head;
      int members[$];
      logic [127:0] merged_data;
      logic [15:0] merged_mask;
      int chosen;
      int wm_min;
      bit triggered;

      if (pending[port].size() == 0) begin
        fail($sformatf("drain %0d valid with no store outstanding (addr %h)", port, addr));
      end
      head = pending[port][0];
      if (addr != head.addr) begin
        fail($sformatf("drain %0d addr %h, oldest store of the bank has %h", port, addr, head.addr));
      end

      // collect the stores that may share the head's entry
      members.push_back(0);
      if (head.cls != CLASS_ATOMIC) begin
        for (int j = 1; j < pending[port].size(); j++) begin
          sb_op s = pending[port][j];
          if (s.addr == head.addr && s.epoch == head.epoch && s.cls != CLASS_ATOMIC) begin
            members.push_back(j);
          end
        end
      end

      // find the merged prefix that the drain carries
      merged_data = '0;
      merged_mask = '0;
      chosen = -1;
      for (int k = 0; k < members.size(); k++) begin
        sb_op s = pending[port][members[k]];
        for (int i = 0; i < 16; i++) begin
          if (s.mask[i]) begin
            merged_data[8*i +: 8] = s.data[8*i +: 8];
          end
        end
        merged_mask |= s.mask;
        if (chosen < 0 && merged_mask == mask && masked_equal(merged_data, data, mask)) begin
          chosen = k;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("drain %0d addr %h mask %h data %h matches no coalescing of the %0d stores to its granule (head mask %h data %h)",
                       port, addr, mask, data, members.size(), head.mask, head.data));
      end
      if (chosen + 1 < members.size()) begin
        sb_op next = pending[port][members[chosen + 1]];

        // A store to the same bank between the two reaches the bank between
        // them, so the second is matched two cycles after the first and may
        // meet the selection of the first's entry.
        if (chosen == 0 && members[1] == 1 && next.commit_cycle - head.commit_cycle <= 1) begin
          fail($sformatf("drain %0d addr %h: store committed in cycle %0d did not join the entry allocated by the store of cycle %0d",
                         port, addr, next.commit_cycle, head.commit_cycle));
        end
        if (next.commit_cycle >= quiet_from && d - next.commit_cycle >= MERGE_WINDOW) begin
          fail($sformatf("drain %0d addr %h left out a store of its granule and epoch committed in cycle %0d",
                         port, addr, next.commit_cycle));
        end
      end

      // build the entry and remove its stores
      entry = new();
      entry.bank = port;
      entry.epoch = head.epoch;
      entry.atomic = head.cls == CLASS_ATOMIC;
      entry.first_valid = d;
      entry.addr = addr;
      entry.data = data;
      entry.mask = mask;
      for (int k = chosen; k >= 0; k--) begin
        entry.stores.push_front(pending[port][members[k]]);
        pending[port].delete(members[k]);
      end
      entry.bad_parity = parity_bad(entry);

      // order: every older epoch complete before this drain
      if (next_step_epoch < entry.epoch) begin
        fail($sformatf("drain %0d of epoch %0d while epoch %0d is incomplete", port, entry.epoch, next_step_epoch));
      end
      if (ep_prefix_max.exists(entry.epoch) && ep_prefix_max[entry.epoch] >= d) begin
        fail($sformatf("drain %0d of epoch %0d too soon after the older epochs completed (cycle %0d)",
                       port, entry.epoch, ep_prefix_max[entry.epoch]));
      end

      // trigger: closed epoch, watermark or age
      wm_min = cand_min(REG_DRAIN_WATERMARK);
      triggered = 0;
      if (ep_closed[entry.epoch] >= 0 && ep_closed[entry.epoch] + CLOSE_MIN_LATENCY <= d) triggered = 1;
      if (head.commit_cycle + AGE_MIN_LATENCY <= d) triggered = 1;
      if (held_bound(port, d) >= wm_min) triggered = 1;
      if (!triggered) begin
        fail($sformatf("drain %0d of a store committed in cycle %0d has no trigger (epoch open, at most %0d entries, watermark %0d)",
                       port, head.commit_cycle, held_bound(port, d), wm_min));
      end

      // parity status
      if (entry.bad_parity) begin
        status_hi[port] = 1'b1;
        status_due[port] = d + 8;
      end
      drain_count[port]++;
      last_entry[port] = entry;
      return entry;
    endfunction

    function bit masked_equal(logic [127:0] a, logic [127:0] b, logic [15:0] mask);
      for (int i = 0; i < 16; i++) begin
        if (mask[i] && a[8*i +: 8] !== b[8*i +: 8]) return 0;
      end
      return 1;
    endfunction

    function bit parity_bad(sb_entry entry);
      bit last_inject[16];
      for (int i = 0; i < 16; i++) last_inject[i] = 0;
      foreach (entry.stores[k]) begin
        for (int i = 0; i < 16; i++) begin
          if (entry.stores[k].mask[i]) last_inject[i] = entry.stores[k].inject;
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (entry.mask[i] && last_inject[i]) return 1;
      end
      return 0;
    endfunction

    function void drain_transfer(sb_entry entry, int c);
      entry.transfer_cycle = c;
      cum_freed[entry.bank] += entry.stores.size();
    endfunction

    // Acknowledge at the pins in cycle a. Its credits reach the throttle
    // update of cycle a+3 at the earliest and of a+4 at the latest.
    function void ack(sb_entry entry, int a);
      int stores = 0;
      foreach (entry.stores[k]) begin
        sb_op s = entry.stores[k];
        s.ack_cycle = a;
        ep_acked[s.epoch]++;
        ep_last_ack[s.epoch] = a;
        if (s.cls != CLASS_ATOMIC) stores++;
      end
      if (stores > 0) schedule(POOL_STORE, stores, a + 3, a + 4);
      if (entry.atomic) schedule(POOL_ATOMIC, 1, a + 3, a + 4);
      ep_try_complete(entry.epoch);
    endfunction

    // End of cycle c: returns, history, registers, expected throttle of c+1
    function void end_cycle(int c, logic [3:0] throttle_now);
      for (int i = returns.size() - 1; i >= 0; i--) begin
        if (!returns[i].done_hi && returns[i].early <= c) begin
          pool_hi[returns[i].pool] += returns[i].amount;
          returns[i].done_hi = 1;
        end
        if (!returns[i].done_lo && returns[i].late <= c) begin
          pool_lo[returns[i].pool] += returns[i].amount;
          returns[i].done_lo = 1;
        end
        if (returns[i].done_hi && returns[i].done_lo) returns.delete(i);
      end
      for (int b = 0; b < BANKS; b++) begin
        hist_commit[b][c & 63] = cum_commit[b];
        hist_freed[b][c & 63] = cum_freed[b];
        if (status_due[b] >= 0 && status_due[b] <= c) begin
          status_lo[b] = 1'b1;
          status_due[b] = -1;
        end
      end
      if (settle_at >= 0 && settle_at <= c) settle_write();
      if (reading) read_sample();
      expect_throttle(c, throttle_now);
    endfunction

    function void expect_throttle(int c, logic [3:0] throttle_now);
      bit fence_certain = 0;
      bit fence_possible = 0;
      int res_min[4];
      int res_max[4];
      int inflight[4];
      res_min[POOL_STORE] = cand_min(REG_STORE_RESERVE);
      res_max[POOL_STORE] = cand_max(REG_STORE_RESERVE);
      res_min[POOL_FENCE] = cand_min(REG_FENCE_RESERVE);
      res_max[POOL_FENCE] = cand_max(REG_FENCE_RESERVE);
      res_min[POOL_ATOMIC] = cand_min(REG_ATOMIC_RESERVE);
      res_max[POOL_ATOMIC] = cand_max(REG_ATOMIC_RESERVE);
      res_min[POOL_EPOCH] = 0;
      res_max[POOL_EPOCH] = 0;
      foreach (fences[i]) begin
        if (fences[i].release_lo < 0 || fences[i].release_lo > c + 1) fence_certain = 1;
        if (fences[i].release_lo < 0 || fences[i].release_hi > c + 1) fence_possible = 1;
      end
      for (int i = fences.size() - 1; i >= 0; i--) begin
        if (fences[i].release_lo >= 0 && fences[i].release_hi <= c) fences.delete(i);
      end
      // The credit rule lets each class cover the cycle in flight only for
      // itself. Where two classes share a pool (stores and releases, and
      // the epoch rows) that can overdraw the pool, so a bit may also stay high
      // until the pool covers the worst cycle in flight of every class whose
      // bit was low. Both readings are accepted, and an overdraw is an error.
      for (int p = 0; p < 4; p++) begin
        inflight[p] = 0;
        for (int j = 0; j < 4; j++) begin
          if (!throttle_now[j] && 4 * class_need(j, p) > inflight[p]) inflight[p] = 4 * class_need(j, p);
        end
      end
      for (int k = 0; k < 4; k++) begin
        int mult = throttle_now[k] ? 4 : 8;
        bit ok_lo = 1;
        bit ok_hi = 1;
        for (int p = 0; p < 4; p++) begin
          int need = class_need(k, p);
          if (need > 0) begin
            if (pool_lo[p] - res_max[p] < 4 * need + inflight[p]) ok_lo = 0;
            if (pool_hi[p] - res_min[p] < need * mult) ok_hi = 0;
          end
        end
        must_high[k] = fence_certain || !ok_hi;
        must_low[k] = !fence_possible && ok_lo;
      end
      throttle_note = $sformatf("pools store %0d..%0d fence %0d..%0d atomic %0d..%0d epoch %0d..%0d, reserves %0d/%0d/%0d, fences %0d",
                                pool_lo[0], pool_hi[0], pool_lo[1], pool_hi[1], pool_lo[2], pool_hi[2],
                                pool_lo[3], pool_hi[3], res_max[0], res_max[1], res_max[2], fences.size());
      foreach (fences[i]) begin
        throttle_note = {throttle_note, $sformatf(" [fence of cycle %0d, release %0d..%0d]",
                         fences[i].dispatch_cycle, fences[i].release_lo, fences[i].release_hi)};
      end
    endfunction

    function int class_need(int k, int p);
      case (k)
        CLASS_STORE:   return (p == POOL_STORE) ? 1 : 0;
        CLASS_RELEASE: return (p == POOL_STORE || p == POOL_EPOCH) ? 1 : 0;
        CLASS_FENCE:   return (p == POOL_FENCE || p == POOL_EPOCH) ? 1 : 0;
        default:       return (p == POOL_ATOMIC) ? 1 : (p == POOL_EPOCH) ? 2 : 0;
      endcase
    endfunction

    // Register file
    function int reg_default(int r);
      return (r == REG_DRAIN_WATERMARK) ? WATERMARK_RESET : 0;
    endfunction

    function int reg_value(int r, int data);
      case (r)
        REG_STORE_RESERVE:   return (data > 92) ? 92 : data;
        REG_FENCE_RESERVE:   return (data > 4) ? 4 : data;
        REG_ATOMIC_RESERVE:  return (data > 4) ? 4 : data;
        REG_DRAIN_WATERMARK: return data & 32'h3f;
        default:             return data & 32'h0f;
      endcase
    endfunction

    function void cand_add(int r, int v);
      foreach (cand[r][i]) if (cand[r][i] == v) return;
      cand[r].push_back(v);
    endfunction

    function int cand_min(int r);
      int m = cand[r][0];
      foreach (cand[r][i]) if (cand[r][i] < m) m = cand[r][i];
      return m;
    endfunction

    function int cand_max(int r);
      int m = cand[r][0];
      foreach (cand[r][i]) if (cand[r][i] > m) m = cand[r][i];
      return m;
    endfunction

    function void write_begin(int r, int data);
      writing = 1;
      writing_addr = r;
      writing_value = reg_value(r, data);
      writing_bits = data & 32'hf;
      writing_reset_overlap = 0;
      settle_at = -1;
      if (r < 4) cand_add(r, writing_value);
    endfunction

    function void write_end(int c);
      settle_at = c + 2;
    endfunction

    // A write cut off by a ring reset may or may not have been performed
    function void write_abort();
      if (writing && writing_addr < 4) cand_add(writing_addr, writing_value);
      writing = 0;
      settle_at = -1;
    endfunction

    function void settle_write();
      settle_at = -1;
      writing = 0;
      if (writing_addr < 4) begin
        cand[writing_addr].delete();
        cand[writing_addr].push_back(writing_value);
        if (writing_reset_overlap) cand_add(writing_addr, reg_default(writing_addr));
      end else if (writing_addr == REG_PARITY_INJECT && !writing_reset_overlap) begin
        inject_armed |= writing_bits[3:0];
      end else if (writing_addr == REG_PARITY_STATUS) begin
        status_lo &= ~writing_bits[3:0];
        status_hi &= ~writing_bits[3:0];
      end
    endfunction

    function logic [7:0] oldest_tag();
      return (uncommitted.size() > 0) ? uncommitted[0].rob : 8'h00;
    endfunction

    function void read_begin(int r);
      reading = 1;
      reading_addr = r;
      read_seen.delete();
      read_any_tag = 0;
      read_saw_reset = 0;
      read_status_and = status_lo;
      read_status_or = status_hi;
      read_sample();
    endfunction

    function void read_sample();
      case (reading_addr)
        0, 1, 2, 3: foreach (cand[reading_addr][i]) seen_add(cand[reading_addr][i]);
        REG_PARITY_STATUS: begin
          read_status_and &= status_lo;
          read_status_or |= status_hi;
        end
        REG_PARITY_INJECT: begin
          seen_add(int'(inject_armed));
          if (writing && writing_addr == REG_PARITY_INJECT) seen_add(int'(inject_armed) | writing_bits);
        end
        REG_OLDEST_ROB_TAG: begin
          if (uncommitted.size() == 0) read_any_tag = 1;
          else seen_add(int'(uncommitted[0].rob));
        end
        REG_STATUS: seen_add(uncommitted.size() > 0 ? 1 : 0);
        default: seen_add(0);
      endcase
    endfunction

    function void seen_add(int v);
      foreach (read_seen[i]) if (read_seen[i] == v) return;
      read_seen.push_back(v);
    endfunction

    // Check a read reply; the value must be one the register held during the access
    function void read_end(int value);
      bit ok = 0;
      reading = 0;
      if (reading_addr == REG_PARITY_STATUS) begin
        ok = (value[7:4] == 0) && ((value[3:0] & read_status_and) == read_status_and)
             && ((value[3:0] & ~read_status_or) == 0);
      end else if (reading_addr == REG_OLDEST_ROB_TAG && read_any_tag) begin
        ok = 1;
      end else begin
        foreach (read_seen[i]) if (read_seen[i] == value) ok = 1;
      end
      if (!ok) begin
        string allowed = "";
        foreach (read_seen[i]) allowed = {allowed, $sformatf(" %0h", read_seen[i])};
        if (reading_addr == REG_PARITY_STATUS) allowed = $sformatf(" at least %h, at most %h", read_status_and, read_status_or);
        fail($sformatf("ring read of register %0h returned %h, expected%s", reading_addr, value, allowed));
      end
      // A read that met a core reset may return the value from before it
      if (reading_addr < 4 && !read_saw_reset && !(writing && writing_addr == reading_addr)) begin
        cand[reading_addr].delete();
        cand[reading_addr].push_back(value);
      end
    endfunction

    // Stores still owed by the design
    function int outstanding();
      int n = uncommitted.size();
      for (int b = 0; b < BANKS; b++) n += pending[b].size();
      return n;
    endfunction
  endclass

endpackage
