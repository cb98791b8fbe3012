// Store buffer top

module sb_top
  import sb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // dispatch
  input  logic [SLOTS-1:0]           disp_valid,
  input  logic [2*SLOTS-1:0]         disp_class,
  input  logic [8*SLOTS-1:0]         disp_rob_tag,
  output logic [3:0]                 disp_throttle,

  // commit
  input  logic                       commit0_valid,
  output logic                       commit0_ready,
  input  logic [ADDR_BITS-1:0]       commit0_addr,
  input  logic [DATA_BITS-1:0]       commit0_data,
  input  logic [MASK_BITS-1:0]       commit0_mask,
  input  logic                       commit1_valid,
  output logic                       commit1_ready,
  input  logic [ADDR_BITS-1:0]       commit1_addr,
  input  logic [DATA_BITS-1:0]       commit1_data,
  input  logic [MASK_BITS-1:0]       commit1_mask,

  // drain 0
  output logic                       drain0_valid,
  input  logic                       drain0_ready,
  output logic [ADDR_BITS-1:0]       drain0_addr,
  output logic [DATA_BITS-1:0]       drain0_data,
  output logic [MASK_BITS-1:0]       drain0_mask,
  input  logic                       drain0_ack,

  // drain 1
  output logic                       drain1_valid,
  input  logic                       drain1_ready,
  output logic [ADDR_BITS-1:0]       drain1_addr,
  output logic [DATA_BITS-1:0]       drain1_data,
  output logic [MASK_BITS-1:0]       drain1_mask,
  input  logic                       drain1_ack,

  // drain 2
  output logic                       drain2_valid,
  input  logic                       drain2_ready,
  output logic [ADDR_BITS-1:0]       drain2_addr,
  output logic [DATA_BITS-1:0]       drain2_data,
  output logic [MASK_BITS-1:0]       drain2_mask,
  input  logic                       drain2_ack,

  // drain 3
  output logic                       drain3_valid,
  input  logic                       drain3_ready,
  output logic [ADDR_BITS-1:0]       drain3_addr,
  output logic [DATA_BITS-1:0]       drain3_data,
  output logic [MASK_BITS-1:0]       drain3_mask,
  input  logic                       drain3_ack,

  // register ring
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic [7:0]                 ring_in,
  output logic [7:0]                 ring_out,

  // scan
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  logic                                 rst_q;
  logic                                 port_enable;

  logic [3:0]                           credit_throttle;
  logic [ORDER_WINDOW-1:0]              order_valid;
  logic [ORDER_WINDOW*EPOCH_BITS-1:0]   order_epoch;
  logic [ORDER_WINDOW*2-1:0]            order_kind;
  logic [1:0]                           report_valid;
  logic [3:0]                           report_bank;
  logic [EPOCH_BITS-1:0]                drain_epoch;
  logic                                 drain_epoch_closed;
  logic [6:0]                           store_reserve;
  logic [2:0]                           fence_reserve;
  logic [2:0]                           atomic_reserve;
  logic                                 oldest_valid;
  logic [7:0]                           oldest_rob_tag;

  logic                                 commit_ready;
  logic [BANKS-1:0]                     cmt_valid;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] cmt_addr;
  logic [BANKS-1:0][DATA_BITS-1:0]      cmt_data;
  logic [BANKS-1:0][MASK_BITS-1:0]      cmt_mask;
  logic [BANKS-1:0][EPOCH_BITS-1:0]     cmt_epoch;
  logic [BANKS-1:0][1:0]                cmt_kind;
  logic [BANKS-1:0]                     cmt_inject;
  logic [BANKS-1:0]                     entry_freed;
  logic [BANKS-1:0]                     entry_merged;
  logic [BANKS-1:0]                     bank_commit;
  logic [BANKS-1:0]                     inject_armed;

  logic [BANKS-1:0]                     bank_drain_valid;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_drain_addr;
  logic [BANKS-1:0]                     return_valid;
  logic [BANKS*EPOCH_BITS-1:0]          return_epoch;
  logic [BANKS*COUNT_BITS-1:0]          return_count;
  logic [BANKS-1:0]                     return_atomic;
  logic [BANKS-1:0]                     parity_error;
  logic [WATERMARK_BITS-1:0]            drain_watermark;

  logic                                 ring_request;
  logic [5:0]                           ring_address;
  logic                                 ring_write;
  logic [7:0]                           ring_write_data;
  logic                                 core_ack;
  logic [7:0]                           core_read_data;

  // register the core reset
  // port_enable is a second copy of rst_q for the output gates alone, so
  // that the delay of the reset tree stays off the 500 ps and 625 ps output
  // paths.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    port_enable <= rst_n;
  end

  // gate the handshake outputs during reset
  assign disp_throttle = credit_throttle | {4{~port_enable}};
  assign commit0_ready = commit_ready & port_enable;
  assign commit1_ready = commit_ready & port_enable;
  assign drain0_valid = bank_drain_valid[0] & port_enable;
  assign drain1_valid = bank_drain_valid[1] & port_enable;
  assign drain2_valid = bank_drain_valid[2] & port_enable;
  assign drain3_valid = bank_drain_valid[3] & port_enable;

  // drive the interleave bits of the drain addresses
  assign drain0_addr = {bank_drain_addr[0], 2'd0};
  assign drain1_addr = {bank_drain_addr[1], 2'd1};
  assign drain2_addr = {bank_drain_addr[2], 2'd2};
  assign drain3_addr = {bank_drain_addr[3], 2'd3};

  // leave the top's own chains to the flow
  assign scan_out[TOP_SCAN_CHAINS-1:5*SCAN_CHAINS] = '0;

  // credit manager
  sb_credit u_credit (
    .clk                (clk),
    .rst_n              (rst_q),
    .disp_valid         (disp_valid),
    .disp_class         (disp_class),
    .disp_rob_tag       (disp_rob_tag),
    .disp_throttle      (credit_throttle),
    .order_valid        (order_valid),
    .order_epoch        (order_epoch),
    .order_kind         (order_kind),
    .report_valid       (report_valid),
    .report_bank        (report_bank),
    .return_valid       (return_valid),
    .return_epoch       (return_epoch),
    .return_count       (return_count),
    .return_atomic      (return_atomic),
    .drain_epoch        (drain_epoch),
    .drain_epoch_closed (drain_epoch_closed),
    .store_reserve      (store_reserve),
    .fence_reserve      (fence_reserve),
    .atomic_reserve     (atomic_reserve),
    .oldest_valid       (oldest_valid),
    .oldest_rob_tag     (oldest_rob_tag),
    .scan_en            (scan_en),
    .scan_in            (scan_in[4*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out           (scan_out[4*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // commit input, tagging and steering
  sb_top_commit u_commit (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .commit0_valid (commit0_valid),
    .commit0_addr  (commit0_addr),
    .commit0_data  (commit0_data),
    .commit0_mask  (commit0_mask),
    .commit1_valid (commit1_valid),
    .commit1_addr  (commit1_addr),
    .commit1_data  (commit1_data),
    .commit1_mask  (commit1_mask),
    .commit_ready  (commit_ready),
    .order_epoch   (order_epoch),
    .order_kind    (order_kind),
    .report_valid  (report_valid),
    .report_bank   (report_bank),
    .cmt_valid     (cmt_valid),
    .cmt_addr      (cmt_addr),
    .cmt_data      (cmt_data),
    .cmt_mask      (cmt_mask),
    .cmt_epoch     (cmt_epoch),
    .cmt_kind      (cmt_kind),
    .cmt_inject    (cmt_inject),
    .entry_freed   (entry_freed),
    .entry_merged  (entry_merged),
    .inject_armed  (inject_armed),
    .bank_commit   (bank_commit)
  );

  // bank 0
  sb_bank u_bank0 (
    .clk                (clk),
    .rst_n              (rst_q),
    .cmt_valid          (cmt_valid[0]),
    .cmt_addr           (cmt_addr[0]),
    .cmt_data           (cmt_data[0]),
    .cmt_mask           (cmt_mask[0]),
    .cmt_epoch          (cmt_epoch[0]),
    .cmt_kind           (cmt_kind[0]),
    .cmt_inject         (cmt_inject[0]),
    .entry_freed        (entry_freed[0]),
    .entry_merged       (entry_merged[0]),
    .drain_valid        (bank_drain_valid[0]),
    .drain_ready        (drain0_ready),
    .drain_addr         (bank_drain_addr[0]),
    .drain_data         (drain0_data),
    .drain_mask         (drain0_mask),
    .drain_ack          (drain0_ack),
    .return_valid       (return_valid[0]),
    .return_epoch       (return_epoch[0*EPOCH_BITS +: EPOCH_BITS]),
    .return_count       (return_count[0*COUNT_BITS +: COUNT_BITS]),
    .return_atomic      (return_atomic[0]),
    .drain_epoch        (drain_epoch),
    .drain_epoch_closed (drain_epoch_closed),
    .drain_watermark    (drain_watermark),
    .parity_error       (parity_error[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out           (scan_out[0*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // bank 1
  sb_bank u_bank1 (
    .clk                (clk),
    .rst_n              (rst_q),
    .cmt_valid          (cmt_valid[1]),
    .cmt_addr           (cmt_addr[1]),
    .cmt_data           (cmt_data[1]),
    .cmt_mask           (cmt_mask[1]),
    .cmt_epoch          (cmt_epoch[1]),
    .cmt_kind           (cmt_kind[1]),
    .cmt_inject         (cmt_inject[1]),
    .entry_freed        (entry_freed[1]),
    .entry_merged       (entry_merged[1]),
    .drain_valid        (bank_drain_valid[1]),
    .drain_ready        (drain1_ready),
    .drain_addr         (bank_drain_addr[1]),
    .drain_data         (drain1_data),
    .drain_mask         (drain1_mask),
    .drain_ack          (drain1_ack),
    .return_valid       (return_valid[1]),
    .return_epoch       (return_epoch[1*EPOCH_BITS +: EPOCH_BITS]),
    .return_count       (return_count[1*COUNT_BITS +: COUNT_BITS]),
    .return_atomic      (return_atomic[1]),
    .drain_epoch        (drain_epoch),
    .drain_epoch_closed (drain_epoch_closed),
    .drain_watermark    (drain_watermark),
    .parity_error       (parity_error[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out           (scan_out[1*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // bank 2
  sb_bank u_bank2 (
    .clk                (clk),
    .rst_n              (rst_q),
    .cmt_valid          (cmt_valid[2]),
    .cmt_addr           (cmt_addr[2]),
    .cmt_data           (cmt_data[2]),
    .cmt_mask           (cmt_mask[2]),
    .cmt_epoch          (cmt_epoch[2]),
    .cmt_kind           (cmt_kind[2]),
    .cmt_inject         (cmt_inject[2]),
    .entry_freed        (entry_freed[2]),
    .entry_merged       (entry_merged[2]),
    .drain_valid        (bank_drain_valid[2]),
    .drain_ready        (drain2_ready),
    .drain_addr         (bank_drain_addr[2]),
    .drain_data         (drain2_data),
    .drain_mask         (drain2_mask),
    .drain_ack          (drain2_ack),
    .return_valid       (return_valid[2]),
    .return_epoch       (return_epoch[2*EPOCH_BITS +: EPOCH_BITS]),
    .return_count       (return_count[2*COUNT_BITS +: COUNT_BITS]),
    .return_atomic      (return_atomic[2]),
    .drain_epoch        (drain_epoch),
    .drain_epoch_closed (drain_epoch_closed),
    .drain_watermark    (drain_watermark),
    .parity_error       (parity_error[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out           (scan_out[2*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // bank 3
  sb_bank u_bank3 (
    .clk                (clk),
    .rst_n              (rst_q),
    .cmt_valid          (cmt_valid[3]),
    .cmt_addr           (cmt_addr[3]),
    .cmt_data           (cmt_data[3]),
    .cmt_mask           (cmt_mask[3]),
    .cmt_epoch          (cmt_epoch[3]),
    .cmt_kind           (cmt_kind[3]),
    .cmt_inject         (cmt_inject[3]),
    .entry_freed        (entry_freed[3]),
    .entry_merged       (entry_merged[3]),
    .drain_valid        (bank_drain_valid[3]),
    .drain_ready        (drain3_ready),
    .drain_addr         (bank_drain_addr[3]),
    .drain_data         (drain3_data),
    .drain_mask         (drain3_mask),
    .drain_ack          (drain3_ack),
    .return_valid       (return_valid[3]),
    .return_epoch       (return_epoch[3*EPOCH_BITS +: EPOCH_BITS]),
    .return_count       (return_count[3*COUNT_BITS +: COUNT_BITS]),
    .return_atomic      (return_atomic[3]),
    .drain_epoch        (drain_epoch),
    .drain_epoch_closed (drain_epoch_closed),
    .drain_watermark    (drain_watermark),
    .parity_error       (parity_error[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out           (scan_out[3*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // ring node
  sb_top_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .ring_request    (ring_request),
    .ring_address    (ring_address),
    .ring_write      (ring_write),
    .ring_write_data (ring_write_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data)
  );

  // register file
  sb_top_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_q),
    .ring_request    (ring_request),
    .ring_address    (ring_address),
    .ring_write      (ring_write),
    .ring_write_data (ring_write_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data),
    .store_reserve   (store_reserve),
    .fence_reserve   (fence_reserve),
    .atomic_reserve  (atomic_reserve),
    .oldest_valid    (oldest_valid),
    .oldest_rob_tag  (oldest_rob_tag),
    .drain_watermark (drain_watermark),
    .parity_error    (parity_error),
    .inject_armed    (inject_armed),
    .bank_commit     (bank_commit)
  );

endmodule
