// Dispatcher: the stage 3 registers that drive the lookup and insert buses.
module pfc_dispatch
  import pfc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                lkp_valid,          // stage 2
  input  logic [KEY_W-1:0]    lkp_key,
  input  logic [TAG_W-1:0]    lkp_tag,
  input  logic [1:0]          lkp_part,
  input  logic [SET_W-1:0]    lkp_set,
  input  logic [SIG_W-1:0]    lkp_sig,
  output logic                lkp_take,

  input  logic                ins_issue,          // registered by the insert engine
  input  logic [1:0]          ins_part,
  input  logic [SET_W-1:0]    ins_set,
  input  logic [KEY_W-1:0]    ins_key,
  input  logic [ACTION_W-1:0] ins_action,

  input  logic                stash_hold,         // registered by the stash

  output logic [3:0]          op_lkp_valid,
  output logic [SET_W-1:0]    op_lkp_set,
  output logic [KEY_W-1:0]    op_lkp_key,
  output logic [3:0]          op_ins_valid,
  output logic [SET_W-1:0]    op_ins_set,
  output logic [KEY_W-1:0]    op_ins_key,
  output logic [ACTION_W-1:0] op_ins_action,

  output logic                issued_valid,       // stage 3, beside the lookup bus
  output logic [TAG_W-1:0]    issued_tag,
  output logic [1:0]          issued_part,
  output logic [SIG_W-1:0]    issued_sig
);

  // INSERT SLOTS
  // insert_age[k][p]: an insert left on the bus to partition p k+1 edges ago.
  // Its partition takes it one edge later at T, so age 4 is the write slot
  // T+4 and ages 1 to 3 are the edges T+1 to T+3 that hold its set.
  logic [3:0][3:0]       insert_age;
  logic [SET_W-1:0]      held_set [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_age[3:1] <= '0;
    end else begin
      insert_age[3:1] <= insert_age[2:0];
    end
  end

  assign insert_age[0] = op_ins_valid;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ins_issue && ins_part == 2'(p)) begin
        held_set[p] <= ins_set;
      end
    end
  end

  // LOOKUP HOLDS
  logic slot_taken;
  logic write_slot;
  logic set_held;
  logic go;

  assign slot_taken = ins_issue && ins_part == lkp_part;
  assign write_slot = insert_age[3][lkp_part];
  assign set_held   = (insert_age[0][lkp_part] || insert_age[1][lkp_part] || insert_age[2][lkp_part])
                   && held_set[lkp_part] == lkp_set;
  assign go         = lkp_valid && !slot_taken && !write_slot && !set_held && !stash_hold;
  assign lkp_take   = go;

  // LOOKUP BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_lkp_valid <= '0;
      issued_valid <= 1'b0;
    end else begin
      op_lkp_valid <= {4{go}} & (4'b0001 << lkp_part);
      issued_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      op_lkp_set  <= lkp_set;
      op_lkp_key  <= lkp_key;
      issued_tag  <= lkp_tag;
      issued_part <= lkp_part;
      issued_sig  <= lkp_sig;
    end
  end

  // INSERT BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ins_valid <= '0;
    end else begin
      op_ins_valid <= {4{ins_issue}} & (4'b0001 << ins_part);
    end
  end

  always_ff @(posedge clk) begin
    if (ins_issue) begin
      op_ins_set    <= ins_set;
      op_ins_key    <= ins_key;
      op_ins_action <= ins_action;
    end
  end

  // ASSERTIONS
  for (genvar p = 0; p < 4; p++) begin : g_check
    a_slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !op_lkp_valid[p] || (!op_ins_valid[p] && !$past(op_ins_valid[p], 4)));

    a_set_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !op_lkp_valid[p] || !($past(op_ins_valid[p], 1) && $past(op_ins_set, 1) == op_lkp_set
                       || $past(op_ins_valid[p], 2) && $past(op_ins_set, 2) == op_lkp_set
                       || $past(op_ins_valid[p], 3) && $past(op_ins_set, 3) == op_lkp_set));
  end

endmodule
