// Commit input and steering

module sb_top_commit
  import sb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // commit pins
  input  logic                                   commit0_valid,
  input  logic [ADDR_BITS-1:0]                   commit0_addr,
  input  logic [DATA_BITS-1:0]                   commit0_data,
  input  logic [MASK_BITS-1:0]                   commit0_mask,
  input  logic                                   commit1_valid,
  input  logic [ADDR_BITS-1:0]                   commit1_addr,
  input  logic [DATA_BITS-1:0]                   commit1_data,
  input  logic [MASK_BITS-1:0]                   commit1_mask,
  output logic                                   commit_ready,

  // order window and commit report
  input  logic [ORDER_WINDOW*EPOCH_BITS-1:0]     order_epoch,
  input  logic [ORDER_WINDOW*2-1:0]              order_kind,
  output logic [1:0]                             report_valid,
  output logic [3:0]                             report_bank,

  // per-bank commit registers
  output logic [BANKS-1:0]                       cmt_valid,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]   cmt_addr,
  output logic [BANKS-1:0][DATA_BITS-1:0]        cmt_data,
  output logic [BANKS-1:0][MASK_BITS-1:0]        cmt_mask,
  output logic [BANKS-1:0][EPOCH_BITS-1:0]       cmt_epoch,
  output logic [BANKS-1:0][1:0]                  cmt_kind,
  output logic [BANKS-1:0]                       cmt_inject,

  // entry returns from the banks
  input  logic [BANKS-1:0]                       entry_freed,
  input  logic [BANKS-1:0]                       entry_merged,

  // parity injection
  input  logic [BANKS-1:0]                       inject_armed,
  output logic [BANKS-1:0]                       bank_commit
);

  localparam int FREE_BITS = $clog2(BANK_ENTRIES + 1);
  localparam logic [FREE_BITS-1:0] FREE_RESET = FREE_BITS'(BANK_ENTRIES);

  // Four commits can still reach one bank after a cycle ends: the pair in
  // the input register and a pair accepted in the next cycle.
  localparam logic [FREE_BITS-1:0] FREE_NEEDED = FREE_BITS'(4);

  logic                       capture0;
  logic                       capture1;
  logic                       pair_same_bank;
  logic                       gated_clk0;
  logic                       gated_clk1;

  logic [1:0]                 held_valid;
  logic                       held_same_bank;
  logic [ADDR_BITS-1:0]       held_addr0;
  logic [DATA_BITS-1:0]       held_data0;
  logic [MASK_BITS-1:0]       held_mask0;
  logic [ADDR_BITS-1:0]       held_addr1;
  logic [DATA_BITS-1:0]       held_data1;
  logic [MASK_BITS-1:0]       held_mask1;

  logic                       send0;
  logic                       send1;
  logic                       younger_waits;
  logic [1:0]                 bank0;
  logic [1:0]                 bank1;
  logic [1:0]                 window_offset;
  logic [1:0]                 window_index1;
  logic [EPOCH_BITS-1:0]      epoch0;
  logic [EPOCH_BITS-1:0]      epoch1;
  logic [1:0]                 kind0;
  logic [1:0]                 kind1;

  logic [BANKS-1:0]           take0;
  logic [BANKS-1:0]           take1;
  logic [BANKS-1:0]           steer;
  logic [BANKS-1:0]           bank_clk;

  logic [BANKS-1:0][FREE_BITS-1:0] free_count;
  logic [BANKS-1:0][FREE_BITS-1:0] free_next;
  logic [BANKS-1:0]           bank_room;

  // accept from the pins
  assign capture0 = commit0_valid & commit_ready;
  assign capture1 = commit1_valid & commit_ready;
  assign pair_same_bank = commit0_addr[1:0] == commit1_addr[1:0];

  // input register valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 2'b00;
      held_same_bank <= 1'b0;
    end else if (capture0) begin
      held_valid <= {commit1_valid, 1'b1};
      held_same_bank <= commit1_valid & pair_same_bank;
    end else begin
      held_valid <= {younger_waits, 1'b0};
      held_same_bank <= 1'b0;
    end
  end

  // input register payload
  sb_clock_gate u_input_gate0 (
    .clk       (clk),
    .enable    (capture0),
    .scan_en   (scan_en),
    .gated_clk (gated_clk0)
  );

  sb_clock_gate u_input_gate1 (
    .clk       (clk),
    .enable    (capture1),
    .scan_en   (scan_en),
    .gated_clk (gated_clk1)
  );

  always_ff @(posedge gated_clk0) begin
    held_addr0 <= commit0_addr;
    held_data0 <= commit0_data;
    held_mask0 <= commit0_mask;
  end

  always_ff @(posedge gated_clk1) begin
    held_addr1 <= commit1_addr;
    held_data1 <= commit1_data;
    held_mask1 <= commit1_mask;
  end

  // send the older first, the younger of a same-bank pair a cycle later
  assign younger_waits = held_valid[0] & held_valid[1] & held_same_bank;
  assign send0 = held_valid[0];
  assign send1 = held_valid[1] & ~younger_waits;
  assign bank0 = held_addr0[1:0];
  assign bank1 = held_addr1[1:0];

  // tag from the order window, past the commits reported this cycle
  assign window_offset = {1'b0, report_valid[0]} + {1'b0, report_valid[1]};
  assign window_index1 = window_offset + {1'b0, send0};
  assign epoch0 = order_epoch[window_offset*EPOCH_BITS +: EPOCH_BITS];
  assign epoch1 = order_epoch[window_index1*EPOCH_BITS +: EPOCH_BITS];
  assign kind0 = order_kind[window_offset*2 +: 2];
  assign kind1 = order_kind[window_index1*2 +: 2];

  // report to the credit manager
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 2'b00;
    end else begin
      report_valid <= {send0 & send1, send0 | send1};
    end
  end

  always_ff @(posedge clk) begin
    report_bank[1:0] <= send0 ? bank0 : bank1;
    report_bank[3:2] <= bank1;
  end

  // steer to the banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign take0[b] = send0 & (bank0 == 2'(b));
    assign take1[b] = send1 & (bank1 == 2'(b));
    assign steer[b] = take0[b] | take1[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmt_valid[b] <= 1'b0;
      end else begin
        cmt_valid[b] <= steer[b];
      end
    end

    sb_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (steer[b]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[b])
    );

    logic [BANK_ADDR_BITS-1:0] addr;
    logic [DATA_BITS-1:0]      data;
    logic [MASK_BITS-1:0]      mask;
    logic [EPOCH_BITS-1:0]     epoch;
    logic [1:0]                kind;
    logic                      inject;

    always_ff @(posedge bank_clk[b]) begin
      addr <= take0[b] ? held_addr0[ADDR_BITS-1:2] : held_addr1[ADDR_BITS-1:2];
      data <= take0[b] ? held_data0 : held_data1;
      mask <= take0[b] ? held_mask0 : held_mask1;
      epoch <= take0[b] ? epoch0 : epoch1;
      kind <= take0[b] ? kind0 : kind1;
      inject <= inject_armed[b];
    end

    assign cmt_addr[b] = addr;
    assign cmt_data[b] = data;
    assign cmt_mask[b] = mask;
    assign cmt_epoch[b] = epoch;
    assign cmt_kind[b] = kind;
    assign cmt_inject[b] = inject;

    // count free entries
    // The count moves by -1 to +2 in a cycle. Every outcome and its room
    // test are formed from the register, and the late steering and return
    // terms only select among them, to keep adders off the ready path.
    always_comb begin
      case ({steer[b], entry_freed[b], entry_merged[b]})
        3'b100: begin
          free_next[b] = free_count[b] - FREE_BITS'(1);
          bank_room[b] = free_count[b] >= FREE_NEEDED + FREE_BITS'(1);
        end
        3'b001, 3'b010, 3'b111: begin
          free_next[b] = free_count[b] + FREE_BITS'(1);
          bank_room[b] = free_count[b] >= FREE_NEEDED - FREE_BITS'(1);
        end
        3'b011: begin
          free_next[b] = free_count[b] + FREE_BITS'(2);
          bank_room[b] = free_count[b] >= FREE_NEEDED - FREE_BITS'(2);
        end
        default: begin
          free_next[b] = free_count[b];
          bank_room[b] = free_count[b] >= FREE_NEEDED;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count[b] <= FREE_RESET;
      end else begin
        free_count[b] <= free_next[b];
      end
    end
  end

  assign bank_commit = steer;

  // ready for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ready <= 1'b1;
    end else begin
      commit_ready <= (&bank_room) & ~(capture0 & commit1_valid & pair_same_bank);
    end
  end

endmodule
