// Seeded CRC-32 of a key, flattened into one XOR tree per hash bit.
module pfc_hash
  import pfc_pkg::KEY_W;
#(
  parameter int HASH_W = 22
) (
  input  logic [31:0]       seed,
  input  logic [KEY_W-1:0]  key,
  output logic [HASH_W-1:0] hash
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam int          INPUT_W    = 32 + KEY_W;

  typedef logic [HASH_W-1:0][INPUT_W-1:0] matrix_t;

  // CRC MATRIX
  // The CRC is linear in {key, seed}, so running the bitwise definition on
  // each unit input vector gives the column of the XOR matrix for that input.
  function automatic matrix_t crc_matrix();
    matrix_t            matrix;
    logic [INPUT_W-1:0] unit;
    logic [31:0]        state;
    logic               feedback;

    matrix = '0;
    for (int i = 0; i < INPUT_W; i++) begin
      unit    = '0;
      unit[i] = 1'b1;
      state   = unit[31:0];
      for (int b = 0; b < KEY_W; b++) begin
        feedback = state[0] ^ unit[32 + b];
        state    = (state >> 1) ^ (POLYNOMIAL & {32{feedback}});
      end
      for (int j = 0; j < HASH_W; j++) begin
        matrix[j][i] = state[j];
      end
    end
    return matrix;
  endfunction

  localparam matrix_t MATRIX = crc_matrix();

  // XOR TREES
  for (genvar j = 0; j < HASH_W; j++) begin : g_bit
    assign hash[j] = ^(MATRIX[j] & {key, seed});
  end

endmodule
