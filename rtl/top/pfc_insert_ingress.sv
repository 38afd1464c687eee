// Insert ingress: the ingress register and its hash, which hold the next insert to start.
module pfc_insert_ingress
  import pfc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                open,               // ports may accept
  input  logic                closed,             // MBIST mode or the clear after it
  input  logic                seed_write,
  input  logic                seed_load,
  input  logic [31:0]         cfg_seed,

  input  logic                ins_valid,
  output logic                ins_ready,
  input  logic [KEY_W-1:0]    ins_key,
  input  logic [ACTION_W-1:0] ins_action,
  output logic                accepted,

  output logic                head_valid,
  output logic [KEY_W-1:0]    head_key,
  output logic [ACTION_W-1:0] head_action,
  output logic [1:0]          head_part,
  output logic [SET_W-1:0]    head_set,
  output logic [SIG_W-1:0]    head_sig,
  input  logic                take,
  output logic                idle
);

  localparam int HASH_W = 2 + SET_W + SIG_W;

  // SEED COPY
  logic [31:0] seed;

  always_ff @(posedge clk) begin
    if (!rst_n || seed_load) begin
      seed <= cfg_seed;
    end
  end

  // PORT
  // Inserts are rare, so the ingress register holds an insert until the
  // engine starts it, and ins_ready rises only once the register is empty.
  logic ready;

  assign ins_ready = ready & rst_n & !closed;
  assign accepted  = ins_valid & ins_ready;

  // INGRESS REGISTER
  logic ingress_valid;
  logic hashed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      hashed        <= 1'b0;
      ready         <= 1'b0;
    end else begin
      ingress_valid <= (ingress_valid && !take) || accepted;
      hashed        <= ingress_valid && !take;
      ready         <= open && !seed_write && !((ingress_valid && !take) || accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      head_key    <= ins_key;
      head_action <= ins_action;
    end
  end

  // HASH STAGE
  logic [HASH_W-1:0] hash;

  pfc_hash #(
    .HASH_W (HASH_W)
  ) u_hash (
    .seed (seed),
    .key  (head_key),
    .hash (hash)
  );

  always_ff @(posedge clk) begin
    head_part <= hash[1:0];
    head_set  <= hash[2 +: SET_W];
    head_sig  <= hash[2 + SET_W +: SIG_W];
  end

  assign head_valid = ingress_valid && hashed;
  assign idle       = !ingress_valid;

  // ASSERTIONS
  a_ingress_not_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(accepted && ingress_valid));

  a_take_hashed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !take || head_valid);

endmodule
