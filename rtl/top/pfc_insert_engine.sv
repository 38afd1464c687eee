// Insert engine: starts inserts in order, one per partition, and follows each to its end.
module pfc_insert_engine
  import pfc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                head_valid,
  input  logic [KEY_W-1:0]    head_key,
  input  logic [ACTION_W-1:0] head_action,
  input  logic [1:0]          head_part,
  input  logic [SET_W-1:0]    head_set,
  input  logic [SIG_W-1:0]    head_sig,
  output logic                head_take,

  input  logic [6:0]          queued,             // records in the eviction queue

  input  logic                stash_idle,
  input  logic [1:0]          owner_part,
  input  logic                probe_hit,
  input  logic                probe_miss,
  input  logic                spill_done,
  output logic                stash_start,
  output logic                stash_spill,
  output logic [1:0]          stash_part,
  output logic [SIG_W-1:0]    stash_sig,
  output logic [KEY_W-1:0]    owner_key,
  output logic [ACTION_W-1:0] owner_action,

  output logic                issue_valid,
  output logic [1:0]          issue_part,
  output logic [SET_W-1:0]    issue_set,
  output logic [KEY_W-1:0]    issue_key,
  output logic [ACTION_W-1:0] issue_action,

  input  logic [3:0]          res_ins_valid,      // partition ports
  input  logic [1:0]          res_ins_outcome [4],
  input  logic [KEY_W-1:0]    res_ins_key [4],
  input  logic [ACTION_W-1:0] res_ins_action [4],
  input  logic [3:0]          record_written,     // registered by the eviction queue
  output logic [KEY_W-1:0]    stage_key [4],      // staged cold victims
  output logic [ACTION_W-1:0] stage_action [4],

  output logic                idle
);

  typedef enum logic [2:0] {
    P_IDLE,
    P_PROBE,                                      // stash probe
    P_ISSUE,                                      // waiting for the insert bus
    P_PART,                                       // in the partition
    P_RECORD,                                     // victim staged for the queue
    P_SPILL_WAIT,                                 // waiting for the stash
    P_SPILL
  } part_state_t;

  part_state_t [3:0]   state;
  logic [KEY_W-1:0]    context_key [4];
  logic [ACTION_W-1:0] context_action [4];
  logic [SET_W-1:0]    context_set [4];
  logic [SIG_W-1:0]    context_sig [4];

  // RESULTS, STAGE 9
  logic [3:0] result_valid;
  logic [1:0] result_outcome [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= res_ins_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_outcome <= res_ins_outcome;
  end

  // QUEUE ROOM
  // An insert starts only with a place reserved: records queued plus one for
  // every insert in flight, staged records included, stay below 64.
  logic [3:0] busy;
  logic [2:0] busy_count;
  logic       room;

  always_comb begin
    busy_count = '0;
    for (int p = 0; p < 4; p++) begin
      busy[p]    = state[p] != P_IDLE;
      busy_count = busy_count + 3'(busy[p]);
    end
  end

  assign room = 8'(queued) + 8'(busy_count) < 8'd64;

  // STASH OWNER
  logic [3:0] spill_waiting;
  logic [1:0] spill_part;
  logic       spill_start;
  logic       head_start;

  always_comb begin
    spill_part = '0;
    for (int p = 3; p >= 0; p--) begin
      spill_waiting[p] = state[p] == P_SPILL_WAIT;
      if (spill_waiting[p]) begin
        spill_part = 2'(p);
      end
    end
  end

  assign spill_start = stash_idle && spill_waiting != '0;
  assign head_start  = stash_idle && spill_waiting == '0 && head_valid && !busy[head_part] && room;
  assign head_take   = head_start;

  assign stash_start  = spill_start || head_start;
  assign stash_spill  = spill_start;
  assign stash_part   = spill_start ? spill_part : head_part;
  assign stash_sig    = spill_start ? context_sig[spill_part] : head_sig;
  assign owner_key    = context_key[owner_part];
  assign owner_action = context_action[owner_part];

  // INSERT BUS
  logic [1:0] issue_pick;
  logic       issue_any;

  always_comb begin
    issue_any  = 1'b0;
    issue_pick = '0;
    for (int p = 3; p >= 0; p--) begin
      if (state[p] == P_ISSUE) begin
        issue_any  = 1'b1;
        issue_pick = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      issue_part <= issue_pick;
    end
  end

  assign issue_set    = context_set[issue_part];
  assign issue_key    = context_key[issue_part];
  assign issue_action = context_action[issue_part];

  // PARTITION STATES
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        state[p] <= P_IDLE;
      end else begin
        case (state[p])
          P_IDLE: begin
            if (head_start && head_part == 2'(p)) begin
              state[p] <= P_PROBE;
            end
          end

          P_PROBE: begin
            if (probe_hit && owner_part == 2'(p)) begin
              state[p] <= P_IDLE;
            end else if (probe_miss && owner_part == 2'(p)) begin
              state[p] <= P_ISSUE;
            end
          end

          P_ISSUE: begin
            if (issue_pick == 2'(p)) begin
              state[p] <= P_PART;
            end
          end

          P_PART: begin
            if (result_valid[p]) begin
              case (result_outcome[p])
                OUT_EVICT: state[p] <= P_RECORD;
                OUT_SPILL: state[p] <= P_SPILL_WAIT;
                default:   state[p] <= P_IDLE;
              endcase
            end
          end

          P_RECORD: begin
            if (record_written[p]) begin
              state[p] <= P_IDLE;
            end
          end

          P_SPILL_WAIT: begin
            if (spill_start && spill_part == 2'(p)) begin
              state[p] <= P_SPILL;
            end
          end

          P_SPILL: begin
            if (spill_done && owner_part == 2'(p)) begin
              state[p] <= P_IDLE;
            end
          end

          default: begin
            state[p] <= P_IDLE;
          end
        endcase
      end
    end
  end

  // CONTEXTS
  // The key and action registers double as the staging record of a cold
  // victim: the insert's own key is dead once its partition reports an
  // evict, and a spill result leaves the registers as they are.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (head_start && head_part == 2'(p)) begin
        context_key[p]    <= head_key;
        context_action[p] <= head_action;
      end else if (res_ins_valid[p] && res_ins_outcome[p] != OUT_SPILL) begin
        context_key[p]    <= res_ins_key[p];
        context_action[p] <= res_ins_action[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (head_start && head_part == 2'(p)) begin
        context_set[p] <= head_set;
        context_sig[p] <= head_sig;
      end
    end
  end

  assign stage_key    = context_key;
  assign stage_action = context_action;

  assign idle = busy == '0;

  // ASSERTIONS
  for (genvar p = 0; p < 4; p++) begin : g_check
    a_context_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !res_ins_valid[p] || state[p] == P_PART);

    a_result_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !result_valid[p] || state[p] == P_PART);

    a_record_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !record_written[p] || state[p] == P_RECORD);
  end

endmodule
