// Stash entry memory: two 128x64 macros side by side with their BIST collar.
module pfc_mem_stash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] read_data,

  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail                // low half, high half
);

  // COMMAND REGISTER
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_addr_q;
  logic       bist_value_q;
  logic       bist_checker_q;
  logic       bist_clear_q;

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

  // MARCH BACKGROUND
  logic        in_range;
  logic        even_value;
  logic        odd_value;
  logic [63:0] pattern;

  assign in_range   = !bist_addr_q[7];
  assign even_value = bist_value_q ^ (bist_checker_q & bist_addr_q[0]);
  assign odd_value  = bist_value_q ^ (bist_checker_q & ~bist_addr_q[0]);
  assign pattern    = {32{odd_value, even_value}};

  // COLLAR MUX
  logic         macro_ce;
  logic         macro_we;
  logic [6:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  assign macro_ce    = mbist_mode ? (bist_valid_q & in_range) : ce;
  assign macro_we    = mbist_mode ? bist_write_q : we;
  assign macro_addr  = mbist_mode ? bist_addr_q[6:0] : addr;
  assign macro_wdata = mbist_mode ? {pattern, pattern} : wdata;

  fakeram7_128x64 u_macro_low (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata[63:0]),
    .rd_out  (macro_rdata[63:0])
  );

  fakeram7_128x64 u_macro_high (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata[127:64]),
    .rd_out  (macro_rdata[127:64])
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
      check <= {check[0], mbist_mode & bist_valid_q & ~bist_write_q & in_range};
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= {expect_even[0], even_value};
    expect_odd  <= {expect_odd[0], odd_value};
  end

  // COMPARE AND FAIL FLAGS
  logic [63:0] expected;
  logic [1:0]  mismatch;

  assign expected    = {32{expect_odd[1], expect_even[1]}};
  assign mismatch[0] = check[1] & (read_data[63:0] != expected);
  assign mismatch[1] = check[1] & (read_data[127:64] != expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 2'b00;
    end else begin
      bist_fail <= (bist_fail & ~{2{bist_clear_q}}) | mismatch;
    end
  end

  // ASSERTIONS
  a_read_register_direct: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_data === $past(macro_rdata));

endmodule
