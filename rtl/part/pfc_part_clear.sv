// Clearing sequencer that zeroes every set and reference row after reset and on flush.
module pfc_part_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  output logic       busy,
  output logic [7:0] address,
  output logic       ref_write
);

  // SET COUNTER
  // The flush pulse enters the busy flop directly so that res_busy is high
  // in the cycle after the pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b1;
      address <= 8'd0;
    end else if (flush) begin
      busy    <= 1'b1;
      address <= 8'd0;
    end else if (busy) begin
      address <= address + 8'd1;
      if (address == 8'd255) begin
        busy <= 1'b0;
      end
    end
  end

  // REFERENCE ROWS
  assign ref_write = busy & (address[7:5] == 3'd0);

endmodule
