// Top level of the flow cache: hash, dispatch, stash, insert engine, eviction queue and four partitions.
module pfc_top
  import pfc_pkg::*;
#(
  parameter int STASH_DEPTH = 64,
  parameter int RING_NODE   = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  lkp_req_valid,
  output logic                  lkp_req_ready,
  input  logic [KEY_W-1:0]      lkp_req_key,
  input  logic [TAG_W-1:0]      lkp_req_tag,

  output logic                  lkp_rsp_valid,
  input  logic                  lkp_rsp_ready,
  output logic [TAG_W-1:0]      lkp_rsp_tag,
  output logic                  lkp_rsp_hit,
  output logic                  lkp_rsp_stash,
  output logic [1:0]            lkp_rsp_part,
  output logic [ACTION_W-1:0]   lkp_rsp_action,

  input  logic                  ins_valid,
  output logic                  ins_ready,
  input  logic [KEY_W-1:0]      ins_key,
  input  logic [ACTION_W-1:0]   ins_action,

  output logic                  evict_valid,
  input  logic                  evict_ready,
  output logic [KEY_W-1:0]      evict_key,
  output logic [ACTION_W-1:0]   evict_action,
  output logic [3:0]            evict_reason,

  input  logic                  ring_in_valid,
  output logic                  ring_in_ready,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  input  logic                  ring_out_ready,
  output logic [RING_W-1:0]     ring_out_data,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  mbist_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // SCAN PLACEHOLDER
  // The top's own chains are stitched after placement, which also drives
  // these outputs. The partition chains pass through to their pins.
  assign scan_out[TOP_CHAINS-1:4*PART_CHAINS] = '0;

  // CONTROL BLOCK
  logic        core_rst_n;
  logic [31:0] cfg_seed;
  logic [15:0] cfg_sweep_interval;
  logic        seed_write;
  logic        clearing;
  logic        lookup_accepted;
  logic        hit_taken;
  logic        insert_accepted;
  logic        record_written_any;
  logic        bist_valid;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_value;
  logic        bist_checker;
  logic        bist_clear;
  logic [23:0] bist_fail;

  pfc_ctrl #(
    .RING_NODE (RING_NODE)
  ) u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .mbist_mode         (mbist_mode),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .core_rst_n         (core_rst_n),
    .cfg_seed           (cfg_seed),
    .cfg_sweep_interval (cfg_sweep_interval),
    .seed_write         (seed_write),
    .status_clearing    (clearing),
    .count_lookup       (lookup_accepted),
    .count_hit          (hit_taken),
    .count_insert       (insert_accepted),
    .count_evict        (record_written_any),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_value         (bist_value),
    .bist_checker       (bist_checker),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail),
    .mbist_busy         ()
  );

  // PARTITION BUSES
  logic [3:0]          op_lkp_valid;
  logic [SET_W-1:0]    op_lkp_set;
  logic [KEY_W-1:0]    op_lkp_key;
  logic [3:0]          op_ins_valid;
  logic [SET_W-1:0]    op_ins_set;
  logic [KEY_W-1:0]    op_ins_key;
  logic [ACTION_W-1:0] op_ins_action;
  logic                op_flush;
  logic [3:0]          res_lkp_valid;
  logic [3:0]          res_lkp_hit;
  logic [ACTION_W-1:0] res_lkp_action [4];
  logic [3:0]          res_ins_valid;
  logic [1:0]          res_ins_outcome [4];
  logic [KEY_W-1:0]    res_ins_key [4];
  logic [ACTION_W-1:0] res_ins_action [4];
  logic [3:0]          res_busy;

  // PORT OPENING AND FLUSH
  logic closed;
  logic open;
  logic clear_stash;
  logic clear_queue;
  logic seed_load;
  logic drained;

  pfc_flush_ctrl u_flush (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .mbist_mode  (mbist_mode),
    .seed_write  (seed_write),
    .res_busy    (res_busy),
    .drained     (drained),
    .closed      (closed),
    .open        (open),
    .op_flush    (op_flush),
    .clear_stash (clear_stash),
    .clear_queue (clear_queue),
    .seed_load   (seed_load),
    .clearing    (clearing)
  );

  // LOOKUP INGRESS, STAGES 1 AND 2
  logic             response_taken;
  logic             lkp_valid;
  logic [KEY_W-1:0] lkp_key;
  logic [TAG_W-1:0] lkp_tag;
  logic [1:0]       lkp_part;
  logic [SET_W-1:0] lkp_set;
  logic [SIG_W-1:0] lkp_sig;
  logic             lkp_take;
  logic             lookup_idle;

  pfc_lookup_ingress u_lookup_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .open           (open),
    .closed         (closed),
    .seed_write     (seed_write),
    .seed_load      (seed_load),
    .cfg_seed       (cfg_seed),
    .lkp_req_valid  (lkp_req_valid),
    .lkp_req_ready  (lkp_req_ready),
    .lkp_req_key    (lkp_req_key),
    .lkp_req_tag    (lkp_req_tag),
    .response_taken (response_taken),
    .accepted       (lookup_accepted),
    .hash_valid     (lkp_valid),
    .hash_key       (lkp_key),
    .hash_tag       (lkp_tag),
    .hash_part      (lkp_part),
    .hash_set       (lkp_set),
    .hash_sig       (lkp_sig),
    .take           (lkp_take),
    .idle           (lookup_idle)
  );

  // INSERT INGRESS
  logic                head_valid;
  logic [KEY_W-1:0]    head_key;
  logic [ACTION_W-1:0] head_action;
  logic [1:0]          head_part;
  logic [SET_W-1:0]    head_set;
  logic [SIG_W-1:0]    head_sig;
  logic                head_take;
  logic                insert_ingress_idle;

  pfc_insert_ingress u_insert_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .open        (open),
    .closed      (closed),
    .seed_write  (seed_write),
    .seed_load   (seed_load),
    .cfg_seed    (cfg_seed),
    .ins_valid   (ins_valid),
    .ins_ready   (ins_ready),
    .ins_key     (ins_key),
    .ins_action  (ins_action),
    .accepted    (insert_accepted),
    .head_valid  (head_valid),
    .head_key    (head_key),
    .head_action (head_action),
    .head_part   (head_part),
    .head_set    (head_set),
    .head_sig    (head_sig),
    .take        (head_take),
    .idle        (insert_ingress_idle)
  );

  // DISPATCH, STAGE 3
  logic                issue_valid;
  logic [1:0]          issue_part;
  logic [SET_W-1:0]    issue_set;
  logic [KEY_W-1:0]    issue_key;
  logic [ACTION_W-1:0] issue_action;
  logic                stash_hold;
  logic                issued_valid;
  logic [TAG_W-1:0]    issued_tag;
  logic [1:0]          issued_part;
  logic [SIG_W-1:0]    issued_sig;

  pfc_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lkp_valid     (lkp_valid),
    .lkp_key       (lkp_key),
    .lkp_tag       (lkp_tag),
    .lkp_part      (lkp_part),
    .lkp_set       (lkp_set),
    .lkp_sig       (lkp_sig),
    .lkp_take      (lkp_take),
    .ins_issue     (issue_valid),
    .ins_part      (issue_part),
    .ins_set       (issue_set),
    .ins_key       (issue_key),
    .ins_action    (issue_action),
    .stash_hold    (stash_hold),
    .op_lkp_valid  (op_lkp_valid),
    .op_lkp_set    (op_lkp_set),
    .op_lkp_key    (op_lkp_key),
    .op_ins_valid  (op_ins_valid),
    .op_ins_set    (op_ins_set),
    .op_ins_key    (op_ins_key),
    .op_ins_action (op_ins_action),
    .issued_valid  (issued_valid),
    .issued_tag    (issued_tag),
    .issued_part   (issued_part),
    .issued_sig    (issued_sig)
  );

  // STASH
  logic                stash_hit;
  logic [ACTION_W-1:0] stash_action;
  logic                stash_start;
  logic                stash_spill;
  logic [1:0]          stash_part;
  logic [SIG_W-1:0]    stash_sig;
  logic                stash_idle;
  logic [1:0]          owner_part;
  logic [KEY_W-1:0]    owner_key;
  logic [ACTION_W-1:0] owner_action;
  logic                probe_hit;
  logic                probe_miss;
  logic                spill_done;
  logic                record_valid;
  logic [KEY_W-1:0]    record_key;
  logic [ACTION_W-1:0] record_action;
  logic [3:0]          record_reason;

  pfc_stash #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_mode    (mbist_mode),
    .clear         (clear_stash),
    .lkp_valid     (issued_valid),
    .lkp_sig       (issued_sig),
    .lkp_key       (op_lkp_key),
    .lkp_hit       (stash_hit),
    .lkp_action    (stash_action),
    .lookup_hold   (stash_hold),
    .start         (stash_start),
    .start_spill   (stash_spill),
    .start_part    (stash_part),
    .start_sig     (stash_sig),
    .idle          (stash_idle),
    .owner_part    (owner_part),
    .owner_key     (owner_key),
    .owner_action  (owner_action),
    .probe_hit     (probe_hit),
    .probe_miss    (probe_miss),
    .spill_done    (spill_done),
    .record_valid  (record_valid),
    .record_key    (record_key),
    .record_action (record_action),
    .record_reason (record_reason),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[21:20])
  );

  // INSERT ENGINE
  logic [6:0]          queued;
  logic [3:0]          record_written;
  logic [KEY_W-1:0]    stage_key [4];
  logic [ACTION_W-1:0] stage_action [4];
  logic                insert_idle;

  pfc_insert_engine u_insert_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_key        (head_key),
    .head_action     (head_action),
    .head_part       (head_part),
    .head_set        (head_set),
    .head_sig        (head_sig),
    .head_take       (head_take),
    .queued          (queued),
    .stash_idle      (stash_idle),
    .owner_part      (owner_part),
    .probe_hit       (probe_hit),
    .probe_miss      (probe_miss),
    .spill_done      (spill_done),
    .stash_start     (stash_start),
    .stash_spill     (stash_spill),
    .stash_part      (stash_part),
    .stash_sig       (stash_sig),
    .owner_key       (owner_key),
    .owner_action    (owner_action),
    .issue_valid     (issue_valid),
    .issue_part      (issue_part),
    .issue_set       (issue_set),
    .issue_key       (issue_key),
    .issue_action    (issue_action),
    .res_ins_valid   (res_ins_valid),
    .res_ins_outcome (res_ins_outcome),
    .res_ins_key     (res_ins_key),
    .res_ins_action  (res_ins_action),
    .record_written  (record_written),
    .stage_key       (stage_key),
    .stage_action    (stage_action),
    .idle            (insert_idle)
  );

  // EVICTION QUEUE
  pfc_evict_queue u_evict_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_mode      (mbist_mode),
    .clear           (clear_queue),
    .closed          (closed),
    .res_ins_valid   (res_ins_valid),
    .res_ins_outcome (res_ins_outcome),
    .stage_key       (stage_key),
    .stage_action    (stage_action),
    .record_valid    (record_valid),
    .record_key      (record_key),
    .record_action   (record_action),
    .record_reason   (record_reason),
    .record_written  (record_written),
    .written         (record_written_any),
    .queued          (queued),
    .evict_valid     (evict_valid),
    .evict_ready     (evict_ready),
    .evict_key       (evict_key),
    .evict_action    (evict_action),
    .evict_reason    (evict_reason),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_checker    (bist_checker),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[23:22])
  );

  // RESPONSE MERGE, STAGES 9 AND 10
  logic merge_idle;

  pfc_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .closed         (closed),
    .issued_valid   (issued_valid),
    .issued_tag     (issued_tag),
    .issued_part    (issued_part),
    .res_lkp_valid  (res_lkp_valid),
    .res_lkp_hit    (res_lkp_hit),
    .res_lkp_action (res_lkp_action),
    .stash_hit      (stash_hit),
    .stash_action   (stash_action),
    .lkp_rsp_valid  (lkp_rsp_valid),
    .lkp_rsp_ready  (lkp_rsp_ready),
    .lkp_rsp_tag    (lkp_rsp_tag),
    .lkp_rsp_hit    (lkp_rsp_hit),
    .lkp_rsp_stash  (lkp_rsp_stash),
    .lkp_rsp_part   (lkp_rsp_part),
    .lkp_rsp_action (lkp_rsp_action),
    .response_taken (response_taken),
    .hit_taken      (hit_taken),
    .idle           (merge_idle)
  );

  assign drained = lookup_idle && insert_ingress_idle && insert_idle && merge_idle;

  // PARTITIONS
  pfc_part u_part0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .cfg_sweep_interval (cfg_sweep_interval),
    .op_lkp_valid       (op_lkp_valid[0]),
    .op_lkp_set         (op_lkp_set),
    .op_lkp_key         (op_lkp_key),
    .op_ins_valid       (op_ins_valid[0]),
    .op_ins_set         (op_ins_set),
    .op_ins_key         (op_ins_key),
    .op_ins_action      (op_ins_action),
    .op_flush           (op_flush),
    .res_lkp_valid      (res_lkp_valid[0]),
    .res_lkp_hit        (res_lkp_hit[0]),
    .res_lkp_action     (res_lkp_action[0]),
    .res_ins_valid      (res_ins_valid[0]),
    .res_ins_outcome    (res_ins_outcome[0]),
    .res_ins_key        (res_ins_key[0]),
    .res_ins_action     (res_ins_action[0]),
    .res_busy           (res_busy[0]),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_value         (bist_value),
    .bist_checker       (bist_checker),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[4:0])
  );

  pfc_part u_part1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .cfg_sweep_interval (cfg_sweep_interval),
    .op_lkp_valid       (op_lkp_valid[1]),
    .op_lkp_set         (op_lkp_set),
    .op_lkp_key         (op_lkp_key),
    .op_ins_valid       (op_ins_valid[1]),
    .op_ins_set         (op_ins_set),
    .op_ins_key         (op_ins_key),
    .op_ins_action      (op_ins_action),
    .op_flush           (op_flush),
    .res_lkp_valid      (res_lkp_valid[1]),
    .res_lkp_hit        (res_lkp_hit[1]),
    .res_lkp_action     (res_lkp_action[1]),
    .res_ins_valid      (res_ins_valid[1]),
    .res_ins_outcome    (res_ins_outcome[1]),
    .res_ins_key        (res_ins_key[1]),
    .res_ins_action     (res_ins_action[1]),
    .res_busy           (res_busy[1]),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_value         (bist_value),
    .bist_checker       (bist_checker),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[9:5])
  );

  pfc_part u_part2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .cfg_sweep_interval (cfg_sweep_interval),
    .op_lkp_valid       (op_lkp_valid[2]),
    .op_lkp_set         (op_lkp_set),
    .op_lkp_key         (op_lkp_key),
    .op_ins_valid       (op_ins_valid[2]),
    .op_ins_set         (op_ins_set),
    .op_ins_key         (op_ins_key),
    .op_ins_action      (op_ins_action),
    .op_flush           (op_flush),
    .res_lkp_valid      (res_lkp_valid[2]),
    .res_lkp_hit        (res_lkp_hit[2]),
    .res_lkp_action     (res_lkp_action[2]),
    .res_ins_valid      (res_ins_valid[2]),
    .res_ins_outcome    (res_ins_outcome[2]),
    .res_ins_key        (res_ins_key[2]),
    .res_ins_action     (res_ins_action[2]),
    .res_busy           (res_busy[2]),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_value         (bist_value),
    .bist_checker       (bist_checker),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[14:10])
  );

  pfc_part u_part3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mbist_mode         (mbist_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .cfg_sweep_interval (cfg_sweep_interval),
    .op_lkp_valid       (op_lkp_valid[3]),
    .op_lkp_set         (op_lkp_set),
    .op_lkp_key         (op_lkp_key),
    .op_ins_valid       (op_ins_valid[3]),
    .op_ins_set         (op_ins_set),
    .op_ins_key         (op_ins_key),
    .op_ins_action      (op_ins_action),
    .op_flush           (op_flush),
    .res_lkp_valid      (res_lkp_valid[3]),
    .res_lkp_hit        (res_lkp_hit[3]),
    .res_lkp_action     (res_lkp_action[3]),
    .res_ins_valid      (res_ins_valid[3]),
    .res_ins_outcome    (res_ins_outcome[3]),
    .res_ins_key        (res_ins_key[3]),
    .res_ins_action     (res_ins_action[3]),
    .res_busy           (res_busy[3]),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_value         (bist_value),
    .bist_checker       (bist_checker),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[19:15])
  );

  // ASSERTIONS
  // The reset is unknown for the first edges, before the synchronizer has
  // filled, so only a known low reset is checked.
  a_closed_in_reset: assert property (@(posedge clk)
    core_rst_n !== 1'b0 || !(lkp_req_valid && lkp_req_ready || lkp_rsp_valid && lkp_rsp_ready
                 || ins_valid && ins_ready || evict_valid && evict_ready));

endmodule
