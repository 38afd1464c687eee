// Behavioural model of the 256x128 single-port SRAM macro.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  logic         stuck_bit3;

  // FAULT INJECTION
  initial begin
    stuck_bit3 = 1'b0;
    if ($test$plusargs("fault_fakeram_256x128")) begin
      stuck_bit3 = 1'b1;
    end
  end

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | {124'd0, stuck_bit3, 3'd0};
      end
    end
  end

endmodule
