// Response merge: lookup side pipeline, partition and stash results, and the response queue.
module pfc_merge
  import pfc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                closed,             // MBIST mode or the clear after it

  input  logic                issued_valid,       // stage 3
  input  logic [TAG_W-1:0]    issued_tag,
  input  logic [1:0]          issued_part,

  input  logic [3:0]          res_lkp_valid,      // partition ports, stage 8
  input  logic [3:0]          res_lkp_hit,
  input  logic [ACTION_W-1:0] res_lkp_action [4],

  input  logic                stash_hit,          // stage 7
  input  logic [ACTION_W-1:0] stash_action,

  output logic                lkp_rsp_valid,
  input  logic                lkp_rsp_ready,
  output logic [TAG_W-1:0]    lkp_rsp_tag,
  output logic                lkp_rsp_hit,
  output logic                lkp_rsp_stash,
  output logic [1:0]          lkp_rsp_part,
  output logic [ACTION_W-1:0] lkp_rsp_action,

  output logic                response_taken,
  output logic                hit_taken,
  output logic                idle
);

  localparam int RESPONSE_W = TAG_W + 1 + 1 + 2 + ACTION_W;
  localparam int RESPONSES  = 16;

  // SIDE PIPELINE, STAGES 4 TO 9
  logic [5:0]       side_valid;
  logic [TAG_W-1:0] side_tag [6];
  logic [1:0]       side_part [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[4:0], issued_valid};
    end
  end

  always_ff @(posedge clk) begin
    side_tag[0]  <= issued_tag;
    side_part[0] <= issued_part;
    for (int k = 1; k < 6; k++) begin
      side_tag[k]  <= side_tag[k-1];
      side_part[k] <= side_part[k-1];
    end
  end

  // STASH RESULT, STAGES 8 AND 9
  logic                stash_hit_8;
  logic [ACTION_W-1:0] stash_action_8;
  logic                stash_hit_9;
  logic [ACTION_W-1:0] stash_action_9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_hit_8 <= 1'b0;
      stash_hit_9 <= 1'b0;
    end else begin
      stash_hit_8 <= stash_hit;
      stash_hit_9 <= stash_hit_8;
    end
  end

  always_ff @(posedge clk) begin
    stash_action_8 <= stash_action;
    stash_action_9 <= stash_action_8;
  end

  // PARTITION RESULTS, STAGE 9
  logic [3:0]          part_valid;
  logic [3:0]          part_hit;
  logic [ACTION_W-1:0] part_action [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
    end else begin
      part_valid <= res_lkp_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_hit    <= res_lkp_hit;
    part_action <= res_lkp_action;
  end

  // MERGE, STAGE 10
  logic [1:0]            part;
  logic                  way_hit;
  logic                  merged_hit;
  logic [ACTION_W-1:0]   merged_action;
  logic [RESPONSE_W-1:0] merged;

  assign part          = side_part[5];
  assign way_hit       = part_hit[part];
  assign merged_hit    = way_hit || stash_hit_9;
  assign merged_action = stash_hit_9 ? stash_action_9 : (way_hit ? part_action[part] : '0);
  assign merged        = {side_tag[5], merged_hit, stash_hit_9, part, merged_action};

  // RESPONSE QUEUE
  logic                  out_valid;
  logic [RESPONSE_W-1:0] out_response;
  logic                  pop;

  pfc_out_queue #(
    .WIDTH (RESPONSE_W),
    .DEPTH (RESPONSES)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .push      (side_valid[5]),
    .push_data (merged),
    .pop       (pop),
    .out_valid (out_valid),
    .out_data  (out_response)
  );

  assign lkp_rsp_valid = out_valid & rst_n & !closed;
  assign pop           = lkp_rsp_valid & lkp_rsp_ready;

  assign {lkp_rsp_tag, lkp_rsp_hit, lkp_rsp_stash, lkp_rsp_part, lkp_rsp_action} = out_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_taken <= 1'b0;
      hit_taken      <= 1'b0;
    end else begin
      response_taken <= pop;
      hit_taken      <= pop & lkp_rsp_hit;
    end
  end

  assign idle = !issued_valid && side_valid == '0;

  // ASSERTIONS
  // Every partition result must meet the lookup issued to that partition at
  // the same depth, which keeps responses in acceptance order.
  a_result_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    part_valid == (side_valid[5] ? (4'b0001 << part) : 4'b0000));

  a_single_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(way_hit && stash_hit_9));

  a_stash_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !stash_hit_9 || side_valid[5]);

endmodule
