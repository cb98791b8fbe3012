// Register ring node

module sb_top_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,

  // crossing to the core clock
  output logic       ring_request,
  output logic [5:0] ring_address,
  output logic       ring_write,
  output logic [7:0] ring_write_data,
  input  logic       core_ack,
  input  logic [7:0] core_read_data
);

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_HOLD,
    NODE_REQUEST,
    NODE_RELEASE,
    NODE_REPLY_ADDRESS,
    NODE_REPLY_DATA
  } node_state_t;

  localparam logic [7:0] IDLE_FLIT = 8'h00;
  localparam logic [7:0] REPLY_HEADER = 8'hc0;

  node_state_t state;
  logic [1:0]  frame_position;
  logic        frame_local;
  logic        frame_capture;
  logic [7:0]  ring_read_data;
  logic        ack_sync;

  logic        header;
  logic        request_header;
  logic        local_header;
  logic        frame_last;
  logic        reply_start;
  logic [7:0]  out_next;

  // synchronize the acknowledge
  sb_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // decode the incoming flit
  assign header = frame_position == 2'd0 && ring_in[7];
  assign request_header = header && !ring_in[6];
  assign local_header = request_header && ring_in[5:0] == 6'd0;
  assign frame_last = frame_position == 2'd2;

  // track the frame position
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_position <= 2'd0;
      frame_local <= 1'b0;
      frame_capture <= 1'b0;
    end else if (header) begin
      frame_position <= 2'd1;
      frame_local <= local_header;
      frame_capture <= local_header && state == NODE_IDLE;
    end else if (frame_position != 2'd0) begin
      frame_position <= frame_last ? 2'd0 : frame_position + 2'd1;
    end
  end

  // hold the request fields for the crossing
  always_ff @(posedge ring_clk) begin
    if (frame_capture && frame_position == 2'd1) begin
      ring_write <= ring_in[7];
      ring_address <= ring_in[5:0];
    end
    if (frame_capture && frame_last) begin
      ring_write_data <= ring_in;
    end
  end

  // Start the reply only between frames, so that it cannot cut into a
  // frame that passes this node.
  assign reply_start = state == NODE_RELEASE && !ack_sync && frame_position == 2'd0 && !ring_in[7];

  // request, acknowledge and reply
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= NODE_IDLE;
      ring_request <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (frame_capture && frame_last) begin
            state <= NODE_HOLD;
          end
        end
        NODE_HOLD: begin
          if (!ack_sync) begin
            state <= NODE_REQUEST;
            ring_request <= 1'b1;
          end
        end
        NODE_REQUEST: begin
          if (ack_sync) begin
            state <= NODE_RELEASE;
            ring_request <= 1'b0;
          end
        end
        NODE_RELEASE: begin
          if (reply_start) begin
            state <= NODE_REPLY_ADDRESS;
          end
        end
        NODE_REPLY_ADDRESS: begin
          state <= NODE_REPLY_DATA;
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == NODE_REQUEST && ack_sync) begin
      ring_read_data <= core_read_data;
    end
  end

  // choose the outgoing flit
  always_comb begin
    if (reply_start) begin
      out_next = REPLY_HEADER;
    end else if (state == NODE_REPLY_ADDRESS) begin
      out_next = {ring_write, 1'b0, ring_address};
    end else if (state == NODE_REPLY_DATA) begin
      out_next = ring_write ? IDLE_FLIT : ring_read_data;
    end else if (local_header || (frame_local && frame_position != 2'd0)) begin
      out_next = IDLE_FLIT;
    end else if (request_header) begin
      out_next = ring_in - 8'd1;
    end else begin
      out_next = ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= IDLE_FLIT;
    end else begin
      ring_out <= out_next;
    end
  end

endmodule
