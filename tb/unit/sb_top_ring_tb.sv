// Ring node and commit stage unit bench

module sb_top_ring_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sb_pkg::*;

  localparam realtime CORE_PERIOD = 1.25ns;
  localparam realtime RING_PERIOD = 10.0ns;
  localparam int REPLY_TIMEOUT = 200;
  localparam realtime WATCHDOG = 2ms;

  localparam logic [5:0] ADDR_STORE_RESERVE = 6'h00;
  localparam logic [5:0] ADDR_FENCE_RESERVE = 6'h01;
  localparam logic [5:0] ADDR_ATOMIC_RESERVE = 6'h02;
  localparam logic [5:0] ADDR_DRAIN_WATERMARK = 6'h03;
  localparam logic [5:0] ADDR_PARITY_STATUS = 6'h04;
  localparam logic [5:0] ADDR_PARITY_INJECT = 6'h05;
  localparam logic [5:0] ADDR_OLDEST_ROB_TAG = 6'h06;
  localparam logic [5:0] ADDR_STATUS = 6'h07;

  // design ports
  logic         clk;
  logic         rst_n;
  logic [3:0]   disp_valid;
  logic [7:0]   disp_class;
  logic [31:0]  disp_rob_tag;
  logic [3:0]   disp_throttle;
  logic         commit0_valid;
  logic         commit0_ready;
  logic [47:0]  commit0_addr;
  logic [127:0] commit0_data;
  logic [15:0]  commit0_mask;
  logic         commit1_valid;
  logic         commit1_ready;
  logic [47:0]  commit1_addr;
  logic [127:0] commit1_data;
  logic [15:0]  commit1_mask;
  logic [3:0]   drain_valid;
  logic [3:0]   drain_ready;
  logic [47:0]  drain_addr [4];
  logic [127:0] drain_data [4];
  logic [15:0]  drain_mask [4];
  logic [3:0]   drain_ack;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  sb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .disp_valid    (disp_valid),
    .disp_class    (disp_class),
    .disp_rob_tag  (disp_rob_tag),
    .disp_throttle (disp_throttle),
    .commit0_valid (commit0_valid),
    .commit0_ready (commit0_ready),
    .commit0_addr  (commit0_addr),
    .commit0_data  (commit0_data),
    .commit0_mask  (commit0_mask),
    .commit1_valid (commit1_valid),
    .commit1_ready (commit1_ready),
    .commit1_addr  (commit1_addr),
    .commit1_data  (commit1_data),
    .commit1_mask  (commit1_mask),
    .drain0_valid  (drain_valid[0]),
    .drain0_ready  (drain_ready[0]),
    .drain0_addr   (drain_addr[0]),
    .drain0_data   (drain_data[0]),
    .drain0_mask   (drain_mask[0]),
    .drain0_ack    (drain_ack[0]),
    .drain1_valid  (drain_valid[1]),
    .drain1_ready  (drain_ready[1]),
    .drain1_addr   (drain_addr[1]),
    .drain1_data   (drain_data[1]),
    .drain1_mask   (drain_mask[1]),
    .drain1_ack    (drain_ack[1]),
    .drain2_valid  (drain_valid[2]),
    .drain2_ready  (drain_ready[2]),
    .drain2_addr   (drain_addr[2]),
    .drain2_data   (drain_data[2]),
    .drain2_mask   (drain_mask[2]),
    .drain2_ack    (drain_ack[2]),
    .drain3_valid  (drain_valid[3]),
    .drain3_ready  (drain_ready[3]),
    .drain3_addr   (drain_addr[3]),
    .drain3_data   (drain_data[3]),
    .drain3_mask   (drain_mask[3]),
    .drain3_ack    (drain_ack[3]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  typedef struct packed {
    logic [47:0]  addr;
    logic [127:0] data;
    logic [15:0]  mask;
  } store_t;

  typedef struct {
    logic   pair;
    store_t older;
    store_t younger;
  } commit_t;

  int errors;
  int core_cycle;
  int ring_tick;
  int commits_accepted;
  int commit_sequence;
  logic [7:0] rob_tag_next;
  logic drain_watch;
  logic acks_enabled;
  logic [3:0] ack_next;
  logic [3:0] drain_ready_ctl;
  logic [3:0] parity_seen;
  logic ready_log [int];

  commit_t commit_queue[$];
  store_t expected [4][$];

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  // offset the ring clock by +ring_phase_ns (default 3.3)
  initial begin
    realtime ring_phase;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase)) begin
      ring_phase = 3.3;
    end
    ring_clk = 1'b0;
    #(ring_phase);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_tick <= ring_tick + 1;

  // watchdog
  initial begin
    #(WATCHDOG);
    $display("FAIL watchdog expired at %t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL %t: %s", $realtime, message);
  endtask

  // report gating of the handshake outputs
  function automatic logic outputs_gated();
    return disp_throttle === 4'hf && commit0_ready === 1'b0 && commit1_ready === 1'b0 && drain_valid === 4'h0;
  endfunction

  // check that no control output is unknown once the resets have acted
  always @(negedge clk) begin
    if (drain_watch && $isunknown({disp_throttle, commit0_ready, commit1_ready, drain_valid})) begin
      fail("unknown value on a control output of the core clock");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_tick > 4 && $isunknown(ring_out)) begin
      fail("unknown value on ring_out");
    end
  end

  // drive commits from the queue
  // The low five data bits number the commits since reset, so that a tag
  // checker at the bank ports can follow program order.
  always @(negedge clk) begin
    ready_log[core_cycle] = commit0_ready;
    if (commit0_ready !== commit1_ready) begin
      fail("commit0_ready and commit1_ready differ");
    end
    if (commit_queue.size() > 0) begin
      commit_t next;
      next = commit_queue[0];
      commit0_valid = 1'b1;
      commit0_addr = next.older.addr;
      commit0_data = {next.older.data[127:5], 5'(commit_sequence)};
      commit0_mask = next.older.mask;
      commit1_valid = next.pair;
      commit1_addr = next.younger.addr;
      commit1_data = {next.younger.data[127:5], 5'(commit_sequence + 1)};
      commit1_mask = next.younger.mask;
      if (commit0_ready) begin
        void'(commit_queue.pop_front());
        expected[commit0_addr[1:0]].push_back({commit0_addr, commit0_data, commit0_mask});
        commits_accepted++;
        commit_sequence++;
        if (next.pair) begin
          expected[commit1_addr[1:0]].push_back({commit1_addr, commit1_data, commit1_mask});
          commits_accepted++;
          commit_sequence++;
        end
      end
    end else begin
      commit0_valid = 1'b0;
      commit1_valid = 1'b0;
    end
  end

  // check drains and acknowledge each one in the next cycle
  always @(negedge clk) begin
    drain_ack = acks_enabled ? ack_next : 4'h0;
    drain_ready = drain_ready_ctl;
    for (int b = 0; b < 4; b++) begin
      ack_next[b] = drain_valid[b] && drain_ready[b];
      if (ack_next[b] && drain_watch) begin
        if (expected[b].size() == 0) begin
          fail($sformatf("drain %0d without a commit (addr %h)", b, drain_addr[b]));
        end else begin
          store_t want;
          want = expected[b].pop_front();
          if (drain_addr[b] !== want.addr || drain_mask[b] !== want.mask || !masked_equal(drain_data[b], want)) begin
            fail($sformatf("drain %0d gave addr %h data %h, expected addr %h data %h",
                           b, drain_addr[b], drain_data[b], want.addr, want.data));
          end
        end
      end
    end
  end

  // compare the bytes that a store writes
  function automatic logic masked_equal(input logic [127:0] data, input store_t want);
    for (int i = 0; i < 16; i++) begin
      if (want.mask[i] && data[8*i +: 8] !== want.data[8*i +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // random store to one bank
  function automatic store_t make_store(input int bank);
    store_t store;
    store.addr = 48'({$urandom(), $urandom()});
    store.addr[1:0] = 2'(bank);
    store.data = {$urandom(), $urandom(), $urandom(), $urandom()};
    store.mask = 16'($urandom()) | 16'h0001;
    return store;
  endfunction

  task automatic queue_commit(input int bank0, input int bank1, input logic pair);
    commit_t item;
    item.pair = pair;
    item.older = make_store(bank0);
    item.younger = make_store(bank1);
    commit_queue.push_back(item);
  endtask

  // wait until all queued commits have drained
  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && (commit_queue.size() !== 0 || expected[0].size() !== 0 || expected[1].size() !== 0
                              || expected[2].size() !== 0 || expected[3].size() !== 0)) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("commits not drained after %0d cycles", limit));
    end
  endtask

  // dispatch store-class operations ahead of their commits
  task automatic dispatch_stores(input int count);
    int left;
    left = count;
    while (left > 0) begin
      @(negedge clk);
      disp_valid = 4'h0;
      disp_class = 8'h00;
      if (!disp_throttle[CLASS_STORE]) begin
        for (int slot = 0; slot < 4 && left > 0; slot++) begin
          disp_valid[slot] = 1'b1;
          disp_rob_tag[8*slot +: 8] = rob_tag_next;
          rob_tag_next++;
          left--;
        end
      end
    end
    @(negedge clk);
    disp_valid = 4'h0;
    repeat (6) @(negedge clk);
  endtask

  // ring master
  task automatic ring_send(input logic [7:0] flit);
    @(negedge ring_clk);
    ring_in = flit;
  endtask

  // send a frame, its header at the next negative edge or, when now is set, at this one
  task automatic ring_frame(input logic [7:0] f0, input logic [7:0] f1, input logic [7:0] f2, output int start,
                            input logic now = 1'b0);
    if (now) begin
      ring_in = f0;
    end else begin
      ring_send(f0);
    end
    start = ring_tick;
    ring_send(f1);
    ring_send(f2);
    ring_send(8'h00);
  endtask

  task automatic ring_reply(input int start, input logic write, input logic [5:0] address,
                            output logic [7:0] data, output int latency, output logic seen);
    int waited;
    seen = 1'b0;
    waited = 0;
    data = 8'hxx;
    latency = -1;
    while (!seen && waited < REPLY_TIMEOUT) begin
      @(negedge ring_clk);
      ring_in = 8'h00;
      waited++;
      if (ring_out == 8'hc0) begin
        seen = 1'b1;
      end else if (ring_out !== 8'h00) begin
        fail($sformatf("flit %h on ring_out while a request is open", ring_out));
      end
    end
    if (!seen) begin
      return;
    end
    latency = ring_tick - start;
    @(negedge ring_clk);
    if (ring_out !== {write, 1'b0, address}) begin
      fail($sformatf("reply address flit %h, expected %h", ring_out, {write, 1'b0, address}));
    end
    @(negedge ring_clk);
    data = ring_out;
    if (write && data !== 8'h00) begin
      fail($sformatf("write reply carries data %h", data));
    end
    @(negedge ring_clk);
    if (ring_out !== 8'h00) begin
      fail($sformatf("flit %h after the reply", ring_out));
    end
  endtask

  task automatic ring_access(input logic write, input logic [5:0] address, input logic [7:0] write_data,
                             output logic [7:0] read_data, output int latency, input logic now = 1'b0);
    int start;
    logic seen;
    ring_frame(8'h80, {write, 1'b0, address}, write ? write_data : 8'h00, start, now);
    ring_reply(start, write, address, read_data, latency, seen);
    if (!seen) begin
      fail($sformatf("no reply to %s of register %h", write ? "write" : "read", address));
    end
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [7:0] data);
    logic [7:0] unused;
    int latency;
    ring_access(1'b1, address, data, unused, latency);
  endtask

  task automatic ring_check(input logic [5:0] address, input logic [7:0] want, input string what,
                            input logic now = 1'b0);
    logic [7:0] data;
    int latency;
    ring_access(1'b0, address, 8'h00, data, latency, now);
    if (data !== want) begin
      fail($sformatf("%s: register %h read %h, expected %h", what, address, data, want));
    end
  endtask

  // send a frame for another node and check it one cycle later
  task automatic ring_pass(input logic [7:0] f0, input logic [7:0] f1, input logic [7:0] f2,
                           input logic [7:0] out0, input logic [7:0] out1, input logic [7:0] out2);
    logic [7:0] sent [3];
    logic [7:0] want [3];
    sent = '{f0, f1, f2};
    want = '{out0, out1, out2};
    for (int i = 0; i <= 4; i++) begin
      @(negedge ring_clk);
      if (i > 0 && i <= 3 && ring_out !== want[i-1]) begin
        fail($sformatf("flit %0d of a passing frame %h, expected %h", i - 1, ring_out, want[i-1]));
      end
      if (i == 4 && ring_out !== 8'h00) begin
        fail($sformatf("flit %h after a passing frame", ring_out));
      end
      ring_in = i < 3 ? sent[i] : 8'h00;
    end
  endtask

  // core reset for a number of cycles, checking the gated outputs
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    drain_watch = 1'b0;
    acks_enabled = 1'b0;
    commit_queue.delete();
    for (int b = 0; b < 4; b++) begin
      expected[b].delete();
    end
    commit_sequence = 0;
    for (int i = 0; i < cycles; i++) begin
      if (!outputs_gated()) begin
        fail($sformatf("handshake outputs not gated in reset cycle %0d", i));
      end
      @(negedge clk);
    end
    if (!outputs_gated()) begin
      fail("handshake outputs not gated in the cycle rst_n is first high");
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (commit0_ready !== 1'b1 || drain_valid !== 4'h0) begin
      fail("commit ready low or a drain valid in the first cycle after rst_n is sampled high");
    end
    drain_watch = 1'b1;
    acks_enabled = 1'b1;
  endtask

  task automatic ring_reset(input int ticks);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in = 8'h00;
    repeat (ticks) begin
      @(negedge ring_clk);
      if (ring_out !== 8'h00) begin
        fail($sformatf("ring_out %h during ring reset", ring_out));
      end
    end
  endtask

  // tests
  logic [7:0] value;
  int read_latency;
  int write_latency;
  int start;
  int accepted_before;
  int low_cycles;
  int stall_cycle;
  logic seen;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    errors = 0;
    core_cycle = 0;
    ring_tick = 0;
    commits_accepted = 0;
    commit_sequence = 0;
    rob_tag_next = 8'h10;
    drain_watch = 1'b0;
    acks_enabled = 1'b0;
    ack_next = 4'h0;
    drain_ready_ctl = 4'hf;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 8'h00;
    disp_valid = 4'h0;
    disp_class = 8'h00;
    disp_rob_tag = 32'h0;
    commit0_valid = 1'b0;
    commit1_valid = 1'b0;
    commit0_addr = '0;
    commit1_addr = '0;
    commit0_data = '0;
    commit1_data = '0;
    commit0_mask = '0;
    commit1_mask = '0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("INFO reset both domains");
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_reset(8);

    // reset values and unused addresses
    $display("INFO read every register after reset");
    ring_check(ADDR_STORE_RESERVE, 8'h00, "reset value");
    ring_check(ADDR_FENCE_RESERVE, 8'h00, "reset value");
    ring_check(ADDR_ATOMIC_RESERVE, 8'h00, "reset value");
    ring_check(ADDR_DRAIN_WATERMARK, 8'h08, "reset value");
    ring_check(ADDR_PARITY_STATUS, 8'h00, "reset value");
    ring_check(ADDR_PARITY_INJECT, 8'h00, "reset value");
    ring_check(ADDR_STATUS, 8'h00, "reset value");
    ring_check(6'h08, 8'h00, "unused address");
    ring_check(6'h3f, 8'h00, "unused address");

    // latencies of one read and one write
    ring_access(1'b1, ADDR_STORE_RESERVE, 8'd45, value, write_latency);
    ring_access(1'b0, ADDR_STORE_RESERVE, 8'h00, value, read_latency);
    if (value !== 8'd45) fail($sformatf("STORE_RESERVE read %0d after writing 45", value));
    $display("INFO ring latency, request header in to reply header out: read %0d, write %0d ring cycles",
             read_latency, write_latency);

    // writes, clamping and read-only registers
    $display("INFO write and read back every register");
    ring_write(ADDR_STORE_RESERVE, 8'd92);
    ring_check(ADDR_STORE_RESERVE, 8'd92, "store reserve at its ceiling");
    ring_write(ADDR_STORE_RESERVE, 8'd93);
    ring_check(ADDR_STORE_RESERVE, 8'd92, "store reserve clamped");
    ring_write(ADDR_STORE_RESERVE, 8'd255);
    ring_check(ADDR_STORE_RESERVE, 8'd92, "store reserve clamped");
    ring_write(ADDR_STORE_RESERVE, 8'd0);
    ring_check(ADDR_STORE_RESERVE, 8'd0, "store reserve");
    ring_write(ADDR_FENCE_RESERVE, 8'd3);
    ring_check(ADDR_FENCE_RESERVE, 8'd3, "fence reserve");
    ring_write(ADDR_FENCE_RESERVE, 8'd5);
    ring_check(ADDR_FENCE_RESERVE, 8'd4, "fence reserve clamped");
    ring_write(ADDR_FENCE_RESERVE, 8'd0);
    ring_write(ADDR_ATOMIC_RESERVE, 8'd4);
    ring_check(ADDR_ATOMIC_RESERVE, 8'd4, "atomic reserve");
    ring_write(ADDR_ATOMIC_RESERVE, 8'd200);
    ring_check(ADDR_ATOMIC_RESERVE, 8'd4, "atomic reserve clamped");
    ring_write(ADDR_ATOMIC_RESERVE, 8'd1);
    ring_check(ADDR_ATOMIC_RESERVE, 8'd1, "atomic reserve");
    ring_write(ADDR_ATOMIC_RESERVE, 8'd0);
    ring_write(ADDR_DRAIN_WATERMARK, 8'h2a);
    ring_check(ADDR_DRAIN_WATERMARK, 8'h2a, "watermark");
    ring_write(ADDR_DRAIN_WATERMARK, 8'hff);
    ring_check(ADDR_DRAIN_WATERMARK, 8'h3f, "watermark keeps six bits");
    ring_write(ADDR_DRAIN_WATERMARK, 8'h01);
    ring_write(ADDR_OLDEST_ROB_TAG, 8'hff);
    ring_write(ADDR_STATUS, 8'hff);
    ring_write(6'h08, 8'hff);
    ring_check(ADDR_STATUS, 8'h00, "status is read-only");
    ring_check(6'h08, 8'h00, "unused address ignores writes");
    ring_check(ADDR_STORE_RESERVE, 8'h00, "write to another address");
    ring_check(ADDR_DRAIN_WATERMARK, 8'h01, "write to another address");

    // oldest ROB tag from dispatch
    $display("INFO oldest ROB tag and its valid bit");
    rob_tag_next = 8'h5a;
    dispatch_stores(1);
    ring_check(ADDR_OLDEST_ROB_TAG, 8'h5a, "oldest ROB tag");
    ring_check(ADDR_STATUS, 8'h01, "oldest valid");
    queue_commit(1, 0, 1'b0);
    wait_drained(500);
    repeat (8) @(negedge clk);
    ring_check(ADDR_STATUS, 8'h00, "oldest valid after its commit");

    // parity injection and status
    $display("INFO parity injection and write-one-to-clear status");
    ring_write(ADDR_PARITY_INJECT, 8'h04);
    ring_check(ADDR_PARITY_INJECT, 8'h04, "inject armed");
    ring_check(ADDR_PARITY_STATUS, 8'h00, "status before the injected commit");
    dispatch_stores(2);
    queue_commit(2, 1, 1'b1);
    wait_drained(500);
    repeat (8) @(negedge clk);
    ring_check(ADDR_PARITY_INJECT, 8'h00, "inject cleared by the commit");
    ring_check(ADDR_PARITY_STATUS, 8'h04, "status after the injected commit");
    ring_write(ADDR_PARITY_STATUS, 8'h0b);
    ring_check(ADDR_PARITY_STATUS, 8'h04, "status kept by a write of zero");
    dispatch_stores(1);
    queue_commit(2, 0, 1'b0);
    wait_drained(500);
    repeat (8) @(negedge clk);
    ring_write(ADDR_PARITY_STATUS, 8'h04);
    ring_check(ADDR_PARITY_STATUS, 8'h00, "status cleared, no error from a plain commit");

    // frames for other nodes
    $display("INFO frames for other nodes pass with the hop count decremented");
    ring_pass(8'h85, 8'h83, 8'hc0, 8'h84, 8'h83, 8'hc0);
    ring_pass(8'h81, 8'h00, 8'h80, 8'h80, 8'h00, 8'h80);
    ring_pass(8'hbf, 8'h05, 8'hff, 8'hbe, 8'h05, 8'hff);
    ring_pass(8'hc0, 8'h83, 8'h81, 8'hc0, 8'h83, 8'h81);
    ring_pass(8'hc5, 8'h00, 8'h00, 8'hc5, 8'h00, 8'h00);
    ring_check(ADDR_PARITY_INJECT, 8'h00, "no access from frames for other nodes");
    ring_check(ADDR_STORE_RESERVE, 8'h00, "no access from frames for other nodes");

    // Core reset during a ring read, one to three ring cycles after the
    // frame. The request rises at the fourth ring edge after the header, so
    // the first case resets the core shortly after its access and before
    // the ring side can have seen the acknowledge.
    $display("INFO core reset during a ring read");
    for (int delay = 1; delay <= 3; delay++) begin
      ring_write(ADDR_DRAIN_WATERMARK, 8'h20 + 8'(delay));
      ring_frame(8'h80, {2'b00, ADDR_DRAIN_WATERMARK}, 8'h00, start);
      repeat (delay) @(negedge ring_clk);
      fork
        core_reset(160);
        begin
          ring_reply(start, 1'b0, ADDR_DRAIN_WATERMARK, value, read_latency, seen);
          if (!seen) fail("no reply to a read across a core reset");
          if (value !== 8'h20 + 8'(delay)) begin
            fail($sformatf("read across a core reset %0d ring cycles after the frame gave %h, expected %h",
                           delay, value, 8'h20 + 8'(delay)));
          end
        end
      join
      ring_check(ADDR_DRAIN_WATERMARK, 8'h08, "watermark after the core reset");
    end

    // core reset before the request is seen, held past it
    ring_write(ADDR_DRAIN_WATERMARK, 8'h22);
    fork
      core_reset(120);
      begin
        ring_frame(8'h80, {2'b00, ADDR_DRAIN_WATERMARK}, 8'h00, start);
        ring_reply(start, 1'b0, ADDR_DRAIN_WATERMARK, value, read_latency, seen);
        if (!seen) fail("no reply to a read during a core reset");
        if (value !== 8'h08) fail($sformatf("read held over a core reset gave %h, expected 08", value));
      end
    join

    // core reset during a ring write
    $display("INFO core reset during a ring write");
    ring_frame(8'h80, {2'b10, ADDR_DRAIN_WATERMARK}, 8'h15, start);
    repeat (1) @(negedge ring_clk);
    fork
      core_reset(160);
      begin
        ring_reply(start, 1'b1, ADDR_DRAIN_WATERMARK, value, write_latency, seen);
        if (!seen) fail("no reply to a write across a core reset");
      end
    join
    ring_check(ADDR_DRAIN_WATERMARK, 8'h08, "write before a core reset is lost");
    fork
      core_reset(120);
      begin
        ring_frame(8'h80, {2'b10, ADDR_DRAIN_WATERMARK}, 8'h16, start);
        ring_reply(start, 1'b1, ADDR_DRAIN_WATERMARK, value, write_latency, seen);
        if (!seen) fail("no reply to a write during a core reset");
      end
    join
    ring_check(ADDR_DRAIN_WATERMARK, 8'h16, "write held over a core reset is performed after it");

    // ring reset while a frame arrives, then an access in the first cycle after it
    $display("INFO ring reset in mid-transfer");
    ring_send(8'h80);
    ring_send({2'b10, ADDR_FENCE_RESERVE});
    @(negedge ring_clk);
    ring_in = 8'h02;
    ring_rst_n = 1'b0;
    repeat (3) begin
      @(negedge ring_clk);
      ring_in = 8'h00;
      if (ring_out !== 8'h00) fail($sformatf("ring_out %h during ring reset", ring_out));
    end
    ring_rst_n = 1'b1;
    ring_access(1'b0, ADDR_FENCE_RESERVE, 8'h00, value, read_latency, 1'b1);
    if (value !== 8'h00) fail($sformatf("write cut by a ring reset took effect (%h)", value));

    // ring reset while the request is raised
    ring_frame(8'h80, {2'b10, ADDR_FENCE_RESERVE}, 8'h03, start);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_access(1'b0, ADDR_FENCE_RESERVE, 8'h00, value, read_latency, 1'b1);
    if (value !== 8'h03) fail($sformatf("write with its request raised before a ring reset gave %h", value));

    // ring reset during the reply
    ring_frame(8'h80, {2'b00, ADDR_FENCE_RESERVE}, 8'h00, start);
    seen = 1'b0;
    for (int i = 0; i < REPLY_TIMEOUT && !seen; i++) begin
      @(negedge ring_clk);
      seen = ring_out == 8'hc0;
    end
    if (!seen) fail("no reply header before the ring reset");
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (ring_out !== 8'h00) fail($sformatf("ring_out %h in the ring reset", ring_out));
    ring_access(1'b1, ADDR_FENCE_RESERVE, 8'h02, value, write_latency, 1'b1);
    ring_check(ADDR_FENCE_RESERVE, 8'h02, "access after a reply cut by a ring reset");
    ring_write(ADDR_FENCE_RESERVE, 8'h00);

    // a core access in the first cycle after a core reset
    $display("INFO commit in the first cycle after a core reset");
    dispatch_stores(2);
    fork
      core_reset(10);
      begin
        wait (rst_n == 1'b1);
        queue_commit(3, 0, 1'b1);
      end
    join
    if (commit0_ready !== 1'b1) fail("commit ready low in the first cycle after reset");
    wait_drained(500);

    // commit stage: pair to two banks, then a same-bank pair
    $display("INFO commit pairs to different banks and to one bank");
    dispatch_stores(8);
    queue_commit(0, 1, 1'b1);
    queue_commit(2, 3, 1'b1);
    @(negedge clk);
    accepted_before = core_cycle;
    wait (commit_queue.size() == 0);
    @(negedge clk);
    for (int c = accepted_before; c < core_cycle; c++) begin
      if (ready_log[c] !== 1'b1) fail($sformatf("ready low in cycle %0d for pairs to different banks", c));
    end
    queue_commit(1, 1, 1'b1);
    queue_commit(2, 0, 1'b1);
    wait (commit_queue.size() == 1);
    stall_cycle = core_cycle;
    repeat (3) @(negedge clk);
    if (ready_log[stall_cycle + 1] !== 1'b0) fail("ready high in the cycle after a same-bank pair");
    if (ready_log[stall_cycle + 2] !== 1'b1) fail("ready still low two cycles after a same-bank pair");
    wait_drained(500);

    // commit stage: sustained pairs to different banks
    $display("INFO sustained pairs to different banks");
    dispatch_stores(80);
    accepted_before = commits_accepted;
    for (int i = 0; i < 40; i++) begin
      queue_commit((2 * i) % 4, (2 * i + 1) % 4, 1'b1);
    end
    wait (commits_accepted != accepted_before);
    stall_cycle = core_cycle;
    wait (commit_queue.size() == 0);
    low_cycles = core_cycle - stall_cycle + 1;
    $display("INFO %0d commits in %0d cycles", commits_accepted - accepted_before, low_cycles);
    if (low_cycles !== 40) fail($sformatf("40 pairs to different banks took %0d cycles", low_cycles));
    wait_drained(500);

    // commit stage: stall on a full bank
    $display("INFO stall on a full bank");
    drain_ready_ctl = 4'b0111;
    dispatch_stores(BANK_ENTRIES);
    accepted_before = commits_accepted;
    for (int i = 0; i < BANK_ENTRIES; i++) begin
      queue_commit(3, 0, 1'b0);
    end
    low_cycles = 0;
    while (low_cycles < 40) begin
      @(negedge clk);
      low_cycles = commit0_ready ? 0 : low_cycles + 1;
    end
    if (commits_accepted - accepted_before !== BANK_ENTRIES - 2) begin
      fail($sformatf("%0d commits accepted into a bank that drains nothing, expected %0d",
                     commits_accepted - accepted_before, BANK_ENTRIES - 2));
    end
    $display("INFO %0d commits accepted before the stall", commits_accepted - accepted_before);
    drain_ready_ctl = 4'hf;
    wait_drained(2000);

    // finish
    repeat (20) @(negedge clk);
    $display("INFO %0d commits checked at the drain ports", commits_accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
