// Behavioural model of the 128x64 single-port SRAM macro.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [128];
  logic        stuck_bit3;

  // FAULT INJECTION
  initial begin
    stuck_bit3 = 1'b0;
    if ($test$plusargs("fault_fakeram7_128x64")) begin
      stuck_bit3 = 1'b1;
    end
  end

  // ACCESS
  // A write leaves rd_out as it was.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | {60'd0, stuck_bit3, 3'd0};
      end
    end
  end

endmodule
