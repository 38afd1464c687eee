// Insert way choice with the reference bits merged up to the choice edge.
module pfc_part_victim
  import pfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   insert_read,        // stage 4, way and reference reads issued
  input  logic                   insert_choose,      // stage 6, read data in registers
  input  logic [SET_W-1:0]       insert_set,

  input  logic [WAYS-1:0]        hit_ways,           // reference writes of this cycle
  input  logic [SET_W-1:0]       hit_set,
  input  logic                   sweep_write,
  input  logic [4:0]             sweep_row,

  input  logic [31:0]            ref_data,
  input  logic [ENTRY_W-1:0]     way_data [WAYS],
  input  logic [WAYS-1:0]        key_match,

  output logic                   insert_ref,         // stage 7
  output logic                   ref_write,
  output logic [WAYS-1:0]        ref_ways,
  output logic                   insert_write,       // stage 8
  output logic [WAYS-1:0]        way_write,

  output logic                   res_ins_valid,
  output logic [1:0]             res_ins_outcome,
  output logic [KEY_W-1:0]       res_ins_key,
  output logic [ACTION_W-1:0]    res_ins_action
);

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // WRITES ON THE INSERT SET
  // Only lookup hits and the clock hand can write the reference row while an
  // insert is between its read and its choice. Their effect is taken from the
  // owners directly, not from the port mux, to keep the choice path short.
  logic [2:0]      slot;
  logic [WAYS-1:0] set_bits;
  logic [WAYS-1:0] clear_bits;

  assign slot       = insert_set[2:0];
  assign set_bits   = hit_ways & {WAYS{hit_set == insert_set}};
  assign clear_bits = {WAYS{sweep_write & (sweep_row == insert_set[SET_W-1:3])}};

  // WRITES SINCE THE READ
  // The macro returns the old row when the read meets a write, so the write
  // taken with the read is collected here together with the next one.
  logic [WAYS-1:0] known;
  logic [WAYS-1:0] value;

  always_ff @(posedge clk) begin
    if (insert_read) begin
      known <= set_bits | clear_bits;
      value <= set_bits;
    end else begin
      known <= known | set_bits | clear_bits;
      value <= (value & ~clear_bits) | set_bits;
    end
  end

  // MERGED REFERENCE BITS
  logic [WAYS-1:0] read_bits;
  logic [WAYS-1:0] held_bits;
  logic [WAYS-1:0] merged;
  logic [WAYS-1:0] cold;

  assign read_bits = ref_data[4*slot +: WAYS];
  assign held_bits = (read_bits & ~known) | value;
  assign merged    = (held_bits & ~clear_bits) | set_bits;
  assign cold      = ~merged;

  // WAY CHOICE
  logic [WAYS-1:0] valid;
  logic            update;
  logic            fill;
  logic            evict;
  logic [WAYS-1:0] target;
  logic [WAYS-1:0] victim;
  logic [1:0]      outcome;

  for (genvar w = 0; w < WAYS; w++) begin : g_valid
    assign valid[w] = way_data[w][ENTRY_VALID_BIT];
  end

  assign update = key_match != '0;
  assign fill   = valid != '1;
  assign evict  = cold != '0;
  assign victim = lowest(cold);

  always_comb begin
    if (update) begin
      target  = lowest(key_match);
      outcome = OUT_UPDATE;
    end else if (fill) begin
      target  = lowest(~valid);
      outcome = OUT_FILL;
    end else if (evict) begin
      target  = victim;
      outcome = OUT_EVICT;
    end else begin
      target  = '0;
      outcome = OUT_SPILL;
    end
  end

  // VICTIM ENTRY
  logic [KEY_W-1:0]    victim_key;
  logic [ACTION_W-1:0] victim_action;

  always_comb begin
    victim_key    = '0;
    victim_action = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_key    = victim_key | (way_data[w][ENTRY_KEY_LSB +: KEY_W] & {KEY_W{victim[w]}});
      victim_action = victim_action | (way_data[w][ENTRY_ACTION_LSB +: ACTION_W] & {ACTION_W{victim[w]}});
    end
  end

  // CHOICE REGISTER
  // The outcome and victim are held from the choice until the next insert, so
  // they are already stable when res_ins_valid rises two cycles later.
  logic [WAYS-1:0] chosen;
  logic [WAYS-1:0] writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_ref   <= 1'b0;
      insert_write <= 1'b0;
    end else begin
      insert_ref   <= insert_choose;
      insert_write <= insert_ref;
    end
  end

  always_ff @(posedge clk) begin
    chosen  <= target & {WAYS{insert_choose}};
    writing <= chosen;
  end

  always_ff @(posedge clk) begin
    if (insert_choose) begin
      res_ins_outcome <= outcome;
      res_ins_key     <= victim_key;
      res_ins_action  <= victim_action;
    end
  end

  assign ref_write = chosen != '0;
  assign ref_ways  = chosen;
  assign way_write = writing;

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ins_valid <= 1'b0;
    end else begin
      res_ins_valid <= insert_write;
    end
  end

endmodule
