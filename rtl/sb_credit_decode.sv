// Dispatch stage and epoch assignment

module sb_credit_decode
  import sb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [SLOTS-1:0]            disp_valid,
  input  logic [2*SLOTS-1:0]          disp_class,
  input  logic [8*SLOTS-1:0]          disp_rob_tag,

  output logic [SLOTS-1:0]            staged_store,
  output logic [2*SLOTS-1:0]          staged_class,
  output logic [8*SLOTS-1:0]          staged_tag,
  output logic [3*SLOTS-1:0]          staged_offset,
  output logic [2*SLOTS-1:0]          staged_position,
  output logic [EPOCH_BITS-1:0]       open_epoch,
  output logic [3:0]                  opened_count,
  output logic                        fence_staged,
  output logic [3:0]                  fence_staged_count,
  output logic [2:0]                  fence_offset
);

  logic [SLOTS-1:0]   is_store;
  logic [SLOTS-1:0]   is_release;
  logic [SLOTS-1:0]   is_fence;
  logic [SLOTS-1:0]   is_atomic;
  logic [3*SLOTS-1:0] offset;
  logic [2*SLOTS-1:0] position;
  logic [3:0]         rows_total;
  logic [2:0]         fence_total;
  logic [2:0]         fence_last;

  // decode classes at the pins
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      is_release[slot] = disp_valid[slot] && disp_class[2*slot +: 2] == CLASS_RELEASE;
      is_fence[slot] = disp_valid[slot] && disp_class[2*slot +: 2] == CLASS_FENCE;
      is_atomic[slot] = disp_valid[slot] && disp_class[2*slot +: 2] == CLASS_ATOMIC;
      is_store[slot] = disp_valid[slot] && disp_class[2*slot +: 2] != CLASS_FENCE;
    end
  end

  // place each slot relative to the open epoch
  // A release or fence opens one row, an atomic two: its own, closed at once, and the next open
  // epoch. A release is the first store of the epoch it opens, and an atomic sits alone in the
  // first of its two. Offsets and positions are found here, ahead of the register, so that the
  // scoreboard and tracker only compare registered values.
  always_comb begin
    logic [3:0] rows;
    logic [1:0] stores;
    rows = '0;
    stores = '0;
    fence_total = '0;
    fence_last = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      offset[3*slot +: 3] = 3'(rows) + 3'(is_release[slot] || is_atomic[slot]);
      position[2*slot +: 2] = stores;
      if (is_fence[slot]) begin
        fence_last = 3'(rows) + 3'd1;
      end
      rows = rows + 4'(is_release[slot] || is_fence[slot]) + 4'(2 * is_atomic[slot]);
      stores = stores + 2'(is_store[slot]);
      fence_total = fence_total + 3'(is_fence[slot]);
    end
    rows_total = rows;
  end

  // stage the dispatch
  // Stage the pins in reset too. The throttle of a one-cycle reset comes from
  // the logic, so the core may dispatch in the next cycle while rst_q is
  // still low, and that dispatch belongs to the state after the reset. The
  // core dispatches nothing in the earlier reset cycles.
  always_ff @(posedge clk) begin
    staged_store <= is_store;
    opened_count <= rows_total;
    fence_staged <= |is_fence;
    fence_staged_count <= {1'b0, fence_total};
  end

  always_ff @(posedge clk) begin
    staged_class <= disp_class;
    staged_tag <= disp_rob_tag;
    staged_offset <= offset;
    staged_position <= position;
    fence_offset <= fence_last;
  end

  // advance the open epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_epoch <= '0;
    end else begin
      open_epoch <= open_epoch + EPOCH_BITS'(opened_count);
    end
  end

endmodule
