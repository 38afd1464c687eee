// Behavioural model of the 64x64 register file macro with one read and one masked write port.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];
  logic        stuck_bit3;

  // FAULT INJECTION
  initial begin
    stuck_bit3 = 1'b0;
    if ($test$plusargs("fault_fakeregfile_64x64")) begin
      stuck_bit3 = 1'b1;
    end
  end

  // READ
  // Both ports use nonblocking updates, so a read of the row written at the
  // same edge returns the old content.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | {60'd0, stuck_bit3, 3'd0};
    end
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
