// Three-flop synchronizer for an active-low reset pin, on assertion and release.
module pfc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic       first_stage;              // metastable capture, left out of scan
  logic [1:0] later_stages;

  // The pin enters at D, not at an asynchronous clear, because the scan
  // flops have none and assertion must also land on a clock edge.
  always_ff @(posedge clk) begin
    first_stage     <= rst_async_n;
    later_stages[0] <= first_stage;
    later_stages[1] <= later_stages[0];
  end

  assign rst_sync_n = later_stages[1];

endmodule
