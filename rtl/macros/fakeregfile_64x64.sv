// Two-port 64x64 register file, bit-masked write

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] rows [64];

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read data is registered
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

  // arm the check once both ports have been idle
  logic armed;

  initial armed = 1'b0;

  always_ff @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      armed <= 1'b1;
    end
  end

  // a read of the row written in the same cycle is undefined
  // The check waits for an idle cycle, because registers that start at random or all ones
  // drive both ports before the reset has cleared them.
  always_ff @(posedge rclk) begin
    if (armed && ren_in && wen_in) begin
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_64x64: read and write of row %0d in one cycle", raddr_in);
    end
  end

endmodule
