// Store buffer bank

module sb_bank
  import sb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cmt_valid,
  input  logic [BANK_ADDR_BITS-1:0] cmt_addr,
  input  logic [DATA_BITS-1:0]      cmt_data,
  input  logic [MASK_BITS-1:0]      cmt_mask,
  input  logic [EPOCH_BITS-1:0]     cmt_epoch,
  input  logic [1:0]                cmt_kind,
  input  logic                      cmt_inject,

  output logic                      entry_freed,
  output logic                      entry_merged,

  output logic                      drain_valid,
  input  logic                      drain_ready,
  output logic [BANK_ADDR_BITS-1:0] drain_addr,
  output logic [DATA_BITS-1:0]      drain_data,
  output logic [MASK_BITS-1:0]      drain_mask,
  input  logic                      drain_ack,

  output logic                      return_valid,
  output logic [EPOCH_BITS-1:0]     return_epoch,
  output logic [COUNT_BITS-1:0]     return_count,
  output logic                      return_atomic,

  input  logic [EPOCH_BITS-1:0]     drain_epoch,
  input  logic                      drain_epoch_closed,
  input  logic [WATERMARK_BITS-1:0] drain_watermark,

  output logic                      parity_error,

  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int ROWS = BANK_ENTRIES;
  localparam int ROW_BITS = ENTRY_BITS;
  localparam int RAM_ROW_BITS = 6;
  localparam int HALF_BITS = DATA_BITS / 2;
  localparam int WAITING_BITS = $clog2(BANK_ENTRIES + 1);
  localparam int UNACKED_BITS = $clog2(ACK_DEPTH + 1);
  localparam int HISTORY_BITS = AGE_LIMIT - 1;
  localparam int SURPLUS_BITS = $clog2(BANK_ENTRIES + AGE_LIMIT) + 1;
  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(ROWS - 1);

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return (row == LAST_ROW) ? '0 : row + 1'b1;
  endfunction

  // match stage
  logic                      match_valid;
  logic [BANK_ADDR_BITS-1:0] match_addr;
  logic [DATA_BITS-1:0]      match_data;
  logic [MASK_BITS-1:0]      match_mask;
  logic [EPOCH_BITS-1:0]     match_epoch;
  logic                      match_atomic;
  logic                      match_inject;
  logic [MASK_BITS-1:0]      match_parity;
  logic [ROWS-1:0]           entry_match;
  logic [ROW_BITS-1:0]       entry_hit_row;
  logic                      write_match;
  logic                      hit;
  logic [ROW_BITS-1:0]       hit_row;
  logic [ROW_BITS-1:0]       tail_row;
  logic [ROW_BITS-1:0]       allocation_row;

  // write stage
  logic                      write_valid;
  logic                      write_merge;
  logic                      allocate;
  logic [ROW_BITS-1:0]       write_row;
  logic [BANK_ADDR_BITS-1:0] write_addr;
  logic [DATA_BITS-1:0]      write_data;
  logic [MASK_BITS-1:0]      write_mask;
  logic [MASK_BITS-1:0]      write_parity;
  logic [EPOCH_BITS-1:0]     write_epoch;
  logic                      write_atomic;
  logic [DATA_BITS-1:0]      write_bit_mask;

  // entries
  logic [BANK_ADDR_BITS-1:0] entry_addr [ROWS];
  logic [EPOCH_BITS-1:0]     entry_epoch [ROWS];
  logic                      entry_atomic [ROWS];
  logic [MASK_BITS-1:0]      entry_mask [ROWS];
  logic [MASK_BITS-1:0]      entry_parity [ROWS];
  logic [COUNT_BITS-1:0]     entry_count [ROWS];

  // drain selection
  logic [EPOCH_BITS-1:0]     drain_epoch_q;
  logic                      drain_closed_q;
  logic [WATERMARK_BITS-1:0] watermark_q;
  logic [WAITING_BITS-1:0]   waiting_count;
  logic [UNACKED_BITS-1:0]   unacked_count;
  logic [HISTORY_BITS-1:0]   allocation_history;
  logic signed [SURPLUS_BITS-1:0] aged_surplus;
  logic [ROW_BITS-1:0]       select_row;
  logic [ROW_BITS-1:0]       select_next_row;
  logic [EPOCH_BITS-1:0]     select_next_epoch;
  logic [EPOCH_BITS-1:0]     select_epoch;
  logic [WAITING_BITS-1:0]   waiting_base;
  logic [UNACKED_BITS-1:0]   unacked_base;
  logic signed [SURPLUS_BITS-1:0] aged_base;
  logic                      select;
  logic                      acknowledged;

  // read and data stages
  logic [ROW_BITS-1:0]       issue_row;
  logic                      issue;
  logic                      read_valid;
  logic [ROW_BITS-1:0]       read_row;
  logic [MASK_BITS-1:0]      read_mask;
  logic [MASK_BITS-1:0]      read_stored_parity;
  logic                      data_valid;
  logic [ROW_BITS-1:0]       data_row;
  logic [MASK_BITS-1:0]      check_mask;
  logic [MASK_BITS-1:0]      check_parity;
  logic [BANK_ADDR_BITS-1:0] data_addr;
  logic [EPOCH_BITS-1:0]     data_epoch;
  logic [COUNT_BITS-1:0]     data_count;
  logic                      data_atomic;
  logic [DATA_BITS-1:0]      read_data;
  logic [MASK_BITS-1:0]      read_parity;
  logic                      data_parity_bad;

  // drain output stage
  logic                      load;
  logic                      discard;
  logic                      transfer;
  logic [EPOCH_BITS-1:0]     drain_store_epoch;
  logic [COUNT_BITS-1:0]     drain_store_count;
  logic                      drain_store_atomic;
  logic                      drain_parity_bad;

  assign scan_out = '0;

  // register the commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= cmt_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_addr <= cmt_addr;
    match_data <= cmt_data;
    match_mask <= cmt_mask;
    match_epoch <= cmt_epoch;
    match_atomic <= (cmt_kind == CLASS_ATOMIC);
    match_inject <= cmt_inject;
  end

  // compute byte parity
  always_comb begin
    for (int b = 0; b < MASK_BITS; b++) begin
      match_parity[b] = (^match_data[8*b +: 8]) ^ match_inject;
    end
  end

  // Match the allocation still in the write stage as well, so that stores to
  // one granule in consecutive cycles share an entry. Neither match may take
  // the entry whose drain is selected in this cycle.
  assign write_match = write_valid & (write_addr == match_addr) & (write_epoch == match_epoch)
                     & !(select & (write_row == select_row));

  // encode the matching entry
  always_comb begin
    entry_hit_row = '0;
    for (int k = 0; k < ROWS; k++) begin
      if (entry_match[k]) begin
        entry_hit_row = entry_hit_row | ROW_BITS'(k);
      end
    end
  end

  // An atomic is alone in its epoch, so the epoch compare alone keeps it
  // from coalescing.
  assign hit = write_match | (|entry_match);
  assign hit_row = write_match ? write_row : entry_hit_row;

  // The tail advances in the write stage, off the match path. An allocation
  // still in the write stage holds tail_row, so a new one takes the next row.
  assign allocation_row = allocate ? next_row(tail_row) : tail_row;

  // allocate or merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_merge <= 1'b0;
      tail_row <= '0;
    end else begin
      write_valid <= match_valid;
      write_merge <= match_valid & hit;
      if (allocate) begin
        tail_row <= next_row(tail_row);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_row <= hit ? hit_row : allocation_row;
    write_addr <= match_addr;
    write_data <= match_data;
    write_mask <= match_mask;
    write_parity <= match_parity;
    write_epoch <= match_epoch;
    write_atomic <= match_atomic;
  end

  assign allocate = write_valid & !write_merge;
  assign entry_merged = write_merge;

  // entry flops
  for (genvar k = 0; k < ROWS; k++) begin : g_entry
    sb_bank_entry u_entry (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_valid && (write_row == ROW_BITS'(k))),
      .write_merge  (write_merge),
      .write_addr   (write_addr),
      .write_epoch  (write_epoch),
      .write_atomic (write_atomic),
      .write_mask   (write_mask),
      .write_parity (write_parity),
      .select       (select && (select_row == ROW_BITS'(k))),
      .match_addr   (match_addr),
      .match_epoch  (match_epoch),
      .match        (entry_match[k]),
      .addr         (entry_addr[k]),
      .epoch        (entry_epoch[k]),
      .atomic       (entry_atomic[k]),
      .mask         (entry_mask[k]),
      .parity       (entry_parity[k]),
      .count        (entry_count[k])
    );
  end

  // expand the byte mask
  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      write_bit_mask[i] = write_mask[i / 8];
    end
  end

  // Every input of both memories comes straight from a register. The read
  // row is always a selected entry, which no write can reach.
  sb_data_ram u_data_lo (
    .clk          (clk),
    .write_enable (write_valid),
    .write_row    (RAM_ROW_BITS'(write_row)),
    .write_data   (write_data[HALF_BITS-1:0]),
    .write_mask   (write_bit_mask[HALF_BITS-1:0]),
    .read_enable  (read_valid),
    .read_row     (RAM_ROW_BITS'(read_row)),
    .read_data    (read_data[HALF_BITS-1:0])
  );

  sb_data_ram u_data_hi (
    .clk          (clk),
    .write_enable (write_valid),
    .write_row    (RAM_ROW_BITS'(write_row)),
    .write_data   (write_data[DATA_BITS-1:HALF_BITS]),
    .write_mask   (write_bit_mask[DATA_BITS-1:HALF_BITS]),
    .read_enable  (read_valid),
    .read_row     (RAM_ROW_BITS'(read_row)),
    .read_data    (read_data[DATA_BITS-1:HALF_BITS])
  );

  // register the drain controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_epoch_q <= '0;
      drain_closed_q <= 1'b0;
      watermark_q <= WATERMARK_BITS'(WATERMARK_RESET);
    end else begin
      drain_epoch_q <= drain_epoch;
      drain_closed_q <= drain_epoch_closed;
      watermark_q <= drain_watermark;
    end
  end

  // Keep the epoch of the entry at select_row in a register, so that the
  // select does not wait for a read of the entries. It is loaded from the
  // next row on a select, or from an allocation into the select row, which
  // happens only when no entry waits.
  assign select_next_row = next_row(select_row);

  always_comb begin
    select_next_epoch = '0;
    for (int k = 0; k < ROWS; k++) begin
      if (select_next_row == ROW_BITS'(k)) begin
        select_next_epoch = select_next_epoch | entry_epoch[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      select_epoch <= (allocate && write_row == select_next_row) ? write_epoch : select_next_epoch;
    end else if (allocate && write_row == select_row) begin
      select_epoch <= write_epoch;
    end
  end

  // Select the oldest waiting entry. The age surplus counts allocations made
  // AGE_LIMIT or more cycles ago less selections, so it is positive exactly
  // when the entry at select_row is that old.
  assign select = (waiting_count != '0)
                & (select_epoch == drain_epoch_q)
                & ((waiting_count >= WAITING_BITS'(watermark_q)) | drain_closed_q | (aged_surplus > 0))
                & (unacked_count < UNACKED_BITS'(ACK_DEPTH));

  // update the counters
  assign waiting_base = waiting_count + WAITING_BITS'(allocate);
  assign unacked_base = unacked_count - UNACKED_BITS'(acknowledged);
  assign aged_base = aged_surplus + SURPLUS_BITS'(allocation_history[HISTORY_BITS-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_row <= '0;
      waiting_count <= '0;
      unacked_count <= '0;
      allocation_history <= '0;
      aged_surplus <= '0;
    end else begin
      if (select) begin
        select_row <= select_next_row;
      end
      waiting_count <= select ? waiting_base - 1'b1 : waiting_base;
      unacked_count <= select ? unacked_base + 1'b1 : unacked_base;
      allocation_history <= {allocation_history[HISTORY_BITS-2:0], allocate};
      aged_surplus <= select ? aged_base - SURPLUS_BITS'(1) : aged_base;
    end
  end

  // Issue reads in drain order. A read that reaches a full output register is
  // dropped with the read behind it, and the rows are read again from the
  // dropped one, because the selected entries keep their data until they drain.
  assign transfer = drain_valid & drain_ready;
  assign discard = data_valid & drain_valid & !drain_ready;
  assign load = data_valid & !discard;
  assign issue = (issue_row != select_row) | select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_row <= '0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (discard) begin
        issue_row <= data_row;
      end else if (issue) begin
        issue_row <= next_row(issue_row);
      end
      read_valid <= issue & !discard;
      data_valid <= read_valid & !discard;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= issue_row;
    data_row <= read_row;
    check_mask <= read_mask;
    check_parity <= read_stored_parity;
  end

  // Take mask and parity for the check in the read stage, to keep the entry
  // select off the path from the memory outputs.
  always_comb begin
    read_mask = '0;
    read_stored_parity = '0;
    for (int k = 0; k < ROWS; k++) begin
      if (read_row == ROW_BITS'(k)) begin
        read_mask = read_mask | entry_mask[k];
        read_stored_parity = read_stored_parity | entry_parity[k];
      end
    end
  end

  // read the entry at the data row
  always_comb begin
    data_addr = '0;
    data_epoch = '0;
    data_count = '0;
    data_atomic = 1'b0;
    for (int k = 0; k < ROWS; k++) begin
      if (data_row == ROW_BITS'(k)) begin
        data_addr = data_addr | entry_addr[k];
        data_epoch = data_epoch | entry_epoch[k];
        data_count = data_count | entry_count[k];
        data_atomic = data_atomic | entry_atomic[k];
      end
    end
  end

  // check parity of the masked bytes
  always_comb begin
    for (int b = 0; b < MASK_BITS; b++) begin
      read_parity[b] = ^read_data[8*b +: 8];
    end
  end

  assign data_parity_bad = |(check_mask & (check_parity ^ read_parity));

  // drain output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      entry_freed <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      drain_valid <= data_valid | (drain_valid & !drain_ready);
      entry_freed <= transfer;
      parity_error <= transfer & drain_parity_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      drain_addr <= data_addr;
      drain_data <= read_data;
      drain_mask <= check_mask;
      drain_store_epoch <= data_epoch;
      drain_store_count <= data_count;
      drain_store_atomic <= data_atomic;
      drain_parity_bad <= data_parity_bad;
    end
  end

  // owed acknowledges and returns
  sb_bank_ack_queue u_ack_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (transfer),
    .push_epoch    (drain_store_epoch),
    .push_count    (drain_store_count),
    .push_atomic   (drain_store_atomic),
    .drain_ack     (drain_ack),
    .acknowledged  (acknowledged),
    .return_valid  (return_valid),
    .return_epoch  (return_epoch),
    .return_count  (return_count),
    .return_atomic (return_atomic)
  );

endmodule
