// Credit manager bench of the drain epoch's closed bit, for the 900 MHz grade
//
// drain_epoch and drain_epoch_closed describe one epoch together, so the closed bit must be right
// in every cycle, the cycle in which drain_epoch moves included. Chains of releases close one
// epoch after another, each release standing in the epoch that it opens, so that every advance of
// drain_epoch lands on an epoch that a release has closed and that still holds a release. The
// chains have lengths of 3 to 9, so that over the run the drain lands closed on each of the 32
// epoch rows, and the second release of a chain comes 0 to 5 cycles after the first, so that the
// epoch that the drain moves to is also closed in the very cycle of the move. The bench fails if a
// row, or the move in the cycle of the closing, was never checked.
//
// Every cycle, at the falling edge:
//  - drain_epoch_closed is set whenever a release closed the drain epoch CLOSED_AFTER cycles
//    before or earlier (a release dispatched in cycle c shows in cycle c+2, as the locked unit
//    bench's drain_epoch test also requires), the cycle in which drain_epoch moves included;
//  - drain_epoch_closed is never set for an epoch that no dispatch has closed;
//  - drain_epoch moves by one and never past an epoch with a release not yet returned.

`timescale 1ns/1ps

module sb_credit_drain_tb;

  import sb_pkg::*;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CLOSED_AFTER = 2;
  localparam int REPORT_AFTER = 5;
  localparam int CHAINS = 42;

  real period_ns = 1.25;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  disp_valid = '0;
  logic [7:0]  disp_class = '0;
  logic [31:0] disp_rob_tag = '0;
  logic [3:0]  disp_throttle;
  logic [3:0]  order_valid;
  logic [19:0] order_epoch;
  logic [7:0]  order_kind;
  logic [1:0]  report_valid = '0;
  logic [3:0]  report_bank = '0;
  logic [3:0]  return_valid = '0;
  logic [19:0] return_epoch = '0;
  logic [27:0] return_count = '0;
  logic [3:0]  return_atomic = '0;
  logic [4:0]  drain_epoch;
  logic        drain_epoch_closed;
  logic [6:0]  store_reserve = '0;
  logic [2:0]  fence_reserve = '0;
  logic [2:0]  atomic_reserve = '0;
  logic        oldest_valid;
  logic [7:0]  oldest_rob_tag;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sb_credit dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  // model: each release, in the epoch that it opens, from dispatch to return
  typedef struct {
    int epoch;
    int dispatched;
    int bank;
  } release_t;

  release_t uncommitted [$];
  release_t banked [$];
  int       closed_at [int];

  int  cycle = 0;
  int  errors = 0;
  bit  running = 1'b0;
  int  open_epoch = 0;
  int  drain_absolute = 0;
  int  next_tag = 0;
  int  next_bank = 0;
  int  releases_left = 0;
  int  chain_gap = 0;
  int  idle_left = 0;
  bit  chain_first = 1'b0;
  logic [3:0] throttle_before = '1;
  logic [4:0] drain_before = '0;
  bit  checked_row [EPOCH_ROWS];
  int  closed_advances = 0;
  int  closing_advances = 0;

  function automatic void fail(string message);
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic bit epoch_closed(int epoch, int age);
    return closed_at.exists(epoch) && closed_at[epoch] <= cycle - age;
  endfunction

  function automatic bit epoch_held(int epoch);
    foreach (uncommitted[index]) if (uncommitted[index].epoch == epoch) return 1'b1;
    foreach (banked[index]) if (banked[index].epoch == epoch) return 1'b1;
    return 1'b0;
  endfunction

  // outputs against the model
  function automatic void check_outputs();
    if ($isunknown({drain_epoch, drain_epoch_closed, disp_throttle})) fail("unknown value on an output");
    if (drain_epoch != drain_before) begin
      if (drain_epoch != drain_before + 5'd1) fail($sformatf("drain_epoch jumped from %0d to %0d", drain_before, drain_epoch));
      if (epoch_held(drain_absolute)) fail($sformatf("drain_epoch left epoch %0d with a release not returned", drain_absolute));
      drain_absolute++;
      if (epoch_closed(drain_absolute, CLOSED_AFTER)) begin
        closed_advances++;
        checked_row[drain_absolute % EPOCH_ROWS] = 1'b1;
        if (closed_at[drain_absolute] == cycle - CLOSED_AFTER) closing_advances++;
      end
    end
    if (epoch_closed(drain_absolute, CLOSED_AFTER) && !drain_epoch_closed) begin
      fail($sformatf("drain epoch %0d (row %0d), closed in cycle %0d, shows open in cycle %0d",
                     drain_absolute, drain_absolute % EPOCH_ROWS, closed_at[drain_absolute], cycle));
    end
    if (drain_epoch_closed && !epoch_closed(drain_absolute, 0)) begin
      fail($sformatf("drain_epoch_closed set for open epoch %0d", drain_absolute));
    end
  endfunction

  // one cycle of inputs: a release while the chain lasts, reports in order, returns of the drain epoch
  task automatic drive_cycle();
    logic [3:0]  valid = '0;
    logic [7:0]  classes = '0;
    logic [31:0] tags = '0;
    logic [1:0]  report = '0;
    logic [3:0]  banks = '0;
    logic [3:0]  returning = '0;
    logic [19:0] epochs = '0;
    logic [27:0] counts = '0;

    if (idle_left > 0) begin
      idle_left--;
    end else if (releases_left > 0 && !throttle_before[1]) begin
      release_t operation;
      valid[0] = 1'b1;
      classes[1:0] = 2'd1;
      tags[7:0] = 8'(next_tag);
      next_tag = (next_tag + 1) % 256;
      closed_at[open_epoch] = cycle;
      open_epoch++;
      operation.epoch = open_epoch;
      operation.dispatched = cycle;
      operation.bank = -1;
      uncommitted.push_back(operation);
      releases_left--;
      if (chain_first) idle_left = chain_gap;
      chain_first = 1'b0;
    end

    for (int index = 0; index < 2; index++) begin
      if (uncommitted.size() != 0 && uncommitted[0].dispatched <= cycle - REPORT_AFTER) begin
        release_t operation;
        operation = uncommitted.pop_front();
        operation.bank = next_bank;
        next_bank = (next_bank + 1) % BANKS;
        report[index] = 1'b1;
        banks[2*index +: 2] = 2'(operation.bank);
        banked.push_back(operation);
      end
    end

    // one return a cycle, the oldest release, once its epoch is the drain epoch
    if (banked.size() != 0 && banked[0].epoch <= drain_absolute) begin
      release_t operation;
      operation = banked.pop_front();
      returning[operation.bank] = 1'b1;
      epochs[5*operation.bank +: 5] = 5'(operation.epoch);
      counts[7*operation.bank +: 7] = 7'd1;
    end

    disp_valid <= valid;
    disp_class <= classes;
    disp_rob_tag <= tags;
    report_valid <= report;
    report_bank <= banks;
    return_valid <= returning;
    return_epoch <= epochs;
    return_count <= counts;
    return_atomic <= '0;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (running) begin
      check_outputs();
      drive_cycle();
    end
    throttle_before = disp_throttle;
    drain_before = drain_epoch;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int rows;
    $display("sb_credit drain bench");
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    #0.1;
    if (drain_epoch != '0 || drain_epoch_closed) fail("drain epoch not cleared by reset");
    running = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_gap = chain % 6;
      chain_first = 1'b1;
      releases_left = 3 + chain % 7;
      wait (releases_left == 0 && uncommitted.size() == 0 && banked.size() == 0);
      repeat (12) @(negedge clk);
      if (drain_absolute != open_epoch) fail($sformatf("chain %0d: drain epoch %0d behind open epoch %0d",
                                                       chain, drain_absolute, open_epoch));
    end
    rows = 0;
    foreach (checked_row[row]) rows += checked_row[row];
    $display("  %0d epochs, %0d advances onto closed epochs (%0d in the cycle of the closing), %0d of %0d rows checked",
             open_epoch, closed_advances, closing_advances, rows, EPOCH_ROWS);
    if (rows != EPOCH_ROWS) fail($sformatf("only %0d of %0d rows checked closed at an advance", rows, EPOCH_ROWS));
    if (closing_advances == 0) fail("no advance in the cycle of the closing was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
