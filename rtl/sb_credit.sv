// Credit manager partition

module sb_credit
  import sb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  disp_valid,
  input  logic [7:0]  disp_class,
  input  logic [31:0] disp_rob_tag,
  output logic [3:0]  disp_throttle,

  output logic [3:0]  order_valid,
  output logic [19:0] order_epoch,
  output logic [7:0]  order_kind,

  input  logic [1:0]  report_valid,
  input  logic [3:0]  report_bank,

  input  logic [3:0]  return_valid,
  input  logic [19:0] return_epoch,
  input  logic [27:0] return_count,
  input  logic [3:0]  return_atomic,

  output logic [4:0]  drain_epoch,
  output logic        drain_epoch_closed,

  input  logic [6:0]  store_reserve,
  input  logic [2:0]  fence_reserve,
  input  logic [2:0]  atomic_reserve,

  output logic        oldest_valid,
  output logic [7:0]  oldest_rob_tag,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [BANKS*EPOCH_ROWS-1:0] return_row;
  logic [BANKS-1:0]            return_valid_q;
  logic [BANKS*EPOCH_ROWS-1:0] return_row_q;
  logic [BANKS*COUNT_BITS-1:0] return_count_q;
  logic [BANKS-1:0]            return_atomic_q;
  logic [BANKS*COUNT_BITS-1:0] return_taken;
  logic [COUNT_BITS-1:0]       store_return_sum;
  logic [2:0]                  atomic_return_sum;
  logic [COUNT_BITS-1:0]       store_return_q;
  logic [2:0]                  atomic_return_q;

  logic [1:0]                  report_valid_q;
  logic [3:0]                  report_bank_q;
  logic [2*EPOCH_BITS-1:0]     report_epoch_q;

  logic [6:0]                  store_reserve_q;
  logic [2:0]                  fence_reserve_q;
  logic [2:0]                  atomic_reserve_q;

  logic [SLOTS-1:0]            staged_store;
  logic [2*SLOTS-1:0]          staged_class;
  logic [8*SLOTS-1:0]          staged_tag;
  logic [3*SLOTS-1:0]          staged_offset;
  logic [2*SLOTS-1:0]          staged_position;
  logic [EPOCH_BITS-1:0]       open_epoch;
  logic [3:0]                  opened_count;
  logic                        fence_staged;
  logic [3:0]                  fence_staged_count;
  logic [2:0]                  fence_offset;

  logic                        fences_clear;
  logic                        epoch_return;

  // register commit reports for the scoreboard
  // The window retires reports in their own cycle, but the scoreboard moves the reported stores a
  // cycle later to keep the top's wiring delay off its counters. No drain return can follow a
  // report that soon, and the move from uncommitted to the bank's count stays a single update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid_q <= '0;
    end else begin
      report_valid_q <= report_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_bank_q <= report_bank;
    report_epoch_q <= order_epoch[2*EPOCH_BITS-1:0];
  end

  // decode the epoch row of each drain return
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < EPOCH_ROWS; row++) begin
        return_row[EPOCH_ROWS*bank + row] =
          return_valid[bank] && return_epoch[EPOCH_BITS*bank +: EPOCH_BITS] == EPOCH_BITS'(row);
      end
    end
  end

  // register drain returns at the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= '0;
      return_row_q <= '0;
    end else begin
      return_valid_q <= return_valid;
      return_row_q <= return_row;
    end
  end

  always_ff @(posedge clk) begin
    return_count_q <= return_count;
    return_atomic_q <= return_atomic;
  end

  // sum the returned credits
  // The sum is registered once more to keep the four-way add off the throttle path.
  // Returns never exceed the 96 store credits out, so seven bits hold the sum.
  always_comb begin
    store_return_sum = '0;
    atomic_return_sum = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      return_taken[COUNT_BITS*bank +: COUNT_BITS] =
        return_atomic_q[bank] ? COUNT_BITS'(1) : return_count_q[COUNT_BITS*bank +: COUNT_BITS];
      if (return_valid_q[bank] && !return_atomic_q[bank]) begin
        store_return_sum = store_return_sum + return_count_q[COUNT_BITS*bank +: COUNT_BITS];
      end
      if (return_valid_q[bank] && return_atomic_q[bank]) begin
        atomic_return_sum = atomic_return_sum + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_return_q <= '0;
      atomic_return_q <= '0;
      store_reserve_q <= '0;
      fence_reserve_q <= '0;
      atomic_reserve_q <= '0;
    end else begin
      store_return_q <= store_return_sum;
      atomic_return_q <= atomic_return_sum;
      store_reserve_q <= store_reserve;
      fence_reserve_q <= fence_reserve;
      atomic_reserve_q <= atomic_reserve;
    end
  end

  sb_credit_pools u_pools (
    .clk                (clk),
    .rst_n              (rst_n),
    .disp_valid         (disp_valid),
    .disp_class         (disp_class),
    .store_reserve      (store_reserve_q),
    .fence_reserve      (fence_reserve_q),
    .atomic_reserve     (atomic_reserve_q),
    .store_return       (store_return_q),
    .atomic_return      (atomic_return_q),
    .epoch_return       (epoch_return),
    .fence_staged       (fence_staged),
    .fence_staged_count (fence_staged_count),
    .fences_clear       (fences_clear),
    .throttle           (disp_throttle)
  );

  sb_credit_decode u_decode (
    .clk                (clk),
    .rst_n              (rst_n),
    .disp_valid         (disp_valid),
    .disp_class         (disp_class),
    .disp_rob_tag       (disp_rob_tag),
    .staged_store       (staged_store),
    .staged_class       (staged_class),
    .staged_tag         (staged_tag),
    .staged_offset      (staged_offset),
    .staged_position    (staged_position),
    .open_epoch         (open_epoch),
    .opened_count       (opened_count),
    .fence_staged       (fence_staged),
    .fence_staged_count (fence_staged_count),
    .fence_offset       (fence_offset)
  );

  sb_credit_scoreboard u_scoreboard (
    .clk                (clk),
    .rst_n              (rst_n),
    .staged_store       (staged_store),
    .staged_offset      (staged_offset),
    .open_epoch         (open_epoch),
    .opened_count       (opened_count),
    .fence_staged       (fence_staged),
    .fence_offset       (fence_offset),
    .report_valid       (report_valid_q),
    .report_bank        (report_bank_q),
    .report_epoch       (report_epoch_q),
    .return_row         (return_row_q),
    .return_count       (return_taken),
    .fences_clear       (fences_clear),
    .epoch_return       (epoch_return),
    .drain_epoch        (drain_epoch),
    .drain_epoch_closed (drain_epoch_closed)
  );

  sb_credit_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .staged_store   (staged_store),
    .staged_class   (staged_class),
    .staged_tag     (staged_tag),
    .staged_offset  (staged_offset),
    .staged_position (staged_position),
    .open_epoch     (open_epoch),
    .report_valid   (report_valid),
    .order_valid    (order_valid),
    .order_epoch    (order_epoch),
    .order_kind     (order_kind),
    .oldest_valid   (oldest_valid),
    .oldest_rob_tag (oldest_rob_tag)
  );

  // stitched by the flow
  assign scan_out = '0;

endmodule
