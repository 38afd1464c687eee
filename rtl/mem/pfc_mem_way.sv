// Way memory of one partition with its BIST collar.
module pfc_mem_way (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] read_data,

  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // MARCH BACKGROUND
  logic         even_value;
  logic         odd_value;
  logic [127:0] pattern;

  assign even_value = bist_value ^ (bist_checker & bist_addr[0]);
  assign odd_value  = bist_value ^ (bist_checker & ~bist_addr[0]);
  assign pattern    = {64{odd_value, even_value}};

  // COLLAR MUX
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  assign macro_ce    = mbist_mode ? bist_valid : ce;
  assign macro_we    = mbist_mode ? bist_write : we;
  assign macro_addr  = mbist_mode ? bist_addr : addr;
  assign macro_wdata = mbist_mode ? pattern : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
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
      check <= {check[0], mbist_mode & bist_valid & ~bist_write};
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
  logic [63:0] even_bits;
  logic [63:0] odd_bits;
  logic        even_wrong;
  logic        odd_wrong;
  logic        mismatch;

  for (genvar i = 0; i < 64; i++) begin : g_halves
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
