// Reference-bit memory of one partition with its BIST collar.
module pfc_mem_ref (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,

  input  logic        ren,
  input  logic [4:0]  raddr,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic [45:0] wmask,
  output logic [45:0] read_data,

  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // MARCH BACKGROUND
  // The macro has 32 rows, so commands above address 31 leave it idle.
  logic        in_range;
  logic        even_value;
  logic        odd_value;
  logic [45:0] pattern;

  assign in_range   = bist_valid & (bist_addr[7:5] == 3'd0);
  assign even_value = bist_value ^ (bist_checker & bist_addr[0]);
  assign odd_value  = bist_value ^ (bist_checker & ~bist_addr[0]);
  assign pattern    = {23{odd_value, even_value}};

  // COLLAR MUX
  logic        macro_ren;
  logic        macro_wen;
  logic [4:0]  macro_raddr;
  logic [4:0]  macro_waddr;
  logic [45:0] macro_wdata;
  logic [45:0] macro_wmask;
  logic [45:0] macro_rdata;

  assign macro_ren   = mbist_mode ? in_range & ~bist_write : ren;
  assign macro_wen   = mbist_mode ? in_range & bist_write : wen;
  assign macro_raddr = mbist_mode ? bist_addr[4:0] : raddr;
  assign macro_waddr = mbist_mode ? bist_addr[4:0] : waddr;
  assign macro_wdata = mbist_mode ? pattern : wdata;
  assign macro_wmask = mbist_mode ? {46{1'b1}} : wmask;

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .waddr_in  (macro_waddr),
    .raddr_in  (macro_raddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rdata_out (macro_rdata)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_rdata;
  end

  // CHECK PIPELINE
  logic [1:0] check;
  logic [1:0] expect_even;
  logic [1:0] expect_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 2'b00;
    end else begin
      check <= {check[0], mbist_mode & in_range & ~bist_write};
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= {expect_even[0], even_value};
    expect_odd  <= {expect_odd[0], odd_value};
  end

  // COMPARE AND FAIL FLAG
  // The even and odd bits are each reduced to all-ones and all-zeros before
  // the expected value picks one, so the expected bits drive two gates
  // instead of the whole word.
  logic [22:0] even_bits;
  logic [22:0] odd_bits;
  logic        even_wrong;
  logic        odd_wrong;
  logic        mismatch;

  for (genvar i = 0; i < 23; i++) begin : g_halves
    assign even_bits[i] = read_data[2*i];
    assign odd_bits[i]  = read_data[2*i+1];
  end

  assign even_wrong = expect_even[1] ? ~&even_bits : |even_bits;
  assign odd_wrong  = expect_odd[1] ? ~&odd_bits : |odd_bits;
  assign mismatch   = check[1] & (even_wrong | odd_wrong);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= (bist_fail & ~bist_clear) | mismatch;
    end
  end

  // ASSERTIONS
  a_read_register_direct: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_data === $past(macro_rdata));

endmodule
