// Credit pools and dispatch throttle

module sb_credit_pools
  import sb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [SLOTS-1:0]      disp_valid,
  input  logic [2*SLOTS-1:0]    disp_class,

  input  logic [6:0]            store_reserve,
  input  logic [2:0]            fence_reserve,
  input  logic [2:0]            atomic_reserve,

  input  logic [COUNT_BITS-1:0] store_return,
  input  logic [2:0]            atomic_return,
  input  logic                  epoch_return,

  input  logic                  fence_staged,
  input  logic [3:0]            fence_staged_count,
  input  logic                  fences_clear,

  output logic [3:0]            throttle
);

  // free credits
  logic [6:0] store_free;
  logic [3:0] fence_free;
  logic [3:0] fence_waiting;
  logic [3:0] atomic_free;
  logic [5:0] epoch_free;

  logic [7:0] store_available;
  logic [4:0] fence_available;
  logic [4:0] atomic_available;
  logic [3:0] store_margin;
  logic [3:0] fence_margin;
  logic [3:0] atomic_margin;
  logic [4:0] epoch_margin;
  logic [3:0] fence_kept;
  logic [6:0] store_restart;
  logic [3:0] fence_restart;
  logic [3:0] atomic_restart;
  logic [5:0] epoch_restart;

  // candidates, one for each count of this cycle's dispatches
  logic [SLOTS:0]   store_ok;
  logic [SLOTS:0]   fence_ok;
  logic [SLOTS:0]   atomic_ok;
  logic [2*SLOTS:0] epoch_ok_single;
  logic [2*SLOTS:0] epoch_ok_pair;
  logic [6:0]       store_next [SLOTS+1];
  logic [3:0]       fence_next [SLOTS+1];
  logic [3:0]       atomic_next [SLOTS+1];
  logic [5:0]       epoch_next [2*SLOTS+1];

  // dispatch pins
  logic [SLOTS-1:0] takes_store;
  logic [SLOTS-1:0] takes_fence;
  logic [SLOTS-1:0] takes_atomic;
  logic [SLOTS-1:0] takes_row;
  logic [SLOTS:0]   store_count;
  logic [SLOTS:0]   fence_count;
  logic [SLOTS:0]   atomic_count;
  logic [2*SLOTS:0] row_count;
  logic             hold_all;
  logic [3:0]       throttle_next;
  logic [6:0]       store_chosen;
  logic [3:0]       fence_chosen;
  logic [3:0]       atomic_chosen;
  logic [5:0]       epoch_chosen;

  // add two counts given one-hot
  function automatic logic [8:0] add_onehot(input logic [8:0] first, input logic [8:0] second);
    logic [8:0] sum;
    sum = '0;
    for (int left = 0; left <= 8; left++) begin
      for (int right = 0; left + right <= 8; right++) begin
        sum[left+right] = sum[left+right] | (first[left] & second[right]);
      end
    end
    return sum;
  endfunction

  // count one slot as one-hot, weight 0 to 2
  function automatic logic [8:0] slot_onehot(input logic one, input logic two);
    return {6'b0, two, one && !two, !one && !two};
  endfunction

  // reserve for the cycle in flight
  // A pool keeps room for the cycle in flight whenever any class that draws on it may still
  // dispatch then, because a class whose own bit is high can otherwise find the pool emptied by
  // another class in that cycle (release against store, atomic against release or fence).
  assign store_margin = (!throttle[CLASS_STORE] || !throttle[CLASS_RELEASE]) ? 4'd8 : 4'd4;
  assign fence_margin = !throttle[CLASS_FENCE] ? 4'd8 : 4'd4;
  assign atomic_margin = !throttle[CLASS_ATOMIC] ? 4'd8 : 4'd4;
  always_comb begin
    if (!throttle[CLASS_ATOMIC]) begin
      epoch_margin = 5'd8;
    end else if (!throttle[CLASS_RELEASE] || !throttle[CLASS_FENCE]) begin
      epoch_margin = 5'd4;
    end else begin
      epoch_margin = 5'd0;
    end
  end

  // compare registered credits and returns with each candidate count
  // While fences_clear is low every bit is held, so the fence candidates can count the credits
  // of the waiting fences as returned. A reserve raised while credits are out can exceed the
  // free count, so the comparisons stay unsigned with the reserve on the limit side.
  assign store_available = 8'(store_free) + 8'(store_return);
  assign fence_available = 5'(fence_free) + 5'(fence_waiting);
  assign atomic_available = 5'(atomic_free) + 5'(atomic_return);

  always_comb begin
    for (int count = 0; count <= SLOTS; count++) begin
      store_ok[count] = store_available >= 8'(store_reserve) + 8'(count) + 8'(store_margin);
      fence_ok[count] = fence_available >= 5'(fence_reserve) + 5'(count) + 5'(fence_margin);
      atomic_ok[count] = atomic_available >= 5'(atomic_reserve) + 5'(count) + 5'(atomic_margin);
    end
    for (int count = 0; count <= 2 * SLOTS; count++) begin
      epoch_ok_single[count] = 7'(epoch_free) >= 7'(count) + 7'(epoch_margin) + 7'd4;
      epoch_ok_pair[count] = 7'(epoch_free) >= 7'(count) + 7'(epoch_margin) + 7'd8;
    end
  end

  // prepare next values with this cycle's returns
  // A fence credit comes back as soon as every epoch its fence waits for is complete.
  assign fence_kept = fences_clear ? 4'd0 : fence_waiting;

  always_comb begin
    for (int count = 0; count <= SLOTS; count++) begin
      store_next[count] = store_free - 7'(count) + store_return;
      fence_next[count] = fence_free - 4'(count) + (fence_waiting - fence_kept);
      atomic_next[count] = atomic_free - 4'(count) + 4'(atomic_return);
    end
    for (int count = 0; count <= 2 * SLOTS; count++) begin
      epoch_next[count] = epoch_free - 6'(count) + 6'(epoch_return);
    end
  end

  // decode the dispatch pins
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      takes_store[slot] = disp_valid[slot] && !disp_class[2*slot+1];
      takes_fence[slot] = disp_valid[slot] && disp_class[2*slot +: 2] == CLASS_FENCE;
      takes_atomic[slot] = disp_valid[slot] && disp_class[2*slot +: 2] == CLASS_ATOMIC;
      takes_row[slot] = disp_valid[slot] && disp_class[2*slot +: 2] != CLASS_STORE;
    end
  end

  // count dispatches per pool, one-hot, by pairs of slots
  always_comb begin
    store_count = (SLOTS+1)'(add_onehot(add_onehot(slot_onehot(takes_store[0], 1'b0), slot_onehot(takes_store[1], 1'b0)),
                                        add_onehot(slot_onehot(takes_store[2], 1'b0), slot_onehot(takes_store[3], 1'b0))));
    fence_count = (SLOTS+1)'(add_onehot(add_onehot(slot_onehot(takes_fence[0], 1'b0), slot_onehot(takes_fence[1], 1'b0)),
                                        add_onehot(slot_onehot(takes_fence[2], 1'b0), slot_onehot(takes_fence[3], 1'b0))));
    atomic_count = (SLOTS+1)'(add_onehot(add_onehot(slot_onehot(takes_atomic[0], 1'b0), slot_onehot(takes_atomic[1], 1'b0)),
                                         add_onehot(slot_onehot(takes_atomic[2], 1'b0), slot_onehot(takes_atomic[3], 1'b0))));
    row_count = add_onehot(add_onehot(slot_onehot(takes_row[0], takes_atomic[0]), slot_onehot(takes_row[1], takes_atomic[1])),
                           add_onehot(slot_onehot(takes_row[2], takes_atomic[2]), slot_onehot(takes_row[3], takes_atomic[3])));
  end

  // select the throttle
  assign hold_all = |takes_fence || fence_staged || !fences_clear;

  assign throttle_next[CLASS_STORE] = hold_all || !(|(store_count & store_ok));
  assign throttle_next[CLASS_RELEASE] = hold_all || !(|(store_count & store_ok)) || !(|(row_count & epoch_ok_single));
  assign throttle_next[CLASS_FENCE] = hold_all || !(|(fence_count & fence_ok)) || !(|(row_count & epoch_ok_single));
  assign throttle_next[CLASS_ATOMIC] = hold_all || !(|(atomic_count & atomic_ok)) || !(|(row_count & epoch_ok_pair));

  // select next pool values
  always_comb begin
    store_chosen = '0;
    fence_chosen = '0;
    atomic_chosen = '0;
    epoch_chosen = '0;
    for (int count = 0; count <= SLOTS; count++) begin
      store_chosen = store_chosen | (store_next[count] & {7{store_count[count]}});
      fence_chosen = fence_chosen | (fence_next[count] & {4{fence_count[count]}});
      atomic_chosen = atomic_chosen | (atomic_next[count] & {4{atomic_count[count]}});
    end
    for (int count = 0; count <= 2 * SLOTS; count++) begin
      epoch_chosen = epoch_chosen | (epoch_next[count] & {6{row_count[count]}});
    end
  end

  // select pool values after a reset
  // A reset restarts the pools full less this cycle's dispatch, because the
  // core can dispatch in the last cycle of rst_q low and the decode stage keeps
  // that dispatch.
  always_comb begin
    store_restart = '0;
    fence_restart = '0;
    atomic_restart = '0;
    epoch_restart = '0;
    for (int count = 0; count <= SLOTS; count++) begin
      store_restart = store_restart | (7'(STORE_CREDITS - count) & {7{store_count[count]}});
      fence_restart = fence_restart | (4'(FENCE_CREDITS - count) & {4{fence_count[count]}});
      atomic_restart = atomic_restart | (4'(ATOMIC_CREDITS - count) & {4{atomic_count[count]}});
    end
    for (int count = 0; count <= 2 * SLOTS; count++) begin
      epoch_restart = epoch_restart | (6'(EPOCH_ROWS - 1 - count) & {6{row_count[count]}});
    end
  end

  // update pools and throttle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_free <= store_restart;
      fence_free <= fence_restart;
      atomic_free <= atomic_restart;
      epoch_free <= epoch_restart;
      fence_waiting <= '0;
      throttle <= '1;
    end else begin
      store_free <= store_chosen;
      fence_free <= fence_chosen;
      atomic_free <= atomic_chosen;
      epoch_free <= epoch_chosen;
      fence_waiting <= fence_kept + fence_staged_count;
      throttle <= throttle_next;
    end
  end

endmodule
