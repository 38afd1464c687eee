// Register ring node: forwards foreign packets and answers its own through the core.
module pfc_ring_node
  import pfc_pkg::RING_W;
#(
  parameter int RING_NODE = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,           // rst_n one cycle ahead
  input  logic              handshake_rst_n,      // ring or core reset
  input  logic              core_reset_n,         // core reset seen in this domain

  // RING PORTS
  input  logic              ring_in_valid,
  output logic              ring_in_ready,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  input  logic              ring_out_ready,
  output logic [RING_W-1:0] ring_out_data,

  // CORE HANDSHAKE
  output logic              request_toggle,
  output logic              request_write,
  output logic [RING_W-1:0] request_address,
  output logic [RING_W-1:0] request_data,
  input  logic              acknowledge_toggle,   // from the core domain
  input  logic              response_error,       // from the core domain, held
  input  logic [RING_W-1:0] response_data         // from the core domain, held
);

  localparam int WRITE_BIT    = 7;
  localparam int RESPONSE_BIT = 6;
  localparam int ERROR_BIT    = 5;

  typedef enum logic [1:0] {
    RECEIVE,
    WAIT,
    SEND
  } state_t;

  state_t            state;
  state_t            next_state;
  logic [1:0]        word_count;
  logic [RING_W-1:0] header;
  logic [RING_W-1:0] address;
  logic [RING_W-1:0] data;
  logic              in_ready_q;
  logic              out_valid_q;
  logic              acknowledge_synced;
  logic              acknowledge_seen;

  logic in_transfer;
  logic out_transfer;
  logic last_word;
  logic for_node;
  logic is_read;
  logic answer_now;
  logic answer_error;
  logic acknowledge_event;

  assign in_transfer  = ring_in_valid && in_ready_q;
  assign out_transfer = out_valid_q && ring_out_ready;
  assign last_word    = word_count == 2'd2;
  assign for_node     = header[15:12] == 4'(RING_NODE) && !header[RESPONSE_BIT];
  assign is_read      = !header[WRITE_BIT];

  // ACKNOWLEDGE CROSSING
  // Four stages match the three synchronizer flops and the distribution
  // register on the reset path, so a core reset always reaches this node no
  // later than the acknowledge toggle that the same reset clears.
  pfc_sync #(
    .STAGES (4)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
    end
  end

  assign acknowledge_event = acknowledge_synced != acknowledge_seen;

  // ANSWER SELECT
  always_comb begin
    answer_now   = 1'b0;
    answer_error = 1'b0;
    case (state)
      RECEIVE: begin
        answer_now   = in_transfer && last_word && for_node && !core_reset_n;
        answer_error = 1'b1;
      end
      WAIT: begin
        answer_now   = !core_reset_n || acknowledge_event;
        answer_error = !core_reset_n || response_error;
      end
      default: begin
        answer_now = 1'b0;
      end
    endcase
  end

  // NEXT STATE
  always_comb begin
    next_state = state;
    case (state)
      RECEIVE: begin
        if (in_transfer && last_word) begin
          if (!for_node || !core_reset_n) begin
            next_state = SEND;
          end else begin
            next_state = WAIT;
          end
        end
      end
      WAIT: begin
        if (answer_now) begin
          next_state = SEND;
        end
      end
      SEND: begin
        if (out_transfer && last_word) begin
          next_state = RECEIVE;
        end
      end
      default: begin
        next_state = RECEIVE;
      end
    endcase
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= RECEIVE;
      word_count <= 2'd0;
      header     <= '0;
      address    <= '0;
      data       <= '0;
    end else begin
      state <= next_state;

      if (in_transfer || out_transfer) begin
        word_count <= last_word ? 2'd0 : word_count + 2'd1;
      end

      if (in_transfer) begin
        case (word_count)
          2'd0:    header  <= ring_in_data;
          2'd1:    address <= ring_in_data;
          default: data    <= ring_in_data;
        endcase
      end

      if (answer_now) begin
        header[RESPONSE_BIT] <= 1'b1;
        header[ERROR_BIT]    <= answer_error;
        if (is_read) begin
          data <= answer_error ? '0 : response_data;
        end
      end
    end
  end

  // PORT FLOPS
  // These take the reset one cycle before the rest of the node, so no word
  // moves in the first cycle of the distributed reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready_q  <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      in_ready_q  <= next_state == RECEIVE;
      out_valid_q <= next_state == SEND;
    end
  end

  assign ring_in_ready  = in_ready_q;
  assign ring_out_valid = out_valid_q;

  always_comb begin
    case (word_count)
      2'd0:    ring_out_data = header;
      2'd1:    ring_out_data = address;
      default: ring_out_data = data;
    endcase
  end

  // REQUEST TOGGLE
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
    end else if (state == RECEIVE && next_state == WAIT) begin
      request_toggle <= !request_toggle;
    end
  end

  assign request_write   = header[WRITE_BIT];
  assign request_address = address;
  assign request_data    = data;

  // ASSERTIONS
  assert property (@(posedge clk) !(rst_n !== 1'b1 && ring_in_valid === 1'b1 && ring_in_ready === 1'b1));
  assert property (@(posedge clk) !(rst_n !== 1'b1 && ring_out_valid === 1'b1 && ring_out_ready === 1'b1));

endmodule
