// Core half of the ring handshake: takes one request per toggle and acknowledges it.
module pfc_ring_handshake
  import pfc_pkg::RING_W;
(
  input  logic              clk,
  input  logic              rst_n,                // core reset or ring reset

  // RING SIDE
  input  logic              request_toggle,       // from the ring domain
  input  logic              request_write,        // from the ring domain, held
  input  logic [RING_W-1:0] request_address,      // from the ring domain, held
  input  logic [RING_W-1:0] request_data,         // from the ring domain, held
  output logic              acknowledge_toggle,
  output logic              response_error,
  output logic [RING_W-1:0] response_data,

  // REGISTER ACCESS
  output logic              access_valid,
  output logic              access_write,
  output logic [RING_W-1:0] access_address,
  output logic [RING_W-1:0] access_data,
  input  logic [RING_W-1:0] read_data,
  input  logic              read_error
);

  logic request_synced;
  logic request_seen;
  logic request_event;

  // REQUEST CROSSING
  // Four stages match the reset path from the ring reset pin, for the same
  // reason as on the acknowledge side.
  pfc_sync #(
    .STAGES (4)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_seen <= request_synced;
      access_valid <= request_event;
    end
  end

  assign request_event = request_synced != request_seen;

  // REQUEST CAPTURE
  // The ring fields are stable from before the toggle until the acknowledge
  // returns, so they are taken once here and the access runs a cycle later.
  always_ff @(posedge clk) begin
    if (request_event) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // RESPONSE
  // The response fields keep their value through a core reset, so a read
  // done before the reset still returns its data if its acknowledge wins.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_data  <= read_data;
      response_error <= read_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (access_valid) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // ASSERTIONS
  // Every access flips the acknowledge toggle, so a second access for the
  // same request toggle finds the two toggles already equal.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(access_valid && acknowledge_toggle == request_seen));

endmodule
