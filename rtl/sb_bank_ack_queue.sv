// Store buffer bank acknowledge queue

module sb_bank_ack_queue
  import sb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [EPOCH_BITS-1:0] push_epoch,
  input  logic [COUNT_BITS-1:0] push_count,
  input  logic                  push_atomic,

  input  logic                  drain_ack,
  output logic                  acknowledged,

  output logic                  return_valid,
  output logic [EPOCH_BITS-1:0] return_epoch,
  output logic [COUNT_BITS-1:0] return_count,
  output logic                  return_atomic
);

  localparam int POINTER_BITS = $clog2(ACK_DEPTH);
  localparam int OWED_BITS = $clog2(ACK_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(ACK_DEPTH - 1);

  logic                    ack_q;
  logic [OWED_BITS-1:0]    owed;
  logic [OWED_BITS-1:0]    owed_after_ack;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [EPOCH_BITS-1:0]   slot_epoch [ACK_DEPTH];
  logic [COUNT_BITS-1:0]   slot_count [ACK_DEPTH];
  logic                    slot_atomic [ACK_DEPTH];

  // register the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= drain_ack;
    end
  end

  // ignore an acknowledge that is not owed
  assign acknowledged = ack_q & (owed != '0);

  // Count the acknowledge first, because push comes late from drain_ready.
  assign owed_after_ack = owed - OWED_BITS'(acknowledged);

  // store each transferred drain
  for (genvar i = 0; i < ACK_DEPTH; i++) begin : g_slot
    logic                  slot_clk;
    logic [EPOCH_BITS-1:0] epoch;
    logic [COUNT_BITS-1:0] count;
    logic                  atomic;

    sb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      epoch <= push_epoch;
      count <= push_count;
      atomic <= push_atomic;
    end

    assign slot_epoch[i] = epoch;
    assign slot_count[i] = count;
    assign slot_atomic[i] = atomic;
  end

  // advance pointers and owed count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      owed <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      if (acknowledged) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      owed <= push ? owed_after_ack + 1'b1 : owed_after_ack;
    end
  end

  // return the oldest owed drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= acknowledged;
    end
  end

  always_ff @(posedge clk) begin
    if (acknowledged) begin
      return_epoch <= slot_epoch[read_pointer];
      return_count <= slot_count[read_pointer];
      return_atomic <= slot_atomic[read_pointer];
    end
  end

endmodule
