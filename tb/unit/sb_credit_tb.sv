// Credit manager unit testbench

`timescale 1ns/1ps

module sb_credit_tb;

  import sb_pkg::*;

  localparam real PERIOD_NS = 1.25;
  localparam int WATCHDOG_CYCLES = 200000;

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

  always #(PERIOD_NS / 2) clk = ~clk;

  // reference model
  typedef struct {
    int epoch;
    int kind;
    int tag;
    int cycle;
  } operation_t;

  operation_t outstanding [$];
  operation_t banked [BANKS][$];
  int         program_q [$];
  bit         closed_by_epoch [int];
  int         uncommitted_by_epoch [int];
  int         banked_by_epoch [int];
  int         fence_waits [$];

  int  cycle = 0;
  int  errors = 0;
  int  open_epoch = 0;
  int  oldest_epoch = 0;
  int  drain_absolute = 0;
  int  stores_out = 0;
  int  atomics_out = 0;
  int  next_tag = 0;
  int  reset_cycles = 0;
  int  dispatched_by_class [4];
  int  most_stores_out = 0;
  int  most_fences_out = 0;
  int  most_atomics_out = 0;
  int  most_rows_live = 0;

  // traffic knobs
  bit  in_reset = 1'b1;
  bit  auto_report = 1'b0;
  bit  auto_return = 1'b0;
  int  report_percent = 70;
  int  return_percent = 50;
  int  dispatch_percent = 100;
  int  return_limit = 0;

  // observed outputs
  logic [3:0] throttle_before = '1;
  logic [4:0] drain_before = '0;

  // directed requests, taken at the next negative edge
  bit  forced_return [BANKS];
  int  forced_reports = 0;
  bit  last_cycle_returned = 1'b0;

  function automatic bit epoch_complete(int epoch);
    if (!closed_by_epoch.exists(epoch) || !closed_by_epoch[epoch]) return 1'b0;
    return uncommitted_by_epoch[epoch] == 0 && banked_by_epoch[epoch] == 0;
  endfunction

  function automatic void touch_epoch(int epoch);
    if (!closed_by_epoch.exists(epoch)) begin
      closed_by_epoch[epoch] = 1'b0;
      uncommitted_by_epoch[epoch] = 0;
      banked_by_epoch[epoch] = 0;
    end
  endfunction

  function automatic void advance_oldest();
    while (oldest_epoch < open_epoch && epoch_complete(oldest_epoch)) begin
      oldest_epoch++;
    end
  endfunction

  function automatic int fences_pending();
    int count = 0;
    foreach (fence_waits[index]) begin
      if (oldest_epoch < fence_waits[index]) count++;
    end
    return count;
  endfunction

  // report the first errors, and stop a flood
  function automatic void fail(string message);
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors == 1000) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void reset_model();
    outstanding.delete();
    for (int bank = 0; bank < BANKS; bank++) banked[bank].delete();
    program_q.delete();
    closed_by_epoch.delete();
    uncommitted_by_epoch.delete();
    banked_by_epoch.delete();
    fence_waits.delete();
    open_epoch = 0;
    oldest_epoch = 0;
    drain_absolute = 0;
    stores_out = 0;
    atomics_out = 0;
    touch_epoch(0);
  endfunction

  // apply one dispatch to the model
  function automatic void model_dispatch(int kind, int tag);
    operation_t operation;
    operation.kind = kind;
    operation.tag = tag;
    operation.cycle = cycle;
    dispatched_by_class[kind]++;
    case (kind)
      0: begin
        operation.epoch = open_epoch;
      end
      1: begin
        closed_by_epoch[open_epoch] = 1'b1;
        open_epoch++;
        touch_epoch(open_epoch);
        operation.epoch = open_epoch;
      end
      2: begin
        closed_by_epoch[open_epoch] = 1'b1;
        open_epoch++;
        touch_epoch(open_epoch);
        fence_waits.push_back(open_epoch);
      end
      default: begin
        closed_by_epoch[open_epoch] = 1'b1;
        open_epoch++;
        touch_epoch(open_epoch);
        operation.epoch = open_epoch;
        closed_by_epoch[open_epoch] = 1'b1;
        open_epoch++;
        touch_epoch(open_epoch);
      end
    endcase
    if (kind != 2) begin
      uncommitted_by_epoch[operation.epoch]++;
      outstanding.push_back(operation);
      if (kind == 3) atomics_out++;
      else stores_out++;
    end

    // no dispatch may draw on a reserve
    if (kind < 2 && stores_out > STORE_CREDITS - int'(store_reserve)) begin
      fail($sformatf("store dispatched with %0d out and reserve %0d", stores_out, store_reserve));
    end
    if (kind == 3 && atomics_out > ATOMIC_CREDITS - int'(atomic_reserve)) begin
      fail($sformatf("atomic dispatched with %0d out and reserve %0d", atomics_out, atomic_reserve));
    end
    if (kind == 2 && fences_pending() > FENCE_CREDITS - int'(fence_reserve)) begin
      fail($sformatf("fence dispatched with %0d pending and reserve %0d", fences_pending(), fence_reserve));
    end
  endfunction

  // check outputs against the model
  function automatic void check_outputs();
    int visible;
    int rows_live;
    operation_t entry;

    // no unknown output after reset
    if ($isunknown({disp_throttle, order_valid, order_epoch, order_kind, drain_epoch, drain_epoch_closed,
                    oldest_valid, oldest_rob_tag, scan_out})) begin
      fail("unknown value on an output");
    end

    // throttle while a fence waits
    if (fences_pending() != 0 && disp_throttle != 4'hf) begin
      fail($sformatf("throttle %b while %0d fences wait", disp_throttle, fences_pending()));
    end

    // order window
    visible = 0;
    foreach (outstanding[index]) begin
      if (index < ORDER_WINDOW && outstanding[index].cycle <= cycle - 2) visible++;
    end
    for (int position = 0; position < ORDER_WINDOW; position++) begin
      if (position < visible) begin
        entry = outstanding[position];
        if (!order_valid[position] || order_epoch[5*position +: 5] != 5'(entry.epoch) ||
            order_kind[2*position +: 2] != 2'(entry.kind)) begin
          fail($sformatf("window %0d: valid %b epoch %0d kind %0d, expected epoch %0d kind %0d",
                         position, order_valid[position], order_epoch[5*position +: 5],
                         order_kind[2*position +: 2], entry.epoch % 32, entry.kind));
        end
      end else if (order_valid[position]) begin
        fail($sformatf("window %0d valid with %0d operations visible", position, visible));
      end
    end

    // oldest tag
    if (visible > 0) begin
      if (!oldest_valid || oldest_rob_tag != 8'(outstanding[0].tag)) begin
        fail($sformatf("oldest tag %0d valid %b, expected %0d", oldest_rob_tag, oldest_valid, outstanding[0].tag));
      end
    end else if (oldest_valid) begin
      fail("oldest_valid with nothing visible");
    end

    // drain_epoch moves by one and never passes an incomplete epoch
    if (drain_epoch != drain_before) begin
      if (drain_epoch != drain_before + 5'd1) begin
        fail($sformatf("drain_epoch jumped from %0d to %0d", drain_before, drain_epoch));
      end
      drain_absolute++;
    end
    if (drain_absolute > oldest_epoch) begin
      fail($sformatf("drain_epoch %0d passed incomplete epoch %0d", drain_absolute, oldest_epoch));
    end
    if (drain_epoch_closed && !closed_by_epoch[drain_absolute]) begin
      fail($sformatf("drain_epoch_closed set for open epoch %0d", drain_absolute));
    end

    // pools never overdrawn
    rows_live = open_epoch - drain_absolute + 1;
    if (rows_live > EPOCH_ROWS) fail($sformatf("%0d epoch rows live", rows_live));
    if (stores_out > STORE_CREDITS) fail($sformatf("%0d store credits out", stores_out));
    if (atomics_out > ATOMIC_CREDITS) fail($sformatf("%0d atomic credits out", atomics_out));
    if (fences_pending() > FENCE_CREDITS) fail($sformatf("%0d fences pending", fences_pending()));
    if (stores_out > most_stores_out) most_stores_out = stores_out;
    if (atomics_out > most_atomics_out) most_atomics_out = atomics_out;
    if (fences_pending() > most_fences_out) most_fences_out = fences_pending();
    if (rows_live > most_rows_live) most_rows_live = rows_live;
  endfunction

  // drive one cycle of inputs
  task automatic drive_cycle();
    int slots;
    int reports;
    int kind;
    logic [3:0] valid;
    logic [7:0] classes;
    logic [31:0] tags;
    logic [1:0] report;
    logic [3:0] banks;
    logic [3:0] returning;
    logic [19:0] epochs;
    logic [27:0] counts;
    logic [3:0] atomic;

    // dispatch in program order until a throttled class
    valid = '0;
    classes = '0;
    tags = '0;
    slots = 0;
    if ($urandom_range(99) < dispatch_percent) begin
      while (slots < SLOTS && program_q.size() != 0 && !throttle_before[program_q[0]]) begin
        kind = program_q.pop_front();
        valid[slots] = 1'b1;
        classes[2*slots +: 2] = 2'(kind);
        tags[8*slots +: 8] = 8'(next_tag);
        model_dispatch(kind, next_tag);
        next_tag = (next_tag + 1) % 256;
        slots++;
      end
    end

    // report commits at least five cycles after dispatch
    report = '0;
    banks = '0;
    reports = 0;
    if (auto_report || forced_reports != 0) begin
      while (reports < 2 && reports < outstanding.size() && outstanding[reports].cycle <= cycle - 5 &&
             (forced_reports != 0 ? reports < forced_reports : $urandom_range(99) < report_percent)) begin
        report[reports] = 1'b1;
        banks[2*reports +: 2] = 2'($urandom_range(3));
        reports++;
      end
    end
    forced_reports = 0;
    for (int index = 0; index < reports; index++) begin
      operation_t operation;
      operation = outstanding.pop_front();
      uncommitted_by_epoch[operation.epoch]--;
      banked_by_epoch[operation.epoch]++;
      banked[banks[2*index +: 2]].push_back(operation);
    end

    // return drained entries of drain_epoch, merging stores of one epoch
    returning = '0;
    epochs = '0;
    counts = '0;
    atomic = '0;
    last_cycle_returned = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bit take;
      take = forced_return[bank] ||
             (auto_return && $urandom_range(99) < return_percent);
      forced_return[bank] = 1'b0;
      if (take && banked[bank].size() != 0 && banked[bank][0].epoch <= drain_absolute) begin
        operation_t head;
        int merged;
        head = banked[bank].pop_front();
        merged = 1;
        if (head.kind != 3) begin
          while (banked[bank].size() != 0 && banked[bank][0].kind != 3 &&
                 banked[bank][0].epoch == head.epoch && merged < return_limit) begin
            void'(banked[bank].pop_front());
            merged++;
          end
        end
        returning[bank] = 1'b1;
        epochs[5*bank +: 5] = 5'(head.epoch);
        counts[7*bank +: 7] = 7'(merged);
        atomic[bank] = head.kind == 3;
        banked_by_epoch[head.epoch] -= merged;
        if (head.kind == 3) atomics_out--;
        else stores_out -= merged;
        last_cycle_returned = 1'b1;
      end
    end

    disp_valid <= valid;
    disp_class <= classes;
    disp_rob_tag <= tags;
    report_valid <= report;
    report_bank <= banks;
    return_valid <= returning;
    return_epoch <= epochs;
    return_count <= counts;
    return_atomic <= atomic;
  endtask

  // per-cycle model and checks
  always @(negedge clk) begin
    cycle++;
    if (in_reset) begin
      if (reset_cycles >= 1 && disp_throttle != 4'hf) fail("throttle low in reset");
      if (reset_cycles >= 1 && (order_valid != '0 || oldest_valid || drain_epoch != '0)) begin
        fail("window or drain_epoch not cleared in reset");
      end
      reset_cycles = rst_n ? 0 : reset_cycles + 1;
      disp_valid <= '0;
      report_valid <= '0;
      return_valid <= '0;
    end else begin
      check_outputs();
      advance_oldest();
      drive_cycle();
      advance_oldest();
    end
    throttle_before = disp_throttle;
    drain_before = drain_epoch;
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic next_negedge();
    @(negedge clk);
    #0.1;
  endtask

  function automatic int banked_in_epoch(int epoch);
    int count = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      foreach (banked[bank][index]) begin
        if (banked[bank][index].epoch == epoch) count++;
      end
    end
    return count;
  endfunction

  // wait for the model to empty with reports and returns running
  task automatic drain_all(string name);
    int limit;
    auto_report = 1'b1;
    auto_return = 1'b1;
    limit = 0;
    while ((program_q.size() != 0 || outstanding.size() != 0 || stores_out != 0 || atomics_out != 0 ||
            fences_pending() != 0 || oldest_epoch != open_epoch || drain_absolute != open_epoch) &&
           limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 20000) fail($sformatf("%s: traffic did not drain", name));
    wait_cycles(6);
    if (store_reserve == '0 && fence_reserve == '0 && atomic_reserve == '0 && disp_throttle != 4'h0) begin
      fail($sformatf("%s: throttle %b after draining", name, disp_throttle));
    end
    if (drain_absolute != open_epoch) begin
      fail($sformatf("%s: drain_epoch %0d behind open epoch %0d", name, drain_absolute, open_epoch));
    end
  endtask

  task automatic apply_reset(int length);
    next_negedge();
    in_reset = 1'b1;
    rst_n = 1'b0;
    repeat (length) next_negedge();
    if (disp_throttle != 4'hf) fail("throttle not high in the last reset cycle");
    rst_n = 1'b1;
    reset_model();
    wait_cycles(1);
    in_reset = 1'b0;
  endtask

  task automatic push_program(int kind, int count);
    repeat (count) program_q.push_back(kind);
  endtask

  // test: outputs in and after reset
  task automatic test_reset();
    $display("TEST reset");
    if (disp_throttle != 4'h0 || order_valid != '0 || oldest_valid || drain_epoch != '0 || drain_epoch_closed) begin
      fail("outputs not cleared by reset, or throttle high in the first cycle after it");
    end
    if (scan_out != '0) fail("scan_out not tied low");
  endtask

  // test: store pool to its limit with nothing returned
  task automatic test_store_limit();
    $display("TEST store_limit");
    auto_report = 1'b1;
    auto_return = 1'b0;
    most_stores_out = 0;
    push_program(0, 80);
    push_program(1, 40);
    wait_cycles(60);
    if (most_stores_out != STORE_CREDITS) fail($sformatf("store pool stopped at %0d", most_stores_out));
    if (disp_throttle[0] != 1'b1 || disp_throttle[1] != 1'b1) fail("store classes not throttled at the limit");
    $display("  store credits out at the limit: %0d", most_stores_out);

    // four credits returned in cycle r reach the throttle by cycle r+3
    return_limit = 4;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (banked[bank].size() >= 4 && banked[bank][3].epoch == drain_absolute && banked[bank][3].kind == 0) begin
        forced_return[bank] = 1'b1;
        break;
      end
    end
    next_negedge();
    if (!last_cycle_returned) fail("no bank held four stores to return");
    repeat (3) next_negedge();
    if (disp_throttle[0] != 1'b0) fail($sformatf("throttle %b in cycle r+3 after four store credits returned", disp_throttle));
    else $display("  returned store credits reach the throttle by cycle r+3");
    drain_all("store_limit");
  endtask

  // test: fence pool to its limit behind an older store
  task automatic test_fence_limit();
    $display("TEST fence_limit");
    auto_report = 1'b1;
    auto_return = 1'b0;
    most_fences_out = 0;
    push_program(0, 1);
    wait_cycles(4);
    push_program(2, 12);
    wait_cycles(30);
    if (most_fences_out != FENCE_CREDITS) fail($sformatf("fence pool stopped at %0d", most_fences_out));
    if (disp_throttle != 4'hf) fail("dispatch not held by pending fences");
    $display("  fences pending at the limit: %0d", most_fences_out);
    drain_all("fence_limit");
  endtask

  // test: atomic pool to its limit
  task automatic test_atomic_limit();
    $display("TEST atomic_limit");
    auto_report = 1'b1;
    auto_return = 1'b0;
    most_atomics_out = 0;
    push_program(3, 12);
    wait_cycles(40);
    if (most_atomics_out != ATOMIC_CREDITS) fail($sformatf("atomic pool stopped at %0d", most_atomics_out));
    $display("  atomic credits out at the limit: %0d", most_atomics_out);
    drain_all("atomic_limit");
  endtask

  // test: epoch rows with back-to-back releases and atomics
  task automatic test_epoch_limit();
    $display("TEST epoch_limit");
    auto_report = 1'b1;
    auto_return = 1'b0;
    most_rows_live = 0;
    push_program(1, 16);
    push_program(3, 4);
    push_program(1, 8);
    push_program(3, 4);
    push_program(1, 8);
    wait_cycles(60);
    $display("  epoch rows live at the limit: %0d", most_rows_live);
    if (most_rows_live < EPOCH_ROWS - 4) fail($sformatf("epoch pool stopped early at %0d rows", most_rows_live));
    drain_all("epoch_limit");

    // release and atomic reach the pool in consecutive cycles
    auto_report = 1'b0;
    auto_return = 1'b0;
    most_rows_live = 0;
    push_program(1, 20);
    push_program(3, 4);
    push_program(1, 4);
    push_program(3, 4);
    push_program(1, 12);
    wait_cycles(40);
    $display("  epoch rows live with mixed classes: %0d", most_rows_live);
    drain_all("epoch_mixed");
  endtask

  // test: reserves at their ceilings must not hold a class forever
  task automatic test_reserves();
    int earlier [4];
    $display("TEST reserves");
    store_reserve = 7'(STORE_RESERVE_MAX);
    fence_reserve = 3'(FENCE_RESERVE_MAX);
    atomic_reserve = 3'(ATOMIC_RESERVE_MAX);
    wait_cycles(3);
    for (int kind = 0; kind < 4; kind++) earlier[kind] = dispatched_by_class[kind];
    report_percent = 100;
    return_percent = 100;
    return_limit = 4;
    auto_report = 1'b1;
    auto_return = 1'b1;
    for (int index = 0; index < 200; index++) program_q.push_back($urandom_range(3));
    push_program(0, 40);
    push_program(1, 8);
    push_program(2, 4);
    push_program(3, 8);
    drain_all("reserves");
    for (int kind = 0; kind < 4; kind++) begin
      $display("  class %0d dispatched %0d", kind, dispatched_by_class[kind] - earlier[kind]);
      if (dispatched_by_class[kind] == earlier[kind]) fail($sformatf("class %0d never dispatched", kind));
    end
    store_reserve = '0;
    fence_reserve = '0;
    atomic_reserve = '0;
    report_percent = 70;
    return_percent = 50;
    wait_cycles(3);
  endtask

  // test: fence release latency from the last older acknowledge
  task automatic test_fence_latency(int fences);
    int older;
    int ack_cycle;
    $display("TEST fence_latency with %0d fences", fences);
    older = open_epoch;
    auto_report = 1'b1;
    auto_return = 1'b0;
    return_limit = 1;
    push_program(0, 3);
    push_program(2, fences);
    push_program(0, 4);
    wait_cycles(20);
    if (banked_in_epoch(older) != 3) fail("older stores not committed before the release test");

    // return all but the last older store, one at a time
    while (banked_in_epoch(older) > 1) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (banked[bank].size() != 0 && banked[bank][0].epoch == older) begin
          forced_return[bank] = 1'b1;
          break;
        end
      end
      wait_cycles(4);
    end
    wait_cycles(8);
    if (disp_throttle != 4'hf) fail("fence released with an older store outstanding");

    // acknowledge at the pins in cycle a reaches this input in cycle a+2
    for (int bank = 0; bank < BANKS; bank++) begin
      forced_return[bank] = banked[bank].size() != 0 && banked[bank][0].epoch == older;
    end
    next_negedge();
    if (!last_cycle_returned || banked_in_epoch(older) != 0) fail("last older store not returned");
    ack_cycle = cycle - 2;
    while (cycle < ack_cycle + 4) next_negedge();
    if (disp_throttle != 4'hf) fail($sformatf("throttle %b in cycle a+4, before the release", disp_throttle));
    next_negedge();
    if (disp_throttle != 4'h0) begin
      fail($sformatf("throttle %b in cycle a+5, release late", disp_throttle));
    end else begin
      $display("  throttle low in cycle a+5, first younger dispatch allowed in a+6");
    end
    return_limit = 4;
    drain_all("fence_latency");
  endtask

  // test: order window retires reported entries in the same cycle
  task automatic test_window();
    int third_tag;
    $display("TEST window");
    auto_report = 1'b0;
    auto_return = 1'b0;
    push_program(0, 2);
    push_program(1, 1);
    push_program(3, 1);
    push_program(0, 3);
    wait_cycles(8);
    if (order_valid != 4'hf) fail("window not full");

    // report two in one cycle, then one
    third_tag = outstanding[2].tag;
    forced_reports = 2;
    next_negedge();
    wait_cycles(1);
    if (!oldest_valid || oldest_rob_tag != 8'(third_tag)) begin
      fail("window did not retire two entries in the report cycle");
    end
    forced_reports = 1;
    next_negedge();
    wait_cycles(1);
    if (oldest_rob_tag != 8'(third_tag + 1)) fail("window did not retire one entry in the report cycle");
    drain_all("window");
  endtask

  // test: drain_epoch advance and closed bit
  task automatic test_drain_epoch();
    int start;
    int returned_cycle;
    $display("TEST drain_epoch");
    start = drain_absolute;
    auto_report = 1'b1;
    auto_return = 1'b0;
    return_limit = 4;
    push_program(0, 2);
    wait_cycles(4);
    if (drain_epoch_closed) fail("drain_epoch closed while open");
    push_program(1, 1);
    wait_cycles(2);
    if (!drain_epoch_closed) fail("drain_epoch_closed not set two cycles after the release");
    wait_cycles(10);
    if (drain_absolute != start) fail("drain_epoch moved with stores outstanding");
    while (banked[0].size() + banked[1].size() + banked[2].size() + banked[3].size() != 3) wait_cycles(1);
    returned_cycle = cycle;
    while (banked_in_epoch(start) != 0) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        forced_return[bank] = banked[bank].size() != 0 && banked[bank][0].epoch == start;
      end
      next_negedge();
      returned_cycle = cycle;
    end
    while (drain_absolute == start && cycle < returned_cycle + 10) next_negedge();
    if (drain_absolute != start + 1) begin
      fail("drain_epoch did not advance");
    end else begin
      $display("  drain_epoch advanced in cycle r+%0d, the return at the input in cycle r", cycle - returned_cycle);
    end
    if (cycle - returned_cycle != 3) fail("drain_epoch advance not in cycle r+3");
    if (drain_epoch_closed) fail("new drain_epoch shows closed while open");
    drain_all("drain_epoch");
  endtask

  // test: raising a reserve while credits are out holds the class until they return
  task automatic test_reserve_raise();
    int stores_before;
    $display("TEST reserve_raise");
    auto_report = 1'b1;
    auto_return = 1'b0;
    push_program(0, 60);
    wait_cycles(30);
    dispatch_percent = 0;
    store_reserve = 7'(STORE_RESERVE_MAX);
    wait_cycles(4);
    dispatch_percent = 100;
    stores_before = dispatched_by_class[0];
    push_program(0, 8);
    wait_cycles(30);
    if (dispatched_by_class[0] != stores_before) fail("stores dispatched into the raised reserve");
    drain_all("reserve_raise");
    store_reserve = '0;
    wait_cycles(3);
  endtask

  // test: long mixed traffic
  task automatic test_random(int count);
    $display("TEST random %0d operations", count);
    auto_report = 1'b1;
    auto_return = 1'b1;
    return_limit = 6;
    dispatch_percent = 80;
    for (int index = 0; index < count; index++) begin
      int pick;
      pick = $urandom_range(99);
      program_q.push_back(pick < 70 ? 0 : pick < 85 ? 1 : pick < 92 ? 3 : 2);
    end
    drain_all("random");
    dispatch_percent = 100;
  endtask

  // test: reset in mid-traffic, then dispatch at the first allowed cycle
  task automatic test_reset_mid_traffic();
    $display("TEST reset_mid_traffic");
    auto_report = 1'b1;
    auto_return = 1'b1;
    for (int index = 0; index < 200; index++) program_q.push_back($urandom_range(3));
    wait_cycles(40);
    apply_reset(3);
    if (disp_throttle != 4'h0) fail($sformatf("throttle %b in the first cycle after reset", disp_throttle));
    push_program(0, 4);
    wait_cycles(4);
    if (order_valid != 4'hf) fail("stores dispatched after reset not in the window");
    drain_all("reset_mid_traffic");
  endtask

  initial begin
    for (int bank = 0; bank < BANKS; bank++) forced_return[bank] = 1'b0;
    $display("sb_credit unit bench");
    reset_model();
    apply_reset(4);
    test_reset();
    test_store_limit();
    test_fence_limit();
    test_atomic_limit();
    test_epoch_limit();
    test_window();
    test_drain_epoch();
    test_fence_latency(1);
    test_fence_latency(3);
    test_reserves();
    test_reserve_raise();
    test_random(3000);
    test_reset_mid_traffic();
    $display("dispatched: %0d stores, %0d releases, %0d fences, %0d atomics",
             dispatched_by_class[0], dispatched_by_class[1], dispatched_by_class[2], dispatched_by_class[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
