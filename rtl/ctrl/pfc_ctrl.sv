// Control block of the top: resets, register ring node, register file and memory BIST.
module pfc_ctrl
  import pfc_pkg::RING_W;
#(
  parameter int RING_NODE = 5
) (
  input  logic              clk,
  input  logic              rst_n,                // pin
  input  logic              ring_clk,
  input  logic              ring_rst_n,           // pin
  input  logic              mbist_mode,           // pin

  // REGISTER RING
  input  logic              ring_in_valid,
  output logic              ring_in_ready,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  input  logic              ring_out_ready,
  output logic [RING_W-1:0] ring_out_data,

  // CORE RESET AND CONFIGURATION
  output logic              core_rst_n,
  output logic [31:0]       cfg_seed,
  output logic [15:0]       cfg_sweep_interval,
  output logic              seed_write,
  input  logic              status_clearing,
  input  logic              count_lookup,
  input  logic              count_hit,
  input  logic              count_insert,
  input  logic              count_evict,

  // MEMORY BIST
  output logic              bist_valid,
  output logic              bist_write,
  output logic [7:0]        bist_addr,
  output logic              bist_value,
  output logic              bist_checker,
  output logic              bist_clear,
  input  logic [23:0]       bist_fail,
  output logic              mbist_busy
);

  // CORE DOMAIN RESETS
  logic core_reset_sync_n;
  logic core_reset_n;                             // rst_n, distributed
  logic core_ring_reset_sync_n;
  logic core_ring_reset_n;                        // ring_rst_n seen in the core
  logic core_handshake_rst_n;

  pfc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_reset_sync_n)
  );

  pfc_reset_sync u_core_ring_reset_sync (
    .clk         (clk),
    .rst_async_n (ring_rst_n),
    .rst_sync_n  (core_ring_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n      <= core_reset_sync_n;
    core_ring_reset_n <= core_ring_reset_sync_n;
  end

  assign core_rst_n           = core_reset_n;
  assign core_handshake_rst_n = core_reset_n && core_ring_reset_n;

  // RING DOMAIN RESETS
  logic ring_reset_sync_n;
  logic ring_reset_n;                             // ring_rst_n, distributed
  logic ring_core_reset_sync_n;
  logic ring_core_reset_n;                        // rst_n seen in the ring domain
  logic ring_handshake_rst_n;

  pfc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .rst_sync_n  (ring_reset_sync_n)
  );

  pfc_reset_sync u_ring_core_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (ring_core_reset_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_n      <= ring_reset_sync_n;
    ring_core_reset_n <= ring_core_reset_sync_n;
  end

  assign ring_handshake_rst_n = ring_reset_n && ring_core_reset_n;

  // RING NODE
  logic              request_toggle;
  logic              request_write;
  logic [RING_W-1:0] request_address;
  logic [RING_W-1:0] request_data;
  logic              acknowledge_toggle;
  logic              response_error;
  logic [RING_W-1:0] response_data;

  pfc_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .clk                (ring_clk),
    .rst_n              (ring_reset_n),
    .port_rst_n         (ring_reset_sync_n),
    .handshake_rst_n    (ring_handshake_rst_n),
    .core_reset_n       (ring_core_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  // CORE HANDSHAKE
  logic              access_valid;
  logic              access_write;
  logic [RING_W-1:0] access_address;
  logic [RING_W-1:0] access_data;
  logic [RING_W-1:0] read_data;
  logic              read_error;

  pfc_ring_handshake u_ring_handshake (
    .clk                (clk),
    .rst_n              (core_handshake_rst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_data      (response_data),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .read_data          (read_data),
    .read_error         (read_error)
  );

  // REGISTER FILE
  logic        mbist_done;
  logic [15:0] mbist_cycles;
  logic        mbist_start;
  logic        mbist_start_checker;

  pfc_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .read_data           (read_data),
    .read_error          (read_error),
    .cfg_seed            (cfg_seed),
    .cfg_sweep_interval  (cfg_sweep_interval),
    .seed_write          (seed_write),
    .status_clearing     (status_clearing),
    .count_lookup        (count_lookup),
    .count_hit           (count_hit),
    .count_insert        (count_insert),
    .count_evict         (count_evict),
    .mbist_mode          (mbist_mode),
    .bist_fail           (bist_fail),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_cycles        (mbist_cycles),
    .mbist_start         (mbist_start),
    .mbist_start_checker (mbist_start_checker)
  );

  // MEMORY BIST
  pfc_mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .mbist_mode    (mbist_mode),
    .start         (mbist_start),
    .start_checker (mbist_start_checker),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .cycles        (mbist_cycles)
  );

endmodule
