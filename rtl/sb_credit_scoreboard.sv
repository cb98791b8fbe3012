// Epoch scoreboard

module sb_credit_scoreboard
  import sb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [SLOTS-1:0]             staged_store,
  input  logic [3*SLOTS-1:0]           staged_offset,
  input  logic [EPOCH_BITS-1:0]        open_epoch,
  input  logic [3:0]                   opened_count,
  input  logic                         fence_staged,
  input  logic [2:0]                   fence_offset,

  input  logic [1:0]                   report_valid,
  input  logic [3:0]                   report_bank,
  input  logic [2*EPOCH_BITS-1:0]      report_epoch,

  input  logic [BANKS*EPOCH_ROWS-1:0]  return_row,
  input  logic [BANKS*COUNT_BITS-1:0]  return_count,

  output logic                         fences_clear,
  output logic                         epoch_return,
  output logic [EPOCH_BITS-1:0]        drain_epoch,
  output logic                         drain_epoch_closed
);

  logic [COUNT_BITS-1:0] uncommitted [EPOCH_ROWS];
  logic [COUNT_BITS-1:0] committed [EPOCH_ROWS][BANKS];
  logic [EPOCH_ROWS-1:0] closed;
  logic [EPOCH_ROWS-1:0] closed_next;
  logic [EPOCH_ROWS-1:0] waiting;
  logic [EPOCH_ROWS-1:0] complete;
  logic [EPOCH_BITS-1:0] live_before_open;
  logic [EPOCH_ROWS-1:0] drain_row;
  logic [EPOCH_ROWS-1:0] following_row;
  logic                  advance;
  logic [EPOCH_BITS-1:0] drain_epoch_next;
  logic [EPOCH_BITS-1:0] drain_epoch_following;
  logic                  closed_here;
  logic                  closed_following;

  assign live_before_open = open_epoch - drain_epoch;

  for (genvar row = 0; row < EPOCH_ROWS; row++) begin : g_row
    logic [EPOCH_BITS-1:0] open_offset;
    logic [EPOCH_BITS-1:0] drain_offset;
    logic                  closing;
    logic                  opening;
    logic                  newly_waiting;
    logic [2:0]            dispatched;
    logic [1:0]            reported;
    logic [1:0]            arrived [BANKS];
    logic [COUNT_BITS-1:0] drained [BANKS];
    logic                  counts_zero;

    // find the row in this cycle's ranges
    // The staged slots close every row from the open epoch up to the new one, and open the new one.
    assign open_offset = EPOCH_BITS'(row) - open_epoch;
    assign drain_offset = EPOCH_BITS'(row) - drain_epoch;
    assign closing = 5'(open_offset) < 5'(opened_count);
    assign opening = opened_count != '0 && 5'(open_offset) == 5'(opened_count);

    // wait for every live row older than the youngest staged fence
    assign newly_waiting = fence_staged && (drain_offset < live_before_open || open_offset < 5'(fence_offset));

    // count arrivals and departures
    always_comb begin
      dispatched = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        dispatched = dispatched + 3'(staged_store[slot] && open_offset == EPOCH_BITS'(staged_offset[3*slot +: 3]));
      end
      reported = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        arrived[bank] = '0;
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (report_valid[entry] && report_epoch[EPOCH_BITS*entry +: EPOCH_BITS] == EPOCH_BITS'(row)) begin
          reported = reported + 1'b1;
          arrived[report_bank[2*entry +: 2]] = arrived[report_bank[2*entry +: 2]] + 1'b1;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        drained[bank] = '0;
        if (return_row[EPOCH_ROWS*bank + row]) begin
          drained[bank] = return_count[COUNT_BITS*bank +: COUNT_BITS];
        end
      end
    end

    // update counts
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        uncommitted[row] <= '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          committed[row][bank] <= '0;
        end
      end else begin
        uncommitted[row] <= uncommitted[row] + COUNT_BITS'(dispatched) - COUNT_BITS'(reported);
        for (int bank = 0; bank < BANKS; bank++) begin
          committed[row][bank] <= committed[row][bank] + COUNT_BITS'(arrived[bank]) - drained[bank];
        end
      end
    end

    // detect a complete epoch
    always_comb begin
      counts_zero = uncommitted[row] == '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        counts_zero = counts_zero && committed[row][bank] == '0;
      end
    end

    assign complete[row] = closed[row] && counts_zero;
    assign closed_next[row] = closing || (closed[row] && !opening);

    // update closed and waiting bits
    // A waiting bit drops once its row is seen complete, before the row can be freed and reopened.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed[row] <= 1'b0;
        waiting[row] <= 1'b0;
      end else begin
        closed[row] <= closed_next[row];
        waiting[row] <= newly_waiting || (waiting[row] && !complete[row]);
      end
    end
  end

  // release fences
  // This term goes from the registered counts straight into the throttle register.
  assign fences_clear = !(|(waiting & ~complete));

  // advance drain_epoch
  // A one-hot copy of drain_epoch selects its row, and its closed bit is found from the registered
  // closed bits and the staged range, to keep both off a decoder and a 32-way select.
  assign following_row = {drain_row[EPOCH_ROWS-2:0], drain_row[EPOCH_ROWS-1]};
  assign advance = |(complete & drain_row);
  assign drain_epoch_following = drain_epoch + 1'b1;
  assign drain_epoch_next = advance ? drain_epoch_following : drain_epoch;

  always_comb begin
    logic [EPOCH_BITS-1:0] offset_here;
    logic [EPOCH_BITS-1:0] offset_following;
    offset_here = drain_epoch - open_epoch;
    offset_following = drain_epoch_following - open_epoch;
    closed_here = offset_here < 5'(opened_count) ||
                  (|(closed & drain_row) && !(opened_count != '0 && offset_here == 5'(opened_count)));
    closed_following = offset_following < 5'(opened_count) ||
                       (|(closed & following_row) &&
                        !(opened_count != '0 && offset_following == 5'(opened_count)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_epoch <= '0;
      drain_row <= EPOCH_ROWS'(1);
      drain_epoch_closed <= 1'b0;
      epoch_return <= 1'b0;
    end else begin
      drain_epoch <= drain_epoch_next;
      drain_row <= advance ? following_row : drain_row;
      drain_epoch_closed <= advance ? closed_following : closed_here;
      epoch_return <= advance;
    end
  end

endmodule
