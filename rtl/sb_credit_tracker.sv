// Program-order tracker and order window

module sb_credit_tracker
  import sb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [SLOTS-1:0]                staged_store,
  input  logic [2*SLOTS-1:0]              staged_class,
  input  logic [8*SLOTS-1:0]              staged_tag,
  input  logic [3*SLOTS-1:0]              staged_offset,
  input  logic [2*SLOTS-1:0]              staged_position,
  input  logic [EPOCH_BITS-1:0]           open_epoch,

  input  logic [1:0]                      report_valid,

  output logic [ORDER_WINDOW-1:0]         order_valid,
  output logic [ORDER_WINDOW*EPOCH_BITS-1:0] order_epoch,
  output logic [2*ORDER_WINDOW-1:0]       order_kind,
  output logic                            oldest_valid,
  output logic [7:0]                      oldest_rob_tag
);

  // every store credit plus every atomic credit can be out at once
  localparam int DEPTH = STORE_CREDITS + ATOMIC_CREDITS;
  localparam int HELD_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_WIDTH = 8 + EPOCH_BITS + 2;

  typedef logic [ENTRY_WIDTH-1:0] entry_t;

  entry_t                    arrival [SLOTS];
  logic [2:0]                arrivals;
  logic [DEPTH-1:0]          write_base;
  logic [DEPTH-1:0]          read_base;
  logic [DEPTH-1:0]          write_enable;
  entry_t                    write_data [DEPTH];
  logic [DEPTH-1:0]          entry_clk;
  entry_t                    entry [DEPTH];
  entry_t                    queued [2];

  logic [HELD_BITS-1:0]      held;
  logic [2:0]                window_count;
  logic [HELD_BITS-1:0]      queued_count;
  logic [1:0]                queued_take;
  entry_t                    window [ORDER_WINDOW];
  logic [ORDER_WINDOW-1:0]   window_valid;

  // next state for each count of entries retired this cycle
  logic [HELD_BITS-1:0]      held_next [3];
  logic [2:0]                window_count_next [3];
  logic [DEPTH-1:0]          read_base_next [3];
  entry_t                    window_next [3][ORDER_WINDOW];
  logic [2:0]                retire_onehot;
  logic [HELD_BITS-1:0]      held_chosen;
  logic [DEPTH-1:0]          read_base_chosen;
  logic [ORDER_WINDOW-1:0]   window_valid_chosen;
  entry_t                    window_chosen [ORDER_WINDOW];

  // advance a one-hot pointer by 0 to 4 entries
  function automatic logic [DEPTH-1:0] advance(input logic [DEPTH-1:0] pointer, input logic [2:0] step);
    logic [DEPTH-1:0] result;
    result = '0;
    for (int shift = 0; shift <= SLOTS; shift++) begin
      if (step == 3'(shift)) begin
        result = DEPTH'({pointer, pointer} >> (DEPTH - shift));
      end
    end
    return result;
  endfunction

  // pack store-class slots in program order
  always_comb begin
    arrivals = '0;
    for (int position = 0; position < SLOTS; position++) begin
      arrival[position] = '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry_t packed_slot;
      packed_slot = {staged_tag[8*slot +: 8], open_epoch + EPOCH_BITS'(staged_offset[3*slot +: 3]),
                     staged_class[2*slot +: 2]};
      arrivals = arrivals + 3'(staged_store[slot]);
      for (int position = 0; position < SLOTS; position++) begin
        if (staged_store[slot] && staged_position[2*slot +: 2] == 2'(position)) begin
          arrival[position] = arrival[position] | packed_slot;
        end
      end
    end
  end

  // write arrivals at the tail
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_comb begin
      write_enable[index] = 1'b0;
      write_data[index] = '0;
      for (int position = 0; position < SLOTS; position++) begin
        if (write_base[(index - position + DEPTH) % DEPTH] && 3'(position) < arrivals) begin
          write_enable[index] = 1'b1;
          write_data[index] = write_data[index] | arrival[position];
        end
      end
    end

    entry_t stored;

    sb_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= write_data[index];
    end

    assign entry[index] = stored;
  end

  // read the two oldest entries behind the window
  always_comb begin
    queued[0] = '0;
    queued[1] = '0;
    for (int index = 0; index < DEPTH; index++) begin
      queued[0] = queued[0] | (entry[index] & {ENTRY_WIDTH{read_base[index]}});
      queued[1] = queued[1] | (entry[index] & {ENTRY_WIDTH{read_base[(index + DEPTH - 1) % DEPTH]}});
    end
  end

  // refill the window
  // Entries leave the window in the cycle they are reported, and the window takes the next
  // ones from the queue behind it, else straight from this cycle's arrivals. Reports come from
  // the top's register late in the cycle, so the window is prepared for 0, 1 and 2 reports and
  // the report only selects.
  assign window_count = held >= HELD_BITS'(ORDER_WINDOW) ? 3'(ORDER_WINDOW) : 3'(held);
  assign queued_count = held - HELD_BITS'(window_count);
  assign queued_take = queued_count >= HELD_BITS'(2) ? 2'd2 : 2'(queued_count);

  always_comb begin
    for (int retire = 0; retire < 3; retire++) begin
      logic [2:0] filled;
      held_next[retire] = held + HELD_BITS'(arrivals) - HELD_BITS'(retire);
      window_count_next[retire] = held_next[retire] >= HELD_BITS'(ORDER_WINDOW) ?
                                  3'(ORDER_WINDOW) : 3'(held_next[retire]);
      filled = window_count_next[retire] - window_count + 3'(retire);
      read_base_next[retire] = advance(read_base, filled);
      for (int position = 0; position < ORDER_WINDOW; position++) begin
        logic [2:0] source;
        logic [2:0] beyond;
        source = 3'(retire) + 3'(position);
        beyond = source - window_count;
        if (source < window_count) begin
          window_next[retire][position] = window[source[1:0]];
        end else if (beyond < 3'(queued_take)) begin
          window_next[retire][position] = queued[beyond[0]];
        end else begin
          window_next[retire][position] = arrival[2'(beyond - 3'(queued_take))];
        end
      end
    end
  end

  // select by the reports
  assign retire_onehot = {report_valid[1], report_valid[0] && !report_valid[1], !report_valid[0]};

  always_comb begin
    held_chosen = '0;
    read_base_chosen = '0;
    window_valid_chosen = '0;
    for (int position = 0; position < ORDER_WINDOW; position++) begin
      window_chosen[position] = '0;
    end
    for (int retire = 0; retire < 3; retire++) begin
      held_chosen = held_chosen | (held_next[retire] & {HELD_BITS{retire_onehot[retire]}});
      read_base_chosen = read_base_chosen | (read_base_next[retire] & {DEPTH{retire_onehot[retire]}});
      for (int position = 0; position < ORDER_WINDOW; position++) begin
        window_valid_chosen[position] = window_valid_chosen[position] |
                                        (window_count_next[retire] > 3'(position) && retire_onehot[retire]);
        window_chosen[position] = window_chosen[position] |
                                  (window_next[retire][position] & {ENTRY_WIDTH{retire_onehot[retire]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_base <= DEPTH'(1);
      read_base <= DEPTH'(1);
      held <= '0;
      window_valid <= '0;
      for (int position = 0; position < ORDER_WINDOW; position++) begin
        window[position] <= '0;
      end
    end else begin
      write_base <= advance(write_base, arrivals);
      read_base <= read_base_chosen;
      held <= held_chosen;
      window_valid <= window_valid_chosen;
      for (int position = 0; position < ORDER_WINDOW; position++) begin
        window[position] <= window_chosen[position];
      end
    end
  end

  // drive the window and the oldest tag
  always_comb begin
    for (int position = 0; position < ORDER_WINDOW; position++) begin
      order_valid[position] = window_valid[position];
      order_epoch[EPOCH_BITS*position +: EPOCH_BITS] = window[position][2 +: EPOCH_BITS];
      order_kind[2*position +: 2] = window[position][1:0];
    end
  end

  assign oldest_valid = window_valid[0];
  assign oldest_rob_tag = window[0][2+EPOCH_BITS +: 8];

endmodule
