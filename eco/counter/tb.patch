--- a/tb/sb_ref_model.sv
+++ b/tb/sb_ref_model.sv
@@ -32,6 +32,7 @@
   localparam int REG_PARITY_INJECT = 5;
   localparam int REG_OLDEST_ROB_TAG = 6;
   localparam int REG_STATUS = 7;
+  localparam int REG_PARITY_ERROR_COUNT = 8;
 
   // Pipeline bounds where no cycle is fixed. A drain of an idle
   // head is not seen before its first store's commit plus AGE_MIN_LATENCY. A
@@ -43,6 +44,10 @@
   localparam int MERGE_WINDOW = 10;
   localparam int CLOSE_MIN_LATENCY = 3;
 
+  // An error is counted at the end of the second cycle after its drain transfer
+  localparam int ERROR_COUNT_LATENCY = 2;
+  localparam int ERROR_COUNT_MAX = 255;
+
   class sb_op;
     int seq;
     int cls;
@@ -126,6 +131,30 @@
     int release_hi;
   } fence_t;
 
+  // One possible history of the parity error count. Writes to the count are
+  // numbered from 0, and done is the number that this history has performed
+  // or dropped. performed_at is the cycle in which it performed the write in
+  // flight, until that write's reply bounds it. landed marks the cycles,
+  // counted from the window's opening edge, in which it may have performed
+  // the last write, and seen the values that it held during a read.
+  typedef struct {
+    int count;
+    int done;
+    int performed_at;
+    logic [127:0] landed;
+    logic [255:0] seen;
+  } count_history_t;
+
+  // A write to the count may be performed at the end of any cycle after
+  // open and up to close. A write cut off by a ring reset may be performed
+  // once, or dropped, before the next access.
+  typedef struct {
+    int value;
+    int open;
+    int close;
+    bit cut;
+  } count_write_t;
+
   class sb_ref_model;
     int cycle;
 
@@ -182,6 +211,38 @@
     logic [3:0] read_status_and;
     logic [3:0] read_status_or;
 
+    // parity error count, as every history that the ports allow
+    int error_due[int];
+    count_history_t histories[$];
+    count_write_t count_writes[int];
+    int count_write_next;
+    int count_write_current;
+    int access_open_cycle;
+    bit count_reading;
+    int count_read_cycles[$];
+    logic [255:0] count_read_values[$];
+    logic [255:0] count_read_allowed;
+
+    // where writes to the count landed, as the reads after them tell
+    int count_window_errors[int];
+    bit count_landing_open;
+    int count_landing_id;
+    int count_landing_value;
+    int count_errors_total;
+    int count_reads_total;
+    int count_reads_full;
+    int count_writes_total;
+    int count_writes_told;
+    int count_errors_before;
+    int count_errors_after;
+    int count_errors_untold;
+    int count_landed_low;
+    int count_landed_high;
+
+    // first and last cycle of the latest core reset
+    int reset_first_cycle;
+    int reset_last_cycle;
+
     // throttle expected for the next cycle
     logic [3:0] must_high;
     logic [3:0] must_low;
@@ -223,6 +284,27 @@
       inject_armed = '0;
       status_lo = '0;
       status_hi = '0;
+      count_write_next = 0;
+      count_write_current = -1;
+      access_open_cycle = -1;
+      count_reading = 0;
+      count_read_allowed = '0;
+      count_landing_open = 0;
+      count_landing_id = -1;
+      count_landing_value = 0;
+      count_errors_total = 0;
+      count_reads_total = 0;
+      count_reads_full = 0;
+      count_writes_total = 0;
+      count_writes_told = 0;
+      count_errors_before = 0;
+      count_errors_after = 0;
+      count_errors_untold = 0;
+      count_landed_low = 0;
+      count_landed_high = 127;
+      reset_first_cycle = -1000;
+      reset_last_cycle = -1000;
+      histories.push_back('{count: 0, done: 0, performed_at: -1, landed: '0, seen: '0});
       reset_state();
     endfunction
 
@@ -273,6 +355,12 @@
         writing_reset_overlap = 1;
       end
       read_saw_reset = 1;
+      if (reset_last_cycle < cycle - 1) reset_first_cycle = cycle;
+      reset_last_cycle = cycle;
+      count_landing_open = 0;
+      error_due.delete();
+      foreach (histories[i]) histories[i].count = 0;
+      merge_histories();
       inject_armed = '0;
       status_lo = '0;
       status_hi = '0;
@@ -581,6 +669,10 @@
     function void drain_transfer(sb_entry entry, int c);
       entry.transfer_cycle = c;
       cum_freed[entry.bank] += entry.stores.size();
+      if (entry.bad_parity) begin
+        if (!error_due.exists(c + ERROR_COUNT_LATENCY)) error_due[c + ERROR_COUNT_LATENCY] = 0;
+        error_due[c + ERROR_COUNT_LATENCY]++;
+      end
     endfunction
 
     // Acknowledge at the pins in cycle a. Its credits reach the throttle
@@ -621,6 +713,7 @@
         end
       end
       if (settle_at >= 0 && settle_at <= c) settle_write();
+      count_step(c);
       if (reading) read_sample();
       expect_throttle(c, throttle_now);
     endfunction
@@ -700,6 +793,7 @@
         REG_FENCE_RESERVE:   return (data > 4) ? 4 : data;
         REG_ATOMIC_RESERVE:  return (data > 4) ? 4 : data;
         REG_DRAIN_WATERMARK: return data & 32'h3f;
+        REG_PARITY_ERROR_COUNT: return data & 32'hff;
         default:             return data & 32'h0f;
       endcase
     endfunction
@@ -729,6 +823,17 @@
       writing_reset_overlap = 0;
       settle_at = -1;
       if (r < 4) cand_add(r, writing_value);
+      if (r == REG_PARITY_ERROR_COUNT) begin
+        count_writes[count_write_next] = '{value: writing_value, open: access_open_cycle, close: -1, cut: 0};
+        count_write_current = count_write_next;
+        count_write_next++;
+        count_writes_total++;
+        foreach (histories[i]) histories[i].landed = '0;
+        count_window_errors.delete();
+        count_landing_open = 1;
+        count_landing_id = count_write_current;
+        count_landing_value = writing_value;
+      end
     endfunction
 
     function void write_end(int c);
@@ -740,6 +845,20 @@
       if (writing && writing_addr < 4) cand_add(writing_addr, writing_value);
       writing = 0;
       settle_at = -1;
+      if (count_write_current >= 0) begin
+        count_writes[count_write_current].cut = 1;
+        count_write_current = -1;
+        count_landing_open = 0;
+        foreach (histories[i]) histories[i].performed_at = -1;
+        merge_histories();
+      end
+      access_open_cycle = -1;
+    endfunction
+
+    function void read_abort();
+      reading = 0;
+      count_reading = 0;
+      access_open_cycle = -1;
     endfunction
 
     function void settle_write();
@@ -764,6 +883,12 @@
     function void read_begin(int r);
       reading = 1;
       reading_addr = r;
+      if (r == REG_PARITY_ERROR_COUNT) begin
+        count_reading = 1;
+        count_read_cycles.delete();
+        count_read_values.delete();
+        foreach (histories[i]) histories[i].seen = '0;
+      end
       read_seen.delete();
       read_any_tag = 0;
       read_saw_reset = 0;
@@ -788,6 +913,7 @@
           else seen_add(int'(uncommitted[0].rob));
         end
         REG_STATUS: seen_add(uncommitted.size() > 0 ? 1 : 0);
+        REG_PARITY_ERROR_COUNT: ;
         default: seen_add(0);
       endcase
     endfunction
@@ -801,6 +927,10 @@
     function void read_end(int value);
       bit ok = 0;
       reading = 0;
+      if (reading_addr == REG_PARITY_ERROR_COUNT) begin
+        count_read_end(value);
+        return;
+      end
       if (reading_addr == REG_PARITY_STATUS) begin
         ok = (value[7:4] == 0) && ((value[3:0] & read_status_and) == read_status_and)
              && ((value[3:0] & ~read_status_or) == 0);
@@ -822,6 +952,190 @@
       end
     endfunction
 
+    // Parity error count
+    function int count_add(int count, int errors);
+      return (count + errors > ERROR_COUNT_MAX) ? ERROR_COUNT_MAX : count + errors;
+    endfunction
+
+    function int count_subtract(int count, int value);
+      return (count > value) ? count - value : 0;
+    endfunction
+
+    function bit count_write_fits(int id, int c);
+      return c > count_writes[id].open && (count_writes[id].close < 0 || c <= count_writes[id].close);
+    endfunction
+
+    function void merge_histories();
+      int index[longint];
+      count_history_t merged[$];
+      foreach (histories[i]) begin
+        longint key = (longint'(histories[i].count) << 48) | (longint'(histories[i].done) << 32)
+                      | longint'(histories[i].performed_at + 1);
+        if (index.exists(key)) begin
+          merged[index[key]].seen |= histories[i].seen;
+          merged[index[key]].landed |= histories[i].landed;
+        end else begin
+          index[key] = merged.size();
+          merged.push_back(histories[i]);
+        end
+      end
+      histories = merged;
+    endfunction
+
+    // End of cycle c: add the errors counted in it to every history. A
+    // history may also perform its next write in this cycle, subtracting
+    // before the errors are added, after dropping the cut writes ahead of it.
+    function void count_step(int c);
+      int errors = error_due.exists(c) ? error_due[c] : 0;
+      count_history_t stepped[$];
+      error_due.delete(c);
+      count_errors_total += errors;
+      if (errors > 0 && count_write_current >= 0 && c > count_writes[count_write_current].open) begin
+        count_window_errors[c - count_writes[count_write_current].open] = errors;
+      end
+      foreach (histories[i]) begin
+        count_history_t h = histories[i];
+        count_history_t next = h;
+        next.count = count_add(h.count, errors);
+        stepped.push_back(next);
+        for (int id = h.done; id < count_write_next; id++) begin
+          if (count_write_fits(id, c)) begin
+            next = h;
+            next.count = count_add(count_subtract(h.count, count_writes[id].value), errors);
+            next.done = id + 1;
+            next.performed_at = count_writes[id].cut ? -1 : c;
+            if (!count_writes[id].cut) begin
+              next.landed = '0;
+              next.landed[(c - count_writes[id].open > 127) ? 127 : c - count_writes[id].open] = 1'b1;
+            end
+            stepped.push_back(next);
+          end
+          if (!count_writes[id].cut) break;
+        end
+      end
+      histories = stepped;
+      merge_histories();
+
+      // values that a read capturing in cycle c+1 returns
+      if (count_reading && access_open_cycle >= 0 && c >= access_open_cycle) begin
+        logic [255:0] values = '0;
+        foreach (histories[i]) begin
+          histories[i].seen[histories[i].count] = 1'b1;
+          values[histories[i].count] = 1'b1;
+        end
+        count_read_cycles.push_back(c);
+        count_read_values.push_back(values);
+      end
+    endfunction
+
+    // The last core clock edge before the ring edge that samples the request's last flit
+    function void access_open(int c);
+      access_open_cycle = c;
+    endfunction
+
+    // The last core clock edge before the ring edge that sends the reply's
+    // first flit. A write to the count was performed by then, and a write
+    // cut off before this access was performed before it or dropped.
+    function void access_close(int c);
+      count_history_t kept[$];
+      foreach (histories[i]) begin
+        count_history_t h = histories[i];
+        if (count_write_current >= 0) begin
+          if (h.done <= count_write_current || h.performed_at > c) continue;
+        end else begin
+          while (h.done < count_write_next && count_writes[h.done].cut) h.done++;
+        end
+        h.performed_at = -1;
+        kept.push_back(h);
+      end
+      if (kept.size() == 0) fail("no history of the parity error count fits the access just answered");
+      histories = kept;
+      merge_histories();
+      if (count_write_current >= 0) count_writes[count_write_current].close = c;
+      count_write_current = -1;
+      // A reply sent during a core reset answers a read performed before the
+      // reset began, since one performed after it would be answered after it.
+      if (count_reading) begin
+        int capture_end = c;
+        if (reset_first_cycle <= c && reset_last_cycle >= c) capture_end = reset_first_cycle;
+        count_read_allowed = '0;
+        foreach (count_read_cycles[k]) begin
+          if (count_read_cycles[k] < capture_end) count_read_allowed |= count_read_values[k];
+        end
+      end
+    endfunction
+
+    function string count_list(logic [255:0] values);
+      string text = "";
+      for (int v = 0; v < 256; v++) if (values[v]) text = {text, $sformatf(" %0d", v)};
+      return text;
+    endfunction
+
+    // A read of the count returns its value in one cycle of the window, and
+    // only the histories that held that value stay
+    function void count_read_end(int value);
+      count_history_t kept[$];
+      count_reading = 0;
+      if (value < 0 || value > ERROR_COUNT_MAX || !count_read_allowed[value]) begin
+        fail($sformatf("ring read of PARITY_ERROR_COUNT returned %0d, expected one of%s",
+                       value, count_list(count_read_allowed)));
+      end
+      foreach (histories[i]) begin
+        if (histories[i].seen[value]) kept.push_back(histories[i]);
+      end
+      if (kept.size() > 0) histories = kept;
+      count_reads_total++;
+      if (value == ERROR_COUNT_MAX) count_reads_full++;
+      if (count_landing_open) count_landing_report(value);
+    endfunction
+
+    // At the first read after a write with errors in its window, tell on
+    // which side of the write each of them was counted
+    function void count_landing_report(int value);
+      logic [127:0] landed = '0;
+      int length = count_writes[count_landing_id].close - count_writes[count_landing_id].open;
+      int first = -1;
+      int last = -1;
+      string sides = "";
+      count_landing_open = 0;
+      foreach (histories[i]) landed |= histories[i].landed;
+      for (int k = 0; k < 128; k++) begin
+        if (landed[k]) begin
+          if (first < 0) first = k;
+          last = k;
+        end
+      end
+      if (first < 0) return;
+      foreach (count_window_errors[offset]) begin
+        if (offset <= length) begin
+          string side = "either side";
+          if (first > offset) begin
+            side = "before";
+            count_errors_before += count_window_errors[offset];
+          end else if (last <= offset) begin
+            side = "after";
+            count_errors_after += count_window_errors[offset];
+          end else begin
+            count_errors_untold += count_window_errors[offset];
+          end
+          sides = {sides, $sformatf(" %0d at +%0d %s,", count_window_errors[offset], offset, side)};
+        end
+      end
+      if (sides == "") return;
+      count_writes_told++;
+      if (first > count_landed_low) count_landed_low = first;
+      if (last < count_landed_high) count_landed_high = last;
+      $display("[%0d] count write of %0d: errors in its window of %0d cycles%s read %0d, so it landed %0d to %0d cycles after the window opened",
+               cycle, count_landing_value, length, sides, value, first, last);
+    endfunction
+
+    // Lowest count that any history holds
+    function int count_least();
+      int least = ERROR_COUNT_MAX;
+      foreach (histories[i]) if (histories[i].count < least) least = histories[i].count;
+      return least;
+    endfunction
+
     // Stores still owed by the design
     function int outstanding();
       int n = uncommitted.size();
--- a/tb/sb_top_tb.sv
+++ b/tb/sb_top_tb.sv
@@ -13,12 +13,24 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
-  // The ring clock starts at an odd phase so that its edges never meet the core clock's
+  // The ring clock starts at an odd phase so that its edges never meet the core clock's.
+  // A run may start it elsewhere or give it another period, so that its edges fall
+  // at another point of the core cycle, or move along it.
+  real ring_start_ns = 1.7;
+  real ring_period_ns = 10.0;
+
   initial begin
-    #1.7;
-    forever #5.0 ring_clk = ~ring_clk;
+    void'($value$plusargs("ring_start_ns=%f", ring_start_ns));
+    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
+    #(ring_start_ns);
+    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
   end
 
+  // Number of the core cycle whose closing edge is the last before time t
+  function automatic int core_edge_before(realtime t);
+    return $rtoi($floor(t / period_ns - 1.5));
+  endfunction
+
   // design ports
   logic rst_n = 1'b0;
   logic ring_rst_n = 1'b0;
@@ -525,6 +537,7 @@
         0: begin
           if (seen === 8'hc0 && node_busy) begin
             reply_pos = 1;
+            model.access_close(core_edge_before($realtime - ring_period_ns / 2.0));
           end else if (seen !== 8'h00) begin
             bench_fail($sformatf("ring_out %h, expected idle", seen));
           end
@@ -572,7 +585,7 @@
       if (ring_busy) ring_aborted = 1'b1;
       if (node_busy) begin
         if (node_write) model.write_abort();
-        else model.reading = 0;
+        else model.read_abort();
         node_busy = 1'b0;
         ring_aborted = 1'b1;
       end
@@ -601,6 +614,7 @@
             if (node_busy) bench_fail("ring master sent a second request before the reply");
             node_busy = 1'b1;
             ring_request_cycle = cycle;
+            model.access_open(core_edge_before($realtime + ring_period_ns / 2.0));
             if (node_write) model.write_begin(int'(node_addr), int'(flit));
             else model.read_begin(int'(node_addr));
           end
@@ -712,7 +726,7 @@
     join_none
     wait_cycles(16);
     wait_ring(6);
-    phase("out of reset");
+    phase($sformatf("out of reset, core clock %0.3f ns, ring clock %0.3f ns from %0.3f ns", period_ns, ring_period_ns, ring_start_ns));
     case (test_name)
       "workload": test_workload();
       "ordering": test_ordering();
@@ -721,6 +735,10 @@
       "ring":     test_ring();
       "resets":   test_resets();
       "random":   test_random(seed);
+      "counter":  test_counter();
+      "counter_writes": test_counter_writes();
+      "counter_resets": test_counter_resets();
+      "counter_random": test_counter_random(seed);
       default:    bench_fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle(4000, "end of test");
--- a/tb/sb_tb_tests.svh
+++ b/tb/sb_tb_tests.svh
@@ -1037,3 +1037,585 @@
     set_l1(100, 1, 3);
     while (ring_busy) @(posedge clk);
   endtask
+
+  // Parity error counter
+
+  // Arm injection on the banks of the mask and commit one store to each of
+  // them, with a fence behind so that they drain at once. With hold set,
+  // their drain ports stay not ready until every one presents its drain.
+  task automatic injected_drains(logic [3:0] banks, bit hold);
+    int waited = 0;
+    bit presented = 1'b0;
+    ring_write(REG_PARITY_INJECT, banks);
+    for (int b = 0; b < 4; b++) begin
+      if (banks[b] && hold) l1_ready_pct[b] = 0;
+    end
+    for (int b = 0; b < 4; b++) begin
+      if (banks[b]) void'(push_op(CLASS_STORE, b, 1'b0));
+    end
+    void'(push_op(CLASS_FENCE, 0, 1'b0));
+    while (hold && !presented) begin
+      @(posedge clk);
+      presented = 1'b1;
+      for (int b = 0; b < 4; b++) begin
+        if (banks[b] && drain_cur[b] == null) presented = 1'b0;
+      end
+      waited++;
+      if (waited > 300) bench_fail($sformatf("held injected drains %b not presented after 300 cycles", banks));
+    end
+  endtask
+
+  // Release held drain ports in one cycle
+  task automatic release_drains(logic [3:0] banks);
+    for (int b = 0; b < 4; b++) begin
+      if (banks[b]) l1_ready_pct[b] = 100;
+    end
+  endtask
+
+  function automatic logic [3:0] lowest_banks(int n);
+    return 4'((1 << n) - 1);
+  endfunction
+
+  // Bring the count to target with injected errors and a write
+  task automatic count_set(int target);
+    int value;
+    ring_read(REG_PARITY_ERROR_COUNT, value);
+    while (value < target) begin
+      int n = (target - value > 4) ? 4 : target - value;
+      injected_drains(lowest_banks(n), 1'b0);
+      wait_idle(300, "errors for the count");
+      value += n;
+    end
+    if (value > target) ring_write(REG_PARITY_ERROR_COUNT, value - target);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, target);
+  endtask
+
+  // Count after a write, with the errors counted before or after it
+  function automatic int count_after(int count, int errors, int written, bit errors_first);
+    int result = count;
+    if (errors_first) result = (result + errors > 255) ? 255 : result + errors;
+    result = (result > written) ? result - written : 0;
+    if (!errors_first) result = (result + errors > 255) ? 255 : result + errors;
+    return result;
+  endfunction
+
+  // Errors on each bank, four in one cycle, held drains and saturation
+  task automatic test_counter();
+    int expected = 0;
+    int transfer;
+
+    phase("count is 0 after reset");
+    set_l1(100, 1, 3);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 0);
+
+    phase("one injected error on each bank alone");
+    for (int b = 0; b < 4; b++) begin
+      injected_drains(4'b0001 << b, 1'b0);
+      wait_idle(300, "injected store");
+      expected++;
+      ring_expect_read(REG_PARITY_ERROR_COUNT, expected);
+      ring_expect_read(REG_PARITY_STATUS, (2 << b) - 1);
+    end
+
+    phase("four errors in one cycle, every drain held and released together");
+    injected_drains(4'b1111, 1'b1);
+    wait_cycles(6);
+    release_drains(4'b1111);
+    wait_idle(300, "four held drains");
+    transfer = model.last_entry[0].transfer_cycle;
+    for (int b = 1; b < 4; b++) begin
+      if (model.last_entry[b].transfer_cycle != transfer) bench_fail("the four held drains did not transfer in one cycle");
+    end
+    expected += 4;
+    ring_expect_read(REG_PARITY_ERROR_COUNT, expected);
+
+    phase("an injected drain held not ready for 24 cycles counts once, each bank");
+    for (int b = 0; b < 4; b++) begin
+      injected_drains(4'b0001 << b, 1'b1);
+      wait_cycles(24);
+      release_drains(4'b0001 << b);
+      wait_idle(300, "held injected drain");
+      expected++;
+      ring_expect_read(REG_PARITY_ERROR_COUNT, expected);
+    end
+
+    // A clean store ahead of it keeps the output register full, so the
+    // injected entry is read and checked again and again in the read pipeline.
+    phase("an injected entry waits in the read pipeline behind a held drain, each bank");
+    for (int b = 0; b < 4; b++) begin
+      l1_ready_pct[b] = 0;
+      void'(push_op(CLASS_STORE, b, 1'b0));
+      while (drain_cur[b] == null) @(posedge clk);
+      ring_write(REG_PARITY_INJECT, 4'b0001 << b);
+      for (int i = 0; i < 3; i++) void'(push_op(CLASS_STORE, b, 1'b0));
+      void'(push_op(CLASS_FENCE, 0, 1'b0));
+      wait_cycles(30);
+      release_drains(4'b0001 << b);
+      wait_idle(300, "injected entry behind a held drain");
+      expected++;
+      ring_expect_read(REG_PARITY_ERROR_COUNT, expected);
+    end
+
+    phase("errors up to 252");
+    while (expected < 252) begin
+      int n = (252 - expected > 4) ? 4 : 252 - expected;
+      injected_drains(lowest_banks(n), 1'b0);
+      wait_idle(300, "errors up to 252");
+      expected += n;
+      if (expected % 64 < 4) ring_expect_read(REG_PARITY_ERROR_COUNT, expected);
+    end
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 252);
+
+    phase("four errors in one cycle from 252 stop at 255");
+    injected_drains(4'b1111, 1'b1);
+    release_drains(4'b1111);
+    wait_idle(300, "four errors at 252");
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 255);
+
+    phase("single errors up to 255 and beyond it");
+    ring_write(REG_PARITY_ERROR_COUNT, 2);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 253);
+    for (int i = 0; i < 3; i++) begin
+      injected_drains(4'b0100, 1'b0);
+      wait_idle(300, "single error near 255");
+      ring_expect_read(REG_PARITY_ERROR_COUNT, (254 + i > 255) ? 255 : 254 + i);
+    end
+
+    phase("four errors in one cycle at 255");
+    injected_drains(4'b1111, 1'b1);
+    release_drains(4'b1111);
+    wait_idle(300, "four errors at 255");
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 255);
+    ring_write(REG_PARITY_ERROR_COUNT, 1);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 254);
+    ring_write(REG_PARITY_ERROR_COUNT, 254);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 0);
+    ring_expect_read(REG_PARITY_STATUS, 4'b1111);
+  endtask
+
+  // latest errors counted before a write, and earliest counted after one
+  int landing_before = -1000;
+  int landing_after = 1000;
+
+  // Hold four injected drains, write value to the count and release the
+  // drains offset cycles after the request's first flit was sent. The read
+  // after it must give the outcome of errors counted before the write when
+  // they are counted up to the window's opening edge, and after it when
+  // they are counted past its closing edge.
+  task automatic write_with_errors(int start, int value, int offset);
+    int result;
+    int counted;
+    int open;
+    int close;
+    int errors_first = count_after(start, 4, value, 1'b1);
+    int write_first = count_after(start, 4, value, 1'b0);
+    string outcome;
+
+    count_set(start);
+    injected_drains(4'b1111, 1'b1);
+    fork
+      ring_write(REG_PARITY_ERROR_COUNT, value);
+      begin
+        while (ring_tx.size() > 2 || !ring_busy) @(posedge clk);
+        wait_cycles(offset);
+        release_drains(4'b1111);
+      end
+    join
+    open = model.count_writes[model.count_write_next - 1].open;
+    close = model.count_writes[model.count_write_next - 1].close;
+    wait_idle(300, "errors around a write");
+    counted = model.last_entry[0].transfer_cycle + ERROR_COUNT_LATENCY;
+    ring_read(REG_PARITY_ERROR_COUNT, result);
+    if (errors_first == write_first) begin
+      outcome = "either order gives it";
+    end else if (result == errors_first) begin
+      outcome = "errors before the write";
+      if (counted - open > landing_before) landing_before = counted - open;
+    end else begin
+      outcome = "errors after the write";
+      if (counted - open < landing_after) landing_after = counted - open;
+    end
+    phase($sformatf("count %0d, write %0d, errors counted %0d cycles after the window opens at %0d, closing at %0d: read %0d, %s",
+                    start, value, counted - open, open, close, result, outcome));
+    if (counted <= open && result != errors_first) begin
+      bench_fail($sformatf("errors counted before the window: read %0d, expected %0d", result, errors_first));
+    end
+    if (counted > close && result != write_first) begin
+      bench_fail($sformatf("errors counted after the window: read %0d, expected %0d", result, write_first));
+    end
+    if (result != errors_first && result != write_first) begin
+      bench_fail($sformatf("read %0d, expected %0d or %0d", result, errors_first, write_first));
+    end
+  endtask
+
+  // Writes, the write-back of a value read, and errors around a write
+  task automatic test_counter_writes();
+    int value;
+    int total;
+    int offsets [16] = '{0, 15, 16, 17, 20, 22, 24, 26, 27, 28, 30, 71, 72, 73, 74, 90};
+
+    set_l1(100, 1, 3);
+
+    phase("a write subtracts its value, stopping at 0");
+    count_set(10);
+    ring_write(REG_PARITY_ERROR_COUNT, 3);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 7);
+    ring_write(REG_PARITY_ERROR_COUNT, 0);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 7);
+    ring_write(REG_PARITY_ERROR_COUNT, 7);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 0);
+    count_set(4);
+    ring_write(REG_PARITY_ERROR_COUNT, 200);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 0);
+    count_set(9);
+    ring_write(REG_PARITY_ERROR_COUNT, 10);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 0);
+
+    phase("errors between a read and the write-back of the value read are kept");
+    count_set(9);
+    ring_read(REG_PARITY_ERROR_COUNT, value);
+    injected_drains(4'b1111, 1'b0);
+    injected_drains(4'b0011, 1'b0);
+    wait_idle(300, "errors after the read");
+    ring_write(REG_PARITY_ERROR_COUNT, value);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 6);
+
+    phase("errors during the read, then the write-back");
+    count_set(6);
+    injected_drains(4'b1111, 1'b1);
+    fork
+      ring_read(REG_PARITY_ERROR_COUNT, value);
+      begin
+        while (!node_busy) @(posedge clk);
+        wait_cycles(8);
+        release_drains(4'b1111);
+      end
+    join
+    wait_idle(300, "errors during the read");
+    phase($sformatf("read %0d with four errors counted during the read", value));
+    ring_write(REG_PARITY_ERROR_COUNT, value);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 10 - value);
+
+    phase("four errors around a write near 0");
+    foreach (offsets[i]) write_with_errors(2, 5, offsets[i]);
+
+    phase("four errors around a write near 255");
+    foreach (offsets[i]) write_with_errors(253, 6, offsets[i]);
+
+    phase("four errors around a write in the middle");
+    for (int i = 0; i < 16; i += 4) write_with_errors(100, 7, offsets[i]);
+    landing_summary();
+  endtask
+
+  task automatic landing_summary();
+    if (landing_after > landing_before) begin
+      phase($sformatf("errors counted up to %0d cycles after the window opened came before the write, from %0d cycles on after it",
+                      landing_before, landing_after));
+    end else begin
+      phase($sformatf("writes landed at more than one point: errors came before a write up to %0d cycles after the window opened, after one from %0d",
+                      landing_before, landing_after));
+    end
+  endtask
+
+  // Start an access, cut it with a ring reset after the given ring cycles,
+  // and read the count in the first ring cycle after the reset
+  task automatic ring_cut_access(bit write, int data, int cut_after, output int value);
+    int waited = 0;
+    while (ring_busy) @(posedge ring_clk);
+    ring_busy = 1'b1;
+    ring_tx.push_back(8'h80);
+    ring_tx.push_back({write, 1'b0, 6'(REG_PARITY_ERROR_COUNT)});
+    ring_tx.push_back(write ? 8'(data) : 8'h00);
+    wait_ring(cut_after);
+    ring_after_reset.push_back(8'h80);
+    ring_after_reset.push_back(8'(REG_PARITY_ERROR_COUNT));
+    ring_after_reset.push_back(8'h00);
+    ring_reset_left = 2;
+    do @(posedge ring_clk); while (ring_reset_left > 0 || !ring_rst_d1);
+    ring_reply_done = 1'b0;
+    ring_aborted = 1'b0;
+    while (!ring_reply_done) begin
+      @(posedge ring_clk);
+      waited++;
+      if (waited > 100) bench_fail("no reply to the read sent in the first ring cycle after the ring reset");
+    end
+    value = ring_reply_value;
+    wait_ring(2);
+    ring_busy = 1'b0;
+  endtask
+
+  // Access a register, and start a core reset of the given length the given
+  // number of cycles after the request's last flit is sent
+  task automatic ring_access_core_reset(bit write, int addr, int data, int delay, int length, output int value);
+    fork
+      ring_access(write, addr, data, value);
+      begin
+        while (!node_busy) @(posedge clk);
+        wait_cycles(delay);
+        core_reset_left = length;
+      end
+    join
+  endtask
+
+  // Each reset during an access to the count, and an access right after it
+  task automatic test_counter_resets();
+    int value;
+    int offsets [5] = '{0, 5, 11, 19, 31};
+
+    set_l1(100, 1, 3);
+
+    phase("core reset during a read of the count");
+    foreach (offsets[i]) begin
+      count_set(4);
+      ring_access_core_reset(1'b0, REG_PARITY_ERROR_COUNT, 0, offsets[i], 2, value);
+      phase($sformatf("core reset %0d cycles into a read: read %0d", offsets[i], value));
+      ring_expect_read(REG_PARITY_ERROR_COUNT, 0);
+    end
+
+    phase("core reset during a write to the count, then errors after it");
+    foreach (offsets[i]) begin
+      count_set(4);
+      ring_access_core_reset(1'b1, REG_PARITY_ERROR_COUNT, 3, offsets[i], 2, value);
+      ring_expect_read(REG_PARITY_ERROR_COUNT, 0);
+      injected_drains(4'b1111, 1'b0);
+      wait_idle(300, "errors after a reset during a write");
+      ring_expect_read(REG_PARITY_ERROR_COUNT, 4);
+    end
+
+    phase("injected drains transferred up to three cycles before a core reset are not counted");
+    for (int lead = 0; lead < 4; lead++) begin
+      count_set(4);
+      injected_drains(4'b1111, 1'b1);
+      release_drains(4'b1111);
+      wait_cycles(lead);
+      core_reset_left = 2;
+      wait_cycles(6);
+      ring_expect_read(REG_PARITY_ERROR_COUNT, 0);
+      ring_expect_read(REG_PARITY_STATUS, 0);
+    end
+
+    phase("a read of the count waiting in the crossing as a core reset ends");
+    count_set(4);
+    ring_access_core_reset(1'b0, REG_PARITY_ERROR_COUNT, 0, 0, 10, value);
+    if (value != 0) bench_fail($sformatf("read waiting through a core reset returned %0d, expected 0", value));
+
+    phase("a write to the count waiting in the crossing as a core reset ends");
+    count_set(4);
+    ring_access_core_reset(1'b1, REG_PARITY_ERROR_COUNT, 2, 0, 10, value);
+    injected_drains(4'b0111, 1'b0);
+    wait_idle(300, "errors after a write that waited for the reset");
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 3);
+
+    phase("a ring request for the count in the first cycle after a core reset");
+    count_set(4);
+    core_reset_left = 3;
+    wait_cycles(3);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 0);
+
+    // The read is performed about 17 cycles after the request's last flit is
+    // sent, and its data crosses to the ring clock some ring cycles later.
+    // A reset that starts between the two and lasts past the reply must leave
+    // the data from before it.
+    phase("long core reset from just after a read of the count until after its reply");
+    for (int delay = 16; delay <= 26; delay += 2) begin
+      count_set(4);
+      ring_access_core_reset(1'b0, REG_PARITY_ERROR_COUNT, 0, delay, 64, value);
+      phase($sformatf("core reset of 64 cycles %0d cycles into a read: read %0d", delay, value));
+      ring_expect_read(REG_PARITY_ERROR_COUNT, 0);
+    end
+
+    phase("ring reset alone leaves the count");
+    count_set(6);
+    ring_reset_left = 3;
+    wait_ring(6);
+    ring_expect_read(REG_PARITY_ERROR_COUNT, 6);
+
+    phase("ring reset during a read and during a write of the count, read in the first ring cycle after it");
+    for (int cut = 1; cut <= 14; cut++) begin
+      string access = "read";
+      if (cut % 2) access = "write of 5";
+      count_set(8);
+      ring_cut_access(cut % 2, 5, cut, value);
+      phase($sformatf("ring reset %0d ring cycles into a %s: read %0d", cut, access, value));
+      if (cut % 2 == 0 && value != 8) bench_fail($sformatf("count read %0d after a ring reset during a read, expected 8", value));
+      ring_expect_read(REG_PARITY_ERROR_COUNT, value);
+    end
+  endtask
+
+  // Random traffic with parity errors
+
+  bit inject_writing = 1'b0;
+  int count_last_read = 0;
+  int count_arm_pct = 60;
+  int count_all_banks_pct = 50;
+  int count_write_pct = 0;
+  int count_read_pct = 15;
+  int count_write_after_arm_pct = 0;
+  int count_write_max = 255;
+  int count_idle_max = 6;
+  int count_arms = 0;
+
+  // Commits are held across an arming write, because an arming write in the
+  // cycle of a commit may apply to that commit or the next one. Banks still
+  // armed are given a few ring cycles of commits first, and are left out.
+  task automatic arm_random_banks();
+    int value;
+    logic [3:0] banks = ($urandom_range(99) < count_all_banks_pct) ? 4'hf : 4'($urandom_range(15, 1));
+    banks &= 4'(mix_banks);
+    for (int i = 0; i < 6 && (model.inject_armed & banks) != 0; i++) wait_ring(1);
+    banks &= ~model.inject_armed;
+    if (banks == 0) return;
+    commit_enable = 1'b0;
+    while (present[0]) @(posedge clk);
+    inject_writing = 1'b1;
+    ring_write(REG_PARITY_INJECT, banks);
+    inject_writing = 1'b0;
+    commit_enable = 1'b1;
+    count_arms++;
+
+    // write the count while the injected stores drain, so that their errors fall in its
+    // window, and read it back to tell on which side of the write they were counted
+    if ($urandom_range(99) < count_write_after_arm_pct) begin
+      wait_ring($urandom_range(1));
+      write_random_count();
+      ring_read(REG_PARITY_ERROR_COUNT, value);
+      if (value >= 0) count_last_read = value;
+    end
+  endtask
+
+  // Write back the value last read, a small value or any value up to count_write_max
+  task automatic write_random_count();
+    int r = $urandom_range(99);
+    int value = $urandom_range(count_write_max);
+    if (r < 40) value = count_last_read;
+    else if (r < 70) value = $urandom_range(12);
+    if (value > count_write_max) value = $urandom_range(count_write_max);
+    ring_write(REG_PARITY_ERROR_COUNT, value);
+  endtask
+
+  task automatic counter_random_ring();
+    int value;
+    while (random_ring_run) begin
+      int r = $urandom_range(99);
+      int addr = $urandom_range(9);
+      if (r < count_arm_pct) begin
+        arm_random_banks();
+      end else if (r < count_arm_pct + count_write_pct) begin
+        write_random_count();
+      end else if (r < count_arm_pct + count_write_pct + count_read_pct) begin
+        ring_read(REG_PARITY_ERROR_COUNT, value);
+        if (value >= 0) count_last_read = value;
+      end else if (r < 90) begin
+        ring_read(addr, value);
+      end else if (r < 94 && addr <= REG_DRAIN_WATERMARK) begin
+        ring_write(addr, (addr == REG_DRAIN_WATERMARK) ? $urandom_range(20) : $urandom_range(8));
+      end else if (r < 97) begin
+        ring_write(REG_PARITY_STATUS, $urandom_range(15));
+      end else begin
+        ring_frame({2'b10, 6'($urandom_range(63, 1))}, 8'($urandom), 8'($urandom));
+      end
+      wait_ring($urandom_range(count_idle_max));
+    end
+  endtask
+
+  // Traffic of one segment, as in the random runs
+  task automatic counter_random_segment(int segment, bit all_banks);
+    mix_release = $urandom_range(20);
+    mix_fence = $urandom_range(10);
+    mix_atomic = $urandom_range(10);
+    mix_reuse = $urandom_range(all_banks ? 20 : 50);
+    mix_zero = $urandom_range(5);
+    mix_banks = all_banks ? 4'hf : $urandom_range(15, 1);
+    pair_pct = $urandom_range(100);
+    disp_width = $urandom_range(4, 1);
+    max_inflight = $urandom_range(40, 8);
+    for (int p = 0; p < 4; p++) begin
+      l1_ready_pct[p] = ($urandom_range(3) == 0) ? 100 : $urandom_range(100, 30);
+      ack_min[p] = $urandom_range(8, 1);
+      ack_max[p] = ack_min[p] + $urandom_range(20);
+    end
+    gen_mode = GEN_MIXED;
+    phase($sformatf("segment %0d: release %0d%% fence %0d%% atomic %0d%% banks %b, count at least %0d",
+                    segment, mix_release, mix_fence, mix_atomic, 4'(mix_banks), model.count_least()));
+    wait_cycles(200);
+  endtask
+
+  // Where writes land in this run's phase of the ring clock, then random
+  // traffic with injected errors: up to saturation with reads alone, then
+  // with writes of the count and resets of either domain
+  task automatic test_counter_random(int seed);
+    int segment = 0;
+    int full_segments = 0;
+    int sweep_from;
+
+    // The window opens about two ring cycles after the first flit, where
+    // write_with_errors counts its offset from.
+    phase($sformatf("seed %0d: four errors around a write, at the cycles where it lands", seed));
+    set_l1(100, 1, 3);
+    sweep_from = $rtoi(2.0 * ring_period_ns / period_ns) + 8;
+    for (int offset = sweep_from; offset < sweep_from + 8; offset++) write_with_errors(2, 5, offset);
+    landing_summary();
+
+    phase("random traffic with injected errors, count read up to saturation");
+    random_ring_run = 1'b1;
+    count_arm_pct = 75;
+    count_all_banks_pct = 75;
+    count_write_pct = 0;
+    count_read_pct = 15;
+    count_idle_max = 2;
+    fork
+      counter_random_ring();
+    join_none
+    while (model.count_least() < ERROR_COUNT_MAX && segment < 95) begin
+      counter_random_segment(segment, 1'b1);
+      segment++;
+    end
+
+    // stay near saturation with errors still counted, small writes among them, and read it often
+    count_arm_pct = 60;
+    count_read_pct = 30;
+    count_write_after_arm_pct = 30;
+    count_write_max = 3;
+    for (int i = 0; i < 6; i++) begin
+      counter_random_segment(segment, 1'b1);
+      if (model.count_least() == ERROR_COUNT_MAX) full_segments++;
+      segment++;
+    end
+    if (full_segments == 0 || model.count_reads_full == 0) begin
+      bench_fail($sformatf("the count ended %0d segments and was read %0d times at 255", full_segments, model.count_reads_full));
+    end
+
+    phase("random traffic with injected errors, writes of the count and resets");
+    count_arm_pct = 35;
+    count_all_banks_pct = 25;
+    count_write_pct = 10;
+    count_read_pct = 20;
+    count_write_after_arm_pct = 60;
+    count_write_max = 255;
+    count_idle_max = 6;
+    for (int i = 0; i < 30; i++) begin
+      counter_random_segment(segment, 1'b0);
+      if (!inject_writing && $urandom_range(9) == 0) core_reset_left = $urandom_range(4, 1);
+      if (!inject_writing && $urandom_range(9) == 0) ring_reset_left = $urandom_range(3, 1);
+      segment++;
+    end
+    gen_mode = GEN_NONE;
+    random_ring_run = 1'b0;
+    mix_banks = 4'hf;
+    disp_width = 4;
+    set_l1(100, 1, 3);
+    while (ring_busy) @(posedge clk);
+    ring_read(REG_PARITY_ERROR_COUNT, count_last_read);
+
+    phase($sformatf("%0d arming writes, %0d errors counted, %0d reads of the count (%0d of 255), %0d writes",
+                    count_arms, model.count_errors_total, model.count_reads_total, model.count_reads_full,
+                    model.count_writes_total));
+    phase($sformatf("%0d writes with errors in their window: %0d errors counted before the write, %0d after it, %0d either way",
+                    model.count_writes_told, model.count_errors_before, model.count_errors_after, model.count_errors_untold));
+    if (model.count_landed_low <= model.count_landed_high) begin
+      phase($sformatf("every write landed %0d to %0d cycles after its window opened", model.count_landed_low, model.count_landed_high));
+    end else begin
+      phase($sformatf("writes landed at more than one point of their window (%0d, %0d)", model.count_landed_low, model.count_landed_high));
+    end
+    if (model.count_reads_full == 0) bench_fail("no read of the count returned 255");
+  endtask
