// Bank unit testbench

`timescale 1ns/1ps

module sb_bank_tb;
  import sb_pkg::*;

  typedef struct {
    logic [BANK_ADDR_BITS-1:0] addr;
    int                        epoch;
    logic [MASK_BITS-1:0]      mask;
    logic [DATA_BITS-1:0]      data;
    bit                        atomic;
    bit                        inject;
    int                        sequence_number;
  } commit_record;

  typedef struct {
    logic [BANK_ADDR_BITS-1:0] addr;
    logic [MASK_BITS-1:0]      mask;
    logic [DATA_BITS-1:0]      data;
    bit                        parity_error;
  } drain_record;

  localparam int WATCHDOG_CYCLES = 400000;

  // ports
  logic                      clk;
  logic                      rst_n;
  logic                      cmt_valid;
  logic [BANK_ADDR_BITS-1:0] cmt_addr;
  logic [DATA_BITS-1:0]      cmt_data;
  logic [MASK_BITS-1:0]      cmt_mask;
  logic [EPOCH_BITS-1:0]     cmt_epoch;
  logic [1:0]                cmt_kind;
  logic                      cmt_inject;
  logic                      entry_freed;
  logic                      entry_merged;
  logic                      drain_valid;
  logic                      drain_ready;
  logic [BANK_ADDR_BITS-1:0] drain_addr;
  logic [DATA_BITS-1:0]      drain_data;
  logic [MASK_BITS-1:0]      drain_mask;
  logic                      drain_ack;
  logic                      return_valid;
  logic [EPOCH_BITS-1:0]     return_epoch;
  logic [COUNT_BITS-1:0]     return_count;
  logic                      return_atomic;
  logic [EPOCH_BITS-1:0]     drain_epoch;
  logic                      drain_epoch_closed;
  logic [WATERMARK_BITS-1:0] drain_watermark;
  logic                      parity_error;
  logic                      scan_en;
  logic [SCAN_CHAINS-1:0]    scan_in;
  logic [SCAN_CHAINS-1:0]    scan_out;

  sb_bank dut (.*);

  // bench state
  real          period_ns = 1.25;
  int           errors = 0;
  int           sequence_count = 0;
  commit_record open_commits[$];
  drain_record  drained[$];
  int           free_entries = BANK_ENTRIES;
  int           transfers = 0;
  int           returns = 0;
  int           merges = 0;
  int           parity_errors = 0;
  int           last_first_sequence = -1;
  longint       transfer_cycles[$];
  longint       return_cycles[$];
  longint       ack_cycles[$];
  longint       merge_cycles[$];
  int           return_counts[$];
  bit           previous_transfer = 0;
  bit           previous_stall = 0;
  logic [BANK_ADDR_BITS-1:0] stall_addr;
  logic [DATA_BITS-1:0]      stall_data;
  logic [MASK_BITS-1:0]      stall_mask;
  int           same_row_after_write = 0;
  bit           last_write_valid = 0;
  logic [5:0]   last_write_row;

  // L1 side
  longint       ack_due[$];
  bit           ack_hold = 0;
  int           ack_delay_min = 1;
  int           ack_delay_max = 1;
  int           ready_percent = 100;
  int           spurious_acks = 0;
  bit           release_ack = 0;

  // credit manager stand-in
  bit           auto_epoch = 0;
  int           current_epoch = 0;
  int           oldest_epoch = 0;
  int           outstanding [int];

  // clock and watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // cycle that starts at the current rising edge
  function automatic longint now();
    return longint'($realtime / period_ns + 0.5);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", now(), message);
  endfunction

  function automatic int outstanding_of(input int epoch);
    return outstanding.exists(epoch) ? outstanding[epoch] : 0;
  endfunction

  // check one return against the commits it covers
  function automatic void check_return();
    drain_record  drain;
    commit_record run[$];
    commit_record remaining[$];
    logic [MASK_BITS-1:0] mask;
    logic [DATA_BITS-1:0] data;
    logic [MASK_BITS-1:0] bad;
    int count;

    if (drained.size() == 0) begin
      fail("return with no drain owed");
      return;
    end
    drain = drained.pop_front();
    count = int'(return_count);

    // take the oldest open commits of this granule and epoch
    foreach (open_commits[i]) begin
      if (run.size() < count && open_commits[i].addr == drain.addr
          && EPOCH_BITS'(open_commits[i].epoch) == return_epoch) begin
        run.push_back(open_commits[i]);
      end else begin
        remaining.push_back(open_commits[i]);
      end
    end
    open_commits = remaining;

    if (count == 0 || run.size() != count) begin
      fail($sformatf("return of %h epoch %0d counts %0d stores, %0d open", drain.addr, return_epoch, count, run.size()));
      return;
    end

    mask = '0;
    data = '0;
    bad = '0;
    foreach (run[i]) begin
      for (int b = 0; b < MASK_BITS; b++) begin
        if (run[i].mask[b]) begin
          data[8*b +: 8] = run[i].data[8*b +: 8];
          bad[b] = run[i].inject;
        end
      end
      mask = mask | run[i].mask;
    end

    if (drain.mask != mask) begin
      fail($sformatf("drain of %h mask %h, expected %h", drain.addr, drain.mask, mask));
    end
    for (int b = 0; b < MASK_BITS; b++) begin
      if (mask[b] && drain.data[8*b +: 8] !== data[8*b +: 8]) begin
        fail($sformatf("drain of %h byte %0d is %h, expected %h", drain.addr, b, drain.data[8*b +: 8], data[8*b +: 8]));
      end
    end
    if (drain.parity_error != |bad) begin
      fail($sformatf("drain of %h parity error %0d, expected %0d", drain.addr, drain.parity_error, |bad));
    end
    if (return_atomic != run[0].atomic) begin
      fail($sformatf("return of %h atomic %0d, expected %0d", drain.addr, return_atomic, run[0].atomic));
    end
    if (run[0].atomic && count != 1) begin
      fail("an atomic was coalesced");
    end
    if (run[0].sequence_number <= last_first_sequence) begin
      fail($sformatf("drain of %h out of allocation order", drain.addr));
    end
    last_first_sequence = run[0].sequence_number;
    if (auto_epoch && run[0].epoch != oldest_epoch) begin
      fail($sformatf("drain of epoch %0d while epoch %0d is incomplete", run[0].epoch, oldest_epoch));
    end
    outstanding[run[0].epoch] = outstanding_of(run[0].epoch) - count;
    returns++;
    return_counts.push_back(count);
  endfunction

  // monitor, L1 side and credit manager stand-in
  always @(posedge clk) begin
    longint cycle;
    bit transfer;
    cycle = now() - 1;
    transfer = rst_n && drain_valid && drain_ready;

    if (rst_n) begin
      // no unknown control outputs
      if ($isunknown({drain_valid, entry_freed, entry_merged, return_valid, parity_error})) begin
        fail("unknown control output");
      end

      // check the pulses that follow a transfer
      if (entry_freed != previous_transfer) begin
        fail($sformatf("entry_freed %0d after transfer %0d", entry_freed, previous_transfer));
      end
      if (parity_error && !previous_transfer) begin
        fail("parity_error without a transfer");
      end
      if (parity_error && previous_transfer) begin
        drained[drained.size() - 1].parity_error = 1'b1;
        parity_errors++;
      end

      // hold the payload while stalled
      if (previous_stall) begin
        if (!drain_valid) begin
          fail("drain_valid withdrawn before the transfer");
        end else if (drain_addr != stall_addr || drain_data != stall_data || drain_mask != stall_mask) begin
          fail("drain payload changed while stalled");
        end
      end

      if (transfer) begin
        drained.push_back('{addr: drain_addr, mask: drain_mask, data: drain_data, parity_error: 1'b0});
        transfer_cycles.push_back(cycle);
        transfers++;
        ack_due.push_back(cycle + longint'($urandom_range(ack_delay_max, ack_delay_min)));
      end

      if (entry_merged) begin
        merges++;
        free_entries++;
        merge_cycles.push_back(cycle);
      end
      if (entry_freed) begin
        free_entries++;
      end

      if (return_valid) begin
        return_cycles.push_back(cycle);
        check_return();
      end

      // never read and write one row in a cycle
      if (dut.u_data_lo.write_enable && dut.u_data_lo.read_enable
          && dut.u_data_lo.write_row == dut.u_data_lo.read_row) begin
        fail($sformatf("row %0d read and written in one cycle", dut.u_data_lo.read_row));
      end
      if (dut.u_data_lo.read_enable && last_write_valid && last_write_row == dut.u_data_lo.read_row) begin
        same_row_after_write++;
      end
    end

    previous_transfer = transfer;
    previous_stall = rst_n && drain_valid && !drain_ready;
    stall_addr = drain_addr;
    stall_data = drain_data;
    stall_mask = drain_mask;
    last_write_valid = rst_n && dut.u_data_lo.write_enable;
    last_write_row = dut.u_data_lo.write_row;

    // drive ready and the acknowledge for the next cycle
    drain_ready <= ($urandom_range(99, 0) < ready_percent);
    if (release_ack) begin
      drain_ack <= 1'b1;
      release_ack = 0;
    end else if (!rst_n) begin
      drain_ack <= 1'b0;
    end else if (spurious_acks > 0) begin
      drain_ack <= 1'b1;
      spurious_acks--;
    end else if (!ack_hold && ack_due.size() > 0 && ack_due[0] <= cycle + 1) begin
      drain_ack <= 1'b1;
      ack_cycles.push_back(cycle + 1);
      void'(ack_due.pop_front());
    end else begin
      drain_ack <= 1'b0;
    end

    // present the oldest incomplete epoch
    if (auto_epoch) begin
      if (oldest_epoch < current_epoch && outstanding_of(oldest_epoch) == 0) begin
        oldest_epoch++;
      end
      drain_epoch <= EPOCH_BITS'(oldest_epoch);
      drain_epoch_closed <= (oldest_epoch < current_epoch);
    end
  end

  // Move on a quarter period past the rising edge, so that every input
  // changes clear of the edge that samples it.
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // present one commit for a cycle
  task automatic send(input logic [BANK_ADDR_BITS-1:0] addr, input int epoch, input logic [MASK_BITS-1:0] mask,
                      input logic [DATA_BITS-1:0] data, input logic [1:0] kind = CLASS_STORE, input bit inject = 0);
    int waited = 0;
    while (free_entries <= 0) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail("no entry freed for 2000 cycles");
        return;
      end
    end
    cmt_valid <= 1'b1;
    cmt_addr <= addr;
    cmt_data <= data;
    cmt_mask <= mask;
    cmt_epoch <= EPOCH_BITS'(epoch);
    cmt_kind <= kind;
    cmt_inject <= inject;
    open_commits.push_back('{addr: addr, epoch: epoch, mask: mask, data: data, atomic: (kind == CLASS_ATOMIC),
                             inject: inject, sequence_number: sequence_count});
    sequence_count++;
    free_entries--;
    outstanding[epoch] = outstanding_of(epoch) + 1;
    step();
    cmt_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  function automatic logic [DATA_BITS-1:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [BANK_ADDR_BITS-1:0] granule(input int number);
    return BANK_ADDR_BITS'(64'h0000_1234_5600_0000 + 64'(number) * 64'h11);
  endfunction

  task automatic set_epoch(input int epoch, input bit closed);
    drain_epoch <= EPOCH_BITS'(epoch);
    drain_epoch_closed <= closed;
  endtask

  // reset the bank and every model
  task automatic reset_bank(input int cycles = 3, input bit ack_at_release = 0);
    step();
    rst_n <= 1'b0;
    cmt_valid <= 1'b0;
    @(negedge clk);
    open_commits.delete();
    drained.delete();
    ack_due.delete();
    outstanding.delete();
    transfer_cycles.delete();
    return_cycles.delete();
    ack_cycles.delete();
    merge_cycles.delete();
    return_counts.delete();
    free_entries = BANK_ENTRIES;
    transfers = 0;
    returns = 0;
    merges = 0;
    parity_errors = 0;
    last_first_sequence = sequence_count - 1;
    current_epoch = 0;
    oldest_epoch = 0;
    auto_epoch = 0;
    ack_hold = 0;
    ack_delay_min = 1;
    ack_delay_max = 1;
    ready_percent = 100;
    spurious_acks = 0;
    drain_epoch = '0;
    drain_epoch_closed = 1'b0;
    drain_watermark = WATERMARK_BITS'(WATERMARK_RESET);
    repeat (cycles - 1) @(negedge clk);
    release_ack = ack_at_release;
    step();
    rst_n <= 1'b1;
  endtask

  // drain everything and check that every entry came back
  task automatic flush(input string name);
    int waited = 0;
    ack_hold = 0;
    if (ready_percent == 0) begin
      ready_percent = 100;
    end
    current_epoch++;
    auto_epoch = 1;
    while ((open_commits.size() != 0 || drained.size() != 0 || ack_due.size() != 0) && waited < 5000) begin
      step();
      waited++;
    end
    idle(4);
    if (open_commits.size() != 0 || drained.size() != 0) begin
      fail($sformatf("%s: %0d commits and %0d drains still open", name, open_commits.size(), drained.size()));
    end
    if (free_entries != BANK_ENTRIES) begin
      fail($sformatf("%s: %0d free entries, expected %0d", name, free_entries, BANK_ENTRIES));
    end
  endtask

  function automatic void expect_equal(input string what, input longint value, input longint expected);
    if (value != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, value, expected));
    end
  endfunction

  function automatic void report(input string name, input int errors_before);
    $display("test %s %s (%0d drains, %0d merges, %0d returns)", name,
             (errors == errors_before) ? "passed" : "FAILED", transfers, merges, returns);
  endfunction

  // one store and its latencies
  task automatic test_basic();
    int errors_at_start = errors;
    longint start;
    reset_bank();
    set_epoch(0, 1'b1);
    step();
    start = now();
    send(granule(1), 0, 16'hffff, random_data());
    idle(12);
    expect_equal("drains", transfers, 1);
    if (transfer_cycles.size() == 1) begin
      expect_equal("commit to drain transfer", transfer_cycles[0] - start, 6);
    end
    if (ack_cycles.size() == 1 && return_cycles.size() == 1) begin
      expect_equal("acknowledge to return", return_cycles[0] - ack_cycles[0], 2);
    end
    flush("basic");
    report("basic", errors_at_start);
  endtask

  // stores to one granule share an entry
  task automatic test_coalesce();
    int errors_at_start = errors;
    longint second;
    reset_bank();
    drain_watermark <= '1;
    step();
    send(granule(2), 0, 16'h00ff, random_data());
    second = now();
    send(granule(2), 0, 16'hff00, random_data());
    idle(2);
    send(granule(2), 0, 16'h0ff0, random_data());
    send(granule(3), 0, 16'h0001, random_data());
    send(granule(2), 0, 16'h8001, random_data());
    idle(6);
    expect_equal("merges", merges, 3);
    if (merge_cycles.size() > 0) begin
      expect_equal("commit to entry_merged", merge_cycles[0] - second, 2);
    end
    expect_equal("drains before the trigger", transfers, 0);
    set_epoch(0, 1'b1);
    idle(12);
    expect_equal("drains", transfers, 2);
    flush("coalesce");
    if (return_counts.size() == 2) begin
      expect_equal("stores in the first entry", return_counts[0], 4);
    end
    report("coalesce", errors_at_start);
  endtask

  // a store meeting the selection of its entry takes a new entry
  task automatic test_select_hazard();
    int errors_at_start = errors;
    for (int offset = -2; offset <= 1; offset++) begin
      reset_bank();
      drain_watermark <= '1;
      step();
      send(granule(4), 0, 16'h000f, random_data());
      idle(8);
      if (offset < 0) begin
        idle(-offset - 1);
        send(granule(4), 0, 16'h00f0, random_data());
        repeat (-offset - 1) step();
        set_epoch(0, 1'b1);
      end else begin
        set_epoch(0, 1'b1);
        idle(offset);
        send(granule(4), 0, 16'h00f0, random_data());
      end
      idle(12);
      expect_equal($sformatf("merges at offset %0d", offset), merges, (offset < 0) ? 1 : 0);
      expect_equal($sformatf("drains at offset %0d", offset), transfers, (offset < 0) ? 1 : 2);
      flush("select hazard");
    end

    // the drain is eligible at once, so the entry is selected in the cycle after its write
    for (int gap = 1; gap <= 3; gap++) begin
      reset_bank();
      set_epoch(0, 1'b1);
      step();
      send(granule(5), 0, 16'h000f, random_data());
      idle(gap - 1);
      send(granule(5), 0, 16'h00f0, random_data());
      if (gap == 1) begin
        send(granule(5), 0, 16'h0f00, random_data());
      end
      idle(12);
      expect_equal($sformatf("merges at gap %0d", gap), merges, (gap == 1) ? 1 : 0);
      flush("select hazard");
      if (gap == 1 && return_counts.size() == 2) begin
        expect_equal("stores in the first entry", return_counts[0], 2);
      end
    end
    report("select_hazard", errors_at_start);
  endtask

  // the head drains AGE_LIMIT cycles after its allocation
  task automatic test_age();
    int errors_at_start = errors;
    longint start;
    reset_bank();
    drain_watermark <= '1;
    step();
    start = now();
    send(granule(6), 0, 16'h0003, random_data());
    for (int i = 0; i < 12; i++) begin
      idle(4);
      send(granule(6), 0, 16'h0001 << (i % 16), random_data());
    end
    idle(40);
    if (transfer_cycles.size() >= 1) begin
      expect_equal("commit to aged drain", transfer_cycles[0] - start, AGE_LIMIT + 5);
    end
    expect_equal("aged drains", transfers, 2);
    flush("age");
    report("age", errors_at_start);
  endtask

  // the watermark starts a drain down to one below it
  task automatic test_watermark();
    int errors_at_start = errors;
    longint start;
    reset_bank();
    drain_watermark <= 6'd4;
    step();
    for (int i = 0; i < 3; i++) begin
      send(granule(10 + i), 0, 16'h0f00, random_data());
    end
    idle(10);
    expect_equal("drains below the watermark", transfers, 0);
    start = now();
    send(granule(13), 0, 16'h0f00, random_data());
    idle(10);
    expect_equal("drains at the watermark", transfers, 1);
    if (transfer_cycles.size() == 1) begin
      expect_equal("commit to watermark drain", transfer_cycles[0] - start, 6);
    end
    flush("watermark");
    report("watermark", errors_at_start);
  endtask

  // only entries of drain_epoch drain
  task automatic test_epoch_filter();
    int errors_at_start = errors;
    reset_bank();
    set_epoch(0, 1'b1);
    step();
    send(granule(20), 1, 16'h00ff, random_data());
    send(granule(21), 1, 16'h00ff, random_data());
    send(granule(22), 2, 16'h00ff, random_data());
    idle(AGE_LIMIT + 12);
    expect_equal("drains of a younger epoch", transfers, 0);
    set_epoch(1, 1'b1);
    idle(12);
    expect_equal("drains of epoch 1", transfers, 2);
    current_epoch = 2;
    oldest_epoch = 1;
    flush("epoch filter");
    report("epoch_filter", errors_at_start);
  endtask

  // no more than ACK_DEPTH drains wait for acknowledges
  task automatic test_ack_depth();
    int errors_at_start = errors;
    reset_bank();
    ack_hold = 1;
    set_epoch(0, 1'b1);
    step();
    for (int i = 0; i < ACK_DEPTH + 4; i++) begin
      send(granule(30 + i), 0, 16'h1111, random_data());
    end
    idle(30);
    expect_equal("drains without acknowledges", transfers, ACK_DEPTH);
    ack_hold = 0;
    idle(40);
    expect_equal("drains after acknowledges", transfers, ACK_DEPTH + 4);
    flush("ack depth");
    report("ack_depth", errors_at_start);
  endtask

  // one drain a cycle while ready stays high
  task automatic test_throughput();
    int errors_at_start = errors;
    int entries = BANK_ENTRIES - 4;
    reset_bank();
    ack_delay_min = 2;
    ack_delay_max = 4;
    set_epoch(0, 1'b1);
    step();
    for (int i = 0; i < entries; i++) begin
      send(granule(100 + i), 1, 16'hff00, random_data());
    end
    idle(4);
    set_epoch(1, 1'b1);
    idle(entries + 12);
    expect_equal("drains", transfers, entries);
    if (transfer_cycles.size() == entries) begin
      expect_equal("cycles for the drains", transfer_cycles[entries - 1] - transfer_cycles[0] + 1, entries);
    end
    current_epoch = 1;
    oldest_epoch = 1;
    flush("throughput");
    report("throughput", errors_at_start);
  endtask

  // the output holds while ready is low, and the rows are read again
  task automatic test_backpressure();
    int errors_at_start = errors;
    reset_bank();
    ready_percent = 0;
    set_epoch(0, 1'b1);
    step();
    for (int i = 0; i < 8; i++) begin
      send(granule(200 + i), 0, 16'h00ff, random_data());
    end
    idle(20);
    expect_equal("drains while not ready", transfers, 0);
    for (int round = 0; round < 6; round++) begin
      ready_percent = 100;
      idle(round % 3 + 1);
      ready_percent = 0;
      idle(round % 4 + 1);
    end
    ready_percent = 40;
    idle(60);
    expect_equal("drains after ready", transfers, 8);
    flush("backpressure");
    report("backpressure", errors_at_start);
  endtask

  // injected parity errors are seen on the bytes still written with them
  task automatic test_parity();
    int errors_at_start = errors;
    reset_bank();
    drain_watermark <= '1;
    step();
    send(granule(40), 0, 16'h000f, random_data(), CLASS_STORE, 1'b1);
    send(granule(41), 0, 16'h000f, random_data(), CLASS_STORE, 1'b1);
    send(granule(41), 0, 16'h000f, random_data());
    send(granule(42), 0, 16'h000f, random_data(), CLASS_STORE, 1'b1);
    idle(1);
    send(granule(42), 0, 16'h0003, random_data());
    send(granule(43), 0, 16'hf000, random_data(), CLASS_STORE, 1'b1);
    send(granule(43), 0, 16'h0f00, random_data());
    flush("parity");
    expect_equal("parity errors", parity_errors, 3);
    report("parity", errors_at_start);
  endtask

  // atomics never coalesce and releases start their epoch
  task automatic test_kinds();
    int errors_at_start = errors;
    reset_bank();
    auto_epoch = 1;
    drain_watermark <= '1;
    step();
    send(granule(50), 0, 16'h0001, random_data());
    current_epoch = 1;
    send(granule(50), 1, 16'h0002, random_data(), CLASS_RELEASE);
    send(granule(50), 1, 16'h0004, random_data());
    current_epoch = 2;
    send(granule(50), 2, 16'h0008, random_data(), CLASS_ATOMIC);
    current_epoch = 3;
    send(granule(50), 3, 16'h0010, random_data());
    send(granule(50), 3, 16'h0020, random_data());
    flush("kinds");
    expect_equal("merges", merges, 2);
    report("kinds", errors_at_start);
  endtask

  // every entry in use, twice round the rows
  task automatic test_fill();
    int errors_at_start = errors;
    reset_bank();
    set_epoch(0, 1'b1);
    step();
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        send(granule(300 + i), round + 1, 16'h0ff0, random_data());
      end
      idle(4);
      expect_equal("free entries when full", free_entries, 0);
      set_epoch(round + 1, 1'b1);
      idle(BANK_ENTRIES + 20);
      expect_equal("free entries after the drains", free_entries, BANK_ENTRIES);
      set_epoch(round + 1, 1'b0);
    end
    current_epoch = 2;
    oldest_epoch = 2;
    flush("fill");
    report("fill", errors_at_start);
  endtask

  // an acknowledge that is not owed is ignored
  task automatic test_spurious_ack();
    int errors_at_start = errors;
    reset_bank();
    spurious_acks = 3;
    idle(8);
    expect_equal("returns after unowed acknowledges", returns, 0);
    set_epoch(0, 1'b1);
    send(granule(60), 0, 16'hffff, random_data());
    idle(12);
    spurious_acks = 2;
    idle(8);
    send(granule(61), 0, 16'hffff, random_data());
    flush("spurious ack");
    expect_equal("returns", returns, 2);
    report("spurious_ack", errors_at_start);
  endtask

  // random traffic with every kind, stalls and late acknowledges
  task automatic run_traffic(input int cycles, input int granules);
    for (int c = 0; c < cycles; c++) begin
      int choice = $urandom_range(99, 0);
      if (choice < 55) begin
        int pick = $urandom_range(99, 0);
        logic [1:0] kind = CLASS_STORE;
        logic [MASK_BITS-1:0] mask = MASK_BITS'($urandom_range(16'hffff, 1));
        while (current_epoch - oldest_epoch > EPOCH_ROWS - 4) begin
          step();
        end
        if (pick < 6) begin
          current_epoch++;
          kind = CLASS_RELEASE;
        end else if (pick < 11) begin
          current_epoch++;
          kind = CLASS_ATOMIC;
        end else if (pick < 14) begin
          current_epoch++;
        end
        send(granule($urandom_range(granules - 1, 0)), current_epoch, mask, random_data(), kind,
             ($urandom_range(99, 0) < 4));
        if (kind == CLASS_ATOMIC) begin
          current_epoch++;
        end
      end else begin
        step();
      end
    end
  endtask

  task automatic test_random(input int seed_round);
    int errors_at_start = errors;
    reset_bank();
    auto_epoch = 1;
    ready_percent = 70;
    ack_delay_min = 1;
    ack_delay_max = 9;
    drain_watermark <= WATERMARK_BITS'(seed_round % 5 + 2);
    step();
    run_traffic(3000, 5 + seed_round);
    flush("random");
    report($sformatf("random_%0d", seed_round), errors_at_start);
  endtask

  // reset with acknowledges owed and in mid-traffic
  task automatic test_reset();
    int errors_at_start = errors;
    reset_bank();
    ack_hold = 1;
    set_epoch(0, 1'b1);
    step();
    for (int i = 0; i < 5; i++) begin
      send(granule(70 + i), 0, 16'hff00, random_data());
    end
    idle(20);
    expect_equal("drains owed before the reset", transfers, 5);
    reset_bank(2, 1);

    // an acknowledge and a commit in the first cycle after the reset
    set_epoch(0, 1'b1);
    send(granule(75), 0, 16'h00ff, random_data());
    idle(12);
    expect_equal("drains after the reset", transfers, 1);
    flush("reset owed");
    expect_equal("returns after the reset", returns, 1);

    // reset while stores, drains and acknowledges are in flight
    reset_bank();
    auto_epoch = 1;
    ready_percent = 60;
    ack_delay_max = 6;
    step();
    run_traffic(400, 4);
    ready_percent = 0;
    idle(8);
    if (free_entries >= 2) begin
      send(granule(81), current_epoch, 16'h0180, random_data());
      send(granule(81), current_epoch, 16'h0240, random_data());
    end
    reset_bank(1);
    auto_epoch = 1;
    ready_percent = 80;
    send(granule(80), 0, 16'h0ff0, random_data());
    send(granule(80), 0, 16'hf00f, random_data());
    run_traffic(300, 4);
    flush("reset in traffic");
    report("reset", errors_at_start);
  endtask

  initial begin
    string test;
    rst_n = 1'b0;
    cmt_valid = 1'b0;
    cmt_addr = '0;
    cmt_data = '0;
    cmt_mask = '0;
    cmt_epoch = '0;
    cmt_kind = '0;
    cmt_inject = 1'b0;
    drain_ready = 1'b1;
    drain_ack = 1'b0;
    drain_epoch = '0;
    drain_epoch_closed = 1'b0;
    drain_watermark = WATERMARK_BITS'(WATERMARK_RESET);
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    $display("bank bench: %0d entries, test %s", BANK_ENTRIES, test);

    if (test == "all" || test == "basic") test_basic();
    if (test == "all" || test == "coalesce") test_coalesce();
    if (test == "all" || test == "select_hazard") test_select_hazard();
    if (test == "all" || test == "age") test_age();
    if (test == "all" || test == "watermark") test_watermark();
    if (test == "all" || test == "epoch_filter") test_epoch_filter();
    if (test == "all" || test == "ack_depth") test_ack_depth();
    if (test == "all" || test == "throughput") test_throughput();
    if (test == "all" || test == "backpressure") test_backpressure();
    if (test == "all" || test == "parity") test_parity();
    if (test == "all" || test == "kinds") test_kinds();
    if (test == "all" || test == "fill") test_fill();
    if (test == "all" || test == "spurious_ack") test_spurious_ack();
    if (test == "all" || test == "reset") test_reset();
    if (test == "all" || test == "random") begin
      for (int round = 0; round < 4; round++) begin
        test_random(round);
      end
    end

    $display("rows read in the cycle after their write: %0d", same_row_after_write);
    if (same_row_after_write == 0) begin
      fail("no read followed a write of its row");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
