module pfc_top (clk, q);
  input clk;
  output q;
  wire [63:0] read_data;
  wire gated;

  fakeram7_128x64 u_macro (.clk(clk), .rd_out(read_data));
  AND2x2_ASAP7_75t_R u_gate (.A(read_data[0]), .B(read_data[1]), .Y(gated));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(gated), .QN(q));
endmodule
