// Key compare and result stages of the lookup pipeline.
module pfc_part_lookup
  import pfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   compare_lookup,     // stage 6
  input  logic [SET_W-1:0]       compare_set,
  input  logic [KEY_W-1:0]       compare_key,
  input  logic [ENTRY_W-1:0]     way_data [WAYS],
  output logic [WAYS-1:0]        key_match,

  output logic                   ref_write,          // stage 7
  output logic [SET_W-1:0]       ref_set,
  output logic [WAYS-1:0]        ref_ways,

  output logic                   res_lkp_valid,      // stage 8
  output logic                   res_lkp_hit,
  output logic [ACTION_W-1:0]    res_lkp_action
);

  // KEY COMPARE
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign key_match[w] = way_data[w][ENTRY_VALID_BIT]
                        & (way_data[w][ENTRY_KEY_LSB +: KEY_W] == compare_key);
  end

  // HIT REGISTER
  logic                lookup;
  logic [WAYS-1:0]     hit;
  logic [SET_W-1:0]    set;
  logic [ACTION_W-1:0] action [WAYS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup <= 1'b0;
    end else begin
      lookup <= compare_lookup;
    end
  end

  always_ff @(posedge clk) begin
    hit <= key_match & {WAYS{compare_lookup}};
    set <= compare_set;
    for (int w = 0; w < WAYS; w++) begin
      action[w] <= way_data[w][ENTRY_ACTION_LSB +: ACTION_W];
    end
  end

  // REFERENCE UPDATE
  assign ref_write = hit != '0;
  assign ref_set   = set;
  assign ref_ways  = hit;

  // ACTION SELECT
  logic [ACTION_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected = selected | (action[w] & {ACTION_W{hit[w]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_lkp_valid <= 1'b0;
    end else begin
      res_lkp_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    res_lkp_hit    <= hit != '0;
    res_lkp_action <= selected;
  end

endmodule
