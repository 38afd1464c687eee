// Lookup ingress: skid and ingress registers, then the hash stage.
module pfc_lookup_ingress
  import pfc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              open,                 // ports may accept
  input  logic              closed,               // MBIST mode or the clear after it
  input  logic              seed_write,
  input  logic              seed_load,
  input  logic [31:0]       cfg_seed,

  input  logic              lkp_req_valid,
  output logic              lkp_req_ready,
  input  logic [KEY_W-1:0]  lkp_req_key,
  input  logic [TAG_W-1:0]  lkp_req_tag,

  input  logic              response_taken,       // registered, one cycle after the port
  output logic              accepted,

  output logic              hash_valid,           // stage 2
  output logic [KEY_W-1:0]  hash_key,
  output logic [TAG_W-1:0]  hash_tag,
  output logic [1:0]        hash_part,
  output logic [SET_W-1:0]  hash_set,
  output logic [SIG_W-1:0]  hash_sig,
  input  logic              take,
  output logic              idle
);

  localparam int HASH_W     = 2 + SET_W + SIG_W;
  localparam int RESPONSES  = 16;

  // SEED COPY
  // The hash keeps its own seed, loaded only while nothing is in flight, so
  // lookups accepted before a seed write finish under the old seed.
  logic [31:0] seed;

  always_ff @(posedge clk) begin
    if (!rst_n || seed_load) begin
      seed <= cfg_seed;
    end
  end

  // PORT
  logic ready;

  assign lkp_req_ready = ready & rst_n & !closed;
  assign accepted      = lkp_req_valid & lkp_req_ready;

  // SKID AND INGRESS REGISTERS
  logic             skid_valid;
  logic [KEY_W-1:0] skid_key;
  logic [TAG_W-1:0] skid_tag;
  logic             ingress_valid;
  logic [KEY_W-1:0] ingress_key;
  logic [TAG_W-1:0] ingress_tag;
  logic             hash_free;
  logic             ingress_move;
  logic             ingress_free;
  logic             skid_valid_next;

  assign hash_free       = !hash_valid || take;
  assign ingress_move    = ingress_valid && hash_free;
  assign ingress_free    = !ingress_valid || ingress_move;
  assign skid_valid_next = skid_valid ? !ingress_free : (accepted && !ingress_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid    <= 1'b0;
      ingress_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (ingress_free) begin
        ingress_valid <= skid_valid || accepted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted && !skid_valid && !ingress_free) begin
      skid_key <= lkp_req_key;
      skid_tag <= lkp_req_tag;
    end
    if (ingress_free && skid_valid) begin
      ingress_key <= skid_key;
      ingress_tag <= skid_tag;
    end else if (ingress_free && accepted) begin
      ingress_key <= lkp_req_key;
      ingress_tag <= lkp_req_tag;
    end
  end

  // HASH STAGE
  logic [HASH_W-1:0] hash;

  pfc_hash #(
    .HASH_W (HASH_W)
  ) u_hash (
    .seed (seed),
    .key  (ingress_key),
    .hash (hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else if (hash_free) begin
      hash_valid <= ingress_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ingress_move) begin
      hash_key  <= ingress_key;
      hash_tag  <= ingress_tag;
      hash_part <= hash[1:0];
      hash_set  <= hash[2 +: SET_W];
      hash_sig  <= hash[2 + SET_W +: SIG_W];
    end
  end

  // RESPONSE CREDIT
  // Every accepted lookup holds a place in the response queue until its
  // response is taken, so at most 16 are accepted beyond those taken.
  logic [4:0] outstanding;
  logic [4:0] outstanding_next;

  assign outstanding_next = outstanding + 5'(accepted) - 5'(response_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      ready       <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      ready       <= open && !seed_write && !skid_valid_next && outstanding_next < 5'(RESPONSES);
    end
  end

  assign idle = !skid_valid && !ingress_valid && !hash_valid;

  // ASSERTIONS
  a_skid_not_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(accepted && skid_valid));

  a_credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    outstanding <= 5'(RESPONSES));

endmodule
