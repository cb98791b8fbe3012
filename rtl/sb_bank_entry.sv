// Store buffer bank entry

module sb_bank_entry
  import sb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      write_enable,
  input  logic                      write_merge,
  input  logic [BANK_ADDR_BITS-1:0] write_addr,
  input  logic [EPOCH_BITS-1:0]     write_epoch,
  input  logic                      write_atomic,
  input  logic [MASK_BITS-1:0]      write_mask,
  input  logic [MASK_BITS-1:0]      write_parity,

  input  logic                      select,

  input  logic [BANK_ADDR_BITS-1:0] match_addr,
  input  logic [EPOCH_BITS-1:0]     match_epoch,
  output logic                      match,

  output logic [BANK_ADDR_BITS-1:0] addr,
  output logic [EPOCH_BITS-1:0]     epoch,
  output logic                      atomic,
  output logic [MASK_BITS-1:0]      mask,
  output logic [MASK_BITS-1:0]      parity,
  output logic [COUNT_BITS-1:0]     count
);

  logic gated_clk;
  logic mergeable;

  sb_clock_gate u_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Load address, epoch and kind on a merge as well. A merge has the same
  // granule and epoch, and never meets an atomic, which is alone in its
  // epoch, so one gate serves the entry.
  always_ff @(posedge gated_clk) begin
    addr <= write_addr;
    epoch <= write_epoch;
    atomic <= write_atomic;
    count <= write_merge ? count + 1'b1 : COUNT_BITS'(1);
    mask <= write_mask | (mask & {MASK_BITS{write_merge}});
  end

  // replace parity of written bytes
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < MASK_BITS; b++) begin
      if (write_mask[b]) begin
        parity[b] <= write_parity[b];
      end
    end
  end

  // track merge eligibility
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mergeable <= 1'b0;
    end else if (write_enable && !write_merge) begin
      mergeable <= 1'b1;
    end else if (select) begin
      mergeable <= 1'b0;
    end
  end

  // compare granule and epoch
  assign match = mergeable & !select & (addr == match_addr) & (epoch == match_epoch);

endmodule
