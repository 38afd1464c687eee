// Hardened partition of the flow cache: four ways of 256 sets with their reference bits.
module pfc_part
  import pfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   mbist_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic [15:0]            cfg_sweep_interval,

  input  logic                   op_lkp_valid,
  input  logic [SET_W-1:0]       op_lkp_set,
  input  logic [KEY_W-1:0]       op_lkp_key,
  input  logic                   op_ins_valid,
  input  logic [SET_W-1:0]       op_ins_set,
  input  logic [KEY_W-1:0]       op_ins_key,
  input  logic [ACTION_W-1:0]    op_ins_action,
  input  logic                   op_flush,

  output logic                   res_lkp_valid,
  output logic                   res_lkp_hit,
  output logic [ACTION_W-1:0]    res_lkp_action,
  output logic                   res_ins_valid,
  output logic [1:0]             res_ins_outcome,
  output logic [KEY_W-1:0]       res_ins_key,
  output logic [ACTION_W-1:0]    res_ins_action,
  output logic                   res_busy,

  input  logic                   bist_valid,
  input  logic                   bist_write,
  input  logic [SET_W-1:0]       bist_addr,
  input  logic                   bist_value,
  input  logic                   bist_checker,
  input  logic                   bist_clear,
  output logic [WAYS:0]          bist_fail
);

  // SCAN PLACEHOLDER
  // The chains are stitched after placement, which also drives scan_out.
  assign scan_out = '0;

  // CLEARING
  logic       clearing;
  logic [7:0] clear_address;
  logic       clear_ref;

  pfc_part_clear u_clear (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (op_flush),
    .busy      (clearing),
    .address   (clear_address),
    .ref_write (clear_ref)
  );

  assign res_busy = clearing;

  // STAGE 4 INPUT REGISTERS
  logic                lkp_valid;
  logic [SET_W-1:0]    lkp_set;
  logic [KEY_W-1:0]    lkp_key;
  logic                ins_valid;
  logic [SET_W-1:0]    ins_set;
  logic [KEY_W-1:0]    ins_key;
  logic [ACTION_W-1:0] ins_action;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid <= 1'b0;
      ins_valid <= 1'b0;
    end else begin
      lkp_valid <= op_lkp_valid & ~clearing;
      ins_valid <= op_ins_valid & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    lkp_set <= op_lkp_set;
    lkp_key <= op_lkp_key;
  end

  // The insert operands stay until the next insert, because the way write at
  // T+5 and the result still need them. Their clock runs only on an insert.
  logic ins_clk;

  pfc_clock_gate u_ins_gate (
    .clk       (clk),
    .enable    (op_ins_valid),
    .test_mode (test_mode),
    .gated_clk (ins_clk)
  );

  always_ff @(posedge ins_clk) begin
    ins_set    <= op_ins_set;
    ins_key    <= op_ins_key;
    ins_action <= op_ins_action;
  end

  // MARCH COMMAND REGISTER
  logic             bist_valid_q;
  logic             bist_write_q;
  logic [SET_W-1:0] bist_addr_q;
  logic             bist_value_q;
  logic             bist_checker_q;
  logic             bist_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_write_q   <= bist_write;
    bist_addr_q    <= bist_addr;
    bist_value_q   <= bist_value;
    bist_checker_q <= bist_checker;
  end

  // STAGES 5 AND 6
  logic             lkp_read;
  logic             ins_read;
  logic [SET_W-1:0] read_set;
  logic [KEY_W-1:0] read_key;
  logic             lkp_compare;
  logic             ins_compare;
  logic [SET_W-1:0] compare_set;
  logic [KEY_W-1:0] compare_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_read    <= 1'b0;
      ins_read    <= 1'b0;
      lkp_compare <= 1'b0;
      ins_compare <= 1'b0;
    end else begin
      lkp_read    <= lkp_valid;
      ins_read    <= ins_valid;
      lkp_compare <= lkp_read;
      ins_compare <= ins_read;
    end
  end

  always_ff @(posedge clk) begin
    read_set    <= lkp_set;
    read_key    <= lkp_valid ? lkp_key : ins_key;
    compare_set <= read_set;
    compare_key <= read_key;
  end

  // WAY MEMORIES
  logic [WAYS-1:0]    way_write;
  logic [ENTRY_W-1:0] way_data [WAYS];
  logic [WAYS-1:0]    ce;
  logic [WAYS-1:0]    we;
  logic [SET_W-1:0]   way_address;
  logic [ENTRY_W-1:0] way_wdata;

  assign way_address = clearing ? clear_address : (lkp_valid ? lkp_set : ins_set);
  assign way_wdata   = clearing ? '0 : {{(ENTRY_W - KEY_W - ACTION_W - 1){1'b0}}, 1'b1, ins_action, ins_key};

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign ce[w] = clearing | lkp_valid | ins_valid | way_write[w];
    assign we[w] = clearing | way_write[w];

    pfc_mem_way u_mem (
      .clk          (clk),
      .rst_n        (rst_n),
      .mbist_mode   (mbist_mode),
      .ce           (ce[w]),
      .we           (we[w]),
      .addr         (way_address),
      .wdata        (way_wdata),
      .read_data    (way_data[w]),
      .bist_valid   (bist_valid_q),
      .bist_write   (bist_write_q),
      .bist_addr    (bist_addr_q),
      .bist_value   (bist_value_q),
      .bist_checker (bist_checker_q),
      .bist_clear   (bist_clear_q),
      .bist_fail    (bist_fail[w])
    );
  end

  // LOOKUP COMPARE AND RESULT
  logic [WAYS-1:0]  key_match;
  logic             lkp_ref_write;
  logic [SET_W-1:0] lkp_ref_set;
  logic [WAYS-1:0]  lkp_ref_ways;

  pfc_part_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .compare_lookup (lkp_compare),
    .compare_set    (compare_set),
    .compare_key    (compare_key),
    .way_data       (way_data),
    .key_match      (key_match),
    .ref_write      (lkp_ref_write),
    .ref_set        (lkp_ref_set),
    .ref_ways       (lkp_ref_ways),
    .res_lkp_valid  (res_lkp_valid),
    .res_lkp_hit    (res_lkp_hit),
    .res_lkp_action (res_lkp_action)
  );

  // REFERENCE WRITE PORT
  // A lookup or insert owns the port four cycles after its input edge. The
  // clock hand takes only the cycles that neither owns.
  logic             ins_ref;
  logic             ins_ref_write;
  logic [WAYS-1:0]  ins_ref_ways;
  logic             owner_write;
  logic [SET_W-1:0] owner_set;
  logic [WAYS-1:0]  owner_ways;
  logic [31:0]      owner_mask;
  logic             sweep_write;
  logic [4:0]       sweep_row;
  logic             ref_wen;
  logic [4:0]       ref_waddr;
  logic [45:0]      ref_wdata;
  logic [45:0]      ref_wmask;

  assign owner_write = lkp_ref_write | ins_ref_write;
  assign owner_set   = lkp_ref_write ? lkp_ref_set : ins_set;
  assign owner_ways  = lkp_ref_ways | ins_ref_ways;

  for (genvar s = 0; s < 8; s++) begin : g_mask
    assign owner_mask[4*s +: WAYS] = owner_ways & {WAYS{owner_set[2:0] == s}};
  end

  pfc_part_sweep u_sweep (
    .clk                (clk),
    .rst_n              (rst_n),
    .clearing           (clearing),
    .cfg_sweep_interval (cfg_sweep_interval),
    .port_free          (~owner_write),
    .write              (sweep_write),
    .row                (sweep_row)
  );

  always_comb begin
    if (clearing) begin
      ref_waddr = clear_address[4:0];
      ref_wmask = '1;
    end else if (owner_write) begin
      ref_waddr = owner_set[SET_W-1:3];
      ref_wmask = {14'd0, owner_mask};
    end else begin
      ref_waddr = sweep_row;
      ref_wmask = {14'd0, 32'hffff_ffff};
    end
  end

  assign ref_wen   = clear_ref | owner_write | sweep_write;
  assign ref_wdata = {14'd0, {32{owner_write}}};

  // REFERENCE MEMORY
  logic [45:0] ref_data;

  pfc_mem_ref u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .ren          (ins_valid),
    .raddr        (ins_set[SET_W-1:3]),
    .wen          (ref_wen),
    .waddr        (ref_waddr),
    .wdata        (ref_wdata),
    .wmask        (ref_wmask),
    .read_data    (ref_data),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_value   (bist_value_q),
    .bist_checker (bist_checker_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail[WAYS])
  );

  // INSERT CHOICE
  logic ins_write;

  pfc_part_victim u_victim (
    .clk             (clk),
    .rst_n           (rst_n),
    .insert_read     (ins_valid),
    .insert_choose   (ins_compare),
    .insert_set      (ins_set),
    .hit_ways        (lkp_ref_ways),
    .hit_set         (lkp_ref_set),
    .sweep_write     (sweep_write),
    .sweep_row       (sweep_row),
    .ref_data        (ref_data[31:0]),
    .way_data        (way_data),
    .key_match       (key_match),
    .insert_ref      (ins_ref),
    .ref_write       (ins_ref_write),
    .ref_ways        (ins_ref_ways),
    .insert_write    (ins_write),
    .way_write       (way_write),
    .res_ins_valid   (res_ins_valid),
    .res_ins_outcome (res_ins_outcome),
    .res_ins_key     (res_ins_key),
    .res_ins_action  (res_ins_action)
  );

  // ISSUE RULES OF THE TOP
  a_one_operation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(lkp_valid && ins_valid));

  a_write_slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(ins_write && (lkp_valid || ins_valid)));

  a_one_insert: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(ins_valid && (ins_read || ins_compare || ins_ref || ins_write || res_ins_valid)));

  a_insert_set_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(lkp_valid && (ins_read || ins_compare || ins_ref) && lkp_set == ins_set));

endmodule
