// Flop chain that brings a level or toggle into the clk domain.
module pfc_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic              first_stage;       // metastable capture, left out of scan
  logic [STAGES-2:0] later_stages;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      later_stages <= '0;
    end else begin
      first_stage     <= d;
      later_stages[0] <= first_stage;
      for (int i = 1; i < STAGES - 1; i++) begin
        later_stages[i] <= later_stages[i-1];
      end
    end
  end

  assign q = later_stages[STAGES-2];

endmodule
