// Port opening, seed-write flush and the clear after reset and after MBIST mode.
module pfc_flush_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_mode,                  // pin
  input  logic       seed_write,
  input  logic [3:0] res_busy,                    // partition ports
  input  logic       drained,

  output logic       closed,                      // MBIST mode or the clear after it
  output logic       open,
  output logic       op_flush,
  output logic       clear_stash,
  output logic       clear_queue,
  output logic       seed_load,
  output logic       clearing
);

  typedef enum logic [2:0] {
    CLEAR,                                        // partitions clearing
    OPEN,
    MBIST,
    DRAIN,                                        // operations in flight finish
    FLUSH,
    SETTLE                                        // res_busy on its way back
  } state_t;

  state_t state;
  state_t state_next;
  logic   busy;
  logic   after_mbist;
  logic   mbist_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_q <= 1'b0;
      busy    <= 1'b1;
    end else begin
      mbist_q <= mbist_mode;
      busy    <= res_busy != '0;
    end
  end

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      CLEAR:   state_next = mbist_q ? MBIST : (busy ? CLEAR : OPEN);
      OPEN:    state_next = mbist_q ? MBIST : (seed_write ? DRAIN : OPEN);
      MBIST:   state_next = mbist_q ? MBIST : DRAIN;
      DRAIN:   state_next = mbist_q ? MBIST : (drained ? FLUSH : DRAIN);
      FLUSH:   state_next = SETTLE;
      SETTLE:  state_next = CLEAR;
      default: state_next = CLEAR;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= CLEAR;
      after_mbist <= 1'b0;
      open        <= 1'b0;
      op_flush    <= 1'b0;
      clear_stash <= 1'b0;
      clear_queue <= 1'b0;
    end else begin
      state       <= state_next;
      open        <= state_next == OPEN;
      op_flush    <= state_next == FLUSH;
      clear_stash <= state_next == FLUSH;
      clear_queue <= state_next == FLUSH && after_mbist;
      if (state == MBIST) begin
        after_mbist <= 1'b1;
      end else if (state == FLUSH) begin
        after_mbist <= 1'b0;
      end
    end
  end

  // The hash seed copies follow the ring register only while nothing is in
  // flight, which is always so in CLEAR.
  // Output ports stay closed from MBIST mode until the queue clear after it
  // has been done, so no record from before the march leaves.
  assign closed = mbist_q | after_mbist;

  assign seed_load = state == CLEAR;
  assign clearing  = busy || (state != OPEN && state != MBIST);

endmodule
