// Ring register file, core side

module sb_top_registers
  import sb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // crossing from the ring clock
  input  logic                      ring_request,
  input  logic [5:0]                ring_address,
  input  logic                      ring_write,
  input  logic [7:0]                ring_write_data,
  output logic                      core_ack,
  output logic [7:0]                core_read_data,

  // credit manager
  output logic [6:0]                store_reserve,
  output logic [2:0]                fence_reserve,
  output logic [2:0]                atomic_reserve,
  input  logic                      oldest_valid,
  input  logic [7:0]                oldest_rob_tag,

  // banks
  output logic [WATERMARK_BITS-1:0] drain_watermark,
  input  logic [BANKS-1:0]          parity_error,
  output logic [BANKS-1:0]          inject_armed,
  input  logic [BANKS-1:0]          bank_commit
);

  localparam logic [5:0] ADDR_STORE_RESERVE = 6'h00;
  localparam logic [5:0] ADDR_FENCE_RESERVE = 6'h01;
  localparam logic [5:0] ADDR_ATOMIC_RESERVE = 6'h02;
  localparam logic [5:0] ADDR_DRAIN_WATERMARK = 6'h03;
  localparam logic [5:0] ADDR_PARITY_STATUS = 6'h04;
  localparam logic [5:0] ADDR_PARITY_INJECT = 6'h05;
  localparam logic [5:0] ADDR_OLDEST_ROB_TAG = 6'h06;
  localparam logic [5:0] ADDR_STATUS = 6'h07;

  localparam logic [7:0] STORE_RESERVE_CEILING = 8'(STORE_RESERVE_MAX);
  localparam logic [7:0] FENCE_RESERVE_CEILING = 8'(FENCE_RESERVE_MAX);
  localparam logic [7:0] ATOMIC_RESERVE_CEILING = 8'(ATOMIC_RESERVE_MAX);

  logic            request_sync;
  logic            request_start;
  logic            request_pending;
  logic [5:0]      core_address;
  logic            core_write;
  logic [7:0]      core_write_data;
  logic            access;
  logic            write_strobe;
  logic [7:0]      read_value;
  logic [6:0]      store_write;
  logic [2:0]      fence_write;
  logic [2:0]      atomic_write;
  logic [BANKS-1:0] parity_status;
  logic [BANKS-1:0] status_clear;
  logic [BANKS-1:0] inject_arm;

  // synchronize the request
  sb_sync u_request_sync (
    .clk      (clk),
    .async_in (ring_request),
    .sync_out (request_sync)
  );

  // take the held request fields into the core clock
  assign request_start = request_sync & ~core_ack & ~request_pending & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else begin
      request_pending <= request_start;
    end
  end

  always_ff @(posedge clk) begin
    if (request_start) begin
      core_address <= ring_address;
      core_write <= ring_write;
      core_write_data <= ring_write_data;
    end
  end

  // Perform a request once, in the cycle after it was taken, and only
  // outside a core reset. The acknowledge and read data have no reset term,
  // so that a core reset cannot drop an acknowledge that the ring side may
  // already have seen.
  assign access = request_pending & rst_n;
  assign write_strobe = access & core_write;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_read_data <= read_value;
    end
  end

  // read multiplexer
  always_comb begin
    case (core_address)
      ADDR_STORE_RESERVE: read_value = {1'b0, store_reserve};
      ADDR_FENCE_RESERVE: read_value = {5'b0, fence_reserve};
      ADDR_ATOMIC_RESERVE: read_value = {5'b0, atomic_reserve};
      ADDR_DRAIN_WATERMARK: read_value = {2'b0, drain_watermark};
      ADDR_PARITY_STATUS: read_value = {4'b0, parity_status};
      ADDR_PARITY_INJECT: read_value = {4'b0, inject_armed};
      ADDR_OLDEST_ROB_TAG: read_value = oldest_rob_tag;
      ADDR_STATUS: read_value = {7'b0, oldest_valid};
      default: read_value = 8'h00;
    endcase
  end

  // clamp the reserves to their ceilings
  assign store_write = core_write_data > STORE_RESERVE_CEILING ? STORE_RESERVE_CEILING[6:0] : core_write_data[6:0];
  assign fence_write = core_write_data > FENCE_RESERVE_CEILING ? FENCE_RESERVE_CEILING[2:0] : core_write_data[2:0];
  assign atomic_write = core_write_data > ATOMIC_RESERVE_CEILING ? ATOMIC_RESERVE_CEILING[2:0] : core_write_data[2:0];

  // reserves and watermark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_reserve <= 7'd0;
      fence_reserve <= 3'd0;
      atomic_reserve <= 3'd0;
      drain_watermark <= WATERMARK_BITS'(WATERMARK_RESET);
    end else if (write_strobe) begin
      case (core_address)
        ADDR_STORE_RESERVE: store_reserve <= store_write;
        ADDR_FENCE_RESERVE: fence_reserve <= fence_write;
        ADDR_ATOMIC_RESERVE: atomic_reserve <= atomic_write;
        ADDR_DRAIN_WATERMARK: drain_watermark <= core_write_data[WATERMARK_BITS-1:0];
        default: ;
      endcase
    end
  end

  // parity status and injection
  assign status_clear = write_strobe && core_address == ADDR_PARITY_STATUS ? core_write_data[BANKS-1:0] : '0;
  assign inject_arm = write_strobe && core_address == ADDR_PARITY_INJECT ? core_write_data[BANKS-1:0] : '0;

  // An error in the cycle of a clear is kept, and an arming write in the
  // cycle of a commit to that bank applies to the next commit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_status <= '0;
      inject_armed <= '0;
    end else begin
      parity_status <= (parity_status & ~status_clear) | parity_error;
      inject_armed <= (inject_armed & ~bank_commit) | inject_arm;
    end
  end

endmodule
