// Unknown values at the top's control outputs

`timescale 1ns / 1ps

module sb_fourstate_tb;

  // clocks
  // The ring clock starts at an odd phase so that its edges never meet the core clock's.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #0.625 clk = ~clk;

  initial begin
    #1.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // design ports
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [3:0]   disp_valid = '0;
  logic [7:0]   disp_class = '0;
  logic [31:0]  disp_rob_tag = '0;
  logic [3:0]   disp_throttle;
  logic         commit0_valid = 1'b0;
  logic         commit1_valid = 1'b0;
  logic         commit0_ready;
  logic         commit1_ready;
  logic [47:0]  commit0_addr = '0;
  logic [47:0]  commit1_addr = '0;
  logic [127:0] commit0_data = '0;
  logic [127:0] commit1_data = '0;
  logic [15:0]  commit0_mask = '0;
  logic [15:0]  commit1_mask = '0;
  logic [3:0]   drain_valid;
  logic [3:0]   drain_ready = '0;
  logic [3:0]   drain_ack = '0;
  logic [47:0]  drain_addr [4];
  logic [127:0] drain_data [4];
  logic [15:0]  drain_mask [4];
  logic [7:0]   ring_in = '0;
  logic [7:0]   ring_out;
  logic         scan_en = 1'b0;
  logic [47:0]  scan_in = '0;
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

  // checking state
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknown_count = 0;

  function automatic void report_unknown(string name, logic [127:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $error("fourstate: %s is %0h with unknown bits at %0t", name, value, $time);
    end
  endfunction

  // Check core-domain outputs in the middle of every core cycle
  always @(negedge clk) begin
    if (core_armed) begin
      core_cycles++;
      if ($isunknown(disp_throttle)) report_unknown("disp_throttle", disp_throttle);
      if ($isunknown(commit0_ready)) report_unknown("commit0_ready", commit0_ready);
      if ($isunknown(commit1_ready)) report_unknown("commit1_ready", commit1_ready);
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
      for (int bank = 0; bank < 4; bank++) begin
        if ($isunknown(drain_valid[bank])) begin
          report_unknown($sformatf("drain%0d_valid", bank), drain_valid[bank]);
        end else if (drain_valid[bank]) begin
          if ($isunknown(drain_addr[bank])) report_unknown($sformatf("drain%0d_addr", bank), drain_addr[bank]);
          if ($isunknown(drain_mask[bank])) report_unknown($sformatf("drain%0d_mask", bank), drain_mask[bank]);
        end
      end
    end
  end

  // Check the ring output in the middle of every ring cycle
  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_cycles++;
      if ($isunknown(ring_out)) report_unknown("ring_out", ring_out);
    end
  end

  // traffic state
  int dispatch_cycle [$];
  int cycle = 0;
  int drains = 0;
  int commits = 0;
  int owed_acks [4] = '{default: 0};
  logic [3:0] throttle_before = 4'hf;
  bit traffic_on = 1'b0;

  always @(posedge clk) begin
    cycle++;
    for (int bank = 0; bank < 4; bank++) begin
      if (drain_valid[bank] === 1'b1 && drain_ready[bank]) begin
        owed_acks[bank]++;
        drains++;
      end
    end
    if (commit0_valid && commit0_ready === 1'b1) commits++;
  end

  // Drive stores through dispatch, commit and drain, changing inputs mid-cycle
  // A store is dispatched only when the throttle of the cycle before allowed it, and committed
  // in order at least five cycles later, as the core does.
  always @(negedge clk) begin
    disp_valid <= '0;
    commit0_valid <= 1'b0;
    drain_ack <= '0;
    if (traffic_on && rst_n) begin
      if (!throttle_before[0] && dispatch_cycle.size() < 24 && $urandom_range(3) != 0) begin
        disp_valid <= 4'b0001;
        disp_class <= 8'h00;
        disp_rob_tag <= {24'h0, 8'(cycle)};
        dispatch_cycle.push_back(cycle);
      end
      if (dispatch_cycle.size() > 0 && cycle - dispatch_cycle[0] >= 5 && commit0_ready === 1'b1) begin
        commit0_valid <= 1'b1;
        commit0_addr <= {$urandom, $urandom} & 48'hffff_ffff_fff3 | 48'($urandom_range(3));
        commit0_data <= {$urandom, $urandom, $urandom, $urandom};
        commit0_mask <= 16'($urandom_range(16'hffff, 1));
        void'(dispatch_cycle.pop_front());
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (owed_acks[bank] > 0 && $urandom_range(1)) begin
          drain_ack[bank] <= 1'b1;
          owed_acks[bank]--;
        end
      end
    end
    throttle_before <= disp_throttle;
  end

  // Send a ring read of the drain watermark
  task automatic ring_read(input logic [5:0] address);
    logic [7:0] frame [3];
    frame = '{8'h80, {2'b00, address}, 8'h00};
    for (int flit = 0; flit < 3; flit++) begin
      @(negedge ring_clk);
      ring_in <= frame[flit];
    end
    @(negedge ring_clk);
    ring_in <= 8'h00;
  endtask

  // Hold the core in reset for some cycles, dropping what the core and the L1 banks owe
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    dispatch_cycle.delete();
    owed_acks = '{default: 0};
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    drain_ready = '1;

    // Reset both domains
    $display("fourstate: resetting both domains");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    core_armed = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_armed = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Run stores and a ring read
    $display("fourstate: traffic after reset");
    traffic_on = 1'b1;
    ring_read(6'h03);
    repeat (300) @(posedge clk);

    // Reset the core alone in mid-traffic
    $display("fourstate: core reset in mid-traffic");
    core_reset(3);
    repeat (150) @(posedge clk);

    // Reset the ring alone during a read
    $display("fourstate: ring reset during a read");
    fork
      ring_read(6'h06);
    join_none
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (150) @(posedge clk);
    ring_read(6'h03);
    repeat (200) @(posedge clk);

    $display("fourstate: %0d core cycles and %0d ring cycles checked, %0d commits, %0d drains, %0d unknown values",
             core_cycles, ring_cycles, commits, drains, unknown_count);
    if (unknown_count > 0) begin
      $fatal(1, "fourstate: FAIL");
    end
    if (commits == 0 || drains == 0) begin
      $fatal(1, "fourstate: FAIL, no store passed through");
    end
    $display("fourstate: PASS");
    $finish;
  end

endmodule
